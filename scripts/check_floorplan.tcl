# Floorplan and scan targets of a placed tuff_fps: outline, utilization,
# keep-outs, pin sides and ends, SRAM rows and orientation, scan chains and the
# routing layers of the flow's settings. Reads the DEF named by
# CHECK_DEF and prints one line per check; any failure ends in
# "FLOORPLAN CHECK FAIL" and exit status 1.

set platform $::env(PLATFORM_DIR)
set def_file $::env(CHECK_DEF)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $def_file

set block [ord::get_db_block]
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Outline
set die [$block getDieArea]
set width [um [expr {[$die xMax] - [$die xMin]}]]
set height [um [expr {[$die yMax] - [$die yMin]}]]
set half_width [expr {$width / 2}]
set half_height [expr {$height / 2}]
result outline [expr {abs($height - 2 * $width) < 0.01 * $width}] \
  [format "box %.2f x %.2f um, height/width %.3f" $width $height [expr {$height / $width}]]

set in_notch 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box xMax]] > $half_width + 0.01 && [um [$box yMax]] > $half_height + 0.01} {
    incr in_notch
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[um [$box xMax]] > $half_width + 0.01 && [um [$box yMax]] > $half_height + 0.01} {
    incr in_notch
  }
}
result notch [expr {$in_notch == 0}] "$in_notch rows or cells reach into the north-east quarter"

# Utilization over the L
set cell_area 0.0
set macro_area 0.0
set macros {}
# Fill added after routing is not counted
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set l_area [expr {1.5 * $width * $width}]
set utilization [expr {($cell_area + $macro_area) / $l_area}]
result utilization [expr {$utilization >= 0.45 && $utilization <= 0.70}] \
  [format "%.1f%% of the L (%.0f um2 cells, %.0f um2 SRAMs, %.0f um2 L), allowed 45 to 70%%" \
     [expr {100 * $utilization}] $cell_area $macro_area $l_area]

# SRAMs: twelve, unrotated, in the rows of the plan
set bad_orient {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} {
    lappend bad_orient "[$inst getName] [$inst getOrient]"
  }
  if {![regexp {g_lane\\?\[(\d)\\?\]} [$inst getName] -> lane]} {
    set lane x
  }
  lappend lane_boxes($lane) [$inst getBBox]
}
result sram_count [expr {[llength $macros] == 12}] "[llength $macros] SRAMs"
result sram_orientation [expr {[llength $bad_orient] == 0}] \
  [expr {[llength $bad_orient] ? "rotated: $bad_orient" : "all R0 or MY, M4 rails horizontal"}]

proc lane_extent {lane} {
  global lane_boxes
  set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
  if {![info exists lane_boxes($lane)]} {
    return {0 0 0 0}
  }
  foreach box $lane_boxes($lane) {
    set x0 [expr {min($x0, [um [$box xMin]])}]
    set y0 [expr {min($y0, [um [$box yMin]])}]
    set x1 [expr {max($x1, [um [$box xMax]])}]
    set y1 [expr {max($y1, [um [$box yMax]])}]
  }
  return [list $x0 $y0 $x1 $y1]
}
lassign [lane_extent 0] l0x0 l0y0 l0x1 l0y1
lassign [lane_extent 2] l2x0 l2y0 l2x1 l2y1
lassign [lane_extent 1] l1x0 l1y0 l1x1 l1y1
lassign [lane_extent 3] l3x0 l3y0 l3x1 l3y1
set stack [expr {$l0y1 - $l2y0}]
result sram_upper_column [expr {$l0x1 <= $half_width && $l2x1 <= $half_width && $l2y1 <= $l0y0 && $stack <= 180.0}] \
  [format "lane 0 row above lane 2 row in the upper column, stack %.1f um (at most 180)" $stack]
result sram_lower_half [expr {$l1y1 <= $half_height && $l3y1 <= $half_height && $l3x0 >= $l1x1}] \
  "lanes 1 and 3 side by side in the lower half"
set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
    }
  }
}
result sram_overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs"

# Keep-outs: no standard cell within the halo of an SRAM
set halo 1.0
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[um [$box xMin]] < [um [$m xMax]] + $halo && [um [$m xMin]] - $halo < [um [$box xMax]]
        && [um [$box yMin]] < [um [$m yMax]] + $halo && [um [$m yMin]] - $halo < [um [$box yMax]]} {
      incr intruders
      break
    }
  }
}
result keep_out [expr {$intruders == 0}] "$intruders cells within $halo um of an SRAM"

# Pin sides
proc pin_center {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm == "NULL"} {
    return {}
  }
  set box [$bterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set wrong {}
set lane_y {}
foreach lane {0 1 2 3} {
  set sum 0.0
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp "^(rx${lane}_|rx_clk${lane}\$)" $name]} {
      lassign [pin_center $name] x y
      if {$x > 1.0} {
        lappend wrong $name
      }
      set sum [expr {$sum + $y}]
      incr count
    }
  }
  dict set lane_y $lane [expr {$count ? $sum / $count : 0}]
}
set order_ok [expr {[dict get $lane_y 0] > [dict get $lane_y 2] && [dict get $lane_y 2] > [dict get $lane_y 1]
                    && [dict get $lane_y 1] > [dict get $lane_y 3]}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  lassign [pin_center $name] x y
  if {[string match dmx0_* $name] && !(abs($x - $half_width) < 1.0 && $y > $half_height)} {
    lappend wrong $name
  }
  if {[string match dmx1_* $name] && !(abs($y - $half_height) < 1.0 && $x > $half_width)} {
    lappend wrong $name
  }
  if {[regexp {^(h[a-z]+|irq|scan_|test_mode)} $name] && !($y < 1.0 && $x > $half_width)} {
    lappend wrong $name
  }
}
foreach name {core_clk core_rst_n} {
  lassign [pin_center $name] x y
  if {hypot($x - $half_width, $y - $half_height) > 10.0} {
    lappend wrong $name
  }
}
result pin_sides [expr {[llength $wrong] == 0 && $order_ok}] \
  [expr {[llength $wrong] ? "[llength $wrong] pins on a wrong edge, first [lrange $wrong 0 4]" : \
           "lanes west in order 0 2 1 3: $order_ok; dmx0 notch west, dmx1 notch south, AHB and test south, core clock at the corner"}]

