# ECO 2: STATUS AT THE END OF A SWEEP
# Every shipped level takes the same change on its own signed-off database: release 1.1 (the ECO 1 database of
# rxfe), rxfe4 and rxfe4-lp. Each level's sources stay as they are. Make copies them, applies the level's
# patches and then its ECO 2 patch, and synthesizes the copy with the level's settings. The three patches hold
# one RTL change and one bench change, each written for its level's sources.
# Synthesis restructures the whole read mux, and patching its cone would sweep gates with wiring on the held
# layers. The gate-level change is therefore written into the level's own synthesized netlist
# (scripts/eco2_netlist.py) and proved equal to the new synthesis at every register pin. The ECO 1 scripts then
# find the changed cone, patch it into the level's final database and route only the touched nets.
ECO2_PREFIX := eco2
ECO2_LEVELS := RXFE_ECO2 RXFE4_ECO2 RXFE4_LP_ECO2

# LEVELS
RXFE_ECO2_NAME := rxfe-eco2
RXFE_ECO2_BUILD := build/eco2/rxfe
RXFE_ECO2_PATCHES := $(ECO_PATCH) eco/rxfe_eco2.patch
RXFE_ECO2_DESIGN := eco/design_eco2.json
RXFE_ECO2_TOP := rxfe
RXFE_ECO2_CONFIG := flow/config.mk
RXFE_ECO2_RELEASE := build/eco1
RXFE_ECO2_RELEASE_SYNTH := build/eco1/1_synth.v
RXFE_ECO2_STITCH := build/flow/scan_stitch.log
RXFE_ECO2_SETTINGS :=
RXFE_ECO2_SIGNOFF := signoff/rxfe_eco2.toml
RXFE_ECO2_RELEASE_VIEWS := build/views

RXFE4_ECO2_NAME := rxfe4-eco2
RXFE4_ECO2_BUILD := build/eco2/rxfe4
RXFE4_ECO2_PATCHES := $(ECO_PATCH) rxfe4/rxfe4.patch eco/rxfe4_eco2.patch
RXFE4_ECO2_DESIGN := eco/design_rxfe4_eco2.json
RXFE4_ECO2_TOP := rxfe4
RXFE4_ECO2_CONFIG := rxfe4/config.mk
RXFE4_ECO2_RELEASE := build/rxfe4/flow
RXFE4_ECO2_RELEASE_SYNTH := build/rxfe4/flow/1_synth.v
RXFE4_ECO2_STITCH := build/rxfe4/flow/scan_stitch.log
RXFE4_ECO2_SETTINGS :=
RXFE4_ECO2_SIGNOFF := signoff/rxfe4_eco2.toml
RXFE4_ECO2_RELEASE_VIEWS := build/rxfe4/views

RXFE4_LP_ECO2_NAME := rxfe4-lp-eco2
RXFE4_LP_ECO2_BUILD := build/eco2/rxfe4_lp
RXFE4_LP_ECO2_PATCHES := $(ECO_PATCH) rxfe4/rxfe4.patch rxfe4/rxfe4_lp.patch eco/rxfe4_lp_eco2.patch
RXFE4_LP_ECO2_DESIGN := eco/design_rxfe4_lp_eco2.json
RXFE4_LP_ECO2_TOP := rxfe4
RXFE4_LP_ECO2_CONFIG := rxfe4/config.mk
RXFE4_LP_ECO2_RELEASE := build/rxfe4_lp/flow
RXFE4_LP_ECO2_RELEASE_SYNTH := build/rxfe4_lp/flow/1_synth.v
RXFE4_LP_ECO2_STITCH := build/rxfe4_lp/flow/scan_stitch.log
RXFE4_LP_ECO2_SETTINGS := flow/rxfe4_lp/settings.tcl
RXFE4_LP_ECO2_SIGNOFF := signoff/rxfe4_lp_eco2.toml
RXFE4_LP_ECO2_RELEASE_VIEWS := build/rxfe4_lp/views

