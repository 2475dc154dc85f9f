# CELL STATE
# Master, location and orientation of every instance, by name.
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# ANTENNAS
# The nets from the ports to their buffers and the clock trunk's nets are dont_touch, and repair_antennas
# stops on a diode for such a net (ODB-0373). In rxfe4 the clock and test pins stand over the middle north macro, so
# their port buffers sit in the channels about 300 um away and those nets can need a diode. The marks are
# lifted for the repair, which adds only diodes and jumpers, and set again after it.
proc repair_antennas_held {args} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  repair_antennas {*}$args
  foreach net $held { $net setDoNotTouch 1 }
}

# Over the rank memory only TopMetal1 runs north to south, two of its wires need 3.28 um of width and space
# where its tracks are 2.28 um apart, and global routing counts every track there (run record rxfe4 route 2).
# A variant can give global routing a share of them (rank_topmetal1_adjustment, for example 0.5); rxfe4 and
# rxfe keep their global routing.
proc rank_memory_adjustment {} {
  set adjustment [setting rank_topmetal1_adjustment ""]
  if {$adjustment eq ""} { return }
  set box [[[ord::get_db_block] findInst u_rank_engine.u_rank.u_ram] getBBox]
  set_global_routing_region_adjustment [lmap dbu [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
    { ord::dbu_to_microns $dbu }] -layer TopMetal1 -adjustment $adjustment
  puts "TopMetal1 over the rank memory: global routing adjustment $adjustment"
}
