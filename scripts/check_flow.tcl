# What the flow must never leave behind after placement: an unconstrained
# endpoint or port, a register without a clock, a constraint that matches
# nothing, an illegal SRAM or an unconnected supply pin. Reads the placed
# DEF named by CHECK_DEF with the slow-corner views and the SDC named by
# CHECK_SDC, in the mode named by CHECK_MODE (func or shift, set up as the
# flow's stages set it up); ends in "FLOW CHECK PASS" or "FLOW CHECK FAIL"
# with exit status 1.

set platform $::env(PLATFORM_DIR)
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

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach lib [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                 OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                 SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_def $::env(CHECK_DEF)

# Constraints: every command must match what it names. The reader's
# warnings for names that match nothing are counted from its own output.
with_output_to_variable sdc_log { read_sdc $::env(CHECK_SDC) }
puts -nonewline $sdc_log
set unmatched [regexp -all -line {^\[WARNING STA-(0363|0364|0366|0367|0471|1551)\]} $sdc_log]
set sdc_errors [regexp -all -line {^\[ERROR } $sdc_log]
result constraints [expr {$unmatched == 0 && $sdc_errors == 0}] \
  "$unmatched names that match nothing, $sdc_errors errors in [file tail $::env(CHECK_SDC)]"

# Mode
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
if {$mode == "shift"} {
  source [file join [file dirname [info script]] .. flow modes.tcl]
  shift_scan_enable
} elseif {$mode != "func"} {
  puts "unknown CHECK_MODE $mode"
  exit 1
}
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}

# The reset ports are asynchronous by the specification: they carry no
# input delay and are bounded by set_max_delay instead, as is a register
# that one of them feeds through buffers and inverters alone.
set reset_ports {core_rst_n rx0_rst_n rx1_rst_n rx2_rst_n rx3_rst_n hresetn}

proc fed_by_reset_port {pin_name} {
  global reset_ports
  set slash [string last / $pin_name]
  set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst == "NULL"} {
    return 0
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$iterm == "NULL"} {
    return 0
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] in $reset_ports}]
    }
    set next NULL
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
        set next [[[$driver getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}

with_output_to_variable setup_log { check_setup -verbose }
set missing 0
set excused 0
set section ""
foreach line [split $setup_log \n] {
  if {[regexp {There (are|is) (\d+) (unconstrained endpoints?|input ports? missing set_input_delay|output ports? missing set_output_delay|unclocked register|register/latch pins with no clock)} $line -> - count kind]} {
    set section $kind
    puts "      $line"
    continue
  }
  if {[regexp {^\s+(\S+)$} $line -> name] && $section != ""} {
    if {[string match "input port*" $section] && $name in $reset_ports} {
      incr excused
    } elseif {[string match "unconstrained endpoint*" $section] && [fed_by_reset_port $name]} {
      incr excused
    } else {
      incr missing
      puts "      not constrained: $name"
    }
    continue
  }
  set section ""
}
result constrained [expr {$missing == 0}] \
  "$missing unconstrained endpoints, ports or unclocked registers; $excused reset ports or their first registers, bounded by set_max_delay"

# Clocks: a rising clock edge at every register and SRAM clock pin
# A register that only a falling edge reaches, as behind a clock gate whose
# rising arc the timer dropped, is timed nowhere.
set clock_pins [all_registers -clock_pins]
set unclocked {}
foreach pin $clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    lappend unclocked [get_full_name $pin]
  }
}
result clocked [expr {[llength $clock_pins] > 0 && [llength $unclocked] == 0}] \
  [expr {[llength $unclocked] ? "[llength $unclocked] of [llength $clock_pins] register clock pins without a rising clock edge in $mode mode, first [lrange $unclocked 0 1]" : "[llength $clock_pins] register clock pins take a rising clock edge in $mode mode"}]

# SRAMs: fixed, inside the core, on the manufacturing grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set illegal {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIXED LOCKED FIRM}
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
      || ($grid > 0 && ($x % $grid != 0 || $y % $grid != 0))} {
    lappend illegal [$inst getName]
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend illegal "[[lindex $macros $i] getName]/[[lindex $macros $j] getName]"
    }
  }
}
result macros [expr {[llength $macros] == 12 && [llength $illegal] == 0}] \
  [expr {[llength $illegal] ? "illegal: [lrange $illegal 0 3]" : "[llength $macros] SRAMs fixed, in the core, on the grid, apart"}]

# Supplies: every supply pin of every instance on a supply net
set open_supply {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      incr supply_pins
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] ni {POWER GROUND}} {
        lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
result supplies [expr {[llength $open_supply] == 0 && $supply_pins > 0}] \
  [expr {[llength $open_supply] ? "[llength $open_supply] open, first [lrange $open_supply 0 3]" : "$supply_pins supply pins on supply nets"}]

if {$failures > 0} {
  puts "FLOW CHECK FAIL ($failures)"
  exit 1
}
puts "FLOW CHECK PASS"
exit 0
