# Abstract of the block, read back: size, and a pin on the L's edge for every port

set platform $::env(PLATFORM_DIR)
set handoff $::env(HANDOFF_DIR)
set check_dir $::env(HANDOFF_CHECK_DIR)
set netlist $handoff/tuff_fps.v
set lef [expr {[info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF) ne ""
               ? $::env(HANDOFF_LEF) : "$handoff/tuff_fps.lef"}]
file mkdir $check_dir

# Frozen outline
# The box of the L, whose north-east quarter is the notch for the demux
set box_width 177.12
set box_height 354.24

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $lef
set master [[ord::get_db] findMaster tuff_fps]
if {$master eq "NULL" || $master eq ""} {
  error "no macro tuff_fps in $lef"
}

set report_file $check_dir/abstract.rpt
set report [open $report_file w]
set failures 0
proc result {name ok detail} {
  global failures report
  set line [format "%s  %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  puts $report $line
  puts $line
  if {!$ok} {
    incr failures
  }
}
puts $report "Abstract $lef against the ports of $netlist"

# Size
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
set width [$master getWidth]
set height [$master getHeight]
set box_ok [expr {$width == round($box_width * $dbu) && $height == round($box_height * $dbu)}]
result size $box_ok [format "macro %.3f x %.3f um, frozen box %.2f x %.2f um" \
                       [um $width] [um $height] $box_width $box_height]

# Ports of the netlist, one name a bit
set ports {}
set source [open $netlist]
while {[gets $source line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} $line \
         -> direction range high low name]} {
    if {$range eq ""} {
      lappend ports $name
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
    }
  } elseif {[regexp {^\s*(wire|[A-Z])} $line]} {
    break
  }
}
close $source
if {[llength $ports] == 0} {
  error "no port declarations in $netlist"
}

# Edge of the L
# The boundary runs on the box's south, east, north and west sides and on
# the notch's two edges. A shape touches it when one of its sides lies on
# one of these segments and the shape stays inside the L. Coordinates are
# in database units, so the test is exact.
set x_notch [expr {round($box_width * $dbu / 2)}]
set y_notch [expr {round($box_height * $dbu / 2)}]
set x_max [expr {round($box_width * $dbu)}]
set y_max [expr {round($box_height * $dbu)}]

proc on_edge {x1 y1 x2 y2} {
  global x_notch y_notch x_max y_max
  if {$x1 < 0 || $y1 < 0 || $x2 > $x_max || $y2 > $y_max || ($x2 > $x_notch && $y2 > $y_notch)} {
    return 0
  }
  return [expr {$x1 == 0 || $y1 == 0 || ($x2 == $x_max && $y2 <= $y_notch)
                || ($y2 == $y_max && $x2 <= $x_notch)
                || ($x2 == $x_notch && $y2 > $y_notch) || ($y2 == $y_notch && $x2 > $x_notch)}]
}

# Pins
set signal_pins {}
set no_shape {}
set off_edge {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  lappend signal_pins $name
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      incr shapes
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      if {![on_edge $x1 $y1 $x2 $y2]} {
        set gap [expr {min(abs($x1), abs($y1), abs($x_max - $x2), abs($y_max - $y2),
                           abs($x_notch - $x2), abs($y_notch - $y2))}]
        lappend off_edge [format "%s %s (%.3f %.3f %.3f %.3f, %.3f um off)" $name \
                            [[$shape getTechLayer] getName] [um $x1] [um $y1] [um $x2] [um $y2] [um $gap]]
      }
    }
  }
  if {$shapes == 0} {
    lappend no_shape $name
  }
}

set missing [lmap port $ports {expr {$port in $signal_pins ? [continue] : $port}}]
set extra [lmap pin $signal_pins {expr {$pin in $ports ? [continue] : $pin}}]
result ports [expr {[llength $missing] == 0 && [llength $extra] == 0 && [llength $no_shape] == 0}] \
  [format "%d ports in the netlist, %d signal pins, %d ports without a pin%s, %d pins without a port%s, %d pins without a shape" \
     [llength $ports] [llength $signal_pins] [llength $missing] \
     [expr {[llength $missing] ? " ([join [lrange $missing 0 4] {, }])" : ""}] \
     [llength $extra] [expr {[llength $extra] ? " ([join [lrange $extra 0 4] {, }])" : ""}] [llength $no_shape]]
result pin_edges [expr {[llength $off_edge] == 0}] \
  [format "%d pin shapes off the edge of the L%s" [llength $off_edge] \
     [expr {[llength $off_edge] ? ", first [join [lrange $off_edge 0 2] {; }]" : ""}]]
foreach shape $off_edge {
  puts $report "      off the edge: $shape"
}

set verdict [expr {$failures ? "ABSTRACT CHECK FAIL" : "ABSTRACT CHECK PASS"}]
puts $report $verdict
puts $verdict
close $report
exit [expr {$failures ? 1 : 0}]
