# Clock skew and insertion delay of the routed layout, for one mode and one corner

set platform $::env(PLATFORM_DIR)
set mode $::env(CLOCK_MODE)
set process $::env(CLOCK_CORNER)
set_thread_count 4

# Limits
set skew_limit 80.0
set insertion_limit 350.0
set insertion_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3 core_clk}
if {[info exists ::env(CLOCK_LIMITS)] && $::env(CLOCK_LIMITS) != ""} {
  source $::env(CLOCK_LIMITS)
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

read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc constraints/tuff_fps_$mode.sdc
read_spef $::env(CLOCK_SPEF)

# A test case may change the layout here.
if {[info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) != ""} {
  source $::env(CLOCK_EDIT)
}

# Slack of the mode at this corner
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]

# In shift mode scan_en holds the clock gates open, and the timer then passes
# no clock edge through them. The latencies are read with scan_en free,
# which changes no clock path but the gates'.
unset_case_analysis [get_ports scan_en]

# Each sink belongs to the tree of the clock port that its net traces back
# to, through buffers, inverters and clock gates.
proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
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
    if {$next == "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

set block [ord::get_db_block]
set sinks [concat [all_registers -clock_pins] \
             [get_pins -of_objects [get_cells * -filter "ref_name =~ fakeram*"] -filter "name == clk"]]
set missing {}
foreach pin $sinks {
  set name [get_full_name $pin]
  if {[info exists seen($name)]} {
    continue
  }
  set seen($name) 1
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set root [tree_root [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$root == "" || ![string is double -strict $late] || ![string is double -strict $early]
      || abs($late) > 1e6 || abs($early) > 1e6} {
    lappend missing $name
    continue
  }
  lappend late_of($root) $late
  lappend early_of($root) $early
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr srams_of($root)
  }
}

# Report
# Latency is the arrival of the rising edge at the pin, source included.
# Skew is the spread of the late arrivals within a tree, or within all six
# trees where scan_clk drives them as one clock.
puts [format "Clock trees, mode %s, corner %s (ps)" $mode $process]
puts [format "%-10s %6s %5s %9s %9s %9s %9s  %s" tree pins srams early_min late_min late_max skew verdict]
set failures 0
set rows {rx_clk0 rx_clk1 rx_clk2 rx_clk3 core_clk hclk}
if {$mode == "shift"} {
  set all_late {}
  set all_early {}
  foreach root $rows {
    if {[info exists late_of($root)]} {
      set all_late [concat $all_late $late_of($root)]
      set all_early [concat $all_early $early_of($root)]
    }
  }
  set late_of(scan_clk) $all_late
  set early_of(scan_clk) $all_early
  set srams_of(scan_clk) [expr {[info exists srams_of(core_clk)] ? $srams_of(core_clk) : 0}]
  lappend rows scan_clk
}
foreach root $rows {
  if {![info exists late_of($root)] || [llength $late_of($root)] == 0} {
    puts [format "%-10s %6d %5s %9s %9s %9s %9s  %s" $root 0 - - - - - "FAIL no sinks"]
    incr failures
    continue
  }
  set late [lsort -real $late_of($root)]
  set early_min [lindex [lsort -real $early_of($root)] 0]
  set late_min [lindex $late 0]
  set late_max [lindex $late end]
  set skew [expr {$late_max - $late_min}]
  set srams [expr {[info exists srams_of($root)] ? $srams_of($root) : 0}]
  set verdict PASS
  if {$skew > $skew_limit} {
    set verdict "FAIL skew over [format %.0f $skew_limit]"
  }
  if {$root in $insertion_clocks && $late_max > $insertion_limit} {
    set verdict "FAIL insertion over [format %.0f $insertion_limit]"
  }
  if {$verdict != "PASS"} {
    incr failures
  }
  puts [format "%-10s %6d %5d %9.1f %9.1f %9.1f %9.1f  %s" $root [llength $late] $srams \
          $early_min $late_min $late_max $skew $verdict]
}
if {[llength $missing] > 0} {
  puts "FAIL [llength $missing] clock pins without an arrival or a tree, such as [lindex $missing 0]"
  incr failures
}
puts [format "Slack, mode %s, corner %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" \
        $mode $process $setup_wns $setup_tns $hold_wns $hold_tns]
if {$failures > 0} {
  puts "CLOCK REPORT FAIL $mode $process"
  exit 1
}
puts "CLOCK REPORT PASS $mode $process"
