# Functional ECO on the release's routed layout: the patch's cells in free
# sites near their pins, dead cells out, repair at the ends it touched, new
# wires for every net whose pins changed

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] modes.tcl]
set base $::env(ECO_BASE_DIR)
read_db $base/8_finish.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_flow_rc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set delay_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.15

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $build/reports/functional_eco.rpt w]
puts $report "Functional ECO of tuff_fps, written by flow/functional_eco.tcl"

proc report_line {label value {unit ""}} {
  global report
  if {[string is double -strict $value] && ![string is integer -strict $value]} {
    set value [format "%.1f" $value]
  }
  puts $report [format "%-52s %10s %s" $label $value $unit]
  flush $report
}

# Slack of a set of pins, worst over their paths
proc worst_of {pins min_max} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property [get_pins $pin] [expr {$min_max == "max" ? "slack_max" : "slack_min"}]]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Extracted wires of the release
read_routed_spef $::env(ECO_BASE_SPEF)
report_line "WNS setup, func, release" [sta::worst_slack -max] ps
report_line "WNS hold, func, release" [sta::worst_slack -min] ps

# Fill out, and every start cell locked
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  if {[$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
report_line "cells in rows before the ECO" [count_cells]

global_route -start_incremental

# Nets of the edit list
# An old net is found from the pin that drives it, since repair may have
# split the synthesized net and renamed its loads' side.
proc eco_net {ref} {
  global block
  lassign $ref kind name pin net_name
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net == "NULL"} {
        set net [odb::dbNet_create $block $name]
        lappend ::eco_new_nets $name
      }
      return $net
    }
    gate -
    inst {
      set inst [$block findInst $name]
      if {$inst != "NULL"} {
        set net [[$inst findITerm $pin] getNet]
        if {$net != "NULL"} {
          return $net
        }
      }
      set net [$block findNet $net_name]
      if {$net == "NULL"} {
        utl::error FLW 80 "no net for $kind $name/$pin ($net_name) in the release layout"
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm == "NULL"} {
        utl::error FLW 81 "no port $name in the release layout"
      }
      return [$bterm getNet]
    }
  }
  utl::error FLW 82 "edit list reference $ref not read"
}

set eco_cells {}
set eco_new_nets {}
set eco_old_nets {}
set eco_sinks {}
set eco_copies {}

# Registers that the patch feeds, read ahead from the edit list
proc eco_cell {args} {}
proc eco_connect {inst_name pin ref} {
  lappend ::eco_sinks "$inst_name/$pin"
}
source $::env(ECO_EDITS)
set anchor_x 0
set anchor_y 0
foreach sink $eco_sinks {
  lassign [[$block findInst [file dirname $sink]] getLocation] x y
  set anchor_x [expr {$anchor_x + $x / [llength $eco_sinks]}]
  set anchor_y [expr {$anchor_y + $y / [llength $eco_sinks]}]
}
set eco_sinks {}
report_line "registers fed by the patch, mean x" [format "%.1f" [ord::dbu_to_microns $anchor_x]] um
report_line "registers fed by the patch, mean y" [format "%.1f" [ord::dbu_to_microns $anchor_y]] um

