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
# The box is W wide and 2W tall with its north-east quarter cut away, so the
# L covers 1.5 W^2. W is rounded up to 4.32 um, so that both halves of each
# side and the inside corner fall on the site, row and M4/M5 track grids.
# Die and core are drawn as L polygons rather than a box with the notch
# blocked: rows, straps and cells then stay out of the notch by themselves,
# and its edges are edges of the block, which the output pins need.
set utilization 0.52
set outline_area [expr {($cell_area + $macro_area) / $utilization}]
set grid 4.32
set width [expr {$grid * ceil(sqrt($outline_area / 1.5) / $grid)}]
set height [expr {2 * $width}]
set half_width [expr {$width / 2}]
set half_height [expr {$height / 2}]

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
# tracks of its layer: M4 on vertical edges, M5 on horizontal ones. The
# router counts the notch as an obstruction, so pins on its edges stop
# 0.1 um short of it to keep the end-of-line spacing.
set notch_clearance 0.1
proc place_pin_group {ports x0 y0 x1 y1} {
  global notch_clearance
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
      set x [expr {$x0 == 0 ? 0.096 : $x0 - 0.096 - $notch_clearance}]
    } else {
      set layer M5
      set x [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
      set size {0.024 0.192}
      set y [expr {$y0 == 0 ? 0.096 : $y0 - 0.096 - $notch_clearance}]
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

# Figures
set report [open $build/reports/floorplan.rpt w]
puts $report "Floorplan of tuff_fps, written by flow/floorplan.tcl"
puts $report [format "%-28s %12d" "netlist cells" $cell_count]
puts $report [format "%-28s %12.1f um2" "cell area" $cell_area]
puts $report [format "%-28s %12.1f um2" "macro area" $macro_area]
puts $report [format "%-28s %12.2f" "target utilization" $utilization]
puts $report [format "%-28s %12.1f um2" "target outline area" $outline_area]
puts $report [format "%-28s %12.2f um" "box width W" $width]
puts $report [format "%-28s %12.2f um" "box height 2W" $height]
puts $report [format "%-28s %12.1f um2" "outline area 1.5 W^2" [expr {1.5 * $width * $width}]]
puts $report [format "%-28s %12.2f" "utilization of the outline" \
                [expr {($cell_area + $macro_area) / (1.5 * $width * $width)}]]
close $report

write_db $build/1_floorplan.odb
