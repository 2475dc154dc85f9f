rxfe4-lp route 1: clock trees and register gates for 5% less power
===================================================================

The first full pass of ``rxfe4-lp``, the low-power variant of ``rxfe4``, from
synthesis of the variant's sources to GDS, with eight threads in
``build/rxfe4_lp/flow``. The target is at most 94.4 mW on the sign-off's
workload run (func mode, typical corner), 5% below release 2.0's 99.354 mW.
The aims, at the slow corner in every mode on the final extracted database:
setup not below +0.129 ns, hold not below +0.080 ns, core skew at most
0.583 ns, core insertion at most 2.6 ns, and adc insertion and skew no worse
than release 2.0's (1.535 / 0.187 ns in func, 2.267 / 0.187 ns in shift).
The levers and their estimates are in run record rxfe4-lp breakdown.

.. image:: rxfe4_lp_route_1.png

*rxfe4-lp-route-1, final database, flow of commit 10be487, change set of
commit a06e0b8.*

Trials at the clock tree's estimate
-----------------------------------

Each idea was judged at the tree's stage with the placement estimate before
any detailed route. The power figures of this section come from
``flow/rxfe4_lp/power_estimate.tcl`` with release 2.0's workload toggle rates.
On the first pass's netlist every pin has its rate. On the variant's own
netlist the unnamed cells do not match, so only the clock group compares.

