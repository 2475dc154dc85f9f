Route 1: three clusters to GDS and the first whole sign-off
===========================================================

The first run through every stage, on the netlist synthesized from the RTL of
commit 78f9a41 with the flow scripts of commit 72aa2be (eight threads). It is
the database that the README's figures come from.

.. image:: route_1.png

Floorplan
---------

.. code-block:: text

   Core size derivation
     standard cells, scan flops included      599578 um2
     macros                                  1257808 um2
     height = sqrt(area / 1.5) on rows      1485.54 um
     width = 1.5 x height on sites          2228.16 um
     utilization at start                      56.11 %
   die 2248.32 x 1508.22 um, core 2228.16 x 1485.54 um
   three macros per row, north channels 85.84 um, south row middle left to the reference logic

At three clusters the derived core is wide enough for three 685 um macros in a
row with channels above 80 um, so the head memory keeps its place at the east
end of the south row beside the window, and the middle of the south row is left
to the reference registers and their fan-out to every history memory. The plan
moved the head into the band only for a core too narrow for three in a row.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Notes
   * - placement, before repair
     - -0.26
     - -0.48 (ideal clocks)
     - LMS step to the coefficients, 42 cells deep; decimator partial sums, 43 levels
   * - placement, after repair
     - +0.07
     - -
     - 57% utilization
   * - clock tree
     - +0.11
     - +0.10
     - clk_core 1.900 to 2.706 ns, skew 0.806 ns
   * - global route
     - -0.84
     - +0.02
     - no overflow, 3.01 m of wire; the estimate reads pessimistic here
   * - detailed route, extracted
     - +0.19
     - 0.00
     - 0 DRC markers after four iterations, 10 antenna nets
   * - ECO and final
     - +0.25
     - +0.04
     - 0 DRC, 0 antenna nets, 58% utilization

The incremental reroute of the ECO stopped on DRT-1010 (non-orthogonal wires),
so ``flow/eco.tcl`` destroys every signal wire and routes again from fresh
guides. The ECO added 4 buffers and 8 hold buffers.

Sign-off
--------

``signoff run signoff/rxfe.toml`` on this database ended in SIGNOFF FAIL after
32 minutes. DRC, LVS, routing, antennas, grid, IR drop, power, equivalence, the
RTL comparison, bench, coverage and mutants passed.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1932 s
   PASS  lvs          12 of 12 items passed, 636 s
   PASS  ir           2 of 2 items passed, 1154 s
   FAIL  slack        48 of 57 items passed, 293 s
   FAIL  electrical   0 of 28 items passed, 293 s
   FAIL  clocks       24 of 27 items passed, 363 s
   FAIL  gatesim      23 of 24 items passed, 1173 s
   figures: die_area_um2=3.391e+06 power_mw=79.921 ir_drop_pct=0.133

Worst slack per mode from the timing reports (extracted, 5% OCV):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - func
     - +0.041
     - +0.124
     - +0.016
   * - capture
     - +0.041
     - +0.124
     - +0.016
   * - shift
     - +3.141 (registers), -7.967 (FFT outputs)
     - -0.506
     - -0.283

The structure, crossings and SDC failures of this run were configuration and
constraint faults: the lockup latches and three unread write-data bits were not
listed, no crossing was listed, and scan_in had an input delay outside shift
with no budget in the limits. They were fixed after the run, and
``--only structure,crossings`` and the early run on this database pass. The
FFT outputs in shift were timed against clk_core, although scan_clk launches
them in that mode; the SDC now takes scan_clk there, not yet rerun on a routed
database. The rest stays in ``signoff/pending``:

- ``scan_en`` has 3,735 loads and no buffer, because ``repair_design`` skips a
  net under case analysis. The clock ports drive 29 and 14 loads directly.
- Hold in shift misses on functional paths between domains that all run on
  scan_clk there, because hold was repaired in func only.
- Core clock skew is 0.655 ns against 0.6 ns. Insertion is within 2.7 ns in
  every mode (2.457 ns at most, in shift).
- The gate-level window run fails in capture on the final netlist and passes on
  the synthesized one. The cause is not found yet.

Own checks on this database: the scan shift simulation passes on all eight
chains (465 and 466 flops, two lockup latches), the four-state reset run passes
on the final netlist without delays, the TopMetal2 check finds no shape, and
the clock-tree script fails on the core skew above. The OCC simulation at gate
level with delays was not run.