# Pin ends: every signal pin ends on the edge it sits at, the notch's
# edges included
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set corner_x [expr {([$die xMin] + [$die xMax]) / 2}]
set corner_y [expr {([$die yMin] + [$die yMax]) / 2}]
set short_pins {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set box [$bterm getBBox]
  if {!([$box xMin] == $die_x0 || [$box yMin] == $die_y0
        || ([$box xMax] == $corner_x && [$box yMin] >= $corner_y)
        || ([$box yMax] == $corner_y && [$box xMin] >= $corner_x))} {
    lappend short_pins [$bterm getName]
  }
}
result pin_edges [expr {[llength $short_pins] == 0 && $signal_pins > 0}] \
  [expr {[llength $short_pins] ? "[llength $short_pins] pins short of their edge, first [lrange $short_pins 0 4]" : \
           "all $signal_pins signal pins end on the west, south or notch edges"}]

# Scan chains: sixteen, from scan_in[k] to scan_out[k], one clock each,
# covering every scan flop once, none ending on a synchronizer's first stage
proc net_of_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  return [expr {$bterm == "NULL" ? "NULL" : [$bterm getNet]}]
}

proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin {CLK A} {
          set input [[$iterm getInst] findITerm $pin]
          if {$input != "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# The next scan input or the chain's own output port from a net, through
# the buffers and inverters that repair may have put on the way
proc chain_next {net k} {
  set frontier [list $net]
  set seen [dict create [$net getName] 1]
  for {set depth 0} {$depth < 40 && [llength $frontier] > 0} {incr depth} {
    set following {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {[[$iterm getMTerm] getName] == "SI"} {
          return [list flop [$iterm getInst]]
        }
      }
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] == "scan_out\[$k\]"} {
          return [list port $current]
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] == "A" && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
          set out [[$inst findITerm Y] getNet]
          if {$out != "NULL" && ![dict exists $seen [$out getName]]} {
            dict set seen [$out getName] 1
            lappend following $out
          }
        }
      }
    }
    set frontier $following
  }
  return [list none NULL]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set chain_faults {}
set domains {}
for {set k 0} {$k < 16} {incr k} {
  set net [net_of_port "scan_in\[$k\]"]
  set roots {}
  set length 0
  set last ""
  for {set step 0} {$step < 100000 && $net != "NULL"} {incr step} {
    lassign [chain_next $net $k] kind item
    if {$kind == "flop"} {
      set root [clock_root [[$item findITerm CLK] getNet]]
      if {$root ni $roots} {
        lappend roots $root
      }
      incr length
      set last [$item getName]
      set net [[$item findITerm QN] getNet]
    } else {
      set net $item
      break
    }
  }
  set ends_at_port [expr {$net != "NULL"}]
  incr chained $length
  if {!$ends_at_port || $length == 0 || [llength $roots] != 1 || [string match *sync_first* $last]} {
    lappend chain_faults "chain $k: $length flops, clocks {$roots}, ends at port $ends_at_port, last $last"
  }
  lappend domains [lindex $roots 0]
}
set core_chains [llength [lsearch -all $domains core_clk]]
set hclk_chains [llength [lsearch -all $domains hclk]]
set rx_chains 0
foreach lane {0 1 2 3} {
  if {[llength [lsearch -all $domains rx_clk$lane]] == 1} {
    incr rx_chains
  }
}
result scan_chains [expr {[llength $chain_faults] == 0 && $chained == $scan_flops && $core_chains == 10
                          && $hclk_chains == 2 && $rx_chains == 4}] \
  [expr {[llength $chain_faults] ? [lindex $chain_faults 0] : \
           "16 chains, $chained of $scan_flops scan flops, core_clk $core_chains, hclk $hclk_chains, one per rx clock"}]

# Routing layers in the flow's settings and the supply pins
set layer_settings 0
foreach script [glob -nocomplain flow/*.tcl] {
  set file [open $script]
  set text [read $file]
  close $file
  if {[regexp {set_routing_layers\s+-signal\s+M[12]-M7\M} $text]} {
    incr layer_settings
  }
  if {[regexp {set_routing_layers\s+-signal\s+M[12]-M[89]} $text]} {
    set layer_settings -100
  }
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [[$box getTechLayer] getName]
          if {$layer ni $supply_layers} {
            lappend supply_layers $layer
          }
        }
      }
    }
  }
}
set signal_high 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] in {M8 M9}} {
          incr signal_high
        }
      }
    }
  }
}
result routing_layers [expr {$layer_settings >= 1 && $signal_high == 0 && [llength $supply_layers] > 0
                             && [lsort $supply_layers] == [lsort [lsearch -all -inline -regexp $supply_layers {^M[89]$}]]}] \
  "signals limited to M7 in $layer_settings flow scripts, supply pins on {$supply_layers}, $signal_high signal pins on M8/M9"

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
