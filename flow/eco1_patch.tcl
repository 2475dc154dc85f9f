source [file dirname [info script]]/load.tcl
package require json
set eco_dir $::env(ECO_BUILD)
set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco1"}]
set cones_file [expr {[info exists ::env(ECO_CONES)] ? $::env(ECO_CONES) : "$eco_dir/cones.json"}]
load_stage [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "final"}]
set block [ord::get_db_block]
set db [ord::get_db]

set file [open $cones_file]
set cones [json::json2dict [read $file]]
close $file
if {[dict get $cones status] ne "pass"} { error "$cones_file did not pass: [dict get $cones failures]" }

# CELLS BEFORE
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}

proc db_name {name} { string map {[ \\[ ] \\]} $name }

# Every net whose pin set changes is noted with how, so that the router gets exactly those. Whether it has
# wiring on a held layer is noted at the first touch, before the sweep or the wire step takes the wiring.
set touched {}
set touched_held {}
set held_layers {Metal5 TopVia1 TopMetal1 TopMetal2}
proc held_wiring {net} {
  global held_layers
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      foreach layer $layers {
        if {$layer in $held_layers} { return 1 }
      }
    }
  }
  return 0
}

proc touch {net kind} {
  global touched touched_held
  set name [$net getName]
  if {![dict exists $touched $name] && [held_wiring $net]} { dict set touched_held $name 1 }
  if {![dict exists $touched $name] || $kind ni [dict get $touched $name]} { dict lappend touched $name $kind }
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# LEAVES
# Register and macro outputs are taken at the pin itself, ahead of any repair buffer. A port is taken
# after its input buffer, which alone sits on the port net.
set leaf_nets {}
set constants {}
dict for {leaf info} [dict get $cones leaves] {
  switch [dict get $info kind] {
    register - clock_gate - macro {
      set instance [expr {[dict exists $info old_instance] ? [dict get $info old_instance] : [dict get $info instance]}]
      set inst [$block findInst [db_name $instance]]
      if {$inst eq "NULL"} { error "leaf $leaf: no instance $instance" }
      set iterm [$inst findITerm [dict get $info pin]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "leaf $leaf: no net on [dict get $info pin]" }
      dict set leaf_nets $leaf [$iterm getNet]
    }
    port {
      set bterm [$block findBTerm [dict get $info port]]
      if {$bterm eq "NULL"} { set bterm [$block findBTerm [db_name [dict get $info port]]] }
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "leaf $leaf: no port net" }
      set net [$bterm getNet]
      set port_loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[llength $port_loads] == 1 && [string match sg13g2_buf_* [[[lindex $port_loads 0] getInst] getMaster] getName]]} {
        set net [[[lindex $port_loads 0] getInst] findITerm X]
        set net [$net getNet]
      }
      dict set leaf_nets $leaf $net
    }
    net {
      if {[dict exists $info port]} {
        set bterm [$block findBTerm [dict get $info port]]
        if {$bterm eq "NULL"} { set bterm [$block findBTerm [db_name [dict get $info port]]] }
        if {$bterm eq "NULL"} { error "leaf $leaf: no port [dict get $info port]" }
        set net [$bterm getNet]
      } else {
        set inst [$block findInst [db_name [dict get $info instance]]]
        if {$inst eq "NULL"} { error "leaf $leaf: no instance [dict get $info instance]" }
        set net [[$inst findITerm [dict get $info pin]] getNet]
      }
      if {$net eq "NULL" || [$net getName] ne [db_name [dict get $info net]]} {
        error "leaf $leaf: the net on its driver is not [dict get $info net]"
      }
      dict set leaf_nets $leaf $net
    }
    constant {
      dict set constants $leaf [dict get $info value]
    }
    default { error "leaf $leaf of kind [dict get $info kind] has no net in the database" }
  }
}

