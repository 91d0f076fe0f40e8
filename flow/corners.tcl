# Slow and fast views of the ASAP7 cells and SRAMs, read by the stages from the clock tree on

set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_DIR)
set_thread_count $::env(FLOW_THREADS)

# A caller may ask for other corners, such as {slow SS typical TT fast FF}.
if {![info exists flow_corners]} {
  set flow_corners {slow SS fast FF}
}

# The SRAMs have a typical view only, so the same file serves every corner.
source $platform/liberty_suppressions.tcl
define_corners {*}[dict keys $flow_corners]
dict for {corner process} $flow_corners {
  foreach vt {RVT LVT SLVT} {
    foreach lib [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                   OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                   SEQ_${vt}_${process}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$lib
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
}

# Wire values for estimates and the early IR figures. The platform's LEF
# gives M8 and M9 no resistance, so they take the extraction rules' values.
proc set_flow_rc {} {
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Cells in the rows, without taps, fill and the SRAMs
proc count_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      incr count
    }
  }
  return $count
}

# Parasitics of the routed wires, one SPEF read into each corner
proc read_routed_spef {spef} {
  foreach corner [dict keys $::flow_corners] {
    read_spef -corner $corner $spef
  }
}

# The global router can end with a few gcells over their adjusted capacity,
# and says so only in its congestion report, so a stage counts the markers
# of that report and stops on any.
proc check_overflow {step} {
  set overflow 0
  foreach category [[ord::get_db_block] getMarkerCategories] {
    if {[$category getName] == "Global route"} {
      set overflow [$category getMarkerCount]
    }
  }
  if {$overflow > 0} {
    utl::error FLW 70 "$overflow gcells overflow after $step"
  }
}

# DRC markers of the detailed route, counted and the first fifty printed
proc count_drc_markers {} {
  set markers 0
  set marker_lines {}
  foreach category [[ord::get_db_block] getMarkerCategories] {
    if {[$category getName] != "DRC"} {
      continue
    }
    foreach marker [$category getAllMarkers] {
      incr markers
      if {[llength $marker_lines] < 50} {
        set box [$marker getBBox]
        lappend marker_lines [format "%-40s %10.3f %10.3f  %s" [[$marker getCategory] getName] \
                                [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                                [$marker getComment]]
      }
    }
  }
  puts "DRC markers: $markers"
  foreach line $marker_lines {
    puts "  $line"
  }
  return $markers
}
