source [file dirname [info script]]/../load.tcl
source [file dirname [info script]]/../route_procs.tcl
if {[info exists ::env(ECO_SETTINGS)] && $::env(ECO_SETTINGS) ne ""} { source $::env(ECO_SETTINGS) }
set mode $::env(ECO_MODE)
set name $::env(ECO_NAME)
load_stage $::env(ECO_FROM)
set ::clock_tree_built 1
read_constraints [file dirname [info script]]/../../constraints/$mode.sdc
set block [ord::get_db_block]
set report_dir $build_dir/reports

# UNLOADED CLOCK BUFFERS
# The func round of a variant that sizes its trees here (eco_clock_tree) can leave gate delay buffers without
# loads. They go before extraction, in a session of their own, as the route stage removes the clock tree
# stage's.
# A gate can have been moved ahead of a chain of two, whose first buffer loses its last load only when the
# second goes, so the removal repeats until none is left.
proc unloaded_delay_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_tree_gate_delay_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} { lappend found $inst }
  }
  return $found
}
if {$mode ne "func" && [setting eco_clock_tree ""] ne ""} {
  set removed 0
  # Cell and nets are dont_touch like the rest of the tree, which bars destroying and disconnecting them.
  while {[llength [set unloaded [unloaded_delay_buffers]]]} {
    foreach inst $unloaded {
      set net [[$inst findITerm X] getNet]
      set input [[$inst findITerm A] getNet]
      set held [expr {$input ne "NULL" && [$input isDoNotTouch]}]
      if {$input ne "NULL"} { $input setDoNotTouch 0 }
      if {$net ne "NULL"} { $net setDoNotTouch 0 }
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      if {$input ne "NULL"} { $input setDoNotTouch $held }
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      incr removed
    }
  }
  puts "unloaded clock buffers removed: $removed"
}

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
rank_memory_adjustment
global_route -start_incremental
# Nets that detour round a memory first get a buffer at their driver, where a variant asks for it
# (eco_detour_slew), so that the repairs below time the new cells.
if {[setting eco_detour_slew ""] ne ""} {
  source [file dirname [info script]]/../rxfe4_lp/eco_detour.tcl
  buffer_detour_nets eco_${mode}_detour
}
if {$mode eq "func"} {
  # SRAM CLOCK LEAD
  # Each SRAM clock pin must lie within 0.6 ns of the latest core register, since the skew limit counts SRAM
  # clock pins, and must not arrive after its own earliest read register. A pin more than 0.55 ns ahead of
  # the latest register gets buffers at the pin, as many as that takes and as many as keep it ahead of its
  # read registers. On the extracted wires a buffer at an SRAM clock pin took 0.15 to 0.18 ns, and one for
  # each 0.1 ns of lead put four SRAMs after their read registers.
  source [file dirname [info script]]/../clock_report.tcl
  # A variant can size and split its clock trees here on the extracted wires first (eco_clock_tree).
  if {[setting eco_clock_tree ""] ne ""} {
    source [file dirname [info script]]/../clock_procs.tcl
    source [file dirname [info script]]/../[setting eco_clock_tree ""]
  }
  set buffer_delay 0.18
  set latest_register 0.0
  foreach pin [get_pins -of_objects [all_registers -clock clk_core] -filter "direction == input && is_clock"] {
    if {[string match u_occ_* [get_full_name $pin]]} continue
    set arrival [clock_arrival $pin clk_core]
    if {$arrival ne ""} { set latest_register [expr {max($latest_register, $arrival)}] }
  }
  set lead_count 0
  foreach ram [get_cells -hierarchical *.u_ram] {
    set prefix [string range [get_full_name $ram] 0 end-[string length .u_ram]]
    set earliest_read 1e9
    foreach register [get_cells -quiet "$prefix.rd_data*"] {
      set arrival [clock_arrival [get_pins -of_objects $register -filter "is_clock"] clk_core]
      if {$arrival ne ""} { set earliest_read [expr {min($earliest_read, $arrival)}] }
    }
    foreach pin [get_pins -quiet [lmap port {A_CLK B_CLK CLK} { string cat [get_full_name $ram]/$port }]] {
      set arrival [clock_arrival $pin clk_core]
      if {$arrival eq ""} continue
      set needed [expr {max(0, int(ceil(($latest_register - 0.55 - $arrival) / $buffer_delay)))}]
      set room [expr {max(0, int(floor(($earliest_read - $arrival) / $buffer_delay)))}]
      set stages [expr {min($needed, $room, 4)}]
      puts [format "%s: %.3f ns, latest register %.3f ns, earliest read register %.3f ns, %d buffers" \
        [get_full_name $pin] $arrival $latest_register $earliest_read $stages]
      if {$needed > $stages} { puts "  lead over 0.55 ns, kept ahead of its read registers" }
      if {$arrival > $earliest_read} { puts "  later than its earliest read register" }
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
    }
  }
  puts "SRAM clock buffers: $lead_count"

  # Setup repair keeps the buffers of the electrical repair. A second electrical repair after it stopped on a
  # net whose global route it could not rebuild (RSZ-0074).
  repair_design -cap_margin 20 {*}[setting eco_design_options {}]
  repair_timing -setup -setup_margin [setting eco_setup_margin 0.1] -max_passes 100 -skip_buffer_removal

  # CROSSING PATHS
  # Setup repair leaves the paths under set_max_delay -ignore_clock_latency alone. Where a variant asks for it
  # (eco_crossing_slew), each driver on a path still under the margin whose output slew is over that limit
  # grows to the next drive of its kind, for at most five rounds.
  set crossing_slew [setting eco_crossing_slew ""]
  if {$crossing_slew ne ""} {
    for {set round 0} {$round < 5} {incr round} {
      set grown {}
      foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0.1] {
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
          if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $crossing_slew} continue
          set inst [[sta::sta_to_db_pin $pin] getInst]
          if {[$inst isDoNotTouch] || [$inst getName] in $grown} continue
          if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} [[$inst getMaster] getName] -> kind drive]} continue
          foreach larger {2 4 8 16} {
            set master [[ord::get_db] findMaster ${kind}_$larger]
            if {$larger > $drive && $master ne "NULL"} {
              $inst swapMaster $master
              lappend grown [$inst getName]
              break
            }
          }
        }
      }
      puts "crossing paths round $round: [llength $grown] drivers grown"
      if {![llength $grown]} break
    }
    report_worst_slack -max
  }
  repair_timing -hold -hold_margin [setting eco_hold_margin 0.08]
  pad_sram_hold eco 0.1
} else {
  repair_timing -hold -hold_margin [setting eco_hold_margin 0.08] -skip_buffer_removal
  # A variant can give each memory input pin still under a margin of its own a delay cell beside the pin
  # (eco_shift_sram_hold), whose delay the full reroute below does not change.
  if {[setting eco_shift_sram_hold ""] ne ""} { pad_sram_hold eco_shift [setting eco_shift_sram_hold ""] }
}

# MEMORY INPUT DIODES
# After the repairs, so that each diode lands on the net that reaches the pin (eco_sram_diodes names the rounds).
if {$mode in [setting eco_sram_diodes ""]} {
  source [file dirname [info script]]/../rxfe4_lp/sram_diodes.tcl
  sram_input_diodes eco_$mode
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
  repair_antennas_held -iterations 5 -ratio_margin 10
  detailed_route -output_drc $report_dir/${name}_drc.rpt -droute_end_iter 64 -verbose 1
  incr antenna_rounds
}
check_antennas -report_file $report_dir/${name}_antennas.rpt

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

save_stage $name
