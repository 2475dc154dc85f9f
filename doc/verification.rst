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
       ``SWEEP_DONE``. In release 2.2 also the sweep end cases below
   * - ``regs``
     - reset values, refusals, W1C, interrupt masks, unmapped addresses from
       0x0B (release 1.1, where 0x0A is ``FIFO_CMD``), ``FIFO_CMD`` reading
       zero and a write without ``RESTART`` changing nothing, random traffic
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
       test mode entry, shift with ``scan_clk`` stopped and capture, the cfg
       domain on ``scan_clk`` in shift. In release 1.1 also the FIFO restart
       cases below

The twelve runs take about 5 s together in Verilator (8.4 s with the
release 1.1 cases under a four-job sign-off run).

FIFO restart (release 1.1)
--------------------------

The restart cases of ``FIFO_CMD`` join ``window``, because the bench already
has the twelve runs that the sign-off allows. The bench finds the
``clk_core`` edge at which a write is carried out (the third after the
``clk_cfg`` edge that launches it), marks the errors from that edge to two
edges after it invalid in its model, and compares every other output pair
exactly.

.. list-table::
   :header-rows: 1

   * - Case
     - What is checked
   * - slip and restart
     - a sweep completes and a second one is armed, ``adc_clk`` stops,
       ``FIFO_UNDERFLOW`` shows in ``STATUS`` and on ``cfg_irq``, the restart
       is written while ``adc_clk`` is still stopped: ``FIFO_STARTED`` low,
       ``FIFO_OFFSET`` zero, flags, interrupt, ``IRQ_EN``, ``CTRL``, cluster
       delay and coefficients, ``RANK_COUNT`` and the armed sweep unchanged.
       Once ``adc_clk`` runs again, the new ``FIFO_OFFSET`` is the old one
       plus the stopped cycles, the flags stay until W1C, and the armed sweep
       runs on the new start, exact against the model
   * - restart with no slip
     - in a symbol body with the LMS and a sweep running: exact output with
       three invalid pairs, ``RX_GAP``, the rank list and the adapted
       coefficients as the model has them; a write of 0xFFFFFFFE and a read
       with bit 0 set restart nothing. Then with ``adc_clk`` held two edges
       before the restart, so that ``FIFO_STARTED`` low and ``FIFO_OFFSET``
       zero can be read
   * - restart in the first cycle after each reset
     - ``rst_adc_n``, ``rst_core_n`` and ``rst_cfg_n`` in turn, the restart
       as the first access, then an exact symbol
   * - restart at the start edge
     - six passes step a core reset release one edge against a restart of
       known edge. Each outcome is read at the pins and checked against the
       specification (pass 2 lands on the start edge: the start is
       discarded and the read side starts three edges later), and every body
       pair is exact
   * - restart while ``rst_adc_n`` is asserted
     - well inside the reset, and 1 to 4 edges after it asserts: every pass
       starts exactly as ``rst_adc_n`` alone
   * - flags at the restart's edge
     - ``adc_clk`` held from 1 to 13 edges before the restart, and fast bursts
       that raise the fill to 8 ending 1 to 13 edges before it: no
       ``FIFO_UNDERFLOW`` or ``FIFO_OVERFLOW`` from a read at or after the
       restart's edge, a flag from one before it, and ``FIFO_OFFSET`` after
       each pass stepped by exactly the skipped or gained words

The test mode part of ``window`` checks only what the clocking promises,
because the specification keeps no functional state through shift. The
functional edges that pass while the OCC switches into shift are shift edges
for the stitched flip-flops. In the run on the final netlist of route-2 two
core edges and two adc edges pass with ``scan_en`` high. At those edges 1,248
core and 923 adc flip-flop loads take a scan input that differs from the
functional next state. One of them moves the receive window from the body of
the running symbol to idle (``u_rx_window.phase`` from 2 to 0), so the outputs
fall to zero in capture and stay there after test mode. The run therefore
expects:

* at least five output changes in the six cycles after ``test_mode`` rises
  (state is still functional there)
* no output change and no ``cfg_ack`` in shift with ``scan_clk`` stopped
* at most two output changes in capture, because the outputs are core
  registers and capture gives two pulses, whose values depend on the shifted
  state
* every domain reset after capture and again after the shift with
  ``scan_clk`` running, followed each time by a start and one symbol compared
  with the model

