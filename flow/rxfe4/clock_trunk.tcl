set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set trunk_spacing 600.0
set trunk_cells {}
set trunk_nets {}

source [file dirname [info script]]/../clock_procs.tcl

# BAND
# The logic band lies between the bottom of the north macro row and the top of the south row.
set die [$block getDieArea]
set core [$block getCoreArea]
set north_bottom [um [$core yMax]]
set south_top [um [$core yMin]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[um [$box yMax]] >= [um [$core yMax]] - 5} { set north_bottom [expr {min($north_bottom, [um [$box yMin]])}] }
  if {[um [$box yMin]] <= [um [$core yMin]] + 5} { set south_top [expr {max($south_top, [um [$box yMax]])}] }
}
set centre_x [expr {[um [$die xMax]] / 2}]
set centre_y [expr {($north_bottom + $south_top) / 2}]

# CORE OCC
# clk_core and scan_clk enter at the middle of the north edge over the middle north macro, so the OCC stands
# in the band right under that macro, straight below the pins.
set clock_pin_x [um [[[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox] xMin]]
set mouth_x $clock_pin_x
set mouth_y [expr {$north_bottom - 25.0}]
foreach inst [occ_cells u_occ_core] { move_cell $inst $mouth_x $mouth_y }

# OCC CONTROL BRANCHES
# The OCC's control flops and mode synchronizer run on the raw port clock ahead of the OCC. They move to a
# small buffered branch of their own, so that the port drives only the functional gate and that branch.
set control_master [[ord::get_db] findMaster sg13g2_buf_4]
add_control_branch clk_core clock_core_control $mouth_x [expr {$mouth_y - 10}]

# UNIT CLOCK GATES
# Each gate moves to the centroid of the registers that it clocks, so that its branch starts in their region
# and not where the enable logic pulled it.
# A gate clocked by another unit gate stays on that gate's tree, as one of its sinks.
proc gate_driver {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} { return $driver }
    if {![string match sg13g2_buf_* $master]} break
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}
set unit_gates {}
set nested_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match u_occ_* [$inst getName]]} continue
  move_cell $inst {*}[centroid [sinks_of [output_net $inst]]]
  set parent [gate_driver $inst]
  if {$parent ne "NULL" && ![string match u_occ_* [$parent getName]]} {
    lappend nested_gates $inst
  } else {
    lappend unit_gates $inst
  }
}

# CORE TRUNK
# From the OCC straight down to the band's centre, then two half-trunks, each to its region taps. A region
# is one of region_columns across and region_rows high, and its tap stands at the centroid of its sinks.
# Six columns keep a region's leaves near rxfe's depth on the wider die: with four, the leaves of the east
# regions spread over 0.5 ns and the latest sink was 0.11 ns later at placement.
set region_columns 6
set region_rows 2
set core_root [[[$block findInst u_occ_core.u_out_mux] findITerm X] getNet]
set core_sink_pins [sink_pins $core_root]
set core_sinks [sinks_of $core_root]
set net [add_buffer clock_core_root [expr {$mouth_x + 10}] $mouth_y $core_root]
set centre_net [add_line clock_core_trunk $mouth_x $mouth_y $centre_x $centre_y $net]

# Every unit clock gate is a tap of its own, so its branch does not carry a region's leaf levels above the
# gate as well. Gates over more than a hundred registers hang on the band's centre, whose branches start
# earliest, and the small ones on the half-trunk of their side.
set large_gates {}
set small_gates {}
foreach inst $unit_gates {
  set clock_pin [$inst findITerm CLK]
  set core_sink_pins [lsearch -all -inline -not -exact $core_sink_pins $clock_pin]
  set core_sinks [lsearch -all -inline -not -exact $core_sinks $inst]
  if {[llength [sink_pins [output_net $inst]]] > 100} { lappend large_gates $inst } else { lappend small_gates $inst }
}

# A large gate's branch starts with a driver of its own at the centre, so that the centre's last trunk
# buffer drives only short wires, and a buffer beside the gate clocks it.
set centre_branch_count 0
proc add_gate_tap {inst input_net} {
  global centre_x centre_y centre_branch_count
  lassign [cell_centre $inst] x y
  set driver_net [add_buffer clock_core_centre_branch_$centre_branch_count [expr {$centre_x + 10}] $centre_y $input_net]
  incr centre_branch_count
  set clock_pin [$inst findITerm CLK]
  set net [add_buffer "clock_core_gate_[string map {\\ "" [ _ ] "" . _} [$inst getName]]" [expr {$x - 10}] $y $driver_net]
  $clock_pin disconnect
  $clock_pin connect $net
}
foreach inst $large_gates { add_gate_tap $inst $centre_net }

