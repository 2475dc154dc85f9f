source [file dirname [info script]]/load.tcl
set mode $::env(VIEW_MODE)
set views_dir $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set_thread_count 4

read_db $build_dir/final.odb
prepare_design

# MODE CONSTRAINTS
# The port budgets count from the register nearest the mean clock arrival at both corners, so the
# extracted wires are read first. write_sdc resolves that register into a reference pin.
read_spef -corner slow $views_dir/${design}_slow.spef
read_spef -corner fast $views_dir/${design}_fast.spef
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
write_sdc -no_timestamp $views_dir/${design}_$mode.sdc
