set_thread_count 8
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build_dir $::env(FLOW_BUILD)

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

# Wire estimate and the platform's excluded cells, once a design is linked.
proc prepare_design {} {
  global platform_dir
  source $platform_dir/setRC.tcl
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
