source [file dirname [info script]]/load.tcl
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
# The views run beside placement and routing jobs, so they take half the flow's threads.
set_thread_count 4

read_db $build_dir/final.odb
prepare_design

# PARASITICS
read_spef -corner $corner $views_dir/${design}_$corner.spef

# TIMING MODEL
# Read with the clock ports undriven, because write_timing_model counts a port's driving cell into every
# arc that starts at it. Clocks are propagated, so each arc carries the insertion of its clock.
set ::clock_tree_built 1
set ::timing_views 1
read_constraints constraints/$mode.sdc
report_worst_slack -max
report_worst_slack -min
report_clock_latency
write_timing_model -scene $corner -library_name ${design}_${mode}_$corner -cell_name $design \
  $views_dir/${design}_${mode}_$corner.lib
