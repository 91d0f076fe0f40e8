# Clock trees, scan enable tree, setup repair at SS and hold repair at FF

source [file join [file dirname [info script]] corners.tcl]
read_db $build/5_place.odb
read_sdc $::env(FLOW_SDC)
set_flow_rc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

set block [ord::get_db_block]
set report_file $build/reports/cts.rpt
set report [open $report_file w]
puts $report "Clock trees and repair of tuff_fps, written by flow/cts.tcl"
puts $report [format "%-44s %8d" "placed cells before the tree" [count_cells]]

# Port buffers
# Sign-off wants a buffer between every switching port and the logic.
# Clock ports and those held by case analysis are left out.
buffer_ports

# Clock wires
# The platform prices clock wires at 51 ohm/um, while the trunks are routed
# on M5 to M7, so they are estimated with M5's values.
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would put the twelve SRAMs on a macro tree of their own,
# clocked apart from the registers beside them. Their pins come off before
# the tree and are hung on a leaf of the register tree after it.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_pins [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}

# Trees
# The leaves are BUFx4f, the weakest buffer of the slew loop below, which
# moves any leaf that comes out too slow to BUFx6f. The tree's power is
# mostly in its leaves, and these draw less than BUFx6f leaves with no more
# hold cells behind them.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -sink_clustering_buffer BUFx4f_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_size 64 -sink_clustering_max_diameter 100

# A register clock net is a leaf of a free tree when buffers alone lead back
# to a clock port. Behind a clock gate it is not.
proc tree_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Each SRAM takes the leaf net of the nearest register on its own clock
# whose leaf carries no other SRAM. Two of them on one leaf, 50 fF, slowed
# its edges to 66 ps at SS even behind a BUFx16f.
set registers {}
set sram_leaves {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
foreach entry $sram_pins {
  lassign $entry pin port
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach inst $registers {
    lassign [$inst getLocation] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance < $best_distance} {
      set net [[$inst findITerm CLK] getNet]
      if {[lsearch -exact $sram_leaves $net] < 0 && [tree_port $net] == $port} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best == ""} {
    utl::error FLW 60 "No leaf of the $port tree for [[$pin getInst] getName]"
  }
  $pin connect $best
  lappend sram_leaves $best
  puts $report [format "%-44s %-28s %6.1f um" [[$pin getInst] getName] [$best getName] \
                  [ord::dbu_to_microns $best_distance]]
}

# An SRAM clock pin loads its leaf some 25 fF, as much as fifty registers,
# which slowed the edges at that leaf's registers past the 60 ps limit. The
# buffer that drives such a leaf is made the strongest of the tree's kind.
set strong [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
foreach net [lsort -unique $sram_leaves] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match BUF* [[$driver getMaster] getName]]} {
        $driver swapMaster $strong
      }
    }
  }
}

# Latency at the slow corner over the register and SRAM clock pins of a clock
proc clock_latency {clock} {
  set pins [all_registers -clock $clock -clock_pins]
  if {$clock == "core_clk"} {
    set pins [concat $pins [get_pins -of_objects [get_cells * -filter "ref_name =~ fakeram*"] -filter "name == clk"]]
  }
  set names {}
  foreach pin $pins {
    lappend names [get_full_name $pin]
  }
  set pins [get_pins [lsort -unique $names]]
  set sum 0.0
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set sum [expr {$sum + $arrival}]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list [expr {$sum / [llength $pins]}] $low $high [llength $pins]]
}

proc report_latency {title} {
  global report
  puts $report ""
  puts $report "$title, slow corner, late arrival (ps)"
  puts $report [format "%-10s %8s %8s %8s %8s %8s" clock pins mean min max spread]
  foreach clock {rx_clk0 rx_clk1 rx_clk2 rx_clk3 core_clk hclk} {
    lassign [clock_latency $clock] mean low high count
    puts $report [format "%-10s %8d %8.1f %8.1f %8.1f %8.1f" $clock $count $mean $low $high [expr {$high - $low}]]
  }
  flush $report
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock slew
# A tree buffer that drives an edge slower than the target at SS, at its
# own output or at any pin it drives, takes the next stronger buffer. The
# target lies under the constraints' limit by the gap between these
# estimates and the extraction after routing.
set slew_target 60.0
set strengths {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
               BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
proc driven_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}
set upsized 0
for {set round 0} {$round < 4} {incr round} {
  set swaps {}
  foreach inst [$block getInsts] {
    set at [lsearch -exact $strengths [[$inst getMaster] getName]]
    if {$at < 0 || $at == [llength $strengths] - 1} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net == "NULL" || [$net getSigType] != "CLOCK"} {
      continue
    }
    set slew [driven_slew $net]
    if {$slew > $slew_target} {
      lappend swaps [list $inst [lindex $strengths [expr {$at + 1}]] $slew]
    }
  }
  if {[llength $swaps] == 0} {
    break
  }
  foreach swap $swaps {
    lassign $swap inst stronger slew
    puts $report [format "%-44s %-20s %6.1f ps" [$inst getName] $stronger $slew]
    $inst swapMaster [[ord::get_db] findMaster $stronger]
    incr upsized
  }
  estimate_parasitics -placement
}
puts $report [format "%-44s %8d" "tree buffers upsized for slew" $upsized]

