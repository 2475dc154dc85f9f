rxfe4 route 2: clock trees built for the regions
================================================

The second full pass of ``rxfe4``, from the placement of run record rxfe4
place 2 to GDS, with eight threads in ``build/rxfe4/flow``. Its aims, at the
slow corner in every mode on the final extracted database: core skew at most
0.50 ns, core insertion at most 2.5 ns, adc insertion and skew no worse than
run rxfe4-route-1, setup at least +0.130 ns and hold at least +0.080 ns. Four
attempts were routed. Each met the skew aim, and none closed setup and the
electrical limits after the ECO rounds, so release 2.0 keeps the database of
run rxfe4-route-1 and its flow.

.. image:: rxfe4_route_2.png

*rxfe4-route-2, attempt 4, final database, flow of commit 9e84fd6, RTL of
commit 39827ac. The outlines are the placement regions.*

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt (flow commit)
     - Change
     - Result
   * - 1 (4ebe9fe with the FIFO region)
     - placement regions, tree builder below every tap and gate as in run
       rxfe4-route-1
     - Core insertion 2.548 ns and skew 0.414 ns at the tree's estimate. Setup
       repair at the tree strung 45 ``sg13g2_buf_1`` on one product path
       (-1.05 ns), and the func ECO stopped with GRT-0703 while removing those
       routed buffers.
   * - 2 (f78f67b)
     - own buffer trees below every tap, gate and the adc tap, three levels at
       most; rebuffer chains removed after every setup repair; FIFO region
     - Skew and insertion aims met. Setup -0.026 ns after the ECO rounds,
       hold +0.074 ns, 13 slew misses at the rank memory's data inputs (up to
       0.92 ns against 0.6 ns).
   * - 3 (67f1b7e with the shift round's setup repair of 9e84fd6)
     - the rank engine's region on the rank memory's pin side; setup repair at
       the tree with 0.2 ns margin; ECO hold margin 0.1 ns; setup repair in
       the shift round
     - Skew 0.497 ns. Setup -0.059 ns, hold +0.080 ns, 10 slew misses (the
       rank memory's data inputs up to 1.07 ns, four long nets at 2.8 ns
       against 2.51 ns).
   * - 4 (9e84fd6)
     - ECO rounds: func setup margin 0.25 ns, electrical repair with 20%
       slew margin in both rounds
     - Skew 0.497 ns. Setup -0.402 ns (TNS -1.57 ns) after the shift round,
       16 electrical misses.

Insertion and skew on the final extracted databases, from
``scripts/check_clock_tree.tcl``, in ns, insertion / skew:

.. list-table::
   :header-rows: 1

   * - Domain, mode, corner
     - rxfe4-route-1
     - attempt 2
     - attempt 3
     - attempt 4
   * - core, func, slow
     - 2.470 / 0.583
     - 2.307 / 0.455
     - 2.379 / 0.497
     - 2.387 / 0.497
   * - core, shift, slow
     - 2.478 / 0.583
     - 2.328 / 0.455
     - 2.491 / 0.497
     - 2.527 / 0.497
   * - core, func, fast
     - 1.020 / 0.204
     - 0.997 / 0.201
     - 1.119 / 0.296
     - 1.115 / 0.291
   * - adc, func, slow
     - 1.535 / 0.187
     - 1.482 / 0.133
     - 1.378 / 0.120
     - 1.370 / 0.112
   * - adc, shift, slow
     - 2.267 / 0.187
     - 2.298 / 0.133
     - 2.329 / 0.120
     - 2.326 / 0.111
   * - setup func / shift, slow
     - +0.130 / +3.103
     - -0.026 / +1.682
     - -0.059 / +0.087
     - -0.402 / +0.319
   * - hold, fast
     - +0.080
     - +0.074
     - +0.080
     - +0.075

Capture equals func in every figure.

The trees did what they were built for. The tree builder's H-trees took four
levels of ``sg13g2_buf_8`` below a cluster gate and five below the sparse east
region taps, whose window and rank registers then set the insertion. Halving
each tap's sinks into groups of eight gives three levels at most, and a
cluster's 454 gated registers, held in its region, arrive within 0.09 to
0.16 ns of one another at the estimate. Core skew fell from 0.583 to 0.455 to
0.497 ns and insertion from 2.470 to 2.31 to 2.39 ns. The adc domain's shift
insertion stayed 0.03 to 0.06 ns above the first pass on its longer
``scan_clk`` line, although its func tree is up to 0.17 ns faster.

Why setup did not close
-----------------------

Before the func ECO round, extraction read setup -0.96 ns (attempt 2) and
-0.82 ns (attempt 3), where the first pass read +0.124 ns. The worst paths
are long nets that cross the regions: the register port's address into the
register file's read multiplexer (a 9.4 ns ``set_max_delay`` between
``clk_cfg`` and ``clk_core``) and the LMS tracker's coefficient writes into
all four clusters. Their drivers are ``sg13g2_buf_1`` and ``sg13g2_nor2_1``
from the repairs at placement, where the wire estimate saw them short:

