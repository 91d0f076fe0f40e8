# Slow-corner views of the ASAP7 cells and SRAMs, read by every stage

set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_DIR)
set_thread_count $::env(FLOW_THREADS)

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

# Placement density: the share of the rows that the cells fill, plus ten
# points of room for buffers and routes
proc placement_density {} {
  set block [ord::get_db_block]
  set rows 0.0
  foreach row [$block getRows] {
    set site [$row getSite]
    set rows [expr {$rows + double([$row getSiteCount]) * [$site getWidth] * [$site getHeight]}]
  }
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [format %.3f [expr {min(0.9, $cells / $rows + 0.1)}]]
}
