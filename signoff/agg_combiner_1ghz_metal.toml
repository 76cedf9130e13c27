# The supply feed points under the bumps are generated from release 1.1's
# final top by make agg_combiner-bumps. The grade keeps its outline and grid.
include = ["signoff/agg_combiner_1ghz.limits.toml", "signoff/agg_combiner.bumps.toml"]
design = "designs/agg_combiner_1ghz_metal.json"
patience = 3

# the changed partition's views
[vars]
partition_views = "build/1ghz/metal/top_views"

# The top's RTL and layout are the base's, merged around the changed
# partition in all four placements.
[files]
synth = "build/1ghz/agg_combiner/synth/agg_combiner.v"
def = "build/1ghz/metal/agg_combiner/final/agg_combiner.def"
gds = "build/1ghz/metal/agg_combiner/final/agg_combiner.gds"

[frozen]
start = "build/1ghz/agg_combiner/final/agg_combiner.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "the base top around a metal-only revision of its partition"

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
lef = "$partition_views/agg_partition.lef"
gds = "build/1ghz/metal/agg_partition/final/agg_partition.gds"
report = "build/signoff/agg_partition_1ghz_metal/report.json"
lib = { slow = "$partition_views/agg_partition_slow.lib", typical = "$partition_views/agg_partition_typical.lib", fast = "$partition_views/agg_partition_fast.lib" }

# unused bus signals
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register block never inserts a wait state and never answers ERROR, so HREADYOUT is always 1 and HRESP always OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "only word transfers are decoded, so the byte offset, burst type and protection are ignored, and HTRANS[1] alone tells a transfer from IDLE or BUSY"

# crossings
# In mission mode each reset reaches only its own synchronizer. In the test
# modes the reset pins drive the registers directly, past the synchronizers.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
to = ["u_core_reset_sync.stage*", "u_fab_reset_sync.stage*"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through agg_reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fab_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every register's reset from the pins and holds them steady across capture"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2", "u_fab_reset_sync.stage2"]
to = ["u_core_reset_to_fab.stage1", "u_fab_reset_to_core.stage1"]
reason = "each synchronized reset reaches the other domain through a two-flop agg_sync, so that both of its edges are synchronous there"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_crossing.request", "u_control_crossing.acknowledge", "u_snapshot_crossing.request", "u_snapshot_crossing.acknowledge"]
reason = "request and acknowledge of the start and snapshot handshakes, each through a two-flop agg_sync"

[[crossing]]
scheme = "qualified"
from = ["u_control_crossing.transfer_mask"]
to = ["u_control_crossing.start_mask"]
reason = "the active mask is held stable from request to acknowledge and taken in the core only once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_snapshot_crossing.held"]
to = ["u_snapshot_crossing.fab_status"]
reason = "the status snapshot is held stable from request to acknowledge and taken in the fabric only once the synchronized request arrives"

[[mode]]
name = "func"
sdc = ["constraints/agg_combiner_1ghz/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/agg_combiner_1ghz/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/agg_combiner_1ghz/capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"
