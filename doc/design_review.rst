Design review
=============

The plan was reviewed twice before design work, from the requirements and the
plan alone. Each finding below came with a concrete failing case. The plan and
the specification were changed for every one of them, and no requirement was
eased. The last column names the testbench run or flow run that covers the
finding. Runs are the ``+test=`` names of the top-level testbench.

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
       readable ``FIFO_OFFSET``. Crossing budgeted at 5 cycles, one spare
       reference cycle for the start spread.
     - ``workload`` (adc_clk jittered around the clk_core edge, no gap inside
       a symbol, constant latency), ``latency`` (figure against 18)
   * - R2
     - OCC selects driven straight from ``scan_en`` and ``test_mode`` cut clock
       pulses to 10% of the period at a mode change.
     - high
     - Glitch-free OCC: functional gate closed a full cycle before the scan
       path opens, scan select through a latch transparent while
       ``scan_clk`` is low. Tester protocol in the specification. Clocks
       selected by case analysis on the multiplexer selects.
     - OCC simulation at gate level with back-annotated delays, phase of every
       mode change swept
   * - R3
     - A rank entry read as two words while an insertion shifts the list pairs
       one entry's delay with another's magnitude. Entries of an earlier sweep
       survive.
     - medium
     - Low-word read copies the whole entry into a holding register. The
       entry count restarts at each sweep, entries beyond it read as zero.
       Sweep-done flag and interrupt.
     - ``search`` (whole list read during insertions, second sweep)
   * - R4
     - History words not written since the core reset are read and multiplied
       into the echo and the LMS.
     - medium
     - Fill count per memory, older words read as zero. The model applies the
       same rule.
     - reset runs in mid-traffic compared with the model, gate-level runs from
       random starts
   * - R5
     - The search left out the lowest delays, so a tap-off 8 samples away never
       reached the rank list.
     - low
     - Error sign delayed so the read lag runs 1 to 1,023 words and the search
       covers D = 0 to 2,047.
     - ``search`` (reflections at D = 0 to 3 and 2,044 to 2,047)
   * - R6
     - In the plan's pipeline a cluster delay of 18 gives a read lag of 0, so
       the macro reads the word it is writing.
     - low
     - ``reg_file`` refuses delays outside the accepted range and sets a flag.
       The read lag is a formula of D and at least 3 words.
     - ``regs`` (refused and accepted delays), ``echo`` (D = 24, 25, 2,045)
   * - R7
     - The far side of the FIFO was cleared one synchronizer later than its
       pointer, so a stale word left the block with ``fft_valid`` high.
     - low
     - The read side acts on a synchronized copy of the adc reset, clears at a
       core edge and discards every word written before the reset.
     - reset runs asserting ``rst_adc_n`` in each cycle of a FIFO transfer
   * - R8
     - At three clusters a row of three 685 um macros does not fit the outline,
       and at five clusters a row needs four.
     - medium
     - At most three large macros per row with 80 um channels, and the
       outline derived again for the chosen count. At three clusters the core
       holds three per row with 85.84 um channels, so the head memory keeps
       the east end of the south row. A narrower core moves it into the band.
     - first floorplan run record, floorplan check in CI
   * - R9
     - A stock clock tree from a north channel to the far read registers comes
       to 2.9 ns of insertion with derates, over the 2.7 ns limit.
     - medium
     - Core OCC at the mouth of the clock channel, scripted trunk and upper
       tree of large buffers to region taps, leaves by CTS. Per-segment budget
       of 2.3 ns before derate.
     - insertion and skew script per domain and mode after the tree, estimate
       from the placed trunk at the first placement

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
     - ``echo`` at both start latencies, figure shortest_echo_samples
   * - S2
     - An asynchronous clear of the far side of a crossing reaches the flops of
       running logic at different times around a clock edge, so a coefficient
       can be loaded half old and half new.
     - high
     - No domain is cleared asynchronously by another domain's reset. The
       register port uses level handshakes, and the FIFO read side acts on a
       synchronized copy of the adc reset at a core edge.
     - reset runs asserting each reset alone in each cycle of a crossing
       transfer
   * - S3
     - Adding the extension head to the tail unweighted doubles the tail of a
       repeating signal and breaks carrier orthogonality.
     - medium
     - Head and tail weights (2i+1)/2W and its complement, summing to one,
       with a tail weight of one when no valid head exists.
     - ``window`` (a repeating signal passes unchanged, invalid head)
   * - S4
     - A cluster whose clock was gated, history included, reads words that are
       1,024 pairs old after it is enabled again, and the fill count still
       marks them valid.
     - medium
     - History memories are written every cycle, on the ungated clock,
       whatever the cluster's enable.
     - ``workload`` (a cluster disabled and enabled again mid-run, compared
       with the model)
   * - S5
     - Four candidates per window against time for one rank insertion loses
       candidates, or keeping only the best of four hides a reflection three
       samples from another.
     - medium
     - All four accumulators are candidates. The shortest window of 1,024
       pairs covers four worst-case insertions and the register reads that can
       delay them.
     - ``search`` (reflections at D = 100 and 103 both ranked)
