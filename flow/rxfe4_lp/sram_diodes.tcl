# MEMORY INPUT DIODES
# The SRAM input pins carry up to 41% of the metal limit in the macro's own wiring, which check_antennas does
# not see, so a route that passes it can still break the rule on the GDS. Every input pin that logic drives gets
# an antenna diode beside it, which the round's route then joins to the net. A tied input has its own tie cell
# within 30 um, whose output diffusion protects it, and an input with a diode within 10 um keeps that one.
# The caller legalizes.
proc sram_input_diodes {prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  set kept 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      lassign [pin_centre $iterm] x y
      set protected 0
      foreach other [$net getITerms] {
        set other_master [[$other getInst] getMaster]
        if {[$other isOutputSignal] && [string match sg13g2_tie* [$other_master getName]]} { set protected 1 }
        if {[$other_master getType] eq "CORE_ANTENNACELL"} {
          lassign [pin_centre $other] diode_x diode_y
          if {abs($diode_x - $x) + abs($diode_y - $y) <= 10} { set protected 1 }
        }
      }
      if {$protected} {
        incr kept
        continue
      }
      set diode [odb::dbInst_create $block $master ${prefix}_sram_diode_$count]
      lassign [beside_pin $iterm] diode_x diode_y
      $diode setLocation [ord::microns_to_dbu $diode_x] [ord::microns_to_dbu $diode_y]
      $diode setPlacementStatus PLACED
      # SRAM clock nets are dont_touch like the rest of the tree.
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      [$diode findITerm A] connect $net
      $net setDoNotTouch $held
      incr count
    }
  }
  puts "SRAM input diodes: $count (inputs tied or with a diode beside them: $kept)"
}