# $(1) is the level's variable prefix. The release database of a level is hashed but is no prerequisite, so
# that no ECO target can start the level's own flow again.
define eco2_level
$(1)_SRC := $$($(1)_BUILD)/src
$(1)_RTL := $$(addprefix $$(abspath $$($(1)_BUILD))/,$$(shell python3 -c 'import json; print(" ".join(json.load(open("$$($(1)_DESIGN)"))["files"]))' | sed 's#$$($(1)_BUILD)/##g'))
$(1)_NETLIST := $$($(1)_BUILD)/orfs/results/ihp-sg13g2/$$($(1)_TOP)/base/1_2_yosys.v
$(1)_ENV := DESIGN_NAME=$$($(1)_TOP) $$(if $$($(1)_SETTINGS),FLOW_SETTINGS=$$(abspath $$($(1)_SETTINGS)))
$(1)_ROUTE := $$($(1)_BUILD)/route
$(1)_FLOW_BUILD := $$(abspath $$($(1)_BUILD))
$(1)_SPLICE = $$(PYTHON) scripts/splice_def.py --keep $$($(1)_ROUTE)/keep.txt --release $$($(1)_RELEASE)/final.def \
  --lef $$(ECO_TECH_LEF)

.PHONY: $$($(1)_NAME)-src $$($(1)_NAME)-synth $$($(1)_NAME)-patch $$($(1)_NAME)-route $$($(1)_NAME)-final \
  $$($(1)_NAME)-check-patch $$($(1)_NAME)-check-frozen-list $$($(1)_NAME)-check-wiring $$($(1)_NAME)-own-checks \
  $$($(1)_NAME)-views $$($(1)_NAME)-timing $$($(1)_NAME)-compare $$($(1)_NAME)-bench-unmended
$$($(1)_NAME)-src: $$($(1)_SRC)/patched
$$($(1)_NAME)-synth: $$($(1)_BUILD)/1_synth.v
$$($(1)_NAME)-patch: $$($(1)_BUILD)/patch.odb
$$($(1)_NAME)-route: $$($(1)_BUILD)/route.odb
$$($(1)_NAME)-final: $$($(1)_BUILD)/final.gds $$($(1)_BUILD)/final.png

# PATCHED COPY
$$($(1)_BUILD)/src.sum: $$($(1)_PATCHES) $$(ECO_BASE_FILES) FORCE
	$$(hash_inputs)

$$($(1)_SRC)/patched: $$($(1)_BUILD)/src.sum
	rm -rf $$($(1)_SRC)
	mkdir -p $$($(1)_SRC)
	cp -r rtl tb model $$($(1)_SRC)/
	for level_patch in $$($(1)_PATCHES); do patch -s -p1 -d $$($(1)_SRC) < $$$$level_patch || exit 1; done
	touch $$@

$$($(1)_RTL): $$($(1)_SRC)/patched ;

# SYNTHESIS
# The level's own settings. Only the patched RTL counts, so a change of the bench alone does not synthesize again.
$$($(1)_BUILD)/synth.sum: $$($(1)_RTL) flow/config.mk $$($(1)_CONFIG) FORCE
	$$(hash_inputs)

$$($(1)_BUILD)/1_synth.v: $$($(1)_BUILD)/synth.sum
	rm -rf $$($(1)_BUILD)/orfs
	$$(SUB_MAKE) -f $$(FLOW_HOME)/Makefile DESIGN_CONFIG=$$(abspath $$($(1)_CONFIG)) WORK_HOME=$$(abspath $$($(1)_BUILD)/orfs) \
	  RTL_FILES="$$($(1)_RTL)" NUM_CORES=8 $$(abspath $$($(1)_NETLIST)) > $$($(1)_BUILD)/synth.log 2>&1 \
	  || { tail -20 $$($(1)_BUILD)/synth.log; exit 1; }
	cp $$($(1)_NETLIST) $$@
	@grep -A3 "Chip area" $$($(1)_BUILD)/orfs/reports/ihp-sg13g2/$$($(1)_TOP)/base/synth_stat.txt

