Design review
=============

The plan was reviewed twice before design work, from the requirements and the
plan alone. Each finding below came with a concrete failing case. The plan and
the specification were changed for every one of them, and no requirement was
eased. The last column names what covers the finding: a run of the top-level
testbench by its ``+test=`` name, one of our own checks by its make target, or
a flow run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A FIFO that reads when not empty skips a read whenever the Gray pointer
       meets the synchronizer's sampling edge. ``fft_valid`` then drops inside
       a symbol and every later echo is one pair late.
     - high
     - Elastic FIFO: start at a synchronized fill of 2, then read every cycle
       without looking at the fill. Sticky underflow and overflow flags,
       readable ``FIFO_OFFSET``. The crossing takes 4 to 6 core cycles with
       its read register, inside the 18-cycle latency limit.
     - ``workload`` (``adc_clk`` jittered by 0.8 ns around the ``clk_core``
       edge, every output bit, constant offset), ``latency`` (the AFE to
       output figure against 18)
   * - R2
     - OCC selects driven straight from ``scan_en`` and ``test_mode`` cut clock
       pulses to 10% of the period at a mode change.
     - high
     - Glitch-free OCC: functional gate closed a full cycle before the scan
       path opens, scan select through a latch transparent while
       ``scan_clk`` is low. Tester protocol in the specification. Clocks
       selected by case analysis on the multiplexer selects.
     - ``check-occ-gate`` on route-4 at slow and fast, with back-annotated
       delays and the phase of every mode change swept (754 captures, none
       missed, no phase under 49.9%)
   * - R3
     - A rank entry read as two words while an insertion shifts the list pairs
       one entry's delay with another's magnitude. Entries of an earlier sweep
       survive.
     - medium
     - Low-word read copies the whole entry into a holding register. The
       entry count restarts at each sweep, entries beyond it read as zero.
       Sweep-done flag and interrupt.
     - ``search`` (entries read during insertions checked for torn entries,
       a second sweep with no stale entry)
   * - R4
     - History words not written since the core reset are read and multiplied
       into the echo and the LMS.
     - medium
     - Fill count per memory, older words read as zero. The model applies the
       same rule.
     - ``reset_alone`` (a 2,045-sample reflection cancelled right after
       ``rst_core_n``), ``reset_all`` (history from before the resets reads as
       zero)
   * - R5
     - The search left out the lowest delays, so a tap-off 8 samples away never
       reached the rank list.
     - low
     - Error sign delayed so the read lag runs 1 to 1,023 words and the search
       covers D = 0 to 2,047.
     - ``cases`` (reflections at D = 1, 3, 2,044 and 2,047), ``search``
       (D = 1 and 2,046)
   * - R6
     - In the plan's pipeline a cluster delay of 18 gives a read lag of 0, so
       the macro reads the word it is writing.
     - low
     - ``reg_file`` refuses delays outside the accepted range and sets a flag.
       The read lag is a formula of D and at least 3 words.
     - ``echo`` (delays 18 to 21 refused, exact cancellation at 22 to 26 and
       2,045), ``regs`` (refusals, 22 and 2,045 accepted)
   * - R7
     - The far side of the FIFO was cleared one synchronizer later than its
       pointer, so a stale word left the block with ``fft_valid`` high.
     - low
     - The read side acts on a synchronized copy of the adc reset, clears at a
       core edge and discards every word written before the reset.
     - ``reset_cross`` (``rst_adc_n`` at eleven phases over a FIFO word's way
       to the error register)
   * - R8
     - The plan put three 685 um macros in each row at any cluster count. A
       row of three with 80 um channels needs a core 2,216 um wide, which at
       three clusters takes about 576,000 um2 of standard cells, more than the
       plan's estimate of 31,000 cells gave. Five clusters bring seven large
       macros, one more than two rows of three hold.
     - medium
     - At most three large macros per row with 80 um channels, and the
       outline derived again for the chosen count. At three clusters the core
       holds three per row with 85.84 um channels, so the head memory keeps
       the east end of the south row. A narrower core moves it into the band.
     - floorplan of route-4 (597,371 um2 of cells, 56.05% at start, 85.84 um
       channels), floorplan check in CI
   * - R9
     - A stock clock tree from a north channel to the far read registers comes
       to 2.9 ns of insertion with derates, over the 2.7 ns limit.
     - medium
     - Core OCC at the mouth of the clock channel, scripted trunk and upper
       tree of large buffers to region taps, leaves by CTS. Per-segment budget
       of 2.3 ns before derate.
     - ``check-clock-tree`` on route-4 (2.581 ns and 0.547 ns at most),
       ``trunk-estimate`` on the placed database

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After a start with the shorter crossing latency a 24-sample reflection
       arrives as D = 22 or 23, which the plan's register check refused.
     - high
     - First-tap delays are accepted from 22. The read lag there is 3 words.
     - ``echo`` (a 24-sample reflection after starts of both crossing
       latencies), bench figure ``shortest_echo_samples``
   * - S2
     - An asynchronous clear of the far side of a crossing reaches the flops of
       running logic at different times around a clock edge, so a coefficient
       can be loaded half old and half new.
     - high
     - No domain is cleared asynchronously by another domain's reset. The
       register port uses level handshakes, and the FIFO read side acts on a
       synchronized copy of the adc reset at a core edge.
     - ``reset_cross`` (each reset in each cycle of a FIFO word, a register
       request and an acknowledge), ``reset_alone``
   * - S3
     - Adding the extension head to the tail unweighted doubles the tail of a
       repeating signal and breaks carrier orthogonality.
     - medium
     - Head and tail weights (2i+1)/2W and its complement, summing to one,
       with a tail weight of one when no valid head exists.
     - ``cases`` (a repeating symbol passes unchanged), ``window`` (a gap in
       the extension leaves the tail unchanged)
   * - S4
     - A cluster whose clock was gated, history included, reads words that are
       1,024 pairs old after it is enabled again, and the fill count still
       marks them valid.
     - medium
     - History memories are written every cycle, on the ungated clock,
       whatever the cluster's enable.
     - ``workload`` (cluster 1 disabled for a symbol and enabled again at a
       new delay, compared with the model)
   * - S5
     - Four candidates per window against time for one rank insertion loses
       candidates, or keeping only the best of four hides a reflection three
       samples from another.
     - medium
     - All four accumulators are candidates. The shortest window of 1,024
       pairs covers four worst-case insertions and the register reads that can
       delay them.
     - ``cases`` (reflections at D = 100 and 103, one window, both ranked),
       ``search`` (four adjacent delays of the last window)

