set views_dir $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
read_db $::env(FLOW_BUILD)/final.odb

# ABSTRACT AND NETLIST
# Antenna areas and the TopMetal1 cut-outs are added to the abstract afterwards by scripts/finish_abstract.py.
write_abstract_lef -bloat_occupied_layers $views_dir/logs/${design}_abstract.lef
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views_dir/$design.v