# BENCH WITHOUT THE MEND
# The patched copy with the read of SWEEP_BUSY put back as it was must fail the search run at the sweep end.
$$($(1)_NAME)-bench-unmended: $$($(1)_SRC)/patched
	rm -rf $$($(1)_BUILD)/unmended
	mkdir -p $$($(1)_BUILD)/unmended
	cp -r $$($(1)_SRC)/rtl $$($(1)_SRC)/tb $$($(1)_SRC)/model $$($(1)_BUILD)/unmended/
	sed -i 's/sweep_armed, sweep_busy | sweep_done, fifo_started/sweep_armed, sweep_busy, fifo_started/' \
	  $$($(1)_BUILD)/unmended/rtl/reg_file.sv
	test "$$$$(diff $$($(1)_SRC)/rtl/reg_file.sv $$($(1)_BUILD)/unmended/rtl/reg_file.sv | grep -c '^[<>]')" = 2
	sed 's#$$($(1)_SRC)/#$$($(1)_BUILD)/unmended/#g' $$($(1)_DESIGN) > $$($(1)_BUILD)/unmended/design.json
	sed 's#^design = .*#design = "$$($(1)_BUILD)/unmended/design.json"#' $$($(1)_SIGNOFF) > $$($(1)_BUILD)/unmended/signoff.toml
	! signoff run $$($(1)_BUILD)/unmended/signoff.toml --only bench -j 4 --out $$($(1)_BUILD)/unmended/signoff \
	  > $$($(1)_BUILD)/unmended/signoff.log 2>&1
	grep "^ERROR.*SWEEP_BUSY and SWEEP_DONE both low" "$$($(1)_BUILD)/unmended/signoff/bench/run.test=search.log"
	grep -q "^ERROR.*read at the edge that sets SWEEP_DONE: STATUS 00000110" \
	  "$$($(1)_BUILD)/unmended/signoff/bench/run.test=search.log"
	@echo "the search run fails without the mend as it should"

# GATE-LEVEL CHANGE
$$($(1)_BUILD)/netlist.sum: scripts/eco2_netlist.py FORCE
	$$(call hash_with_release,$$($(1)_RELEASE_SYNTH))

$$($(1)_BUILD)/eco_netlist.v: $$($(1)_BUILD)/netlist.sum
	$$(PYTHON) scripts/eco2_netlist.py $$($(1)_RELEASE_SYNTH) $$@

$$($(1)_BUILD)/equal.sum: $$($(1)_BUILD)/eco_netlist.v $$($(1)_BUILD)/1_synth.v scripts/eco_cones.py FORCE
	$$(hash_inputs)

$$($(1)_BUILD)/equal.json: $$($(1)_BUILD)/equal.sum
	$$(PYTHON) scripts/eco_cones.py --equal --old $$($(1)_BUILD)/1_synth.v --new $$($(1)_BUILD)/eco_netlist.v \
	  --liberty $$(SLOW_LIB_FILES) --json $$@ --report $$($(1)_BUILD)/equal.txt > $$($(1)_BUILD)/equal.log 2>&1 \
	  || { tail -20 $$($(1)_BUILD)/equal.log; exit 1; }
	@grep -E "^compare points" $$($(1)_BUILD)/equal.txt

# CONES AND REUSE
$$($(1)_BUILD)/cones.sum: $$($(1)_BUILD)/eco_netlist.v $$($(1)_BUILD)/equal.json scripts/eco_cones.py flow/config.mk FORCE
	$$(call hash_with_release,$$($(1)_RELEASE_SYNTH))