# NEW CELLS
# Each constant pin gets its own tie cell, as in the release database.
set new_insts {}
set is_new {}
set new_nets {}
set tie_count 0
proc cone_net {name} {
  global leaf_nets new_nets block prefix constants tie_count new_insts is_new db
  if {[dict exists $leaf_nets $name]} { return [dict get $leaf_nets $name] }
  if {[dict exists $constants $name]} {
    set master [expr {[dict get $constants $name] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set tie [odb::dbInst_create $block [$db findMaster $master] ${prefix}_tie_$tie_count]
    set net [odb::dbNet_create $block ${prefix}_tie_${tie_count}_net]
    [$tie findITerm [expr {[dict get $constants $name] ? "L_HI" : "L_LO"}]] connect $net
    lappend new_insts $tie
    dict set is_new $tie 1
    dict set new_nets [$net getName] $net
    incr tie_count
    return $net
  }
  set db_net [db_name ${prefix}_$name]
  if {![dict exists $new_nets $db_net]} {
    set net [odb::dbNet_create $block $db_net]
    if {$net eq "NULL"} { error "net $db_net exists already" }
    dict set new_nets $db_net $net
  }
  return [dict get $new_nets $db_net]
}

dict for {name cell} [dict get $cones cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} { error "no master [dict get $cell master]" }
  set inst [odb::dbInst_create $block $master [db_name ${prefix}_$name]]
  if {$inst eq "NULL"} { error "instance ${prefix}_$name exists already" }
  lappend new_insts $inst
  dict set is_new $inst 1
  dict for {pin net_name} [dict get $cell pins] {
    set net [cone_net $net_name]
    if {[dict exists $leaf_nets $net_name]} { touch $net gained }
    [$inst findITerm $pin] connect $net
  }
}

# CHANGED PINS
set sink_iterms {}
foreach register [dict get $cones changed] {
  set instance [expr {[dict exists $register old_instance] ? [dict get $register old_instance] : [dict get $register name]}]
  set inst [$block findInst [db_name $instance]]
  if {$inst eq "NULL"} { error "changed register $instance is not in the database" }
  dict for {pin data} [dict get $register pins] {
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    set net [cone_net [dict get $data net]]
    if {$old_net ne "NULL"} {
      if {$old_net eq $net} continue
      $iterm disconnect
      touch $old_net lost_load
    }
    $iterm connect $net
    if {[dict exists $leaf_nets [dict get $data net]]} { touch $net gained }
    lappend sink_iterms $iterm
  }
}

# REWIRED PINS
# A kept release gate takes its new inputs in place.
set rewired [expr {[dict exists $cones rewired] ? [dict get $cones rewired] : {}}]
foreach rewire $rewired {
  set inst [$block findInst [db_name [dict get $rewire instance]]]
  if {$inst eq "NULL"} { error "rewired gate [dict get $rewire instance] is not in the database" }
  set iterm [$inst findITerm [dict get $rewire pin]]
  set old_net [$iterm getNet]
  set net [cone_net [dict get $rewire net]]
  if {$old_net eq $net} continue
  if {$old_net ne "NULL"} {
    $iterm disconnect
    touch $old_net lost_load
  }
  $iterm connect $net
  if {[dict exists $leaf_nets [dict get $rewire net]]} { touch $net gained }
  lappend sink_iterms $iterm
}
puts "rewired pins: [llength $rewired]"
dict for {name net} $new_nets { dict set touched $name new }

# SWEEP
# A cell goes once nothing reads its outputs, and its drivers are looked at again. Registers, latches,
# clock gates, macros, the clock tree, port buffers and physical cells stay even when unread.
proc keep_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} { return 1 }
  if {[$inst isDoNotTouch]} { return 1 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getBTerms]]} { return 1 }
  }
  if {[regexp {^sg13g2_(s?df|dl[lh]|s?lgcp|antenna|decap|fill|tap)} [$master getName]]} { return 1 }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

set swept {}
set queue {}
dict for {name kinds} $touched {
  if {"lost_load" in $kinds} {
    set driver [[$block findNet $name] getFirstOutput]
    if {$driver ne "NULL"} { lappend queue [[$driver getInst] getName] }
  }
}
# The queue holds names, because an instance met twice may have been destroyed in between.
while {[llength $queue]} {
  set inst [$block findInst [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$inst eq "NULL" || [keep_cell $inst]} continue
  set read 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]]} { set read 1 }
  }
  if {$read} continue
  lappend swept [list [$inst getName] [[$inst getMaster] getName] [[$inst getMaster] getWidth]]
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs $net
    } else {
      touch $net lost_load
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [$driver getInst] ne $inst} { lappend queue [[$driver getInst] getName] }
    }
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      set name [$net getName]
      if {[dict exists $touched $name] && "new" in [dict get $touched $name]} {
        dict unset touched $name
      } else {
        touch $net lost_driver
      }
      odb::dbNet_destroy $net
    } else {
      touch $net lost_driver
    }
  }
}

