FLOW_BUILD := build/flow
ORFS_WORK := $(FLOW_BUILD)/orfs
ORFS_NETLIST := $(ORFS_WORK)/results/ihp-sg13g2/rxfe/base/1_2_yosys.v
OPENROAD := openroad -exit -no_init -threads 8
PYTHON := python3

include flow/config.mk
export FLOW_BUILD := $(abspath $(FLOW_BUILD))
export NETLIST := $(FLOW_BUILD)/1_synth.v
export FLOW_SDC := constraints/func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
MODES := func shift capture

.PHONY: synth scan floorplan pdn gplace scan-stitch place trunk-estimate cts cts-shift route final eco ci-flow check-floorplan check-floorplan-bad early FORCE
synth: $(FLOW_BUILD)/1_synth.v
scan: $(FLOW_BUILD)/scan.odb
floorplan: $(FLOW_BUILD)/floorplan.odb
pdn: $(FLOW_BUILD)/pdn.odb
gplace: $(FLOW_BUILD)/gplace.odb
scan-stitch: $(FLOW_BUILD)/scan_stitch.odb
place: $(FLOW_BUILD)/place.odb
cts: $(FLOW_BUILD)/cts.odb
cts-shift: $(FLOW_BUILD)/cts_shift.odb
route: $(FLOW_BUILD)/route.odb
droute: $(FLOW_BUILD)/droute.odb
eco: $(FLOW_BUILD)/eco_shift.odb
final: $(FLOW_BUILD)/final.gds

# STAGE INPUTS
# A stage's .sum file lists the checksums of its inputs and is rewritten only when one changes, so a stage
# reruns on new content, never on a new date.
define hash_inputs
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SUB-MAKES
# Make runs every recipe line that names $(MAKE) even in a dry run (make -n). A line that also redirects output or
# runs other commands calls make through SUB_MAKE instead, so a dry run prints it and writes nothing.
SUB_MAKE = $(MAKE)

# SYNTHESIS
$(FLOW_BUILD)/synth.sum: $(VERILOG_FILES) flow/config.mk FORCE
	$(hash_inputs)

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/synth.sum
	rm -rf $(ORFS_WORK)
	$(SUB_MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(ORFS_WORK)) \
	  NUM_CORES=8 $(abspath $(ORFS_NETLIST)) > $(FLOW_BUILD)/synth.log 2>&1 || { tail -20 $(FLOW_BUILD)/synth.log; exit 1; }
	cp $(ORFS_NETLIST) $@
	@grep -A3 "Chip area" $(ORFS_WORK)/reports/ihp-sg13g2/rxfe/base/synth_stat.txt

# OPENROAD STAGES
define stage
$(FLOW_BUILD)/$(1).sum: $(2) flow/$(1).tcl flow/load.tcl FORCE
	$$(hash_inputs)

$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).sum
	$(OPENROAD) flow/$(1).tcl > $(FLOW_BUILD)/$(1).log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1).log; exit 1; }
endef
$(eval $(call stage,scan,$(FLOW_BUILD)/1_synth.v $(SDC_FILES)))
$(eval $(call stage,floorplan,$(FLOW_BUILD)/scan.odb flow/pins.tcl $(SDC_FILES)))
$(eval $(call stage,pdn,$(FLOW_BUILD)/floorplan.odb))
$(eval $(call stage,gplace,$(FLOW_BUILD)/pdn.odb $(SDC_FILES)))
$(eval $(call stage,scan_stitch,$(FLOW_BUILD)/gplace.odb))
$(eval $(call stage,place,$(FLOW_BUILD)/scan_stitch.odb $(SDC_FILES)))
$(eval $(call stage,cts,$(FLOW_BUILD)/place.odb flow/clock_trunk.tcl flow/clock_procs.tcl flow/clock_report.tcl $(SDC_FILES)))
$(eval $(call stage,cts_shift,$(FLOW_BUILD)/cts.odb flow/clock_procs.tcl flow/clock_report.tcl $(SDC_FILES)))
$(eval $(call stage,route,$(FLOW_BUILD)/cts_shift.odb $(SDC_FILES)))
$(eval $(call stage,droute,$(FLOW_BUILD)/route.odb))

