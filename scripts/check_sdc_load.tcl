set sdc $::env(SDC)
set errors {}

foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

# STANDALONE
# A written SDC must read without the project's files and procedures.
set file [open $sdc]
set text [read $file]
close $file
if {[regexp -line {^\s*source\s} $text]} { lappend errors "$sdc sources another file" }

# PARASITICS AND CONSTRAINTS
# Every warning counts, because a name that matches nothing is only a warning to the timer.
foreach {step command} [list parasitics [list read_spef $::env(SPEF)] constraints [list read_sdc $sdc]] {
  sta::redirect_string_begin
  set failed [catch $command message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} { lappend errors "reading the $step stopped: $message" }
  set warnings [regexp -all -line {^Warning} $log]
  if {$warnings} { lappend errors "reading the $step gave $warnings warnings" }
}

report_parasitic_annotation
report_worst_slack -max
report_worst_slack -min

foreach error $errors { puts "ERROR $error" }
puts "SDC LOAD [expr {[llength $errors] ? "FAIL" : "PASS"}]: [file tail $sdc] on [file tail $::env(NETLIST)] and [file tail $::env(SPEF)]"
exit [expr {[llength $errors] > 0}]
