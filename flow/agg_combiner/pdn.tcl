# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
# Followpins and M5 straps feed the spine's rows. M8 and M9 carry the top's
# grid, and the M8 to M9 vias need a wider cut pitch than pdngen's default to
# pass the deck.
# Nearly all of the current flows to the partitions from bumps that land on
# single M9 straps, so M8 and M9 are as dense as the deck allows: straps at
# the 2 um maximum width and the 1 um spacing of wide metal. At a 20 um pitch
# the drop at the partitions' pins was several times the top's share.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The M6 landing of each M5 to M8 stack is as tall as the cut array, and the
# deck allows M6 no taller than 0.64 um. Eight rows keep it under that, and
# the same count on V6 and V7 keeps every V7 cut inside its M7.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# M7 straps over each partition join its M6 supply pins to the M8 straps. The
# M6 to M7 vias take a cut pitch of 0.34 by 0.08 um to meet the V6 spacing.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells agg_partition \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M7 M8}
