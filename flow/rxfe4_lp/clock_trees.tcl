# CORE BUFFER TREES
# Below each core tap and unit clock gate the tree is built here, at the least depth that the fanout limit of
# 8 allows: sinks in groups of at most eight, each group found by halving its part of the die along the
# longer side, a buffer at the group's centre, and the same again on those buffers until eight or fewer remain
# for the tap. Every buffer starts at the smallest size of its level and grows one size at a time while the
# slew at any of its loads is over the limit. The adc domain keeps the tree builder's leaves.
set leaf_masters [lmap name [setting tree_leaf_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}] { [ord::get_db] findMaster $name }]
set branch_masters [lmap name [setting tree_branch_masters {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}] { [ord::get_db] findMaster $name }]
set tree_slew_limit [setting tree_slew_limit 0.15]
set tree_cells {}

# Halves a list of {object x y} along its longer side until no part holds more than limit items.
proc bisect {points limit} {
  if {[llength $points] <= $limit} { return [list $points] }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set across [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set up [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$across >= $up ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] [bisect [lrange $sorted $half end] $limit]]
}

proc mean_point {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 1]}]
    set sum_y [expr {$sum_y + [lindex $point 2]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# An SRAM clock pin joins the level above the leaves, so that the SRAM leads its read registers by one
# buffer, because its read path binds. A gate below this one joins the top level, and its branch is delayed
# later to the others. A clock gate is too weak for long wires, so
# a buffer beside it drives a tree of more than sixteen sinks.
proc add_tree {driver name} {
  global block leaf_masters branch_masters trunk_cells trunk_nets tree_cells
  set net [output_net $driver]
  set items {}
  set macro_items {}
  set gate_items {}
  foreach iterm [sink_pins $net] {
    set point [concat [list $iterm] [cell_centre [$iterm getInst]]]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_items $point
    } elseif {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
      lappend gate_items $point
    } else {
      lappend items $point
    }
    $iterm disconnect
  }
  if {[llength $items] + [llength $macro_items] + [llength $gate_items] <= 8} {
    set items [concat $items $macro_items $gate_items]
    set macro_items {}
    set gate_items {}
  }
  set depth 0
  if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1" && [llength $items] + [llength $macro_items] > 16} {
    lassign [cell_centre $driver] x y
    set net [add_buffer ${name}_root [expr {$x + 10}] $y $net [lindex $branch_masters 0]]
    lappend tree_cells [lindex $trunk_cells end]
    incr depth
  }
  set level 0
  while {[llength $items] + [llength $gate_items] > 8} {
    set next {}
    set count 0
    foreach group [bisect $items 8] {
      lassign [mean_point $group] x y
      set kind [expr {$level == 0 ? "leaf" : "branch$level"}]
      set master [lindex [expr {$level == 0 ? $leaf_masters : $branch_masters}] 0]
      set inst [odb::dbInst_create $block $master ${name}_${kind}_$count]
      move_cell $inst $x $y
      set group_net [odb::dbNet_create $block ${name}_${kind}_${count}_out]
      $group_net setSigType CLOCK
      [$inst findITerm X] connect $group_net
      foreach point $group { [lindex $point 0] connect $group_net }
      lappend trunk_cells $inst
      lappend trunk_nets $group_net
      lappend tree_cells $inst
      lappend next [list [$inst findITerm A] $x $y]
      incr count
    }
    set items $next
    if {$level == 0} {
      set items [concat $items $macro_items]
      set macro_items {}
    }
    incr level
  }
  foreach point $items { [lindex $point 0] connect $net }
  foreach point $gate_items { [lindex $point 0] connect $net }
  return [expr {$depth + $level}]
}

set tree_levels {}
foreach inst $nested_gates {
  lappend tree_levels [add_tree $inst "clock_tree_[string map {\\ "" [ _ ] "" . _} [$inst getName]]"]
  lappend trunk_nets [output_net $inst]
}
foreach tap_net [dict keys $core_taps] {
  set tap [[$tap_net getFirstOutput] getInst]
  lappend tree_levels [add_tree $tap [string map {clock_core_ clock_tree_} [$tap getName]]]
}
foreach inst $unit_gates {
  set gate_net [output_net $inst]
  lappend tree_levels [add_tree $inst "clock_tree_[string map {\\ "" [ _ ] "" . _} [$inst getName]]"]
  lappend trunk_nets $gate_net
}
puts "buffer trees: [llength $tree_levels] with [tcl::mathfunc::max {*}$tree_levels] levels at most, [llength $tree_cells] buffers"

# The adc tap gets its tree here too when asked (adc_tree own), else the tree builder's. The register port's
# clock is always left to the tree builder.
set clock_tap_nets [list [[[$block findInst u_clk_test_mux.u_mux] findITerm X] getNet]]
if {[setting adc_tree builder] eq "own"} {
  lappend tree_levels [add_tree [[$adc_tap getFirstOutput] getInst] clock_tree_adc]
} else {
  lappend clock_tap_nets $adc_tap
}