A register read issued in shift is not judged after capture, because its answer
comes from core state that shift replaced. The resets cut it if it is still
open. The exact count of two capture pulses is checked by
``scripts/occ_sim.py``. At gate level ``window`` passes in the sign-off
gatesim of route-3 and route-4, and with the restart cases in that of the
release 1.1 ECO database.

Figures from the bench in the whole ``signoff`` run of route-4, on the RTL of
commit 614fe38:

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

STATUS at the end of a sweep (release 2.2)
------------------------------------------

The sweep end cases join ``search``, which keeps the bench at twelve runs. They
can also run alone as ``+test=sweep_end``. Every ``STATUS`` read around the end
of a sweep that is not stopped must show ``SWEEP_BUSY`` or ``SWEEP_DONE``, never
both and never ``SWEEP_ARMED``.

* A read is carried out at the third ``clk_core`` edge after the ``clk_cfg``
  edge that launches it. ``clk_cfg`` is asynchronous, so to read at a chosen
  core edge the bench delays one ``clk_cfg`` rise and puts the launch in the
  middle of a core cycle, and it fails if the read lands elsewhere.
* One window w = 40 with reflections at delays 4w to 4w + 3 of falling
  strength, so that every candidate is appended and each sweep ends at the
  same edge after its last error. Pass after pass, the first read after the
  window moves one edge later, from the edge after the last error to two
  passes beyond the first read that finds ``SWEEP_DONE``. The first reads must
  change from busy to done exactly once.
* A 17-window sweep of noise fills the list, and the last window's candidates
  go into the middle of the full list or are dropped. The bench reads
  back to back through the insertions, with one read placed at the edge that
  sets ``SWEEP_DONE``.

