# DETOURS
# The resizer's electrical repair measures a net by the Steiner tree between its pins. A net that the router
# takes round a memory is longer than that: on rxfe4-lp's third pass, nets beside the rank memory with pins
# 100 to 240 um apart read 2.5 to 2.9 ns of slew at the slow corner on the extracted wires, against the
# limit of 2.507 ns, and the repair left them, since their Steiner trees needed nothing. Their drivers
# (xnor2, o21ai, a22oi, nand3, nand4) come in one size only.
# The memories' input pins have limits of their own (0.595 ns at the slow corner), and the fourth pass left one
# rank memory data pin, 104 um from its buf_1 but reached round the memory, at 1.036 ns.
# Sourced by the ECO rounds where a variant names a slew (eco_detour_slew, in ns, and eco_detour_macro_slew for
# memory input pins): every net with a pin over it on the extracted wires gets a stronger driver. A buffer or
# inverter under drive 4 grows to drive 4; any other driver gets one buffer beside it, which takes all its
# loads. Clock nets, dont_touch nets and cells, nets with a port and nets driven by a macro are listed and
# left. The caller legalizes.
proc buffer_detour_nets {prefix} {
  set limit [setting eco_detour_slew ""]
  set macro_limit [setting eco_detour_macro_slew $limit]
  set master [setting eco_detour_buffer sg13g2_buf_4]
  set nets {}
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {$slew eq "" || $fall eq ""} continue
    if {max($slew, $fall) <= min($limit, $macro_limit)} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {max($slew, $fall) <= $limit
        && (![[[$iterm getInst] getMaster] isBlock] || ![$iterm isInputSignal])} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] < max($slew, $fall)} {
      dict set nets $name [expr {max($slew, $fall)}]
    }
  }
  set block [ord::get_db_block]
  set count 0
  foreach name [lsort [dict keys $nets]] {
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    set text [format "%s: %.3f ns" $name [dict get $nets $name]]
    if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch] || [llength [$net getBTerms]] || $driver eq ""
        || [[[$driver getInst] getMaster] isBlock] || [[$driver getInst] isDoNotTouch] || ![llength $loads]} {
      puts "$text, left"
      continue
    }
    set cell [[$driver getInst] getMaster]
    if {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} [$cell getName] -> kind drive] && $drive < 4} {
      [$driver getInst] swapMaster [[ord::get_db] findMaster sg13g2_${kind}_4]
      puts "$text, driver [[$driver getInst] getName] ([$cell getName]) grown to sg13g2_${kind}_4"
      incr count
      continue
    }
    lassign [pin_centre $driver] x y
    insert_cell $master ${prefix}_$count $x $y $net $loads
    puts "$text, driver [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName]), [llength $loads] loads: ${prefix}_$count"
    incr count
  }
  puts "detour drivers grown or buffered: $count"
}
