proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}
proc edge_of {inst side} {
  return [ord::dbu_to_microns [[$inst getBBox] $side]]
}

# NORTH
# Pins stand in the channels, two microns clear of the macros, on Metal2 and Metal4 so that the 78 register
# port pins fit one channel. Clock, reset and scan take the west channel with the core OCC at its mouth.
set clock_pins [concat [bus scan_in 8] scan_en test_mode scan_clk clk_core rst_core_n [bus scan_out 8]]
set register_pins [concat clk_cfg rst_cfg_n cfg_req cfg_we [bus cfg_addr 8] [bus cfg_wdata 32] cfg_ack cfg_irq \
  [bus cfg_rdata 32]]
set pin_clearance 2.0
set channel_west [expr {[edge_of [lindex $north_macros 0] xMax] + $pin_clearance}]
set channel_east [expr {[edge_of [lindex $north_macros 1] xMin] - $pin_clearance}]
if {[llength $north_macros] == 3} {
  set_io_pin_constraint -region top:$channel_west-$channel_east -group -order -pin_names $clock_pins
  set register_west [expr {[edge_of [lindex $north_macros 1] xMax] + $pin_clearance}]
  set register_east [expr {[edge_of [lindex $north_macros 2] xMin] - $pin_clearance}]
  set_io_pin_constraint -region top:$register_west-$register_east -group -order -pin_names $register_pins
} else {
  # One wide channel: clock and scan in its west half, the register port in its east half.
  set channel_middle [expr {($channel_west + $channel_east) / 2}]
  set_io_pin_constraint -region top:$channel_west-[expr {$channel_middle - 10}] -group -order -pin_names $clock_pins
  set_io_pin_constraint -region top:[expr {$channel_middle + 10}]-$channel_east -group -order -pin_names $register_pins
}

# SOUTH
# Reference pins at the centre of the south edge, in the open middle of the south row.
set die_middle [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]] / 2}]
set_io_pin_constraint -region bottom:[expr {$die_middle - 30}]-[expr {$die_middle + 30}] -group -order \
  -pin_names [concat [bus ref_data 20] ref_sym]

# WEST AND EAST
# AFE pins in the middle of the west band; FFT pins on the east band next to the head memory.
set band_bottom [expr {[edge_of [lindex $south_macros 0] yMax] + $macro_halo}]
set band_top [expr {[edge_of [lindex $north_macros 0] yMin] - $macro_halo}]
set_io_pin_constraint -region left:$band_bottom-$band_top -group -order \
  -pin_names [concat [bus afe_data 48] rst_adc_n adc_clk]
set head_top [expr {[edge_of $head yMax] + $macro_halo}]
set fft_top [expr {max(($band_bottom + $band_top) / 2, $head_top + 100)}]
set_io_pin_constraint -region right:$head_top-$fft_top -group -order \
  -pin_names [concat [bus fft_data 32] fft_valid fft_sym]

place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks
