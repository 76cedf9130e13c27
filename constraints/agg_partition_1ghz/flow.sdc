# 1 GHz grade
set core_period 1000
source [file join [file dirname [info script]] .. agg_partition flow.sdc]

# status counters
# The metal-only revision gates each counter's increment with an all-ones
# detect of its own bits, two gate levels and a spare group's wires longer.
# The layout keeps 250 ps of setup slack on every path into both counters for
# that, so this bound is tighter than the period and is never a relaxation.
set_max_delay [expr {$core_period - 250}] -to [get_cells {stat_count_q* stat_drop_q*}]
