source [file dirname [info script]]/load.tcl
load_stage scan_stitch
read_constraints $::env(FLOW_SDC)

# PORT BUFFERS
# Every port but the clocks meets one buffer, which stands at its pin. The net between port and buffer is
# kept from repair, so that no later step removes the buffer or adds another. The mode pins are under case
# analysis, which buffer_ports skips, so it is lifted for the step.
set block [ord::get_db_block]
set old_cells [dict create]
foreach inst [$block getInsts] { dict set old_cells [$inst getName] 1 }
set clock_nets [lmap port {adc_clk clk_core clk_cfg scan_clk} { [$block findBTerm $port] getNet }]
foreach net $clock_nets { $net setDoNotTouch 1 }
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
read_constraints $::env(FLOW_SDC)
foreach net $clock_nets { $net setDoNotTouch 0 }
set core [$block getCoreArea]
set port_buffers {}
foreach inst [$block getInsts] {
  if {[dict exists $old_cells [$inst getName]]} continue
  set bterm ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} {
      set bterm [lindex [$net getBTerms] 0]
      set port_net $net
    }
  }
  if {$bterm eq ""} { error "port buffer [$inst getName] reaches no port" }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + [ord::microns_to_dbu 2]), [$core xMax] - [ord::microns_to_dbu 6])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + [ord::microns_to_dbu 2]), [$core yMax] - [ord::microns_to_dbu 6])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $port_net setDoNotTouch 1
  lappend port_buffers $inst
}

# A level with pins over a macro names a script that moves their buffers into the band before legalization,
# which would otherwise take them to the nearest channel.
if {[info exists ::env(PORT_BUFFER_SCRIPT)]} { source $::env(PORT_BUFFER_SCRIPT) }
puts "port buffers: [llength $port_buffers]"
detailed_placement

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
