Route 2: scan enable, clock fan-out and skew fixed
==================================================

Route 1 left ``scan_en`` with 3,735 loads and no buffer, the clock ports
driving the OCC flops directly and a core skew of 0.656 ns. All three came from
the flow, so the second run starts again from the stitched netlist of route 1
(same synthesis, RTL of commit 78f9a41) with the flow scripts of commit 5dc1393,
eight threads, in its own build folder.

.. image:: route_2.png

Cause and fix
-------------

- ``repair_design`` skips a net whose driver is under case analysis, and every
  mode holds ``scan_en`` constant. The flow now lifts the case analysis on
  ``scan_en`` and ``test_mode`` around ``repair_design`` at placement and
  after the tree, and reads the SDC again. 752 buffers went into 91 nets.
- The 13 OCC control and synchronizer flops of each domain sat on the raw
  clock port. They now have their own small branch of ``sg13g2_buf_4``.
- The trunk reached the west taps about 0.4 ns before the east ones, and the
  tree builder balanced each tap alone. Early branches now get buffers at their
  root until their earliest sink is within 0.3 ns of the latest, and each SRAM
  clock pin is brought to within 100 ps of its earliest read register.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 1
     - Route 2
   * - Slew misses, each mode
     - 3,747
     - 0
   * - Capacitance misses, each mode
     - 2
     - 1 (SRAM B_DOUT[14], 66.5 fF)
   * - Clock ports driving registers directly
     - 13 registers
     - none
   * - Core insertion, worst mode (shift, slow)
     - 2.457 ns
     - 2.676 ns
   * - Core skew, slow
     - 0.655 ns
     - 0.506 ns
   * - Setup WNS, func and capture, slow
     - +0.041 ns
     - -0.030 ns (one endpoint)
   * - Hold WNS, func and capture, fast
     - +0.016 ns
     - -0.015 ns (two endpoints)
   * - Hold WNS, shift, slow
     - -0.506 ns
     - -0.654 ns
   * - OCC simulation, gate level with delays
     - fails, scan_en 70 ns late
     - passes at slow and fast

Insertion and skew are from ``scripts/check_clock_tree.tcl`` on the extracted
database, slack from the timing reports of ``signoff run signoff/rxfe.toml -D
flow=build/flow2``. The ECO added 53 hold buffers against 8 in route 1.

The gate-level OCC simulation first lost the first shift pulse at slow with the
first shift edge one ``scan_clk`` period after ``scan_en``. The OCC needs up to
four functional periods to open the scan path, and the buffered ``scan_en`` and
the clock insertion add about 3 ns, so the tester protocol now puts the first
shift edge two periods after ``scan_en``. Then both OCCs pass at both corners
over 377 phase steps of 25 ps.

Sign-off
--------

``signoff run signoff/rxfe.toml -D flow=build/flow2`` took 40 minutes and
ended in SIGNOFF FAIL: 25 checks passed, among them DRC (0 markers), LVS,
routing, antennas, grid, IR drop (0.13%, 1.59 mV), power (80.5 mW), crossings,
equivalence, the RTL comparison, bench, coverage and mutants. Slack failed on
the new func and capture endpoints below, clocks on a pending row that no
longer fails (now removed), and gatesim, electrical and record stayed open.

.. code-block:: text

   FAIL  slack   setup/func/slow_1p08V_125C: -0.030115 ns, u_lms_tracker.mu[0] to
                 gen_cluster[1].u_cluster.coef2[1]; 1 of 7825 endpoints miss
   FAIL  slack   hold/func/fast_1p32V_m40C: -0.015392 ns, gen_cluster[0].u_cluster.rd_addr[8]
                 to gen_cluster[0].u_cluster.u_hist.u_ram/B_ADDR[8]; 2 of 7750 endpoints miss
   PASS  drc     3 of 3 items passed, 2161 s
   SIGNOFF FAIL rxfe (not signed off): 25 passed; failed: slack, clocks;
                open: gatesim, electrical, record

The scan shift simulation, the four-state reset run on the final netlist, the
TopMetal2 check and the clock-tree script pass on this database.

What stays open
---------------

- One func setup endpoint (-0.030 ns) on the LMS step path into the
  coefficients, and two hold endpoints (-0.015 ns) at the history SRAM address
  pins. Both remained after the flow's ECO stage, which repaired them and then
  routed every signal net again from fresh guides, moving them back.
- Hold in shift: the flow repairs hold in func only, and in shift every domain
  runs on scan_clk. Hold repair with the shift SDC loaded is the next flow
  change.
- 123 ports without a buffer, and the gate-level window run in capture, as in
  ``signoff/pending``.
