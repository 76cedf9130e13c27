# 1 GHz grade
set core_period 1000
source [file join [file dirname [info script]] .. agg_partition func.sdc]
