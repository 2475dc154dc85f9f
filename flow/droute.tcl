source [file dirname [info script]]/load.tcl
load_stage route
set report_dir $build_dir/reports

# DETAILED ROUTE
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
detailed_route -output_drc $report_dir/droute_drc.rpt \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $report_dir/droute_antennas.rpt

save_stage droute
