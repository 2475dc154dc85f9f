# ECO 1: FIFO RESTART THROUGH THE REGISTER PORT
# The release 1.0 sources stay as they are. The patch is applied to a copy, the copy is synthesized with the
# release settings, and the ECO stages work on the release 1.0 final database.
ECO_BUILD := build/eco1
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/rxfe_eco1.patch
ECO_BASE_FILES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh model/*.py))
ECO_RTL_FILES := $(addprefix $(abspath $(ECO_SRC))/,$(RTL_FILES))
ECO_NETLIST := $(ECO_BUILD)/orfs/results/ihp-sg13g2/rxfe/base/1_2_yosys.v

.PHONY: eco-src eco-synth
eco-src: $(ECO_SRC)/patched
eco-synth: $(ECO_BUILD)/1_synth.v

# PATCHED COPY
$(ECO_BUILD)/src.sum: $(ECO_PATCH) $(ECO_BASE_FILES) FORCE
	$(hash_inputs)

$(ECO_SRC)/patched: $(ECO_BUILD)/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

$(ECO_RTL_FILES): $(ECO_SRC)/patched ;

# SYNTHESIS
# Only the patched RTL counts, so a change of the bench alone does not synthesize again.
$(ECO_BUILD)/synth.sum: $(ECO_RTL_FILES) flow/config.mk FORCE
	$(hash_inputs)

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/synth.sum
	rm -rf $(ECO_BUILD)/orfs
	$(SUB_MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(ECO_BUILD)/orfs) \
	  RTL_FILES="$(ECO_RTL_FILES)" NUM_CORES=8 $(abspath $(ECO_NETLIST)) > $(ECO_BUILD)/synth.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/synth.log; exit 1; }
	cp $(ECO_NETLIST) $@
	@grep -A3 "Chip area" $(ECO_BUILD)/orfs/reports/ihp-sg13g2/rxfe/base/synth_stat.txt

# ROUTE OF THE TOUCHED NETS
# Every net whose pins the patch changed is routed in a scratch session in which all other nets are special,
# and its wiring is spliced into the patched DEF. Nets listed in ECO_KEEP_LIST keep the release wiring that
# still reaches their pins, held shapes included, and only their new pins are routed. Deleted nets have
# nothing to route.
ECO_ROUTE := $(ECO_BUILD)/route
ECO_KEEP_LIST := eco/rxfe_eco1_keep.txt
ECO_RELEASE_START := $(FLOW_BUILD)/final
ECO_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
ECO_ROUTE_ENV := FLOW_BUILD=$(abspath $(ECO_ROUTE))

$(ECO_BUILD)/route.sum: $(ECO_BUILD)/patch.odb $(ECO_KEEP_LIST) flow/eco_route.tcl flow/eco_odb.tcl scripts/splice_def.py \
  scripts/keep_wiring.py scripts/def_wiring.py FORCE
	$(call hash_with_release,$(ECO_RELEASE_START).def)

$(ECO_BUILD)/route.odb: $(ECO_BUILD)/route.sum
	@mkdir -p $(ECO_ROUTE)
	awk '/^NETS /{ nets = 1 } nets && /^    - /{ print $$2 } /^END NETS/{ nets = 0 }' $(ECO_BUILD)/patch.def > $(ECO_ROUTE)/patch_nets.txt
	awk 'NR == FNR { present[$$1] = 1; next } $$1 in present { print $$1 }' $(ECO_ROUTE)/patch_nets.txt \
	  $(ECO_BUILD)/touched_nets.txt > $(ECO_ROUTE)/nets.txt
	openroad -python -exit scripts/keep_wiring.py --release $(ECO_RELEASE_START).def --patched $(ECO_BUILD)/patch.def \
	  --odb $(ECO_BUILD)/patch.odb --lef $(ECO_TECH_LEF) --keep $(ECO_KEEP_LIST) \
	  --def $(ECO_ROUTE)/kept.def --report $(ECO_ROUTE)/keep.txt > $(ECO_ROUTE)/keep.log 2>&1 \
	  || { tail -20 $(ECO_ROUTE)/keep.log; exit 1; }
	$(ECO_ROUTE_ENV) ECO_DEF=$(ECO_ROUTE)/kept.def ECO_NETS=$(ECO_ROUTE)/nets.txt ECO_KEEP=$(ECO_ROUTE)/keep.txt \
	  ECO_REPORT_DIR=$(ECO_ROUTE) ECO_ROUTED=$(ECO_ROUTE)/routed.def $(OPENROAD) flow/eco_route.tcl \
	  > $(ECO_ROUTE)/route.log 2>&1 || { tail -20 $(ECO_ROUTE)/route.log; exit 1; }
	@grep -E "^ECO time|^router violations|^unrouted|ANT-0002" $(ECO_ROUTE)/route.log
	@grep -q "^router violations: 0$$" $(ECO_ROUTE)/route.log || { echo "ERROR routing left violations"; exit 1; }
	@! grep -q "^unrouted nets" $(ECO_ROUTE)/route.log || { echo "ERROR nets left unrouted"; exit 1; }
	@! grep -q "ANT-0002\] Found [1-9][0-9]* net violations" $(ECO_ROUTE)/route.log || { echo "ERROR antenna violations"; exit 1; }
	$(ECO_SPLICE) $(ECO_ROUTE)/kept.def $(ECO_ROUTE)/routed.def $(ECO_ROUTE)/nets.txt $(ECO_BUILD)/route.def
	$(ECO_ROUTE_ENV) ECO_DEF=$(ECO_BUILD)/route.def ECO_ODB=$(ECO_BUILD)/route.odb $(OPENROAD) flow/eco_odb.tcl \
	  > $(ECO_ROUTE)/odb.log 2>&1 || { tail -20 $(ECO_ROUTE)/odb.log; exit 1; }

# Our own comparison of the routed ECO with release 1.0: only touched nets differ, and no held shape.
.PHONY: check-eco-wiring
check-eco-wiring: $(ECO_BUILD)/route.odb
	awk '{ print $$1 }' $(ECO_BUILD)/touched_nets.txt > $(ECO_ROUTE)/touched.txt
	awk '$$1 == "net" { print $$3, $$2 }' $(ECO_ROUTE)/keep.txt > $(ECO_ROUTE)/takeover.txt
	$(ECO_ROUTE_ENV) ECO_ODB=$(ECO_BUILD)/route.odb $(OPENROAD) flow/eco_check.tcl > $(ECO_ROUTE)/check.log 2>&1 \
	  || { tail -20 $(ECO_ROUTE)/check.log; exit 1; }
	$(PYTHON) scripts/compare_def.py --lef $(ECO_TECH_LEF) --nets $(ECO_ROUTE)/touched.txt --header $(ECO_BUILD)/patch.def \
	  --takeover $(ECO_ROUTE)/takeover.txt $(ECO_RELEASE_START).def $(ECO_ROUTE)/route_check.def

# FINAL VIEWS OF THE ECO
# The same final script as release 1.0, on the ECO's last stage, so the GDS, netlist and SPEF come out alike.
ECO_FLOW_BUILD := $(abspath $(ECO_BUILD))
ECO_LAST := route

$(ECO_BUILD)/final.sum: $(ECO_BUILD)/$(ECO_LAST).odb flow/final.tcl flow/load.tcl flow/clock_report.tcl $(SDC_FILES) FORCE
	$(hash_inputs)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.sum
	@mkdir -p $(ECO_BUILD)/reports
	FLOW_BUILD=$(ECO_FLOW_BUILD) FINAL_FROM=$(ECO_LAST) FINAL_NAME=final $(OPENROAD) flow/final.tcl > $(ECO_BUILD)/final.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/final.log; exit 1; }

$(ECO_BUILD)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) \
	  --reference-dir $(ECO_FLOW_BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb $(ECO_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='RM_IHPSG13_[12]P_BITKIT_.*' klayout -zz -rd design_name=rxfe -rd in_def=$(ECO_BUILD)/final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)" -rd seal_file="" \
	  -rd out_file=$(ECO_BUILD)/final_tmp.gds -rd tech_file=$(ECO_BUILD)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }
	mv $(ECO_BUILD)/final_tmp.gds $@

$(ECO_BUILD)/final.png: $(ECO_BUILD)/final.odb
	$(PYTHON_EXE) flow/picture.py $(ECO_BUILD)/final.def $@ --highlight eco1_

# OWN CHECKS ON THE ECO DATABASE
# The release 1.0 check targets, pointed at the ECO's database, netlist and layout. The RTL runs take the
# patched copy. The floorplan check reads the final database, because the ECO has no placement stage of its own.
ECO_CHECKS := CHECKS_DIR=$(ECO_BUILD)/checks FINAL_ODB=$(ECO_BUILD)/final.odb TM2_GDS=$(ECO_BUILD)/final.gds \
  FINAL_SPEF_SLOW=$(ECO_FLOW_BUILD)/final_slow.spef FINAL_SPEF_FAST=$(ECO_FLOW_BUILD)/final_fast.spef \
  SCAN_DIR=$(ECO_BUILD)/scan_sim SCAN_NETLIST=$(ECO_BUILD)/final.v SCAN_STITCH_REPORT=$(FLOW_BUILD)/scan_stitch.log

.PHONY: eco eco-final eco-own-checks
eco: $(ECO_BUILD)/final.gds
eco-final: $(ECO_BUILD)/final.gds

eco-own-checks: $(ECO_BUILD)/final.gds
	@status=0; \
	$(SUB_MAKE) -k check-scan check-occ-gate check-xprop-gate check-tm2 check-clock-tree $(ECO_CHECKS) || status=1; \
	$(CHECKS_PYTHON) scripts/occ_sim.py --root $(ECO_SRC) --steps $(OCC_STEPS) --out $(ECO_BUILD)/checks/occ_rtl \
	  > $(ECO_BUILD)/checks/occ_rtl.txt 2>&1 || status=1; tail -1 $(ECO_BUILD)/checks/occ_rtl.txt; \
	$(CHECKS_PYTHON) scripts/xprop_sim.py --root $(ECO_SRC) --out $(ECO_BUILD)/checks/xprop_rtl || status=1; \
	$(PYTHON) scripts/check_floorplan.py $(ECO_BUILD)/final.odb || status=1; \
	exit $$status

# HAND-OFF VIEWS
# Release 1.1 is the hand-off, so make views writes the views of the ECO database into build/views.
# make hand-off-views alone writes those of release 1.0 from build/flow.
.PHONY: views
views: $(ECO_BUILD)/final.gds
	$(MAKE) hand-off-views FLOW_BUILD=$(ECO_FLOW_BUILD) VIEWS_DIR=build/views

# ECO ROUTING TRIAL
# Nets of the release database are routed again by the ECO method and must come back with every other wire
# as it was. The bad inputs show that the splice and the comparison refuse what they should.
ECO_TRIAL := $(ECO_BUILD)/trial
ECO_START := build/flow/final
ECO_NETS_FILE := $(ECO_TRIAL)/nets.txt
ECO_COMPARE = $(PYTHON) scripts/compare_def.py --lef $(ECO_TECH_LEF)

# The trial's views go to its own folder, never to the release build.
define eco_trial_step
	FLOW_BUILD=$(abspath $(ECO_TRIAL)) $(1) $(OPENROAD) flow/$(2).tcl > $(ECO_TRIAL)/$(3).log 2>&1 \
	  || { tail -20 $(ECO_TRIAL)/$(3).log; exit 1; }
endef

.PHONY: eco-route-trial
eco-route-trial:
	mkdir -p $(ECO_TRIAL)
	$(call eco_trial_step,ECO_DEF=$(ECO_START).def ECO_NETS=$(ECO_NETS_FILE),eco_trial_nets,nets)
	@grep -E "^(registers|level|long net|nets)" $(ECO_TRIAL)/nets.log
	$(call eco_trial_step,ECO_DEF=$(ECO_START).def ECO_NETS=$(ECO_NETS_FILE) ECO_REPORT_DIR=$(ECO_TRIAL)/reports \
	  ECO_ROUTED=$(ECO_TRIAL)/routed.def,eco_route,eco_route)
	@grep -E "^ECO time|^router violations|DRT-0199|ANT-000|unrouted" $(ECO_TRIAL)/eco_route.log | tail -10
	$(PYTHON) scripts/splice_def.py $(ECO_START).def $(ECO_TRIAL)/routed.def $(ECO_NETS_FILE) $(ECO_TRIAL)/spliced.def
	$(call eco_trial_step,ECO_DEF=$(ECO_TRIAL)/spliced.def ECO_ODB=$(ECO_TRIAL)/result.odb,eco_odb,result_odb)
	$(call eco_trial_step,ECO_ODB=$(ECO_TRIAL)/result.odb ECO_NETS=$(ECO_NETS_FILE),eco_check,result_check)
	$(call eco_trial_step,ECO_ODB=$(ECO_START).odb ECO_NETS=$(ECO_NETS_FILE),eco_check,final_check)
	@grep -E "^routed nets|^worst slack|^tns" $(ECO_TRIAL)/final_check.log $(ECO_TRIAL)/result_check.log
	$(ECO_COMPARE) --nets $(ECO_NETS_FILE) $(ECO_START).def $(ECO_TRIAL)/result_check.def
# UNTOUCHED ROUND TRIP
	$(call eco_trial_step,ECO_DEF=$(ECO_START).def ECO_ODB=$(ECO_TRIAL)/roundtrip.odb,eco_odb,roundtrip_odb)
	$(call eco_trial_step,ECO_ODB=$(ECO_TRIAL)/roundtrip.odb,eco_check,roundtrip_check)
	$(ECO_COMPARE) $(ECO_START).def $(ECO_TRIAL)/roundtrip_check.def
# FROZEN CHECK OF THE SIGN-OFF
# The configuration is a copy of the ECO's with the trial's database, and stays in the build folder.
	for odb in result roundtrip; do \
	  sed 's#^odb = .*#odb = "$(ECO_TRIAL)/'$$odb'.odb"#' signoff/rxfe_eco1.toml > $(ECO_TRIAL)/frozen_$$odb.toml; \
	  grep -q '^odb = "$(ECO_TRIAL)/'$$odb'.odb"' $(ECO_TRIAL)/frozen_$$odb.toml || exit 1; \
	  signoff run $(ECO_TRIAL)/frozen_$$odb.toml --only frozen --out $(ECO_TRIAL)/signoff_$$odb \
	    > $(ECO_TRIAL)/signoff_$$odb.log 2>&1 || { tail -5 $(ECO_TRIAL)/signoff_$$odb.log; exit 1; }; \
	  grep -E "^(PASS|FAIL) +frozen" $(ECO_TRIAL)/signoff_$$odb.log; \
	  grep -m1 -A6 '"figures": {' $(ECO_TRIAL)/signoff_$$odb/report.json | tr -d ' \n'; echo; \
	done
# BAD INPUTS
# One net outside the list gets its first wire moved by a track.
	awk 'NR == FNR { listed[$$1] = 1; next } /^NETS / { nets = 1 } nets && /^    - / { name = $$2 } \
	  nets && !moved && !(name in listed) && $$1 == "+" && $$2 == "ROUTED" && $$4 == "(" \
	  { $$5 += 480; $$0 = "      " $$0; moved = name } { print } END { print moved > "$(ECO_TRIAL)/bad_net.txt" }' \
	  $(ECO_NETS_FILE) $(ECO_TRIAL)/result_check.def > $(ECO_TRIAL)/bad.def
	! $(ECO_COMPARE) --nets $(ECO_NETS_FILE) $(ECO_START).def $(ECO_TRIAL)/bad.def > $(ECO_TRIAL)/bad_compare.txt
	grep -q "outside the list: 1$$" $(ECO_TRIAL)/bad_compare.txt
	grep -qxF "  net $$(cat $(ECO_TRIAL)/bad_net.txt)" $(ECO_TRIAL)/bad_compare.txt
	{ cat $(ECO_NETS_FILE); echo no_such_net; } > $(ECO_TRIAL)/bad_nets.txt
	! $(PYTHON) scripts/splice_def.py $(ECO_START).def $(ECO_TRIAL)/routed.def $(ECO_TRIAL)/bad_nets.txt \
	  $(ECO_TRIAL)/bad_spliced.def 2> $(ECO_TRIAL)/bad_splice.txt
	grep -q "no_such_net: not a net" $(ECO_TRIAL)/bad_splice.txt
# A routed DEF with one cell moved by a site.
	awk '!moved && $$1 == "-" && $$4 == "+" && $$5 == "PLACED" { $$7 += 480; $$0 = "    " $$0; moved = 1 } { print }' \
	  $(ECO_TRIAL)/routed.def > $(ECO_TRIAL)/bad_routed.def
	! $(PYTHON) scripts/splice_def.py $(ECO_START).def $(ECO_TRIAL)/bad_routed.def $(ECO_NETS_FILE) \
	  $(ECO_TRIAL)/bad_spliced.def 2> $(ECO_TRIAL)/bad_splice_line.txt
	grep -q "line [0-9]* differs" $(ECO_TRIAL)/bad_splice_line.txt
	@echo "the comparison and the splice refuse the bad inputs as they should"

# ECO ROUTING WITH KEPT RELEASE WIRING
# TIMING OF AN ECO STAGE
# Every mode at both corners on extracted wires, the three modes side by side.
.PHONY: eco-timing-%
eco-timing-%: $(ECO_BUILD)/%.odb
	@mkdir -p $(ECO_BUILD)/reports
	@for mode in $(MODES); do \
	  FLOW_BUILD=$(ECO_FLOW_BUILD) ECO_ODB=$< ECO_MODE=$$mode $(OPENROAD) flow/eco1_timing.tcl \
	    > $(ECO_BUILD)/timing_$*_$$mode.log 2>&1 & \
	done; wait
	@grep -H "^worst slack\|^tns" $(ECO_BUILD)/timing_$*_*.log

ECO_SPLICE = $(PYTHON) scripts/splice_def.py --keep $(ECO_ROUTE)/keep.txt --release $(ECO_RELEASE_START).def \
  --lef $(ECO_TECH_LEF)

.PHONY: check-eco-keep-bad
# The first pruned wire of a kept net put back is a stub, and the first Metal5 wire of a kept net taken out is
# a held shape missing. The splice must refuse both.
check-eco-keep-bad: $(ECO_BUILD)/route.odb
	awk 'NR == FNR { if ($$1 == "pruned" && net == "") { net = $$2; $$1 = $$2 = ""; sub(/^ +/, ""); wire = $$0 } next } \
	  /^    - / { name = $$2 } { print } name == net && /\+ ROUTED/ && !done { print "      NEW " wire; done = 1 }' \
	  $(ECO_ROUTE)/keep.txt $(ECO_ROUTE)/kept.def > $(ECO_ROUTE)/bad_stub.def
	! cmp -s $(ECO_ROUTE)/kept.def $(ECO_ROUTE)/bad_stub.def
	! $(ECO_SPLICE) $(ECO_ROUTE)/bad_stub.def $(ECO_ROUTE)/routed.def $(ECO_ROUTE)/nets.txt \
	  $(ECO_ROUTE)/bad_spliced.def 2> $(ECO_ROUTE)/bad_stub.txt
	grep -E "stub ends at|outside the net's pins" $(ECO_ROUTE)/bad_stub.txt
	awk 'NR == FNR { if ($$1 == "net" && net == "") net = $$2; next } /^    - / { name = $$2 } \
	  name == net && /^      NEW Metal5 / && !done { done = 1; next } { print }' \
	  $(ECO_ROUTE)/keep.txt $(ECO_ROUTE)/kept.def > $(ECO_ROUTE)/bad_held.def
	! cmp -s $(ECO_ROUTE)/kept.def $(ECO_ROUTE)/bad_held.def
	! $(ECO_SPLICE) $(ECO_ROUTE)/bad_held.def $(ECO_ROUTE)/routed.def $(ECO_ROUTE)/nets.txt \
	  $(ECO_ROUTE)/bad_spliced.def 2> $(ECO_ROUTE)/bad_held.txt
	grep "held shape of .* missing" $(ECO_ROUTE)/bad_held.txt
	@echo "the splice refuses the stub and the missing held shape as it should"
