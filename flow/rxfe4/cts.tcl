source [file dirname [info script]]/../load.tcl
load_stage place
read_constraints $::env(FLOW_SDC)

# TRUNK
source [file dirname [info script]]/clock_trunk.tcl
detailed_placement
foreach inst $trunk_cells { $inst setPlacementStatus FIRM }

# LEAVES
# Clusters of eight at most, because the kit's fanout limit of 8 holds on clock nets too. The names go as
# plain words, since the tree builder looks each up in the database as written.
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join [lmap net $clock_tap_nets { $net getName }]] \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -distance_between_buffers 200 -apply_ndr none
repair_clock_nets

# FANOUT
# Where a tap's sinks are few and close, the tree builder leaves out the inner levels of its H-tree, and
# one buffer drove 16 others. Such nets get one more level.
set split_buffers {}
set split_master [[ord::get_db] findMaster sg13g2_buf_8]
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  set split_buffers [concat $split_buffers [split_fanout $net 8 clock_split_[llength $split_buffers] $split_master]]
}
puts "clock nets split below the fanout limit: [llength $split_buffers] buffers"
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# BRANCH BALANCE
# The tree builder balances each tap on its own, while the trunk reaches the taps and gates at different
# times. Each branch below a core tap, a gate tap or a branch driver gets buffers at its root until its
# earliest sink is within branch_window of the latest sink of the clock, as long as its own latest sink
# stays a step clear of that.
source [file dirname [info script]]/../clock_report.tcl
set branch_window 0.3
set branch_step 0.1
set branch_master [[ord::get_db] findMaster sg13g2_buf_8]
set core_clock_pins [get_pins -of_objects [all_registers -clock clk_core] -filter "direction == input && is_clock"]
set core_clock_pins [concat $core_clock_pins [get_pins -quiet -hierarchical {*.u_ram/A_CLK *.u_ram/B_CLK *.u_ram/CLK}]]
set branch_pins {}
foreach pin $core_clock_pins {
  set root [branch_root $pin]
  if {$root ne ""} { dict lappend branch_pins $root $pin }
}
set latest 0.0
dict for {root pins} $branch_pins {
  lassign [branch_span $pins] earliest branch_latest
  puts [format "branch %-55s %4d sinks, %.3f to %.3f ns" [$root getName] [llength $pins] $earliest $branch_latest]
  set latest [expr {max($latest, $branch_latest)}]
}
set branch_count 0
for {set round 0} {$round < 5} {incr round} {
  set added 0
  dict for {root pins} $branch_pins {
    lassign [branch_span $pins] earliest branch_latest
    if {$earliest >= $latest - $branch_window || $branch_latest + $branch_step > $latest} continue
    set root_net [output_net $root]
    set locked [$root_net isDoNotTouch]
    $root_net setDoNotTouch 0
    set sinks [sink_pins $root_net]
    lassign [cell_centre $root] x y
    set net [add_buffer clock_branch_delay_$branch_count [expr {$x + 5}] $y $root_net $branch_master]
    # The buffers of the trees below the taps are dont_touch, which also bars moving their inputs.
    foreach iterm $sinks {
      set inst [$iterm getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $inst setDoNotTouch $held
    }
    $root_net setDoNotTouch $locked
    incr branch_count
    incr added
  }
  puts [format "branch balance round %d: latest %.3f ns, %d branches delayed" $round $latest $added]
  if {!$added} break
  global_connect
  estimate_parasitics -placement
}
puts "branch balance buffers: $branch_count"

# SRAM CLOCKS
# The tree builder puts each tap's SRAM clock pins on a macro tree of their own, and an SRAM's read registers
# can hang on the tree of another tap or gate, so an SRAM was clocked up to 0.06 ns after its earliest read
# register. Each SRAM's clock pins therefore move to the net one leaf buffer above that register, as long as
# the net keeps to eight loads. The leaf buffers that this leaves without loads are removed at the start of
# the route stage, because removing them in this session left their pins in the timing graph and
# repair_design stopped on them (ORD-2018). A buffer in front of an SRAM clock pin takes about 150 ps, so
# buffers go in only while the pin is more than 200 ps ahead of its earliest read register. Some lead is kept
# because the read path binds.
proc leaf_buffer {inst} {
  return [regexp {^(clkbuf_|clock_tree_.*_leaf_\d+$|clock_branch_delay_|clock_split_|clock_sram_delay_)} [$inst getName]]
}
proc earliest_read {prefix} {
  set earliest 1e9
  set first ""
  foreach register [get_cells -quiet "$prefix.rd_data*"] {
    set clock_pin [get_pins -of_objects $register -filter "is_clock"]
    set arrival [clock_arrival $clock_pin clk_core]
    if {$arrival ne "" && $arrival < $earliest} {
      set earliest $arrival
      set first $clock_pin
    }
  }
  if {$first eq ""} { error "no read register arrival for $prefix" }
  return [list $earliest $first]
}
set rams {}
foreach ram [get_cells -hierarchical *.u_ram] {
  set prefix [string range [get_full_name $ram] 0 end-[string length .u_ram]]
  dict set rams $prefix [get_pins -quiet [lmap port {A_CLK B_CLK CLK} { string cat [get_full_name $ram]/$port }]]
}
set moved_count 0
dict for {prefix ram_pins} $rams {
  set register_net [[sta::sta_to_db_pin [lindex [earliest_read $prefix] 1]] getNet]
  set leaf [[$register_net getFirstOutput] getInst]
  set net [expr {[leaf_buffer $leaf] ? [[$leaf findITerm A] getNet] : $register_net}]
  # In a buffer tree below a tap the net above a leaf holds eight buffers, so the pins go up a level more.
  while {[llength [sink_pins $net]] + [llength $ram_pins] > 8 && [$net getFirstOutput] ne "NULL"
         && [regexp {^clock_tree_.*_branch\d+_\d+$} [[[$net getFirstOutput] getInst] getName]]} {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  if {[llength [sink_pins $net]] + [llength $ram_pins] > 8} {
    puts "$prefix: the net above its earliest read register has no room, SRAM clock left in place"
    continue
  }
  set locked [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach pin $ram_pins {
    set iterm [sta::sta_to_db_pin $pin]
    set old_net [$iterm getNet]
    set old_locked [$old_net isDoNotTouch]
    $old_net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $old_net setDoNotTouch $old_locked
    incr moved_count
  }
  $net setDoNotTouch $locked
}
puts "SRAM clock pins moved beside their read registers: $moved_count"
estimate_parasitics -placement
set delay_master [[ord::get_db] findMaster sg13g2_buf_4]
set ram_targets {}
dict for {prefix ram_pins} $rams {
  set target [expr {[lindex [earliest_read $prefix] 0] - 0.1}]
  foreach pin $ram_pins { lappend ram_targets [get_full_name $pin] $target }
}

set delay_count 0
for {set round 0} {$round < 6} {incr round} {
  set added 0
  foreach {pin_name target} $ram_targets {
    set arrival [clock_arrival [get_pins $pin_name] clk_core]
    if {$arrival eq "" || $arrival >= $target - 0.1} continue
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set box [$iterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set old_net [$iterm getNet]
    set locked [$old_net isDoNotTouch]
    $old_net setDoNotTouch 0
    set net [add_buffer clock_sram_delay_$delay_count $x $y $old_net $delay_master]
    $iterm disconnect
    $iterm connect $net
    $old_net setDoNotTouch $locked
    incr delay_count
    incr added
  }
  if {!$added} break
  global_connect
  estimate_parasitics -placement
}
foreach {pin_name target} $ram_targets {
  puts [format "%-50s clock %.3f ns, target %.3f ns" $pin_name [clock_arrival [get_pins $pin_name] clk_core] $target]
}
puts "SRAM clock delay buffers: $delay_count"

# TIMING REPAIR
# Both corners are repaired in one pass. The hold margin covers the gap between the placement estimate and
# the extracted wires.
repair_electrical -slew_margin 20 -cap_margin 20
buffer_sram_outputs cts
repair_timing -setup -setup_margin 0.1 -max_passes 200
# Setup repair removes buffers that the first repair added, which left loads of ten on some nets.
repair_electrical -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 0.1
pad_sram_hold cts 0.15

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect

save_stage cts

# REPORTS
estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end \
  > $report_dir/cts_setup_slow_end.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end \
  > $report_dir/cts_hold_fast_end.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt
clock_report $report_dir/cts_clocks_[file rootname [file tail $::env(FLOW_SDC)]].rpt {adc_clk clk_core}
