# Port timing of the block at one corner, flat or through its hand-off timing model

set platform $::env(PLATFORM_DIR)
set handoff $::env(HANDOFF_DIR)
set check_dir $::env(HANDOFF_CHECK_DIR)
set corner $::env(HANDOFF_CORNER)
set view $::env(HANDOFF_VIEW)
set netlist $handoff/tuff_fps.v
set sdc_file $handoff/tuff_fps_func.sdc
set flat_table $check_dir/timing_flat_$corner.txt
file mkdir $check_dir

# Limit
# A model may read a port check at most 2 ps off the flat block (the
# derivation is in the integration notes, Hand-off views).
set bound 2.0

# Ports of the netlist
set source [open $netlist]
set header {}
while {[gets $source line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} $line \
         -> direction range high low name]} {
    lappend header [list $direction $range $high $low $name]
  } elseif {[regexp {^\s*(wire|[A-Z])} $line]} {
    break
  }
}
close $source
if {[llength $header] == 0} {
  error "no port declarations in $netlist"
}

# Views
if {$view eq "flat"} {
  foreach vt {RVT LVT SLVT} {
    foreach lib [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                   OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                   SEQ_${vt}_${corner}_nldm_220123.lib] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
  read_verilog $netlist
  link_design tuff_fps
  read_spef $handoff/tuff_fps.spef
} elseif {$view eq "model"} {
  set model_file [expr {[info exists ::env(HANDOFF_MODEL)] && $::env(HANDOFF_MODEL) ne ""
                        ? $::env(HANDOFF_MODEL) : "$handoff/tuff_fps_$corner.lib"}]
  read_liberty $model_file
  set library [lmap lib [get_libs *] {get_name $lib}]
  puts "model $model_file, library $library"

  # The top is a wrapper with the block's own ports around one instance of
  # the model, so that the constraints name the same ports.
  set wrapper_file $check_dir/tuff_fps_wrapper_$corner.v
  set wrapper [open $wrapper_file w]
  puts $wrapper "module tuff_fps_wrapper ([join [lmap port $header {lindex $port 4}] ", "]);"
  foreach port $header {
    lassign $port direction range high low name
    puts $wrapper "  $direction $range $name;"
  }
  puts $wrapper "  tuff_fps u_block ([join [lmap port $header {format ".%s(%s)" [lindex $port 4] [lindex $port 4]}] ", "]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $wrapper_file
  link_design tuff_fps_wrapper
} else {
  error "HANDOFF_VIEW must be flat or model, not $view"
}

# Constraints
# The hand-off SDC is read as the model was written, without driving cells.
# Its port budgets count from a register inside the block (-reference_pin),
# which the model hides, so both views take them from the clock at the
# port. The wrapper cannot see the block's inner pins and cells, so it
# leaves out the commands that name them, as the model's writer does with
# exceptions that end inside.
set source [open $sdc_file]
set text [read $source]
close $source
set commands {}
set command ""
foreach line [split $text "\n"] {
  append command $line "\n"
  if {[string index $line end] eq "\\" || ![info complete $command]} {
    continue
  }
  lappend commands $command
  set command ""
}
set kept {}
set dropped 0
foreach command $commands {
  set name [lindex [regexp -inline {^\s*(\S+)} $command] 1]
  if {$name eq "set_driving_cell"} {
    incr dropped
    continue
  }
  regsub -all {\-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]\s*} $command {} command
  if {$view eq "model" && ($name eq "current_design"
                           || [regexp {\[get_(pins|cells|lib_cells|nets)\s} $command])} {
    incr dropped
    continue
  }
  lappend kept $command
}
set view_sdc $check_dir/timing_${view}_$corner.sdc
set target [open $view_sdc w]
puts -nonewline $target [join $kept ""]
close $target
puts "constraints $view_sdc: [llength $kept] commands of $sdc_file, $dropped left out"
read_sdc $view_sdc

# Port checks
# For every input, the worst setup and hold slack that each capturing clock
# sees from it. For every output, the latest and earliest arrival after the
# launching clock edge. Recovery and removal count as setup and hold.
proc launch_edge {path} {
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark]} {
    return {}
  }
  set waveform [[lindex [get_clocks $clock] 0] waveform]
  set edge [sta::time_sta_ui [lindex $waveform [expr {$mark eq "^" ? 0 : 1}]]]
  return [list $clock $edge]
}

set figures {}
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports} {
    continue
  }
  if {$direction eq "input"} {
    foreach min_max {max min} {
      foreach end [find_timing_paths -from $port -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
        if {![$end is_check]} {
          continue
        }
        set check [expr {$min_max eq "max" ? "setup" : "hold"}]
        set key [list $name [get_name [$end target_clk]] $check]
        set slack [sta::time_sta_ui [$end slack]]
        if {![dict exists $figures $key] || $slack < [dict get $figures $key]} {
          dict set figures $key $slack
        }
      }
    }
  } elseif {$direction eq "output"} {
    foreach min_max {max min} {
      foreach end [find_timing_paths -to $port -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
        set path [$end path]
        set launch [launch_edge $path]
        if {$launch eq ""} {
          continue
        }
        lassign $launch clock edge
        set check [expr {$min_max eq "max" ? "late" : "early"}]
        set key [list $name $clock $check]
        set arrival [expr {[sta::time_sta_ui [$path arrival]] - $edge}]
        if {![dict exists $figures $key]
            || ($min_max eq "max" ? $arrival > [dict get $figures $key] : $arrival < [dict get $figures $key])} {
          dict set figures $key $arrival
        }
      }
    }
  }
}
puts "$view view at $corner: [dict size $figures] port checks"

