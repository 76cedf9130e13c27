# The changed layout with the cells that the change added, moved or resized
# highlighted, and wires hidden.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)

set handle [open $::env(PICTURE_CELLS)]
set ::changed [split [string trim [read $handle]] \n]
close $handle

# selection works only in the viewer's own session
proc draw {} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  foreach name $::changed {
    gui::select Inst $name "" "" 0 0
  }
  save_image -resolution 0.1 $::env(PICTURE_PNG)
}
gui::show {draw; exit} false
