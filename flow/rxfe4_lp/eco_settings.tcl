# ECO ROUNDS
# The crossing bound of 9.4 ns was missed by up to 0.72 ns on the variant's routed database, through address and
# pointer nets whose slew reached 3.3 ns at the slow corner.
set flow_settings(eco_max_slew) 1.0
