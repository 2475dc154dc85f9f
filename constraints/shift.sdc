set mode shift
source [file join [file dirname [info script]] clocks.sdc]

# MODE PINS
# shift: test_mode is high for the whole test.
set_case_analysis 1 [get_ports test_mode]
# shift: scan_en is high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# CLOCK SELECTS
# shift: S = 1, the core OCC passes scan_clk through its scan gate.
set_case_analysis 1 [get_pins u_occ_core.u_out_mux/S]
# shift: S = 1, the adc OCC passes scan_clk through its scan gate.
set_case_analysis 1 [get_pins u_occ_adc.u_out_mux/S]
# shift: the functional input of both OCC muxes is cut as well, because the timer's clock network ignores the
# constant select and would otherwise see the functional clock at every register.
set_disable_timing -from A0 -to X [get_cells {u_occ_core.u_out_mux u_occ_adc.u_out_mux}]
# shift: S = 1, the cfg domain runs on scan_clk.
set_case_analysis 1 [get_pins u_clk_test_mux.u_mux/S]

source $constraints_dir/interfaces.sdc
source $constraints_dir/crossings.sdc