# ECO ROUNDS
# One round a mode: func on the routed database, then shift on the result.
define eco_round
$(FLOW_BUILD)/$(1).sum: $(FLOW_BUILD)/$(2).odb flow/eco.tcl flow/route_procs.tcl flow/load.tcl $(SDC_FILES) FORCE
	$$(hash_inputs)

$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).sum
	ECO_MODE=$(3) ECO_NAME=$(1) ECO_FROM=$(2) $(OPENROAD) flow/eco.tcl > $(FLOW_BUILD)/$(1).log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$(1).log; exit 1; }
endef
$(eval $(call eco_round,eco,droute,func))
$(eval $(call eco_round,eco_shift,eco,shift))

# FINAL VIEWS
# The GDS is streamed from the DEF with the platform's layer map. The LEF paths in the KLayout technology
# count from the DEF's folder, so it is written there.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
$(FLOW_BUILD)/final.sum: $(FLOW_BUILD)/eco_shift.odb flow/final.tcl flow/load.tcl flow/clock_report.tcl $(SDC_FILES) FORCE
	$(hash_inputs)

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.sum
	FINAL_FROM=eco_shift FINAL_NAME=final $(OPENROAD) flow/final.tcl > $(FLOW_BUILD)/final.log 2>&1 || { tail -20 $(FLOW_BUILD)/final.log; exit 1; }

$(FLOW_BUILD)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) \
	  --reference-dir $(FLOW_BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map

# The SRAM LEFs also describe their bit-cell kits, which no GDS holds and no instance uses.
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='RM_IHPSG13_[12]P_BITKIT_.*' klayout -zz -rd design_name=rxfe -rd in_def=$(FLOW_BUILD)/final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)" -rd seal_file="" \
	  -rd out_file=$(FLOW_BUILD)/final_tmp.gds -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/gds.log; exit 1; }
	mv $(FLOW_BUILD)/final_tmp.gds $@

# HAND-OFF VIEWS
include mk/views.mk

# CLOCK TRUNK ESTIMATE
trunk-estimate: $(FLOW_BUILD)/place.odb
	$(OPENROAD) flow/trunk_estimate.tcl > $(FLOW_BUILD)/trunk_estimate.log 2>&1 || { tail -20 $(FLOW_BUILD)/trunk_estimate.log; exit 1; }
	@cat $(FLOW_BUILD)/reports/trunk_estimate.rpt

# PICTURES
.PHONY: pictures
pictures: $(FLOW_BUILD)/place.png $(FLOW_BUILD)/final.png
$(FLOW_BUILD)/%.png: $(FLOW_BUILD)/%.odb
	$(PYTHON_EXE) flow/picture.py $(FLOW_BUILD)/$*.def $@

# CI
ci-flow: $(FLOW_BUILD)/scan_stitch.odb
	@for mode in $(MODES); do \
	  FLOW_SDC=constraints/$$mode.sdc $(OPENROAD) flow/checks.tcl > $(FLOW_BUILD)/checks_$$mode.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/checks_$$mode.log; exit 1; }; \
	  tail -1 $(FLOW_BUILD)/checks_$$mode.log; \
	done
	$(PYTHON) scripts/check_floorplan.py $(FLOW_BUILD)/scan_stitch.odb

check-floorplan: $(FLOW_BUILD)/place.odb
	$(PYTHON) scripts/check_floorplan.py $<

# The damaged copy must fail the floorplan check with the faults that the case names.
check-floorplan-bad: $(FLOW_BUILD)/scan_stitch.odb
	BAD_INPUT=$< BAD_OUTPUT=$(FLOW_BUILD)/bad_floorplan.odb $(OPENROAD) tests/cases/floorplan_bad.tcl > $(FLOW_BUILD)/bad_floorplan.log 2>&1
	! $(PYTHON) scripts/check_floorplan.py $(FLOW_BUILD)/bad_floorplan.odb > $(FLOW_BUILD)/bad_floorplan.txt 2>&1
	grep -q "orientation" $(FLOW_BUILD)/bad_floorplan.txt
	grep -q "TopMetal2" $(FLOW_BUILD)/bad_floorplan.txt
	@echo "floorplan check fails on the bad input as it should"

early: $(FLOW_BUILD)/place.odb
	signoff run signoff/rxfe.toml -j 8 --early $< --out $(FLOW_BUILD)/early

