# Extraction of a routed layout as at sign-off, for the timing after routing

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(FLOW_THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(EXTRACT_DEF)

# Cut resistance
# The platform's LEF gives the cut layers no resistance. These are the
# kit's values per cut, in ohms, which sign-off sets too.
set tech [ord::get_db_tech]
foreach {layer ohms} {V0 0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# The kit has one set of rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
