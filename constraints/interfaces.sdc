source /opt/signoff/sdc.tcl

# In shift both fast domains run on scan_clk, which then launches and captures every datapath port.
set adc_clock [expr {$mode eq "shift" ? "scan_clk" : "adc_clk"}]
set core_clock [expr {$mode eq "shift" ? "scan_clk" : "clk_core"}]

# AFE BUS
# The AFE forwards adc_clk with its samples, so the window counts from the clock at our pin.
set afe_inputs [get_ports afe_data*]
set_input_delay -clock $adc_clock -min 1.2 $afe_inputs
set_input_delay -clock $adc_clock -max 5.2 $afe_inputs

# REFERENCE INPUT
set core_outside [at_mean_arrival $core_clock]
set ref_inputs [get_ports {ref_data* ref_sym}]
set_input_delay {*}$core_outside -min 0.0 $ref_inputs
set_input_delay {*}$core_outside -max 4.2 $ref_inputs

# FFT OUTPUT
set fft_outputs [get_ports {fft_data* fft_valid fft_sym}]
set_output_delay {*}$core_outside -min 0.0 $fft_outputs
set_output_delay {*}$core_outside -max 4.7 $fft_outputs

# REGISTER PORT
set cfg_clock [expr {$mode eq "shift" ? "scan_clk" : "clk_cfg"}]
set cfg_budget [expr {0.4 * [get_property [get_clocks $cfg_clock] period]}]
set cfg_outside [at_mean_arrival $cfg_clock]
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata* cfg_irq}]
set_input_delay {*}$cfg_outside -min 0.0 $cfg_inputs
set_input_delay {*}$cfg_outside -max $cfg_budget $cfg_inputs
set_output_delay {*}$cfg_outside -min 0.0 $cfg_outputs
set_output_delay {*}$cfg_outside -max $cfg_budget $cfg_outputs

# SCAN PORTS
if {$mode eq "shift"} {
  set scan_outside [at_mean_arrival scan_clk]
  set scan_budget [expr {0.4 * [get_property [get_clocks scan_clk] period]}]
  set scan_inputs [get_ports {scan_en scan_in*}]
  set_input_delay {*}$scan_outside -min 0.0 $scan_inputs
  set_input_delay {*}$scan_outside -max $scan_budget $scan_inputs
  set_output_delay {*}$scan_outside -min 0.0 [get_ports scan_out*]
  set_output_delay {*}$scan_outside -max $scan_budget [get_ports scan_out*]
}
