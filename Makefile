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

.PHONY: synth scan floorplan pdn gplace place ci-flow check-floorplan check-floorplan-bad early FORCE
synth: $(FLOW_BUILD)/1_synth.v
scan: $(FLOW_BUILD)/scan.odb
floorplan: $(FLOW_BUILD)/floorplan.odb
pdn: $(FLOW_BUILD)/pdn.odb
gplace: $(FLOW_BUILD)/gplace.odb
place: $(FLOW_BUILD)/place.odb

# STAGE INPUTS
# A stage's .sum file lists the checksums of its inputs and is rewritten only when one changes, so a stage
# reruns on new content, never on a new date.
define hash_inputs
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
$(FLOW_BUILD)/synth.sum: $(VERILOG_FILES) flow/config.mk FORCE
	$(hash_inputs)

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/synth.sum
	rm -rf $(ORFS_WORK)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(ORFS_WORK)) \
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
$(eval $(call stage,place,$(FLOW_BUILD)/gplace.odb $(SDC_FILES)))

# CI
ci-flow: $(FLOW_BUILD)/gplace.odb
	@for mode in $(MODES); do \
	  FLOW_SDC=constraints/$$mode.sdc $(OPENROAD) flow/checks.tcl > $(FLOW_BUILD)/checks_$$mode.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/checks_$$mode.log; exit 1; }; \
	  tail -1 $(FLOW_BUILD)/checks_$$mode.log; \
	done
	$(PYTHON) scripts/check_floorplan.py $(FLOW_BUILD)/gplace.odb

check-floorplan: $(FLOW_BUILD)/place.odb
	$(PYTHON) scripts/check_floorplan.py $<

# The damaged copy must fail the floorplan check with the faults that the case names.
check-floorplan-bad: $(FLOW_BUILD)/gplace.odb
	BAD_INPUT=$< BAD_OUTPUT=$(FLOW_BUILD)/bad_floorplan.odb $(OPENROAD) tests/cases/floorplan_bad.tcl > $(FLOW_BUILD)/bad_floorplan.log 2>&1
	! $(PYTHON) scripts/check_floorplan.py $(FLOW_BUILD)/bad_floorplan.odb > $(FLOW_BUILD)/bad_floorplan.txt 2>&1
	grep -q "orientation" $(FLOW_BUILD)/bad_floorplan.txt
	grep -q "TopMetal2" $(FLOW_BUILD)/bad_floorplan.txt
	@echo "floorplan check fails on the bad input as it should"

early: $(FLOW_BUILD)/place.odb
	signoff run signoff/rxfe.toml -j 8 --early $< --out $(FLOW_BUILD)/early
