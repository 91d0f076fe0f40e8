# Routing: global route, antennas, detailed route and its check

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] modes.tcl]
read_db $build/6_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_flow_rc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set delay_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

set report_file $build/reports/route.rpt
set report [open $report_file w]
puts $report "Routing of tuff_fps, written by flow/route.tcl"

# Layers
# M8 and M9 carry the supply alone. Clock trunks stay on M5 to M7, where the
# tree was estimated. At the placer's adjustment of 0.25 one or two gcells at
# the notch's inside corner stay over capacity though they have free tracks,
# so routing keeps 0.15 in reserve.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.15

# Global route
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
check_overflow "global route"

# Timing on the global routes
# Hold is repaired again with the same margin as in the tree stage, since
# the routes eat into it, and with scan_en at 0 in the functional mode.
estimate_parasitics -global_routing
puts $report [format "%-48s %9.1f ps" "WNS setup, func, global route" [sta::worst_slack -max]]
global_route -start_incremental

# Slew on the global routes, with scan_en free
# The tree stage buffers the scan enable tree on placement estimates, and
# one of its inverters, with 22 scan flops behind it, reached 429 ps at SS
# on the routed wires against the 320 ps limit.
unset_case_analysis [get_ports scan_en]
set cells_before [count_cells]
repair_design -slew_margin 10
puts $report [format "%-48s %9d" "cells added for slew, scan_en free" [expr {[count_cells] - $cells_before}]]
set_case_analysis 0 [get_ports scan_en]

set cells_before [count_cells]
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup
}
# Delay cells for hold repair alone
unset_dont_use $delay_cells
report_hold $report "func, scan_en 0, before repair"
repair_hold $::env(FLOW_HOLD_MARGIN)
set func_cells [count_cells]
report_hold $report "func, scan_en 0, repaired"

# Shift mode, from here to the end of the stage
set_mode shift
read_sdc $::env(FLOW_SHIFT_SDC)
shift_scan_enable
estimate_parasitics -global_routing
report_hold $report "shift, scan_en 1, before repair"
repair_hold $::env(FLOW_HOLD_MARGIN)
report_hold $report "shift, scan_en 1, repaired"
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
check_overflow "repair"
puts $report [format "%-48s %9d" "hold cells added, func" [expr {$func_cells - $cells_before}]]
puts $report [format "%-48s %9d" "hold cells added, shift" [expr {[count_cells] - $func_cells}]]

# Antennas
set antenna_violations [check_antennas]
puts $report [format "%-38s %10d" "antenna violations, global route" $antenna_violations]
if {$antenna_violations > 0} {
  repair_antennas -ratio_margin 30
  check_placement
}

# Detailed route
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1

# Check
drt::check_drc -output_file $build/reports/drc_check.rpt
set markers [count_drc_markers]
puts $report [format "%-38s %10d" "DRC markers after routing" $markers]
flush $report

# Results
# The timing on extracted wires follows in the ECO stage, from this DEF.
write_db $build/7_route.odb
write_def $build/7_route.def
puts $report [format "%-38s %10d" "placed cells" [count_cells]]
close $report