# TREE SIZES
# Slews are read with propagated clocks on the placement estimate, at the worst corner loaded. A leaf grows
# first, and its driver is read again in the next round with the larger input.
global_connect
estimate_parasitics -placement
set_propagated_clock [all_clocks]
proc worst_load_slew {inst} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [[output_net $inst] getName]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}
for {set round 0} {$round < 6} {incr round} {
  set grown 0
  foreach inst $tree_cells {
    set masters [expr {[string match *_leaf_* [$inst getName]] ? $leaf_masters : $branch_masters}]
    set index [lsearch -exact $masters [$inst getMaster]]
    if {$index < 0 || $index == [llength $masters] - 1} continue
    if {[worst_load_slew $inst] <= $tree_slew_limit} continue
    $inst swapMaster [lindex $masters [expr {$index + 1}]]
    incr grown
  }
  puts "tree sizes round $round: $grown buffers grown"
  if {!$grown} break
}
set sizes {}
foreach inst $tree_cells { dict incr sizes [[$inst getMaster] getName] }
puts "tree buffers by size: $sizes"
set over 0
foreach inst $tree_cells {
  if {[worst_load_slew $inst] > $tree_slew_limit} { incr over }
}
puts "tree buffers over the slew limit of $tree_slew_limit ns: $over"
unset_propagated_clock [all_clocks]

# TREE TIMING
# The wires of a wide group set its arrival more than its depth does. Each round reads every register's clock
# arrival at the slow corner and, while a clock's latest register is later than its target, grows every tree
# buffer above a register within tree_window of that one. It also puts a buffer in front of each gate below
# another gate while its registers are more than gate_window ahead of the parent tree's latest register.
source [file dirname [info script]]/../clock_report.tcl
set tree_window [setting tree_window 0.08]
set tree_targets [setting tree_targets {clk_core 2.45 adc_clk 1.55}]
set gate_window [setting gate_window 0.15]
set delay_master [lindex $leaf_masters 1]
set tree_cell_names [lmap inst $tree_cells { $inst getName }]
set nested_names [lmap inst $nested_gates { $inst getName }]
set_propagated_clock [all_clocks]
for {set round 0} {$round < 5} {incr round} {
  estimate_parasitics -placement
  set latest {}
  set below {}
  set domain {}
  foreach clock {clk_core adc_clk} {
    dict set latest $clock 0.0
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "direction == input && is_clock"] {
      set arrival [clock_arrival $pin $clock]
      if {$arrival eq ""} continue
      dict set latest $clock [expr {max([dict get $latest $clock], $arrival)}]
      set net [[sta::sta_to_db_pin $pin] getNet]
      while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        set name [$inst getName]
        if {![dict exists $below $name] || [dict get $below $name] < $arrival} { dict set below $name $arrival }
        dict set domain $name $clock
        if {[string match clock_core_* $name] || [string match clock_adc_* $name]} break
        set input [$inst findITerm A]
        if {$input eq "NULL"} { set input [$inst findITerm CLK] }
        set net [$input getNet]
      }
    }
  }
  set grown 0
  foreach inst $tree_cells {
    set name [$inst getName]
    if {![dict exists $below $name]} continue
    set clock [dict get $domain $name]
    if {[dict get $latest $clock] <= [dict get $tree_targets $clock]} continue
    if {[dict get $below $name] < [dict get $latest $clock] - $tree_window} continue
    set masters [expr {[string match *_leaf_* $name] ? $leaf_masters : $branch_masters}]
    set index [lsearch -exact $masters [$inst getMaster]]
    if {$index < 0 || $index == [llength $masters] - 1} continue
    $inst swapMaster [lindex $masters [expr {$index + 1}]]
    incr grown
  }
  set delayed 0
  foreach inst $nested_gates {
    set parent [gate_driver $inst]
    if {![dict exists $below [$inst getName]]} continue
    set gap [expr {[dict get $below [$parent getName]] - [dict get $below [$inst getName]]}]
    if {$gap <= $gate_window} continue
    set clock_pin [$inst findITerm CLK]
    set input_net [$clock_pin getNet]
    lassign [cell_centre $inst] x y
    set net [add_buffer "clock_tree_gate_delay_[llength $tree_cells]" [expr {$x - 10}] $y $input_net $delay_master]
    lappend tree_cells [lindex $trunk_cells end]
    $clock_pin disconnect
    $clock_pin connect $net
    incr delayed
  }
  puts [format "tree timing round %d: latest %.3f ns (clk_core), %.3f ns (adc_clk), %d buffers grown, %d gates delayed" \
    $round [dict get $latest clk_core] [dict get $latest adc_clk] $grown $delayed]
  if {!$grown && !$delayed} break
}
set sizes {}
foreach inst $tree_cells { dict incr sizes [[$inst getMaster] getName] }
puts "tree buffers by size after timing: $sizes"
unset_propagated_clock [all_clocks]
