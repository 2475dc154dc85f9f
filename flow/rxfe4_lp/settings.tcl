# CLOCK TREE
set flow_settings(clock_trees) own
set flow_settings(tree_leaf_masters) {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set flow_settings(tree_branch_masters) {sg13g2_buf_8 sg13g2_buf_16}
set flow_settings(tree_slew_limit) 0.10
set flow_settings(adc_tree) own
