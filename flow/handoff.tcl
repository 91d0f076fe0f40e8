# Hand-off views of the final layout: abstract and the constraints of each mode

source [file join [file dirname [info script]] corners.tcl]
read_db $build/8_finish.odb
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# Abstract
# Every layer the block uses is blocked over its whole outline, so the top
# reaches it only at the pins on the edges and the supply pins on M8 and M9.
write_abstract_lef -bloat_occupied_layers $handoff/tuff_fps.lef

# The writer blocks the whole bounding box, the notch too, where the top
# places the demux. Each blockage is cut back to the L's two rectangles,
# found from the die polygon's inside corner.
set block [ord::get_db_block]
set box [$block getDieArea]
set x_min [ord::dbu_to_microns [$box xMin]]
set y_min [ord::dbu_to_microns [$box yMin]]
set x_max [ord::dbu_to_microns [$box xMax]]
set y_max [ord::dbu_to_microns [$box yMax]]
set inside {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  if {$x != $x_min && $x != $x_max && $y != $y_min && $y != $y_max} {
    lappend inside $x $y
  }
}
if {[llength $inside] != 2} {
  error "the die is not an L with one inside corner: $inside"
}
lassign $inside corner_x corner_y
set whole [format "RECT  %g %g %g %g ;" $x_min $y_min $x_max $y_max]
set south [format "RECT  %g %g %g %g ;" $x_min $y_min $x_max $corner_y]
set west [format "RECT  %g %g %g %g ;" $x_min $corner_y $corner_x $y_max]

set lef_file [open $handoff/tuff_fps.lef]
set lef [read $lef_file]
close $lef_file
set cut 0
set lines {}
foreach line [split $lef "\n"] {
  if {[string trim $line] eq $whole} {
    regexp {^\s*} $line indent
    lappend lines "$indent$south" "$indent$west"
    incr cut
  } else {
    lappend lines $line
  }
}
if {$cut == 0} {
  error "no blockage over the whole box in the abstract"
}
set lef_file [open $handoff/tuff_fps.lef w]
puts -nonewline $lef_file [join $lines "\n"]
close $lef_file
puts "abstract: $cut blockages cut back to the L"

# Constraints
# Each mode is written out after the tree, so that the port budgets stand
# as numbers and need none of the procedures that the sources call.
set ::clock_tree_built 1
read_sdc constraints/tuff_fps_func.sdc
write_sdc -digits 3 $handoff/tuff_fps_func.sdc

# A mode made by read_sdc -mode has no scene and is not timed, so its port
# budgets find no register to count from. set_mode gives the timed mode
# over to shift mode instead, and drops the functional constraints.
set_mode shift
read_sdc constraints/tuff_fps_shift.sdc
write_sdc -digits 3 $handoff/tuff_fps_shift.sdc
