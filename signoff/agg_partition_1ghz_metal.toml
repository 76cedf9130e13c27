include = "signoff/agg_partition_1ghz.limits.toml"
design = "designs/agg_partition_1ghz_metal.json"

# The reference for equivalence is the patched RTL, synthesized again.
[files]
synth = "build/1ghz/metal/agg_partition/synth/agg_partition.v"
def = "build/1ghz/metal/agg_partition/final/agg_partition.def"
gds = "build/1ghz/metal/agg_partition/final/agg_partition.gds"

# The change reconnects spare cells in metal and vias alone: every cell of the
# base stands where it stood, with its size, fill included.
[frozen]
start = "build/1ghz/agg_partition/final/agg_partition.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only revision of the 1 GHz grade's base partition"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# port budgets of the specification's partition port budgets table; the top
# drives each input from a register beside the pins through a buffer
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
input_ns = [0.02, 0.3]
output_ns = [0.0, 0.3]

# The partition has no reset synchronizer for test mode to bypass. The port
# keeps the partition's ports the same as the top's scan plan.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "no reset synchronizer in the partition, so test_mode has nothing to bypass"

# The top stays in reset longer than its partitions and hides their outputs
# around a reset, so the partition's own bench checks them at its ports.
[[extra_bench]]
top = "agg_partition_tb"
files = ["build/1ghz/metal/src/tb/agg_partition_tb.sv"]
plusargs = ["+seed=1"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/agg_partition_1ghz/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/agg_partition_1ghz/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/agg_partition_1ghz/capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"
