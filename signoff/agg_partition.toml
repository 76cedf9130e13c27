include = "signoff/agg_partition.limits.toml"
design = "designs/agg_partition.json"

[files]
synth = "build/agg_partition/synth/agg_partition.v"
def = "build/agg_partition/final/agg_partition.def"
gds = "build/agg_partition/final/agg_partition.gds"

# port budgets of the specification's partition port budgets table; the top
# drives each input from a register beside the pins through a buffer
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
input_ns = [0.02, 0.3]
output_ns = [0.0, 0.3]

# The upper status half is reserved for the duplicate change and reads zero
# until then (Willowherb-AGG specification, Output, credits and end of merge).
[[allow]]
what = "constant_output"
names = ["stat_word[16]", "stat_word[17]", "stat_word[18]", "stat_word[19]", "stat_word[20]", "stat_word[21]", "stat_word[22]", "stat_word[23]", "stat_word[24]", "stat_word[25]", "stat_word[26]", "stat_word[27]", "stat_word[28]", "stat_word[29]", "stat_word[30]", "stat_word[31]"]
reason = "stat_word[31:16] is reserved for the duplicate change and reads zero"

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
files = ["tb/agg_partition_tb.sv"]
plusargs = ["+seed=1"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/agg_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/agg_partition/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/agg_partition/capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"
