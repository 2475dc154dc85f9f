source [file dirname [info script]]/load.tcl
load_stage scan_stitch
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
if {[catch {read_constraints $::env(FLOW_SDC)} message]} { lappend failures $message }
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_report [string trim [utl::teeStringEnd]]
if {$setup_report ne ""} { lappend failures "check_setup is not clean with $::env(FLOW_SDC)" }

# MACROS
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} { lappend failures "$name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { lappend failures "$name is off the manufacturing grid" }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "macros checked: [llength $macros]"

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$pin getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      incr unconnected
      if {$unconnected <= 10} { puts "unconnected supply pin [$inst getName]/[[$pin getMTerm] getName]" }
    }
  }
}
if {$unconnected} { lappend failures "$unconnected supply pins are not on a supply net" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend failures "$net grid: $message" }
}

if {[llength $failures]} {
  puts "FLOW CHECK FAILED"
  foreach failure $failures { puts "  $failure" }
  exit 1
}
puts "FLOW CHECK PASSED ($::env(FLOW_SDC))"