# Nearest copy of an old net
# Repair and the reset tree may have buffered an old net, so its value is
# also on every net behind its buffers. A new cell taps the copy with a pin
# nearest the registers that the patch feeds, rather than the root.
proc nearest_copy {net} {
  global anchor_x anchor_y
  set best $net
  set best_distance 1e18
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0 && [dict size $seen] < 500} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      set owner [$iterm getInst]
      if {[$owner getPlacementStatus] == "NONE"} {
        continue
      }
      lassign [$owner getLocation] x y
      set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $current
      }
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$owner getMaster] getName]]} {
        foreach out [$owner getITerms] {
          if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $best
}

proc eco_cell {name master_name pins} {
  global db block eco_cells
  set master [$db findMaster $master_name]
  if {$master == "NULL"} {
    utl::error FLW 83 "no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin ref} $pins {
    set iterm [$inst findITerm $pin]
    set net [eco_net $ref]
    if {[lindex $ref 0] != "new" && [$iterm isInputSignal]} {
      set copy [nearest_copy $net]
      if {$copy != $net} {
        lappend ::eco_copies "$name/$pin [$net getName] -> [$copy getName]"
        set net $copy
      }
    }
    $iterm connect $net
  }
  lappend eco_cells $inst
}

proc eco_connect {inst_name pin ref} {
  global block eco_old_nets eco_sinks
  set inst [$block findInst $inst_name]
  if {$inst == "NULL"} {
    utl::error FLW 84 "no register $inst_name in the release layout"
  }
  set iterm [$inst findITerm $pin]
  lappend eco_old_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [eco_net $ref]
  lappend eco_sinks "$inst_name/$pin"
}

source $::env(ECO_EDITS)
report_line "cells of the patch" [llength $eco_cells]
report_line "inputs on a buffered copy of their net" [llength $eco_copies]
foreach line $eco_copies {
  puts $report "  copy $line"
}
report_line "new nets" [llength $eco_new_nets]
report_line "register inputs moved to the patch" [llength $eco_sinks]

# Dead cells
# The old cone's gates and hold cells that now drive nothing are removed,
# back from the moved register inputs, and their nets with them.
proc sequential_or_fixed {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master getType] ni {CORE}
                || [regexp {^(SDF|DFF|DHL|DLL|ICG|TAPCELL|FILLER)} [$master getName]]}]
}

proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] != "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

set removed {}
set work $eco_old_nets
while {[llength $work] > 0} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net == "NULL" || [net_loads $net] > 0 || [$net isSpecial]} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] == "OUTPUT"} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    if {[sequential_or_fixed $inst]} {
      continue
    }
    set busy 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        if {[$iterm getNet] != "NULL"} {
          lappend inputs [[$iterm getNet] getName]
        }
      } elseif {[$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [net_loads [$iterm getNet]] > 0} {
        set busy 1
      }
    }
    if {$busy} {
      continue
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    lappend work {*}$inputs
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
report_line "cells removed, no loads left" [llength $removed]
foreach cell $removed {
  puts $report [format "  removed %-28s %s" [lindex $cell 1] [lindex $cell 0]]
}

# Room beside the selector
# The patch lands beside the registers it feeds. Cell density in a window
# of 30 um round them is read before placing, as the track usage there
# and at the notch's inside corner is read from the release's DEF before
# this stage (make eco-room).
# Cells across the pins of a new cell
# An output net pulls the cell to its loads. An input net already runs
# to the old cone, so it pulls the cell to its pin nearest the registers
# that the patch feeds, which may be a load rather than the driver.
proc pin_partners {inst} {
  global anchor_x anchor_y
  set partners {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other getInst] != $inst && [$other getIoType] == "INPUT"} {
          lappend partners [$other getInst]
        }
      }
      continue
    }
    set nearest ""
    set best 1e18
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner == $inst || [$owner getPlacementStatus] == "NONE"} {
        continue
      }
      lassign [$owner getLocation] x y
      set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $owner
      }
    }
    if {$nearest != ""} {
      lappend partners $nearest
    }
  }
  return $partners
}

set margin [ord::microns_to_dbu 15]
set window [list [expr {$anchor_x - $margin}] [expr {$anchor_y - $margin}] \
                 [expr {$anchor_x + $margin}] [expr {$anchor_y + $margin}]]
lassign $window wx0 wy0 wx1 wy1
set cell_area 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] >= $wx0 && [$box xMax] <= $wx1 && [$box yMin] >= $wy0 && [$box yMax] <= $wy1} {
    set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
  }
}
set window_area [expr {double($wx1 - $wx0) * ($wy1 - $wy0)}]
report_line "window round the registers fed, x" \
  [format "%.1f to %.1f" [ord::dbu_to_microns $wx0] [ord::dbu_to_microns $wx1]] um
