# after global placement: scan chains, then the spare groups, which stay off
# the chains
source [file join $::env(TOP_SCAN_DIR) stitch.tcl]
source [file join $::env(TOP_FLOW_DIR) spares.tcl]
