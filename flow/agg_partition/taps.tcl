# Rows are cut 5 um west of each macro, so the pin slots hold no cells and no
# row piece is left there without a tap.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 5.0 \
  -halo_width_y 1.08
