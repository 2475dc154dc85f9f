source [file dirname [info script]]/load.tcl
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set source_db $build_dir/final.odb
if {![file exists $source_db]} { error "$source_db is missing" }
read_db $source_db
prepare_design
set ::clock_tree_built 1

# PARASITICS
# The kit has one set of extraction rules, so every corner reads the same extraction. Only the database in
# memory is annotated; nothing is written back to the flow's folder.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $views_dir/rxfe_$corner.spef
if {$corner eq "typ"} { set spef $views_dir/rxfe_typ.spef.tmp }
write_spef $spef
read_spef -corner $corner $spef
if {$corner eq "typ"} { file delete $spef }

# TIMING MODEL
# Read with the clock ports undriven, because write_timing_model counts a port's driving cell into every
# arc that starts at it.
set ::timing_views 1
read_constraints constraints/func.sdc
report_worst_slack -max
report_worst_slack -min
write_timing_model -scene $corner -library_name rxfe_$corner -cell_name rxfe $views_dir/rxfe_$corner.lib

# ABSTRACT AND NETLIST
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/rxfe.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views_dir/rxfe.v
}