$$($(1)_BUILD)/cones.json: $$($(1)_BUILD)/cones.sum
	$$(PYTHON) scripts/eco_cones.py --old $$($(1)_RELEASE_SYNTH) --new $$($(1)_BUILD)/eco_netlist.v --liberty $$(SLOW_LIB_FILES) \
	  --json $$@ --report $$($(1)_BUILD)/cones.txt > $$($(1)_BUILD)/cones.log 2>&1 || { tail -20 $$($(1)_BUILD)/cones.log; exit 1; }
	@grep -E "^compare points|^cells in|^leaves" $$($(1)_BUILD)/cones.txt

$$($(1)_BUILD)/reuse.sum: $$($(1)_BUILD)/cones.json scripts/eco_reuse.py scripts/eco_cones.py FORCE
	$$(call hash_with_release,$$($(1)_RELEASE)/final.v $$($(1)_RELEASE)/final.def)

$$($(1)_BUILD)/reuse.json: $$($(1)_BUILD)/reuse.sum
	$$(PYTHON) scripts/eco_reuse.py --cones $$($(1)_BUILD)/cones.json --old $$($(1)_RELEASE)/final.v \
	  --new $$($(1)_BUILD)/eco_netlist.v --def $$($(1)_RELEASE)/final.def --liberty $$(SLOW_LIB_FILES) \
	  --json $$@ --report $$($(1)_BUILD)/reuse.txt > $$($(1)_BUILD)/reuse.log 2>&1 \
	  || { tail -20 $$($(1)_BUILD)/reuse.log; exit 1; }
	@grep -E "^(cells|release|matches)" $$($(1)_BUILD)/reuse.txt

# PATCH
$$($(1)_BUILD)/patch.sum: $$($(1)_BUILD)/reuse.json flow/eco1_patch.tcl flow/load.tcl $$($(1)_SETTINGS) FORCE
	$$(call hash_with_release,$$($(1)_RELEASE)/final.odb $$($(1)_RELEASE)/final_slow.spef $$($(1)_RELEASE)/final_fast.spef)

$$($(1)_BUILD)/patch.odb: $$($(1)_BUILD)/patch.sum
	FLOW_BUILD=$$(abspath $$($(1)_RELEASE)) $$($(1)_ENV) ECO_BUILD=$$($(1)_FLOW_BUILD) \
	  ECO_CONES=$$(abspath $$($(1)_BUILD)/reuse.json) ECO_FROM=final ECO_PREFIX=$$(ECO2_PREFIX) \
	  $$(OPENROAD) flow/eco1_patch.tcl > $$($(1)_BUILD)/patch.log 2>&1 || { tail -20 $$($(1)_BUILD)/patch.log; exit 1; }
	@grep -E "^(rewired|swept|fillers removed|width|touched nets|cells added|new cells)" $$($(1)_BUILD)/patch.log

# The patched netlist against the new synthesis, every register pin but the scan ones.
$$($(1)_NAME)-check-patch: $$($(1)_BUILD)/patch.odb
	$$(PYTHON) scripts/eco_cones.py --equal --old $$($(1)_BUILD)/1_synth.v --new $$($(1)_BUILD)/patch.v \
	  --liberty $$(SLOW_LIB_FILES) --ignore $$(ECO_SCAN_PINS) \
	  --json $$($(1)_BUILD)/patch_equal.json --report $$($(1)_BUILD)/patch_equal.txt

# The frozen check's except list must name exactly the gates that the patch swept.
$$($(1)_NAME)-check-frozen-list: $$($(1)_BUILD)/patch.odb
	$$(PYTHON) scripts/eco_frozen_except.py $$($(1)_SIGNOFF) $$($(1)_BUILD)/swept_cells.txt

# KEPT RELEASE WIRING
# Every touched net with shapes on the held layers keeps the release wiring that still reaches its pins. A net
# that the patch deleted hands it to the net now on its release pins.
$$($(1)_BUILD)/keep.sum: $$($(1)_BUILD)/patch.odb scripts/eco_keep_list.py FORCE
	$$(call hash_with_release,$$($(1)_RELEASE)/final.def)

