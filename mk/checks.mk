CHECKS_DIR := build/checks
CHECKS_PYTHON := $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
CHECKS_OPENROAD := openroad -exit -no_init
CHECK_MODES := func shift capture

FINAL_ODB ?= build/flow/final.odb
FINAL_SPEF_SLOW ?=
FINAL_SPEF_FAST ?=
FINAL_NETLIST ?= $(CHECKS_DIR)/final.v
OCC_STEPS ?= 95
OCC_GATE_STEPS ?= 377
TM2_GDS ?= build/flow/final.gds
CLOCK_TREE_ODB ?= $(FINAL_ODB)
CLOCK_TREE_SPEF_SLOW ?= $(FINAL_SPEF_SLOW)
CLOCK_TREE_SPEF_FAST ?= $(FINAL_SPEF_FAST)
PLACED_ODB ?= build/flow/place.odb

.PHONY: check-occ check-occ-rtl check-occ-gate check-occ-bad check-xprop check-xprop-rtl check-xprop-gate \
        check-xprop-bad check-tm2 check-tm2-bad check-clock-tree check-clock-tree-placed check-clock-tree-bad

# NETLIST AND DELAYS
# Without a SPEF the wires are estimated from placement, so sign-off passes the extracted ones.
$(CHECKS_DIR)/final_%.sdf: $(FINAL_ODB)
	@mkdir -p $(@D)
	ODB=$< SDC=constraints/func.sdc CORNER=$* OUT_NETLIST=$(CHECKS_DIR)/final_$*.v OUT_SDF=$@ \
	  SPEF=$(FINAL_SPEF_$(if $(filter slow,$*),SLOW,FAST)) \
	  $(CHECKS_OPENROAD) scripts/write_sdf.tcl > $(CHECKS_DIR)/write_sdf_$*.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/write_sdf_$*.log; exit 1; }
	@tail -1 $(CHECKS_DIR)/write_sdf_$*.log

$(CHECKS_DIR)/final.v: $(CHECKS_DIR)/final_slow.sdf
	cp $(CHECKS_DIR)/final_slow.v $@

# OCC PULSES
check-occ: check-occ-rtl check-occ-gate

check-occ-rtl:
	$(CHECKS_PYTHON) scripts/occ_sim.py --steps $(OCC_STEPS) --out $(CHECKS_DIR)/occ_rtl

# Only the fan-in cone of the two OCC outputs is simulated, with the block's own delays for its cells and wires.
# It runs in seconds, so the phase is swept in 25 ps steps.
check-occ-gate: $(CHECKS_DIR)/final_slow.sdf $(CHECKS_DIR)/final_fast.sdf
	@failed=0; for corner in slow fast; do \
	  $(CHECKS_PYTHON) scripts/occ_sim.py --netlist $(CHECKS_DIR)/final_$$corner.v --cut \
	    --sdf $(CHECKS_DIR)/final_$$corner.sdf --steps $(OCC_GATE_STEPS) --timeout 900 \
	    --out $(CHECKS_DIR)/occ_cut/$$corner || failed=1; \
	done; exit $$failed

# The OCC whose select follows scan_en must fail with narrow pulses.
check-occ-bad:
	@mkdir -p $(CHECKS_DIR)
	! $(CHECKS_PYTHON) scripts/occ_sim.py --occ tests/cases/occ_sim/occ_bad.sv --out $(CHECKS_DIR)/occ_bad \
	  > $(CHECKS_DIR)/occ_bad.txt 2>&1
	grep -q "follows neither clock" $(CHECKS_DIR)/occ_bad.txt
	@tail -7 $(CHECKS_DIR)/occ_bad.txt

# FOUR-STATE RESET
check-xprop: check-xprop-rtl check-xprop-gate

check-xprop-rtl:
	$(CHECKS_PYTHON) scripts/xprop_sim.py --out $(CHECKS_DIR)/xprop_rtl

check-xprop-gate: $(FINAL_NETLIST)
	$(CHECKS_PYTHON) scripts/xprop_sim.py --netlist $< --out $(CHECKS_DIR)/xprop_gate

# An fft_valid register without reset must stay unknown after reset.
check-xprop-bad:
	@mkdir -p $(CHECKS_DIR)
	! $(CHECKS_PYTHON) scripts/xprop_sim.py --patch tests/cases/xprop_sim/fft_valid_no_reset.patch \
	  --out $(CHECKS_DIR)/xprop_bad > $(CHECKS_DIR)/xprop_bad.txt 2>&1
	grep -q "ERROR fft_valid is" $(CHECKS_DIR)/xprop_bad.txt
	@tail -3 $(CHECKS_DIR)/xprop_bad.txt

# TOPMETAL2
check-tm2:
	$(CHECKS_PYTHON) scripts/check_tm2.py $(TM2_GDS)

# The case holds a wide strap 3 um from a thin line over 200 um and a U-shaped strap with a 3 um notch, beside
# three legal pairs, so exactly two spaces must be reported.
check-tm2-bad:
	@mkdir -p $(CHECKS_DIR)
	$(CHECKS_PYTHON) tests/cases/check_tm2/make_bad_gds.py $(CHECKS_DIR)/tm2_bad.gds
	! $(CHECKS_PYTHON) scripts/check_tm2.py $(CHECKS_DIR)/tm2_bad.gds --allow-shapes > $(CHECKS_DIR)/tm2_bad.txt
	test "$$(grep -c 'TM2.bR space 3.000 um' $(CHECKS_DIR)/tm2_bad.txt)" = 2
	@cat $(CHECKS_DIR)/tm2_bad.txt

# CLOCK INSERTION AND SKEW
define clock_tree_run
	@mkdir -p $(CHECKS_DIR)
	@failed=0; for mode in $(CHECK_MODES); do \
	  ODB=$(1) SDC=constraints/$$mode.sdc SPEF_SLOW=$(word 1,$(2)) SPEF_FAST=$(word 2,$(2)) IDEAL_CLOCKS=$(3) \
	    $(CHECKS_OPENROAD) scripts/check_clock_tree.tcl > $(CHECKS_DIR)/$(4)_$$mode.log 2>&1 || failed=1; \
	  grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components' $(CHECKS_DIR)/$(4)_$$mode.log; \
	done; exit $$failed
endef

check-clock-tree:
	$(call clock_tree_run,$(CLOCK_TREE_ODB),$(CLOCK_TREE_SPEF_SLOW) $(CLOCK_TREE_SPEF_FAST),0,clock_tree)

# Before the tree the clocks are ideal, so this shows only that every sink is reached.
check-clock-tree-placed:
	$(call clock_tree_run,$(PLACED_ODB),,1,clock_tree_placed)

# The placed database read with propagated clocks has no tree and must fail.
check-clock-tree-bad:
	@mkdir -p $(CHECKS_DIR)
	! ODB=$(PLACED_ODB) SDC=constraints/func.sdc IDEAL_CLOCKS=0 \
	  $(CHECKS_OPENROAD) scripts/check_clock_tree.tcl > $(CHECKS_DIR)/clock_tree_bad.log 2>&1
	grep -q "insertion .* over 2.7 ns" $(CHECKS_DIR)/clock_tree_bad.log
	@grep "ERROR\|CHECK" $(CHECKS_DIR)/clock_tree_bad.log
