include = "signoff/agg_combiner.limits.toml"
design = "designs/agg_combiner.json"
patience = 3

[files]
synth = "build/agg_combiner/synth/agg_combiner.v"
def = "build/agg_combiner/final/agg_combiner.def"
gds = "build/agg_combiner/final/agg_combiner.gds"

# test ports: static or idle in mission mode, and timed against the tester's
# budget at 100 MHz in the test modes
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "agg_partition"
lef = "build/agg_partition/views/agg_partition.lef"
gds = "build/agg_partition/final/agg_partition.gds"
lib = { slow = "build/agg_partition/views/agg_partition_slow.lib", typical = "build/agg_partition/views/agg_partition_typical.lib", fast = "build/agg_partition/views/agg_partition_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/agg_combiner/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/agg_combiner/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/agg_combiner/capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"
