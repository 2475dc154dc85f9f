source [file dirname [info script]]/load.tcl
load_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the block's supply pins; TopMetal2 belongs to the chip grid and stays empty.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# Their supplies are upright Metal4 pins, crossed here by Metal5 straps that the TopMetal1 straps reach.
set sram_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} { lappend sram_masters [$master getName] }
  }
}
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo {10 10 10 10}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.16 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# CHECKS
# Cells are not on rows yet, so only the straps and the macros are checked here.
foreach net {VDD VSS} { check_power_grid -net $net -floorplanning }

save_stage pdn
