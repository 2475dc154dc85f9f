# ECO ROUNDS
# The crossing bound of 9.4 ns was missed by up to 0.72 ns on the variant's routed database, through address and
# pointer nets whose slew reached 3.3 ns at the slow corner. A slew limit of 1.0 ns for the whole electrical
# repair changed 243 cells, and detailed routing then stalled at 206 violations.
set flow_settings(eco_crossing_slew) 0.5
