# Timing ECO on the routed layout: hold and setup repair on extracted wires

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] modes.tcl]
read_db $build/7_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_flow_rc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set delay_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.15

set block [ord::get_db_block]
set report [open $build/reports/eco.rpt w]
puts $report "Timing ECO of tuff_fps, written by flow/eco.tcl"

# Margins
# Hold is aimed past zero by the spread that remains between this session
# and sign-off's, which time the same extraction, and by what the new
# wires of the repair add. Setup keeps none.
set hold_margin 5
set setup_margin 0

proc report_setup {title} {
  global report
  puts $report [format "%-48s %9.1f ps" "WNS setup, $title" [sta::worst_slack -max]]
  flush $report
}

# Extracted wires
read_routed_spef $build/7_route.spef
report_setup "func, routed"

# Cells as they stand
# Every placed cell is locked through the repair's legalization, so that
# only new and resized cells move.
set cells_before [count_cells]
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
    lappend locked $inst
  }
}

global_route -start_incremental

# Functional mode
# scan_en stays at 0, as in the earlier stages.
if {[sta::worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
# Delay cells for hold repair alone
unset_dont_use $delay_cells
report_hold $report "func, scan_en 0, before repair"
repair_hold $hold_margin
set func_cells [count_cells]
report_hold $report "func, scan_en 0, repaired"
report_setup "func, repaired"

# Shift mode
# The first set_mode drops the functional constraints. The parasitics stay.
set_mode shift
read_sdc $::env(FLOW_SHIFT_SDC)
shift_scan_enable
report_setup "shift, routed"
report_hold $report "shift, scan_en 1, before repair"
repair_hold $hold_margin
set shift_cells [count_cells]
report_hold $report "shift, scan_en 1, repaired"
report_setup "shift, repaired"

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of the nets whose pins changed
# A net is rerouted where one of its cells is new, gone, moved or resized.
# The repair may have taken some of these wires off already.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[info exists before($name)] && [lrange $before($name) 0 1] == $now} {
    unset before($name)
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  if {[info exists before($name)]} {
    unset before($name)
  }
}
foreach name [array names before] {
  foreach net [lindex $before($name) 2] {
    dict set touched $net 1
  }
}
set rewired 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net != "NULL" && [$net getWire] != "NULL" && ![$net isSpecial]} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt
check_overflow "the ECO"

puts $report [format "%-48s %9d" "cells added, func" [expr {$func_cells - $cells_before}]]
puts $report [format "%-48s %9d" "cells added, shift" [expr {$shift_cells - $func_cells}]]
puts $report [format "%-48s %9d" "nets whose pins changed" [dict size $touched]]
puts $report [format "%-48s %9d" "of these, wires taken off here" $rewired]
flush $report

# Detailed route of the changed nets
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
drt::check_drc -output_file $build/reports/eco_drc_check.rpt
set markers [count_drc_markers]
puts $report [format "%-48s %9d" "DRC markers after the ECO" $markers]
puts $report [format "%-48s %9d" "placed cells" [count_cells]]
close $report
if {$markers > 0} {
  utl::error FLW 71 "$markers DRC markers after the ECO"
}

# The timing on the new wires follows from this DEF's extraction.
write_db $build/7_1_eco.odb
write_def $build/7_1_eco.def
