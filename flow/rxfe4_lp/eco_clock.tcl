# CLOCK TREES ON THE EXTRACTED WIRES
# Sourced by the func ECO round when a variant sets eco_clock_tree, with the routed database's extracted wires
# loaded and clock_arrival defined. The trees below the taps and gates were sized and balanced at the clock tree
# stage on the placement estimate. On the extracted wires of rxfe4-lp-route-1, 20 sg13g2_buf_2 leaves with long
# wires gave up to 0.507 ns of slew at the slow corner (304 ps at the typical one, limit 150 ps), and the same
# leaves held the latest core registers (2.632 ns against an earliest register at 1.965 ns). One trunk buffer
# drove ten branches. Here, in this order:
# - FANOUT: a buffer on a clock path whose net has more than eight loads hands its loads with the earliest
#   registers below them to a new buffer of its own size beside it, so that it keeps eight.
# - SLEW: every buffer on a register's or SRAM's clock path grows one drive while the slew at any of its loads
#   at the slow corner is over eco_clock_slew. On these wires the typical corner's slew was 0.60 times the slow
#   one's, so 0.22 ns there is about 0.13 ns at the typical corner.
# - NESTED GATES: a unit gate below another gate whose registers are among the latest moves ahead of the delay
#   buffer that the clock tree stage put in front of it.
# - LATENESS: while the latest core register is later than eco_clock_target, every leaf buffer above a
#   register within eco_clock_window of it grows one drive, as long as that makes the latest register earlier.
# Trunk and tree cells are dont_touch. A rewiring lifts that for its cell and net and sets it again; a grown
# or new buffer stays free of it, so that the round's legalization can move it.
set clock_slew_limit [setting eco_clock_slew 0.22]
set clock_target [setting eco_clock_target 2.35]
set clock_window [setting eco_clock_window 0.08]
set clock_drives {1 2 4 8 16}