if {$view eq "flat"} {
  set target [open $flat_table w]
  dict for {key value} $figures {
    puts $target [format "%s %s %s %.3f" {*}$key $value]
  }
  close $target
  exit 0
}

# Comparison with the flat block
# The difference is taken as the slack that the model gives the top over
# the flat block's, so a positive figure is optimism: a larger input slack,
# an earlier latest output or a later earliest output.
if {![file exists $flat_table]} {
  error "no flat timing at $corner: $flat_table"
}
set flat {}
set source [open $flat_table]
while {[gets $source line] >= 0} {
  if {[llength $line] != 4} {
    error "unparsed line in $flat_table: $line"
  }
  dict set flat [lrange $line 0 2] [lindex $line 3]
}
close $source

set report_file $check_dir/timing_$corner.rpt
set report [open $report_file w]
proc say {text} {
  global report
  puts $report $text
  puts $text
}

set missing {}
set extra {}
set rows {}
dict for {key flat_value} $flat {
  if {![dict exists $figures $key]} {
    lappend missing $key
    continue
  }
  set model_value [dict get $figures $key]
  switch [lindex $key 2] {
    setup - hold - early {
      set difference [expr {$model_value - $flat_value}]
    }
    late {
      set difference [expr {$flat_value - $model_value}]
    }
  }
  lappend rows [list {*}$key $flat_value $model_value $difference]
}
dict for {key value} $figures {
  if {![dict exists $flat $key]} {
    lappend extra $key
  }
}

say "Hand-off timing model at $corner against the flat block, functional mode, in ps"
say "Model $model_file, flat block $netlist with $handoff/tuff_fps.spef and the $corner cell views"
say "Constraints $sdc_file, without driving cells and with port budgets from the clock ports"
say "Inputs: worst slack per capturing clock. Outputs: latest and earliest arrival after the launching edge."
say "Difference: the model's slack over the flat block's (positive is optimistic)."
say ""

# Every check in the report, largest difference first
set table {}
lappend table [format "%-22s %-9s %-6s %10s %10s %10s" port clock check flat model difference]
foreach row [lsort -real -decreasing -index 6 [lmap row $rows {linsert $row end [expr {abs([lindex $row 5])}]}]] {
  lappend table [format "%-22s %-9s %-6s %10.2f %10.2f %10.2f" {*}[lrange $row 0 5]]
}

# Largest difference by clock and kind of check
say [format "%-9s %8s %8s %8s %8s" clock setup hold late early]
foreach clock [lsort -unique [lmap row $rows {lindex $row 1}]] {
  set columns {}
  foreach check {setup hold late early} {
    set values [lmap row $rows {expr {[lindex $row 1] eq $clock && [lindex $row 2] eq $check
                                      ? abs([lindex $row 5]) : [continue]}}]
    if {[llength $values]} {
      lappend columns [format %.2f [tcl::mathfunc::max {*}$values]]
    } else {
      lappend columns -
    }
  }
  say [format "%-9s %8s %8s %8s %8s" $clock {*}$columns]
}
say ""

# Summary by kind of check
set failures 0
proc result {name ok detail} {
  global failures
  say [format "%s  %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

foreach check {setup hold late early} {
  set of_kind [lsearch -all -inline -index 2 $rows $check]
  if {[llength $of_kind] == 0} {
    result "$check $corner" 0 "no port check of this kind in both views"
    continue
  }
  set worst [lindex [lsort -real -decreasing -index 6 [lmap row $of_kind {linsert $row end [expr {abs([lindex $row 5])}]}]] 0]
  set optimism [tcl::mathfunc::max {*}[lmap row $of_kind {lindex $row 5}]]
  set largest [expr {abs([lindex $worst 5])}]
  result "$check $corner" [expr {$largest <= $bound}] \
    [format "%d checks, largest difference %.2f ps (%s %s), most optimistic %+.2f ps, bound %.1f" \
       [llength $of_kind] $largest [lindex $worst 0] [lindex $worst 1] $optimism $bound]
}

# Corner of the clock-to-output
# The slow view's outputs are far later than the fast one's, so a model
# written with another corner loaded fails here however small its other
# differences.
set latest_flat [tcl::mathfunc::max {*}[lmap row [lsearch -all -inline -index 2 $rows late] {lindex $row 3}]]
set latest_model [tcl::mathfunc::max {*}[lmap row [lsearch -all -inline -index 2 $rows late] {lindex $row 4}]]
result "clock-to-output $corner" [expr {abs($latest_model - $latest_flat) <= $bound}] \
  [format "latest output %.2f ps in the model, %.2f ps flat" $latest_model $latest_flat]

result "arcs $corner" [expr {[llength $missing] == 0}] \
  [format "%d flat port checks without a model check%s" [llength $missing] \
     [expr {[llength $missing] ? ": [join [lrange $missing 0 4] {, }]" : ""}]]
say [format "NOTE  %-24s %d model checks the flat block does not make%s" "extra $corner" [llength $extra] \
       [expr {[llength $extra] ? ": [join [lrange $extra 0 4] {, }]" : ""}]]

set largest_all [tcl::mathfunc::max {*}[lmap row $rows {expr {abs([lindex $row 5])}}]]
say [format "largest difference at %s: %.2f ps over %d port checks" $corner $largest_all [llength $rows]]
say [expr {$failures ? "TIMING MODEL CHECK FAIL $corner" : "TIMING MODEL CHECK PASS $corner"}]
puts $report ""
puts $report [join $table "\n"]
close $report
exit [expr {$failures ? 1 : 0}]
