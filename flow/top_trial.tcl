# Top-level trial: the abstract in a small top, every edge pin routed to a stand-in cell

set platform $::env(PLATFORM_DIR)
set trial $::env(TOP_TRIAL_DIR)
set_thread_count $::env(FLOW_THREADS)
file mkdir $trial

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(TOP_TRIAL_LEF)

# The top is built in the database directly, because it has no netlist
# of its own and OpenROAD floorplans only a linked one.
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech] top_trial]
set block [odb::dbBlock_create $chip top_trial]
set macro [$db findMaster tuff_fps]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
if {$macro == "NULL" || $buffer == "NULL"} {
  utl::error FLW 90 "the abstract or the buffer cell is missing"
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Die and block
# The block sits 8.64 um in from the south-west corner, a multiple of
# every track pitch, of the site and of the row, so its pins stay on the
# top's tracks.
set block_x 8.64
set block_y 8.64
set block_width [um [$macro getWidth]]
set block_height [um [$macro getHeight]]
set corner_x [expr {$block_x + $block_width / 2}]
set corner_y [expr {$block_y + $block_height / 2}]
set die_width [expr {$block_x + $block_width + 4.32}]
set die_height [expr {$block_y + $block_height + 4.32}]
$block setDieArea [odb::Rect die_box 0 0 [dbu $die_width] [dbu $die_height]]
source $platform/openRoad/make_tracks.tcl

set block_inst [odb::dbInst_create $block $macro u_block]
$block_inst setOrient R0
$block_inst setLocation [dbu $block_x] [dbu $block_y]
$block_inst setPlacementStatus LOCKED

# Stand-in cells
# Each signal pin of the block gets a net and a buffer 2.5 um outside its
# edge, on the site and row grids, in the orientation of its row. The
# buffer drives an input of the block and takes an output.
set site_width 0.054
set row_height 0.27
set gap 2.5
set used [dict create]
set nets_of_edge [dict create west {} south {} notch_west {} notch_south {}]
set index 0
foreach mterm [$macro getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set box [$mterm getBBox]
  set x [expr {$block_x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
  set y [expr {$block_y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]

  # The edge nearest the pin, and the step away from it
  set distances [dict create \
                   west [expr {abs($x - $block_x)}] \
                   south [expr {abs($y - $block_y)}] \
                   notch_west [expr {$y > $corner_y ? abs($x - $corner_x) : 1e9}] \
                   notch_south [expr {$x > $corner_x ? abs($y - $corner_y) : 1e9}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  switch $edge {
    west        {set cell_x [expr {$block_x - $gap}]; set cell_y $y; set step {-0.54 0}}
    south       {set cell_x $x; set cell_y [expr {$block_y - $gap}]; set step {0 -0.54}}
    notch_west  {set cell_x [expr {$corner_x + $gap}]; set cell_y $y; set step {0.54 0}}
    notch_south {set cell_x $x; set cell_y [expr {$corner_y + $gap}]; set step {0 0.54}}
  }

  # A slot that no other stand-in holds, with a site free on either side
  for {set try 0} {$try < 20} {incr try} {
    set site [expr {int(round($cell_x / $site_width))}]
    set row [expr {int(round($cell_y / $row_height))}]
    set free 1
    for {set s [expr {$site - 4}]} {$s <= $site + 8} {incr s} {
      if {[dict exists $used $row,$s]} {
        set free 0
      }
    }
    if {$free} {
      break
    }
    set cell_x [expr {$cell_x + [lindex $step 0]}]
    set cell_y [expr {$cell_y + [lindex $step 1]}]
  }
  if {!$free} {
    utl::error FLW 91 "no free slot for the stand-in of $name"
  }
  for {set s $site} {$s < $site + 5} {incr s} {
    dict set used $row,$s 1
  }

  set cell [odb::dbInst_create $block $buffer standin_$index]
  $cell setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $cell setLocation [dbu [expr {$site * $site_width}]] [dbu [expr {$row * $row_height}]]
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  odb::dbITerm_connect [$block_inst findITerm $name] $net
  set pin [expr {[$mterm getIoType] == "INPUT" ? "Y" : "A"}]
  odb::dbITerm_connect [$cell findITerm $pin] $net
  dict lappend nets_of_edge $edge $net
  incr index
}

# Route
set_routing_layers -signal M2-M7
global_route -verbose
detailed_route -output_drc $trial/route_drc.rpt -verbose 1
drt::check_drc -output_file $trial/drc_check.rpt
write_def $trial/top_trial.def

# Connectivity
# A net is open unless its wires, vias and both pin shapes form one
# connected group. Shapes that touch are connected.
proc touches {a b} {
  lassign $a layer_a ax0 ay0 ax1 ay1
  lassign $b layer_b bx0 by0 bx1 by1
  return [expr {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc find_root {parents item} {
  while {[lindex $parents $item] != $item} {
    set item [lindex $parents $item]
  }
  return $item
}

proc net_is_connected {net} {
  set shapes {}
  set links {}
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return 0
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via == "NULL"} {
          set via [$shape getVia]
        }
        lappend links [list [llength $shapes] [expr {[llength $shapes] + 1}]]
        lappend shapes [list [[$via getBottomLayer] getName] {*}$box]
        lappend shapes [list [[$via getTopLayer] getName] {*}$box]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] {*}$box]
      }
    }
  }
  set terminals {}
  foreach iterm [$net getITerms] {
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set box [$iterm getBBox]
    lappend terminals [llength $shapes]
    lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set count [llength $shapes]
  set parents {}
  for {set i 0} {$i < $count} {incr i} {
    lappend parents $i
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[touches [lindex $shapes $i] [lindex $shapes $j]]} {
        lappend links [list $i $j]
      }
    }
  }
  foreach link $links {
    set a [find_root $parents [lindex $link 0]]
    set b [find_root $parents [lindex $link 1]]
    if {$a != $b} {
      lset parents $a $b
    }
  }
  set root [find_root $parents [lindex $terminals 0]]
  foreach terminal $terminals {
    if {[find_root $parents $terminal] != $root} {
      return 0
    }
  }
  return 1
}

# A run with TOP_TRIAL_BREAK names a net whose stand-in is moved by a row
# after routing, so that its wires miss the cell's pin and the count of
# open nets must show it.
if {[info exists ::env(TOP_TRIAL_BREAK)]} {
  set broken [$block findNet $::env(TOP_TRIAL_BREAK)]
  if {$broken == "NULL" || [$broken getWire] == "NULL"} {
    utl::error FLW 92 "no routed net $::env(TOP_TRIAL_BREAK) to break"
  }
  foreach iterm [$broken getITerms] {
    set inst [$iterm getInst]
    if {$inst != $block_inst} {
      lassign [$inst getLocation] x y
      $inst setLocation $x [expr {$y + [dbu [expr {2 * $row_height}]]}]
    }
  }
}

# DRC markers by the edge they lie at
proc category_markers {category} {
  set markers [$category getMarkers]
  foreach inner [$category getMarkerCategories] {
    lappend markers {*}[category_markers $inner]
  }
  return $markers
}

set markers 0
set markers_of_edge [dict create west 0 south 0 notch_west 0 notch_south 0 elsewhere 0]
set marker_lines {}
foreach category [$block getMarkerCategories] {
  if {[$category getName] != "DRC"} {
    continue
  }
  foreach marker [category_markers $category] {
    incr markers
    set box [$marker getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {abs($x - $block_x) < 1.0} {
      set edge west
    } elseif {abs($y - $block_y) < 1.0} {
      set edge south
    } elseif {abs($x - $corner_x) < 1.0 && $y >= $corner_y - 1.0} {
      set edge notch_west
    } elseif {abs($y - $corner_y) < 1.0 && $x >= $corner_x - 1.0} {
      set edge notch_south
    } else {
      set edge elsewhere
    }
    dict incr markers_of_edge $edge
    if {[llength $marker_lines] < 20} {
      lappend marker_lines [format "  %-40s %-11s %9.3f %9.3f" [[$marker getCategory] getName] $edge $x $y]
    }
  }
}

# Report
set report [open $trial/top_trial.rpt w]
puts $report "Top-level trial of the tuff_fps abstract, written by flow/top_trial.tcl"
puts $report "abstract: $::env(TOP_TRIAL_LEF)"
puts $report [format "%-12s %6s %8s %6s %8s" edge nets unrouted open markers]
set total_open 0
set total_unrouted 0
dict for {edge nets} $nets_of_edge {
  set unrouted 0
  set open 0
  foreach net $nets {
    if {[$net getWire] == "NULL"} {
      incr unrouted
    } elseif {![net_is_connected $net]} {
      incr open
    }
  }
  incr total_unrouted $unrouted
  incr total_open $open
  puts $report [format "%-12s %6d %8d %6d %8d" $edge [llength $nets] $unrouted $open \
                  [dict get $markers_of_edge $edge]]
}
puts $report [format "%-12s %6s %8s %6s %8d" elsewhere "" "" "" [dict get $markers_of_edge elsewhere]]
puts $report [format "%-12s %6d %8d %6d %8d" total $index $total_unrouted $total_open $markers]
if {$markers > 0} {
  puts $report "First markers (type, edge, x, y in um):"
  foreach line $marker_lines {
    puts $report $line
  }
}
set passed [expr {$markers == 0 && $total_unrouted == 0 && $total_open == 0}]
puts $report [expr {$passed ? "TOP TRIAL PASS" : "TOP TRIAL FAIL"}]
close $report
if {!$passed} {
  utl::error FLW 93 "top trial: $markers DRC markers, $total_unrouted unrouted and $total_open open nets"
}
