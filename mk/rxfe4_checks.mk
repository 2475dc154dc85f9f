# RXFE4: OWN CHECKS
# The release check targets, pointed at rxfe4's final database, netlist and layout, as for the ECO. The RTL runs
# take rxfe4's patched copy and name its top, and the gate-level runs read the top from the netlist.
RXFE4_TOP := rxfe4
RXFE4_CHECKS_DIR := $(RXFE4_BUILD)/checks
RXFE4_SCAN_DIR := $(RXFE4_BUILD)/scan_sim
RXFE4_STITCH_REPORT := $(RXFE4_FLOW)/scan_stitch.log
RXFE4_CHECKS := CHECKS_DIR=$(RXFE4_CHECKS_DIR) FINAL_ODB=$(RXFE4_FLOW)/final.odb TM2_GDS=$(RXFE4_FLOW)/final.gds \
  FINAL_SPEF_SLOW=$(RXFE4_FLOW)/final_slow.spef FINAL_SPEF_FAST=$(RXFE4_FLOW)/final_fast.spef \
  PLACED_ODB=$(RXFE4_FLOW)/place.odb SCAN_DIR=$(RXFE4_SCAN_DIR) SCAN_NETLIST=$(RXFE4_FLOW)/final.v \
  SCAN_STITCH_REPORT=$(RXFE4_STITCH_REPORT)

.PHONY: rxfe4-own-checks rxfe4-check-occ-rtl rxfe4-check-xprop-rtl rxfe4-check-floorplan rxfe4-checks-bad \
        rxfe4-check-scan-bad rxfe4-check-occ-bad rxfe4-check-xprop-bad rxfe4-check-clock-tree-bad

rxfe4-own-checks: $(RXFE4_FLOW)/final.gds $(RXFE4_SRC)/patched
	$(MAKE) -k check-scan check-occ-gate check-xprop-gate check-tm2 check-clock-tree rxfe4-check-occ-rtl \
	  rxfe4-check-xprop-rtl rxfe4-check-floorplan $(RXFE4_CHECKS)

# RTL RUNS
rxfe4-check-occ-rtl rxfe4-check-xprop-rtl rxfe4-check-occ-bad rxfe4-check-xprop-bad: CHECKS_DIR = $(RXFE4_CHECKS_DIR)

rxfe4-check-occ-rtl: $(RXFE4_SRC)/patched
	$(call occ_run,--root $(RXFE4_SRC) --top $(RXFE4_TOP) --steps $(OCC_STEPS),occ_rtl)

rxfe4-check-xprop-rtl: $(RXFE4_SRC)/patched
	$(CHECKS_PYTHON) scripts/xprop_sim.py --root $(RXFE4_SRC) --top $(RXFE4_TOP) --out $(CHECKS_DIR)/xprop_rtl

# FLOORPLAN AND SCAN TARGETS
rxfe4-check-floorplan: $(RXFE4_FLOW)/final.odb
	$(PYTHON) scripts/check_floorplan.py $<

# BAD INPUTS
rxfe4-checks-bad: rxfe4-check-scan-bad rxfe4-check-occ-bad rxfe4-check-xprop-bad rxfe4-check-clock-tree-bad

# The chain lengths that the scan run expects come from rxfe4's own stitch report. Two flops in chains 2 and 5 swap
# their scan inputs, so chain 2 grows past the searched length and chain 5 is about 200 flops short. Then the good
# netlist is run against release 1.0's stitch report, and every chain must differ from the 469 or 468 flops
# stitched there.
rxfe4-check-scan-bad: $(RXFE4_FLOW)/final.gds
	@mkdir -p $(RXFE4_SCAN_DIR)/bad
	$(SCAN_PYTHON) tests/cases/scan_sim/swap_scan_inputs.py $(RXFE4_FLOW)/final.v $(RXFE4_SCAN_DIR)/bad/netlist.v
	! $(SCAN_PYTHON) scripts/scan_sim.py $(RXFE4_SCAN_DIR)/bad/netlist.v --stitch-report $(RXFE4_STITCH_REPORT) \
	  --out $(RXFE4_SCAN_DIR)/bad/run > $(RXFE4_SCAN_DIR)/bad.txt 2>&1
	grep -q "ERROR chain 2 broken" $(RXFE4_SCAN_DIR)/bad.txt
	length=$$(sed -n 's/^chain 5: \([0-9]*\) flops.*/\1/p' $(RXFE4_STITCH_REPORT)); \
	  grep -q "ERROR chain 5 is shorter than stitched: [0-9]* flops, $$length expected" $(RXFE4_SCAN_DIR)/bad.txt
	@grep "ERROR\|SCAN SIM" $(RXFE4_SCAN_DIR)/bad.txt
	! $(SCAN_PYTHON) scripts/scan_sim.py $(RXFE4_FLOW)/final.v --stitch-report $(FLOW_BUILD)/scan_stitch.log \
	  --out $(RXFE4_SCAN_DIR)/bad/release_report > $(RXFE4_SCAN_DIR)/bad_release_report.txt 2>&1
	test "$$(grep -c '^ERROR chain [0-7] \(broken\|is longer\|is shorter\)' $(RXFE4_SCAN_DIR)/bad_release_report.txt)" = 8
	@grep "ERROR\|SCAN SIM" $(RXFE4_SCAN_DIR)/bad_release_report.txt

