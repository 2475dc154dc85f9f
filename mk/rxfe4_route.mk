# RXFE4: CLOCK TREE, ROUTING AND FINAL VIEWS
# The release's scripts with the build folder set to rxfe4's. The clock tree has scripts of its own for the
# clock pins at the middle of the north edge, and route and ECO have copies whose antenna repair may add
# diodes on the port and trunk nets.
RXFE4_OPENROAD := FLOW_BUILD=$(abspath $(RXFE4_FLOW)) DESIGN_NAME=rxfe4 $(if $(RXFE4_SETTINGS),FLOW_SETTINGS=$(abspath $(RXFE4_SETTINGS))) \
  $(OPENROAD)
RXFE4_ROUTE_STATUS ?= $(RXFE4_FLOW)/route_status.txt
RXFE4_MODES := func shift capture

.PHONY: rxfe4-cts rxfe4-cts-shift rxfe4-route rxfe4-droute rxfe4-eco rxfe4-final rxfe4-picture \
        rxfe4-measure-cts_shift rxfe4-measure-droute rxfe4-measure-eco rxfe4-measure-final
rxfe4-cts: $(RXFE4_FLOW)/cts.odb
rxfe4-cts-shift: $(RXFE4_FLOW)/cts_shift.odb
rxfe4-route: $(RXFE4_FLOW)/route.odb
rxfe4-droute: $(RXFE4_FLOW)/droute.odb
rxfe4-eco: $(RXFE4_FLOW)/eco_shift.odb
rxfe4-final: $(RXFE4_FLOW)/final.gds
rxfe4-picture: $(RXFE4_FLOW)/final.png

# OPENROAD STAGES
# $(1) stage, $(2) inputs, $(3) script, $(4) environment. Each stage adds a line with its figures from its
# log to the status file.
define rxfe4_route_stage
$(RXFE4_FLOW)/$(1).sum: $(2) $(3) flow/load.tcl $(RXFE4_SETTINGS) FORCE
	$$(hash_inputs)

$(RXFE4_FLOW)/$(1).odb: $(RXFE4_FLOW)/$(1).sum
	@date +%s > $(RXFE4_FLOW)/$(1).start
	$(4) $(RXFE4_OPENROAD) $(3) > $(RXFE4_FLOW)/$(1).log 2>&1 \
	  || { bash flow/rxfe4/stage_figures.sh $(1) $(RXFE4_FLOW) failed | tee -a $(RXFE4_ROUTE_STATUS); tail -20 $(RXFE4_FLOW)/$(1).log; exit 1; }
	@bash flow/rxfe4/stage_figures.sh $(1) $(RXFE4_FLOW) | tee -a $(RXFE4_ROUTE_STATUS)
endef
RXFE4_CTS_INPUTS ?=
$(eval $(call rxfe4_route_stage,cts,$(RXFE4_FLOW)/place.odb flow/rxfe4/clock_trunk.tcl flow/clock_procs.tcl flow/clock_report.tcl $(SDC_FILES) $(RXFE4_CTS_INPUTS),flow/rxfe4/cts.tcl))
$(eval $(call rxfe4_route_stage,cts_shift,$(RXFE4_FLOW)/cts.odb flow/clock_procs.tcl flow/clock_report.tcl $(SDC_FILES),flow/cts_shift.tcl))
$(eval $(call rxfe4_route_stage,route,$(RXFE4_FLOW)/cts_shift.odb flow/route_procs.tcl $(SDC_FILES),flow/rxfe4/route.tcl))
$(eval $(call rxfe4_route_stage,droute,$(RXFE4_FLOW)/route.odb,flow/droute.tcl))

