# Placed cells and workload power of a layout by kind, unit and hold endpoint

set flow_dir $::env(CENSUS_FLOW)
set signoff_dir $::env(CENSUS_SIGNOFF)
set report_file $::env(CENSUS_REPORT)
set power_file $signoff_dir/power/instances.tsv
if {[info exists ::env(CENSUS_POWER)] && $::env(CENSUS_POWER) != ""} {
  set power_file $::env(CENSUS_POWER)
}
set activity_file $signoff_dir/activity/activity.tcl
set power_script $signoff_dir/power/power.tcl
set signoff_report $signoff_dir/report.json
set stages {5_place 6_cts 7_route 7_1_eco 8_finish}

set lines {}
set failures 0
set results {}
proc out {args} {
  global lines
  lappend lines [join $args]
}
proc result {name ok detail} {
  global failures results
  if {!$ok} {
    incr failures
  }
  lappend results [format "%s  %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}
proc finish {} {
  global lines results failures report_file
  set all [concat $lines [list ""] $results]
  if {$failures > 0} {
    lappend all "CELL CENSUS FAIL ($failures)"
  } else {
    lappend all "CELL CENSUS PASS"
  }
  file mkdir [file dirname $report_file]
  set file [open $report_file w]
  puts $file [join $all \n]
  close $file
  puts [join $all \n]
  exit [expr {$failures > 0}]
}
proc plain {name} {
  return [string map {\\ {}} $name]
}

# Inputs
set missing {}
foreach stage $stages {
  if {![file readable $flow_dir/$stage.odb]} {
    lappend missing $flow_dir/$stage.odb
  }
}
foreach file [list $power_file $activity_file $power_script $signoff_report] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
result inputs [expr {[llength $missing] == 0}] \
  [expr {[llength $missing] ? "missing [join $missing {, }]" : "five stage databases, instances.tsv, activity, power script, report.json"}]
if {[llength $missing]} {
  finish
}

out "Cell census of $flow_dir"
out "Power and activity of $signoff_dir"
out ""

# Stages
# Every stage database is read in turn. The last one, 8_finish, stays
# loaded for the census itself.
set previous {}
set stage_rows {}
foreach stage $stages {
  if {$stage != [lindex $stages 0]} {
    ord::clear
  }
  read_db $flow_dir/$stage.odb
  set placed 0
  set holds {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_master [$inst getMaster]
    set name [$inst_master getName]
    if {[$inst_master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name] || [$inst_master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      continue
    }
    incr placed
    set inst_name [plain [$inst getName]]
    if {[string match hold* $inst_name]} {
      lappend holds $inst_name
    }
  }
  set holds [lsort $holds]
  set added 0
  set removed 0
  foreach name $holds {
    if {[lsearch -sorted -exact $previous $name] < 0} {
      incr added
      set hold_stage($name) $stage
    }
  }
  foreach name $previous {
    if {[lsearch -sorted -exact $holds $name] < 0} {
      incr removed
    }
  }
  lappend stage_rows [list $stage $placed [llength $holds] $added $removed]
  set previous $holds
}
set block [ord::get_db_block]

# A test case may change the final layout here.
if {[info exists ::env(CENSUS_EDIT)] && $::env(CENSUS_EDIT) != ""} {
  source $::env(CENSUS_EDIT)
}

# Connectivity of the final layout
set insts {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set master($name) [[$inst getMaster] getName]
  set object($name) $inst
  lappend insts $name
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set net_name [plain [$net getName]]
  set driver($net_name) ""
  set loads($net_name) {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      set driver($net_name) [list port [$bterm getName]]
    } else {
      lappend loads($net_name) [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst_name [plain [[$iterm getInst] getName]]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      set driver($net_name) [list $inst_name $pin]
      lappend outputs($inst_name) $net_name
    } else {
      lappend loads($net_name) [list $inst_name $pin]
      lappend inputs($inst_name) [list $pin $net_name]
    }
  }
}
proc input_net {name pin} {
  global inputs
  if {![info exists inputs($name)]} {
    return ""
  }
  foreach entry $inputs($name) {
    if {[lindex $entry 0] == $pin} {
      return [lindex $entry 1]
    }
  }
  return ""
}
proc is_buffer {name} {
  global master
  return [regexp {^(BUF|HB[0-9])} $master($name)]
}

# Unit of a name
# Registers, SRAMs, clock gates and a few logic cells keep their place in
# the hierarchy, g_lane[1].u_eb... or u_regs... for example.
proc name_unit {name} {
  if {[regexp {^(g_lane\[[0-9]+\]\.u_[a-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^lane_core_rst\[[0-9]+\]} $name]} {
    return top
  }
  return ""
}
proc unit_group {unit} {
  regsub {^g_lane\[[0-9]+\]\.} $unit {lane.} unit
  return $unit
}

# Scan enable tree
# The buffers and inverters that placement's repair put on scan_en, found
# by following the port. They carry rebuffer names like setup repair.
set frontier {}
foreach net_name [array names driver] {
  if {$driver($net_name) == [list port scan_en]} {
    lappend frontier $net_name
  }
}
while {[llength $frontier]} {
  set next {}
  foreach net_name $frontier {
    foreach load $loads($net_name) {
      set name [lindex $load 0]
      if {$name == "port" || ![regexp {^(BUF|INV)} $master($name)] || [info exists scan_enable($name)]} {
        continue
      }
      set scan_enable($name) 1
      lappend next {*}$outputs($name)
    }
  }
  set frontier $next
}

# Kinds
set kinds {
  registers       "registers"
  logic           "logic from synthesis"
  clock_gates     "clock gates (RTL)"
  clock_tree      "clock tree buffers"
  root_pads       "clock root pads and padding"
  port_buffers    "port buffers"
  setup_repair    "placement and setup buffering"
  slew_repair     "slew and capacitance repair"
  scan_enable     "scan enable tree"
  hold            "hold cells"
  srams           "SRAMs"
  taps            "taps and end caps (not placed logic)"
  fill            "fill and decap (not placed logic)"
}
set unclassified {}
foreach name $insts {
  set cell $master($name)
  if {[[$object($name) getMaster] isBlock]} {
    set kind srams
  } elseif {[regexp {^(TAPCELL|TAP)} $cell] || [[$object($name) getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
    set kind taps
  } elseif {[regexp {^(FILLER|DECAP)} $cell] || [[$object($name) getMaster] getType] == "CORE_SPACER"} {
    set kind fill
  } elseif {[string match hold* $name]} {
    set kind hold
  } elseif {[info exists scan_enable($name)]} {
    set kind scan_enable
  } elseif {[regexp {^(input|output)[0-9]+$} $name] && [is_buffer $name]} {
    set kind port_buffers
  } elseif {[string match clkbuf_* $name] || [regexp {^sram_clk[0-9]+$} $name]} {
    set kind clock_tree
  } elseif {[regexp {^(rx_clk[0-3]|core_clk|hclk)_pad[0-9_]*$} $name]} {
    set kind root_pads
  } elseif {[regexp {^(rebuffer|remap|split|clone|gate_clone)[0-9_]} $name]} {
    set kind setup_repair
  } elseif {[regexp {^(load_slew|wire|max_cap|max_length|fanout)[0-9_]} $name]} {
    set kind slew_repair
  } elseif {[regexp {^ICG} $cell]} {
    set kind clock_gates
  } elseif {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $cell]} {
    set kind registers
  } elseif {[regexp {^_[0-9]+_$} $name] || [name_unit $name] != ""} {
    set kind logic
  } else {
    lappend unclassified "$name ($cell)"
    set kind unclassified
  }
  set kind_of($name) $kind
  set unit_of($name) [name_unit $name]
}
result kinds [expr {[llength $unclassified] == 0}] \
  [expr {[llength $unclassified] ? "[llength $unclassified] cells of no kind, first [lindex $unclassified 0]" : "every cell has a kind"}]
foreach name $insts {
  if {$kind_of($name) in {registers srams clock_gates} && $unit_of($name) == ""} {
    lappend unclassified "$name ($master($name))"
  }
}

# Units by connectivity
# Cells without a hierarchical name take the unit of the named cells they
# drive, nearest first, and the most common one where several are equally
# near. Cells that drive no named cell take the unit of their drivers.
# Tree and scan enable cells belong to no unit. Port buffers carry a unit
# here only to pass it on and are left out of the unit tables.
set frontier {}
foreach name $insts {
  if {$kind_of($name) in {taps fill clock_tree root_pads scan_enable unclassified}} {
    set unit_of($name) ""
    continue
  }
  if {$unit_of($name) != ""} {
    lappend frontier $name
  } else {
    set open($name) 1
  }
}
while {[llength $frontier]} {
  array unset votes
  foreach name $frontier {
    if {![info exists inputs($name)]} {
      continue
    }
    foreach entry $inputs($name) {
      set from [lindex $driver([lindex $entry 1]) 0]
      if {[info exists open($from)]} {
        lappend votes($from) $unit_of($name)
      }
    }
  }
  set frontier {}
  foreach name [array names votes] {
    set best ""
    set best_count 0
    foreach unit [lsort -unique $votes($name)] {
      set count [llength [lsearch -all -exact $votes($name) $unit]]
      if {$count > $best_count} {
        set best $unit
        set best_count $count
      }
    }
    set unit_of($name) $best
    unset open($name)
    lappend frontier $name
  }
}
set forward_assigned 0
set changed 1
while {$changed} {
  set changed 0
  foreach name [array names open] {
    foreach entry $inputs($name) {
      set from [lindex $driver([lindex $entry 1]) 0]
      if {$from != "port" && $from != "" && [info exists unit_of($from)] && $unit_of($from) != ""} {
        set unit_of($name) $unit_of($from)
        unset open($name)
        incr forward_assigned
        set changed 1
        break
      }
    }
  }
}
set unreached [lsort [array names open]]
result units [expr {[llength $unreached] == 0 && [llength $unclassified] == 0}] \
  [expr {[llength $unreached] || [llength $unclassified] ? \
           "[llength $unreached] cells reach no unit, [llength $unclassified] cells of no kind or unit, first [lindex [concat $unclassified $unreached] 0]" : \
           "every logic, register, repair and hold cell has a unit ($forward_assigned by its drivers)"}]

# Power
set file [open $power_file]
set header [gets $file]
set bad_rows {}
set power_rows 0
if {$header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  lappend bad_rows "header: $header"
}
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  lassign $fields name cell internal switching leakage total
  if {[llength $fields] != 6 || ![string is double -strict $internal] || ![string is double -strict $switching] \
        || ![string is double -strict $leakage] || ![string is double -strict $total]} {
    lappend bad_rows $line
    continue
  }
  set name [plain $name]
  set power($name) [list [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
  incr power_rows
}
close $file
set unpowered {}
foreach name $insts {
  if {![info exists power($name)]} {
    lappend unpowered $name
  }
}
set strangers 0
foreach name [array names power] {
  if {![info exists kind_of($name)]} {
    incr strangers
  }
}
result power_table [expr {[llength $bad_rows] == 0 && [llength $unpowered] == 0 && $strangers == 0}] \
  [format "%d rows; %d unparsed, %d cells of the layout without a row (first %s), %d rows of no placed cell" \
     $power_rows [llength $bad_rows] [llength $unpowered] [lindex $unpowered 0] $strangers]
if {[llength $bad_rows] || [llength $unpowered]} {
  finish
}

# Corner of the power run, from the Liberty that its script reads
set file [open $power_script]
set text [read $file]
close $file
set corner ""
regexp {_(SS|TT|FF)_nldm} $text -> corner
result power_corner [expr {$corner != ""}] [expr {$corner != "" ? "Liberty at $corner" : "no corner in $power_script"}]

# Sign-off's own figures
set file [open $signoff_report]
set text [read $file]
close $file
set signoff_figures {power_mw macro_power_mw sequential_power_mw clock_power_mw combinational_power_mw
                     internal_power_mw switching_power_mw leakage_power_mw placed_cells}
set lost {}
foreach figure $signoff_figures {
  if {[regexp "\"$figure\":\\s*(\[-0-9.eE+\]+)" $text -> value]} {
    set signoff($figure) $value
  } else {
    lappend lost $figure
  }
}
result signoff_report [expr {[llength $lost] == 0}] \
  [expr {[llength $lost] ? "report.json lacks [join $lost {, }]" : "power section and placed cells read"}]
if {[llength $lost]} {
  finish
}

# Activity
# Only the registers' D, Q and clock pins are read. Densities are
# transitions per second.
set file [open $activity_file]
set activity_rows 0
while {[gets $file line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\.(D|QN|Q|CLK)\)" \{(\S+) (\S+)\}$} $line -> name pin density duty]} {
    set name [string map {\\ {}} $name]
    if {[info exists kind_of($name)] && $kind_of($name) == "registers"} {
      set activity($name,$pin) $density
      incr activity_rows
    }
  }
}
close $file
set clock_density 0.0
set registers_seen 0
set registers_without 0
foreach name $insts {
  if {$kind_of($name) != "registers"} {
    continue
  }
  incr registers_seen
  if {![info exists activity($name,CLK)] || ![info exists activity($name,D)] \
        || !([info exists activity($name,QN)] || [info exists activity($name,Q)])} {
    incr registers_without
    continue
  }
  set clock_density [expr {max($clock_density, $activity($name,CLK))}]
}
result activity [expr {$registers_seen > 0 && $registers_without == 0}] \
  "$registers_seen registers, $registers_without without D, Q and clock activity"
if {$registers_seen == 0 || $registers_without > 0} {
  finish
}

# Cells by kind
proc add {array key values} {
  upvar $array sums
  if {![info exists sums($key)]} {
    set sums($key) [lrepeat [llength $values] 0.0]
  }
  set new {}
  foreach old $sums($key) value $values {
    lappend new [expr {$old + $value}]
  }
  set sums($key) $new
}
foreach name $insts {
  set inst_master [$object($name) getMaster]
  set area [expr {[ord::dbu_to_microns [$inst_master getWidth]] * [ord::dbu_to_microns [$inst_master getHeight]]}]
  set watts [expr {[info exists power($name)] ? $power($name) : {0 0 0 0}}]
  add by_kind $kind_of($name) [list 1 $area {*}$watts]
  if {$unit_of($name) != "" && $kind_of($name) != "port_buffers"} {
    add by_unit [unit_group $unit_of($name)],$kind_of($name) [list 1 $area {*}$watts]
    add by_unit [unit_group $unit_of($name)],all [list 1 $area {*}$watts]
  }
}
out "Placed cells and power by kind, $corner corner, power in mW"
out [format "%-46s %8s %10s %9s %9s %9s %9s" kind cells "area um2" internal switching leakage total]
set placed_total 0
set placed_area 0.0
foreach {kind title} $kinds {
  if {![info exists by_kind($kind)]} {
    set by_kind($kind) {0 0 0 0 0 0}
  }
  lassign $by_kind($kind) count area internal switching leakage total
  out [format "%-46s %8d %10.1f %9.3f %9.3f %9.3f %9.3f" $title [expr {int($count)}] $area $internal $switching $leakage $total]
  if {$kind ni {taps fill}} {
    incr placed_total [expr {int($count)}]
    set placed_area [expr {$placed_area + ($kind == "srams" ? 0 : $area)}]
  }
}
set placed_cells [expr {$placed_total - int([lindex $by_kind(srams) 0])}]
out [format "%-46s %8d %10.1f" "placed cells without SRAMs, taps and fill" $placed_cells $placed_area]
foreach name $insts {
  if {[string match rebuffer* $name]} {
    incr rebuffers($kind_of($name))
  }
}
set split {}
foreach kind [lsort [array names rebuffers]] {
  lappend split "$rebuffers($kind) $kind"
}
out "Cells named rebuffer by kind: [join $split {, }]"
out ""
result placed_count [expr {$placed_cells == int($signoff(placed_cells))}] \
  "$placed_cells placed cells here, $signoff(placed_cells) in report.json"

# Units
set units {}
foreach key [array names by_unit *,all] {
  lappend units [lindex [split $key ,] 0]
}
set units [lsort $units]
out "Cells by unit (lane units summed over the four lanes); logic without a hierarchical name takes the unit of the cells it drives"
out [format "%-22s %9s %9s %7s %9s %9s %9s %9s" unit registers logic gates setup slew hold total]
foreach unit $units {
  set row {}
  foreach kind {registers logic clock_gates setup_repair slew_repair hold all} {
    lappend row [expr {[info exists by_unit($unit,$kind)] ? int([lindex $by_unit($unit,$kind) 0]) : 0}]
  }
  out [format "%-22s %9d %9d %7d %9d %9d %9d %9d" $unit {*}$row]
}
out ""
out "Power by unit, mW"
out [format "%-22s %9s %9s %7s %9s %9s %9s %9s %9s" unit registers logic gates setup slew hold srams total]
foreach unit $units {
  set row {}
  foreach kind {registers logic clock_gates setup_repair slew_repair hold srams all} {
    lappend row [expr {[info exists by_unit($unit,$kind)] ? [lindex $by_unit($unit,$kind) 5] : 0.0}]
  }
  out [format "%-22s %9.3f %9.3f %7.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $unit {*}$row]
}
out ""

# Hold cells by stage
out "Hold cells by the stage that added them (names first seen in that stage's database)"
out [format "%-10s %12s %12s %12s %12s" stage "placed cells" "hold cells" added removed]
foreach row $stage_rows {
  out [format "%-10s %12d %12d %12d %12d" {*}$row]
}
set stageless 0
foreach name $insts {
  if {$kind_of($name) == "hold" && ![info exists hold_stage($name)]} {
    incr stageless
  }
}
result hold_stages [expr {$stageless == 0}] "$stageless hold cells of the final layout without a stage"
out ""

# Hold cells by endpoint
# A chain starts at a hold cell whose input no hold cell drives and takes
# in every hold cell behind it. Its sinks are the pins that it drives
# outside the chain, and its start is the cell that drives it through any
# other buffers.
set classes {
  scan            "scan input (SI)"
  sram            "SRAM input"
  reset_sync      "reset synchronizer"
  port_out        "output port"
  same_unit       "register D, same unit"
  between_units   "register D, between units"
  from_port       "register D from an input port"
  logic           "logic, no endpoint within 12 cells"
  other           "other register pin"
}
proc sink_class {sink start_unit start_port} {
  global master kind_of unit_of
  lassign $sink name pin
  if {$name == "port" || ($kind_of($name) == "port_buffers" && [string match output* $name])} {
    return port_out
  }
  if {[regexp {^SDF} $master($name)] && $pin == "SI"} {
    return scan
  }
  if {[string match fakeram* $master($name)]} {
    return sram
  }
  if {[regexp {rst_sync|u_rx_rst|rst_to_core} $name]} {
    return reset_sync
  }
  if {$kind_of($name) == "registers"} {
    if {$pin != "D"} {
      return other
    }
    if {$start_port} {
      return from_port
    }
    return [expr {$start_unit == $unit_of($name) ? "same_unit" : "between_units"}]
  }
  return logic
}

# A sink on logic or an input buffer is followed on through the logic to
# the register, SRAM and port pins it reaches, at most twelve cells deep.
proc endpoints {sinks} {
  global kind_of outputs loads
  set found {}
  set frontier $sinks
  set seen {}
  for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
    set next {}
    foreach sink $frontier {
      set name [lindex $sink 0]
      if {$name == "port" || $kind_of($name) in {registers srams clock_gates} \
            || ($kind_of($name) == "port_buffers" && [string match output* $name])} {
        lappend found $sink
        continue
      }
      if {[dict exists $seen $name] || ![info exists outputs($name)]} {
        continue
      }
      dict set seen $name 1
      foreach net_name $outputs($name) {
        lappend next {*}$loads($net_name)
      }
    }
    set frontier $next
  }
  if {[llength $found] == 0} {
    return $sinks
  }
  return $found
}

set chain_count 0
set mixed_chains 0
foreach name $insts {
  if {$kind_of($name) != "hold"} {
    continue
  }
  set in_net [lindex [lindex $inputs($name) 0] 1]
  set from [lindex $driver($in_net) 0]
  if {$from != "port" && $from != "" && $kind_of($from) == "hold"} {
    continue
  }

  # Start through other buffers
  set start $driver($in_net)
  while {[lindex $start 0] != "port" && [lindex $start 0] != "" && [is_buffer [lindex $start 0]] \
           && $kind_of([lindex $start 0]) != "hold"} {
    set start $driver([lindex [lindex $inputs([lindex $start 0]) 0] 1])
  }
  set start_name [lindex $start 0]
  set start_port [expr {$start_name == "port" || ($start_name != "" && $kind_of($start_name) == "port_buffers")}]
  set start_unit [expr {$start_port || $start_name == "" ? "" : $unit_of($start_name)}]
  if {$start_port} {
    incr chain_start(port)
  } elseif {$start_name != "" && $kind_of($start_name) == "registers"} {
    incr chain_start(register)
  } else {
    incr chain_start(other)
  }

  # Chain and sinks
  set chain [list $name]
  set sinks {}
  for {set at 0} {$at < [llength $chain]} {incr at} {
    foreach net_name $outputs([lindex $chain $at]) {
      foreach load $loads($net_name) {
        set load_name [lindex $load 0]
        if {$load_name != "port" && $kind_of($load_name) == "hold"} {
          lappend chain $load_name
        } else {
          lappend sinks $load
        }
      }
    }
  }
  set found {}
  foreach sink [endpoints $sinks] {
    lappend found [sink_class $sink $start_unit $start_port]
  }
  set found [lsort -unique $found]
  set class ""
  foreach {candidate title} $classes {
    if {$candidate in $found} {
      set class $candidate
      break
    }
  }
  if {$class == ""} {
    set class other
  }
  if {[llength $found] > 1} {
    incr mixed_chains
    incr mixed($class)
  }
  incr chains($class)
  incr chain_cells($class) [llength $chain]
  incr chain_count
  foreach cell $chain {
    set hold_class($cell) $class
    incr class_stage($class,$hold_stage($cell))
  }
}
out "Hold cells by endpoint class"
out "A chain that reaches sinks of several classes is counted once, in the first of its classes in this table's order."
out [format "%-32s %8s %8s %8s %8s %8s %8s %9s" class chains cells 6_cts 7_route 7_1_eco mixed "power mW"]
set classed 0
foreach {class title} $classes {
  set count [expr {[info exists chain_cells($class)] ? $chain_cells($class) : 0}]
  set row {}
  foreach stage {6_cts 7_route 7_1_eco} {
    lappend row [expr {[info exists class_stage($class,$stage)] ? $class_stage($class,$stage) : 0}]
  }
  set watts 0.0
  foreach name [array names hold_class] {
    if {$hold_class($name) == $class} {
      set watts [expr {$watts + [lindex $power($name) 3]}]
    }
  }
  set hold_class_power($class) $watts
  out [format "%-32s %8d %8d %8d %8d %8d %8d %9.3f" $title \
         [expr {[info exists chains($class)] ? $chains($class) : 0}] $count {*}$row \
         [expr {[info exists mixed($class)] ? $mixed($class) : 0}] $watts]
  incr classed $count
}
out [format "chains %d, of them %d with sinks of several classes; chains start at a register %d, at a port %d, at logic %d" \
       $chain_count $mixed_chains \
       [expr {[info exists chain_start(register)] ? $chain_start(register) : 0}] \
       [expr {[info exists chain_start(port)] ? $chain_start(port) : 0}] \
       [expr {[info exists chain_start(other)] ? $chain_start(other) : 0}]]
set hold_total [expr {int([lindex $by_kind(hold) 0])}]
result hold_classes [expr {$classed == $hold_total}] "$classed of $hold_total hold cells in a chain with a class"
out ""

# Register clock pins
# A register's internal power is its clock pin's, paid on every clock edge,
# plus an energy for each toggle of Q. Over the registers of one cell on
# the full clock, a straight line of internal power against Q toggles per
# cycle gives that energy as its slope, and each register's clock pin
# share is its internal power less its toggles' part. The clock pin's
# energy depends on the state the register holds, by up to twice in the
# Liberty, so the line is fitted rather than one quiet register taken.
set cycles [expr {$clock_density / 2.0}]
foreach name $insts {
  if {$kind_of($name) != "registers"} {
    continue
  }
  set q [expr {[info exists activity($name,QN)] ? $activity($name,QN) : $activity($name,Q)}]
  set q_density($name) $q
  if {$activity($name,CLK) >= 0.99 * $clock_density} {
    lappend fit($master($name)) [list [expr {$q / $cycles}] [lindex $power($name) 0]]
  }
}
set unsplit {}
set shares {}
foreach cell [lsort [array names fit]] {
  set count [llength $fit($cell)]
  if {$count < 50} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach point $fit($cell) {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set mean_x [expr {$sum_x / $count}]
  set mean_y [expr {$sum_y / $count}]
  set sxx 0.0
  set sxy 0.0
  foreach point $fit($cell) {
    set dx [expr {[lindex $point 0] - $mean_x}]
    set sxx [expr {$sxx + $dx * $dx}]
    set sxy [expr {$sxy + $dx * ([lindex $point 1] - $mean_y)}]
  }
  if {$sxx > 0} {
    set toggle_power($cell) [expr {$sxy / $sxx}]
    lappend shares [format "%s %.2f uW per toggle a cycle, %.2f uW at none (%d registers)" \
                      $cell [expr {1e3 * $toggle_power($cell)}] [expr {1e3 * ($mean_y - $toggle_power($cell) * $mean_x)}] $count]
  }
}
set register_clock 0.0
set register_rest 0.0
set register_unsplit 0.0
foreach name $insts {
  if {$kind_of($name) != "registers"} {
    continue
  }
  lassign $power($name) internal switching leakage total
  if {![info exists toggle_power($master($name))]} {
    lappend unsplit $master($name)
    set register_unsplit [expr {$register_unsplit + $total}]
    continue
  }
  set share [expr {max(0.0, $internal - $toggle_power($master($name)) * $q_density($name) / $cycles)}]
  set pin_power($name) $share
  set register_clock [expr {$register_clock + $share}]
  set register_rest [expr {$register_rest + $total - $share}]
}

# Power by group
proc kind_power {kinds} {
  global by_kind
  set sum 0.0
  foreach kind $kinds {
    set sum [expr {$sum + [lindex $by_kind($kind) 5]}]
  }
  return $sum
}
set total_power [kind_power {registers logic clock_gates clock_tree root_pads port_buffers setup_repair slew_repair scan_enable hold srams taps fill}]
set sram_power [kind_power srams]
set cell_power [expr {$total_power - $sram_power}]
out "Power by group, mW"
out [format "%-52s %9.3f" "clock network (tree, root pads and padding, clock gates)" [kind_power {clock_tree root_pads clock_gates}]]
out [format "%-52s %9.3f" "register clock pins (internal less Q toggles)" $register_clock]
out [format "%-52s %9.3f" "registers without their clock pins" $register_rest]
out "  fit by cell: [join $shares {, }]"
if {[llength $unsplit]} {
  out [format "%-52s %9.3f" "registers not split ([join [lsort -unique $unsplit] {, }])" $register_unsplit]
}
out [format "%-52s %9.3f" "combinational logic from synthesis" [kind_power logic]]
out [format "%-52s %9.3f" "setup, slew and scan enable repair" [kind_power {setup_repair slew_repair scan_enable}]]
out [format "%-52s %9.3f" "hold cells" [kind_power hold]]
out [format "%-52s %9.3f" "port buffers" [kind_power port_buffers]]
out [format "%-52s %9.3f" "cells together" $cell_power]
out [format "%-52s %9.3f" "SRAMs, their Liberty power alone" $sram_power]
out [format "%-52s %9.3f" "total" $total_power]
out ""
set difference [expr {$signoff(power_mw) - $total_power}]
out "Sign-off's figures in report.json, mW"
out [format "%-52s %9.3f" "power_mw" $signoff(power_mw)]
out [format "%-52s %9.3f" "macro_power_mw" $signoff(macro_power_mw)]
out [format "%-52s %9.3f" "sequential_power_mw" $signoff(sequential_power_mw)]
out [format "%-52s %9.3f" "clock_power_mw" $signoff(clock_power_mw)]
out [format "%-52s %9.3f" "combinational_power_mw" $signoff(combinational_power_mw)]
out [format "%-52s %9.3f" "report.json less instances.tsv" $difference]
out [format "%-52s %9.3f" "report.json macro power less the SRAMs' rows" [expr {$signoff(macro_power_mw) - $sram_power}]]
out [format "%-52s %9.3f" "report.json cells (power less macro power)" [expr {$signoff(power_mw) - $signoff(macro_power_mw)}]]
out ""
set cell_difference [expr {$signoff(power_mw) - $signoff(macro_power_mw) - $cell_power}]
result cell_power [expr {abs($cell_difference) < 0.05}] \
  [format "cells draw %.3f mW by instances.tsv and %.3f mW by report.json" $cell_power \
     [expr {$signoff(power_mw) - $signoff(macro_power_mw)}]]

# Ranking
out "Classes ranked by cells"
set ranked {}
foreach {kind title} $kinds {
  if {$kind ni {taps fill srams}} {
    lappend ranked [list $title [lindex $by_kind($kind) 0] [lindex $by_kind($kind) 5]]
  }
}
set index 1
foreach row [lsort -real -decreasing -index 1 $ranked] {
  out [format "%2d %-46s %8d %9.3f mW" $index [lindex $row 0] [expr {int([lindex $row 1])}] [lindex $row 2]]
  incr index
}
out ""
out "Classes ranked by power (registers split at their clock pins)"
set ranked {}
foreach {kind title} $kinds {
  if {$kind ni {taps fill registers srams}} {
    lappend ranked [list $title [lindex $by_kind($kind) 0] [lindex $by_kind($kind) 5]]
  }
}
set ranked_srams [list SRAMs [expr {int([lindex $by_kind(srams) 0])}] [lindex $by_kind(srams) 5]]
lappend ranked [list "register clock pins" [lindex $by_kind(registers) 0] $register_clock]
lappend ranked [list "registers without their clock pins" [lindex $by_kind(registers) 0] [expr {$register_rest + $register_unsplit}]]
set index 1
foreach row [lsort -real -decreasing -index 2 $ranked] {
  out [format "%2d %-46s %8d %9.3f mW %5.1f%% of the cells" $index [lindex $row 0] [expr {int([lindex $row 1])}] \
         [lindex $row 2] [expr {100.0 * [lindex $row 2] / $cell_power}]]
  incr index
}
out [format "   %-46s %8d %9.3f mW, apart from the cells" {*}$ranked_srams]
out ""

# Registers that hold
# A register counts as quiet when its Q toggles on fewer than one cycle in
# twenty. Its clock is gated when an ICG drives its clock net, directly or
# through buffers.
set quiet_limit 0.05
proc gated {name} {
  global driver kind_of inputs
  set net_name [input_net $name CLK]
  for {set depth 0} {$depth < 64 && $net_name != ""} {incr depth} {
    set from [lindex $driver($net_name) 0]
    if {$from == "port" || $from == ""} {
      return 0
    }
    if {$kind_of($from) == "clock_gates"} {
      return 1
    }
    set net_name [lindex [lindex $inputs($from) 0] 1]
  }
  return 0
}
foreach name $insts {
  if {$kind_of($name) != "registers" || ![info exists q_density($name)]} {
    continue
  }
  set unit [unit_group $unit_of($name)]
  set clock_rate [expr {$activity($name,CLK) / 2.0}]
  set toggles [expr {$clock_rate > 0 ? $q_density($name) / $clock_rate : 0.0}]
  lappend unit_names($unit) $name
  add hold_stats $unit [list 1 [lindex $power($name) 3] 0 0 0 0 0]
  if {[gated $name]} {
    add hold_stats $unit [list 0 0 1 0 0 0 0]
  } elseif {$toggles < $quiet_limit && [info exists pin_power($name)]} {
    add hold_stats $unit [list 0 0 0 1 [lindex $power($name) 3] $pin_power($name) $toggles]
    regsub {(\[[0-9]+\])?\$.*$} $name {} word
    lappend words($unit,$word) [list $toggles $pin_power($name)]
  }
}

# Gate cost
# Measured on the RTL's own gates, one per elastic buffer entry: what one
# ICG draws at its place, and the mean logic cell for its enable.
set gate_power 0.0
set gate_count 0
foreach name $insts {
  if {$kind_of($name) == "clock_gates"} {
    set gate_power [expr {$gate_power + [lindex $power($name) 3]}]
    incr gate_count
  }
}
set gate_power [expr {$gate_count ? $gate_power / $gate_count : 0.0}]
set logic_count [lindex $by_kind(logic) 0]
set logic_mean [expr {$logic_count > 0 ? [lindex $by_kind(logic) 5] / $logic_count : 0.0}]

# Leaf wire
# Switching power of the tree buffers that drive register clock pins, per
# pin. A gate beside the leaf buffer takes that much off for each register
# while it is shut.
set leaf_switching 0.0
set leaf_pins 0
foreach name $insts {
  if {$kind_of($name) != "clock_tree"} {
    continue
  }
  set pins 0
  foreach net_name $outputs($name) {
    foreach load $loads($net_name) {
      if {[lindex $load 0] != "port" && $kind_of([lindex $load 0]) == "registers"} {
        incr pins
      }
    }
  }
  if {$pins > 0} {
    set leaf_switching [expr {$leaf_switching + [lindex $power($name) 1]}]
    incr leaf_pins $pins
  }
}
set leaf_power [expr {$leaf_pins > 0 ? $leaf_switching / $leaf_pins : 0.0}]

set gate_fanout 32
out "Registers that hold their value, by unit"
out "Quiet: Q toggles on fewer than [expr {int($quiet_limit * 100)}]% of clock cycles, and no clock gate ahead of it."
out "One gate for every $gate_fanout bits of a register word (its name without index), each gate with one enable cell."
out [format "A gate costs %.4f mW (mean of the %d ICGs in place) and its enable cell %.4f mW (mean logic cell)." \
       $gate_power $gate_count $logic_mean]
out [format "A register behind a shut gate saves its clock pin and %.4f mW of leaf wire (leaf buffers' switching per register pin)." $leaf_power]
out "A word's gate is taken as open on twice its busiest bit's toggle rate, since a loaded bit changes on half its loads."
out [format "%-22s %9s %9s %7s %7s %9s %9s %7s %9s %9s %9s %s" unit registers "reg mW" gated quiet "quiet mW" "pin mW" gates \
       saving cost net verdict]
set total_net 0.0
foreach unit [lsort [array names hold_stats]] {
  lassign $hold_stats($unit) count watts gated_count quiet_count quiet_watts pin_watts
  set saving 0.0
  set gates 0
  foreach key [array names words $unit,*] {
    set busiest 0.0
    foreach bit $words($key) {
      set busiest [expr {max($busiest, [lindex $bit 0])}]
    }
    set open_share [expr {min(1.0, 2.0 * $busiest)}]
    foreach bit $words($key) {
      set saving [expr {$saving + (1.0 - $open_share) * ([lindex $bit 1] + $leaf_power)}]
    }
    incr gates [expr {([llength $words($key)] + $gate_fanout - 1) / $gate_fanout}]
  }
  set cost [expr {$gates * ($gate_power + $logic_mean)}]
  set net [expr {$saving - $cost}]
  set verdict [expr {$net > 0.05 ? "gate" : "leave"}]
  if {$net > 0.05} {
    set total_net [expr {$total_net + $net}]
  }
  out [format "%-22s %9d %9.3f %7d %7d %9.3f %9.3f %7d %9.3f %9.3f %9.3f %s" $unit [expr {int($count)}] $watts \
         [expr {int($gated_count)}] [expr {int($quiet_count)}] $quiet_watts $pin_watts $gates $saving $cost $net $verdict]
}
out [format "Gating the units marked gate would save about %.3f mW." $total_net]

finish
