# Pictures of the ECO's layout: the whole block with the patch's cells
# marked, and the patch close up with its wires

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(ECO_PICTURE_DEF)

set block [ord::get_db_block]
set marked {}
foreach inst [$block getInsts] {
  if {[string match $::env(ECO_PICTURE_MARK) [$inst getName]]} {
    lappend marked $inst
  }
}
if {[llength $marked] == 0} {
  puts "no cell matches $::env(ECO_PICTURE_MARK)"
  exit 1
}

# Cells of the patch in the first highlight colour, with a label each
set x0 1e12
set y0 1e12
set x1 0
set y1 0
foreach inst $marked {
  gui::highlight_inst [$inst getName] 0
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}

gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Nets/*" visible false

# A box round the patch, since its cells are a few pixels at this scale
set margin [ord::microns_to_dbu 5]
set box_x0 [ord::dbu_to_microns [expr {$x0 - $margin}]]
set box_y0 [ord::dbu_to_microns [expr {$y0 - $margin}]]
set box_x1 [ord::dbu_to_microns [expr {$x1 + $margin}]]
set box_y1 [ord::dbu_to_microns [expr {$y1 + $margin}]]
foreach {ax ay bx by} [list $box_x0 $box_y0 $box_x1 $box_y0  $box_x1 $box_y0 $box_x1 $box_y1 \
                            $box_x1 $box_y1 $box_x0 $box_y1  $box_x0 $box_y1 $box_x0 $box_y0] {
  gui::add_ruler $ax $ay $bx $by "" "" 0
}
gui::add_label $box_x1 $box_y1 "ECO 1"
set die [$block getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -width 700 $::env(ECO_PICTURE)
gui::clear_rulers
gui::clear_labels

# Close up, 3 um round the patch, with the nets of the new cells alone
foreach inst $marked {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] == "SIGNAL"} {
      gui::highlight_net [$net getName] 1
    }
  }
}
set margin [ord::microns_to_dbu 3]
set area [list [ord::dbu_to_microns [expr {$x0 - $margin}]] [ord::dbu_to_microns [expr {$y0 - $margin}]] \
               [ord::dbu_to_microns [expr {$x1 + $margin}]] [ord::dbu_to_microns [expr {$y1 + $margin}]]]
gui::set_display_controls "Misc/Instances/Names" visible true
save_image -area $area -width 700 $::env(ECO_PICTURE_CLOSE)
puts "marked [llength $marked] cells, close-up area $area"
exit
