# Hold chains into one unit's registers on the routed layout, with their slack in both modes

set platform $::env(PLATFORM_DIR)
set process $::env(HOLD_CORNER)
set unit $::env(HOLD_UNIT)
set_thread_count 4

proc fail {text} {
  puts "HOLD CHAINS FAIL: $text"
  exit 1
}

foreach file [list $::env(HOLD_DB) $::env(HOLD_SPEF) constraints/tuff_fps_func.sdc constraints/tuff_fps_shift.sdc] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Views of the one corner
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach lib [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                 OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                 SEQ_${vt}_${process}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

read_db $::env(HOLD_DB)
set ::clock_tree_built 1
source flow/modes.tcl
read_sdc constraints/tuff_fps_func.sdc
read_spef $::env(HOLD_SPEF)

set block [ord::get_db_block]

proc driver_of {net} {
  if {$net == "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_hold {inst} {
  return [expr {$inst != "NULL" && [string match hold* [$inst getName]]}]
}

# Chains
# A chain starts at a hold cell that no hold cell drives and takes in every
# hold cell behind it, as the census counts them. Its start is the cell or
# port that drives it through any other buffers.
set chains {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  if {[is_hold [driver_of $input]]} {
    continue
  }
  set cells [list $inst]
  set sinks {}
  for {set at 0} {$at < [llength $cells]} {incr at} {
    foreach iterm [[[[lindex $cells $at] findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_hold [$iterm getInst]]} {
        lappend cells [$iterm getInst]
      } else {
        lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set start [driver_of $input]
  while {$start != "NULL" && [regexp {^BUF} [[$start getMaster] getName]]
         && ![string match input* [$start getName]]} {
    set start [driver_of [[$start findITerm A] getNet]]
  }
  if {$start == "NULL" || [string match input* [$start getName]]} {
    set start_kind port
  } elseif {[regexp {^(SDF|DFF)} [[$start getMaster] getName]]} {
    set start_kind register
  } else {
    set start_kind logic
  }
  set inside {}
  foreach sink $sinks {
    if {[string match $unit.* $sink]} {
      lappend inside $sink
    }
  }
  if {[llength $inside] > 0} {
    lappend chains [list $cells $inside $start_kind]
  }
}
if {[llength $chains] == 0} {
  fail "no hold chain ends in $unit"
}

proc early {name} {
  set pin [sta::find_pin $name]
  set best ""
  foreach property {arrival_min_rise arrival_min_fall} {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && abs($value) < 1e6 && ($best == "" || $value < $best)} {
      set best $value
    }
  }
  if {$best == ""} {
    fail "no early arrival at $name"
  }
  return $best
}

proc hold_slack {name} {
  set value [get_property [sta::find_pin $name] slack_min]
  if {[string is double -strict $value] && abs($value) < 1e6} {
    return $value
  }
  if {[string toupper $value] == "INF" || ([string is double -strict $value] && abs($value) >= 1e6)} {
    return none
  }
  fail "hold slack of $name reads $value"
}

# Slack of every sink, and the delay of its chain, mode by mode. The slack
# without the chain is that slack less the chain's delay, an estimate that
# leaves out the change of load on the cell before it.
proc read_mode {mode} {
  global chains slack delay
  foreach chain $chains {
    lassign $chain cells inside
    set total 0.0
    foreach cell $cells {
      set total [expr {$total + [early [$cell getName]/Y] - [early [$cell getName]/A]}]
    }
    foreach sink $inside {
      set slack($mode,$sink) [hold_slack $sink]
      set delay($mode,$sink) $total
    }
  }
}

proc report_worst {mode} {
  global chains slack
  set worst ""
  foreach chain $chains {
    foreach sink [lindex $chain 1] {
      if {[file tail $sink] == "D" && $slack($mode,$sink) != "none"
          && ($worst == "" || $slack($mode,$sink) < $slack($mode,$worst))} {
        set worst $sink
      }
    }
  }
  puts ""
  if {$worst == ""} {
    puts "Mode $mode: no D pin of these chains has a hold check"
    return
  }
  puts [format "Mode %s: worst D pin of these chains %s, hold slack %.1f ps" $mode $worst $slack($mode,$worst)]
  report_checks -to [sta::find_pin $worst] -path_delay min -format full_clock_expanded -fields {fanout} -digits 1
}

proc report_named {mode} {
  if {[info exists ::env(HOLD_PATH)] && $::env(HOLD_PATH) != ""} {
    set pin [sta::find_pin $::env(HOLD_PATH)]
    if {$pin == "NULL" || $pin == ""} {
      fail "no pin $::env(HOLD_PATH)"
    }
    puts ""
    puts "Mode $mode: named pin $::env(HOLD_PATH)"
    report_checks -to $pin -path_delay min -format full_clock_expanded -fields {fanout} -digits 1
  }
}

puts [format "Hold chains into %s, corner %s, routed layout %s" $unit $process $::env(HOLD_DB)]

read_mode func
report_worst func
report_named func

# The first set_mode drops the functional constraints. The parasitics stay.
set_mode shift
read_sdc constraints/tuff_fps_shift.sdc
shift_scan_enable
read_mode shift
report_worst shift
report_named shift

# Summary by register word
# A word is the register name without its index and type tag. Slack is
# the worst of the word's sinks, "none" where the mode has no hold check.
proc word_of {sink} {
  regsub {\$_.*$} [file dirname $sink] {} name
  regsub -all {\\\[[0-9]+\\\]} $name {[]} name
  return "$name/[file tail $sink]"
}
proc worse {a b} {
  if {$a == "none"} {
    return $b
  }
  if {$b == "none"} {
    return $a
  }
  return [expr {min($a, $b)}]
}
proc shown {value} {
  return [expr {$value == "none" ? "none" : [format %.1f $value]}]
}

set all_cells {}
array set kinds {port 0 register 0 logic 0}
foreach chain $chains {
  lassign $chain cells inside start_kind
  foreach cell $cells {
    lappend all_cells [$cell getName]
  }
  incr kinds($start_kind) [llength $cells]
  foreach sink $inside {
    set word [word_of $sink]
    if {![info exists word_cells($word)]} {
      set word_cells($word) 0
      set word_sinks($word) 0
      set word_start($word) {}
      foreach mode {func shift} {
        set word_slack($mode,$word) none
        set word_bare($mode,$word) none
      }
    }
    incr word_cells($word) [llength $cells]
    incr word_sinks($word)
    lappend word_start($word) $start_kind
    foreach mode {func shift} {
      set word_slack($mode,$word) [worse $word_slack($mode,$word) $slack($mode,$sink)]
      if {$slack($mode,$sink) != "none"} {
        set word_bare($mode,$word) [worse $word_bare($mode,$word) \
                                      [expr {$slack($mode,$sink) - $delay($mode,$sink)}]]
      }
    }
  }
}

puts ""
puts "Chains by the register word they end at (ps); cells count each chain once for every sink"
puts [format "%-52s %6s %6s %-9s %8s %8s %9s %9s" word sinks cells start func shift "func bare" "shift bare"]
foreach word [lsort -command {apply {{a b} {expr {$::word_cells($b) - $::word_cells($a)}}}} [array names word_cells]] {
  puts [format "%-52s %6d %6d %-9s %8s %8s %9s %9s" $word $word_sinks($word) $word_cells($word) \
          [join [lsort -unique $word_start($word)] ,] \
          [shown $word_slack(func,$word)] [shown $word_slack(shift,$word)] \
          [shown $word_bare(func,$word)] [shown $word_bare(shift,$word)]]
}
puts ""
puts [format "%d chains, %d hold cells, starting at a port %d, at a register %d, at logic %d" \
        [llength $chains] [llength [lsort -unique $all_cells]] $kinds(port) $kinds(register) $kinds(logic)]
puts "HOLD CHAINS DONE $unit $process"
