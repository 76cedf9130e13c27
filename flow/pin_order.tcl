# The record buses are interleaved by bit, so that ingress bit n and output bit
# n stand side by side on the edge, next to the top's ingress register and
# egress buffer for that bit, and neither bus has to cross the other in the
# spine. The narrow control, status and test pins and the clock sit at the
# centre, where wires from both halves of the partition are shortest.
set partition_pin_order {}

for {set bit 0} {$bit < 128} {incr bit} {
  lappend partition_pin_order "ing_data\[$bit\]" "out_data\[$bit\]"
}

lappend partition_pin_order ing_valid
for {set bit 0} {$bit < 4} {incr bit} {
  lappend partition_pin_order "ing_sender\[$bit\]"
}
lappend partition_pin_order crd_valid
for {set bit 0} {$bit < 4} {incr bit} {
  lappend partition_pin_order "crd_sender\[$bit\]"
}
lappend partition_pin_order out_valid out_credit cfg_start
for {set bit 0} {$bit < 16} {incr bit} {
  lappend partition_pin_order "cfg_active\[$bit\]"
}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend partition_pin_order "scan_in\[$bit\]" "scan_out\[$bit\]"
}
lappend partition_pin_order test_mode core_rst_n scan_en core_clk
for {set bit 8} {$bit < 16} {incr bit} {
  lappend partition_pin_order "scan_in\[$bit\]" "scan_out\[$bit\]"
}
lappend partition_pin_order stat_done
for {set bit 0} {$bit < 32} {incr bit} {
  lappend partition_pin_order "stat_word\[$bit\]"
}

for {set bit 128} {$bit < 256} {incr bit} {
  lappend partition_pin_order "ing_data\[$bit\]" "out_data\[$bit\]"
}
