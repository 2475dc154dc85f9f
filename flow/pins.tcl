proc channel_span {left right} {
  global macro_halo
  set x1 [expr {[ord::dbu_to_microns [[$left getBBox] xMax]] + $macro_halo}]
  set x2 [expr {[ord::dbu_to_microns [[$right getBBox] xMin]] - $macro_halo}]
  return "$x1-$x2"
}
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

# NORTH
# Clock, reset and scan pins share the west channel with the core OCC at its mouth; the register port takes the east one.
set clock_channel [channel_span [lindex $north_row 0] [lindex $north_row 1]]
set register_channel [channel_span [lindex $north_row 1] [lindex $north_row 2]]
set_io_pin_constraint -region top:$clock_channel -group -order \
  -pin_names [concat [bus scan_in 8] scan_en test_mode scan_clk clk_core rst_core_n [bus scan_out 8]]
set_io_pin_constraint -region top:$register_channel -group -order \
  -pin_names [concat clk_cfg rst_cfg_n cfg_req cfg_we [bus cfg_addr 8] [bus cfg_wdata 32] cfg_ack cfg_irq [bus cfg_rdata 32]]

# SOUTH
# Reference pins in the channel between the cluster 2 and cluster 3 memories, nearest the centre of all five histories.
set_io_pin_constraint -region bottom:[channel_span [lindex $south_row 0] [lindex $south_row 1]] -group -order \
  -pin_names [concat [bus ref_data 20] ref_sym]

# WEST AND EAST
# AFE pins in the middle of the west band; FFT pins on the east band next to the head memory.
set band_bottom [expr {[ord::dbu_to_microns [[[lindex $south_row 0] getBBox] yMax]] + $macro_halo}]
set band_top [expr {[ord::dbu_to_microns [[[lindex $north_row 0] getBBox] yMin]] - $macro_halo}]
set_io_pin_constraint -region left:$band_bottom-$band_top -group -order \
  -pin_names [concat [bus afe_data 48] rst_adc_n adc_clk]
set head_top [expr {[ord::dbu_to_microns [[[lindex $south_row 2] getBBox] yMax]] + $macro_halo}]
set_io_pin_constraint -region right:$head_top-[expr {($band_bottom + $band_top) / 2}] -group -order \
  -pin_names [concat [bus fft_data 32] fft_valid fft_sym]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2
