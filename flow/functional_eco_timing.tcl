# Timing of the functional ECO on its own extraction, and a second round
# at every end that misses, before fill

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] modes.tcl]
read_db $build/eco1_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_flow_rc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set delay_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.15

set block [ord::get_db_block]
set report [open $build/reports/functional_eco_timing.rpt w]
puts $report "Timing of the functional ECO, written by flow/functional_eco_timing.tcl"

# An end misses below this slack. Zero in the flow; a trial may raise it to
# see the second round run.
set miss_margin [expr {[info exists ::env(ECO_MISS_MARGIN)] ? $::env(ECO_MISS_MARGIN) : 0}]

proc report_line {label value {unit ""}} {
  global report
  if {[string is double -strict $value] && ![string is integer -strict $value]} {
    set value [format "%.1f" $value]
  }
  puts $report [format "%-52s %10s %s" $label $value $unit]
  flush $report
}

# Registers that the patch feeds, from the edit list
set eco_sinks {}
proc eco_cell {args} {}
proc eco_connect {inst_name pin ref} {
  lappend ::eco_sinks "$inst_name/$pin"
}
source $::env(ECO_EDITS)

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

# Ends short of the margin, with the pins that a repair may change
proc missing_ends {min_max} {
  global miss_margin
  set ends {}
  foreach path [find_timing_paths -path_delay $min_max -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $miss_margin] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  return [lsort -unique $ends]
}

proc report_mode {mode} {
  report_line "WNS setup, $mode" [sta::worst_slack -max] ps
  report_line "WNS hold, $mode" [sta::worst_slack -min] ps
  report_line "touched ends, worst setup, $mode" [worst_of $::eco_sinks max] ps
  report_line "touched ends, worst hold, $mode" [worst_of $::eco_sinks min] ps
}

read_routed_spef $build/eco1_route.spef
report_mode "func, extracted"
set setup_misses [missing_ends max]
set hold_misses_func [missing_ends min]

set_mode shift
read_sdc $::env(FLOW_SHIFT_SDC)
shift_scan_enable
report_mode "shift, extracted"
set hold_misses_shift [missing_ends min]
set_mode func

set misses [lsort -unique [concat $setup_misses $hold_misses_func $hold_misses_shift]]
report_line "ends short of $miss_margin ps, setup func" [llength $setup_misses]
report_line "ends short of $miss_margin ps, hold func" [llength $hold_misses_func]
report_line "ends short of $miss_margin ps, hold shift" [llength $hold_misses_shift]
foreach end $misses {
  puts $report "  short $end"
}

if {[llength $misses] == 0} {
  report_line "second round" "none"
} elseif {[llength $misses] > 100} {
  close $report
  utl::error FLW 87 "[llength $misses] ends miss: more than a second round of the ECO should repair"
} else {
  # Second round
  # Only the nets into the missing ends and the cells that drive them may
  # change. Everything else is held and every placed cell is locked.
  report_line "second round" "at [llength $misses] ends"
  set before {}
  set locked {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
  set nets_before {}
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets_before [$net getName] [lsort $pins]
  }
  read_sdc $::env(FLOW_SDC)
  global_route -start_incremental
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  foreach end $misses {
    set net [get_nets -of_objects [get_pins $end]]
    unset_dont_touch $net
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      unset_dont_touch [get_cells -of_objects $driver]
    }
  }
  set cells_before [count_cells]
  if {[llength $setup_misses] > 0} {
    repair_timing -setup -setup_margin $miss_margin
  }
  unset_dont_use $delay_cells
  repair_hold [expr {5 + $miss_margin}]
  set_mode shift
  repair_hold [expr {5 + $miss_margin}]
  set_mode func
  report_line "second round, cells added" [expr {[count_cells] - $cells_before}]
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

  # Wires of the nets whose pins changed in this round
  set rewired 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set moved 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set now [list [[$inst getMaster] getName] [$inst getLocation]]
      if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] != $now} {
        set moved 1
      }
    }
    if {$moved || ![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] != [lsort $pins]} {
      if {[$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
      }
    }
  }
  report_line "second round, wires taken off" $rewired
  global_route -end_incremental -congestion_report_file $build/reports/congestion_functional_eco_2.rpt
  check_overflow "the second round"
  detailed_route -output_drc $build/reports/functional_eco_2_drc.rpt -verbose 1
  drt::check_drc -output_file $build/reports/functional_eco_2_drc_check.rpt
  set markers [count_drc_markers]
  report_line "second round, DRC markers" $markers
  if {$markers > 0} {
    close $report
    utl::error FLW 86 "$markers DRC markers after the second round"
  }
}
report_line "cells in rows" [count_cells]
close $report

# The finish stage reads this database as the base flow's ECO stage output
write_db $build/7_1_eco.odb
write_def $build/7_1_eco.def
