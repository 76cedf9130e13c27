# 1 GHz grade
# The fabric clock runs at twice the core period, as every bench and power
# run drives it, which is faster than the 450 MHz that the port budgets need.
set core_period 1000
set fab_period 2000
source [file join [file dirname [info script]] .. agg_combiner func.sdc]