# CHECKS, CI AND SIGN-OFF
include mk/checks.mk
include mk/scan.mk
include mk/ci.mk
include mk/eco.mk
include mk/eco_patch.mk
include mk/rxfe4.mk
include mk/rxfe4_route.mk
include mk/rxfe4_checks.mk
include mk/rxfe4_views.mk
include mk/rxfe4_lp.mk
include mk/rxfe4_compare.mk
include mk/power.mk
include mk/eco2.mk

# The whole sign-off from a clean checkout: every level from synthesis to GDS (release 1.0, the ECO of release 1.1
# on its database, rxfe4 and its low-power variant rxfe4-lp, and ECO 2 on the last three), the signoff command on
# each, the project's own checks on every ECO, rxfe4 and rxfe4-lp database, the stricter antenna deck on the GDS of
# rxfe4-lp and rxfe4-lp-eco2, the hand-off views, the variant's views
# against rxfe4's and each ECO 2 level's against its own, and the final DEFs of the releases against their
# signed-off checksums.
.PHONY: signoff own-checks
# Every part runs even when an earlier one fails, and the target fails if any did.
# Three lanes share the 15 cores. Each lane builds its level, then its ECO 2 beside the level's sign-off, and runs
# the ECO's sign-off once the level's has ended. The release lane builds release 1.0 and the ECO 1 on the 8 threads
# of their flow, the rxfe4 and rxfe4-lp lanes start their flows at once on the threads that they are set to. A lane's
# own checks and views follow, one make at a time. The comparisons of views run once all lanes have ended. Every part
# writes its log to build/signoff, and the logs are printed in order at the end.
# A sign-off holds one of two slots while it runs. In its layout checks one takes 11 to 14 GB (5 GB in the command,
# the rest in its DRC jobs), and four at once ran the machine's 47 GB out of memory.
SIGNOFF_PARTS := release-flow rxfe-eco2-flow rxfe rxfe-eco1 rxfe-eco2 eco-own-checks rxfe-eco2-own-checks views \
  rxfe-eco2-views rxfe4-flow rxfe4-eco2-flow rxfe4 rxfe4-eco2 rxfe4-views rxfe4-own-checks rxfe4-eco2-own-checks \
  rxfe4-eco2-views rxfe4-lp-flow rxfe4-lp-eco2-flow rxfe4-lp rxfe4-lp-eco2 rxfe4-lp-views rxfe4-lp-antenna \
  rxfe4-lp-own-checks rxfe4-lp-eco2-antenna rxfe4-lp-eco2-own-checks rxfe4-lp-eco2-views rxfe4-lp-compare eco2-compare

