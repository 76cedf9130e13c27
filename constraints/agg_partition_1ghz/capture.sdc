# the test modes are the same in both grades
source [file join [file dirname [info script]] .. agg_partition capture.sdc]
