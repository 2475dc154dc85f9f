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
        check-xprop-bad check-tm2 check-tm2-bad check-route-violations-bad check-clock-tree check-clock-tree-placed check-clock-tree-bad

# NETLIST AND DELAYS
# Without a SPEF the wires are estimated from placement, so sign-off passes the extracted ones.
$(CHECKS_DIR)/final_%.sdf: $(FINAL_ODB) $(FINAL_SPEF_SLOW) $(FINAL_SPEF_FAST)
	@mkdir -p $(@D)
	ODB=$< SDC=constraints/func.sdc CORNER=$* OUT_NETLIST=$(CHECKS_DIR)/final_$*.v OUT_SDF=$@ \
	  SPEF=$(FINAL_SPEF_$(if $(filter slow,$*),SLOW,FAST)) \
	  $(CHECKS_OPENROAD) scripts/write_sdf.tcl > $(CHECKS_DIR)/write_sdf_$*.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/write_sdf_$*.log; exit 1; }
	@tail -1 $(CHECKS_DIR)/write_sdf_$*.log

$(CHECKS_DIR)/final.v: $(CHECKS_DIR)/final_slow.sdf
	cp $(CHECKS_DIR)/final_slow.v $@

# OCC PULSES
# The listing holds a line per capture, so only the tables and the verdict are shown here.
define occ_run
	@mkdir -p $(CHECKS_DIR)
	@$(CHECKS_PYTHON) scripts/occ_sim.py $(1) --out $(CHECKS_DIR)/$(2) > $(CHECKS_DIR)/$(2).txt 2>&1; status=$$?; \
	  grep -Ev '^ +[0-9]+ +[0-9]+ |^capture  ' $(CHECKS_DIR)/$(2).txt | cat -s; echo "every capture: $(CHECKS_DIR)/$(2).txt"; exit $$status
endef

check-occ: check-occ-rtl check-occ-gate

check-occ-rtl:
	$(call occ_run,--steps $(OCC_STEPS),occ_rtl)

# Only the fan-in cone of the two OCC outputs is simulated, with the block's own delays for its cells and wires.
# It runs in seconds, so the phase is swept in 25 ps steps. Delays from estimated wires are refused.
check-occ-gate: $(CHECKS_DIR)/final_slow.sdf $(CHECKS_DIR)/final_fast.sdf
	@grep -q "wires from SPEF" $(CHECKS_DIR)/write_sdf_slow.log || { echo "ERROR final_slow.sdf has no extracted wires"; exit 1; }
	@grep -q "wires from SPEF" $(CHECKS_DIR)/write_sdf_fast.log || { echo "ERROR final_fast.sdf has no extracted wires"; exit 1; }
	$(call occ_run,--netlist $(CHECKS_DIR)/final_slow.v --cut --sdf $(CHECKS_DIR)/final_slow.sdf --steps $(OCC_GATE_STEPS) --timeout 900,occ_gate_slow)
	$(call occ_run,--netlist $(CHECKS_DIR)/final_fast.v --cut --sdf $(CHECKS_DIR)/final_fast.sdf --steps $(OCC_GATE_STEPS) --timeout 900,occ_gate_fast)

# Every faulty input must fail with its own miss: a select that follows scan_en, a capture without its launch pulse,
# a sequencer that leaves functional mode on test_mode alone, a shift that ignores test_mode falling, and 1.1 ns of
# duty-cycle distortion in the core OCC multiplexer.
define occ_bad_run
	! $(CHECKS_PYTHON) scripts/occ_sim.py $(1) --out $(CHECKS_DIR)/$(2) > $(CHECKS_DIR)/$(2).txt 2>&1
	grep -q "$(3)" $(CHECKS_DIR)/$(2).txt
	@grep -m 1 "$(3)" $(CHECKS_DIR)/$(2).txt
	@tail -1 $(CHECKS_DIR)/$(2).txt
endef

check-occ-bad:
	@mkdir -p $(CHECKS_DIR)
	$(call occ_bad_run,--occ tests/cases/occ_sim/occ_bad.sv,occ_bad,follows neither clock)
	$(call occ_bad_run,--occ tests/cases/occ_sim/occ_bad_capture.sv,occ_bad_capture,1 functional and 0 scan pulses in capture)
	$(call occ_bad_run,--occ tests/cases/occ_sim/occ_bad_test_rise.sv,occ_bad_test_rise,test_mode rise.*functional are expected)
	$(call occ_bad_run,--occ tests/cases/occ_sim/occ_bad_test_fall.sv,occ_bad_test_fall,test_mode fall in shift.*functional are expected)
	$(call occ_bad_run,--sdf tests/cases/occ_sim/out_mux_duty.sdf,occ_bad_duty,core OCC.*func low phase of 3.6)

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

# ROUTING VIOLATIONS
# The case's iteration 1 report has a box line without its layer.
check-route-violations-bad:
	@mkdir -p $(CHECKS_DIR)
	! $(CHECKS_PYTHON) scripts/route_violations.py tests/cases/route_violations/droute.log \
	  tests/cases/route_violations/bad/droute_drc.rpt > $(CHECKS_DIR)/route_violations_bad.txt
	grep -q "droute_drc.rpt-1.rpt:7: unparsed violation" $(CHECKS_DIR)/route_violations_bad.txt
	$(CHECKS_PYTHON) scripts/route_violations.py tests/cases/route_violations/droute.log \
	  tests/cases/route_violations/good/droute_drc.rpt --area rank=1559.54,1029.50,2364.02,1113.86
	@cat $(CHECKS_DIR)/route_violations_bad.txt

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
