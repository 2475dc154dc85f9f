# CLOCK TREE
set flow_settings(clock_trees) own
set flow_settings(tree_leaf_masters) {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set flow_settings(tree_branch_masters) {sg13g2_buf_8 sg13g2_buf_16}
set flow_settings(tree_slew_limit) 0.10
set flow_settings(adc_tree) own
# GLOBAL ROUTING OVER THE RANK MEMORY
# Runs rxfe4-lp-route-1 and -2 kept rxfe4's global routing, which counts every TopMetal1 track over the rank
# memory, the only layer there running north to south. Their detailed routes and ECO rounds took 30 to 64
# iterations, and route 2 ended with a Metal5 short and a 2.585 ns slew net over that memory. With half the
# tracks there, six iterations of detailed routing on the same tree stage's database ended with no violation
# (248 without it).
set flow_settings(rank_topmetal1_adjustment) 0.5

# ECO PATCH ROUND THE MACROS
# With the memory input diodes, ECO 2 put a nor4 north of the rank memory and the and4 that it drives south of it.
# The touched-net route took their net round the memory's west end, 620 um of wire: 2.72 ns of slew against
# 2.507 ns, and 226 against 200 in the antenna check at the and4, which lies 117 um from its driver and got no
# diode. The patch gives a new driver of a net that goes round a macro drive 4, or 2 where its kind has none, and
# each load across a macro from its driver a diode.
set flow_settings(eco_patch_round_macros) 1
