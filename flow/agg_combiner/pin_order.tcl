# South edge, west to east, in the query router's order. The core clock and
# reset enter between the ingress and the credit port, at the spine's centre.
set top_south_pins {}
lappend top_south_pins ing_valid
for {set bit 0} {$bit < 6} {incr bit} {
  lappend top_south_pins "ing_sender\[$bit\]"
}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend top_south_pins "ing_data\[$bit\]"
}
lappend top_south_pins core_clk core_rst_n crd_valid
for {set bit 0} {$bit < 6} {incr bit} {
  lappend top_south_pins "crd_sender\[$bit\]"
}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend top_south_pins "crd_count\[$bit\]"
}
lappend top_south_pins egr_valid egr_ready
for {set bit 0} {$bit < 256} {incr bit} {
  lappend top_south_pins "egr_data\[$bit\]"
}

# North edge, west to east: scan inputs, AHB-Lite inputs, the fabric clock and
# reset at the spine's centre, AHB-Lite outputs, scan outputs.
set top_north_pins {}
for {set bit 0} {$bit < 104} {incr bit} {
  lappend top_north_pins "scan_in\[$bit\]"
}
lappend top_north_pins test_mode scan_en ahb_hsel ahb_hwrite ahb_hready
foreach {name width} {ahb_htrans 2 ahb_hsize 3 ahb_hburst 3 ahb_hprot 4 ahb_haddr 12} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend top_north_pins "$name\[$bit\]"
  }
}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend top_north_pins "ahb_hwdata\[$bit\]"
}
lappend top_north_pins fab_clk fab_rst_n
for {set bit 16} {$bit < 32} {incr bit} {
  lappend top_north_pins "ahb_hwdata\[$bit\]"
}
lappend top_north_pins ahb_hreadyout ahb_hresp
for {set bit 0} {$bit < 32} {incr bit} {
  lappend top_north_pins "ahb_hrdata\[$bit\]"
}
for {set bit 0} {$bit < 104} {incr bit} {
  lappend top_north_pins "scan_out\[$bit\]"
}

# Vertical layers by turns along both edges.
set top_pin_layers {M3 M5 M7}
