# One corner, so that the estimator lists each net once.
set ::env(VIEW_CORNER) slow
source [file dirname [info script]]/../load.tcl
set_thread_count 4
set out_dir $::env(RC_OUT)
file mkdir $out_dir
set stage $::env(RC_STAGE)
read_db $build_dir/$stage.odb
prepare_design
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# ROUTED WIRES
# Length per layer and via count of every net as detailed routing left it.
if {$stage eq "droute"} {
  utl::redirectStringBegin
  report_wire_length -net * -detailed_route -verbose -file $out_dir/routed_lengths.txt
  utl::redirectStringEnd
  exit
}

# ESTIMATED WIRES
# Every wire and via of the global-route estimate, as the estimator lists them.
set_debug_level EST est_rc 1
utl::redirectFileBegin $out_dir/estimate_wires.log
estimate_parasitics -global_routing
utl::redirectFileEnd
