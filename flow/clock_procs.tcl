# TRUNK CELLS
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [ord::microns_to_dbu $um] }

# A fixed cell is released before it moves, because the rxfe4 floorplan fixes the core OCC under the clock
# pins until the tree is built. No cell that rxfe moves is fixed.
proc move_cell {inst x y} {
  if {[$inst isFixed]} { $inst setPlacementStatus PLACED }
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# One trunk buffer at (x, y), driven by a net; returns the net that it drives. The net must not share the
# buffer's name, or a SPEF reader takes the net's inner nodes for the buffer's pins.
proc add_buffer {name x y input_net {master ""}} {
  global block trunk_master trunk_cells trunk_nets
  if {$master eq ""} { set master $trunk_master }
  set inst [odb::dbInst_create $block $master $name]
  move_cell $inst $x $y
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  lappend trunk_cells $inst
  lappend trunk_nets $net
  return $net
}

# Buffers about every trunk_spacing along an L from (x0, y0) to (x1, y1), upright first unless told to go
# across first. The last one stands at (x1, y1) and its net is returned.
proc add_line {name x0 y0 x1 y1 input_net {first upright}} {
  global trunk_spacing
  set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
  set stages [expr {max(1, int(ceil($length / $trunk_spacing - 0.2)))}]
  set net $input_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / $stages}]
    if {$first eq "across"} {
      if {$along <= abs($x1 - $x0)} {
        set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
        set y $y0
      } else {
        set x $x1
        set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - abs($x1 - $x0))}]
      }
    } elseif {$along <= abs($y1 - $y0)} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - abs($y1 - $y0))}]
      set y $y1
    }
    set net [add_buffer ${name}_$stage $x $y $net]
  }
  return $net
}

proc sink_pins {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend sinks $iterm }
  }
  return $sinks
}

# Each sink pin moves to the nearest tap, given as a dict of tap net and location.
proc move_sinks {sinks taps} {
  foreach iterm $sinks {
    lassign [cell_centre [$iterm getInst]] x y
    set best ""
    set best_distance 1e12
    dict for {tap location} $taps {
      set distance [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]
      if {$distance < $best_distance} {
        set best $tap
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect $best
  }
}

# Sinks beyond the fanout limit move to new buffers, at most limit sinks each, taken in order of x and
# placed at their centroid. A net left with more than limit buffers is split again.
proc split_fanout {net limit name master} {
  set sinks [sink_pins $net]
  if {[llength $sinks] <= $limit} { return {} }
  set points [lmap iterm $sinks { list $iterm [lindex [cell_centre [$iterm getInst]] 0] }]
  set sinks [lmap point [lsort -real -index 1 $points] { lindex $point 0 }]
  set groups [expr {int(ceil([llength $sinks] / double($limit)))}]
  set size [expr {int(ceil([llength $sinks] / double($groups)))}]
  set buffers {}
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set inst [odb::dbInst_create [ord::get_db_block] $master ${name}_$group]
    move_cell $inst {*}[centroid [lmap iterm $members { $iterm getInst }]]
    [$inst findITerm A] connect $net
    set group_net [odb::dbNet_create [ord::get_db_block] ${name}_${group}_out]
    $group_net setSigType CLOCK
    [$inst findITerm X] connect $group_net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $group_net
    }
    lappend buffers $inst
  }
  return [concat $buffers [split_fanout $net $limit ${name}_up $master]]
}

proc sinks_of {net} {
  return [lmap iterm [sink_pins $net] { $iterm getInst }]
}

proc centroid {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [cell_centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

proc occ_cells {prefix} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$prefix." [$inst getName]] == 0} { lappend cells $inst }
  }
  return $cells
}

# OCC CONTROL BRANCHES
# Every sink of the port but its OCC's functional gate moves to a buffer at (x, y), split below the fanout
# limit.
proc add_control_branch {port name x y} {
  global block control_master trunk_cells trunk_nets
  set port_net [[$block findBTerm $port] getNet]
  set sinks {}
  foreach iterm [sink_pins $port_net] {
    if {![string match *.u_func_cg.u_cell [[$iterm getInst] getName]]} { lappend sinks $iterm }
  }
  set net [add_buffer $name $x $y $port_net $control_master]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  foreach inst [split_fanout $net 8 ${name}_leaf $control_master] {
    lappend trunk_cells $inst
    lappend trunk_nets [output_net $inst]
  }
}

# BRANCH BALANCE
# The trunk cell that starts the branch of a core clock pin, or nothing if the pin hangs elsewhere.
proc branch_root {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[regexp {^clock_core_(tap|gate_|half[01]_branch_)} [$inst getName]]} { return $inst }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Earliest and latest clk_core arrival over a branch's pins.
proc branch_span {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [clock_arrival $pin clk_core]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
