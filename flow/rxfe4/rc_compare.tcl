source [file dirname [info script]]/../load.tcl
set_thread_count 4
set stage $::env(RC_STAGE)
set mode $::env(RC_MODE)
read_db $build_dir/$stage.odb
prepare_design
set ::clock_tree_built 1
read_constraints [file dirname [info script]]/../../constraints/$mode.sdc

# PARASITICS
if {[info exists ::env(RC_SPEF)] && $::env(RC_SPEF) ne ""} {
  foreach corner $corners { read_spef -corner $corner $build_dir/$::env(RC_SPEF)_$corner.spef }
} else {
  estimate_parasitics -global_routing
}

# SLACK PER ENDPOINT
set out $::env(RC_OUT)
report_checks -corner slow -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 3 \
  > ${out}_setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 3 \
  > ${out}_hold_fast.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
