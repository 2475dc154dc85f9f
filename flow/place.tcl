source [file dirname [info script]]/load.tcl
load_stage scan_stitch
read_constraints $::env(FLOW_SDC)

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_electrical -slew_margin 20 -cap_margin 20

# SETUP REPAIR
# Ideal clocks still, so this only buys margin for the tree and the routing estimate.
repair_timing -setup -setup_margin 0.2 -max_passes 200
repair_electrical -slew_margin 20 -cap_margin 20

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} { check_power_grid -net $net }

# REPORTS
# Ideal clocks until the tree is built; the SDC carries the derates and uncertainties.
estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format end > $report_dir/place_setup_slow_end.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/place_setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded \
  -digits 3 > $report_dir/place_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt

save_stage place
write_def $build_dir/place.def
