# Standard cells of the final layout by threshold voltage

set platform $::env(PLATFORM_DIR)
set def_file $::env(SLVT_DEF)
set report_file $::env(SLVT_REPORT)

# Limit
set share_limit 28.0

set_thread_count 4

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $def_file

# Count by group and threshold voltage
# Taps, fill and decap are counted apart, because they switch nothing and
# the finishing stage places fill of every voltage.
set groups {logic tap fill decap}
set voltages {RVT LVT SLVT}
foreach group $groups {
  foreach vt $voltages {
    set count($group,$vt) 0
    set area($group,$vt) 0.0
  }
}
set macros 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> suffix]} {
    lappend unknown "[$inst getName] ($name)"
    continue
  }
  set vt [dict get {R RVT L LVT SL SLVT} $suffix]
  if {[$master getType] == "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    set group tap
  } elseif {[string match DECAP* $name]} {
    set group decap
  } elseif {[$master getType] == "CORE_SPACER" || [string match FILLER* $name]} {
    set group fill
  } else {
    set group logic
  }
  incr count($group,$vt)
  set area($group,$vt) [expr {$area($group,$vt) + [ord::dbu_to_microns [$master getWidth]] \
                                * [ord::dbu_to_microns [$master getHeight]]}]
}

# Table
set lines {}
lappend lines "Standard cells by threshold voltage"
lappend lines "Layout $def_file, $macros SRAMs left out"
lappend lines "The share counts logic cells only. Taps, fill and decap are listed apart and not counted in it."
lappend lines ""
lappend lines [format "%-8s %9s %9s %9s %9s %12s" group RVT LVT SLVT total "area um2"]
foreach group $groups {
  set total 0
  set total_area 0.0
  set row {}
  foreach vt $voltages {
    lappend row $count($group,$vt)
    incr total $count($group,$vt)
    set total_area [expr {$total_area + $area($group,$vt)}]
  }
  set group_total($group) $total
  lappend lines [format "%-8s %9d %9d %9d %9d %12.1f" $group {*}$row $total $total_area]
}
lappend lines ""

set failures 0
proc result {name ok detail} {
  global failures lines
  if {!$ok} {
    incr failures
  }
  lappend lines [format "%s  %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

result names [expr {[llength $unknown] == 0}] \
  [expr {[llength $unknown] ? "[llength $unknown] cells of no known voltage, first [lindex $unknown 0]" : \
           "every standard cell ends in _R, _L or _SL"}]

set logic_cells $group_total(logic)
if {$logic_cells == 0} {
  result slvt_share 0 "no logic cells in the layout"
} else {
  set share [expr {100.0 * $count(logic,SLVT) / $logic_cells}]
  set area_total [expr {$area(logic,RVT) + $area(logic,LVT) + $area(logic,SLVT)}]
  set area_share [expr {$area_total > 0 ? 100.0 * $area(logic,SLVT) / $area_total : 0.0}]
  result slvt_share [expr {$share <= $share_limit}] \
    [format "%.2f%% of %d logic cells are SLVT (%d), at most %.0f%% allowed; %.2f%% of their area" \
       $share $logic_cells $count(logic,SLVT) $share_limit $area_share]
}

if {$failures > 0} {
  lappend lines "SLVT SHARE FAIL ($failures)"
} else {
  lappend lines "SLVT SHARE PASS"
}
set file [open $report_file w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit [expr {$failures > 0}]