$$($(1)_BUILD)/keep.txt: $$($(1)_BUILD)/keep.sum
	$$(PYTHON) scripts/eco_keep_list.py --held $$($(1)_BUILD)/touched_held_nets.txt --release $$($(1)_RELEASE)/final.def \
	  --patched $$($(1)_BUILD)/patch.def --output $$@

# ROUTE OF THE TOUCHED NETS
$$($(1)_BUILD)/route.sum: $$($(1)_BUILD)/patch.odb $$($(1)_BUILD)/keep.txt flow/eco_route.tcl flow/eco_odb.tcl scripts/splice_def.py \
  scripts/keep_wiring.py scripts/def_wiring.py FORCE
	$$(call hash_with_release,$$($(1)_RELEASE)/final.def)

$$($(1)_BUILD)/route.odb: $$($(1)_BUILD)/route.sum
	@mkdir -p $$($(1)_ROUTE)
	awk '/^NETS /{ nets = 1 } nets && /^    - /{ print $$$$2 } /^END NETS/{ nets = 0 }' $$($(1)_BUILD)/patch.def > $$($(1)_ROUTE)/patch_nets.txt
	awk 'NR == FNR { present[$$$$1] = 1; next } $$$$1 in present { print $$$$1 }' $$($(1)_ROUTE)/patch_nets.txt \
	  $$($(1)_BUILD)/touched_nets.txt > $$($(1)_ROUTE)/nets.txt
	if [ -s $$($(1)_BUILD)/keep.txt ]; then \
	  openroad -python -exit scripts/keep_wiring.py --release $$($(1)_RELEASE)/final.def --patched $$($(1)_BUILD)/patch.def \
	    --odb $$($(1)_BUILD)/patch.odb --lef $$(ECO_TECH_LEF) --keep $$($(1)_BUILD)/keep.txt --terminal-layers Metal2,Metal3 \
	    --def $$($(1)_ROUTE)/kept.def --report $$($(1)_ROUTE)/keep.txt > $$($(1)_ROUTE)/keep.log 2>&1 \
	    || { tail -20 $$($(1)_ROUTE)/keep.log; exit 1; }; \
	else cp $$($(1)_BUILD)/patch.def $$($(1)_ROUTE)/kept.def; : > $$($(1)_ROUTE)/keep.txt; fi
	FLOW_BUILD=$$(abspath $$($(1)_ROUTE)) $$($(1)_ENV) ECO_DEF=$$($(1)_ROUTE)/kept.def ECO_NETS=$$($(1)_ROUTE)/nets.txt \
	  ECO_REPORT_DIR=$$($(1)_ROUTE) ECO_ROUTED=$$($(1)_ROUTE)/routed.def \
	  env $$$$([ -s $$($(1)_ROUTE)/keep.txt ] && echo ECO_KEEP=$$($(1)_ROUTE)/keep.txt) $$(OPENROAD) \
	  flow/eco_route.tcl > $$($(1)_ROUTE)/route.log 2>&1 || { tail -20 $$($(1)_ROUTE)/route.log; exit 1; }
	@grep -E "^ECO time|^router violations|^unrouted|ANT-0002" $$($(1)_ROUTE)/route.log
	@grep -q "^router violations: 0$$$$" $$($(1)_ROUTE)/route.log || { echo "ERROR routing left violations"; exit 1; }
	@! grep -q "^unrouted nets" $$($(1)_ROUTE)/route.log || { echo "ERROR nets left unrouted"; exit 1; }
	@! grep -q "ANT-0002\] Found [1-9][0-9]* net violations" $$($(1)_ROUTE)/route.log || { echo "ERROR antenna violations"; exit 1; }
	if [ -s $$($(1)_ROUTE)/keep.txt ]; then \
	  $$($(1)_SPLICE) $$($(1)_ROUTE)/kept.def $$($(1)_ROUTE)/routed.def $$($(1)_ROUTE)/nets.txt $$($(1)_BUILD)/route.def; \
	else $$(PYTHON) scripts/splice_def.py $$($(1)_ROUTE)/kept.def $$($(1)_ROUTE)/routed.def $$($(1)_ROUTE)/nets.txt \
	  $$($(1)_BUILD)/route.def; fi
	FLOW_BUILD=$$(abspath $$($(1)_ROUTE)) $$($(1)_ENV) ECO_DEF=$$($(1)_BUILD)/route.def ECO_ODB=$$($(1)_BUILD)/route.odb \
	  $$(OPENROAD) flow/eco_odb.tcl > $$($(1)_ROUTE)/odb.log 2>&1 || { tail -20 $$($(1)_ROUTE)/odb.log; exit 1; }

