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
