# Floorplan: L outline, rows, tracks and pins

source [file join [file dirname [info script]] libraries.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_verilog $::env(FLOW_NETLIST)
link_design tuff_fps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Netlist area
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# Outline
# The box and its notch are the ones frozen with the RTL. All four figures
# are multiples of 4.32 um, so that the halves of each side and the inside
# corner fall on the site, row and M4/M5 track grids. Die and core are
# drawn as L polygons rather than a box with the notch blocked: rows, straps
# and cells then stay out of the notch by themselves, and its edges are
# edges of the block, which the output pins need.
set width 177.12
set height 354.24
set notch_width 88.56
set notch_height 177.12
set half_width [expr {$width - $notch_width}]
set half_height [expr {$height - $notch_height}]
set l_area [expr {$width * $height - $notch_width * $notch_height}]
set utilization [expr {($cell_area + $macro_area) / $l_area}]

# Figures
# A netlist over the ceiling no longer fits the frozen outline, and the
# flow stops. The report is written first, so that it shows why.
set utilization_ceiling 0.52
set report [open $build/reports/floorplan.rpt w]
puts $report "Floorplan of tuff_fps, written by flow/floorplan.tcl"
puts $report [format "%-28s %12d" "netlist cells" $cell_count]
puts $report [format "%-28s %12.1f um2" "cell area" $cell_area]
puts $report [format "%-28s %12.1f um2" "macro area" $macro_area]
puts $report [format "%-28s %12.2f um" "box width" $width]
puts $report [format "%-28s %12.2f um" "box height" $height]
puts $report [format "%-28s %12.2f um" "notch width" $notch_width]
puts $report [format "%-28s %12.2f um" "notch height" $notch_height]
puts $report [format "%-28s %12.1f um2" "box area" [expr {$width * $height}]]
puts $report [format "%-28s %12.1f um2" "L area" $l_area]
puts $report [format "%-28s %12.1f %%" "utilization of the L" [expr {100 * $utilization}]]
puts $report [format "%-28s %12.1f %%" "utilization ceiling" [expr {100 * $utilization_ceiling}]]
puts $report [expr {$utilization <= $utilization_ceiling ? "netlist fits the frozen outline" : \
                      "netlist does not fit the frozen outline"}]
close $report
if {$utilization > $utilization_ceiling} {
  utl::error FLW 2 [format "Netlist fills %.1f%% of the frozen L, over the ceiling of %.0f%%" \
                      [expr {100 * $utilization}] [expr {100 * $utilization_ceiling}]]
}

# A margin of four rows keeps the core on the same grids.
set margin 1.08
set die [list 0 0  $width 0  $width $half_height  $half_width $half_height \
           $half_width $height  0 $height]
set core [list $margin $margin \
            [expr {$width - $margin}] $margin \
            [expr {$width - $margin}] [expr {$half_height - $margin}] \
            [expr {$half_width - $margin}] [expr {$half_height - $margin}] \
            [expr {$half_width - $margin}] [expr {$height - $margin}] \
            $margin [expr {$height - $margin}]]

initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Pins
# Each group is spread evenly over a stretch of one edge and put on the
# tracks of its layer: M4 on vertical edges, M5 on horizontal ones. Every
# pin ends on its edge.
proc place_pin_group {ports x0 y0 x1 y1} {
  set count [llength $ports]
  set step_x [expr {($x1 - $x0) / double($count)}]
  set step_y [expr {($y1 - $y0) / double($count)}]
  set index 0
  foreach port $ports {
    set x [expr {$x0 + ($index + 0.5) * $step_x}]
    set y [expr {$y0 + ($index + 0.5) * $step_y}]
    if {$x0 == $x1} {
      set layer M4
      set y [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}]
      set size {0.192 0.024}
      set x [expr {$x0 == 0 ? 0.096 : $x0 - 0.096}]
    } else {
      set layer M5
      set x [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
      set size {0.024 0.192}
      set y [expr {$y0 == 0 ? 0.096 : $y0 - 0.096}]
    }
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size
    incr index
  }
}

proc bus {name width {first 0}} {
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= $first} {incr bit -1} {
    lappend bits "${name}\[$bit\]"
  }
  return $bits
}