puts "swept cells: [llength $swept]"
set file [open $eco_dir/swept_cells.txt w]
foreach cell $swept { puts $file [join [lrange $cell 0 1]] }
close $file

# ROWS
# Cells and fillers a row, sorted by x. A free span left over after a filler is cut stays in the list
# with no instance.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_x0 [lindex [[lindex [$block getRows] 0] getOrigin] 0]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_orient {}
foreach row [$block getRows] { dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient] }
set row_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new $inst] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  if {[$box getDY] != $row_height} continue
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] [expr {[[$inst getMaster] isFiller] ? $inst : "cell"}]]
}
dict for {y spans} $row_cells { dict set row_cells $y [lsort -integer -index 0 $spans] }

# TARGETS
# Each new cell moves to the mean of the pins it connects to, the old ones fixed, until the positions
# settle. The old pins are the leaf drivers and the changed register pins.
set fixed {}
set neighbours {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $inst} continue
      if {[dict exists $is_new $owner]} {
        dict lappend neighbours $inst $owner
      } elseif {[$other isOutputSignal] || [lsearch -exact $sink_iterms $other] >= 0} {
        dict lappend fixed $inst [pin_centre $other]
      }
    }
  }
}
set points {}
foreach inst $new_insts { lappend points {*}[expr {[dict exists $fixed $inst] ? [dict get $fixed $inst] : {}}] }
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }
set mean_x [mean [lmap point $points {lindex $point 0}]]
set mean_y [mean [lmap point $points {lindex $point 1}]]
set target {}
foreach inst $new_insts { dict set target $inst [list $mean_x $mean_y] }
for {set pass 0} {$pass < 60} {incr pass} {
  set next {}
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach point [expr {[dict exists $fixed $inst] ? [dict get $fixed $inst] : {}}] {
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
    foreach owner [expr {[dict exists $neighbours $inst] ? [dict get $neighbours $inst] : {}}] {
      lassign [dict get $target $owner] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs]} {
      dict set next $inst [list [mean $xs] [mean $ys]]
    } else {
      dict set next $inst [dict get $target $inst]
    }
  }
  set target $next
}

# NETS ROUND A MACRO
# No touched wire can cross a macro, so a new net whose driver and a load face each other across one goes round
# it, far beyond the estimate that the repair below times. On rxfe4-lp's database with the memory input diodes,
# ECO 2's nor4 north of the rank memory drove an and4 south of it through 620 um of wire, 2.72 ns of slew against
# 2.507 ns. A level can have the new driver of such a net grow to drive 4, or 2 where its kind has no drive 4
# (eco_patch_round_macros).
# A target inside a macro counts on the side of its nearer edge, where the placement below puts the cell.
proc macro_side {value low high} {
  if {$value <= $low} { return -1 }
  if {$value >= $high} { return 1 }
  return [expr {$value - $low < $high - $value ? -1 : 1}]
}
proc facing_across {box a b} {
  lassign $a ax ay
  lassign $b bx by
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  set within_x [expr {$x0 < $ax && $ax < $x1 && $x0 < $bx && $bx < $x1}]
  set within_y [expr {$y0 < $ay && $ay < $y1 && $y0 < $by && $by < $y1}]
  if {$within_x && [macro_side $ay $y0 $y1] != [macro_side $by $y0 $y1]} { return 1 }
  if {$within_y && [macro_side $ax $x0 $x1] != [macro_side $bx $x0 $x1]} { return 1 }
  return 0
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
if {[setting eco_patch_round_macros 0]} {
  set grown 0
  foreach inst $new_insts {
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} [[$inst getMaster] getName] -> kind drive]} continue
    set position [dict get $target $inst]
    set faces 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach other [[$iterm getNet] getITerms] {
        if {$other eq $iterm || ![$other isInputSignal]} continue
        set owner [$other getInst]
        set load [expr {[dict exists $is_new $owner] ? [dict get $target $owner] : [pin_centre $other]}]
        foreach box $macro_boxes {
          if {[facing_across $box $position $load]} { set faces 1 }
        }
      }
    }
    if {!$faces} continue
    foreach larger {4 2} {
      set master [$db findMaster ${kind}_$larger]
      if {$larger > $drive && $master ne "NULL"} {
        puts "[$inst getName]: ${kind}_$drive to ${kind}_$larger, its net goes round a macro"
        $inst swapMaster $master
        incr grown
        break
      }
    }
  }
  puts "new drivers grown for nets round a macro: $grown"
}

