source [file dirname [info script]]/load.tcl
load_stage place

# TRUNK
source [file dirname [info script]]/clock_trunk.tcl
detailed_placement
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement

# ARRIVALS AT THE TAPS
# A tap still drives all the sinks of its region here, so its own delay is left out: the arrival is taken
# at its input and the leaves below it are estimated from their sink count.
set leaf_fanout 8
set clock_gate_delay 0.2
set report_file [open $build_dir/reports/trunk_estimate.rpt w]
proc arrival {pin} {
  utl::redirectStringBegin
  sta::report_arrival -scene slow -digits 3 [get_pins $pin]
  set text [utl::redirectStringEnd]
  if {![regexp {\(clk_core \^\) r [0-9.-]+:([0-9.]+)} $text -> late]} { error "no clk_core arrival at $pin: $text" }
  return $late
}
# The tap into eight leaf buffers takes about 0.12 ns, a unit clock gate 0.2 ns and each leaf level, a buf_8
# into eight loads over about 100 um of wire, 0.13 ns at slow, all before the 5% late derate.
proc leaf_levels {sinks} {
  global leaf_fanout
  return [expr {max(1, int(ceil(log($sinks) / log($leaf_fanout))))}]
}

set occ_out [arrival u_occ_core.u_out_mux/X]
puts $report_file [format "clk_core pin to OCC output %.3f ns (slow, 5%% late derate)" $occ_out]
set worst 0.0
foreach inst $trunk_cells {
  set name [$inst getName]
  if {![string match clock_core_tap* $name] && ![string match clock_core_gate* $name]} continue
  set tap_in [arrival $name/A]
  set sinks [expr {[llength [[output_net $inst] getITerms]] - 1}]
  set gated_sinks 0
  foreach iterm [[output_net $inst] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set gated_sinks [expr {max($gated_sinks, [llength [[output_net [$iterm getInst]] getITerms]] - 1)}]
  }
  set free [expr {1.05 * (0.12 + 0.13 * [leaf_levels $sinks])}]
  set gated [expr {$gated_sinks ? 1.05 * (0.12 + $clock_gate_delay + 0.13 * [leaf_levels $gated_sinks]) : 0.0}]
  set total [expr {$tap_in + max($free, $gated)}]
  set worst [expr {max($worst, $total)}]
  lassign [cell_centre $inst] x y
  puts $report_file [format "%-18s at (%5.0f, %5.0f) um: trunk %.3f, %4d sinks %.3f, largest gated branch %4d sinks %.3f, total %.3f ns" \
    $name $x $y $tap_in $sinks $free $gated_sinks $gated $total]
}
puts $report_file [format "estimated worst core insertion %.3f ns against the limit of 2.7 ns" $worst]
close $report_file
puts [read [open $build_dir/reports/trunk_estimate.rpt]]