# Our own comparison of the routed ECO with the level's database: only touched nets differ, and no held shape.
$$($(1)_NAME)-check-wiring: $$($(1)_BUILD)/route.odb
	awk '{ print $$$$1 }' $$($(1)_BUILD)/touched_nets.txt > $$($(1)_ROUTE)/touched.txt
	awk '$$$$1 == "net" { print $$$$3, $$$$2 }' $$($(1)_ROUTE)/keep.txt > $$($(1)_ROUTE)/takeover.txt
	FLOW_BUILD=$$(abspath $$($(1)_ROUTE)) $$($(1)_ENV) ECO_ODB=$$($(1)_BUILD)/route.odb $$(OPENROAD) flow/eco_check.tcl \
	  > $$($(1)_ROUTE)/check.log 2>&1 || { tail -20 $$($(1)_ROUTE)/check.log; exit 1; }
	$$(PYTHON) scripts/compare_def.py --lef $$(ECO_TECH_LEF) --nets $$($(1)_ROUTE)/touched.txt --header $$($(1)_BUILD)/patch.def \
	  --takeover $$($(1)_ROUTE)/takeover.txt $$($(1)_RELEASE)/final.def $$($(1)_ROUTE)/route_check.def

# FINAL VIEWS
# The level's final script on the ECO's routed database, so the GDS, netlist and SPEF come out alike.
$$($(1)_BUILD)/final.sum: $$($(1)_BUILD)/route.odb flow/final.tcl flow/load.tcl flow/clock_report.tcl $$(SDC_FILES) \
  $$($(1)_SETTINGS) FORCE
	$$(hash_inputs)

$$($(1)_BUILD)/final.odb: $$($(1)_BUILD)/final.sum
	@mkdir -p $$($(1)_BUILD)/reports
	FLOW_BUILD=$$($(1)_FLOW_BUILD) $$($(1)_ENV) FINAL_FROM=route FINAL_NAME=final $$(OPENROAD) flow/final.tcl \
	  > $$($(1)_BUILD)/final.log 2>&1 || { tail -20 $$($(1)_BUILD)/final.log; exit 1; }

$$($(1)_BUILD)/klayout.lyt: $$(PLATFORM_DIR)/sg13g2.lyt
	$$(PYTHON_EXE) $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ \
	  --lef-files $$(PLATFORM_DIR)/lef/sg13g2_tech.lef $$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $$(ADDITIONAL_LEFS) \
	  --reference-dir $$($(1)_FLOW_BUILD) --map-files $$(PLATFORM_DIR)/sg13g2.map

