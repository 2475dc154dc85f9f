# RXFE4: FOUR-CLUSTER DERIVATIVE
# The release sources stay as they are. Make copies them, applies the release 1.1 patch and then the derivative's
# own change set, and builds rxfe4 from that copy in its own folders.
# A variant sets the build folder, the design file, its own patches after the derivative's and a settings file that
# the stage scripts read (mk/rxfe4_lp.mk).
RXFE4_BUILD ?= build/rxfe4
RXFE4_SRC := $(RXFE4_BUILD)/src
RXFE4_DESIGN ?= rxfe4/design.json
RXFE4_PATCH := rxfe4/rxfe4.patch
RXFE4_VARIANT_PATCHES ?=
RXFE4_SETTINGS ?=
RXFE4_RTL_FILES = $(addprefix $(abspath $(RXFE4_BUILD))/,$(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(RXFE4_DESIGN)"))["files"]))' | sed 's#$(RXFE4_BUILD)/##g'))
RXFE4_FLOW := $(RXFE4_BUILD)/flow
RXFE4_SIGNOFF ?= signoff/rxfe4.toml
RXFE4_LEVEL ?= rxfe4
RXFE4_NETLIST := $(RXFE4_FLOW)/orfs/results/ihp-sg13g2/rxfe4/base/1_2_yosys.v

.PHONY: rxfe4-src rxfe4-synth rxfe4-cases
rxfe4-src: $(RXFE4_SRC)/patched
rxfe4-synth: $(RXFE4_FLOW)/1_synth.v

# PATCHED COPY
$(RXFE4_BUILD)/src.sum: $(ECO_PATCH) $(RXFE4_PATCH) $(RXFE4_VARIANT_PATCHES) $(ECO_BASE_FILES) FORCE
	$(hash_inputs)

$(RXFE4_SRC)/patched: $(RXFE4_BUILD)/src.sum
	rm -rf $(RXFE4_SRC)
	mkdir -p $(RXFE4_SRC)
	cp -r rtl tb model $(RXFE4_SRC)/
	patch -s -p1 -d $(RXFE4_SRC) < $(ECO_PATCH)
	patch -s -p1 -d $(RXFE4_SRC) < $(RXFE4_PATCH)
	for variant_patch in $(RXFE4_VARIANT_PATCHES); do patch -s -p1 -d $(RXFE4_SRC) < $$variant_patch || exit 1; done
	touch $@

$(RXFE4_RTL_FILES): $(RXFE4_SRC)/patched ;

# Test vectors of the four-cluster model, committed in tests/cases/rxfe4.
rxfe4-cases: $(RXFE4_SRC)/patched
	$(PYTHON) $(RXFE4_SRC)/model/gen_cases.py --out tests/cases/rxfe4

# SYNTHESIS
# The release settings, with the derivative's top and cluster count.
$(RXFE4_FLOW)/synth.sum: $(RXFE4_RTL_FILES) flow/config.mk rxfe4/config.mk FORCE
	$(hash_inputs)

$(RXFE4_FLOW)/1_synth.v: $(RXFE4_FLOW)/synth.sum
	rm -rf $(RXFE4_FLOW)/orfs
	$(SUB_MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath rxfe4/config.mk) WORK_HOME=$(abspath $(RXFE4_FLOW)/orfs) \
	  RTL_FILES="$(RXFE4_RTL_FILES)" NUM_CORES=8 $(abspath $(RXFE4_NETLIST)) > $(RXFE4_FLOW)/synth.log 2>&1 \
	  || { tail -20 $(RXFE4_FLOW)/synth.log; exit 1; }
	cp $(RXFE4_NETLIST) $@
	@grep -A3 "Chip area" $(RXFE4_FLOW)/orfs/reports/ihp-sg13g2/rxfe4/base/synth_stat.txt

# PHYSICAL STAGES
# The release's stage scripts, with the build folder, netlist and top set to rxfe4's. Floorplan and pins have
# scripts of their own in flow/rxfe4.
RXFE4_STAGE_ENV := FLOW_BUILD=$(abspath $(RXFE4_FLOW)) NETLIST=$(abspath $(RXFE4_FLOW))/1_synth.v DESIGN_NAME=rxfe4 \
  PORT_BUFFER_SCRIPT=flow/rxfe4/port_buffers.tcl $(if $(RXFE4_SETTINGS),FLOW_SETTINGS=$(abspath $(RXFE4_SETTINGS)))

# Layer and wire values of the wire estimate, fitted to rxfe4's own extraction (make rxfe4-layer-rc). The
# placement timing, the global-route trial and the comparison with extraction read them, so that an idea is
# judged at placement and global route; the stages that build the database keep the platform's, as the release
# does.
RXFE4_LAYER_RC ?= flow/rxfe4/layer_rc.tcl
RXFE4_RC_ENV := LAYER_RC=$(abspath $(RXFE4_LAYER_RC))

.PHONY: rxfe4-scan rxfe4-floorplan rxfe4-pdn rxfe4-gplace rxfe4-scan-stitch rxfe4-place
rxfe4-scan: $(RXFE4_FLOW)/scan.odb
rxfe4-floorplan: $(RXFE4_FLOW)/floorplan.odb
rxfe4-pdn: $(RXFE4_FLOW)/pdn.odb
rxfe4-gplace: $(RXFE4_FLOW)/gplace.odb
rxfe4-scan-stitch: $(RXFE4_FLOW)/scan_stitch.odb
rxfe4-place: $(RXFE4_FLOW)/place.odb

# $(1) stage, $(2) script, $(3) inputs besides the script and flow/load.tcl, $(4) environment
define rxfe4_stage
$(RXFE4_FLOW)/$(1).sum: $(2) $(3) flow/load.tcl $(RXFE4_SETTINGS) FORCE
	$$(hash_inputs)

$(RXFE4_FLOW)/$(1).odb: $(RXFE4_FLOW)/$(1).sum
	$(RXFE4_STAGE_ENV) $(4) $(OPENROAD) $(2) > $(RXFE4_FLOW)/$(1).log 2>&1 || { tail -20 $(RXFE4_FLOW)/$(1).log; exit 1; }
endef
$(eval $(call rxfe4_stage,scan,flow/scan.tcl,$(RXFE4_FLOW)/1_synth.v $(SDC_FILES)))
$(eval $(call rxfe4_stage,floorplan,flow/rxfe4/floorplan.tcl,$(RXFE4_FLOW)/scan.odb flow/rxfe4/pins.tcl $(SDC_FILES)))
$(eval $(call rxfe4_stage,pdn,flow/pdn.tcl,$(RXFE4_FLOW)/floorplan.odb))
$(eval $(call rxfe4_stage,gplace,flow/gplace.tcl,$(RXFE4_FLOW)/pdn.odb $(SDC_FILES)))
$(eval $(call rxfe4_stage,scan_stitch,flow/scan_stitch.tcl,$(RXFE4_FLOW)/gplace.odb))
$(eval $(call rxfe4_stage,place,flow/place.tcl,$(RXFE4_FLOW)/scan_stitch.odb flow/rxfe4/port_buffers.tcl $(SDC_FILES)))

# PLACEMENT TIMING
# Slack in every mode on the placed database, with ideal clocks, and the worst paths in the reports folder.
.PHONY: rxfe4-place-timing
rxfe4-place-timing: $(RXFE4_FLOW)/place.odb
	@for mode in $(MODES); do \
	  FLOW_SDC=constraints/$$mode.sdc $(RXFE4_STAGE_ENV) $(RXFE4_RC_ENV) $(OPENROAD) flow/rxfe4/place_timing.tcl \
	    > $(RXFE4_FLOW)/place_timing_$$mode.log 2>&1 || { tail -20 $(RXFE4_FLOW)/place_timing_$$mode.log; exit 1; }; \
	  grep "^PLACE TIMING" $(RXFE4_FLOW)/place_timing_$$mode.log; \
	done

# PICTURE
.PHONY: rxfe4-place-picture
rxfe4-place-picture: $(RXFE4_FLOW)/place.png
$(RXFE4_FLOW)/place.png: $(RXFE4_FLOW)/place.odb flow/picture.py
	$(PYTHON_EXE) flow/picture.py $(RXFE4_FLOW)/place.def $@

# GLOBAL ROUTE TRIAL
# Global route on the placed database, kept out of the main chain, and the congestion of the channels between
# the history macros and the multiplier arrays as a table and a picture.
.PHONY: rxfe4-groute-trial
rxfe4-groute-trial: $(RXFE4_FLOW)/groute_trial.png
$(eval $(call rxfe4_stage,groute_trial,flow/rxfe4/groute_trial.tcl,$(RXFE4_FLOW)/place.odb $(RXFE4_LAYER_RC) $(SDC_FILES),$(RXFE4_RC_ENV)))

$(RXFE4_FLOW)/groute_trial.png: $(RXFE4_FLOW)/groute_trial.odb flow/rxfe4/congestion.py
	@grep -A10 "Final congestion report" $(RXFE4_FLOW)/groute_trial.log
	$(PYTHON_EXE) flow/rxfe4/congestion.py $(RXFE4_FLOW)/reports $@

# CI
# The flow through scan stitching with its checks in every mode and the floorplan check, and the early sign-off
# on the stitched database.
.PHONY: rxfe4-ci-flow rxfe4-early rxfe4-check-floorplan-place rxfe4-check-floorplan-bad
rxfe4-ci-flow: $(RXFE4_FLOW)/scan_stitch.odb
	@for mode in $(MODES); do \
	  FLOW_SDC=constraints/$$mode.sdc $(RXFE4_STAGE_ENV) $(OPENROAD) flow/checks.tcl > $(RXFE4_FLOW)/checks_$$mode.log 2>&1 \
	    || { tail -20 $(RXFE4_FLOW)/checks_$$mode.log; exit 1; }; \
	  tail -1 $(RXFE4_FLOW)/checks_$$mode.log; \
	done
	$(PYTHON) scripts/check_floorplan.py $(RXFE4_FLOW)/scan_stitch.odb

rxfe4-early: rxfe4-ci-flow
	signoff run $(RXFE4_SIGNOFF) --early $(RXFE4_FLOW)/scan_stitch.odb -j $(SIGNOFF_JOBS) --out build/signoff/$(RXFE4_LEVEL)-early

rxfe4-check-floorplan-place: $(RXFE4_FLOW)/place.odb
	$(PYTHON) scripts/check_floorplan.py $<

# The damaged copy must fail the floorplan check with the faults that the case names.
rxfe4-check-floorplan-bad: $(RXFE4_FLOW)/scan_stitch.odb
	BAD_INPUT=$< BAD_OUTPUT=$(RXFE4_FLOW)/bad_floorplan.odb $(OPENROAD) tests/cases/rxfe4_floorplan_bad.tcl \
	  > $(RXFE4_FLOW)/bad_floorplan.log 2>&1
	! $(PYTHON) scripts/check_floorplan.py $(RXFE4_FLOW)/bad_floorplan.odb > $(RXFE4_FLOW)/bad_floorplan.txt 2>&1
	grep -q "orientation" $(RXFE4_FLOW)/bad_floorplan.txt
	grep -q "pin clk_core is on \['Metal2'\]" $(RXFE4_FLOW)/bad_floorplan.txt
	grep -q "TopMetal2" $(RXFE4_FLOW)/bad_floorplan.txt
	@echo "rxfe4 floorplan check fails on the bad input as it should"
