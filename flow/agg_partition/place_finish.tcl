# after global placement: scan chains, then the port buffers into the pin
# strip, then the spare groups, which stay off the chains
source [file join $::env(PARTITION_SCAN_DIR) stitch.tcl]
source [file join $::env(PARTITION_FLOW_DIR) strip_buffers.tcl]
source [file join $::env(PARTITION_FLOW_DIR) spares.tcl]
