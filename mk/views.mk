VIEWS_DIR ?= build/views
VIEW_MODES := func shift capture
VIEW_CORNERS := slow fast typ
VIEWS_OPENROAD := openroad -exit -no_init -threads 4
VIEWS_PYTHON := $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
VIEW_LOGS := $(VIEWS_DIR)/logs
# Every view is named after the level's top, rxfe or rxfe4.
VIEW_BASE := $(VIEWS_DIR)/$(DESIGN_NAME)
# A run that scales its extraction by corner writes final_CORNER.spef, an older run only final.spef.
view_spef = $(firstword $(wildcard $(FLOW_BUILD)/final_$(1).spef) $(FLOW_BUILD)/final.spef)
VIEW_SOURCES := $(addprefix $(FLOW_BUILD)/,final.odb final.gds) $(sort $(foreach corner,$(VIEW_CORNERS),$(call view_spef,$(corner))))
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_BASE)_$(corner).spef)
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_BASE)_$(mode)_$(corner).lib))
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEW_BASE)_$(mode).sdc)
VIEW_FILES := $(addprefix $(VIEW_BASE),.gds .lef .v) $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDCS)
export VIEWS_DIR

.PHONY: hand-off-views check-views check-views-gds check-views-place check-views-sdc \
        check-views-bad check-views-gds-bad check-views-place-bad check-views-sdc-bad
hand-off-views: $(VIEW_FILES) check-views
	@ls $(VIEWS_DIR)

# SOURCES
# The views hash the finished run instead of depending on its targets, because make would otherwise bring the
# flow up to date first and write into the run's folder.
$(VIEWS_DIR)/sources.sum: FORCE
	@mkdir -p $(VIEW_LOGS)
	@sha256sum $(VIEW_SOURCES) > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# LAYOUT, PARASITICS, ABSTRACT AND NETLIST
$(VIEW_BASE).gds: $(VIEWS_DIR)/sources.sum
	cp $(FLOW_BUILD)/final.gds $@

$(VIEW_BASE)_%.spef: $(VIEWS_DIR)/sources.sum
	cp $(call view_spef,$*) $@

$(VIEW_BASE).v $(VIEW_LOGS)/$(DESIGN_NAME)_abstract.lef &: $(VIEWS_DIR)/sources.sum flow/views_abstract.tcl
	$(VIEWS_OPENROAD) flow/views_abstract.tcl > $(VIEW_LOGS)/abstract.log 2>&1 || { tail -20 $(VIEW_LOGS)/abstract.log; exit 1; }

$(VIEW_BASE).lef: $(VIEW_LOGS)/$(DESIGN_NAME)_abstract.lef scripts/finish_abstract.py
	$(VIEWS_OPENROAD) -python scripts/finish_abstract.py $(FLOW_BUILD)/final.odb $< $@ > $(VIEW_LOGS)/finish_abstract.log 2>&1 \
	  || { tail -20 $(VIEW_LOGS)/finish_abstract.log; exit 1; }
	@grep -v '^OpenROAD\|^Features\|^This program\|^Components' $(VIEW_LOGS)/finish_abstract.log

# TIMING AND CONSTRAINTS
# One session per mode and corner, with only that corner loaded.
$(VIEW_BASE)_%.lib: $(VIEW_SPEFS) flow/views.tcl flow/load.tcl $(SDC_FILES)
	VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) $(VIEWS_OPENROAD) flow/views.tcl \
	  > $(VIEW_LOGS)/lib_$*.log 2>&1 || { tail -20 $(VIEW_LOGS)/lib_$*.log; exit 1; }

$(VIEW_BASE)_%.sdc: $(VIEW_SPEFS) flow/views_sdc.tcl flow/load.tcl $(SDC_FILES)
	VIEW_MODE=$* $(VIEWS_OPENROAD) flow/views_sdc.tcl > $(VIEW_LOGS)/sdc_$*.log 2>&1 \
	  || { tail -20 $(VIEW_LOGS)/sdc_$*.log; exit 1; }

# CHECKS
check-views: check-views-gds check-views-place check-views-sdc

check-views-gds: $(VIEW_BASE).gds
	$(VIEWS_PYTHON) scripts/check_tm2.py $<
	$(VIEWS_PYTHON) scripts/check_gds_macros.py $< $(ADDITIONAL_GDS)