# The buffers on the clock paths of the registers and SRAMs of clk_core and adc_clk, each with the latest
# register arrival below it and its clock, and the latest core register outside the OCC.
proc clock_path_buffers {} {
  set below {}
  set domain {}
  set latest 0.0
  foreach clock {clk_core adc_clk} {
    set pins [get_pins -of_objects [all_registers -clock $clock] -filter "direction == input && is_clock"]
    if {$clock eq "clk_core"} {
      set pins [concat $pins [get_pins -quiet -hierarchical {*.u_ram/A_CLK *.u_ram/B_CLK *.u_ram/CLK}]]
    }
    foreach pin $pins {
      set name [get_full_name $pin]
      if {[string match u_occ_* $name]} continue
      set arrival [clock_arrival $pin $clock]
      if {$arrival eq ""} continue
      if {$clock eq "clk_core" && ![string match *.u_ram/* $name]} { set latest [expr {max($latest, $arrival)}] }
      set net [[sta::sta_to_db_pin $pin] getNet]
      while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        # Through a unit gate to the buffers above it.
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && ![string match u_occ_* [$inst getName]]} {
          set net [[$inst findITerm CLK] getNet]
          continue
        }
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
        set inst_name [$inst getName]
        if {![dict exists $below $inst_name] || [dict get $below $inst_name] < $arrival} {
          dict set below $inst_name $arrival
        }
        dict set domain $inst_name $clock
        set net [[$inst findITerm A] getNet]
      }
    }
  }
  return [list $below $domain $latest]
}

proc load_slew {inst} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [[[$inst findITerm X] getNet] getName]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# The next drive of a buffer, or "" at the largest.
proc next_buffer {inst} {
  global clock_drives
  if {![regexp {^sg13g2_buf_([0-9]+)$} [[$inst getMaster] getName] -> drive]} { return "" }
  set index [lsearch -exact $clock_drives $drive]
  if {$index < 0 || $index == [llength $clock_drives] - 1} { return "" }
  return [[ord::get_db] findMaster sg13g2_buf_[lindex $clock_drives [expr {$index + 1}]]]
}

# A grown buffer is placed again as a movable cell without dont_touch: the clock tree stage left the tree's
# buffers FIRM, which the detailed placer does not move, so the wider cells overlapped their neighbours
# (DPL-0033), and global_connect skips dont_touch cells. Timing repair does not resize or buffer clock nets.
proc grow_buffer {inst} {
  set master [next_buffer $inst]
  if {$master eq ""} { return 0 }
  $inst setDoNotTouch 0
  $inst swapMaster $master
  if {[$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
  return 1
}

lassign [clock_path_buffers] below domain latest
puts [format "clock trees before: %d buffers on register clock paths, latest core register %.3f ns" [dict size $below] $latest]

# FANOUT
set split_count 0
foreach inst_name [dict keys $below] {
  set inst [$block findInst $inst_name]
  set net [[$inst findITerm X] getNet]
  # Antenna diodes count as capacitance and not as fanout.
  set loads {}
  foreach iterm [sink_pins $net] {
    if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} { lappend loads $iterm }
  }
  if {[llength $loads] <= 8} continue
  set ranked {}
  foreach iterm $loads {
    set load_name [[$iterm getInst] getName]
    lappend ranked [list $iterm [expr {[dict exists $below $load_name] ? [dict get $below $load_name] : 0.0}]]
  }
  set moved [lrange [lsort -real -index 1 $ranked] 0 [expr {[llength $loads] - 8}]]
  lassign [cell_centre $inst] x y
  set split [odb::dbInst_create $block [$inst getMaster] eco_clock_split_$split_count]
  move_cell $split [expr {$x + 10}] $y
  set split_net [odb::dbNet_create $block eco_clock_split_${split_count}_out]
  $split_net setSigType CLOCK
  set locked [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach point $moved {
    set iterm [lindex $point 0]
    set load [$iterm getInst]
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $split_net
    $load setDoNotTouch $held
  }
  [$split findITerm A] connect $net
  [$split findITerm X] connect $split_net
  $net setDoNotTouch $locked
  puts "clock fanout: $inst_name drove [llength $loads] loads, [llength $moved] moved to eco_clock_split_$split_count"
  incr split_count
}

# SLEW
set slew_grown 0
for {set round 0} {$round < 6} {incr round} {
  set grown 0
  foreach inst_name [dict keys $below] {
    set inst [$block findInst $inst_name]
    if {[load_slew $inst] <= $clock_slew_limit} continue
    incr grown [grow_buffer $inst]
  }
  puts "clock slew round $round: $grown buffers grown"
  incr slew_grown $grown
  if {!$grown} break
}
set over 0
foreach inst_name [dict keys $below] {
  if {[load_slew [$block findInst $inst_name]] > $clock_slew_limit} { incr over }
}
puts "clock buffers still over $clock_slew_limit ns of slew: $over"

# NESTED GATES
# At the clock tree stage a gate below another gate got a delay buffer in front of it while its registers were
# ahead of the parent tree's latest register on the placement estimate. Where such a gate's registers are now
# within eco_clock_window of the latest core register, its clock pin moves back to the buffer's input net, as
# long as that brings the latest register 5 ps earlier; otherwise the round is undone. The buffer is left
# without loads and is removed at the start of the next round, in a session of its own, as the route stage
# removes the clock tree stage's unloaded buffers.
set bypassed 0
for {set round 0} {$round < 3} {incr round} {
  lassign [clock_path_buffers] below domain latest
  if {$latest <= $clock_target} break
  set moves {}
  dict for {inst_name arrival} $below {
    if {![string match clock_tree_gate_delay_* $inst_name] || $arrival < $latest - $clock_window} continue
    set delay [$block findInst $inst_name]
    set output [[$delay findITerm X] getNet]
    set input [[$delay findITerm A] getNet]
    foreach iterm [sink_pins $output] {
      set gate [$iterm getInst]
      if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
      set held [$gate isDoNotTouch]
      $gate setDoNotTouch 0
      foreach net [list $output $input] { $net setDoNotTouch 0 }
      $iterm disconnect
      $iterm connect $input
      $gate setDoNotTouch $held
      lappend moves $iterm $output $input
    }
  }
  if {![llength $moves]} break
  set before_round $latest
  lassign [clock_path_buffers] below domain latest
  puts [format "nested gates round %d: latest core register %.3f to %.3f ns, %d gates moved ahead of their delay" \
    $round $before_round $latest [expr {[llength $moves] / 3}]]
  if {$latest > $before_round - 0.005} {
    foreach {iterm output input} $moves {
      set gate [$iterm getInst]
      set held [$gate isDoNotTouch]
      $gate setDoNotTouch 0
      $iterm disconnect
      $iterm connect $output
      $gate setDoNotTouch $held
      foreach net [list $output $input] { $net setDoNotTouch 1 }
    }
    puts "nested gates round $round undone"
    break
  }
  incr bypassed [expr {[llength $moves] / 3}]
  foreach {iterm output input} $moves { foreach net [list $output $input] { $net setDoNotTouch 1 } }
}

# LATENESS
# Only leaves grow here, since a larger buffer higher up loads a unit's clock gate: growing every buffer
# within the window made the latest register later on these wires (2.352 to 2.446 ns). A round that does not
# bring the latest register 5 ps earlier is undone, and the growth stops.
set late_grown 0
for {set round 0} {$round < 4} {incr round} {
  lassign [clock_path_buffers] below domain latest
  if {$latest <= $clock_target} break
  set changes {}
  dict for {inst_name arrival} $below {
    if {[dict get $domain $inst_name] ne "clk_core" || $arrival < $latest - $clock_window} continue
    set inst [$block findInst $inst_name]
    set leaf 1
    foreach iterm [sink_pins [[$inst findITerm X] getNet]] {
      set load [$iterm getInst]
      if {[dict exists $below [$load getName]] || [[$load getMaster] getName] eq "sg13g2_slgcp_1"} { set leaf 0 }
    }
    set master [$inst getMaster]
    if {$leaf && [grow_buffer $inst]} { lappend changes $inst $master }
  }
  set before_round $latest
  lassign [clock_path_buffers] below domain latest
  puts [format "clock lateness round %d: latest core register %.3f to %.3f ns, %d leaves grown" $round \
    $before_round $latest [expr {[llength $changes] / 2}]]
  if {$latest > $before_round - 0.005} {
    foreach {inst master} $changes { $inst swapMaster $master }
    puts "clock lateness round $round undone"
    break
  }
  incr late_grown [expr {[llength $changes] / 2}]
}
lassign [clock_path_buffers] below domain latest
puts [format "clock trees after: %d split, %d grown for slew, %d nested gates ahead of their delay, %d grown for lateness, latest core register %.3f ns" \
  $split_count $slew_grown $bypassed $late_grown $latest]
