# Scan: flops swapped for scan flops, then sixteen chains stitched by place

source [file join [file dirname [info script]] libraries.tcl]
read_db $build/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    utl::error FLW 20 "No port $name"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Scan flops
# Every flop with a scan twin is rebuilt on it: DFFHQN and DFFLQN keep
# their QN, while DFFHQx4 and DFFLQx4 get an inverter behind the twin's QN
# because no scan flop has a Q. Flops with an asynchronous set or reset
# (the reset synchronizers) have no twin and stay out of the chains.
set scan_en [port_net scan_en]
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QN(x\d)_ASAP7_75t_(R|L|SL)$} $master -> edge size vt]} {
    set invert 0
  } elseif {[regexp {^DFF([HL])Q(x4)_ASAP7_75t_(R|L|SL)$} $master -> edge size vt]} {
    set invert 1
  } else {
    continue
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block [$db findMaster SDF$edge${size}_ASAP7_75t_$vt] ${name}_scan]
  [$scan findITerm CLK] connect [[$inst findITerm CLK] getNet]
  [$scan findITerm D] connect [[$inst findITerm D] getNet]
  [$scan findITerm SE] connect $scan_en
  if {$invert} {
    set q [[$inst findITerm Q] getNet]
    set qn [odb::dbNet_create $block ${name}_qn]
    [$scan findITerm QN] connect $qn
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_q]
    [$inverter findITerm A] connect $qn
    if {$q != "NULL"} {
      [$inverter findITerm Y] connect $q
    }
    incr inverted
  } else {
    set qn [[$inst findITerm QN] getNet]
    if {$qn != "NULL"} {
      [$scan findITerm QN] connect $qn
    }
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
global_connect
utl::info FLW 21 "Swapped $swapped flops for scan flops, $inverted of them with an inverter."

# Clock domains
# A register's domain is the clock port that its clock pin traces back to,
# through clock gates, buffers and inverters.
proc clock_port {net} {
  global clock_port_of
  set start $net
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[info exists clock_port_of($net)]} {
      set clock_port_of($start) $clock_port_of($net)
      return $clock_port_of($net)
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        set clock_port_of($start) [$bterm getName]
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach pin {CLK A} {
          set input [$driver findITerm $pin]
          if {$input != "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    if {$next == "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

set registers {}
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF|ASYNC_DFF)} $master]} {
    continue
  }
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  if {$domain == ""} {
    utl::error FLW 22 "No clock port found for [$inst getName]"
  }
  set domain_of($inst) $domain
  if {[string match SDF* $master]} {
    lappend registers $inst
  } else {
    lappend unscanned $inst
  }
}

