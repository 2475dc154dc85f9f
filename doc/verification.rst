Verification
============

We verify ``rxfe`` with a bit-exact Python model, a self-checking top-level
testbench written from the specification by an engineer who did not write the
RTL, and a few scripts of our own for what the ``signoff`` command does not
measure. ``signoff`` itself runs the bench on RTL and netlists, coverage,
mutants, equivalence, crossings, timing and the layout checks.

Model and vectors
-----------------

``model/rxfe_model.py`` follows the specification cycle by cycle in the core
domain. ``model/gen_cases.py`` writes the vectors in ``tests/cases/`` for FIFO
offsets 3 to 9, and ``python3 -m pytest model`` checks the model itself
(decimator against a plain convolution, exact cancellation, LMS convergence,
rank insertion, the fold of a repeating signal). Each model test was seen to
fail on a bad input.

Testbench runs
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - eight symbols of the model's workload with ``adc_clk`` jittered by
       ±0.8 ns around the ``clk_core`` edge, every output bit, constant offset,
       a cluster disabled and enabled again mid-run. Prints the throughput and
       latency figures and gives the activity for power
   * - ``cases``
     - every other model case: latency, echo at the range ends and at both
       start latencies, LMS, search at both ends, the fold
   * - ``stream``
     - a random workload from the bench's own model, with a sweep
   * - ``latency``
     - impulses on AFE samples 0 and 2 at seven adc phases
   * - ``echo``
     - refused delays 18 to 21, exact cancellation at 22 to 24, 513, 1,024 and
       2,045, a 24-sample reflection after starts of both crossing latencies
   * - ``lms``
     - convergence, the step clamp in both signs, coefficient writes while
       the LMS runs
   * - ``search``
     - lowest and highest windows, reads during insertions checked for torn
       entries, a second sweep with no stale entry, the list complete at
       ``SWEEP_DONE``
   * - ``regs``
     - reset values, refusals, W1C, interrupt masks, unmapped addresses,
       random traffic
   * - ``reset_alone``
     - each reset alone in mid-traffic with an access in the first cycle after
       it, the history right after a core reset
   * - ``reset_all``
     - all resets together at their minimum lengths from a random state
   * - ``reset_cross``
     - each reset in each cycle of a FIFO word, a register request and an
       acknowledge
   * - ``window``
     - fold lengths 2 to 1,024, an invalid head, FIFO underflow and overflow,
       the cfg domain on ``scan_clk`` in shift

The twelve runs take about 5 s together in Verilator.

Figures from the bench, commit 97aa72e, ``signoff run --only
lock,design,bench,mutants``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
   * - ``fft_samples_per_cycle`` (minimum over symbols)
     - at least 2.0
     - 2.000
   * - ``afe_to_fft_cycles`` (maximum)
     - at most 18
     - 16
   * - ``shortest_echo_samples``
     - at most 24
     - 22

Coverage and mutants
--------------------

Coverage over all runs is 99.1% of lines and 98.4% of branches, with no
exclusion. The mutant check catches 29 of 30 drawn mutants and 19 of 20 in
control logic at the default seed, and 28 of 30 and 20 of 20 at seed 2. The
survivors that no test at the pins can catch are listed here.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no pin-level test sees it
   * - ``scan_port``: the shift enable inverted at one AND gate (seed 1 gate
       5, seed 2 gate 3)
     - the RTL feeds each gate from a tie-low placeholder, so ``scan_out`` is
       zero either way. The stitched netlist is covered by the scan shift
       simulation.
   * - ``search``: the clock gate's enable stuck at 1
     - the extra clocking happens while the search is idle and changes only
       power.
   * - ``hb_decim``: one history register loses its reset (seed 2)
     - with the clock running through the specified eight-cycle reset, the
       register loads the zero of its reset neighbour, so no legal stimulus
       shows a difference.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
     - Status
   * - ``scripts/occ_sim.py``
     - both OCCs through every mode change, phase swept in 95 steps over a
       period: exactly two functional pulses per capture, no phase under 45%
     - passes on RTL. At gate level, cut to the cells that feed the OCC
       outputs, with back-annotated delays, 377 phase steps of 25 ps: fails on
       route-1 (the unbuffered ``scan_en`` reached the adc OCC 70 ns late),
       passes at slow and fast on route-2
   * - ``scripts/xprop_sim.py``
     - four-state start, no control output unknown after reset
     - passes on RTL and on the placed netlist without delays
   * - ``scripts/check_tm2.py``
     - no shape on TopMetal2, and the kit's TM2.bR rule
     - passes on route-1 and route-2 (no TopMetal2 shape)
   * - ``scripts/check_clock_tree.tcl``
     - insertion at most 2.7 ns and skew at most 0.6 ns per fast domain and
       mode, OCC included
     - route-1 fails on core skew (0.655 ns), route-2 passes (2.676 ns,
       0.506 ns at most)
   * - ``scripts/scan_sim.py``
     - a marker and a random pattern through all eight chains, lengths
       against the stitch report, ``scan_out`` zero outside shift
     - passes on the final netlists of route-1 and route-2
   * - ``scripts/check_floorplan.py``
     - utilization at start, rows, orientation, channels, pin sides,
       keep-outs, layers
     - runs in CI on the placed database

Each script was seen to fail on its bad input under ``tests/cases/``.
