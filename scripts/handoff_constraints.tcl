# Port timing of one mode from its hand-off SDC or from the block's own constraints

set handoff $::env(HANDOFF_DIR)
set check_dir $::env(HANDOFF_CHECK_DIR)
set mode $::env(HANDOFF_MODE)
set kind $::env(HANDOFF_SDC_KIND)
set netlist $handoff/tuff_fps.v
set source_table $check_dir/constraints_source_$mode.txt
file mkdir $check_dir

if {$kind eq "handoff"} {
  set sdc_file [expr {[info exists ::env(HANDOFF_SDC)] && $::env(HANDOFF_SDC) ne ""
                      ? $::env(HANDOFF_SDC) : "$handoff/tuff_fps_$mode.sdc"}]
} elseif {$kind eq "source"} {
  set sdc_file constraints/tuff_fps_$mode.sdc
} else {
  error "HANDOFF_SDC_KIND must be handoff or source, not $kind"
}

# Slow and fast cell views, as the views were written
source [file join [file dirname [info script]] .. flow corners.tcl]
read_verilog $netlist
link_design tuff_fps
read_spef $handoff/tuff_fps.spef
set ::clock_tree_built 1
read_sdc $sdc_file

# Worst setup and hold slack of every port, over both corners
set clock_ports {}
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [format "%s %.3f" [get_name $clock] [get_property $clock period]]
  foreach pin [get_property $clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}
set figures {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach min_max {max min} {
    foreach end [find_timing_paths $side $port -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
      set check [expr {$min_max eq "max" ? "setup" : "hold"}]
      set slack [sta::time_sta_ui [$end slack]]
      if {![dict exists $figures [list $name $check]] || $slack < [dict get $figures [list $name $check]]} {
        dict set figures [list $name $check] $slack
      }
    }
  }
}
puts "$mode mode from $sdc_file: [llength $clocks] clocks, [dict size $figures] port checks"

if {$kind eq "source"} {
  set target [open $source_table w]
  foreach clock $clocks {
    puts $target "clock $clock"
  }
  dict for {key value} $figures {
    puts $target [format "port %s %s %.3f" {*}$key $value]
  }
  close $target
  exit 0
}

# Comparison with the block's own constraints
if {![file exists $source_table]} {
  error "no timing from the block's own constraints: $source_table"
}
set source_clocks {}
set source_figures {}
set table [open $source_table]
while {[gets $table line] >= 0} {
  if {[lindex $line 0] eq "clock" && [llength $line] == 3} {
    lappend source_clocks [lrange $line 1 2]
  } elseif {[lindex $line 0] eq "port" && [llength $line] == 4} {
    dict set source_figures [lrange $line 1 2] [lindex $line 3]
  } else {
    error "unparsed line in $source_table: $line"
  }
}
close $table

# Port budgets
# After the tree, every budget of the block's own constraints counts from a
# register near the mean clock arrival (-reference_pin), so every budget of
# the hand-off SDC must name one, and that register must be in the netlist.
set file [open $sdc_file]
set text [read $file]
close $file
set budgets [regexp -all -line {^set_(input|output)_delay } $text]
set unreferenced [regexp -all -line {^set_(input|output)_delay (?!.*-reference_pin)} $text]
set references [lsort -unique [lmap {match name} [regexp -all -inline -line {\-reference_pin \[get_pins \{([^\}]*)\}\]} $text] {set name}]]
set unknown [lmap name $references {expr {[get_pins -quiet $name] eq "" ? $name : [continue]}}]

set report_file $check_dir/constraints_$mode.rpt
set report [open $report_file w]
set failures 0
proc say {text} {
  global report
  puts $report $text
  puts $text
}
proc result {name ok detail} {
  global failures
  say [format "%s  %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}
say "Hand-off SDC $sdc_file against constraints/tuff_fps_$mode.sdc, on $netlist with its SPEF, SS and FF"

result "clocks $mode" [expr {[lsort $clocks] eq [lsort $source_clocks]}] \
  "[llength $clocks] clocks ([join [lmap clock $clocks {lindex $clock 0}] {, }]), [llength $source_clocks] in the block's constraints"
result "budgets $mode" [expr {$budgets > 0 && $unreferenced == 0 && [llength $unknown] == 0}] \
  [format "%d port budgets, %d without a reference register, %d reference registers, %d not in the netlist%s" \
     $budgets $unreferenced [llength $references] [llength $unknown] \
     [expr {[llength $unknown] ? " ([join [lrange $unknown 0 4] {, }])" : ""}]]

# Port slack against the block's own constraints
# A fresh read of the block's constraints picks its own reference register,
# and the common clock path that a register shares with it changes the
# pessimism removed, so the figures differ by some picoseconds even when the
# budgets are right. They are reported, not judged.
set missing {}
set rows {}
dict for {key value} $source_figures {
  if {![dict exists $figures $key]} {
    lappend missing [join $key " "]
    continue
  }
  lappend rows [list {*}$key $value [dict get $figures $key] [expr {[dict get $figures $key] - $value}]]
}
result "ports $mode" [expr {[llength $rows] > 0 && [llength $missing] == 0}] \
  [format "%d port checks in both, %d of the block's own without a check here%s" \
     [llength $rows] [llength $missing] [expr {[llength $missing] ? " ([join [lrange $missing 0 4] {, }])" : ""}]]
set sorted [lsort -real -decreasing -index 5 [lmap row $rows {linsert $row end [expr {abs([lindex $row 4])}]}]]
if {[llength $sorted]} {
  lassign [lindex $sorted 0] port check source_slack handoff_slack difference
  say [format "NOTE  %-24s largest slack difference %.2f ps (%s %s: %.2f hand-off, %.2f own)" \
         "slack $mode" [expr {abs($difference)}] $port $check $handoff_slack $source_slack]
}
foreach check {setup hold} {
  set of_kind [lsearch -all -inline -index 1 $rows $check]
  if {[llength $of_kind]} {
    say [format "NOTE  %-24s worst %s slack of the ports %.2f ps hand-off, %.2f ps own" "$check $mode" $check \
           [tcl::mathfunc::min {*}[lmap row $of_kind {lindex $row 3}]] \
           [tcl::mathfunc::min {*}[lmap row $of_kind {lindex $row 2}]]]
  }
}

puts $report ""
puts $report [format "%-22s %-6s %10s %10s %10s" port check own hand-off difference]
foreach row $sorted {
  puts $report [format "%-22s %-6s %10.2f %10.2f %10.2f" {*}[lrange $row 0 4]]
}
close $report
exit [expr {$failures ? 1 : 0}]
