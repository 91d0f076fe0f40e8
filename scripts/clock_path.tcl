# Clock path of one register or SRAM clock pin of the routed layout, stage by stage

set platform $::env(PLATFORM_DIR)
set mode $::env(CLOCK_MODE)
set process $::env(CLOCK_CORNER)
set clock $::env(CLOCK_NAME)
set sdc constraints/tuff_fps_$mode.sdc
set_thread_count 4

proc fail {text} {
  puts "CLOCK PATH FAIL: $text"
  exit 1
}

foreach file [list $::env(CLOCK_DB) $::env(CLOCK_SPEF) $sdc] {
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

read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $sdc
read_spef $::env(CLOCK_SPEF)

# As in the clock report, scan_en is left free, so that the shift mode
# passes a clock edge through the gates.
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set port [$block findBTerm $clock]
if {$port == "NULL"} {
  fail "no clock port $clock"
}

# Tree sinks
# The tree is walked from the port through buffers, inverters and clock
# gates, and every other cell's input on it is a sink.
proc passes_clock {master} {
  return [regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set sinks {}
set nets [list [$port getNet]]
while {[llength $nets] > 0} {
  set following {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[passes_clock [$inst getMaster]]} {
        set output [output_of $inst]
        if {$output != "NULL" && [$output getNet] != "NULL"} {
          lappend following [$output getNet]
        }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set nets $following
}
if {[llength $sinks] == 0} {
  fail "no sinks on the tree of $clock"
}

proc late_rise {name} {
  set pin [sta::find_pin $name]
  if {$pin == "NULL" || $pin == ""} {
    fail "no pin $name in the timer"
  }
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no late rising arrival at $name"
  }
  return $value
}

if {[info exists ::env(CLOCK_SINK)] && $::env(CLOCK_SINK) != ""} {
  set sink $::env(CLOCK_SINK)
  if {[lsearch -exact $sinks $sink] < 0} {
    fail "$sink is not a sink of the $clock tree"
  }
  set choice "named sink"
} else {
  set sink ""
  set latest -1e9
  foreach name $sinks {
    set arrival [late_rise $name]
    if {$arrival > $latest} {
      set latest $arrival
      set sink $name
    }
  }
  set choice "latest of [llength $sinks] sinks"
}

# Path back to the port
# A stage is a cell of the tree with the wire into its input, its own delay
# and the net it drives. The first stage is the port itself, whose delay is
# the arrival at the port.
proc net_load {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [list $loads [get_property [get_nets [$net getName]] capacitance]]
}

set stages {}
set pin_name $sink
set inst [$block findInst [file dirname $sink]]
set net [[$inst findITerm [file tail $sink]] getNet]
for {set depth 0} {$depth < 64} {incr depth} {
  set wire_end [late_rise $pin_name]
  if {[llength [$net getBTerms]] > 0} {
    set start [get_property [get_ports $clock] arrival_max_rise]
    lappend stages [list port $clock [expr {$wire_end - $start}] $start $start {*}[net_load $net]]
    break
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver == "NULL"} {
    fail "no driver on [$net getName]"
  }
  set cell [$driver getInst]
  if {[regexp {^(INV|CKINV)} [[$cell getMaster] getName]]} {
    fail "inverting stage [$cell getName], which this report does not follow"
  }
  set output "[$cell getName]/[[$driver getMTerm] getName]"
  set input_term [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
  set input "[$cell getName]/$input_term"
  set out_arrival [late_rise $output]
  set in_arrival [late_rise $input]
  lappend stages [list [[$cell getMaster] getName] [$cell getName] [expr {$wire_end - $out_arrival}] \
                    [expr {$out_arrival - $in_arrival}] $out_arrival {*}[net_load $net]]
  set pin_name $input
  set net [[$cell findITerm $input_term] getNet]
}
if {[lindex [lindex $stages end] 0] != "port"} {
  fail "the path from $sink does not reach the port within 64 stages"
}
set stages [lreverse $stages]

# Report
# Wire is the delay from the stage's output to the next stage's input.
# Parts: the port and its string of root buffers, the tree from its root to
# the first clock gate, and the gate with the tree below it.
set sink_arrival [late_rise $sink]
puts [format "Clock path of %s, mode %s, corner %s, late rising edge (ps)" $clock $mode $process]
puts "sink $sink ($choice), arrival [format %.1f $sink_arrival]"
puts [format "%-44s %-22s %7s %7s %8s %6s %7s" stage cell delay wire arrival fanout "cap fF"]
set part port
array set part_delay {port 0.0 tree 0.0 gate 0.0}
set before 0.0
foreach stage $stages {
  lassign $stage master name wire delay arrival fanout cap
  if {$part == "port" && $master != "port" && ![string match ${clock}_pad* $name]} {
    set part tree
  }
  if {[string match ICG* $master]} {
    set part gate
  }
  set part_delay($part) [expr {$part_delay($part) + $delay + $wire}]
  puts [format "%-44s %-22s %7.1f %7.1f %8.1f %6d %7.2f" $name $master $delay $wire [expr {$arrival + $wire}] $fanout $cap]
}
puts [format "parts: port and root string %.1f, tree to the first gate %.1f, gate and below %.1f, sum %.1f" \
        $part_delay(port) $part_delay(tree) $part_delay(gate) \
        [expr {$part_delay(port) + $part_delay(tree) + $part_delay(gate)}]]
if {abs($part_delay(port) + $part_delay(tree) + $part_delay(gate) - $sink_arrival) > 0.05} {
  fail "the stages do not add up to the sink's arrival"
}
puts "CLOCK PATH DONE $clock $mode $process"
