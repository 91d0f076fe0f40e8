# Gray pointer crossings of the routed layout into their first synchronizer stage

set platform $::env(PLATFORM_DIR)
set def_file $::env(GRAY_DEF)
set spef_file $::env(GRAY_SPEF)
set report_file $::env(GRAY_REPORT)
set depth $::env(GRAY_DEPTH)
set_thread_count 4

# Limits
set delay_limit 700.0
set skew_limit 250.0

# Views
# The verdict is taken at SS. TT and FF are printed beside it only.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef

set corners {SS TT FF}
source $platform/liberty_suppressions.tcl
define_corners {*}$corners
foreach process $corners {
  foreach vt {RVT LVT SLVT} {
    foreach lib [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                   OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                   SEQ_${vt}_${process}_nldm_220123.lib] {
      read_liberty -corner $process $platform/lib/NLDM/asap7sc7p5t_$lib
    }
  }
  read_liberty -corner $process $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $process $platform/lib/NLDM/fakeram7_256x32.lib
}

# Routed layout
# The parasitics go in before the constraints, so that the port budgets
# are measured on the routed clock trees.
read_def $def_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc constraints/tuff_fps_func.sdc

# A test case may change the timing here.
if {[info exists ::env(GRAY_EDIT)] && $::env(GRAY_EDIT) != ""} {
  source $::env(GRAY_EDIT)
}

set failures 0
set lines {}

proc result {name ok detail} {
  global failures lines
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  if {!$ok} {
    incr failures
  }
  lappend lines [format "%s  %-19s %s" $verdict $name $detail]
}

# Pointer width of the buffer depth
set width 0
while {(1 << $width) < 2 * $depth} {
  incr width
}

# First stages, by lane, direction and bit
set buses {}
foreach lane {0 1 2 3} {
  foreach direction {write read} {
    lappend buses "$direction $lane"
  }
}
set strays {}
foreach pin [get_pins -quiet {*u_eb.u_write_code_sync.sync_first*/D *u_eb.u_read_code_sync.sync_first*/D}] {
  set name [get_full_name $pin]
  if {[regexp {^g_lane\[(\d)\]\.u_eb\.u_(write|read)_code_sync\.sync_first\[(\d+)\][^/]*/D$} $name -> lane direction bit]} {
    set stage($direction,$lane,$bit) $pin
  } else {
    lappend strays $name
  }
}

# Bits of each bus, those the depth asks for and those found
foreach bus $buses {
  lassign $bus direction lane
  set bits($bus) {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits($bus) $bit
  }
  foreach key [array names stage "$direction,$lane,*"] {
    set bit [lindex [split $key ,] 2]
    if {$bit ni $bits($bus)} {
      lappend bits($bus) $bit
    }
  }
  set bits($bus) [lsort -integer $bits($bus)]
}

# Arrival of a clock edge at a register clock pin, for one corner
proc clock_pin_arrival {pin scene clock mark} {
  set arrival ""
  foreach transition {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> tag_scene tag_clock tag_mark]
          && $tag_scene == $scene && $tag_clock == $clock && $tag_mark == $mark} {
        set arrival [expr {$arrival == "" ? [$path arrival] : max($arrival, [$path arrival])}]
      }
    }
    $paths finish
  }
  return $arrival
}

# Delay of every bit at every corner
# The arrival at D is taken less the arrival of the same clock edge at the
# launching register's clock pin, so clock latency drops out whatever
# exceptions the constraints hold.
foreach bus $buses {
  lassign $bus direction lane
  foreach bit $bits($bus) {
    if {![info exists stage($direction,$lane,$bit)]} {
      continue
    }
    set pin $stage($direction,$lane,$bit)
    foreach corner $corners {
      set ends [find_timing_paths -to $pin -path_delay max -scene $corner]
      if {[llength $ends] != 1} {
        continue
      }
      set path [[lindex $ends 0] path]
      set start_pin [[$path start_path] pin]
      set pins [lreverse [$path pins]]
      set index [lsearch -exact $pins $start_pin]
      if {$index < 1 || ![regexp {^\S+ (\S+) \S+ (\S+) ([v^])} [$path tag] -> scene clock mark]} {
        continue
      }
      set clock_pin [lindex $pins [expr {$index - 1}]]
      set clock_arrival [clock_pin_arrival $clock_pin $scene $clock $mark]
      if {$clock_arrival == ""} {
        continue
      }
      set delay($direction,$lane,$bit,$corner) [sta::time_sta_ui [expr {[$path arrival] - $clock_arrival}]]
      if {$corner == "SS"} {
        set launch($direction,$lane,$bit) [get_full_name [$start_pin instance]]
        set launch_clock($direction,$lane,$bit) $clock
        set launch_is_clock($direction,$lane,$bit) \
          [expr {[sta::is_clock $clock_pin] && [$clock_pin instance] == [$start_pin instance]}]
      }
    }
  }
}