# A select that follows scan_en, and an fft_valid register without reset, in rxfe4's RTL.
rxfe4-check-occ-bad: $(RXFE4_SRC)/patched
	@mkdir -p $(CHECKS_DIR)
	$(call occ_bad_run,--root $(RXFE4_SRC) --top $(RXFE4_TOP) --occ tests/cases/occ_sim/occ_bad.sv,occ_bad,follows neither clock)

rxfe4-check-xprop-bad: $(RXFE4_SRC)/patched
	@mkdir -p $(CHECKS_DIR)
	! $(CHECKS_PYTHON) scripts/xprop_sim.py --root $(RXFE4_SRC) --top $(RXFE4_TOP) \
	  --patch tests/cases/xprop_sim/fft_valid_no_reset.patch --out $(CHECKS_DIR)/xprop_bad > $(CHECKS_DIR)/xprop_bad.txt 2>&1
	grep -q "ERROR fft_valid is" $(CHECKS_DIR)/xprop_bad.txt
	@tail -3 $(CHECKS_DIR)/xprop_bad.txt

# rxfe4's placed database read with propagated clocks has no tree and must fail.
rxfe4-check-clock-tree-bad: $(RXFE4_FLOW)/place.odb
	$(MAKE) check-clock-tree-bad $(RXFE4_CHECKS)

# CLUSTER COUNT
# The top is read as synthesis reads it, by slang with the kit's cells and macros from Liberty, and only the cluster
# count is set here. Four clusters must elaborate, and three must stop on the top's own check.
RXFE4_ELABORATE_DIR := $(RXFE4_BUILD)/elaborate
rxfe4_elaborate = yosys -p 'read_liberty -lib $(LIB_FILES); read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs \
  --ignore-assertions --top $(RXFE4_TOP) -G NUM_CLUSTERS=$(1) $(RXFE4_RTL_FILES)' > $(RXFE4_ELABORATE_DIR)/clusters_$(1).log 2>&1

.PHONY: rxfe4-check-clusters rxfe4-check-clusters-bad
rxfe4-check-clusters: $(RXFE4_SRC)/patched
	@mkdir -p $(RXFE4_ELABORATE_DIR)
	$(call rxfe4_elaborate,4) || { tail -20 $(RXFE4_ELABORATE_DIR)/clusters_4.log; exit 1; }
	@grep "^Build succeeded" $(RXFE4_ELABORATE_DIR)/clusters_4.log

rxfe4-check-clusters-bad: $(RXFE4_SRC)/patched
	@mkdir -p $(RXFE4_ELABORATE_DIR)
	! $(call rxfe4_elaborate,3)
	grep -q 'error: $$fatal encountered: rxfe4 needs NUM_CLUSTERS = 4' $(RXFE4_ELABORATE_DIR)/clusters_3.log
	@grep "error:\|^Build failed" $(RXFE4_ELABORATE_DIR)/clusters_3.log

# RELEASE DEFS
# rxfe4 shares the release flow scripts, so the final DEFs of release 1.0 and 1.1 are held to the checksums of
# their signed-off runs, rxfe4's to that of release 2.0, and rxfe4-lp's to that of release 2.1.
RELEASE_DEF_SUMS := signoff/release_defs.md5

.PHONY: check-release-defs check-release-defs-bad
check-release-defs:
	md5sum $$(awk '{ print $$2 }' $(RELEASE_DEF_SUMS))
	md5sum --check --strict $(RELEASE_DEF_SUMS)

# Every digit of every checksum set to zero must fail on every file.
check-release-defs-bad:
	@mkdir -p $(RXFE4_CHECKS_DIR)
	awk '{ gsub(/[0-9a-f]/, "0", $$1); print $$1 "  " $$2 }' $(RELEASE_DEF_SUMS) > $(RXFE4_CHECKS_DIR)/release_defs_bad.md5
	! md5sum --check --strict $(RXFE4_CHECKS_DIR)/release_defs_bad.md5 > $(RXFE4_CHECKS_DIR)/release_defs_bad.txt 2>&1
	test "$$(grep -c ': FAILED$$' $(RXFE4_CHECKS_DIR)/release_defs_bad.txt)" = "$$(wc -l < $(RELEASE_DEF_SUMS))"
	@cat $(RXFE4_CHECKS_DIR)/release_defs_bad.txt
