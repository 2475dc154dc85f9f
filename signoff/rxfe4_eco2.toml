include = "signoff/rxfe4.limits.toml"
name = "rxfe4-eco2"
design = "eco/design_rxfe4_eco2.json"
patience = 4

[vars]
flow = "build/eco2/rxfe4"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# FROZEN
# ECO 2 is an ECO on the rxfe4 final database. The patch adds gates and sweeps none, so the except list, which
# would name the swept gates of build/eco2/rxfe4/swept_cells.txt, is empty; make rxfe4-eco2-check-frozen-list
# compares it with the run.
[frozen]
start = "build/rxfe4/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["Metal5", "TopVia1", "TopMetal1", "TopMetal2"]
except = []
reason = "the rxfe4 gates whose outputs the patch no longer reads are swept and listed by name; this patch sweeps none"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds test_mode and scan_en low"

# POWER
[power]
workload = "test=workload"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]"]
reason = "no register has a field in write-data bits 27 to 25"

# CROSSINGS
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_adc_n", "rst_core_n", "rst_cfg_n"]
reason = "in test mode the reset synchronizers pass the pins through, and the tester holds every reset high in shift and capture"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_fifo.write_gray", "u_cfg_if.request", "u_reg_file.ack", "u_reg_file.irq_level"]
reason = "Gray-coded FIFO write pointer into clk_core; register-port request level into clk_core; acknowledge and interrupt levels into clk_cfg"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_adc_n", "rst_core_n", "rst_cfg_n"]
to = ["u_rst_sync_adc.*", "u_rst_sync_core.*", "u_rst_sync_cfg.*", "u_cdc_fifo.u_sync_reset.stage1"]
reason = "each reset is released through a two-flop synchronizer in its own domain, and the adc reset is also seen in clk_core through its own synchronizer"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_adc_n", "rst_core_n"]
to = ["u_occ_adc.*", "u_occ_core.*"]
reason = "the OCC sequencers take the raw reset so the functional clock runs before the domain's synchronizer releases; in func test_mode is low, so at release every OCC flop's next state equals its reset state and a late release cannot change it"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_fifo.words"]
reason = "FIFO words are read only after the synchronized Gray pointer shows them written, and are not written again until the pointer wraps eight words later"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_if.core_addr", "u_cfg_if.core_wdata", "u_cfg_if.core_we"]
reason = "address, data and write enable are held from before the request level rises until the acknowledge returns, and clk_core uses them only after its request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.rdata"]
reason = "read data is held from before the acknowledge level rises until the request falls, and clk_cfg takes it only after its acknowledge synchronizer"

# ECO GOALS
# No cell of the rxfe4 database may move. The patch touches 19 nets (8 new, 11 that gain a load, 1 that loses
# one, of which one net both gains and loses), and no other net may be routed again.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 19
