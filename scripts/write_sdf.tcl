set_thread_count 3
foreach name {ODB SDC CORNER OUT_NETLIST OUT_SDF SLOW_LIB_FILES FAST_LIB_FILES} {
  if {![info exists ::env($name)]} {
    puts "ERROR $name is not set"
    exit 1
  }
}
foreach path [list $::env(ODB) $::env(SDC)] {
  if {![file exists $path]} {
    puts "ERROR missing $path"
    exit 1
  }
}

# LIBRARIES AND DESIGN
set corner $::env(CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)

# PARASITICS
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set wires "SPEF [file tail $::env(SPEF)]"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set wires "placement estimate"
}

# OUTPUTS
write_verilog $::env(OUT_NETLIST)
write_sdf -corner $corner -divider . -no_timestamp $::env(OUT_SDF)
puts "wrote [file tail $::env(OUT_NETLIST)] and [file tail $::env(OUT_SDF)] at $corner from [file tail $::env(ODB)], wires from $wires"
