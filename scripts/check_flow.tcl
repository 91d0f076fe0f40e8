# What the flow must never leave behind after placement: an unconstrained
# endpoint or port, a constraint that matches nothing, an illegal SRAM or
# an unconnected supply pin. Reads the placed DEF named by CHECK_DEF with
# the slow-corner views and the SDC named by CHECK_SDC; ends in
# "FLOW CHECK PASS" or "FLOW CHECK FAIL" with exit status 1.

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

with_output_to_variable setup_log { check_setup -verbose }
set missing 0
foreach line [split $setup_log \n] {
  if {[regexp {There (are|is) (\d+) (unconstrained endpoints|input ports? missing set_input_delay|output ports? missing set_output_delay|unclocked register|register/latch pins with no clock)} $line -> - count]} {
    incr missing $count
    puts "      $line"
  }
}
result constrained [expr {$missing == 0}] "$missing unconstrained endpoints, ports or unclocked registers"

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