Changes after freeze
--------------------

A change to the architecture after RTL freeze gets the same treatment: the
failing case that forced it, and what covers the change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The LMS update (shift by the step size, clamp, 18-bit add, saturation
       and the broadcast to every cluster) takes 8.42 ns from Q to D in a
       9.435 ns period and missed setup at slow by 0.030 ns on route-2, with
       no clock skew to give.
     - high
     - The clamped step and the write target are registered, and the add,
       saturation and write follow one cycle later. The update from error C
       is written at the end of C + 3, and the model follows.
     - ``lms``, ``workload`` (bit-exact against the model at the new lag),
       model test of a register-port write at the edge of an LMS write,
       setup at slow on route-3 and route-4

Release 1.1
-----------

The release 1.1 plan (the FIFO restart, made as an ECO on the release 1.0
database) was reviewed from the requirements and the whole plan. Four faults
were shown with a failing case, and the plan was fixed for each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Holding every layer that carries the grid or the clock trunk holds
       every routing layer, because the grid's via stacks reach from the
       Metal1 rails to the TopMetal1 straps. The first Via1 on a new cell pin
       fails the frozen check.
     - high
     - Held layers are Metal5, TopVia1, TopMetal1 and TopMetal2. Changed nets
       are routed on Metal2 to Metal4 only, and the bound on rerouted nets
       holds the lower layers.
     - frozen check of ``rxfe-eco1`` (held layers, ``nets_rerouted`` goal)
   * - E2
     - The release ECO method cannot route only the changed nets: incremental
       detailed routing stops on DRT-1010 at 2,184 off-grid SRAM and port pin
       end points, so the release ECO routes every signal wire again. That
       gives tens of thousands of rerouted nets and moves the trunk.
     - high
     - The changed nets are routed in a scratch session read from the DEF,
       with every other net made special with its shapes, and their wiring is
       spliced into the patched DEF. The method was tried on the release 1.0
       database before the bounds were set.
     - ECO route trial record, frozen check of ``rxfe-eco1``
       (``nets_rerouted`` goal, held layers), ECO run record
   * - E3
     - About 35 FIFO read-side registers change their next state, and the old
       clear and enable gates lose their loads and are swept, which the
       frozen placement check counts as removed cells. A repair that resizes
       an old driver unlocks it, and legalization can move it.
     - medium
     - The swept gates are listed by name under ``except`` with the reason.
       Repair on the changed paths adds only new buffers and delay cells, and
       every old cell is locked.
     - frozen check of ``rxfe-eco1`` (placement, ``cells_moved`` goal)
   * - E4
     - A restart run would be the bench's thirteenth, and the design check
       allows twelve. The release 1.0 register test also writes all ones to
       0x0A, which becomes a restart that passes only by the test's fixed
       clock phase.
     - medium
     - The restart cases join ``window``, the run that already drives the
       FIFO flags and the adc resets. The register test's unmapped writes
       start at 0x0B.
     - ``window`` on the RTL and on the ECO netlist, mutants and coverage on
       the patched design, ``regs``

