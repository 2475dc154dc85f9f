set mode func
source [file join [file dirname [info script]] clocks.sdc]

# MODE PINS
# func: test_mode is tied low in mission mode.
set_case_analysis 0 [get_ports test_mode]
# func: scan_en is low outside shift.
set_case_analysis 0 [get_ports scan_en]
# func: scan_clk is held low outside shift, so the scan gates see no clock.
set_case_analysis 0 [get_ports scan_clk]

# CLOCK SELECTS
# func: S = 0, the core OCC passes clk_core through its functional gate.
set_case_analysis 0 [get_pins u_occ_core.u_out_mux/S]
# func: S = 0, the adc OCC passes adc_clk through its functional gate.
set_case_analysis 0 [get_pins u_occ_adc.u_out_mux/S]
# func: S = 0, the cfg domain runs on clk_cfg.
set_case_analysis 0 [get_pins u_clk_test_mux.u_mux/S]

# SCAN GATES
# func: the scan gates stay closed, because the OCC sequencer enters shift only with test_mode high.
set_case_analysis 0 [get_pins {u_occ_core.u_scan_cg.u_cell/GATE u_occ_adc.u_scan_cg.u_cell/GATE}]

source $constraints_dir/interfaces.sdc
source $constraints_dir/crossings.sdc