$$($(1)_BUILD)/final.gds: $$($(1)_BUILD)/final.odb $$($(1)_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='RM_IHPSG13_[12]P_BITKIT_.*' klayout -zz -rd design_name=$$($(1)_TOP) \
	  -rd in_def=$$($(1)_FLOW_BUILD)/final.def -rd in_files="$$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $$(ADDITIONAL_GDS)" \
	  -rd seal_file="" -rd out_file=$$($(1)_FLOW_BUILD)/final_tmp.gds -rd tech_file=$$($(1)_FLOW_BUILD)/klayout.lyt \
	  -rd layer_map=$$(PLATFORM_DIR)/sg13g2.map -r $$(FLOW_HOME)/util/def2stream.py > $$($(1)_BUILD)/gds.log 2>&1 \
	  || { tail -20 $$($(1)_BUILD)/gds.log; exit 1; }
	mv $$($(1)_BUILD)/final_tmp.gds $$@

$$($(1)_BUILD)/final.png: $$($(1)_BUILD)/final.odb
	$$(PYTHON_EXE) flow/picture.py $$($(1)_BUILD)/final.def $$@ --highlight $$(ECO2_PREFIX)_

# TIMING OF THE ROUTED PATCH
# Every mode at both corners on extracted wires, the three modes side by side.
$$($(1)_NAME)-timing: $$($(1)_BUILD)/route.odb
	@mkdir -p $$($(1)_BUILD)/reports
	@for mode in $$(MODES); do \
	  FLOW_BUILD=$$($(1)_FLOW_BUILD) $$($(1)_ENV) ECO_ODB=$$(abspath $$<) ECO_MODE=$$$$mode $$(OPENROAD) flow/eco1_timing.tcl \
	    > $$($(1)_BUILD)/timing_route_$$$$mode.log 2>&1 & \
	done; wait
	@grep -H "^worst slack\|^tns" $$($(1)_BUILD)/timing_route_*.log

# OWN CHECKS
# The release check targets, pointed at the ECO's database, netlist and layout. The RTL runs take the patched
# copy, and the floorplan check reads the final database, because the ECO has no placement stage of its own.
$(1)_CHECKS := CHECKS_DIR=$$($(1)_BUILD)/checks FINAL_ODB=$$($(1)_BUILD)/final.odb TM2_GDS=$$($(1)_BUILD)/final.gds \
  FINAL_SPEF_SLOW=$$($(1)_FLOW_BUILD)/final_slow.spef FINAL_SPEF_FAST=$$($(1)_FLOW_BUILD)/final_fast.spef \
  SCAN_DIR=$$($(1)_BUILD)/scan_sim SCAN_NETLIST=$$($(1)_BUILD)/final.v SCAN_STITCH_REPORT=$$($(1)_STITCH)

$$($(1)_NAME)-own-checks: $$($(1)_BUILD)/final.gds $$($(1)_SRC)/patched
	@status=0; \
	$$(SUB_MAKE) -k check-scan check-occ-gate check-xprop-gate check-tm2 check-clock-tree $$($(1)_CHECKS) || status=1; \
	$$(CHECKS_PYTHON) scripts/occ_sim.py --root $$($(1)_SRC) --top $$($(1)_TOP) --steps $$(OCC_STEPS) \
	  --out $$($(1)_BUILD)/checks/occ_rtl > $$($(1)_BUILD)/checks/occ_rtl.txt 2>&1 || status=1; \
	tail -1 $$($(1)_BUILD)/checks/occ_rtl.txt; \
	$$(CHECKS_PYTHON) scripts/xprop_sim.py --root $$($(1)_SRC) --top $$($(1)_TOP) --out $$($(1)_BUILD)/checks/xprop_rtl \
	  || status=1; \
	$$(PYTHON) scripts/check_floorplan.py $$($(1)_BUILD)/final.odb || status=1; \
	$$(SUB_MAKE) $$($(1)_NAME)-check-patch $$($(1)_NAME)-check-frozen-list $$($(1)_NAME)-check-wiring \
	  $$($(1)_NAME)-bench-unmended || status=1; \
	exit $$$$status

# HAND-OFF VIEWS
$$($(1)_NAME)-views: $$($(1)_BUILD)/final.gds
	$$(MAKE) hand-off-views FLOW_BUILD=$$($(1)_FLOW_BUILD) VIEWS_DIR=$$($(1)_BUILD)/views DESIGN_NAME=$$($(1)_TOP)

# VIEWS AGAINST THE LEVEL'S OWN
# The abstract must not differ. In the Liberty views only a structural difference fails, and every timing
# difference is listed for the integration notes.
$$($(1)_NAME)-compare:
	@mkdir -p $$($(1)_BUILD)/compare
	$$(PYTHON) scripts/compare_abstract.py $$($(1)_RELEASE_VIEWS)/$$($(1)_TOP).lef $$($(1)_BUILD)/views/$$($(1)_TOP).lef \
	  > $$($(1)_BUILD)/compare/abstract.txt || { cat $$($(1)_BUILD)/compare/abstract.txt; exit 1; }
	@cat $$($(1)_BUILD)/compare/abstract.txt
	$$(PYTHON) scripts/compare_liberty.py $$($(1)_RELEASE_VIEWS) $$($(1)_BUILD)/views --design $$($(1)_TOP) \
	  --output $$($(1)_BUILD)/compare/liberty.txt
endef

$(foreach level,$(ECO2_LEVELS),$(eval $(call eco2_level,$(level))))

# STRICT ANTENNA DECK
# rxfe4's stricter copy of the kit's deck on the low-power ECO's GDS.
.PHONY: rxfe4-lp-eco2-antenna-strict
rxfe4-lp-eco2-antenna-strict:
	$(MAKE) rxfe4-antenna-strict RXFE4_ANTENNA=$(RXFE4_LP_ECO2_BUILD)/antenna RXFE4_ANTENNA_GDS=$(RXFE4_LP_ECO2_BUILD)/final.gds \
	  RXFE4_LEVEL=$(RXFE4_LP_ECO2_NAME)

# BAD INPUTS
# The STATUS term built with an OR in place of the AND that takes the served request must fail the proof
# against the new synthesis, and a held net that neither netlist has must stop the keep list.
.PHONY: eco2-checks-bad
eco2-checks-bad: $(RXFE_ECO2_BUILD)/equal.json $(RXFE_ECO2_BUILD)/keep.txt
	@mkdir -p $(RXFE_ECO2_BUILD)/bad
	sed 's/^  sg13g2_and3_1 status_serve (/  sg13g2_or3_1 status_serve (/' $(RXFE_ECO2_BUILD)/eco_netlist.v \
	  > $(RXFE_ECO2_BUILD)/bad/eco_netlist.v
	test "$$(grep -c '^  sg13g2_or3_1 status_serve (' $(RXFE_ECO2_BUILD)/bad/eco_netlist.v)" = 1
	! $(PYTHON) scripts/eco_cones.py --equal --old $(RXFE_ECO2_BUILD)/1_synth.v --new $(RXFE_ECO2_BUILD)/bad/eco_netlist.v \
	  --liberty $(SLOW_LIB_FILES) --json $(RXFE_ECO2_BUILD)/bad/equal.json --report $(RXFE_ECO2_BUILD)/bad/equal.txt \
	  > $(RXFE_ECO2_BUILD)/bad/equal.log 2>&1
	grep "^FAIL 1 pins differ: register:u_reg_file.rdata\[9\]:D" $(RXFE_ECO2_BUILD)/bad/equal.txt
	{ cat $(RXFE_ECO2_BUILD)/touched_held_nets.txt; echo 'no_such_net gained'; } > $(RXFE_ECO2_BUILD)/bad/held.txt
	! $(PYTHON) scripts/eco_keep_list.py --held $(RXFE_ECO2_BUILD)/bad/held.txt --release $(RXFE_ECO2_RELEASE)/final.def \
	  --patched $(RXFE_ECO2_BUILD)/patch.def --output $(RXFE_ECO2_BUILD)/bad/keep.txt 2> $(RXFE_ECO2_BUILD)/bad/keep.log
	grep "no_such_net: not a net of" $(RXFE_ECO2_BUILD)/bad/keep.log
	@echo "the proof and the keep list refuse the bad inputs as they should"
