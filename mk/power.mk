# POWER BREAKDOWN
# The power of a sign-off run by group, unit, macro and clock tree, read from its instance table and activity,
# with the connectivity and register clock-pin power of its database. The breakdown is written to a file and
# printed, and the target fails when the script does (through a pipe to tee it passed on a missing report).
SIGNOFF_RUN ?= build/signoff/rxfe4
POWER_DIR ?= build/power
POWER_VARS := SIGNOFF_RUN=$(abspath $(SIGNOFF_RUN)) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2

.PHONY: rxfe4-power-breakdown rxfe4-power-breakdown-bad rxfe4-power-levers
rxfe4-power-breakdown:
	@mkdir -p $(POWER_DIR)
	$(POWER_VARS) POWER_CELLS=$(POWER_DIR) openroad -exit -no_init -threads 4 scripts/power_cells.tcl \
	  > $(POWER_DIR)/cells.log 2>&1 || { tail -20 $(POWER_DIR)/cells.log; exit 1; }
	$(PYTHON) scripts/power_breakdown.py $(SIGNOFF_RUN) $(POWER_DIR) --swap-lists $(POWER_DIR)/swaps \
	  > $(POWER_DIR)/breakdown.txt 2>&1; status=$$?; cat $(POWER_DIR)/breakdown.txt; exit $$status

# Each sizing lever swaps its cells on the release database and sums the power again, one thread each and four
# at a time.
POWER_LEVERS := none leaf_buf_4 leaf_buf_2 tree_buf_4 drive_1 repair_drive_1
rxfe4-power-levers: rxfe4-power-breakdown
	: > $(POWER_DIR)/swaps/none.txt
	printf '%s\n' $(POWER_LEVERS) | xargs -P 4 -I LEVER sh -c '$(POWER_VARS) SWAP_LIST=$(POWER_DIR)/swaps/LEVER.txt \
	  openroad -exit -no_init -threads 1 scripts/power_swap.tcl > $(POWER_DIR)/swap_LEVER.log 2>&1'
	@grep -h "^SWAP\|^SLEW\|^REFUSED" $(addprefix $(POWER_DIR)/swap_,$(addsuffix .log,$(POWER_LEVERS)))
	@test "$$(cat $(addprefix $(POWER_DIR)/swap_,$(addsuffix .log,$(POWER_LEVERS))) | grep -c '^SWAP')" -eq 6

# Each bad copy of the tables must fail the breakdown with the fault that it holds.
POWER_BAD := tests/cases/power_breakdown
define power_bad_run
	rm -rf $(POWER_DIR)/bad_$(1); mkdir -p $(POWER_DIR)/bad_$(1)/power $(POWER_DIR)/bad_$(1)/activity
	cp $(SIGNOFF_RUN)/report.json $(POWER_DIR)/bad_$(1)/
	cp $(SIGNOFF_RUN)/power/instances.tsv $(SIGNOFF_RUN)/power/clocks.log $(POWER_DIR)/bad_$(1)/power/
	cp $(SIGNOFF_RUN)/activity/activity.tcl $(POWER_DIR)/bad_$(1)/activity/
	$(PYTHON) $(POWER_BAD)/damage.py $(1) $(POWER_DIR)/bad_$(1)
	! $(PYTHON) scripts/power_breakdown.py $(POWER_DIR)/bad_$(1) $(POWER_DIR) > $(POWER_DIR)/bad_$(1).txt 2>&1
	grep -q "$(2)" $(POWER_DIR)/bad_$(1).txt
	grep -q "POWER BREAKDOWN FAIL" $(POWER_DIR)/bad_$(1).txt
	@tail -2 $(POWER_DIR)/bad_$(1).txt
endef
rxfe4-power-breakdown-bad: rxfe4-power-breakdown
	$(call power_bad_run,missing,missing .*instances.tsv)
	$(call power_bad_run,unparsed,unparsed line)
	$(call power_bad_run,total,instances sum to .* report.json has power_mw)
	$(call power_bad_run,dropped,group macro sums to)
	@echo "power breakdown fails on every bad input as it should"

# STAGE ESTIMATE
# A stage's power at the typical corner with the toggle rates of a sign-off run's workload, to judge a lever at
# placement or at the clock tree before routing. Pins that the run's netlist does not name take propagated
# rates, so after a new synthesis only the clock group compares with the sign-off's.
RXFE4_POWER_STAGE ?= cts
.PHONY: rxfe4-power-estimate
rxfe4-power-estimate:
	test -s $(SIGNOFF_RUN)/activity/activity.tcl
	VIEW_CORNER=typ POWER_STAGE=$(RXFE4_POWER_STAGE) POWER_ACTIVITY=$(abspath $(SIGNOFF_RUN))/activity/activity.tcl \
	  $(RXFE4_OPENROAD) flow/rxfe4_lp/power_estimate.tcl > $(RXFE4_FLOW)/power_$(RXFE4_POWER_STAGE).log 2>&1 \
	  || { tail -20 $(RXFE4_FLOW)/power_$(RXFE4_POWER_STAGE).log; exit 1; }
	@grep -E "^(Group|Sequential|Combinational|Clock|Macro|Pad|Total)" $(RXFE4_FLOW)/power_$(RXFE4_POWER_STAGE).log
