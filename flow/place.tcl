# Placement: timing-driven global placement, repairs, detailed placement

source [file join [file dirname [info script]] libraries.tcl]
read_db $build/4_scan.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The functional SDC holds scan_en at 0, and a net under case analysis gets
# no buffers, so scan_en is freed for placement and repair and held again
# before the setup repair.
unset_case_analysis [get_ports scan_en]

# Global placement
global_placement -timing_driven -routability_driven -density [placement_density]

# Repairs
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup
}

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/5_place.odb
write_def $build/5_place.def
write_verilog $build/5_place.v

# Figures
# Timing is read with ideal clocks at the slow corner, with wires estimated
# from placement. The IR drop is an early estimate at the slow corner's
# supply, from the libraries' power with default activity and fed at the M9
# pins; the platform's LEF gives M8 and M9 no resistance, hence the values
# set above. The congestion comes from a global route that is not kept.
estimate_parasitics -placement
set block [ord::get_db_block]
set cells 0
set taps 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] == "CORE_WELLTAP"} {
    incr taps
    set cell_area [expr {$cell_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set site [$row getSite]
  set row_area [expr {$row_area + double([$row getSiteCount]) * [$site getWidth] * [$site getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]

# The core is the L of the floorplan: its box less the north-east quarter
# of the die.
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin])
                     - double([$die xMax] - [$die xMin]) * ([$die yMax] - [$die yMin]) / 4}]

set file $build/reports/place.rpt
set report [open $file w]
puts $report "Placement of tuff_fps, written by flow/place.tcl"
puts $report [format "%-34s %12d" "placed cells (without taps)" $cells]
puts $report [format "%-34s %12d" "taps" $taps]
puts $report [format "%-34s %12.1f um2" "cell area (with taps)" [expr {$cell_area / $dbu / $dbu}]]
puts $report [format "%-34s %12.1f um2" "macro area" [expr {$macro_area / $dbu / $dbu}]]
puts $report [format "%-34s %12.1f um2" "core area" [expr {$core_area / $dbu / $dbu}]]
puts $report [format "%-34s %12.1f %%" "utilization of the core" \
                [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "%-34s %12.1f %%" "fill of the rows" [expr {100 * $cell_area / $row_area}]]
puts $report [format "%-34s %12.1f ps" "WNS, slow corner, func" [sta::worst_slack -max]]
puts $report [format "%-34s %12.1f ps" "TNS, slow corner, func" [sta::total_negative_slack -max]]
puts $report ""
close $report

tee -file $file -append -quiet { report_checks -path_delay max -group_path_count 5 -format end }
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
tee -file $file -append -quiet { analyze_power_grid -net VDD }
tee -file $file -append -quiet { analyze_power_grid -net VSS }
tee -file $file -append -quiet { global_route -allow_congestion -verbose }
