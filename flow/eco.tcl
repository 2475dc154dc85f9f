source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/route_procs.tcl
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
  # SRAM CLOCK LEAD
  # The tree leads each SRAM clock for its read path, and routing moved the rank memory's clock 0.64 ns
  # ahead of the latest core register, over the skew limit of 0.6 ns that counts SRAM clock pins too. An
  # SRAM clock pin more than 0.5 ns ahead of that register gets buffers at the pin, and hold repair below
  # covers its inputs.
  source [file dirname [info script]]/clock_report.tcl
  set latest_register 0.0
  foreach pin [get_pins -of_objects [all_registers -clock clk_core] -filter "direction == input && is_clock"] {
    if {[string match u_occ_* [get_full_name $pin]]} continue
    set arrival [clock_arrival $pin clk_core]
    if {$arrival ne ""} { set latest_register [expr {max($latest_register, $arrival)}] }
  }
  set lead_count 0
  foreach pin [get_pins -quiet -hierarchical {*.u_ram/A_CLK *.u_ram/B_CLK *.u_ram/CLK}] {
    set arrival [clock_arrival $pin clk_core]
    if {$arrival eq ""} continue
    set stages [expr {min(4, int(ceil(($latest_register - 0.5 - $arrival) / 0.1)))}]
    set iterm [sta::sta_to_db_pin $pin]
    for {set stage 0} {$stage < $stages} {incr stage} {
      set net [$iterm getNet]
      set locked [$net isDoNotTouch]
      $net setDoNotTouch 0
      set inst [insert_cell sg13g2_buf_4 eco_sram_clock_$lead_count {*}[beside_pin $iterm] $net [list $iterm]]
      $net setDoNotTouch $locked
      [$iterm getNet] setSigType CLOCK
      incr lead_count
    }
    if {$stages > 0} { puts [format "%s: %.3f ns against %.3f ns, %d buffers" [get_full_name $pin] $arrival $latest_register $stages] }
  }
  puts "SRAM clock buffers: $lead_count"

  # Setup repair keeps the buffers of the electrical repair. A second electrical repair after it stopped on a
  # net whose global route it could not rebuild (RSZ-0074).
  repair_design -cap_margin 20
  repair_timing -setup -setup_margin 0.1 -max_passes 100 -skip_buffer_removal
  repair_timing -hold -hold_margin 0.08
  pad_sram_hold eco 0.1
} else {
  repair_timing -hold -hold_margin 0.08 -skip_buffer_removal
}

# LEGALIZATION
# Old cells keeping their master are locked, so only new and resized ones move.
set locked {}
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if {[dict exists $before $inst_name] && [lindex [dict get $before $inst_name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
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
