source [file dirname [info script]]/load.tcl
load_stage $::env(FINAL_FROM)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set report_dir $build_dir/reports
set prefix $::env(FINAL_NAME)

# VIEWS
# The database and DEF are written before extraction, which would drop the router's patches.
global_connect
write_db $build_dir/$prefix.odb
write_def $build_dir/$prefix.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/$prefix.v

# TIMING ON ROUTED WIRES
# The kit has one set of extraction rules. Each corner gets its copy with the capacitance scaled.
extract_corners $prefix
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end \
  > $report_dir/${prefix}_setup_slow_end.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end \
  > $report_dir/${prefix}_hold_fast_end.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${prefix}_electrical.rpt
source [file dirname [info script]]/clock_report.tcl
clock_report $report_dir/${prefix}_clocks_[file rootname [file tail $::env(FLOW_SDC)]].rpt {adc_clk clk_core}
