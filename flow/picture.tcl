# Picture of a layout, drawn from its DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
set def $::env(FLOW_DIR)/5_place.def
if {[info exists ::env(FLOW_PICTURE_DEF)]} {
  set def $::env(FLOW_PICTURE_DEF)
}
read_def $def

# Without a saved window size the view has no width until -area gives one.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
if {[info exists ::env(FLOW_PICTURE_NETS)]} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
} else {
  gui::set_display_controls "Nets/*" visible false
}
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
save_image -area $area -width 700 $::env(FLOW_PICTURE)
exit
