set_thread_count 8
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build_dir $::env(FLOW_BUILD)

# VARIANT SETTINGS
# A variant's flow names a settings file. Without one, every script keeps the derivative's own behaviour.
array set flow_settings {}
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} { source $::env(FLOW_SETTINGS) }

proc setting {name default} {
  if {[info exists ::flow_settings($name)]} { return $::flow_settings($name) }
  return $default
}

# LIBRARIES
# A timing view is written with its own corner alone loaded, because with several the fast view gets the
# slow corner's clock-to-output.
set corners [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
}

proc read_physical {} {
  global platform_dir
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
}

# PARASITICS
# Sign-off extracts one set of wires and scales its capacitance by 1.12 at the slow corner and 0.88 at the
# fast one, so the wire estimate and the flow's own extraction are scaled alike. Without that the flow saw
# 0.27 ns more setup slack than sign-off on the same routed database.
set cap_scale {slow 1.12 fast 0.88 typ 1.0}

# A design can bring its own layer and wire values in the platform file's format with LAYER_RC, and the
# platform's are used without it.
proc set_corner_rc {} {
  global platform_dir corners cap_scale
  set rc_file $platform_dir/setRC.tcl
  if {[info exists ::env(LAYER_RC)] && $::env(LAYER_RC) ne ""} { set rc_file $::env(LAYER_RC) }
  source $rc_file
  set file [open $rc_file]
  set lines [split [read $file] \n]
  close $file
  foreach corner $corners {
    set scale [dict get $cap_scale $corner]
    foreach line $lines {
      if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer ohms farads]} {
        set_layer_rc -corner $corner -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
      } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind ohms farads]} {
        set_wire_rc -corner $corner -$kind -resistance $ohms -capacitance [expr {$farads * $scale}]
      }
    }
  }
}

# The via resistances are those of the sign-off extraction, in ohms a cut.
proc extract_corners {name} {
  global build_dir corners cap_scale
  set via_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
  dict for {layer ohms} $via_ohms { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $build_dir/$name.spef
  set file [open $build_dir/$name.spef]
  set text [read $file]
  close $file
  foreach corner $corners {
    set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $cap_scale $corner] PF"]
    set file [open $build_dir/${name}_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $build_dir/${name}_$corner.spef
  }
}

# Wire estimate and the platform's excluded cells, once a design is linked.
proc prepare_design {} {
  set_corner_rc
  set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]
}

proc load_stage {name} {
  global build_dir
  read_db $build_dir/$name.odb
  prepare_design
}

# A name in the SDC that matches nothing is an error, not a warning.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} { error "reading $sdc: $message" }
  set unmatched [regexp -all -line {not found|matches nothing|no .* match} $log]
  if {$unmatched} { error "$sdc: $unmatched constraint(s) match nothing" }
}

# Case analysis makes repair_design skip the nets of the mode pins, which reach every scan flop, so it is
# lifted on them for the repair and the constraints are read again afterwards.
proc repair_electrical {args} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design {*}$args
  read_constraints $::env(FLOW_SDC)
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb.tmp
  file rename -force $build_dir/$name.odb.tmp $build_dir/$name.odb
}

# SRAM PINS
# A cell of master with pins A and X at (x, y) um, between a net and some of its loads. insert_buffer took a
# bus net's name for another net, so this goes by database objects.
proc insert_cell {master name x y net loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  return $inst
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A point 3 um outside the SRAM edge that holds the pin, for a new cell before legalization.
proc beside_pin {iterm} {
  lassign [pin_centre $iterm] x y
  set macro [[$iterm getInst] getBBox]
  set bottom [ord::dbu_to_microns [$macro yMin]]
  set top [ord::dbu_to_microns [$macro yMax]]
  return [list $x [expr {$y - $bottom < $top - $y ? $bottom - 3.0 : $top + 3.0}]]
}

# The resizer's wire repair left one SRAM output driving a buffer 217 um away, over the pin's 64 fF limit,
# so every SRAM output whose net spans more than 80 um gets a buffer at the pin. The caller legalizes.
proc buffer_sram_outputs {prefix} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      lassign [pin_centre $iterm] x y
      set loads {}
      set far 0
      foreach other [$net getITerms] {
        if {$other eq $iterm} continue
        lappend loads $other
        lassign [pin_centre $other] load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) > 80} { set far 1 }
      }
      if {!$far || [llength [$net getBTerms]]} continue
      insert_cell sg13g2_buf_4 ${prefix}_sram_out_$count {*}[beside_pin $iterm] $net $loads
      incr count
    }
  }
  puts "SRAM output buffers: $count"
}

# SRAM input pins have hold times up to 1.4 ns at the fast corner, and routing took up to 65 ps from them
# after repair. Each input pin under margin gets one delay cell in front of it, where its setup slack allows.
# The caller legalizes.
proc pad_sram_hold {prefix margin} {
  set count 0
  foreach pin [get_pins -hierarchical *.u_ram/*] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} continue
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold eq "" || $hold >= $margin || $setup eq "" || $setup < 1.0} continue
    set iterm [sta::sta_to_db_pin $pin]
    insert_cell sg13g2_dlygate4sd1_1 ${prefix}_sram_hold_$count {*}[beside_pin $iterm] [$iterm getNet] [list $iterm]
    incr count
  }
  puts "SRAM hold delay cells: $count"
}