Third review
------------

The release 2.0 plan (the four-cluster derivative ``rxfe4``) was reviewed from
the requirements and the whole plan. The review recomputed the outline, the
channels, the pin counts, the clock distances, the read lags and the latency
counts, and worked delays, resets and scan shift through the derivative. Three
faults were shown with a failing case, and the plan was fixed for each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The plan's rates section still refused first-tap delays below 24. A
       derivative built from that text ignores a write of 22 or 23 and sets
       the error flag. After a start whose crossing is one cycle shorter, a
       24-sample reflection appears at D = 22 and cannot be cancelled.
     - medium
     - Every cluster of ``rxfe4`` accepts 22 to 2,045, the range that
       ``rxfe`` already accepts. The plan's rates section says so.
     - ``echo`` of ``rxfe4`` at D = 22, 23, 24 and 25 on each of the four
       clusters, bit-exact, and ``regs`` of ``rxfe4`` (21 and 2,046 refused
       on every cluster)
   * - D2
     - Counting the eleven-cycle budget from a stage table without cycle
       numbers gives L(24) = 2 for ``rxfe4``, where the alignment contract
       gives floor(24/2) - 9 = 3. An RTL change derived from the stage count
       puts every echo one pair out of line, or reads the word being written
       at L = 0.
     - low
     - The specification gives one reference-path table for each block, with
       every register numbered by the cycle at whose end it captures, and
       derives each memory's lag from it. ``rxfe4``'s cluster lag is one word
       less than ``rxfe``'s at every delay: L(22) = 2, L(24) = 3,
       L(2,045) = 1,013.
     - ``echo`` of ``rxfe4`` (D = 22 to 25 and 2,045 on every cluster),
       ``search`` at its lowest and highest windows
   * - D3
     - In shift the adc OCC takes ``scan_clk``. With the clock pins moved to
       the centre of the north edge, the line to the west-edge OCC grows from
       about 1,470 um to 2,065 um, more than one trunk segment, while the
       plan called the adc domain unchanged.
     - low
     - The line is budgeted with the core tree, its shift balance buffers are
       set again for ``rxfe4``, and the adc domain's insertion and skew are
       measured in shift at both corners.
     - ``make rxfe4-own-checks`` (clock insertion and skew per domain, mode
       and corner, scan shift and OCC simulation on the routed netlist)

