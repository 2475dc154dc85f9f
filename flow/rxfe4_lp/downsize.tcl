source [file dirname [info script]]/../load.tcl
set mode $::env(DOWNSIZE_MODE)
load_stage $::env(DOWNSIZE_FROM)
set ::clock_tree_built 1
read_constraints [file dirname [info script]]/../../constraints/$mode.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# ROUTED TIMING
# The first session extracts the input database as eco.tcl does, and the later ones read its files.
set spef_name $::env(DOWNSIZE_FROM)_sizing
if {![info exists ::env(DOWNSIZE_LIST_IN)]} {
  extract_corners $spef_name
} else {
  foreach corner $corners { read_spef -corner $corner $build_dir/${spef_name}_$corner.spef }
}

# AIMS
# Setup and hold keep the release figures, or the database's own worst where that is lower. Both corners are
# judged together, so the slow corner binds setup and the fast one hold.
set setup_aim [expr {min([setting downsize_setup_aim 0.129], [sta::worst_slack_cmd max] * 1e9)}]
set hold_aim [expr {min([setting downsize_hold_aim 0.080], [sta::worst_slack_cmd min] * 1e9)}]
set slew_aim [expr {min(0.0, [sta::max_slew_check_slack])}]
set cap_aim [expr {min(0.0, [sta::max_capacitance_check_slack])}]
puts [format "$mode aims: setup %.4f ns, hold %.4f ns, slew slack %.4f, capacitance slack %.5f" \
  $setup_aim $hold_aim $slew_aim $cap_aim]
report_worst_slack -max -digits 4
report_tns -max -digits 4
report_worst_slack -min -digits 4
report_tns -min -digits 4

proc timing_kept {} {
  global setup_aim hold_aim
  return [expr {[sta::worst_slack_cmd max] * 1e9 >= $setup_aim && [sta::worst_slack_cmd min] * 1e9 >= $hold_aim}]
}

proc electrical_kept {} {
  global slew_aim cap_aim
  return [expr {[sta::max_slew_check_slack] >= $slew_aim && [sta::max_capacitance_check_slack] >= $cap_aim}]
}

# A swap slows the slew of its own output net and, less, those of the cells it drives. Those nets are checked
# after every swap; the whole design only once a batch, since that check takes about 0.3 s.
proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

proc nets_clean {inst} {
  set nets [output_nets $inst]
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend nets {*}[output_nets [$iterm getInst]]
      }
    }
  }
  foreach net [lsort -unique $nets] {
    # with_output_to_variable caught nothing of this report, so the logger's redirect is used.
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -violators -net [get_nets [$net getName]]
    if {[string match *VIOLATED* [utl::redirectStringEnd]]} { return 0 }
  }
  return 1
}

# CANDIDATES
# Combinational cells and signal buffers above drive 1. Cells on a clock net in any mode, port buffers,
# hold and delay cells and don't-touch cells keep their size, as do registers and clock gates.
proc timing_pins {inst {filter ""}} {
  set cell [get_cells -quiet [$inst getName]]
  if {[llength $cell] != 1} { error "timing finds [llength $cell] cells for [$inst getName]" }
  if {$filter eq ""} { return [get_pins -quiet -of_objects $cell] }
  return [get_pins -quiet -of_objects $cell -filter $filter]
}

proc clock_or_port {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch] || [llength [$net getBTerms]]} { return 1 }
  }
  foreach pin [timing_pins $inst] {
    if {[get_property $pin is_clock]} { return 1 }
  }
  return 0
}

proc smaller_masters {inst} {
  global db
  set master [$inst getMaster]
  if {![regexp {^(sg13g2_(\w+))_(\d+)$} [$master getName] -> family function drive] || $drive <= 1} { return {} }
  if {[regexp {^(s?df|dl|lgcp|slgcp|sighold|fill|decap|antenna|tie)} $function]} { return {} }
  set smaller {}
  foreach size {1 2 4 8} {
    if {$size >= $drive} break
    set other [$db findMaster ${family}_$size]
    if {$other eq "NULL" || [$other getWidth] > [$master getWidth]} continue
    if {[get_lib_cells -quiet */${family}_$size] eq ""} continue
    lappend smaller $other
  }
  return $smaller
}

