source [file dirname [info script]]/load.tcl
load_stage droute
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set block [ord::get_db_block]
set report_dir $build_dir/reports

# ROUTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/droute.spef
read_spef -corner slow $build_dir/droute.spef
read_spef -corner fast $build_dir/droute.spef
puts "before the ECO"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# CELLS BEFORE
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
remove_fillers
set before [cell_state]

# REPAIR
# Old cells are locked, so only new and resized ones move in legalization.
# Setup repair removes buffers that the first repair added, so the electrical repair runs again after it.
# The mode pins' nets were buffered in placement.
repair_design -cap_margin 20
repair_timing -setup -setup_margin 0.05 -max_passes 100
repair_design -cap_margin 20
repair_timing -hold -hold_margin 0.05
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set after [cell_state]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} { incr changed }
}
puts "ECO: $changed cells added, resized or moved"

# ROUTE
# Incremental routing of the touched nets stopped on non-orthogonal wires (DRT-1010), so every signal wire
# is routed again from fresh guides instead, which takes minutes at this size.
if {$changed} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
  global_route -congestion_iterations 100 -congestion_report_file $report_dir/eco_congestion.rpt
  detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
}

# ANTENNAS
# Long rerouted nets can break the antenna rule again. Diodes need free sites, so the fillers go in after
# the last round.
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
  repair_antennas -iterations 5 -ratio_margin 10
  detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
  incr antenna_rounds
}
check_antennas -report_file $report_dir/eco_antennas.rpt

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

save_stage eco
