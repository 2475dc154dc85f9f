source [file dirname [info script]]/../load.tcl
source [file dirname [info script]]/../route_procs.tcl
load_stage cts_shift
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set report_dir $build_dir/reports

# UNLOADED CLOCK BUFFERS
# Leaf buffers of the SRAM clock trees that the clock tree stage left without loads.
proc unloaded_clock_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(clkbuf_|clock_branch_delay_|clock_split_|clock_sram_delay_)} [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} { lappend found $inst }
  }
  return $found
}
set removed 0
while {[llength [set unloaded [unloaded_clock_buffers]]]} {
  foreach inst $unloaded {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
  }
}
puts "unloaded clock buffers removed: $removed"

# LAYERS
# Crowding Metal2 slows detailed routing most at this size, so global routing leaves it two thirds of its
# tracks in reserve and Metal3 half.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
rank_memory_adjustment

# GLOBAL ROUTE
global_route -congestion_iterations 100 -congestion_report_file $report_dir/route_congestion.rpt -verbose

# ANTENNAS
repair_antennas_held -iterations 5 -ratio_margin 10
check_antennas -report_file $report_dir/route_antennas.rpt

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end \
  > $report_dir/route_setup_slow_end.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end \
  > $report_dir/route_hold_fast_end.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_electrical.rpt

# FILL
# Plain fillers only, because the kit's decap cells break M1.b beside some neighbours.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

save_stage route
