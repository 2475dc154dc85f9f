# ECO ROUNDS
# Before the func round the crossing bound of 9.4 ns was missed by up to 0.72 ns through address and pointer
# nets with 3.3 ns of slew at the slow corner. The round's own repair mended them, and the drivers on any such
# path left under the margin grow. A slew limit of 1.0 ns for the whole electrical repair instead changed 243
# cells, and detailed routing then stalled at 206 violations.
set flow_settings(eco_crossing_slew) 0.5

# CLOCK TREES
# The trees were sized on the placement estimate. In rxfe4-lp-route-1 the extracted wires gave 20 sg13g2_buf_2
# leaves up to 0.507 ns of slew at the slow corner (304 ps at the typical one, limit 150 ps), the latest core
# register at 2.632 ns (skew 0.827 ns) and one trunk buffer ten loads. The func round splits, sizes and speeds
# the trees on the extracted wires first (flow/rxfe4_lp/eco_clock.tcl). A target of 2.35 ns keeps the earliest
# SRAM clock pin (1.806 ns) within the skew aim of 0.583 ns.
set flow_settings(eco_clock_tree) rxfe4_lp/eco_clock.tcl
set flow_settings(eco_clock_slew) 0.22
set flow_settings(eco_clock_target) 2.35

# MARGINS
# Sign-off read setup at +0.125 ns and hold at +0.068 ns after rounds repaired to 0.1 and 0.08 ns, against aims of
# 0.129 and 0.080 ns, and three pins of one net at 2.559 ns of slew against 2.507 ns after the full reroute:
# setup repair aims at 0.13 ns, hold repair at 0.1 ns, and the electrical repair keeps 10% of slew in hand.
set flow_settings(eco_setup_margin) 0.13
set flow_settings(eco_hold_margin) 0.1
set flow_settings(eco_design_options) {-slew_margin 10}

# DETOURS
# In the third pass the rounds' electrical repair left eight nets beside the rank memory at 2.0 to 2.9 ns of
# slew at the slow corner on the extracted wires, and after the last full reroute seven pins of four of them
# were over the limit of 2.507 ns, the worst at 2.67 ns. The same nets moved by up to 0.4 ns from one reroute
# to the next. Each round gives every net over 1.8 ns a stronger driver (flow/rxfe4_lp/eco_detour.tcl). With
# that alone, the fourth pass left one rank memory data pin at 1.036 ns against its own limit of 0.595 ns, so
# a memory input pin over 0.45 ns counts too.
set flow_settings(eco_detour_slew) 1.8
set flow_settings(eco_detour_macro_slew) 0.45

# MEMORY HOLD
# The fourth and fifth passes read hold at +0.067 ns at the fast corner at sign-off, against the aim of
# +0.080 ns, on two rank memory data pins (A_DIN[13] and [15], from the read register): the shift round had
# repaired hold to 0.1 ns, and its full reroute took 0.03 ns. Every other endpoint stayed over 0.098 ns. The
# shift round puts a delay cell beside each memory input pin under 0.15 ns of hold after its repair.
set flow_settings(eco_shift_sram_hold) 0.15

# MEMORY INPUT DIODES
# The stricter antenna deck, which counts the SRAMs' own wiring, read 225 against 200 on Metal3 at the extension
# head memory's address pin A_ADDR[5] in rxfe4-lp-route-3, where check_antennas saw no fault. The
# last full reroute is the shift round's, so that round puts a diode beside every SRAM input pin that logic drives.
set flow_settings(eco_sram_diodes) shift
