source [file dirname [info script]]/load.tcl
load_stage pdn
read_constraints $::env(FLOW_SDC)

# GLOBAL PLACEMENT
set_routing_layers -signal Metal2-TopMetal1
global_placement -density 0.55 -timing_driven -pad_left 1 -pad_right 1

# Timing-driven placement adds buffers, which need their supplies.
global_connect

save_stage gplace