check-views-place: $(VIEW_BASE).lef
	ABSTRACT=$< $(VIEWS_OPENROAD) scripts/place_four.tcl > $(VIEW_LOGS)/place_four.log 2>&1 \
	  || { grep 'ERROR\|PLACE FOUR' $(VIEW_LOGS)/place_four.log; exit 1; }
	@grep '^chip\|^port\|signal pins\|#macroNoAp\|PLACE FOUR' $(VIEW_LOGS)/place_four.log

check-views-sdc: $(VIEW_SDCS) $(VIEW_BASE).v $(VIEW_BASE)_slow.spef
	@failed=0; for mode in $(VIEW_MODES); do \
	  NETLIST=$(VIEW_BASE).v SPEF=$(VIEW_BASE)_slow.spef SDC=$(VIEW_BASE)_$$mode.sdc \
	    sta -no_init -no_splash -exit scripts/check_sdc_load.tcl > $(VIEW_LOGS)/sdc_load_$$mode.log 2>&1 || failed=1; \
	  grep 'ERROR\|SDC LOAD' $(VIEW_LOGS)/sdc_load_$$mode.log || { echo "$$mode: no verdict"; failed=1; }; \
	done; exit $$failed

# BAD INPUTS
check-views-bad: check-views-gds-bad check-views-place-bad check-views-sdc-bad

# One SRAM cell is left empty and one is missing, as in a GDS streamed without the kit's layouts.
check-views-gds-bad:
	@mkdir -p $(VIEW_LOGS)
	$(VIEWS_PYTHON) tests/cases/views_gds/make_bad_gds.py $(VIEW_LOGS)/macros_bad.gds $(ADDITIONAL_GDS)
	! $(VIEWS_PYTHON) scripts/check_gds_macros.py $(VIEW_LOGS)/macros_bad.gds $(ADDITIONAL_GDS) > $(VIEW_LOGS)/macros_bad.txt
	grep -q "RM_IHPSG13_2P_512x32_c2_bm_bist is missing" $(VIEW_LOGS)/macros_bad.txt
	grep -q "RM_IHPSG13_1P_64x64_c2_bm_bist differs from the kit" $(VIEW_LOGS)/macros_bad.txt
	@cat $(VIEW_LOGS)/macros_bad.txt

# A placement with two copies overlapping and one in R90, then the good placement of an abstract with one pin
# moved off its edge.
check-views-place-bad: $(VIEW_BASE).lef
	! ABSTRACT=$< PLACEMENT=tests/cases/place_four/overlap.txt $(VIEWS_OPENROAD) scripts/place_four.tcl \
	  > $(VIEW_LOGS)/place_four_overlap.log 2>&1
	grep -q "port2 and port3 are closer than" $(VIEW_LOGS)/place_four_overlap.log
	grep -q "port1 has orientation R90" $(VIEW_LOGS)/place_four_overlap.log
	python3 tests/cases/place_four/move_pin.py $< $(VIEW_LOGS)/$(DESIGN_NAME)_pin_moved.lef
	! ABSTRACT=$(VIEW_LOGS)/$(DESIGN_NAME)_pin_moved.lef $(VIEWS_OPENROAD) scripts/place_four.tcl > $(VIEW_LOGS)/place_four_pin.log 2>&1
	grep -q "fft_data\[0\] is not on the .* edge" $(VIEW_LOGS)/place_four_pin.log
	@grep -h 'ERROR\|PLACE FOUR' $(VIEW_LOGS)/place_four_overlap.log $(VIEW_LOGS)/place_four_pin.log

# Constraints written for another netlist: two ports and a register pin that do not exist, and a source line.
check-views-sdc-bad: $(VIEW_BASE).v $(VIEW_BASE)_slow.spef
	! NETLIST=$(VIEW_BASE).v SPEF=$(VIEW_BASE)_slow.spef SDC=tests/cases/views_sdc/stale.sdc \
	  sta -no_init -no_splash -exit scripts/check_sdc_load.tcl > $(VIEW_LOGS)/sdc_load_bad.log 2>&1
	test "$$(grep -c "not found" $(VIEW_LOGS)/sdc_load_bad.log)" -ge 3
	grep -q "sources another file" $(VIEW_LOGS)/sdc_load_bad.log
	@grep 'Warning\|ERROR\|SDC LOAD' $(VIEW_LOGS)/sdc_load_bad.log