``make LEVEL-bench-unmended`` (part of each ECO's own checks) puts the read of
``SWEEP_BUSY`` back as it was in the level's patched copy and runs
``signoff run --only bench`` on it, which must fail ``search`` at the sweep
end. On release 1.1's RTL with the bench change it failed with two errors,
both reads at the edge that sets ``SWEEP_DONE``:

.. code-block:: text

   ERROR 920291087 ns: sweep end, first read 21 edges after the last error: STATUS 00000110, SWEEP_BUSY and SWEEP_DONE both low for a sweep that was not stopped
   ERROR 1132871072 ns: full list, read at the edge that sets SWEEP_DONE: STATUS 00000110, SWEEP_BUSY and SWEEP_DONE both low for a sweep that was not stopped

With the mend those reads return 0x310 (busy), and all twelve runs pass on the
three levels, in 9 to 11 s together under a loaded machine. The bench model
now starts an armed sweep at any ``ref_sym``, as the RTL and the interface
document have it; before, it started one only at a ``ref_sym`` that the window
accepted, which no earlier case had exercised.

In the sign-off runs of the ECO 2 designs (run record ECO 2) coverage is
99.11% of lines and 98.42% of branches on ``rxfe-eco2``, 99.11% and 97.8% on
``rxfe4-eco2``, and 99.12% and 97.8% on ``rxfe4-lp-eco2``. The mutant score
is 96.67% on each (95% of the control mutants), and the search run passes at
gate level on each ECO netlist.

Coverage and mutants
--------------------

On the patched design of release 1.1 (``signoff run signoff/rxfe_eco1.toml
--only mutants,coverage``) coverage is 99.11% of lines and 98.42% of
branches, with nothing uncovered in ``cdc_fifo`` or ``reg_file``, and the
bench catches 29 of 30 drawn mutants and 19 of 20 in control logic, with the
same two survivors as release 1.0 (below). The only drawn mutant in the new
logic (``running`` stuck at 1 in ``read_valid``) is caught by ``window``.
Hand-made mutants of the restart on a copy of the RTL (``wdata[0]`` ignored,
restart on reads, ``FIFO_OFFSET`` not cleared, the read side or
``read_valid`` ignoring the restart, the restart removed) were all caught by
``window``. So are the two flag mutants (``FIFO_UNDERFLOW`` or
``FIFO_OVERFLOW`` gated by the adc reset status alone instead of by the
restart too), by the flag sweeps below, and not by the bench without them.

The flag sweeps predict from the crossing's rules where the first underflow
read (``adc_clk`` held) or the first read at a fill of 8 (a fast burst of
``adc_clk``) falls against the restart's edge, and check in each of 13 passes
that a flag is set only if that read comes before the edge. One pass of each
sweep lands exactly on the restart's edge and must leave no flag. A read at a
fill of -1 counts as a fill above 7, since the pointers are 16-bit, so the
held sweep expects an overflow one edge after the first underflow.

Release 1.0 figures:

Coverage over all runs is 99.1% of lines and 98.4% of branches, with no
exclusion. ``signoff run --only bench,mutants`` catches 29 of 30 drawn
mutants and 19 of 20 in control logic at the default seed, and 28 of 30 and 20
of 20 with ``--seed 2``. The survivors that no test at the pins can catch are
listed here.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no pin-level test sees it
   * - ``scan_port``: the shift enable inverted at gate 5 (default seed) or
       stuck at 1 at gate 3 (seed 2)
     - the RTL feeds each gate from a tie-low placeholder, so ``scan_out`` is
       zero either way. The stitched netlist is covered by the scan shift
       simulation.
   * - ``search``: the clock gate's enable stuck at 1 (default seed)
     - the extra edges while the search is idle load only the read address,
       history word and sign pipelines with no valid error, and the wait
       before a sweep's first window flushes them, so only power changes.
       signoff's proof does not finish in its time limit. A check that the
       gated clock stops while the search is idle would have to look inside
       the design, which the bench rules exclude, and the mutant runs
       simulate a flattened netlist that such a check could not reach.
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
     - both OCCs through every mode change and both ``test_mode`` edges, phase
       swept over a period: exactly two full-width pulses per capture, no
       phase under 45%, no glitch
     - passes on RTL and on route-4 at slow and fast (see OCC pulses below).
       Failed on route-1, where the unbuffered ``scan_en`` reached the adc OCC
       70 ns late
   * - ``scripts/xprop_sim.py``
     - four-state start, no control output unknown after reset
     - passes on RTL and on the final netlist of route-4 without delays
   * - ``scripts/check_tm2.py``
     - no shape on TopMetal2, and the kit's TM2.bR rule
     - passes on every routed run up to route-4 (no TopMetal2 shape)
   * - ``scripts/check_clock_tree.tcl``
     - insertion at most 2.7 ns and skew at most 0.6 ns per fast domain and
       mode, OCC included
     - passes on route-4 in all three modes (2.581 ns and 0.547 ns at
       most). Failed on core skew on route-1 (0.655 ns) and on route-3
       (0.640 ns, with the rank memory's clock pin leading)
   * - ``scripts/scan_sim.py``
     - a marker and a random pattern through all eight chains, lengths
       against the stitch report, ``scan_out`` zero outside shift
     - passes on the final netlist of route-4: eight chains of 468 and 469
       flops, 3,751 in all, every flop but the 26 of the OCCs
   * - ``scripts/check_floorplan.py``
     - utilization at start, rows, orientation, channels, pin sides,
       keep-outs, layers, scan chains
     - runs in CI on the placed database, passes on route-4's. Its first run
       there failed on a good input, because the chain tracer followed one
       buffer per chain net and lost four chains behind the port and repair
       buffers. It now follows every buffer branch

Each script was seen to fail on its bad input under ``tests/cases/``.

OCC pulses
~~~~~~~~~~

``scripts/occ_sim.py`` runs the testbench in ``tests/occ/`` in Icarus, on the
RTL and on the fan-in cone of the two OCC outputs cut from the final netlist
(119 cells on route-4). The cone keeps the block's instance names and takes
its cell and wire delays from the SDF that ``scripts/write_sdf.tcl`` writes
with the run's SPEF of the corner. A monitor on each OCC output sorts every
pulse into functional, scan or glitch (a pulse that follows no source edge
within 2 ns) and measures every high and low phase.

Each sweep step makes every mode change at one phase after a ``clk_core``
edge. With ``adc_clk`` 0.37 of a period behind, both OCCs see the whole
period. One step holds these changes:

.. list-table::
   :header-rows: 1

   * - Mode change
     - Per step
     - Expected at the OCC output
   * - ``test_mode`` rise, ``scan_en`` low
     - 3
     - functional pulses go on, within one of the source edges
   * - func to shift
     - 3
     - at most three functional pulses, then exactly the scan pulses issued
   * - shift to capture
     - 2
     - exactly two functional pulses and no scan pulse
   * - capture to shift
     - 1
     - exactly the scan pulses issued
   * - shift to func, both pins together
     - 1
     - no scan pulse, at most eight functional pulses missing
   * - ``test_mode`` fall in capture
     - 1
     - as shift to func
   * - ``test_mode`` fall in shift, ``scan_en`` high for ten more periods
     - 1
     - as shift to func

The first shift edge comes two ``scan_clk`` periods after ``scan_en`` rises in
one shift per step, as the tester protocol allows, and later by a swept amount
in the other three. ``scan_en`` rises exactly four periods after ``test_mode``
in two of the three entries. A ``test_mode`` rise with ``scan_en`` already
high is outside the protocol and is not simulated.

Every high and low phase must be at least 45% of the period of the clock it
follows. A low phase between two scan pulses is held to the 40 ns of
``scan_clk``, every other phase to the functional period. A pulse is counted
in the mode it rises in, and a phase is measured in the mode it ends in, so a
phase cut short by a mode change is charged to that change. The script prints
a line per capture with the pulse count and narrowest pulse of each OCC, a
table of the narrowest pulse and low phase per mode change and OCC, and a
summary line. It fails on a capture without exactly two full-width pulses, a
phase under 45%, a glitch or unknown level, and on any mode change with fewer
records than the sweep should give, such as after a time-out.

The SDF is written under the func constraints. The shift constraints disable
the functional arc of the output multiplexer, and OpenSTA then writes that arc
as zero, while the scan path delays come out the same under both. Icarus does
not apply the SDF timing checks, and setup and hold at the OCC flops are left
to static timing.

Results of ``make check-occ`` on route-4, as run by ``make own-checks`` with
the run's database and its slow and fast SPEF. The RTL run takes about 1 s
and each gate-level corner about 2 s after the SDF is written.

.. list-table::
   :header-rows: 1

   * - Figure, core / adc
     - RTL
     - Route-4 slow
     - Route-4 fast
   * - phase steps
     - 95 of 99 ps
     - 377 of 25 ps
     - 377 of 25 ps
   * - mode changes per OCC
     - 1,140
     - 4,524
     - 4,524
   * - captures with exactly two pulses on both OCCs
     - 190 of 190
     - 754 of 754
     - 754 of 754
   * - narrowest functional pulse (ns)
     - 4.717 / 4.717
     - 4.723 / 4.716
     - 4.725 / 4.726
   * - narrowest scan pulse (ns)
     - 20.000 / 20.000
     - 20.014 / 19.964
     - 20.008 / 19.978
   * - narrowest low phase (ns)
     - 4.717 / 4.717
     - 4.711 / 4.718
     - 4.709 / 4.708
   * - narrowest phase, share of its period
     - 50.0%
     - 49.9%
     - 49.9%
   * - glitches, misses, mode changes not evaluated
     - 0
     - 0
     - 0

Over the sweep the narrowest pulse of a capture varies by 1 ps on each OCC
and corner, and the narrowest functional low phase is the same in every kind
of mode change that has one. The small distortion is the clock path's own,
and no mode change narrows a pulse.

``make check-occ-bad`` passes only when each of these inputs fails with its
own miss:

.. list-table::
   :header-rows: 1

   * - Input in ``tests/cases/occ_sim/``
     - Fault
     - Fails with
   * - ``occ_bad.sv``
     - output select follows ``scan_en``
     - glitches at func to shift and at ``test_mode`` fall in shift
   * - ``occ_bad_capture.sv``
     - no launch pulse
     - one pulse in every capture
   * - ``occ_bad_test_rise.sv``
     - sequencer leaves functional mode on ``test_mode`` alone
     - after ``test_mode`` rises, 2 pulses where 3 to 5 are expected and 4
       where 11 to 13 are
   * - ``occ_bad_test_fall.sv``
     - shift ends only when ``scan_en`` falls
     - 15 to 17 pulses where at least 22 are expected after ``test_mode``
       falls in shift
   * - ``out_mux_duty.sdf`` (RTL with this SDF)
     - core OCC multiplexer 1.1 ns slower to fall than to rise
     - core low phases of 3.617 ns (38.3%)

Four-cluster derivative rxfe4
-----------------------------

``rxfe4`` has its own copy of the model and the bench, made by the
derivative's change set on the release 1.1 sources, and its own vectors in
``tests/cases/rxfe4``. The model follows the ``rxfe4`` timing of the
specification (Four-cluster derivative rxfe4): coefficients of cycle C - 4, an
LMS update first seen in the error of C + 8, and settings windows of A + 9,
A + 10 and A + 11, and A + 12. Its pytest run (37 tests) adds the settings
rule on cluster 3, the LMS and register-write timing, the round robin over
twelve coefficients, cluster 3's registers with 21 and 2,046 refused, the
addresses of an absent fifth cluster, and every cluster at 22 to 25 and
2,045. With the ``rxfe`` timing constants put back in a copy, two or three of
these tests fail for each constant.

The bench keeps its twelve runs and fails unless exactly four clusters answer.
Each case that depends on the cluster count runs on every cluster:

.. list-table::
   :header-rows: 1

   * - Run
     - What it adds for ``rxfe4``
   * - ``workload``
     - a fifth reflection on cluster 3 (D = 1,333), which is switched off for
       one symbol
   * - ``cases``
     - ``echo`` (each cluster moved to 22, 23, 24 and 25 by timed writes,
       writes of 21 and 2,046 refused), ``echo_far`` (each cluster at 2,045 in
       one symbol, a disabled cluster with coefficients that would show,
       writes to 0x20 to 0x23 without effect), ``echo_start`` (clusters at 22
       to 25 after the short start), ``lms`` (all twelve taps)
   * - ``stream``
     - random coefficients on clusters 0 to 3 at 24, 25, 301 and 2,045
   * - ``echo``
     - refusals on clusters 0 and 3, eight rounds that put each cluster at 22,
       23, 24, 25, 2,045, 1,024, 513 and 26, the 24-sample reflection after
       both start latencies on clusters 0 and 3
   * - ``lms``
     - twelve taps converging, the step clamp with cluster 3 disabled and
       written while the LMS runs
   * - ``regs``
     - every bit of the four clusters' registers, 0, 21, 2,046 and 2,047
       refused on each cluster with the flag, 22 and 2,045 accepted, 0x20 to
       0x23 unmapped
   * - ``reset_alone``
     - cluster 3 at 2,045 right after ``rst_core_n``
   * - ``reset_all``
     - random settings on all four clusters

``latency``, ``search``, ``reset_cross`` and ``window`` (with the release 1.1
restart cases) run as for ``rxfe``. The twelve runs take 9.5 s of simulation.
The RTL of release 1.1 set to four clusters, with the ``rxfe`` timing, fails
``echo``, ``lms``, ``workload``, ``cases``, ``stream`` and ``regs``. Twelve
mutants made by hand in the new logic (cluster 3 left out of the south pair
sum, lanes crossed at the echo sum, the read lag one word off, ``lms_ok`` or
the LMS sample tap one stage off, the fill bound off by one, one blanked
cycle instead of two, the cluster sum cleared one stage off, a round robin of
nine, refusal limits of 21 or 2,046) are each caught by one to ten runs. The
fill bound is caught by ``reset_alone`` alone.

On the patched copy, ``signoff run signoff/rxfe4.toml --only
lock,design,bench,mutants,coverage`` passes: 99.11% of lines and 97.80% of
branches, with nothing uncovered in the new logic, and 29 of 30 drawn and 19
of 20 control mutants caught at the default seed (28 of 30 and 20 of 20 with
``--seed 2``). The survivors are those of ``rxfe`` listed above. Bench
figures: ``fft_samples_per_cycle`` 2.000, ``afe_to_fft_cycles`` 16,
``shortest_echo_samples`` 22.

The own scripts run on ``rxfe4``'s final database with ``make
rxfe4-own-checks``. On run rxfe4-route-1 all pass: the scan shift through the
eight chains of 554 and 555 flops (4,437 flops, every flop but the 26 of the
OCCs, two lockup latches), the OCC simulation on RTL (190 captures) and at
gate level with extracted wires at slow and fast (754 captures each, narrowest
phase 49.8% and 49.9%), the four-state reset run on RTL and on the final
netlist, the TopMetal2 check (no shape), the clock tree check in every mode
and corner (core 2.478 ns and 0.583 ns at most, adc 2.267 ns in shift at the
slow corner), and the floorplan and scan targets (56.16% at the start counted
on the final database, aspect 1.492). ``make rxfe4-checks-bad`` feeds each
check its bad input for ``rxfe4``: two swapped scan inputs, the release's
stitch report, an OCC select that follows ``scan_en``, an ``fft_valid``
without reset and a placed database with ideal clocks must all fail.

The top refuses any cluster count but four at elaboration. ``make
rxfe4-check-clusters`` elaborates it with slang, as synthesis does, at four
clusters, and ``make rxfe4-check-clusters-bad`` must see three stopped by the
top's ``$fatal``; both run in CI. The synthesis netlist with the check equals
the one without it, apart from the build folder's path in the source
attributes. The hand-off views of ``rxfe4`` are checked as those of ``rxfe``
(integration notes, Four-cluster derivative rxfe4), and ``make
rxfe4-check-views-bad`` feeds each view check its bad input: a GDS with a
missing and an empty SRAM, two copies overlapping and one in R90, a pin moved
off its edge, a stale SDC, a TopMetal2 strap, and an abstract with
``clk_core`` moved 400 um west and ``scan_clk`` on Metal2.

Low-power variant rxfe4-lp
--------------------------

``rxfe4-lp`` has the function of ``rxfe4`` cycle for cycle, so the locked
testbench and the four-cluster cases of ``rxfe4`` run on it unchanged. Its
change set adds clock gates only (specification, Low-power variant rxfe4-lp),
and each new gate is open while its domain's reset is asserted, so the
gate-level runs from random starts and from all ones load every reset value
(Design review, L3). On the patched copy, ``signoff run signoff/rxfe4_lp.toml
--only lock,design,bench,mutants,coverage`` passes in CI: 99.12% of lines and
97.80% of branches, 29 of 30 drawn and 19 of 20 control mutants caught, the
survivors those of ``rxfe4``. Bench figures are those of ``rxfe4``. The
four-state reset and OCC runs pass on the variant's RTL
(``rxfe4-lp-check-xprop-rtl``, ``rxfe4-lp-check-occ-rtl``), and the own checks
run on its final database with ``make rxfe4-lp-own-checks``.

The variant must drop into the chip in place of release 2.0, so its views are
compared with release 2.0's in ``build/rxfe4/views``.

.. list-table::
   :header-rows: 1

   * - Target
     - Compares
     - Fails on
   * - ``rxfe4-lp-compare-abstract``
     - ``rxfe4.lef`` (``scripts/compare_abstract.py``): macro, class, units,
       size, pin names, direction and use, every rectangle of every pin with
       its layer (the TopMetal1 straps of ``VDD`` and ``VSS`` included), and
       the obstructions
     - any difference, and any line that the reader does not know
   * - ``rxfe4-lp-compare-liberty``
     - the nine views ``rxfe4_MODE_CORNER.lib`` (``scripts/compare_liberty.py``),
       arc by arc per pin, related pin and timing type, every point of every
       table, and the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
       that carry each clock pin's tree
     - a structural difference: a view missing or unreadable, a pin, bus, arc
       or table missing or added, a direction, clock flag, unit, nominal
       condition, template or load index changed

A timing difference in the Liberty views does not fail the comparison. Every
one is listed with its size, those over 0.10 ns are flagged, and the report
ends with a table per mode and corner of the arcs compared, the largest
difference and the count over 0.10 ns. The report is kept in
``build/rxfe4_lp/compare/liberty.txt``, and the integration notes take each
difference from it and say where the chip must balance or time again. An arc
that moves by more than 0.10 ns is therefore a task for the chip, not a
failure of the block. Antenna areas in the abstract and pin capacitances in
the views are listed too, and do not fail either.

Both comparisons pass on release 2.0 against itself, with no difference in
206 pins and 269 pin shapes, and in 302 arcs (func and capture) or 319 arcs
(shift) per corner. ``make rxfe4-lp-compare-abstract-bad`` must see three
differences named in an abstract with ``clk_core`` moved one TopMetal1 pitch
east, ``cfg_ack`` on Metal3 and one ``VDD`` strap narrowed from 2.2 to
1.8 um, and a parse failure on an unknown pin statement. ``make
rxfe4-lp-compare-liberty-bad`` must see ``clk_core``'s latest clock tree path
0.163 ns earlier in func at the slow corner flagged over 0.10 ns and a
clock-to-output 0.040 ns later listed without a flag, with the comparison
passing, and then a removed pin, a missing view and a view cut short failing
it.
