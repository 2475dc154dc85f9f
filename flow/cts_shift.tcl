source [file dirname [info script]]/load.tcl
load_stage cts
set ::clock_tree_built 1
read_constraints [file dirname [info script]]/../constraints/shift.sdc
set block [ord::get_db_block]
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/clock_procs.tcl

# DOMAIN OF A CLOCK PIN
# Up through buffers and clock gates to the multiplexer that feeds the domain's tree.
set domain_roots {u_occ_core.u_out_mux core u_occ_adc.u_out_mux adc u_clk_test_mux.u_mux cfg}
proc clock_domain {iterm} {
  global domain_roots
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[dict exists $domain_roots [$inst getName]]} { return [dict get $domain_roots [$inst getName]] }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

estimate_parasitics -placement
set domain_pins {}
foreach pin [get_pins -of_objects [all_registers -clock scan_clk] -filter "direction == input && is_clock"] {
  set domain [clock_domain [sta::sta_to_db_pin $pin]]
  if {$domain ne ""} { dict lappend domain_pins $domain $pin }
}
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival $pin scan_clk]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {!$count} { error "no clock arrival in a domain" }
  return [expr {$sum / $count}]
}

# SCAN CLOCK BALANCE
# In shift every domain runs on scan_clk, and paths between domains are timed. The register port's tree is
# three levels deep and the adc tree short, so their scan branches get buffers ahead of the multiplexer
# until their mean arrival is within 50 ps of the core's. In func those branches carry no clock.
set balance_master [[ord::get_db] findMaster sg13g2_buf_4]
set scan_inputs {cfg {u_clk_test_mux.u_mux A1} adc {u_occ_adc.u_scan_cg.u_cell CLK}}
set core_mean [mean_arrival [dict get $domain_pins core]]
set balance_count 0
dict for {domain entry} $scan_inputs {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  for {set stage 0} {$stage < 16} {incr stage} {
    set mean [mean_arrival [dict get $domain_pins $domain]]
    puts [format "%-4s mean arrival %.3f ns, core %.3f ns" $domain $mean $core_mean]
    if {$mean >= $core_mean - 0.05} break
    set box [$iterm getBBox]
    set name clock_scan_balance_${domain}_$stage
    set inst [odb::dbInst_create $block $balance_master $name]
    $inst setLocation [expr {[$box xMin] - [dbu 5]}] [$box yMin]
    $inst setPlacementStatus PLACED
    set input_net [$iterm getNet]
    $input_net setDoNotTouch 0
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    $iterm disconnect
    $iterm connect $net
    $input_net setDoNotTouch 1
    $net setDoNotTouch 1
    incr balance_count
    # Supplies before the mark, because global_connect skips cells marked so.
    global_connect
    $inst setDoNotTouch 1
    estimate_parasitics -placement
  }
}
puts "scan clock balance buffers: $balance_count"

# HOLD IN SHIFT
# The functional modes were repaired with the tree, so hold repair here sees shift alone: scan paths and
# paths between domains.
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
global_connect

save_stage cts_shift

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -min
set report_dir $build_dir/reports
report_checks -corner slow -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end \
  > $report_dir/cts_shift_hold_slow_end.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end \
  > $report_dir/cts_shift_hold_fast_end.rpt
clock_report $report_dir/cts_clocks_shift.rpt {scan_clk}
