set_thread_count 3

proc stop {text} {
  puts "ERROR $text"
  puts "CLOCK TREE CHECK FAIL"
  exit 1
}

foreach name {ODB SDC SLOW_LIB_FILES FAST_LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
set spef_files {}
foreach corner {slow fast} {
  set name SPEF_[string toupper $corner]
  if {[info exists ::env($name)] && $::env($name) ne ""} { dict set spef_files $corner $::env($name) }
}
if {[dict size $spef_files] == 1} { stop "give SPEF_SLOW and SPEF_FAST together" }
foreach path [concat $::env(ODB) $::env(SDC) [dict values $spef_files]] {
  if {![file exists $path]} { stop "missing $path" }
}
set max_insertion [expr {[info exists ::env(MAX_INSERTION)] ? $::env(MAX_INSERTION) : 2.7}]
set max_skew [expr {[info exists ::env(MAX_SKEW)] ? $::env(MAX_SKEW) : 0.6}]
set ideal [expr {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS)}]
set mode [file rootname [file tail $::env(SDC)]]

# DESIGN
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(ODB)

# A placed database has no tree yet. With IDEAL_CLOCKS its clocks stay ideal and every insertion reads zero, and
# without it the unbuffered nets give figures that only show the check at work.
if {!$ideal} { set ::clock_tree_built 1 }
if {[catch {read_sdc $::env(SDC)} message]} { stop "reading $::env(SDC): $message" }

# PARASITICS
if {[dict size $spef_files]} {
  dict for {corner path} $spef_files { read_spef -corner $corner $path }
  set wires "extracted"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set wires "estimated from placement"
}

# SINKS
# Walk each OCC output through buffers, inverters and clock gates to register and SRAM clock pins. The OCC's own
# control flops sit ahead of its multiplexer and belong to neither tree.
proc domain_sinks {root_pin} {
  set sinks {}
  set others 0
  set front [list $root_pin]
  while {[llength $front]} {
    set next {}
    foreach driver $front {
      set net [get_nets -quiet -of_objects $driver]
      if {$net eq "" || $net eq "NULL"} continue
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set master [get_property [get_lib_cells -of_objects $cell] name]
        set library_cell [get_lib_cells -of_objects $cell]
        if {[string match *lgcp* $master] || [get_property $library_cell is_buffer] \
              || [get_property $library_cell is_inverter]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        } elseif {[get_property $load is_register_clock]} {
          lappend sinks $load
        } else {
          incr others
        }
      }
    }
    set front $next
  }
  return [list $sinks $others]
}

# Late and early arrival of the rising clock edge at a pin, over the clocks that reach it.
proc arrival {pin corner} {
  sta::redirect_string_begin
  set failed [catch {report_arrival -scene $corner -digits 4 $pin} message]
  set report [sta::redirect_string_end]
  if {$failed} { stop "report_arrival at [get_full_name $pin]: $message" }
  set late ""
  set early ""
  foreach line [split $report "\n"] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock low high]} {
      if {$late eq "" || $high > $late} { set late $high }
      if {$early eq "" || $low < $early} { set early $low }
    }
  }
  return [list $early $late]
}

# MEASURE
puts "mode $mode, [expr {$ideal ? {ideal clocks} : {propagated clocks}}], wires $wires"
puts "limits: insertion $max_insertion ns, skew $max_skew ns (spread of late arrivals)"
puts [format "%-6s %-5s %6s %10s %10s %8s  %s" domain corner sinks "min (ns)" "max (ns)" "skew" "latest sink"]
set failed 0
foreach {domain mux} {core u_occ_core.u_out_mux adc u_occ_adc.u_out_mux} {
  set root [get_pins -quiet $mux/X]
  if {$root eq ""} { stop "no pin $mux/X" }
  lassign [domain_sinks $root] sinks others
  if {![llength $sinks]} { stop "no clock sinks behind $mux" }
  foreach corner {slow fast} {
    set earliest 1e9
    set latest -1e9
    set missing 0
    foreach pin $sinks {
      lassign [arrival $pin $corner] early late
      if {$late eq ""} {
        incr missing
        if {$missing <= 5} { puts "ERROR no rising clock arrival at [get_full_name $pin] ($corner)" }
        continue
      }
      # report_arrival gives the wire delay even for an ideal clock, which the timer replaces by zero
      if {$ideal} { set late 0.0 }
      if {$late < $earliest} { set earliest $late }
      if {$late > $latest} { set latest $late; set last [get_full_name $pin] }
    }
    if {$missing} {
      puts "ERROR $domain $corner: $missing of [llength $sinks] sinks have no clock arrival"
      set failed 1
      continue
    }
    set skew [expr {$latest - $earliest}]
    puts [format "%-6s %-5s %6d %10.3f %10.3f %8.3f  %s" $domain $corner [llength $sinks] $earliest $latest $skew $last]
    if {$latest > $max_insertion} {
      puts "ERROR $domain $corner: insertion $latest ns over $max_insertion ns"
      set failed 1
    }
    if {$skew > $max_skew} {
      puts "ERROR $domain $corner: skew [format %.3f $skew] ns over $max_skew ns"
      set failed 1
    }
  }
  if {$others} { puts "note: $others other loads on the $domain clock network (clock used as data)" }
}

puts [expr {$failed ? "CLOCK TREE CHECK FAIL" : "CLOCK TREE CHECK PASS"}]
exit $failed
