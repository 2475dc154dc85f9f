# ECO ROUNDS
# Before the func round the crossing bound of 9.4 ns was missed by up to 0.72 ns through address and pointer
# nets with 3.3 ns of slew at the slow corner. The round's own repair mended them, and the drivers on any such
# path left under the margin grow. A slew limit of 1.0 ns for the whole electrical repair instead changed 243
# cells, and detailed routing then stalled at 206 violations.
set flow_settings(eco_crossing_slew) 0.5