report_latency "Trees as built"
set tree_cells [count_cells]

# Port buffers
# The tree builder may place a root some way from its pin, and the port's
# driver then sees the whole wire to it, 70 ps at SS on core_clk once.
# Every clock port therefore first drives one buffer beside its pin.
set pad_cell BUFx4f_ASAP7_75t_L
proc pad_port {clock} {
  global block pad_cell
  set port [$block findBTerm $clock]
  lassign [$port getFirstPinLocation] found px py
  set die [$block getDieArea]
  set x [expr {min(max([ord::dbu_to_microns $px], 3.0), [ord::dbu_to_microns [$die xMax]] - 3.0)}]
  set y [expr {min(max([ord::dbu_to_microns $py], 3.0), [ord::dbu_to_microns [$die yMax]] - 3.0)}]
  insert_buffer -net [[$port getNet] getName] -buffer_cell $pad_cell -location [list $x $y] \
    -buffer_name ${clock}_pad -net_name ${clock}_pad
}
foreach clock {rx_clk0 rx_clk1 rx_clk2 rx_clk3 core_clk hclk} {
  pad_port $clock
}
estimate_parasitics -placement

# One insertion target
# In shift mode scan_clk drives all six roots as one clock, so every tree is
# brought to the mean latency of the core tree, the longest, by a string of
# buffers at its root. The buffers are the tree's own kind, so that the
# padding follows the trees from corner to corner.
set target [lindex [clock_latency core_clk] 0]
foreach clock {rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk} {
  set stage 1
  while {1} {
    set short [expr {$target - [lindex [clock_latency $clock] 0]}]
    if {$short < 8} {
      break
    }
    if {$stage >= 24} {
      utl::error FLW 61 "$clock is still [format %.1f $short] ps short after $stage root buffers"
    }
    pad_port $clock
    estimate_parasitics -placement
    incr stage
  }
  puts $report [format "%-10s %2d root buffers" $clock $stage]
}
report_latency "Trees at one target of [format %.1f $target] ps"
set clock_cells [count_cells]

# Timing behind the tree
# The port budgets follow the mean arrival of the built trees.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Scan enable tree
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
set_case_analysis 0 [get_ports scan_en]

# Setup at SS
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
set setup_cells [count_cells]

# Hold at FF
# scan_en is left free here, so that the shift paths along the chains are
# repaired too. The margin covers the gap between these estimates and the
# extraction after routing at nearly every endpoint, and the ECO stage
# repairs the rest.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]
set hold_cells [count_cells]

detailed_placement

# Figures of the functional mode
estimate_parasitics -placement
report_latency "After repair"
puts $report ""
puts $report [format "%-44s %8d" "placed cells after the tree" $tree_cells]
puts $report [format "%-44s %8d" "placed cells after root padding" $clock_cells]
puts $report [format "%-44s %8d" "placed cells after setup repair" $setup_cells]
puts $report [format "%-44s %8d" "placed cells after hold repair, func" $hold_cells]
puts $report [format "%-44s %8d" "hold repair, func, cells added" [expr {$hold_cells - $setup_cells}]]
puts $report [format "%-44s %8.1f ps" "WNS setup, func" [sta::worst_slack -max]]
puts $report [format "%-44s %8.1f ps" "TNS setup, func" [sta::total_negative_slack -max]]
puts $report [format "%-44s %8.1f ps" "WNS hold, func" [sta::worst_slack -min]]
puts $report [format "%-44s %8.1f ps" "TNS hold, func" [sta::total_negative_slack -min]]

# Hold in shift mode
# scan_clk drives all six trees as one clock, so the paths between trees,
# from the scan ports and into the reset synchronizers need hold there too.
# The first set_mode drops the functional constraints.
set_mode shift
read_sdc $::env(FLOW_SHIFT_SDC)
estimate_parasitics -placement
puts $report [format "%-44s %8.1f ps" "WNS hold, shift, before its repair" [sta::worst_slack -min]]
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN)
set shift_cells [count_cells]

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/6_cts.odb

estimate_parasitics -placement
puts $report [format "%-44s %8d" "placed cells after hold repair, shift" $shift_cells]
puts $report [format "%-44s %8d" "hold repair, shift, cells added" [expr {$shift_cells - $hold_cells}]]
puts $report [format "%-44s %8.1f ps" "WNS hold, shift" [sta::worst_slack -min]]
puts $report [format "%-44s %8.1f ps" "TNS hold, shift" [sta::total_negative_slack -min]]
close $report