.. list-table::
   :header-rows: 1

   * - Trial (database)
     - Change
     - Core insertion / skew (ns)
     - Power at the estimate (mW)
   * - release 2.0 at the tree's stage (first pass)
     - tree builder below the taps and gates
     - 2.199 to 2.535 / 0.336
     - 100.4 in all, clock group 12.8
   * - 1 (first pass's placement)
     - own trees below the core taps and gates, ``sg13g2_buf_2`` leaves and
       ``sg13g2_buf_4`` branches, grown on a slew over 0.15 ns
     - latest 2.868 before balancing
     - not read
   * - 2 (first pass's placement)
     - as 1 with ``sg13g2_buf_8`` branches
     - 2.224 to 2.596 / 0.372
     - 96.2 in all, clock group 8.8
   * - 3 (variant's placement)
     - as 2 on the variant's netlist
     - 2.091 to 3.232 / 1.141
     - not read
   * - 4 (variant's placement)
     - a gate below another gate joins its parent's top level, with delay
       buffers in front of it; tree buffers above the latest registers grow
       while a clock is over its target (2.45 ns core, 1.55 ns adc)
     - 2.091 to 2.525 / 0.434
     - clock group 9.0
   * - 5 (variant's placement)
     - as 4 with the adc tap's tree built the same way
     - 2.091 to 2.525 / 0.434, adc 1.419 to 1.597 / 0.178
     - clock group 7.8

Trial 1 left the cluster gates driving eight branch buffers over the whole
cluster through ``sg13g2_buf_4``, whose long wires made the cluster trees
0.3 ns later than the builder's. In trial 3 the coefficient gates hung below
the cluster trees' leaves, so their registers came a gate and a leaf after the
others. In trial 4 they join the top of the cluster tree. Their registers then
led the cluster's latest by 0.47 ns, because a wide group's wires set its
arrival more than its depth does, so each such gate gets delay buffers until
its registers are within 0.15 ns of its parent's latest, and the latest
branches grow their buffers. The adc tree of the builder on the variant's
placement reached 1.651 ns, later than release 2.0's, and the own adc tree of
trial 5 reached 1.597 ns with 132 ``sg13g2_buf_2`` leaves. Trial 5 is the flow
of this run.

Route
-----

The run takes trial 5's tree. Stage figures from the flow's status file, on
the placement estimate up to the tree and the flow's extraction after routing:

.. code-block:: text

   cts        4 min  core 2.091 to 2.525 ns (skew 0.434), adc 1.419 to 1.597 ns (0.178), setup +0.03, hold +0.10
   route      1 min  overflow 0, setup -1.06 ns at global route
   droute    33 min  DRC 0 after 33 iterations
   eco       41 min  in: setup -0.72 (crossing bound), hold -0.13; 34 cells, 29 hold buffers; DRC 1
   eco_shift 54 min  in: shift hold -0.08; 5 hold buffers; DRC 0
   final      1 min  setup +0.13, hold +0.07

On the final extracted database (``make rxfe4-lp-measure-final``), slow
corner unless named:

.. list-table::
   :header-rows: 1

   * - Figure
     - Aim
     - rxfe4-route-1
     - rxfe4-lp-route-1
   * - Setup, func and capture
     - +0.129 ns
     - +0.130 ns
     - +0.125 ns
   * - Setup, shift
     - 0
     - +3.103 ns
     - +2.878 ns
   * - Hold, fast corner, every mode
     - +0.080 ns
     - +0.080 ns
     - +0.068 ns
   * - Core insertion, func / shift
     - 2.6 ns
     - 2.470 / 2.478 ns
     - 2.632 / 2.662 ns
   * - Core skew, slow / fast
     - 0.583 ns (limit 0.6)
     - 0.583 / 0.204 ns
     - 0.827 / 0.289 ns
   * - Adc insertion and skew, func
     - 1.535 / 0.187 ns
     - 1.535 / 0.187 ns
     - 1.456 / 0.129 ns
   * - Adc insertion and skew, shift
     - 2.267 / 0.187 ns
     - 2.267 / 0.187 ns
     - 2.158 / 0.129 ns
   * - Power, workload, typical (sign-off)
     - 94.4 mW
     - 99.354 mW
     - 93.658 mW

The power goal is met, and so are the adc aims. The core skew misses the
specification's limit of 0.6 ns. Its earliest sinks are the memory clocks
(the extension head's at 1.806 ns) and its latest the register file's leaf 24
(2.632 ns). At the tree's placement estimate the same memory read 2.173 ns
and the core's latest register 2.525 ns: the estimate read the memory clocks,
which hang on short nets one level above the leaves, 0.37 ns late, and some
``sg13g2_buf_2`` leaves early. The func ECO round could not delay the memory
clocks, because their earliest read registers arrive only 0.11 to 0.15 ns
after them (1.965 ns for cluster 0), so the registers themselves spread over
0.67 ns.
Those leaves also carry the clock slew misses below, up to 304 ps at the
typical corner against 150 ps, which the placement estimate read under the
0.10 ns growth limit at the slow corner. The half-trunk buffer
``clock_core_half1_1`` drives ten branches, because the three new core-clock
gates (FIFO offset, register port pulses, rank read register) hang on the
half-trunk beside its region taps, over the fanout limit of 8.

Sign-off of the final database (``signoff run signoff/rxfe4_lp.toml``):

.. code-block:: text

   FAIL  electrical   16 of 28 items passed
         fail fanout/func/slow_1p08V_125C: 1 pins over; worst clock_core_half1_1/X 10 (at most 8)
         fail slew/func/slow_1p08V_125C: 3 pins over; worst _170740_/B2 2.559 ns (at most 2.507)
   FAIL  clocks       24 of 27 items passed
         fail slew/func/typ_1p20V_25C: 304.42 ps (at most 150), u_reg_file.last_win[2]$_DFFE_PN1P_/CLK; 73 of 4466 pins over
   PASS  slack 57 of 57, gatesim 24 of 24, power, ir, routing, antenna, drc, lvs, rtl, equiv, crossings, goals 7 of 7
   figures: power_mw=93.658 setup_slack_ns=0.12508 hold_slack_ns=0.068066 synth_cells=91188 cell_area_um2=7.8005e+05
   SIGNOFF FAIL rxfe4-lp (not signed off): 27 passed; failed: clocks, electrical

The run was recorded (``--record``) into ``runs/signoff.csv``. With the
failing items in ``signoff/pending`` the verdict is OPEN. The own checks
(``make rxfe4-lp-own-checks``) pass but for the clock tree check: scan shift
through every chain, OCC simulation on RTL and at gate level at slow and fast
(754 captures each, narrowest phase 49.8% and 49.9%), the four-state reset run
on RTL and on the final netlist, the TopMetal2 check and the floorplan check.

Power
-----

Sign-off's power of the final database against release 2.0's, from ``make
rxfe4-power-breakdown`` on each sign-off run (mW):

.. list-table::
   :header-rows: 1

   * - Group
     - rxfe4-route-1
     - rxfe4-lp-route-1
     - Change
   * - clock network
     - 12.371
     - 7.391
     - -4.980
   * - sequential
     - 23.162
     - 22.341
     - -0.821
   * - combinational
     - 17.884
     - 17.990
     - +0.106
   * - macros
     - 45.936
     - 45.936
     - 0
   * - total
     - 99.354
     - 93.658
     - -5.696

By unit, the clusters fall from 17.64, 16.12, 17.66 and 15.88 mW to 17.11,
15.34, 17.00 and 15.43 mW, ``u_hb_decim`` from 10.43 to 9.65 mW,
``u_cdc_fifo`` from 3.55 to 2.88 mW and ``u_rank_engine`` from 0.89 to
0.20 mW. The registers' clock pins fall from 12.00 to 10.87 mW, mostly the
coefficients behind their own gates (their gates run 5 to 6% of the cycles)
and the rank memory's read register. The clock tree's leaves are 615
``sg13g2_buf_2``, 41 ``sg13g2_buf_4`` and 41 ``sg13g2_buf_8`` (3.89 mW,
against 7.59 mW for 720 leaves in release 2.0), and its upper levels take
3.43 mW against 4.73 mW. The breakdown estimated about -4.0 mW for the tree
and about -1.1 mW for the gates that the change set has.
What the next pass must change, from these causes: size the leaves and delay
the memory clocks on the extracted wires in the func ECO round rather than on
the placement estimate, keep the half-trunk's branch count at eight (a split
below it for the small gates), and then read the skew, slew and hold margins
again.

What was stopped or not used
----------------------------

* Trial 2 was routed to a clean detailed route on the first pass's database and
  stopped in its func ECO round, because the variant's run needed the cores.
* The first run of trial 5 was stopped in its func ECO round on a misreading:
  before the round, three crossing paths (``u_reg_file.rdata``, FIFO read
  pointer) missed the 9.4 ns bound by up to 0.72 ns through nets with up to
  3.3 ns of slew, and we took the round for unable to mend them. A slew limit
  of 1.0 ns for the round's whole electrical repair then changed 243 cells, and
  detailed routing stalled at 206 violations after 26 iterations. That run was
  stopped too. The flow of this run grows the drivers on such paths instead,
  and found none to grow: the round's own electrical and setup repair had
  already brought every path to +0.11 ns.
* A gate for each FIFO word (about 1.1 mW) is not in the change set. With it
  the testbench failed on the RTL as Yosys reads it (``fft_data`` one cycle
  early from 23.6 us), while it passed on the RTL.
* The closing downsizing stage (``make rxfe4-lp-downsize RXFE4_CLOSING=downsize``)
  brought 3,113 cells of release 2.0's database to a smaller drive in every
  mode without moving setup or hold, for 0.73 mW. Routing only the nets of
  those cells by the release 1.1 method left 830 violations (759 shorts
  against kept wiring, mostly Metal2), and 47 with the 365 cells near them
  left out, so the variant's flow does not use it.

Released flows
--------------

The variant runs ``rxfe4``'s stage scripts with its own settings file
(``flow/rxfe4_lp/settings.tcl``, ``flow/rxfe4_lp/eco_settings.tcl``), and
every change to a shared script takes effect only through a setting that
``rxfe4`` and ``rxfe`` do not set, or through objects that their netlists do
not have (a gate below another gate). ``rxfe4``'s tree stage, run again on
release 2.0's placement with the scripts of this run, wrote a DEF equal to
release 2.0's (md5 42c5c2c8). The later stages and the final DEFs of releases
1.0, 1.1 and 2.0 were not rebuilt in this pass, so their checksums are still
to be checked by the next ``make signoff``.
