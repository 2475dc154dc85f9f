# RXFE4-LP: LOW-POWER VARIANT
# The derivative's rules run again in a make of their own with the variant's build folder, design file, patch
# and settings, so that rxfe4's own folders and outputs stay as they are. A target rxfe4-lp-NAME is rxfe4-NAME
# on the variant.
RXFE4_LP_BUILD := build/rxfe4_lp
RXFE4_LP_VARS := RXFE4_BUILD=$(RXFE4_LP_BUILD) RXFE4_DESIGN=rxfe4/design_lp.json \
  RXFE4_VARIANT_PATCHES=rxfe4/rxfe4_lp.patch RXFE4_SETTINGS=flow/rxfe4_lp/settings.tcl \
  RXFE4_SIGNOFF=signoff/rxfe4_lp.toml RXFE4_LEVEL=rxfe4-lp RXFE4_CTS_INPUTS=flow/rxfe4_lp/clock_trees.tcl \
  RXFE4_ECO_SETTINGS=flow/rxfe4_lp/eco_settings.tcl RXFE4_ECO_SCRIPTS="flow/rxfe4_lp/eco_clock.tcl flow/rxfe4_lp/eco_detour.tcl flow/rxfe4_lp/sram_diodes.tcl flow/clock_procs.tcl"

# The closing downsizing stage (rxfe4-downsize in mk/rxfe4_route.mk) is not part of the variant's flow, because
# routing only its nets left shorts against the kept wiring. It runs as a trial with
# make rxfe4-lp-downsize RXFE4_CLOSING=downsize.

rxfe4-lp-%: FORCE
	$(MAKE) rxfe4-$* $(RXFE4_LP_VARS)
