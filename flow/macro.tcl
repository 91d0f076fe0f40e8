# Delay-line SRAMs, halos and taps

source [file join [file dirname [info script]] libraries.tcl]
read_db $build/1_floorplan.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set half_width [expr {$width / 2}]
set half_height [expr {$height / 2}]

# SRAMs of each lane, by master and by the lane's delay line
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {fakeram_256x128 fakeram7_256x32}} {
    continue
  }
  if {![regexp {g_lane\\?\[(\d)\\?\][./]u_delay_line[./]} [$inst getName] -> lane]} {
    utl::error FLW 10 "SRAM [$inst getName] is in no lane's delay line"
  }
  lappend rams($lane,$master) $inst
}
foreach lane {0 1 2 3} {
  if {![info exists rams($lane,fakeram_256x128)] || ![info exists rams($lane,fakeram7_256x32)]
      || [llength $rams($lane,fakeram_256x128)] != 2 || [llength $rams($lane,fakeram7_256x32)] != 1} {
    utl::error FLW 11 "Lane $lane does not have two 256x128 and one 256x32"
  }
}

# Sizes
set ram_width 16.72
set ram_height 84.0
set tag_width 8.36
set tag_height 42.0
set margin 1.08
set halo 1.08

# The write-word and read-capture registers of both 256x128 sit in the pin
# channel, with about five hold buffers on each SRAM input; at 10.8 um they
# fill some 40% of its rows.
set channel 10.8
set tag_gap 1.08
set row_gap 2.16
set row_width [expr {$tag_width + $tag_gap + 2 * $ram_width + $channel}]

# Macros go on the site grid, and their lower edge on a multiple of 2.16 um,
# which holds every row and puts their M4 pins on the M4 tracks.
proc snap {value grid} {
  return [expr {$grid * floor($value / $grid + 1e-6)}]
}

proc place_ram {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus LOCKED
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# A row, west to east: the 256x32 with its pins to the west, the first
# 256x128 mirrored so that its pins face the channel, the channel, and the
# second 256x128 with its pins to the west
proc place_row {lane x y} {
  global rams ram_width ram_height tag_width tag_height tag_gap channel
  set tag_y [snap [expr {$y + ($ram_height - $tag_height) / 2}] 2.16]
  set first_x [snap [expr {$x + $tag_width + $tag_gap}] 0.108]
  set second_x [snap [expr {$first_x + $ram_width + $channel}] 0.108]
  lassign [lsort -command compare_names $rams($lane,fakeram_256x128)] first second
  place_ram $rams($lane,fakeram7_256x32) $x $tag_y R0
  place_ram $first $first_x $y MY
  place_ram $second $second_x $y R0
}

# Upper column: lane 0's row against the north edge, lane 2's below it
set upper_free [expr {$half_width - 2 * $margin - $row_width - 2 * $halo}]
set west [expr {0.55 * $upper_free}]
set row_x [snap [expr {$margin + $west + $halo}] 0.108]
set lane0_y [snap [expr {$height - $margin - $ram_height}] 2.16]
set lane2_y [snap [expr {$lane0_y - $row_gap - $ram_height}] 2.16]
place_row 0 $row_x $lane0_y
place_row 2 $row_x $lane2_y

# Lower half: lane 1's row under lane 2's, lane 3's east of it, with their
# tops some 20 um below the inside corner, so that the read side of both lanes
# comes near the dmx1 pins on the notch's south edge
set lower_y [snap [expr {$half_height - 20 - $ram_height}] 2.16]
set lower_free [expr {$width - $margin - $row_x - 2 * $row_width - 4 * $halo}]
set lane3_x [snap [expr {$row_x + $row_width + 2 * $halo + 0.5 * $lower_free}] 0.108]
place_row 1 $row_x $lower_y
place_row 3 $lane3_x $lower_y

# Rows within the halo are cut, so that no row is left in the gaps between
# the 256x32 and its neighbour or between lane 0's and lane 2's rows. Those
# gaps need no blockage then, and the pin channels get none because their
# registers belong there. A density cap over them would also cover the taps
# at their ends, which check_placement refuses.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Every row must hold a tap. The strip between the upper SRAMs and the
# notch is under 14 um wide, where some tools leave rows without one.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    lappend taps_at($y) $x
  }
}
set bare_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[info exists taps_at([$box yMin])]} {
    foreach x $taps_at([$box yMin]) {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    incr bare_rows
  }
}
if {$bare_rows > 0} {
  utl::error FLW 12 "$bare_rows rows have no tap"
}

# Figures
set report [open $build/reports/macro.rpt w]
puts $report "SRAM placement of tuff_fps, written by flow/macro.tcl"
puts $report [format "%-44s %-16s %10s %10s %s" instance master x_um y_um orient]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    puts $report [format "%-44s %-16s %10.3f %10.3f %s" [$inst getName] [[$inst getMaster] getName] \
                    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient]]
  }
}
close $report

write_db $build/2_macro.odb
