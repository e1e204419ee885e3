# Layout picture of a saved stage, drawn by openroad from the DEF
set platform $::env(KIT)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(LANE_VIEWS)/bin_lane.lef
read_lef $::env(COMPACTOR_VIEWS)/bin_compactor.lef
read_def $::env(PICTURE_DEF)

# Supply nets only on request, since the mesh hides everything below it
set grid [expr {[info exists ::env(PICTURE_GRID)] && $::env(PICTURE_GRID)}]
save_image -resolution 0.25 -display_option [list Nets/Power $grid] -display_option [list Nets/Ground $grid] \
  $::env(PICTURE_PNG)