# FILLERS OUT
# A new cell takes the nearest run of fillers or free sites wide enough for it and clear of other wiring,
# within twenty rows of its target. Only the fillers under the cell are removed; the rest of a cut filler becomes free space.
proc free_runs {spans width} {
  set runs {}
  set start ""
  set end ""
  foreach span [concat $spans [list {-1 -1 cell}]] {
    lassign $span x0 x1 owner
    if {$owner ne "cell" && $start ne "" && $x0 == $end} {
      set end $x1
      continue
    }
    if {$start ne "" && $end - $start >= $width} { lappend runs [list $start $end] }
    if {$owner eq "cell"} {
      set start ""
    } else {
      set start $x0
      set end $x1
    }
  }
  return $runs
}

# ROUTING ABOVE THE ROWS
# The wiring of untouched nets stays where it is, and a new cell under a Metal1 or Metal2 wire of another net
# cannot reach its pins: the first patch left 95 shorts on Metal2 at new cells. So each row keeps the x spans
# that such wires cover, and a spot is taken only where none crosses the cell.
set pin_layers {Metal1 Via1 Metal2}
set xs [lmap point [dict values $target] {ord::microns_to_dbu [lindex $point 0]}]
set ys [lmap point [dict values $target] {ord::microns_to_dbu [lindex $point 1]}]
set reach [expr {30 * $row_height}]
set area_x0 [expr {[tcl::mathfunc::min {*}$xs] - $reach}]
set area_x1 [expr {[tcl::mathfunc::max {*}$xs] + $reach}]
set area_y0 [expr {[tcl::mathfunc::min {*}$ys] - $reach}]
set area_y1 [expr {[tcl::mathfunc::max {*}$ys] + $reach}]
set covered {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} continue
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        if {[[$via getBottomLayer] getName] ni $pin_layers} continue
      } elseif {[[$shape getTechLayer] getName] ni $pin_layers} {
        continue
      }
      if {[$shape xMax] < $area_x0 || [$shape xMin] > $area_x1 || [$shape yMax] < $area_y0 || [$shape yMin] > $area_y1} continue
      foreach row_y [dict keys $row_cells] {
        if {$row_y + $row_height <= [$shape yMin] || $row_y >= [$shape yMax]} continue
        dict lappend covered $row_y [list [$shape xMin] [$shape xMax]]
      }
    }
  }
}

dict for {row_y spans} $covered {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
    } else {
      lappend merged [list $x0 $x1]
    }
  }
  dict set covered $row_y $merged
}

# Free runs of a row less the spans that wiring covers, both sorted by x.
proc clear_runs {row_y runs} {
  global covered
  set spans [expr {[dict exists $covered $row_y] ? [dict get $covered $row_y] : {}}]
  set clear {}
  set index 0
  foreach run $runs {
    lassign $run start end
    while {$index < [llength $spans] && [lindex $spans $index 1] <= $start} { incr index }
    set from $start
    set next $index
    while {$next < [llength $spans] && [lindex $spans $next 0] < $end} {
      lassign [lindex $spans $next] x0 x1
      if {$x0 > $from} { lappend clear [list $from $x0] }
      set from [expr {max($from, $x1)}]
      incr next
    }
    if {$from < $end} { lappend clear [list $from $end] }
  }
  return $clear
}

set removed_fillers {}
proc place_cells {insts} {
  global target row_cells row_height row_x0 site_width row_orient removed_fillers
  foreach inst $insts { place_cell $inst }
}

