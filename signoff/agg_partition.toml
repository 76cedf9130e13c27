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
