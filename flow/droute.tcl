source [file dirname [info script]]/load.tcl
load_stage route
set report_dir $build_dir/reports

# DETAILED ROUTE
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
# DROUTE_DRC_STEP writes a violation report every that many iterations, after the last run's are removed.
# Unset, the command is the release's.
set report_options {}
if {[info exists ::env(DROUTE_DRC_STEP)]} {
  file delete {*}[glob -nocomplain $report_dir/droute_drc.rpt-*.rpt]
  lappend report_options -drc_report_iter_step $::env(DROUTE_DRC_STEP)
}
detailed_route -output_drc $report_dir/droute_drc.rpt \
  -droute_end_iter 64 -verbose 1 {*}$report_options
check_antennas -report_file $report_dir/droute_antennas.rpt

save_stage droute