Release 2.1
-----------

The plan for ``rxfe4-lp``, the low-power variant of ``rxfe4``, was reviewed
from the requirements, the specification, the testbench's workload case, the
macro Liberty and the release 2.0 run records. Five faults were shown with a
failing case, and the plan was fixed for each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A 10% cut was out of reach. The history macros are written every
       cycle and the workload's cluster reads follow, which together take
       about 48.5 mW, and the clock pins of the registers that clock every
       cycle about 12 mW more. Release 2.0 already gates the idle units, so
       the cut would have to come from about 39 mW of tree, wire and logic.
     - high
     - The target is 94.4 mW, 5% below release 2.0's 99.354 mW. The
       breakdown states the floors and estimates each lever before any run.
       Writing the search history only while a sweep is armed would change
       the search's start timing and the testbench, so it is left out.
     - power goal of ``rxfe4-lp``, breakdown run record with the lever
       estimates, run record of each attempt
   * - L2
     - Gating the search reads while no sweep is armed starves the collect
       period, because the armed flag falls as the sweep begins, and gating
       the rank memory between updates returns the last insertion's data to
       register reads of the rank list.
     - medium
     - No macro read is narrowed. Reads stay enabled by the registered
       cluster enable, the running sweep and the rank engine's access cycles.
     - bench on the RTL and netlists of ``rxfe4-lp`` (search, cases and
       register runs)
   * - L3
     - A new register gate whose enable is only the load condition stays
       closed while the core reset is held from time zero, so its registers
       keep their random start values in the gate-level runs, and the
       coefficient reset check fails.
     - medium
     - Every new gate's enable includes its domain's reset, as the register
       file's gate does.
     - gate-level bench of ``rxfe4-lp`` from the random starts and from all
       ones, four-state reset run on its netlist
   * - L4
     - Aims equal to release 2.0's own insertion and skew leave no room for
       a smaller leaf driver: a ``sg13g2_buf_4`` in place of the latest
       register's ``sg13g2_buf_8`` gives 2.543 ns of insertion and 0.648 ns
       of skew, and a clock slew over the limit at the typical corner.
     - medium
     - Aims are setup not below +0.129 ns, hold not below +0.080 ns, core
       skew at most 0.583 ns and core insertion at most 2.6 ns. Upper levels
       go before leaves shrink, and every tree buffer is sized against the
       clock slew limit with the fanout limit of 8 held by construction. The
       placement estimate read long leaf wires short (run rxfe4-lp-route-1:
       304 ps of clock slew, skew 0.827 ns, ten loads on one trunk buffer), so
       the func ECO round sizes the trees again on the extracted wires and
       splits any clock buffer over eight loads.
     - clock tree check of ``rxfe4-lp`` in every mode and corner, its
       sign-off (run record rxfe4-lp route 3: skew 0.479 ns, insertion
       2.294 ns func and 2.328 ns shift, clock slew 134.0 ps, no fanout
       miss, setup +0.156 ns, hold +0.093 ns)
   * - L5
     - The chip balances its tree against the Liberty clock tree path of each
       clock pin, and the port budgets count from registers inside the trees
       that the variant rebuilds. Comparing only the abstract would leave the
       chip off by the tree's change at ``clk_core`` and at the reference and
       FFT interfaces.
     - medium
     - The Liberty views of ``rxfe4-lp`` are compared with release 2.0's arc
       by arc, per mode and corner, aiming at 0.10 ns. The integration notes
       give every difference and where the chip must balance or time again.
     - ``make rxfe4-lp-compare-liberty`` and its bad inputs, the
       integration notes' ``rxfe4-lp`` section
