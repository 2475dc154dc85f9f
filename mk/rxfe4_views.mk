# RXFE4: HAND-OFF VIEWS AND STRICT ANTENNA CHECK

# HAND-OFF VIEWS
# The release's view rules and checks, on rxfe4's finished run and named after its top. As for the release, the
# views hash the run instead of depending on its targets.
RXFE4_VIEWS_DIR := $(RXFE4_BUILD)/views
RXFE4_VIEW_LOGS := $(RXFE4_VIEWS_DIR)/logs
RXFE4_VIEWS := FLOW_BUILD=$(abspath $(RXFE4_FLOW)) VIEWS_DIR=$(RXFE4_VIEWS_DIR) DESIGN_NAME=rxfe4

.PHONY: rxfe4-views rxfe4-check-views rxfe4-check-views-bad rxfe4-view-figures
rxfe4-views:
	$(MAKE) hand-off-views $(RXFE4_VIEWS)

# Pin map, clock tree paths and antenna areas as tables for the integration notes, named by the run.
RXFE4_VIEWS_RUN ?= rxfe4-route-1
rxfe4-view-figures:
	$(PYTHON) scripts/view_figures.py $(RXFE4_VIEWS_DIR) rxfe4 --run $(RXFE4_VIEWS_RUN)

rxfe4-check-views:
	$(MAKE) check-views $(RXFE4_VIEWS)

# The release's bad inputs, the TopMetal2 case, and an abstract with clk_core moved 400 um west along the north
# edge and scan_clk put on Metal2.
rxfe4-check-views-bad:
	$(MAKE) check-views-bad check-tm2-bad $(RXFE4_VIEWS) CHECKS_DIR=$(RXFE4_VIEW_LOGS)
	python3 tests/cases/place_four/move_pin.py $(RXFE4_VIEWS_DIR)/rxfe4.lef $(RXFE4_VIEW_LOGS)/rxfe4_clock_moved.lef clk_core -400
	python3 tests/cases/place_four/move_pin.py $(RXFE4_VIEW_LOGS)/rxfe4_clock_moved.lef $(RXFE4_VIEW_LOGS)/rxfe4_clocks_bad.lef \
	  scan_clk 0 Metal2
	! DESIGN_NAME=rxfe4 ABSTRACT=$(RXFE4_VIEW_LOGS)/rxfe4_clocks_bad.lef $(VIEWS_OPENROAD) scripts/place_four.tcl \
	  > $(RXFE4_VIEW_LOGS)/place_four_clocks.log 2>&1
	grep -q "port0/clk_core is [0-9.]* um from the middle of the north edge" $(RXFE4_VIEW_LOGS)/place_four_clocks.log
	grep -q "port0/scan_clk is on Metal2, not TopMetal1" $(RXFE4_VIEW_LOGS)/place_four_clocks.log
	@grep 'ERROR\|PLACE FOUR' $(RXFE4_VIEW_LOGS)/place_four_clocks.log

# STRICT ANTENNA DECK
# The kit's deck takes a net as protected when a diode joins it on any layer, so a driver that only a higher
# metal reaches also clears the lower layers, where the block's port nets and the chip's wires to them can
# break the rule. The copy drops that flag and zeroes a layer's ratio only where a diode is joined at that
# layer or below. It is made from the kit's deck at run time, and each substitution must take.
# An ECO level names its own GDS and folder (RXFE4_ANTENNA_GDS, RXFE4_ANTENNA).
RXFE4_ANTENNA ?= $(RXFE4_BUILD)/antenna
RXFE4_ANTENNA_GDS ?= $(RXFE4_FLOW)/final.gds
KIT_DRC_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS ?= 4

.PHONY: rxfe4-antenna-strict rxfe4-antenna-strict-bad

$(RXFE4_ANTENNA)/sources.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(RXFE4_ANTENNA_GDS) > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The copy is written again only when its text changes, so that the half-hour run follows the deck, not a date.
$(RXFE4_ANTENNA)/strict.drc: $(KIT_DRC_DIR)/antenna.drc FORCE
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC_DIR)'|" $< > $@.new
	@for line in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' \
	  "script_dir = '$(KIT_DRC_DIR)'"; do \
	  test "$$(grep -cF "$$line" $@.new)" = 1 || { echo "strict deck: no single line with $$line"; exit 1; }; \
	done
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RXFE4_ANTENNA)/rxfe4.lyrdb: $(RXFE4_ANTENNA)/sources.sum $(RXFE4_ANTENNA)/strict.drc
	@date +%s > $(RXFE4_ANTENNA)/start
	rm -f $@
	klayout -b -r $(RXFE4_ANTENNA)/strict.drc -rd input=$(abspath $(RXFE4_ANTENNA_GDS)) -rd topcell=rxfe4 \
	  -rd report=$(abspath $@.tmp) -rd threads=$(ANTENNA_THREADS) > $(RXFE4_ANTENNA)/deck.log 2>&1 \
	  || { tail -20 $(RXFE4_ANTENNA)/deck.log; exit 1; }
	mv $@.tmp $@
	@echo "strict antenna deck on $(RXFE4_LEVEL): $$(( $$(date +%s) - $$(cat $(RXFE4_ANTENNA)/start) )) s" | tee $(RXFE4_ANTENNA)/time.txt

# A ratio may stand up to 1.1 times its rule's limit, 220 against the metal limit of 200.
rxfe4-antenna-strict: $(RXFE4_ANTENNA)/rxfe4.lyrdb scripts/antenna_report.py
	$(PYTHON) scripts/antenna_report.py $< --top rxfe4 --stand 1.1
	@cat $(RXFE4_ANTENNA)/time.txt

# One ratio of 230.8 on Metal2 and one of 207.7 that stands, then the same report cut short.
rxfe4-antenna-strict-bad:
	@mkdir -p $(RXFE4_ANTENNA)
	! $(PYTHON) scripts/antenna_report.py tests/cases/antenna/over_220.lyrdb --top rxfe4 --stand 1.1 \
	  > $(RXFE4_ANTENNA)/bad.txt 2>&1
	grep -q "^ERROR Ant.b_Metal2 ratio 230.8 over 220" $(RXFE4_ANTENNA)/bad.txt
	grep -q "^stands Ant.b_Metal2 ratio 207.7" $(RXFE4_ANTENNA)/bad.txt
	head -c 3000 tests/cases/antenna/over_220.lyrdb > $(RXFE4_ANTENNA)/cut.lyrdb
	! $(PYTHON) scripts/antenna_report.py $(RXFE4_ANTENNA)/cut.lyrdb --top rxfe4 --stand 1.1 > $(RXFE4_ANTENNA)/cut.txt 2>&1
	grep -q "^ERROR cannot parse" $(RXFE4_ANTENNA)/cut.txt
	@cat $(RXFE4_ANTENNA)/bad.txt $(RXFE4_ANTENNA)/cut.txt