signoff:
	@mkdir -p build/signoff; rm -f build/signoff/parts.txt; \
	part() { \
	  name=$$1; shift; start=$$(date +%s); result=FAILED; \
	  "$$@" > build/signoff/$$name.log 2>&1 && result=passed; \
	  verdict=$$(grep -h "^SIGNOFF " build/signoff/$$name.log | tail -1); \
	  echo "$$name: $$result in $$(( $$(date +%s) - start )) s$${verdict:+, $$verdict}" | tee -a build/signoff/parts.txt; \
	  [ $$result = passed ]; \
	}; \
	slot() { \
	  while :; do \
	    for number in 1 2; do \
	      flock -n -E 75 build/signoff/slot$$number.lock "$$@"; status=$$?; \
	      [ $$status -eq 75 ] || return $$status; \
	    done; \
	    sleep 20; \
	  done; \
	}; \
	( part release-flow $(SUB_MAKE) final eco-final; \
	  part rxfe-eco2-flow $(SUB_MAKE) rxfe-eco2-final & eco2_flow=$$!; \
	  part rxfe slot signoff run signoff/rxfe.toml -j 6 --out build/signoff/rxfe & release=$$!; \
	  part rxfe-eco1 slot signoff run signoff/rxfe_eco1.toml -j 6 --out build/signoff/rxfe-eco1 & eco=$$!; \
	  wait $$eco2_flow; wait $$release; wait $$eco; \
	  part rxfe-eco2 slot signoff run signoff/rxfe_eco2.toml -j 6 --out build/signoff/rxfe-eco2 & eco2=$$!; \
	  part eco-own-checks $(SUB_MAKE) -k eco-own-checks check-eco-patch check-eco-frozen-list; \
	  part views $(SUB_MAKE) views; \
	  wait $$eco2; \
	  part rxfe-eco2-own-checks $(SUB_MAKE) -k rxfe-eco2-own-checks eco2-checks-bad; \
	  part rxfe-eco2-views $(SUB_MAKE) rxfe-eco2-views ) & release_lane=$$!; \
	( part rxfe4-flow $(SUB_MAKE) rxfe4-final; \
	  part rxfe4-eco2-flow $(SUB_MAKE) rxfe4-eco2-final & eco2_flow=$$!; \
	  part rxfe4 slot signoff run signoff/rxfe4.toml -j 6 --out build/signoff/rxfe4 & rxfe4_signoff=$$!; \
	  part rxfe4-views $(SUB_MAKE) rxfe4-views rxfe4-check-views-bad; \
	  wait $$eco2_flow; wait $$rxfe4_signoff; \
	  part rxfe4-eco2 slot signoff run signoff/rxfe4_eco2.toml -j 6 --out build/signoff/rxfe4-eco2 & eco2_signoff=$$!; \
	  part rxfe4-own-checks $(SUB_MAKE) rxfe4-own-checks; \
	  wait $$eco2_signoff; \
	  part rxfe4-eco2-own-checks $(SUB_MAKE) rxfe4-eco2-own-checks; \
	  part rxfe4-eco2-views $(SUB_MAKE) rxfe4-eco2-views ) & rxfe4_lane=$$!; \
	( part rxfe4-lp-flow $(SUB_MAKE) rxfe4-lp-final; \
	  part rxfe4-lp-eco2-flow $(SUB_MAKE) rxfe4-lp-eco2-final & eco2_flow=$$!; \
	  part rxfe4-lp slot signoff run signoff/rxfe4_lp.toml -j 6 --out build/signoff/rxfe4-lp & lp_signoff=$$!; \
	  part rxfe4-lp-views $(SUB_MAKE) rxfe4-lp-views rxfe4-lp-check-views-bad; \
	  part rxfe4-lp-antenna $(SUB_MAKE) rxfe4-lp-antenna-strict rxfe4-lp-antenna-strict-bad; \
	  wait $$eco2_flow; wait $$lp_signoff; \
	  part rxfe4-lp-eco2 slot signoff run signoff/rxfe4_lp_eco2.toml -j 6 --out build/signoff/rxfe4-lp-eco2 & eco2_signoff=$$!; \
	  part rxfe4-lp-own-checks $(SUB_MAKE) rxfe4-lp-own-checks; \
	  part rxfe4-lp-eco2-antenna $(SUB_MAKE) rxfe4-lp-eco2-antenna-strict; \
	  wait $$eco2_signoff; \
	  part rxfe4-lp-eco2-own-checks $(SUB_MAKE) rxfe4-lp-eco2-own-checks; \
	  part rxfe4-lp-eco2-views $(SUB_MAKE) rxfe4-lp-eco2-views ) & lp_lane=$$!; \
	wait $$release_lane; wait $$rxfe4_lane; wait $$lp_lane; \
	part rxfe4-lp-compare $(SUB_MAKE) -k rxfe4-lp-compare-abstract rxfe4-lp-compare-liberty \
	  rxfe4-lp-compare-abstract-bad rxfe4-lp-compare-liberty-bad; \
	part eco2-compare $(SUB_MAKE) -k rxfe-eco2-compare rxfe4-eco2-compare rxfe4-lp-eco2-compare; \
	for name in $(SIGNOFF_PARTS); do \
	  echo "==== $$name"; cat build/signoff/$$name.log; \
	done; \
	echo "==== release DEFs"; \
	part release-defs $(SUB_MAKE) check-release-defs; cat build/signoff/release-defs.log; \
	echo "==== parts"; cat build/signoff/parts.txt; \
	test "$$(grep -c ': passed in ' build/signoff/parts.txt)" -eq $$(( $(words $(SIGNOFF_PARTS)) + 1 ))

own-checks: final
	$(MAKE) -k check-scan check-occ check-xprop check-tm2 check-clock-tree check-floorplan \
	  FINAL_SPEF_SLOW=$(FLOW_BUILD)/final_slow.spef FINAL_SPEF_FAST=$(FLOW_BUILD)/final_fast.spef
