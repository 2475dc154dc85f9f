set crossing_bound 9.4

# RESETS
# Each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain, which also
# releases the far side of every crossing that it feeds. The zero input delay only gives the timer a start for the
# bound, which keeps assertion within one fast period, and hold is not checked from a pin with no timing.
set reset_clocks [dict create rst_adc_n adc_clk rst_core_n clk_core rst_cfg_n $cfg_clock]
dict for {reset_port reset_clock} $reset_clocks {
  set_input_delay 0.0 -clock $reset_clock [get_ports $reset_port]
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports $reset_port]
  set_false_path -hold -from [get_ports $reset_port]
}

# SCAN INPUTS OUTSIDE SHIFT
# In func and capture scan_in reaches only the scan data pin of the first flop of each chain, which scan_en
# deselects, and the tester holds it still. It is bounded like an asynchronous input, because the limits give
# it a budget in shift alone.
if {$mode in {func capture}} {
  set scan_inputs [get_ports scan_in*]
  set_input_delay 0.0 -clock clk_core $scan_inputs
  set_max_delay $crossing_bound -ignore_clock_latency -from $scan_inputs
  set_false_path -hold -from $scan_inputs
}

if {$mode in {func capture}} {
  # ADC TO CORE
  # The FIFO write pointer is Gray coded into a two-flop synchronizer, a FIFO word is read only once the
  # synchronized pointer shows it written, and the adc reset status has its own synchronizer. The bound keeps
  # each within one clk_core period, and hold is not checked between unrelated clocks.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk_core]

  # CFG TO CORE
  # The request is a level into a two-flop synchronizer, and address, data and write enable are held
  # from before the request rises until the acknowledge returns.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]

  # CORE TO CFG
  # The acknowledge is a level into a two-flop synchronizer, read data is held until the request falls, and
  # the interrupt has its own synchronizer.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
}

if {$mode eq "shift"} {
  # OCC SELECT
  # Each OCC's scan select leaves a flop on the functional clock and enters a latch that is open only while
  # scan_clk is low. The tester gives the first shift edge two scan_clk periods (80 ns) after scan_en rises.
  # The OCC takes up to four functional periods (37.7 ns), the scan enable tree and insertion about 3 ns and
  # this bound 9.4 ns more, about 50 ns in all, which one period (40 ns) would not cover.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks {adc_clk clk_core}] -to [get_clocks scan_clk]
  set_false_path -hold -from [get_clocks {adc_clk clk_core}] -to [get_clocks scan_clk]
}
