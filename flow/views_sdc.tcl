source [file dirname [info script]]/load.tcl
set mode $::env(VIEW_MODE)
set views_dir $::env(VIEWS_DIR)
read_db $build_dir/final.odb
prepare_design

# MODE CONSTRAINTS
# The port budgets count from the mean clock arrival, so the extracted wires are read first.
read_spef -corner slow $views_dir/rxfe_slow.spef
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
write_sdc -no_timestamp $views_dir/rxfe_$mode.sdc
