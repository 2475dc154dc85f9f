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