report_line "window round the registers fed, y" \
  [format "%.1f to %.1f" [ord::dbu_to_microns $wy0] [ord::dbu_to_microns $wy1]] um
report_line "cell density in the window" [format "%.1f" [expr {100.0 * $cell_area / $window_area}]] %

# Placement near the pins
# Each new cell starts at the mean of its pins' cells, three passes so that
# chained cells follow each other, and the detailed placer then takes it to
# the nearest free site. Every start cell stays locked.
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $eco_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach owner [pin_partners $inst] {
      if {$pass == 0 && [lsearch -exact $eco_cells $owner] >= 0} {
        continue
      }
      lassign [$owner getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $eco_cells {
  lassign [$inst getLocation] x y
  puts $report [format "  placed %-28s %-16s at %8.3f %8.3f" [[$inst getMaster] getName] [$inst getName] \
                  [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
global_connect

# Ends touched by the patch
# Repair may change only the patch's cells and nets, so every other
# instance and net is held. The moved register inputs are the touched ends.
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach inst $eco_cells {
  unset_dont_touch [get_cells [$inst getName]]
}
foreach name $eco_new_nets {
  unset_dont_touch [get_nets $name]
}
report_line "touched ends, worst setup, func, placed" [worst_of $eco_sinks max] ps
report_line "touched ends, worst hold, func, placed" [worst_of $eco_sinks min] ps

set cells_before [count_cells]
repair_design
if {[worst_of $eco_sinks max] < 0} {
  repair_timing -setup -setup_margin 0
}
unset_dont_use $delay_cells
repair_hold 5
report_line "touched ends, worst setup, func, repaired" [worst_of $eco_sinks max] ps
report_line "touched ends, worst hold, func, repaired" [worst_of $eco_sinks min] ps

set_mode shift
read_sdc $::env(FLOW_SHIFT_SDC)
shift_scan_enable
report_line "touched ends, worst hold, shift, before repair" [worst_of $eco_sinks min] ps
repair_hold 5
report_line "touched ends, worst hold, shift, repaired" [worst_of $eco_sinks min] ps
report_line "repair cells added" [expr {[count_cells] - $cells_before}]
set_mode func

unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst != "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect

# Wires of the nets whose pins changed
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[info exists before($name)] && [lrange $before($name) 0 1] == $now} {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    if {$nets == [lindex $before($name) 2]} {
      unset before($name)
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  if {[info exists before($name)]} {
    foreach net [lindex $before($name) 2] {
      dict set touched $net 1
    }
    unset before($name)
  }
}
foreach name [array names before] {
  foreach net [lindex $before($name) 2] {
    dict set touched $net 1
  }
}
set rewired 0
set rerouted {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net == "NULL" || [$net isSpecial]} {
    continue
  }
  lappend rerouted $name
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
report_line "nets whose pins changed" [llength $rerouted]
report_line "of these, wires taken off" $rewired
set listing [open $build/reports/functional_eco_nets.txt w]
puts $listing [join [lsort $rerouted] "\n"]
close $listing

global_route -end_incremental -congestion_report_file $build/reports/congestion_functional_eco.rpt
check_overflow "the functional ECO"

# Detailed route of the changed nets
detailed_route -output_drc $build/reports/functional_eco_drc.rpt -verbose 1
drt::check_drc -output_file $build/reports/functional_eco_drc_check.rpt
set markers [count_drc_markers]
report_line "DRC markers after the ECO" $markers
report_line "cells in rows after the ECO" [count_cells]
close $report
if {$markers > 0} {
  utl::error FLW 85 "$markers DRC markers after the functional ECO"
}

write_db $build/eco1_route.odb
write_def $build/eco1_route.def
