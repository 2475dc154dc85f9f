source [file dirname [info script]]/../load.tcl
set_thread_count 4
load_stage $::env(POWER_STAGE)

# TYPICAL CORNER
# The stage's cells at the typical corner with the workload's toggle rates. A routed stage is read with its
# extraction, a placed one with the placement estimate. Pins that the workload file does not name (cells
# added since the run that wrote it) take the rates that the timer propagates from their inputs.
if {$::env(POWER_STAGE) ne "place"} { set ::clock_tree_built 1 }
read_constraints $::env(FLOW_SDC)
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
report_power