# Synchronizer first stages
# No chain may end on the first stage of a synchronizer, or the scan output
# would read an unsettled signal. Such a stage is named sync_first in the
# synchronizer wrapper, or has its D from a register of another domain,
# through buffers or inverters only.
proc first_stage {inst} {
  global domain_of
  if {[string match *sync_first* [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net != "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL"} {
      return 0
    }
    if {[info exists domain_of($driver)]} {
      return [expr {$domain_of($driver) != $domain_of($inst)}]
    }
    set input [$driver findITerm A]
    if {$input == "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# First placement
global_placement -skip_io -density [placement_density]

# Chains per domain
set chains_of [dict create rx_clk0 1 rx_clk1 1 rx_clk2 1 rx_clk3 1 core_clk 10 hclk 2]
foreach inst $registers {
  set box [$inst getBBox]
  set x_of($inst) [expr {([$box xMin] + [$box xMax]) / 2}]
  set y_of($inst) [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend members($domain_of($inst)) $inst
}
foreach domain [array names members] {
  if {![dict exists $chains_of $domain]} {
    utl::error FLW 23 "Scan registers on $domain, which has no chain"
  }
}

# A domain is cut into groups of equal size by halving it, again and again,
# across the longer side of the box around its registers.
proc split_groups {insts count} {
  global x_of y_of
  if {$count == 1} {
    return [list $insts]
  }
  set xs {}
  set ys {}
  foreach inst $insts {
    lappend xs $x_of($inst)
    lappend ys $y_of($inst)
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  if {[lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0]} {
    set sorted [lsort -command compare_x $insts]
  } else {
    set sorted [lsort -command compare_y $insts]
  }
  set first_count [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $first_count / $count}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
            [split_groups [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

proc compare_x {a b} {
  global x_of
  return [expr {$x_of($a) - $x_of($b)}]
}

proc compare_y {a b} {
  global y_of
  return [expr {$y_of($a) - $y_of($b)}]
}

# Within a group the chain snakes through bands a few registers tall, from
# the south band to the north one.
proc snake {insts} {
  global x_of y_of
  set xs {}
  set ys {}
  foreach inst $insts {
    lappend xs $x_of($inst)
    lappend ys $y_of($inst)
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
  set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
  set band [expr {max([ord::microns_to_dbu 2.16], int(2 * sqrt(double($width) * $height / [llength $insts])))}]
  set bottom [lindex $ys 0]
  foreach inst $insts {
    lappend in_band([expr {($y_of($inst) - $bottom) / $band}]) $inst
  }
  set order {}
  set forward 1
  foreach index [lsort -integer [array names in_band]] {
    set row [lsort -command compare_x $in_band($index)]
    if {!$forward} {
      set row [lreverse $row]
    }
    set order [concat $order $row]
    set forward [expr {!$forward}]
  }
  return $order
}

proc compare_groups {a b} {
  global x_of
  set sum_a 0
  foreach inst $a {
    incr sum_a $x_of($inst)
  }
  set sum_b 0
  foreach inst $b {
    incr sum_b $x_of($inst)
  }
  return [expr {$sum_a / [llength $a] - $sum_b / [llength $b]}]
}

set chains {}
foreach domain {rx_clk0 rx_clk1 rx_clk2 rx_clk3 core_clk hclk} {
  if {![info exists members($domain)]} {
    utl::error FLW 24 "No scan registers on $domain"
  }
  set groups [split_groups $members($domain) [dict get $chains_of $domain]]
  foreach group [lsort -command compare_groups $groups] {
    lappend chains [list $domain [snake $group]]
  }
}

# Stitching
# The RTL ties scan_out low through a buffer on each port. Once the last
# register of its chain drives the port, the buffers and the tie cell that
# are left without loads are removed.
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  if {$driver != "NULL"} {
    if {![regexp {^(BUF|INV|CKINV|TIE)} [[$driver getMaster] getName]]} {
      return
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_drivers $input
  }
}

set index 0
set summary {}
foreach chain $chains {
  lassign $chain domain order
  set last [lindex $order end]
  if {[first_stage $last]} {
    for {set position [expr {[llength $order] - 2}]} {$position >= 0} {incr position -1} {
      if {![first_stage [lindex $order $position]]} {
        set moved [lindex $order $position]
        set order [concat [lreplace $order $position $position] [list $moved]]
        break
      }
    }
    if {[first_stage [lindex $order end]]} {
      utl::error FLW 25 "Chain $index on $domain holds only synchronizer first stages"
    }
  }

  set previous [port_net "scan_in\[$index\]"]
  set length 0
  set last_x ""
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    if {$last_x != ""} {
      incr length [expr {abs($x_of($inst) - $last_x) + abs($y_of($inst) - $last_y)}]
    }
    set last_x $x_of($inst)
    set last_y $y_of($inst)
  }

  set port [$block findBTerm "scan_out\[$index\]"]
  set tie [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tie != "NULL"} {
    remove_dead_drivers $tie
  }

  lappend summary [list $index $domain [llength $order] [ord::dbu_to_microns $length] \
                     [[lindex $order 0] getName] [[lindex $order end] getName]]
  set chain_order($index) $order
  incr index
}

# Chain report
set report [open $build/reports/scan_chains.rpt w]
puts $report "Scan chains of tuff_fps, written by flow/scan.tcl after the first global placement"
puts $report "Chain k runs from scan_in\[k\] to scan_out\[k\]. Every scan flop has only QN, so each link inverts."
puts $report "link_um is the Manhattan length of the links between registers, from the first placement."
puts $report ""
puts $report [format "%-6s %-10s %8s %12s  %s" chain domain flops link_um "first / last"]
foreach row $summary {
  lassign $row chain domain count length first last
  puts $report [format "%-6d %-10s %8d %12.1f  %s / %s" $chain $domain $count $length $first $last]
}
puts $report ""
puts $report "Scan flops swapped: $swapped ($inverted with an output inverter)"
puts $report "Registers left out of the chains (no scan twin): [llength $unscanned]"
foreach inst $unscanned {
  puts $report "  [$inst getName] [[$inst getMaster] getName] $domain_of($inst)"
}
foreach chain [lsort -integer [array names chain_order]] {
  puts $report ""
  puts $report "Chain $chain"
  foreach inst $chain_order($chain) {
    puts $report "  [$inst getName]"
  }
}
close $report

write_db $build/4_scan.odb
write_verilog $build/4_scan.v
