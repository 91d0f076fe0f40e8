# Slew at every pin of the clock trees of the routed layout, for one mode and one corner

set platform $::env(PLATFORM_DIR)
set mode $::env(CLOCK_MODE)
set process $::env(CLOCK_CORNER)
set_thread_count 4

# Limit
# The limit is the one that the mode's constraints set on the clock paths,
# read from the file, so that the check and the timer never disagree.
set sdc constraints/tuff_fps_$mode.sdc
set limit ""
set file [open $sdc]
foreach line [split [read $file] "\n"] {
  regexp {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s} $line -> limit
}
close $file
if {$limit == ""} {
  puts "CLOCK SLEW FAIL $mode $process: $sdc sets no set_max_transition -clock_path"
  exit 1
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

# A test case may change the layout here.
if {[info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) != ""} {
  source $::env(CLOCK_EDIT)
}

# In shift mode scan_en holds the clock gates open, and the timer then passes
# no clock edge through them, so the pins behind them would have no slew.
# scan_en is left free, which changes no clock path but the gates'.
unset_case_analysis [get_ports scan_en]

# Tree pins
# Each tree is walked from its clock port through every cell that passes
# the clock on, buffers, inverters, clock gates and muxes, down to the
# register and SRAM clock pins, which end it.
proc pin_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return sram
  }
  if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $name]} {
    return register
  }
  if {[string match ICG* $name]} {
    return gate
  }
  if {[regexp {^(BUF|INV|HB)} $name]} {
    return buffer
  }
  return other
}

set block [ord::get_db_block]
set roots {rx_clk0 rx_clk1 rx_clk2 rx_clk3 core_clk hclk}
set pins {}
foreach root $roots {
  set port [$block findBTerm $root]
  if {$port == "NULL"} {
    puts "CLOCK SLEW FAIL $mode $process: no port $root"
    exit 1
  }
  set nets [list [$port getNet]]
  set seen_nets {}
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen_nets [$net getName]]} {
        continue
      }
      dict set seen_nets [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set kind [pin_kind $master]
        lappend pins [list $root $kind [$inst getName]/[[$iterm getMTerm] getName]]
        if {[$iterm isOutputSignal] || $kind in {register sram}} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend pins [list $root $kind [$inst getName]/[[$output getMTerm] getName]]
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
}

# Slews
# The late slew, the larger of rise and fall, at each pin once.
set counted {}
set count_of {}
set worst_of {}
set missing {}
set over {}
foreach entry $pins {
  lassign $entry root kind name
  if {[dict exists $counted $name]} {
    continue
  }
  dict set counted $name 1
  set pin [sta::find_pin $name]
  set slew ""
  if {$pin != "NULL" && $pin != ""} {
    set slew [get_property $pin slew_max]
  }
  if {![string is double -strict $slew] || $slew <= 0 || $slew > 1e6} {
    lappend missing $name
    continue
  }
  dict incr count_of $root,$kind
  if {![dict exists $worst_of $root,$kind] || $slew > [lindex [dict get $worst_of $root,$kind] 0]} {
    dict set worst_of $root,$kind [list $slew $name]
  }
  if {$slew > $limit} {
    lappend over [list $slew $name]
  }
}

# Report
puts [format "Clock pin slew, mode %s, corner %s, limit %.1f ps" $mode $process $limit]
puts [format "%-10s %-9s %6s %8s  %s" tree kind pins worst "worst pin"]
set failures 0
foreach root $roots {
  set found 0
  foreach kind {buffer gate other register sram} {
    if {![dict exists $count_of $root,$kind]} {
      continue
    }
    set found 1
    lassign [dict get $worst_of $root,$kind] slew name
    puts [format "%-10s %-9s %6d %8.1f  %s" $root $kind [dict get $count_of $root,$kind] $slew $name]
  }
  if {!$found || ![dict exists $count_of $root,register]} {
    puts [format "%-10s FAIL no register clock pins" $root]
    incr failures
  }
}
if {![dict exists $count_of core_clk,sram]} {
  puts "FAIL no SRAM clock pins on the core_clk tree"
  incr failures
}
if {[llength $missing] > 0} {
  puts "FAIL [llength $missing] tree pins without a slew, such as [lindex $missing 0]"
  incr failures
}
set over [lsort -real -decreasing -index 0 $over]
foreach entry [lrange $over 0 19] {
  lassign $entry slew name
  puts [format "FAIL %8.1f ps  %s" $slew $name]
}
if {[llength $over] > 0} {
  puts "FAIL [llength $over] of [dict size $counted] tree pins over [format %.1f $limit] ps"
  incr failures
}
set worst 0.0
dict for {key entry} $worst_of {
  set worst [expr {max($worst, [lindex $entry 0])}]
}
puts [format "Worst clock pin slew, mode %s, corner %s: %.1f ps over %d pins" $mode $process $worst [dict size $counted]]
if {$failures > 0} {
  puts "CLOCK SLEW FAIL $mode $process"
  exit 1
}
puts "CLOCK SLEW PASS $mode $process"
