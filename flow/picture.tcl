source [file join [file dirname [info script]] settings.tcl]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $logic_vts {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef
read_def $::env(FLOW_INPUT)

# cells and macros without the grid
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(PICTURE)
