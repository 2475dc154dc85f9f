# RXFE4-LP: VIEWS AGAINST RELEASE 2.0
# The variant's abstract and Liberty views are compared with release 2.0's views in build/rxfe4/views. Any
# difference in the abstract fails. In the Liberty views only a structural difference fails (a file, pin, arc or
# table missing, added or unreadable), while every timing difference is listed with its size, flagged over
# 0.10 ns and written to compare/liberty.txt for the integration notes, which say where the chip must balance
# or time again.
RXFE4_RELEASE_VIEWS ?= build/rxfe4/views
RXFE4_LP_VIEWS := $(RXFE4_LP_BUILD)/views
RXFE4_COMPARE := $(RXFE4_LP_BUILD)/compare

.PHONY: rxfe4-lp-compare-abstract rxfe4-lp-compare-liberty rxfe4-lp-compare-abstract-bad \
        rxfe4-lp-compare-liberty-bad

rxfe4-lp-compare-abstract:
	@mkdir -p $(RXFE4_COMPARE)
	$(PYTHON) scripts/compare_abstract.py $(RXFE4_RELEASE_VIEWS)/rxfe4.lef $(RXFE4_LP_VIEWS)/rxfe4.lef \
	  > $(RXFE4_COMPARE)/abstract.txt || { cat $(RXFE4_COMPARE)/abstract.txt; exit 1; }
	@cat $(RXFE4_COMPARE)/abstract.txt

rxfe4-lp-compare-liberty:
	@mkdir -p $(RXFE4_COMPARE)
	$(PYTHON) scripts/compare_liberty.py $(RXFE4_RELEASE_VIEWS) $(RXFE4_LP_VIEWS) --output $(RXFE4_COMPARE)/liberty.txt

# BAD INPUTS
# The released abstract with clk_core moved one TopMetal1 pitch east, cfg_ack on Metal3 and one VDD strap
# narrowed to 1.8 um, then with a pin statement that the reader does not know.
RXFE4_COMPARE_BAD := $(RXFE4_COMPARE)/bad

rxfe4-lp-compare-abstract-bad:
	@mkdir -p $(RXFE4_COMPARE_BAD)
	$(PYTHON) tests/cases/compare_abstract/damage_abstract.py $(RXFE4_RELEASE_VIEWS)/rxfe4.lef $(RXFE4_COMPARE_BAD)/rxfe4.lef
	! $(PYTHON) scripts/compare_abstract.py $(RXFE4_RELEASE_VIEWS)/rxfe4.lef $(RXFE4_COMPARE_BAD)/rxfe4.lef \
	  > $(RXFE4_COMPARE_BAD)/abstract.txt
	grep -q "^DIFF pin clk_core: TopMetal1 rect .*, centre moved by 2.28 0 um" $(RXFE4_COMPARE_BAD)/abstract.txt
	grep -q "^DIFF pin cfg_ack: layer Metal2 -> Metal3" $(RXFE4_COMPARE_BAD)/abstract.txt
	grep -q "^DIFF pin VDD: TopMetal1 rect .*, 2.2 x [0-9.]* -> 1.8 x [0-9.]* um" $(RXFE4_COMPARE_BAD)/abstract.txt
	grep -q "^ABSTRACT COMPARE FAIL: 3 differences" $(RXFE4_COMPARE_BAD)/abstract.txt
	sed '0,/USE SIGNAL ;/s//&\n    SHAPE ABUTMENT ;/' $(RXFE4_RELEASE_VIEWS)/rxfe4.lef > $(RXFE4_COMPARE_BAD)/rxfe4_shape.lef
	! $(PYTHON) scripts/compare_abstract.py $(RXFE4_RELEASE_VIEWS)/rxfe4.lef $(RXFE4_COMPARE_BAD)/rxfe4_shape.lef \
	  > $(RXFE4_COMPARE_BAD)/abstract_shape.txt
	grep -q "^ERROR cannot parse .* line 15: unknown statement: SHAPE ABUTMENT ;" $(RXFE4_COMPARE_BAD)/abstract_shape.txt
	@cat $(RXFE4_COMPARE_BAD)/abstract.txt $(RXFE4_COMPARE_BAD)/abstract_shape.txt

# Release 2.0's views with clk_core's latest clock tree path in func at the slow corner 0.163 ns earlier and
# one clock-to-output 0.040 ns later, which pass with the first flagged, then views with a pin removed, a
# view missing and one cut short, which fail.
rxfe4-lp-compare-liberty-bad:
	@mkdir -p $(RXFE4_COMPARE_BAD)
	$(PYTHON) tests/cases/compare_liberty/damage_views.py $(RXFE4_RELEASE_VIEWS) $(RXFE4_COMPARE_BAD)/timing timing
	$(PYTHON) scripts/compare_liberty.py $(RXFE4_RELEASE_VIEWS) $(RXFE4_COMPARE_BAD)/timing \
	  > $(RXFE4_COMPARE_BAD)/liberty_timing.txt
	grep -q "^func slow -0.16300 ns arc clk_core max_clock_tree_path: cell_rise 2.26276 -> 2.09976  OVER 0.10$$" \
	  $(RXFE4_COMPARE_BAD)/liberty_timing.txt
	grep -q "^func slow +0.04000 ns arc fft_data\[0\] rising_edge from clk_core: cell_rise at [0-9.]* pF [0-9.]* -> [0-9.]*$$" \
	  $(RXFE4_COMPARE_BAD)/liberty_timing.txt
	grep -q "^ *func *slow *302 *2 *0.163 *1 *0.163 *0$$" $(RXFE4_COMPARE_BAD)/liberty_timing.txt
	grep -q "^LIBERTY COMPARE PASS: no structural difference, 1 arcs over 0.10 ns" $(RXFE4_COMPARE_BAD)/liberty_timing.txt
	$(PYTHON) tests/cases/compare_liberty/damage_views.py $(RXFE4_RELEASE_VIEWS) $(RXFE4_COMPARE_BAD)/structure structure
	! $(PYTHON) scripts/compare_liberty.py $(RXFE4_RELEASE_VIEWS) $(RXFE4_COMPARE_BAD)/structure \
	  > $(RXFE4_COMPARE_BAD)/liberty_structure.txt
	grep -q "^func typ STRUCTURE pin cfg_irq: missing" $(RXFE4_COMPARE_BAD)/liberty_structure.txt
	grep -q "^shift fast STRUCTURE missing .*/rxfe4_shift_fast.lib" $(RXFE4_COMPARE_BAD)/liberty_structure.txt
	grep -q "^capture fast STRUCTURE cannot parse .*/rxfe4_capture_fast.lib" $(RXFE4_COMPARE_BAD)/liberty_structure.txt
	grep -q "^LIBERTY COMPARE FAIL: 3 structural differences" $(RXFE4_COMPARE_BAD)/liberty_structure.txt
	@grep -hv "+0.000   +0.000$$" $(RXFE4_COMPARE_BAD)/liberty_timing.txt $(RXFE4_COMPARE_BAD)/liberty_structure.txt
