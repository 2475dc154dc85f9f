source [file dirname [info script]]/load.tcl
load_stage place
read_constraints $::env(FLOW_SDC)

# TRUNK
source [file dirname [info script]]/clock_trunk.tcl
detailed_placement
foreach inst $trunk_cells { $inst setPlacementStatus FIRM }

# LEAVES
# Clusters of eight at most, because the kit's fanout limit of 8 holds on clock nets too. The names go as
# plain words, since the tree builder looks each up in the database as written.
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join [lmap net $clock_tap_nets { $net getName }]] \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -distance_between_buffers 200 -apply_ndr none
repair_clock_nets
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
# Both corners are repaired in one pass. The hold margin covers the gap between the placement estimate and
# the extracted wires, which was a few tens of picoseconds at sign-off on other blocks here.
repair_design
repair_timing -setup -setup_margin 0.1 -max_passes 200
repair_timing -hold -hold_margin 0.1

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect

save_stage cts

# REPORTS
estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end \
  > $report_dir/cts_setup_slow_end.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end \
  > $report_dir/cts_hold_fast_end.rpt
source [file dirname [info script]]/clock_report.tcl
clock_report $report_dir/cts_clocks_[file rootname [file tail $::env(FLOW_SDC)]].rpt {adc_clk clk_core}