# ECO ROUNDS
# One round a mode: func on the routed database, then shift on the result.
# A variant's settings for the ECO rounds alone are in a file of their own (RXFE4_ECO_SETTINGS), so that a change
# there starts the run again from the ECO rounds.
RXFE4_ECO_SETTINGS ?=
RXFE4_ECO_SCRIPTS ?=
RXFE4_ECO_INPUTS := flow/route_procs.tcl flow/clock_report.tcl $(SDC_FILES) $(RXFE4_ECO_SETTINGS) $(RXFE4_ECO_SCRIPTS)
RXFE4_ECO_ENV := $(if $(RXFE4_ECO_SETTINGS),ECO_SETTINGS=$(abspath $(RXFE4_ECO_SETTINGS)))
$(eval $(call rxfe4_route_stage,eco,$(RXFE4_FLOW)/droute.odb $(RXFE4_ECO_INPUTS),flow/rxfe4/eco.tcl,$(RXFE4_ECO_ENV) ECO_MODE=func ECO_NAME=eco ECO_FROM=droute))
$(eval $(call rxfe4_route_stage,eco_shift,$(RXFE4_FLOW)/eco.odb $(RXFE4_ECO_INPUTS),flow/rxfe4/eco.tcl,$(RXFE4_ECO_ENV) ECO_MODE=shift ECO_NAME=eco_shift ECO_FROM=eco))

# CLOSING ECO
# A variant can ask for a closing stage after the ECO rounds (RXFE4_CLOSING = downsize), and the final views
# then start from it. Without one, final starts from eco_shift.
RXFE4_CLOSING ?=
RXFE4_LAST := $(if $(filter downsize,$(RXFE4_CLOSING)),downsize,eco_shift)

ifeq ($(RXFE4_CLOSING),downsize)
# Cells with slack come down to the smallest drive that keeps the aims, chosen in func. Each later session
# checks the list in the next mode and drops what that mode refuses, and the list whose last change was followed by
# two sessions that refused nothing holds in all three modes. Only the nets on downsized cells are routed
# again, by the release 1.1 method, on the derivative's own layers.
RXFE4_DOWNSIZE_ROUTE := $(RXFE4_FLOW)/downsize_route
RXFE4_DOWNSIZE_RUN = DOWNSIZE_FROM=eco_shift $(RXFE4_OPENROAD) flow/rxfe4_lp/downsize.tcl
RXFE4_TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef

.PHONY: rxfe4-downsize
rxfe4-downsize: $(RXFE4_FLOW)/downsize.odb

$(RXFE4_FLOW)/downsize.sum: $(RXFE4_FLOW)/eco_shift.odb flow/rxfe4_lp/downsize.tcl flow/rxfe4_lp/downsize_patch.tcl \
  flow/rxfe4_lp/downsize_timing.tcl flow/eco_route.tcl flow/eco_odb.tcl flow/eco_check.tcl scripts/splice_def.py \
  scripts/compare_def.py flow/load.tcl $(RXFE4_SETTINGS) $(SDC_FILES) FORCE
	$(hash_inputs)

$(RXFE4_FLOW)/downsize.odb: $(RXFE4_FLOW)/downsize.sum
	@date +%s > $(RXFE4_FLOW)/downsize.start
	@mkdir -p $(RXFE4_FLOW)/reports $(RXFE4_DOWNSIZE_ROUTE)
	rm -f $(RXFE4_FLOW)/downsize_*.log $(RXFE4_FLOW)/downsize_list_*.txt
# SIZING
	DOWNSIZE_MODE=func DOWNSIZE_LIST_OUT=$(abspath $(RXFE4_FLOW))/downsize_list_0_func.txt $(RXFE4_DOWNSIZE_RUN) \
	  > $(RXFE4_FLOW)/downsize_0_func.log 2>&1 || { tail -20 $(RXFE4_FLOW)/downsize_0_func.log; exit 1; }
	@grep -E '^func(:| aims| candidates)' $(RXFE4_FLOW)/downsize_0_func.log
	list=$(abspath $(RXFE4_FLOW))/downsize_list_0_func.txt; unchanged=0; step=0; \
	for mode in shift capture func shift capture func shift capture; do \
	  step=$$((step + 1)); \
	  out=$(abspath $(RXFE4_FLOW))/downsize_list_$${step}_$$mode.txt; \
	  DOWNSIZE_MODE=$$mode DOWNSIZE_LIST_IN=$$list DOWNSIZE_LIST_OUT=$$out $(RXFE4_DOWNSIZE_RUN) \
	    > $(RXFE4_FLOW)/downsize_$${step}_$$mode.log 2>&1 || { tail -20 $(RXFE4_FLOW)/downsize_$${step}_$$mode.log; exit 1; }; \
	  grep -E "^$$mode(:| aims)" $(RXFE4_FLOW)/downsize_$${step}_$$mode.log; \
	  if cmp -s $$list $$out; then unchanged=$$((unchanged + 1)); else unchanged=0; fi; \
	  list=$$out; \
	  if [ $$unchanged -ge 2 ]; then cp $$list $(RXFE4_FLOW)/downsize_list.txt; exit 0; fi; \
	done; echo "ERROR downsizing: the modes did not agree on one list"; exit 1
