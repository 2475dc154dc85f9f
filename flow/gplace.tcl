source [file dirname [info script]]/load.tcl
load_stage pdn
read_constraints $::env(FLOW_SDC)

# GLOBAL PLACEMENT
set_routing_layers -signal Metal2-TopMetal1
# A level with placement regions turns timing-driven placement off. With regions, its virtual buffering stopped
# with RSZ-2008 (wire step options empty) on a net inside a region in this OpenROAD, also when the buffering
# started at 50% overflow.
set timing_mode {-timing_driven}
if {[info exists ::env(GPLACE_TIMING_DRIVEN)] && !$::env(GPLACE_TIMING_DRIVEN)} { set timing_mode {} }
global_placement -density 0.55 {*}$timing_mode -pad_left 1 -pad_right 1

# PLACEMENT REGIONS
# A region holds its group only through global placement. The detailed placer treats a region as a fence
# for every cell outside its group, and repair and clock buffers join no group, so they would be legalized
# outside it, away from their nets.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Timing-driven placement adds buffers, which need their supplies.
global_connect

save_stage gplace