proc output_slack {inst} {
  set slack 1e9
  foreach pin [timing_pins $inst "direction == output"] {
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "" && $pin_slack < $slack} { set slack $pin_slack }
  }
  return $slack
}

# SWAPS
# A swap stands when worst setup and hold stay at their aims. Slew and capacitance are checked every batch
# of swaps, because the check walks the whole design, and a failing batch is tried again one swap at a time.
set swaps {}
proc try_masters {inst masters} {
  set original [$inst getMaster]
  foreach master $masters {
    $inst swapMaster $master
    if {[timing_kept] && [nets_clean $inst]} { return $master }
  }
  $inst swapMaster $original
  return NULL
}

set batch_size [setting downsize_batch 200]
set batch {}
proc close_batch {} {
  global batch swaps
  if {![llength $batch]} return
  if {![electrical_kept]} {
    foreach entry $batch { [lindex $entry 0] swapMaster [lindex $entry 1] }
    set kept {}
    foreach entry $batch {
      lassign $entry inst original master
      $inst swapMaster $master
      if {[timing_kept] && [electrical_kept]} {
        lappend kept $entry
      } else {
        $inst swapMaster $original
        puts "  refused on the whole design's check: [$inst getName] [$original getName] to [$master getName]"
      }
    }
    puts "batch failed the electrical checks: [llength $kept] of [llength $batch] swaps kept"
    set batch $kept
  }
  lappend swaps {*}$batch
  set batch {}
}

set tried 0
set refused 0
if {![info exists ::env(DOWNSIZE_LIST_IN)]} {
  # Candidates with the most setup slack go first.
  set candidates {}
  foreach inst [$block getInsts] {
    set masters [smaller_masters $inst]
    if {![llength $masters] || [$inst isDoNotTouch] || [clock_or_port $inst]} continue
    if {[string match hold* [$inst getName]]} continue
    set slack [output_slack $inst]
    if {$slack * 1e9 < $setup_aim + 0.005} continue
    lappend candidates [list $slack $inst $masters]
  }
  puts "$mode candidates: [llength $candidates]"
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack inst masters
    set original [$inst getMaster]
    incr tried
    set master [try_masters $inst $masters]
    if {$master eq "NULL"} {
      incr refused
      continue
    }
    lappend batch [list $inst $original $master]
    if {[llength $batch] >= $batch_size} close_batch
    if {$tried % 500 == 0} { puts "$mode: $tried tried, [expr {[llength $swaps] + [llength $batch]}] swaps" }
  }
} else {
  # A later session applies the list in its order and keeps what its own mode allows.
  set file [open $::env(DOWNSIZE_LIST_IN)]
  foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    lassign $line name original_name master_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "$name of $::env(DOWNSIZE_LIST_IN) is not in the database" }
    set original [$inst getMaster]
    if {[$original getName] ne $original_name} { error "$name is [$original getName], not $original_name" }
    incr tried
    if {[clock_or_port $inst] || [try_masters $inst [list [$db findMaster $master_name]]] eq "NULL"} {
      incr refused
      continue
    }
    lappend batch [list $inst $original [$inst getMaster]]
    if {[llength $batch] >= $batch_size} close_batch
  }
  close $file
}
close_batch
puts "$mode: [llength $swaps] swaps kept, $refused of $tried refused"

# RESULT
report_worst_slack -max -digits 4
report_tns -max -digits 4
report_worst_slack -min -digits 4
report_tns -min -digits 4
puts [format "slew slack %.4f, capacitance slack %.5f" [sta::max_slew_check_slack] [sta::max_capacitance_check_slack]]
report_check_types -max_slew -max_capacitance -max_fanout -violators

set file [open $::env(DOWNSIZE_LIST_OUT).tmp w]
foreach entry $swaps {
  lassign $entry inst original master
  puts $file [list [$inst getName] [$original getName] [$master getName]]
}
close $file
file rename -force $::env(DOWNSIZE_LIST_OUT).tmp $::env(DOWNSIZE_LIST_OUT)