.. code-block:: text

   Cap at global route -> extracted (pF), u_reg_file.rdata[8] path
   u_cfg_if.core_addr Q      0.102 -> 0.162
   _146152_ (nor2_1)         0.092 -> 0.115
   fanout4606 (buf_1)        0.166 -> 0.184
   _172249_ (a22oi_1)        0.102 -> 0.127
   slack                    +0.442 -> -0.961 ns

Each ECO round repairs on the extraction and then routes every signal wire
again, as the release ECO does. The func round reached +0.10 to +0.23 ns on
its own estimate, and the shift round's new routes took 0.13 to 0.63 ns of
func setup away again. A third round, or an incremental route of the touched
nets only, is what the next attempt needs; neither fitted in this job.

Routing over the rank memory
----------------------------

The first pass converged last over the rank memory. Per-iteration reports
(``DROUTE_DRC_STEP=1``, ``scripts/route_violations.py``) of a rerun of its
route on a copy of the first-pass database show why: from iteration 4 on,
every violation is over the memory body, TopMetal1 spacing and shorts between
neighbouring tracks, Metal4 shorts on the memory's supply pins and Metal5
spacing to its straps. The memory obstructs Metal1 to Metal4, Metal5 runs east
to west, so only TopMetal1 carries the 79 nets that cross it north to south,
and two TopMetal1 wires need 3.28 um where its tracks are 2.28 um apart. Global
routing counted every track. The halo, the gap to the search history and the
Metal5 straps are not the cause: the straps take 42 of 153 tracks there with
no east-west demand.

With TopMetal1 over the memory given half its tracks in global routing, the
same route converged in 5 iterations instead of 18:

.. list-table::
   :header-rows: 1

   * - Iteration
     - First pass, over the memory / elsewhere
     - TopMetal1 halved, over the memory / elsewhere
     - Attempt 3, over the memory / elsewhere
   * - 1
     - 45 / 1,158
     - 12 / 1,197
     - 40 / 1,900
   * - 2
     - 44 / 750
     - 7 / 846
     - 21 / 1,406
   * - 3
     - 12 / 9
     - 0 / 5
     - 4 / 3
   * - 4
     - 12 / 0
     - 0 / 1
     - 1 / 0
   * - 5
     - 12 / 0
     - 0 / 0
     - 0 / 0
   * - last
     - 0 at iteration 18
     - 0 at iteration 5
     - 0 at iteration 5

The halving pushes the nets that cross the memory round its ends. In attempt
2 that gave the slew misses at the rank memory's data inputs, whose drivers
stood south of it; attempt 3 moved the rank engine to the memory's pin side.
The release flow keeps the first pass's global routing, because the halving
changes the released database and was signed off in none of the attempts.

Global-route estimate against extraction
----------------------------------------

``flow/rxfe4/layer_rc.tcl`` holds layer, via and wire values fitted by
``scripts/fit_layer_rc.py`` to the routed database and extraction of run
rxfe4-route-1 (``make rxfe4-layer-rc``). The placement timing, the global-route
trial and ``make rxfe4-rc-compare`` read it; the stages that build the
database keep the platform's values, so the released database does not
change. On the first-pass databases:

.. list-table::
   :header-rows: 1

   * - Setup, func, slow
     - Platform values
     - Fitted values
   * - worst slack at global route (extracted +0.124 ns)
     - -0.938 ns
     - +0.272 ns
   * - worst 20 at global route, largest difference to extraction
     - -1.417 ns
     - -0.091 ns
   * - worst 20 at extraction, largest difference
     - -1.273 ns
     - +0.568 ns
   * - hold, fast, worst 20 at extraction, largest difference
     - +0.155 ns
     - +0.071 ns

The worst 20 at global route now agree within 0.15 ns. The worst 20 at
extraction do not: seven read 0.35 to 0.57 ns optimistic at global route.
Their long nets have 10 to 27% more capacitance per micron than the layer
average, which per-layer values cannot give, and the estimate adds a Metal2
stub from every pin to its gcell centre (1.34 m against 0.77 m routed), which
the Metal2 value is fitted to absorb. On attempt 2's databases the same values
read the register port path above 1.86 ns optimistic. Both are in the
estimator, not its settings, and are open.

Not run here
------------

Sign-off on the attempts' databases: their own measurements already showed
setup and electrical misses. The views and the stricter antenna deck of the
released database (run rxfe4-route-1) are in the integration notes; the deck
run on attempt 3's GDS found one gate inside the cluster 3 history memory's
outline at a ratio of 233.5 (limit 200, up to 220 may stand).