# PATCH AND ROUTE
	DOWNSIZE_FROM=eco_shift DOWNSIZE_NAME=downsize DOWNSIZE_LIST=$(abspath $(RXFE4_FLOW))/downsize_list.txt \
	  $(RXFE4_OPENROAD) flow/rxfe4_lp/downsize_patch.tcl > $(RXFE4_FLOW)/downsize_patch.log 2>&1 \
	  || { tail -20 $(RXFE4_FLOW)/downsize_patch.log; exit 1; }
	@grep -E '^(cells downsized|nets on downsized)' $(RXFE4_FLOW)/downsize_patch.log
	ECO_DEF=$(RXFE4_FLOW)/downsize_patch.def ECO_NETS=$(RXFE4_FLOW)/downsize_nets.txt ECO_REPORT_DIR=$(RXFE4_DOWNSIZE_ROUTE) \
	  ECO_ROUTED=$(RXFE4_DOWNSIZE_ROUTE)/routed.def ECO_ROUTE_LAYERS=Metal2-TopMetal1 $(RXFE4_OPENROAD) flow/eco_route.tcl \
	  > $(RXFE4_FLOW)/downsize_route.log 2>&1 || { tail -20 $(RXFE4_FLOW)/downsize_route.log; exit 1; }
	@grep -E "^ECO time|^router violations|^unrouted|ANT-0002" $(RXFE4_FLOW)/downsize_route.log
	@grep -q "^router violations: 0$$" $(RXFE4_FLOW)/downsize_route.log || { echo "ERROR routing left violations"; exit 1; }
	@! grep -q "^unrouted nets" $(RXFE4_FLOW)/downsize_route.log || { echo "ERROR nets left unrouted"; exit 1; }
	@! grep -q "ANT-0002\] Found [1-9][0-9]* net violations" $(RXFE4_FLOW)/downsize_route.log || { echo "ERROR antenna violations"; exit 1; }
	$(PYTHON) scripts/splice_def.py $(RXFE4_FLOW)/downsize_patch.def $(RXFE4_DOWNSIZE_ROUTE)/routed.def \
	  $(RXFE4_FLOW)/downsize_nets.txt $(RXFE4_FLOW)/downsize.def
	ECO_DEF=$(RXFE4_FLOW)/downsize.def ECO_ODB=$(abspath $(RXFE4_FLOW))/downsize_routed.odb $(RXFE4_OPENROAD) flow/eco_odb.tcl \
	  > $(RXFE4_FLOW)/downsize_odb.log 2>&1 || { tail -20 $(RXFE4_FLOW)/downsize_odb.log; exit 1; }
# UNTOUCHED WIRING
# The database read back must differ from eco_shift only in the listed nets, and in its cells only as patched.
	ECO_ODB=$(abspath $(RXFE4_FLOW))/downsize_routed.odb $(RXFE4_OPENROAD) flow/eco_check.tcl \
	  > $(RXFE4_FLOW)/downsize_check.log 2>&1 || { tail -20 $(RXFE4_FLOW)/downsize_check.log; exit 1; }
	$(PYTHON) scripts/compare_def.py --lef $(RXFE4_TECH_LEF) --nets $(RXFE4_FLOW)/downsize_nets.txt \
	  --header $(RXFE4_FLOW)/downsize_patch.def --held TopMetal2 $(RXFE4_FLOW)/downsize_in.def \
	  $(RXFE4_FLOW)/downsize_routed_check.def > $(RXFE4_FLOW)/reports/downsize_compare.txt \
	  || { cat $(RXFE4_FLOW)/reports/downsize_compare.txt; exit 1; }
	@tail -4 $(RXFE4_FLOW)/reports/downsize_compare.txt
