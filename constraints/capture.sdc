set mode capture
source [file join [file dirname [info script]] clocks.sdc]

# MODE PINS
# capture: test_mode is high for the whole test.
set_case_analysis 1 [get_ports test_mode]
# capture: scan_en stays low while the OCCs issue their launch and capture pulses.
set_case_analysis 0 [get_ports scan_en]
# capture: scan_clk is held low outside shift, so the scan gates see no clock.
set_case_analysis 0 [get_ports scan_clk]

# CLOCK SELECTS
# capture: S = 0, the launch and capture pulses of clk_core pass the functional gate.
set_case_analysis 0 [get_pins u_occ_core.u_out_mux/S]
# capture: S = 0, the launch and capture pulses of adc_clk pass the functional gate.
set_case_analysis 0 [get_pins u_occ_adc.u_out_mux/S]
# capture: S = 0, the cfg domain runs on clk_cfg, which the tester pulses.
set_case_analysis 0 [get_pins u_clk_test_mux.u_mux/S]

# SCAN GATES
# capture: the scan gates stay closed, because the OCC sequencer enters shift only with scan_en high.
set_case_analysis 0 [get_pins {u_occ_core.u_scan_cg.u_cell/GATE u_occ_adc.u_scan_cg.u_cell/GATE}]

source $constraints_dir/interfaces.sdc
source $constraints_dir/crossings.sdc
