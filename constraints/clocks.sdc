set constraints_dir [file dirname [info script]]

# FAST CLOCKS
create_clock -name adc_clk -period 9.435 [get_ports adc_clk]
create_clock -name clk_core -period 9.435 [get_ports clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks {adc_clk clk_core}]

# HOST AND TESTER CLOCKS
if {$mode in {func capture}} {
  create_clock -name clk_cfg -period 50 [get_ports clk_cfg]
  set_clock_uncertainty -setup 1.5 [get_clocks clk_cfg]
}
if {$mode eq "shift"} {
  create_clock -name scan_clk -period 40 [get_ports scan_clk]
  set_clock_uncertainty -setup 1.5 [get_clocks scan_clk]
}
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
# The block's timing views are written with the clock ports undriven, because write_timing_model counts the
# driving cell into every arc from the clock.
if {!([info exists ::timing_views] && $::timing_views)} {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {adc_clk clk_core clk_cfg scan_clk}]
}
set_load 0.020 [all_outputs]