set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set region_width [expr {[um [$core dx]] / $region_columns}]
set region_height [expr {[um [$core dy]] / $region_rows}]
set regions {}
foreach inst $core_sinks {
  lassign [cell_centre $inst] x y
  set column [expr {min($region_columns - 1, int(($x - $core_llx) / $region_width))}]
  set row [expr {min($region_rows - 1, int(($y - $core_lly) / $region_height))}]
  dict lappend regions "$column $row" $inst
}
set core_taps {}
foreach half {0 1} {
  set half_regions {}
  foreach key [lsort [dict keys $regions]] {
    if {[lindex $key 0] * 2 / $region_columns == $half} { lappend half_regions $key }
  }
  if {![llength $half_regions]} continue
  set tap_points [lmap key $half_regions { centroid [dict get $regions $key] }]
  set half_x [expr {([lindex $tap_points 0 0] + [lindex $tap_points end 0]) / 2}]
  # Each branch starts with a driver of its own beside the half-trunk's end, and a small gate's driver
  # clocks the gate directly, so the end does not drive every tap and gate of its half over a long wire.
  set half_driver [add_buffer clock_core_centre_branch_$centre_branch_count [expr {$centre_x + 10}] $centre_y $centre_net]
  incr centre_branch_count
  set half_net [add_line clock_core_half$half $centre_x $centre_y $half_x $centre_y $half_driver]
  set branch_count 0
  foreach inst $small_gates {
    if {([lindex [cell_centre $inst] 0] < $centre_x) == ($half == 0)} {
      set branch_net [add_buffer clock_core_half${half}_branch_$branch_count $half_x $centre_y $half_net]
      set clock_pin [$inst findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $branch_net
      incr branch_count
    }
  }
  foreach key $half_regions point $tap_points {
    lassign $point x y
    set branch_net [add_buffer clock_core_half${half}_branch_$branch_count $half_x $centre_y $half_net]
    incr branch_count
    set tap_net [add_buffer "clock_core_tap[join $key _]" $x $y $branch_net]
    dict set core_taps $tap_net $point
  }
}
move_sinks $core_sink_pins $core_taps
set clock_tap_nets [dict keys $core_taps]

# ADC OCC AND TAP
# The adc domain is small: its OCC stands at the adc_clk pin and one tap at the centroid of its sinks.
set adc_pin [[lindex [[$block findBTerm adc_clk] getBPins] 0] getBBox]
set adc_x [expr {[um [$core xMin]] + 15}]
set adc_y [um [expr {([$adc_pin yMin] + [$adc_pin yMax]) / 2}]]
foreach inst [occ_cells u_occ_adc] { move_cell $inst $adc_x $adc_y }
add_control_branch adc_clk clock_adc_control $adc_x [expr {$adc_y - 10}]
set adc_root [[[$block findInst u_occ_adc.u_out_mux] findITerm X] getNet]
set adc_sink_pins [sink_pins $adc_root]
lassign [centroid [sinks_of $adc_root]] x y
set net [add_buffer clock_adc_root [expr {$adc_x + 10}] $adc_y $adc_root]
set adc_tap [add_line clock_adc_trunk $adc_x $adc_y $x $y $net]
move_sinks $adc_sink_pins [dict create $adc_tap [list $x $y]]
lappend clock_tap_nets $adc_tap

# SCAN CLOCK
# scan_clk enters beside clk_core. The core OCC's scan gate stays on the port, as its functional gate does on
# clk_core. One buffer under the pins starts the placed lines to the adc OCC at the west edge, about 1.6 mm
# away, and to the register port's clock multiplexer. That one stands in the channel east of the middle
# north macro, so its line runs across the band first and then up the channel.
set scan_net [[$block findBTerm scan_clk] getNet]
set scan_sinks {}
foreach iterm [$scan_net getITerms] { lappend scan_sinks $iterm }
set scan_root [add_buffer clock_scan_root [expr {$mouth_x - 10}] $mouth_y $scan_net]
set scan_adc [add_line clock_scan_adc [expr {$mouth_x - 10}] $mouth_y [expr {$adc_x + 10}] [expr {$adc_y - 10}] $scan_root]
lassign [cell_centre [$block findInst u_clk_test_mux.u_mux]] cfg_x cfg_y
set scan_cfg [add_line clock_scan_cfg [expr {$mouth_x - 10}] $mouth_y $cfg_x [expr {$cfg_y + 5}] $scan_root across]
foreach iterm $scan_sinks {
  set owner [[$iterm getInst] getName]
  $iterm disconnect
  if {[string match u_occ_adc.* $owner]} {
    $iterm connect $scan_adc
  } elseif {[string match u_clk_test_mux.* $owner]} {
    $iterm connect $scan_cfg
  } elseif {$owner eq "u_occ_core.u_scan_cg.u_cell"} {
    $iterm connect $scan_net
  } else {
    $iterm connect $scan_root
  }
}

# GATED AND REGISTER PORT CLOCKS
# The tree builder makes leaves only under the nets that it is given, so the unit clock gates' outputs and
# the register port clock join the taps.
foreach inst [concat $unit_gates $nested_gates] { lappend clock_tap_nets [output_net $inst] }
lappend clock_tap_nets [[[$block findInst u_clk_test_mux.u_mux] findITerm X] getNet]

# OWN BUFFER TREES
# A variant can build the core trees here instead of the tree builder (clock_trees own).
if {[setting clock_trees builder] eq "own"} {
  source [file dirname [info script]]/../rxfe4_lp/clock_trees.tcl
}

# The trunk is final: neither the tree builder nor timing repair may rebuffer or resize it. Only the tap
# nets stay open, for the leaves. Supplies first, because global_connect skips cells marked so.
global_connect
foreach inst $trunk_cells { $inst setDoNotTouch 1 }
foreach net $trunk_nets {
  if {$net ni $clock_tap_nets} { $net setDoNotTouch 1 }
}
foreach inst $trunk_cells {
  lassign [cell_centre $inst] x y
  puts [format "trunk cell %-50s %-14s at (%7.1f, %7.1f) um" [$inst getName] [[$inst getMaster] getName] $x $y]
}
puts "clock trunk: [llength $trunk_cells] buffers, [dict size $core_taps] core taps, [llength $large_gates] gates on the centre, [llength $nested_gates] gates below other gates, [llength $clock_tap_nets] nets for the leaves"