# TIMING
	for mode in func shift capture; do \
	  DOWNSIZE_MODE=$$mode DOWNSIZE_NAME=downsize_routed $(RXFE4_OPENROAD) flow/rxfe4_lp/downsize_timing.tcl \
	    > $(RXFE4_FLOW)/downsize_timing_$$mode.log 2>&1 || { tail -20 $(RXFE4_FLOW)/downsize_timing_$$mode.log; exit 1; }; \
	done
	mv $(RXFE4_FLOW)/downsize_routed.odb $@
	@bash flow/rxfe4/stage_figures.sh downsize $(RXFE4_FLOW) | tee -a $(RXFE4_ROUTE_STATUS)
endif

# FINAL VIEWS
$(eval $(call rxfe4_route_stage,final,$(RXFE4_FLOW)/$(RXFE4_LAST).odb flow/clock_report.tcl $(SDC_FILES),flow/final.tcl,FINAL_FROM=$(RXFE4_LAST) FINAL_NAME=final))

$(RXFE4_FLOW)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) \
	  --reference-dir $(abspath $(RXFE4_FLOW)) --map-files $(PLATFORM_DIR)/sg13g2.map

# The LEF paths in the KLayout technology count from the DEF's folder, so the GDS is streamed there.
$(RXFE4_FLOW)/final.gds: $(RXFE4_FLOW)/final.odb $(RXFE4_FLOW)/klayout.lyt
	@date +%s > $(RXFE4_FLOW)/gds.start
	GDS_ALLOW_EMPTY='RM_IHPSG13_[12]P_BITKIT_.*' klayout -zz -rd design_name=rxfe4 -rd in_def=$(abspath $(RXFE4_FLOW))/final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)" -rd seal_file="" \
	  -rd out_file=$(abspath $(RXFE4_FLOW))/final_tmp.gds -rd tech_file=$(abspath $(RXFE4_FLOW))/klayout.lyt \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(RXFE4_FLOW)/gds.log 2>&1 || { tail -20 $(RXFE4_FLOW)/gds.log; exit 1; }
	mv $(RXFE4_FLOW)/final_tmp.gds $@
	@bash flow/rxfe4/stage_figures.sh gds $(RXFE4_FLOW) | tee -a $(RXFE4_ROUTE_STATUS)

$(RXFE4_FLOW)/final.png: $(RXFE4_FLOW)/final.odb
	$(PYTHON_EXE) flow/picture.py $(RXFE4_FLOW)/final.def $@

# MEASUREMENTS
# Slack and clock tree per mode and corner on a stage's database. A routed stage is read with the
# extraction that the following stage made of it. The clock tree check fails the target over its limits.
define rxfe4_measure
rxfe4-measure-$(1):
	@mkdir -p $(RXFE4_FLOW)/reports
	@failed=0; for mode in $(RXFE4_MODES); do \
	  MEASURE_STAGE=$(1) MEASURE_MODE=$$$$mode MEASURE_SPEF=$(2) $(RXFE4_OPENROAD) flow/rxfe4/measure.tcl \
	    > $(RXFE4_FLOW)/reports/measure_$(1)_$$$$mode.log 2>&1 || { tail -20 $(RXFE4_FLOW)/reports/measure_$(1)_$$$$mode.log; exit 1; }; \
	  ODB=$(RXFE4_FLOW)/$(1).odb SDC=constraints/$$$$mode.sdc \
	    $(if $(2),SPEF_SLOW=$(RXFE4_FLOW)/$(2)_slow.spef SPEF_FAST=$(RXFE4_FLOW)/$(2)_fast.spef) \
	    $(CHECKS_OPENROAD) scripts/check_clock_tree.tcl > $(RXFE4_FLOW)/reports/clock_tree_$(1)_$$$$mode.log 2>&1 || failed=1; \
	  printf '%s %-10s %s\n' "$$$$(date '+%F %T')" $(1) "$$$$(grep '^MEASURE' $(RXFE4_FLOW)/reports/measure_$(1)_$$$$mode.log | cut -d' ' -f3-)" \
	    | tee -a $(RXFE4_ROUTE_STATUS); \
	  grep -E '^(core|adc) |^ERROR|CHECK' $(RXFE4_FLOW)/reports/clock_tree_$(1)_$$$$mode.log \
	    | sed "s/^/$$$$(date '+%F %T') $(1) clocks $$$$mode: /" | tee -a $(RXFE4_ROUTE_STATUS); \
	done; exit $$$$failed
