create_clock -name clk_core -period 9.4350 [get_ports {clk_core}]
set_propagated_clock [get_clocks {clk_core}]
set_output_delay 4.7000 -clock [get_clocks {clk_core}] -max -add_delay [get_ports {fft_data[32]}]
set_load -pin_load 0.0200 [get_ports {fft_out[0]}]
set_input_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_rank_engine.state_q[2]$_DFFE_PN0P_/CLK}] [get_ports {ref_data[0]}]
source constraints/clocks.sdc