# Bit table
proc short {name lane} {
  set prefix "g_lane\[$lane\].u_eb."
  if {[string first $prefix $name] == 0} {
    return [string range $name [string length $prefix] end]
  }
  return $name
}

set table {}
lappend table "Gray pointer crossings at the first synchronizer stage, delay in ps"
lappend table "Layout $def_file, parasitics $spef_file, constraints constraints/tuff_fps_func.sdc"
lappend table "Cells at SS, TT and FF from the ASAP7 NLDM views, each corner on the same parasitics and with the derates of the constraints."
lappend table "Delay runs from the launching register's clock pin to the D pin, clock latency excluded."
lappend table [format "Limits at SS: %.0f ps for every bit, %.0f ps of skew within a bus. Registers are named below g_lane\[N\].u_eb." \
                 $delay_limit $skew_limit]
lappend table ""
lappend table [format "%-13s %3s  %-28s %-8s %-42s %7s %7s %7s" bus bit "launching register" clock "capturing register" SS TT FF]
foreach bus $buses {
  lassign $bus direction lane
  foreach bit $bits($bus) {
    set key $direction,$lane,$bit
    if {![info exists stage($key)]} {
      lappend table [format "%-13s %3d  %s" "lane $lane $direction" $bit "no first stage in the layout"]
      continue
    }
    set capture [short [get_full_name [$stage($key) instance]] $lane]
    set columns {}
    foreach corner $corners {
      lappend columns [expr {[info exists delay($key,$corner)] ? [format %.1f $delay($key,$corner)] : "-"}]
    }
    set source [expr {[info exists launch($key)] ? [short $launch($key) $lane] : "no path"}]
    set clock [expr {[info exists launch_clock($key)] ? $launch_clock($key) : "-"}]
    lappend table [format "%-13s %3d  %-28s %-8s %-42s %7s %7s %7s" "lane $lane $direction" $bit $source $clock $capture {*}$columns]
  }
}
lappend table ""

# Delay and skew of each bus
# A write code must launch in its own lane clock and a read code in the
# core clock, each from a register clock pin.
set missing {}
foreach bus $buses {
  lassign $bus direction lane
  set name "lane $lane $direction code"
  set expected_clock [expr {$direction == "write" ? "rx_clk$lane" : "core_clk"}]
  set found {}
  set faults {}
  foreach bit $bits($bus) {
    set key $direction,$lane,$bit
    if {![info exists stage($key)]} {
      lappend missing "lane $lane $direction bit $bit"
    } elseif {[llength [array names delay "$key,*"]] != [llength $corners]} {
      lappend faults "bit $bit has no timed path at every corner"
    } else {
      if {$launch_clock($key) != $expected_clock || !$launch_is_clock($key)} {
        lappend faults "bit $bit launches from $launch($key) in $launch_clock($key)"
      }
      lappend found [list $delay($key,SS) $bit]
    }
  }
  if {[llength $found] == 0} {
    result $name 0 [expr {[llength $faults] ? [join $faults "; "] : "no first stage in the layout"}]
    continue
  }
  set sorted [lsort -real -index 0 $found]
  lassign [lindex $sorted end] largest worst_bit
  set skew [expr {$largest - [lindex $sorted 0 0]}]
  if {$largest > $delay_limit} {
    lappend faults [format "bit %d takes %.1f ps, over %.0f" $worst_bit $largest $delay_limit]
  }
  if {$skew > $skew_limit} {
    lappend faults [format "skew %.1f ps, over %.0f" $skew $skew_limit]
  }
  set detail [format "%d bits, largest %.1f ps (bit %d), skew %.1f ps" [llength $found] $largest $worst_bit $skew]
  if {[llength $faults] > 0} {
    append detail ": " [join $faults "; "]
  }
  result $name [expr {[llength $faults] == 0}] $detail
}

# Completeness
# Every bus must hold exactly the bits of the depth that the RTL is built
# with, so a layout from another depth is refused rather than half read.
set extra {}
foreach bus $buses {
  lassign $bus direction lane
  foreach bit $bits($bus) {
    if {$bit >= $width} {
      lappend extra "lane $lane $direction bit $bit"
    }
  }
}
set faults {}
if {[llength $missing] > 0} {
  lappend faults "[llength $missing] bits missing, first [lindex $missing 0]"
}
if {[llength $extra] > 0} {
  lappend faults "[llength $extra] bits beyond the width, first [lindex $extra 0]"
}
if {[llength $strays] > 0} {
  lappend faults "[llength $strays] stages outside the eight buses, first [lindex $strays 0]"
}
result stages [expr {[llength $faults] == 0}] \
  [format "%d first stages found, %d bits per bus expected for a depth of %d%s" [array size stage] $width $depth \
     [expr {[llength $faults] ? ": [join $faults {; }]" : ""}]]

set lines [concat $table $lines]
if {$failures > 0} {
  lappend lines "GRAY REPORT FAIL ($failures)"
} else {
  lappend lines "GRAY REPORT PASS"
}
set file [open $report_file w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit [expr {$failures > 0}]
