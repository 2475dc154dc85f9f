source [file dirname [info script]]/../load.tcl
set mode $::env(DOWNSIZE_MODE)
set name $::env(DOWNSIZE_NAME)
load_stage $name
set ::clock_tree_built 1
read_constraints [file dirname [info script]]/../../constraints/$mode.sdc
set report_dir $build_dir/reports

# TIMING ON ROUTED WIRES
# The first mode extracts the routed database as eco.tcl does, and the others read its files.
if {$mode eq "func"} {
  extract_corners ${name}_out
} else {
  foreach corner $corners { read_spef -corner $corner $build_dir/${name}_out_$corner.spef }
}
puts "after downsizing, $mode"
report_worst_slack -max -digits 4
report_tns -max -digits 4
report_worst_slack -min -digits 4
report_tns -min -digits 4
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end \
  > $report_dir/${name}_setup_slow_${mode}.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end \
  > $report_dir/${name}_hold_fast_${mode}.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${name}_electrical_${mode}.rpt
