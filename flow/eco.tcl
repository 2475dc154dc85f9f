source [file dirname [info script]]/load.tcl
set mode $::env(ECO_MODE)
set name $::env(ECO_NAME)
load_stage $::env(ECO_FROM)
set ::clock_tree_built 1
read_constraints [file dirname [info script]]/../constraints/$mode.sdc
set block [ord::get_db_block]
set report_dir $build_dir/reports

# ROUTED TIMING
# Extracted and scaled as sign-off does, one mode a session, because the register-port budgets refer to
# each mode's own mean clock arrival.
extract_corners ${name}_in
puts "before the $mode ECO"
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
# Global routing is open for incremental changes, so only the nets that the repair touches get new guides.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -start_incremental
if {$mode eq "func"} {
  # Setup repair removes buffers that the first repair added, so the electrical repair runs again after it.
  repair_design -cap_margin 20
  repair_timing -setup -setup_margin 0.1 -max_passes 100
  repair_design -cap_margin 20
  repair_timing -hold -hold_margin 0.08
  pad_sram_hold eco 0.1
} else {
  repair_timing -hold -hold_margin 0.08 -skip_buffer_removal
}

# LEGALIZATION
# Old cells are locked, so only new and resized ones move.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# ROUTE
# Global routing ends its incremental round, so only the touched nets get new guides. Every signal wire is
# then routed again along its guide, because incremental detailed routing of this database failed (route-3
# record). Along unchanged guides the untouched paths move little.
set after [cell_state]
set changed 0
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if {![dict exists $before $inst_name] || [dict get $before $inst_name] ne [dict get $after $inst_name]} { incr changed }
}
puts "$mode ECO: $changed cells added, resized or moved"
global_route -end_incremental -congestion_report_file $report_dir/${name}_congestion.rpt
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
detailed_route -output_drc $report_dir/${name}_drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS
# Long rerouted nets can break the antenna rule again. Diodes need free sites, so the fillers go in after
# the last round.
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
  repair_antennas -iterations 5 -ratio_margin 10
  detailed_route -output_drc $report_dir/${name}_drc.rpt -droute_end_iter 64 -verbose 1
  incr antenna_rounds
}
check_antennas -report_file $report_dir/${name}_antennas.rpt

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

save_stage $name
