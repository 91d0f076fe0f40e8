# Timing model of the final layout in functional mode, at one corner

set process $::env(HANDOFF_CORNER)
set flow_corners [list $process $process]
source [file join [file dirname [info script]] corners.tcl]
read_db $build/8_finish.odb
set handoff $::env(HANDOFF_DIR)
read_spef $handoff/tuff_fps.spef

# The model is written from the constraints without their driving cells.
# On a clock port the driving cell would add its own delay to every arc of
# the model, which the top's clock tree already accounts for.
set source [open constraints/tuff_fps_func.sdc]
set constraints [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set view_sdc $handoff/timing_model_$process.sdc
set target [open $view_sdc w]
puts -nonewline $target $constraints
close $target

set ::clock_tree_built 1
read_sdc $view_sdc
write_timing_model -corner $process -library_name tuff_fps_$process -cell_name tuff_fps \
  $handoff/tuff_fps_$process.lib