endef
$(eval $(call rxfe4_measure,cts_shift,))
$(eval $(call rxfe4_measure,droute,eco_in))
$(eval $(call rxfe4_measure,eco,eco_shift_in))
$(eval $(call rxfe4_measure,final,final))

# LAYER VALUES
# Layer, via and wire values of the wire estimate, fitted to the extraction of a routed database, and the
# worst endpoints at global route against extraction. Both read the databases of the run in the flow folder as
# they are and never build them.
RXFE4_RC_RUN ?= rxfe4-route-1
RXFE4_RC_DIR := $(RXFE4_FLOW)/layer_rc
RXFE4_RC_MODE ?= func
RXFE4_RC_LABEL ?= $(if $(RXFE4_LAYER_RC),$(notdir $(RXFE4_LAYER_RC)),platform values)
RXFE4_RC_COMPARE = $(RXFE4_RC_DIR)/compare_$(RXFE4_RC_MODE)$(if $(RXFE4_LAYER_RC),,_platform).txt

.PHONY: rxfe4-layer-rc rxfe4-rc-compare
define rxfe4_rc_inputs
@for file in $(1); do test -s $(RXFE4_FLOW)/$$file || { echo "missing $(RXFE4_FLOW)/$$file"; exit 1; }; done
@mkdir -p $(RXFE4_RC_DIR)
endef

rxfe4-layer-rc:
	$(call rxfe4_rc_inputs,route.odb droute.odb eco_in.spef)
	for stage in droute route; do \
	  RC_OUT=$(abspath $(RXFE4_RC_DIR)) RC_STAGE=$$stage FLOW_BUILD=$(abspath $(RXFE4_FLOW)) DESIGN_NAME=rxfe4 $(OPENROAD) flow/rxfe4/rc_lengths.tcl \
	    > $(RXFE4_RC_DIR)/lengths_$$stage.log 2>&1 || { tail -20 $(RXFE4_RC_DIR)/lengths_$$stage.log; exit 1; }; \
	done
	$(PYTHON) scripts/fit_layer_rc.py --routed $(RXFE4_RC_DIR)/routed_lengths.txt \
	  --estimate $(RXFE4_RC_DIR)/estimate_wires.log --spef $(RXFE4_FLOW)/eco_in.spef \
	  --platform $(PLATFORM_DIR)/setRC.tcl --load flow/load.tcl --run $(RXFE4_RC_RUN) --out flow/rxfe4/layer_rc.tcl

rxfe4-rc-compare:
	$(call rxfe4_rc_inputs,route.odb droute.odb eco_in_slow.spef eco_in_fast.spef)
	RC_OUT=$(abspath $(RXFE4_RC_DIR))/route RC_STAGE=route RC_MODE=$(RXFE4_RC_MODE) $(RXFE4_RC_ENV) $(RXFE4_OPENROAD) flow/rxfe4/rc_compare.tcl \
	  > $(RXFE4_RC_DIR)/compare_route.log 2>&1 || { tail -20 $(RXFE4_RC_DIR)/compare_route.log; exit 1; }
	RC_OUT=$(abspath $(RXFE4_RC_DIR))/droute RC_STAGE=droute RC_SPEF=eco_in RC_MODE=$(RXFE4_RC_MODE) $(RXFE4_OPENROAD) \
	  flow/rxfe4/rc_compare.tcl > $(RXFE4_RC_DIR)/compare_droute.log 2>&1 || { tail -20 $(RXFE4_RC_DIR)/compare_droute.log; exit 1; }
	$(PYTHON) scripts/rc_compare.py --estimate $(RXFE4_RC_DIR)/route --extracted $(RXFE4_RC_DIR)/droute \
	  --label "$(RXFE4_RC_MODE), $(RXFE4_RC_LABEL)" > $(RXFE4_RC_COMPARE) || { cat $(RXFE4_RC_COMPARE); exit 1; }
	@cat $(RXFE4_RC_COMPARE)