proc place_cell {inst} {
  global target row_cells row_height row_x0 site_width row_orient removed_fillers
  set width [[$inst getMaster] getWidth]
  lassign [dict get $target $inst] x y
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  set best ""
  foreach row_y [dict keys $row_cells] {
    set dy [expr {abs($row_y + $row_height / 2 - $y)}]
    if {$dy > 20 * $row_height} continue
    foreach run [clear_runs $row_y [free_runs [dict get $row_cells $row_y] $width]] {
      lassign $run start end
      set start [expr {$row_x0 + (($start - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
      if {$end - $start < $width} continue
      set left [expr {max($start, min($end - $width, $x - $width / 2))}]
      set left [expr {$start + (($left - $start) / $site_width) * $site_width}]
      set cost [expr {abs($left + $width / 2 - $x) + $dy}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $row_y $left] }
    }
  }
  if {$best eq ""} { error "no room for [$inst getName] near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]" }
  lassign $best cost row_y left
  set right [expr {$left + $width}]
  set kept {}
  foreach span [dict get $row_cells $row_y] {
    lassign $span x0 x1 owner
    if {$x1 <= $left || $x0 >= $right} {
      lappend kept $span
      continue
    }
    if {$owner eq "cell"} { error "[$inst getName] would overlap a cell at $x0" }
    if {$owner ne ""} {
      lappend removed_fillers [list [$owner getName] [[$owner getMaster] getName] [[$owner getMaster] getWidth]]
      odb::dbInst_destroy $owner
    }
    if {$x0 < $left} { lappend kept [list $x0 $left ""] }
    if {$x1 > $right} { lappend kept [list $right $x1 ""] }
  }
  lappend kept [list $left $right cell]
  dict set row_cells $row_y [lsort -integer -index 0 $kept]
  $inst setOrient [dict get $row_orient $row_y]
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
}

place_cells $new_insts

# TIMING REPAIR
# The copied gates keep their synthesis sizes, and the first routed patch missed setup by 1.80 ns behind them
# (a minimum-size gate driving 21 loads). The placed patch is therefore repaired with new buffers and delay
# cells alone: every other cell is don't-use, so no cell is resized, and the nets that the patch leaves alone
# are don't-touch. Untouched nets keep their signed-off parasitics from the release extraction, and the rest
# are estimated from placement.
set untouchable {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $touched [$net getName]]} continue
  $net setDoNotTouch 1
  lappend untouchable $net
}

# The release SPEF without the touched nets, whose pins changed.
set spef_nets {}
foreach corner {slow fast} {
  set file [open $build_dir/final_$corner.spef]
  set text [read $file]
  close $file
  set start [string first "*D_NET" $text]
  set names {}
  foreach {all index name} [regexp -all -inline -line {^(\*\d+) (\S+)$} [string range $text 0 $start]] {
    dict set names $index $name
  }
  set sections [split [string map {"\n*D_NET " "\x01*D_NET "} [string range $text $start end]] \x01]
  set kept [list [string range $text 0 $start-1]]
  set dropped 0
  foreach section $sections {
    if {[regexp {^\*D_NET (\S+)} $section -> index] && [dict exists $names $index]
        && [dict exists $touched [dict get $names $index]]} {
      incr dropped
      continue
    }
    lappend kept $section
  }
  set file [open $eco_dir/release_untouched_$corner.spef w]
  puts -nonewline $file [join $kept \n]
  close $file
  puts "release $corner parasitics: $dropped touched nets left out"
}

set ::clock_tree_built 1
set_dont_use [get_lib_cells */*]
unset_dont_use [get_lib_cells {*/sg13g2_buf_* */sg13g2_dlygate*}]
set insts_before_repair {}
foreach inst [$block getInsts] { dict set insts_before_repair [$inst getName] 1 }
# Shift is left out here: its constraints cannot be read over func's in one session (a port's input delay with a
# reference pin cannot be replaced), and its hold is checked on the routed patch.
# An old buffer or delay cell on a touched net can still be resized. It gets its master back and is made
# don't-touch, and the repair runs again.
set old_masters {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new $inst]} { dict set old_masters [$inst getName] [[$inst getMaster] getName] }
}
foreach mode {func capture} {
  read_constraints [file dirname [info script]]/../constraints/$mode.sdc
  estimate_parasitics -placement
  foreach corner {slow fast} { read_spef -corner $corner $eco_dir/release_untouched_$corner.spef }
  puts "$mode before repair"
  report_worst_slack -max
  report_worst_slack -min
  for {set round 0} {$round < 3} {incr round} {
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin 0.15 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    repair_timing -hold -hold_margin 0.1 -skip_pin_swap -skip_gate_cloning
    set reverted 0
    dict for {name master} $old_masters {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] getName] eq $master} continue
      $inst swapMaster [$db findMaster $master]
      $inst setDoNotTouch 1
      lappend untouchable $inst
      incr reverted
      puts "$mode: $name kept as $master"
    }
    if {!$reverted} break
  }
  if {$reverted} { error "$mode repair still resizes old cells" }
  puts "$mode after repair"
  report_worst_slack -max
  report_worst_slack -min
}
foreach object $untouchable { $object setDoNotTouch 0 }
unset_dont_use [get_lib_cells */*]
prepare_design

# Cells that the repair added join the patch under its prefix, at the place the repair gave them.
set repair_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $insts_before_repair [$inst getName]]} continue
  $inst rename ${prefix}_repair_[llength $repair_insts]
  lappend repair_insts $inst
  lappend new_insts $inst
  dict set is_new $inst 1
  set box [$inst getBBox]
  dict set target $inst [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { touch $net [expr {[dict exists $touched [$net getName]] ? "gained" : "new"}] }
  }
}
puts "repair cells added: [llength $repair_insts]"

place_cells $repair_insts

# ANTENNA DIODES
# The touched nets are routed on Metal2 to Metal4 alone, so a long one can break the cumulative antenna ratio
# at its gates (the first routed patch had 213 against 200 on the rx_valid D net, 190 um from its driver).
# A load more than 150 um from its driver gets a diode beside it. Nets with held wiring keep their release
# route up to Metal5 and are left out: a diode beside their kept via stacks stopped the router short of them.
# Where a level asks for it (eco_patch_round_macros), a load that faces its driver across a macro gets one too.
set round_macros [setting eco_patch_round_macros 0]
set diode_insts {}
dict for {name kinds} $touched {
  if {("new" ni $kinds && "gained" ni $kinds) || [dict exists $touched_held $name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [pin_centre $driver] driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
    lassign [pin_centre $iterm] x y
    set across 0
    if {$round_macros} {
      foreach box $macro_boxes {
        if {[facing_across $box [list $driver_x $driver_y] [list $x $y]]} { set across 1 }
      }
    }
    if {abs($x - $driver_x) + abs($y - $driver_y) <= 150.0 && !$across} continue
    set diode [odb::dbInst_create $block [$db findMaster sg13g2_antennanp] ${prefix}_diode_[llength $diode_insts]]
    [$diode findITerm A] connect $net
    lappend diode_insts $diode
    lappend new_insts $diode
    dict set is_new $diode 1
    dict set target $diode [list $x $y]
  }
}
place_cells $diode_insts
puts "antenna diodes added: [llength $diode_insts]"
puts "fillers removed: [llength $removed_fillers]"
set file [open $eco_dir/removed_fillers.txt w]
foreach filler $removed_fillers { puts $file [join [lrange $filler 0 1]] }
close $file

# LEGALIZATION
# Every old cell is locked, so only the new ones can move. Each goes back to its own status after.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach entry $locked { [lindex $entry 0] setPlacementStatus [lindex $entry 1] }

# FILL
# The new fillers must cover exactly the swept cells and what the new cells left of the removed fillers,
# or they went elsewhere.
filler_placement -prefix ${prefix}_FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# SUPPLY PINS
# A database read back from DEF, as an earlier ECO's is, has lost the grid's connection rules, so the new
# cells would be left off the rails. They are set again as the grid stage sets them.
if {![llength [$block getGlobalConnects]]} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  puts "supply connection rules set again"
}
global_connect
check_placement -verbose
set freed [tcl::mathop::+ 0 {*}[lmap entry [concat $removed_fillers $swept] { lindex $entry 2 }]]
set used [tcl::mathop::+ 0 {*}[lmap inst $new_insts { [$inst getMaster] getWidth }]]
set refilled 0
set new_fillers 0
foreach inst [$block getInsts] {
  if {[string match ${prefix}_FILLER_* [$inst getName]]} {
    incr refilled [[$inst getMaster] getWidth]
    incr new_fillers
  }
}
puts [format "width: %.2f um of fillers and swept cells removed, %.2f um of new cells, %.2f um refilled by %d fillers"   [ord::dbu_to_microns $freed] [ord::dbu_to_microns $used] [ord::dbu_to_microns $refilled] $new_fillers]
if {$freed - $used != $refilled} { error "new fillers do not match the gaps the new cells left" }

# WIRES
# Nets whose pin set changed lose their wires and guides, so that routing takes them up again. The
# removed nets took theirs with them.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  $net clearGuides
}
set file [open $eco_dir/touched_nets.txt w]
dict for {name kinds} $touched { puts $file "$name [join $kinds ,]" }
close $file
set file [open $eco_dir/touched_held_nets.txt w]
set held_kinds {}
dict for {name flag} $touched_held {
  if {![dict exists $touched $name]} continue
  set kinds [dict get $touched $name]
  puts $file "$name [join $kinds ,]"
  foreach kind $kinds { dict incr held_kinds $kind }
}
close $file
puts "touched nets with held wiring: [dict size $touched_held] ($held_kinds)"
set kind_counts {}
dict for {name kinds} $touched {
  foreach kind $kinds { dict incr kind_counts $kind }
}
puts "touched nets: [dict size $touched] ($kind_counts)"

# CELLS AFTER
set added 0
set removed 0
set resized 0
set moved 0
set status 0
set after {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set after $name 1
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] master x y orient placement
  if {[[$inst getMaster] getName] ne $master} { incr resized }
  if {[$inst getPlacementStatus] ne $placement} { incr status }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { incr moved }
}
dict for {name state} $before {
  if {![dict exists $after $name]} { incr removed }
}
puts "cells added $added, removed $removed, resized $resized, moved $moved, placement status changed $status"
if {$removed != [llength $swept] + [llength $removed_fillers]} {
  error "$removed cells removed, but [llength $swept] swept and [llength $removed_fillers] fillers taken out"
}
if {$resized || $moved || $status} { error "old cells were resized, moved or changed status" }

# NEW CELLS AND NETS
set file [open $eco_dir/patch_cells.txt w]
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts $file [format "%-28s %-18s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $file
set xs [lmap inst $new_insts { ord::dbu_to_microns [lindex [$inst getLocation] 0] }]
set ys [lmap inst $new_insts { ord::dbu_to_microns [lindex [$inst getLocation] 1] }]
puts [format "new cells between x %.1f-%.1f um, y %.1f-%.1f um (each in %s)" [tcl::mathfunc::min {*}$xs] \
  [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] $eco_dir/patch_cells.txt]

set lengths {}
dict for {name kinds} $touched {
  if {"new" ni $kinds && "gained" ni $kinds} continue
  set net [$block findNet $name]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [ord::dbu_to_microns [$box xMin]]
    lappend ys [ord::dbu_to_microns [$box yMin]]
  }
  set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  lappend lengths [list $name $length [llength [$net getITerms]] $kinds]
}
puts "longest new or extended nets (half perimeter):"
foreach entry [lrange [lsort -real -decreasing -index 1 $lengths] 0 9] {
  lassign $entry name length pins kinds
  set driver [[$block findNet $name] getFirstOutput]
  set from [expr {$driver eq "NULL" ? "-" : [[$driver getInst] getName]}]
  puts [format "  %-40s %8.1f um  %3d pins  %-8s from %s" $name $length $pins $kinds $from]
}

# VIEWS
# The DEF is written before any extraction.
write_db $eco_dir/patch.odb.tmp
file rename -force $eco_dir/patch.odb.tmp $eco_dir/patch.odb
write_def $eco_dir/patch.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $eco_dir/patch.v