# Lanes on the west edge, north to south 0, 2, 1, 3, each with its clock in
# the middle of its own quarter
set quarter [expr {$height / 4}]
set slot 0
foreach lane {0 2 1 3} {
  set top [expr {$height - $slot * $quarter}]
  set ports [concat [bus rx${lane}_status 4] [bus rx${lane}_data 132 66] \
               rx_clk$lane rx${lane}_rst_n [bus rx${lane}_data 66]]
  place_pin_group $ports 0 [expr {$top - 2}] 0 [expr {$top - $quarter + 2}]
  incr slot
}

# Output lanes on the notch edges, core clock and reset at the inside corner
set corner_x $half_width
set corner_y $half_height
place_pin_group [list core_clk] $corner_x $corner_y [expr {$corner_x + 4}] $corner_y
place_pin_group [list core_rst_n] $corner_x $corner_y $corner_x [expr {$corner_y + 4}]
place_pin_group [concat dmx0_valid [bus dmx0_frame 2] [bus dmx0_data 132]] \
  $corner_x [expr {$corner_y + 6}] $corner_x [expr {$height - 2}]
place_pin_group [concat dmx1_valid [bus dmx1_frame 2] [bus dmx1_data 132]] \
  [expr {$corner_x + 6}] $corner_y [expr {$width - 2}] $corner_y

# Register block and test on the south edge, east part
set south_ports [concat [bus scan_in 16] scan_en test_mode \
                   hclk hresetn hsel [bus haddr 12] [bus htrans 2] hwrite \
                   [bus hsize 3] hready [bus hwdata 32] \
                   [bus hrdata 32] hreadyout hresp irq [bus scan_out 16]]
place_pin_group $south_ports [expr {$corner_x + 2}] 0 [expr {$width - 2}] 0

# Notch blockage at the pins
# The floorplan blocks the notch on every layer, and the router takes that
# blockage for wide metal of no net. A pin that ends on a notch edge touches
# it, which the router counts as a short and an end-of-line violation,
# though at the top the demux's wire goes on from there. On the pin layer
# of each notch edge the blockage is therefore cut back around the end of
# every pin by 0.072 um, the spacing of M4 and M5 to wide metal. No wire of
# another net fits into such a gap, and the abstract has no blockage in the
# notch at all.
set keep_out 0.072

proc cut_notch_blockage {layer_name edge} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  foreach name {width height half_width half_height keep_out} {
    set $name [ord::microns_to_dbu [set ::$name]]
  }
  set found 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] == $layer && [$box xMin] >= $half_width && [$box yMin] >= $half_height} {
      odb::dbObstruction_destroy $obstruction
      incr found
    }
  }
  if {$found == 0} {
    utl::error FLW 3 "No blockage over the notch on $layer_name"
  }

  # Stretches of the edge held by pins, with the keep-out on either side
  set slots {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] != $layer} {
          continue
        }
        if {$edge == "west" && [$box xMax] == $half_width && [$box yMin] >= $half_height} {
          lappend slots [list [expr {[$box yMin] - $keep_out}] [expr {[$box yMax] + $keep_out}]]
        } elseif {$edge == "south" && [$box yMax] == $half_height && [$box xMin] >= $half_width} {
          lappend slots [list [expr {[$box xMin] - $keep_out}] [expr {[$box xMax] + $keep_out}]]
        }
      }
    }
  }

  # The notch beyond the keep-out, then the strip along the edge between the slots
  if {$edge == "west"} {
    set pieces [list [list [expr {$half_width + $keep_out}] $half_height $width $height]]
    set start $half_height
    set end $height
  } else {
    set pieces [list [list $half_width [expr {$half_height + $keep_out}] $width $height]]
    set start $half_width
    set end $width
  }
  foreach slot [lsort -integer -index 0 $slots] {
    lassign $slot low high
    if {$low > $start} {
      lappend pieces [expr {$edge == "west" ? [list $half_width $start [expr {$half_width + $keep_out}] $low] \
                              : [list $start $half_height $low [expr {$half_height + $keep_out}]]}]
    }
    set start $high
  }
  lappend pieces [expr {$edge == "west" ? [list $half_width $start [expr {$half_width + $keep_out}] $end] \
                          : [list $start $half_height $end [expr {$half_height + $keep_out}]]}]
  foreach piece $pieces {
    odb::dbObstruction_create $block $layer {*}$piece
  }
  return [llength $slots]
}

set west_pins [cut_notch_blockage M4 west]
set south_pins [cut_notch_blockage M5 south]
puts "notch blockage cut back at $west_pins pins on its west edge and $south_pins on its south edge"

# Every port must have a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] == "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 1 "Ports without a place: $unplaced"
}

write_db $build/1_floorplan.odb
