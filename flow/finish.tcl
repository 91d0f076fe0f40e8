# Finish: fill, supply connections and the final DEF

source [file join [file dirname [info script]] corners.tcl]
read_db $build/7_1_eco.odb

# Fill
# Plain fill only: decap cells added after routing can break spacing to
# the wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $build/8_finish.odb
write_def $build/final.def

# The final netlist for our own simulations, without fill and taps
write_verilog -remove_cells {FILLER* TAPCELL*} $build/final.v
