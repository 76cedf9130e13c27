set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)

proc save_picture {} {
  save_image -resolution 0.25 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} $::env(PICTURE_PNG)
}

# Markers of a router report, such as the congestion of a global route, show
# only in the viewer's own session.
if {[info exists ::env(PICTURE_MARKERS)]} {
  set ::markers [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] markers $::env(PICTURE_MARKERS)]
  gui::show {gui::select_marker_category $::markers; save_picture; exit} false
} else {
  save_picture
}
