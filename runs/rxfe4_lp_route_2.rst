rxfe4-lp route 2: clock trees sized on the extracted wires
==========================================================

The second pass of ``rxfe4-lp``, with eight threads in
``build/rxfe4_lp/flow``. It changes only the ECO rounds, so make reused the
stages up to the detailed route of run rxfe4-lp-route-1, whose inputs are
unchanged, and ran the func and shift ECO rounds and the final views again.
Target and aims are those of run record rxfe4-lp route 1.

.. image:: rxfe4_lp_route_2.png

*rxfe4-lp-route-2, final database, flow of commit 0722b36, change set of
commit a06e0b8.*

What changed
------------

Run rxfe4-lp-route-1 missed the clock limits because its trees were sized and
balanced on the placement estimate (run record rxfe4-lp route 1). The func ECO
round now sizes them again on the extracted wires of the routed database,
before its own SRAM clock and repair steps (``flow/rxfe4_lp/eco_clock.tcl``,
switched on by ``eco_clock_tree`` in ``flow/rxfe4_lp/eco_settings.tcl``):

* a buffer on a clock path whose net has more than eight loads hands its
  loads with the earliest registers below them to a new buffer of its own size
  beside it;
* every buffer on a register's or SRAM's clock path grows one drive while the
  slew at one of its loads is over 0.22 ns at the slow corner (on route 1's
  wires the typical corner's slew was 0.60 times the slow one's, so about
  0.13 ns there, against the limit of 150 ps);
* a gate below another gate whose registers are within 0.08 ns of the latest
  core register is clocked ahead of the delay buffer that the clock tree stage
  put in front of it, as long as that makes the latest register at least 5 ps
  earlier; the shift round removes the buffers left without loads;
* leaves above the latest registers would grow while the latest register is
  over 2.35 ns, as long as that makes it earlier (it did not here, see below).

The round's setup repair aims at +0.13 ns (route 1: 0.1), its hold repair and
the shift round's at +0.1 ns (0.08), and its electrical repair keeps 10% of
slew in hand (route 1 had three pins 2% over the slew limit after the round's
full reroute).

Trials on route 1's routed database
-----------------------------------

The step was tried on route 1's detailed route with the extraction that route
1's func round had read (``eco_in``), with the clock report of the flow
(slow corner, func):

.. list-table::
   :header-rows: 1

   * - Trial
     - Latest core register (ns)
     - Core insertion / skew, SRAM pins included (ns)
   * - none (route 1's func round input)
     - 2.637
     - 1.806 to 2.632 / 0.826 (route 1's final)
   * - split and slew sizing, then every buffer within 0.08 ns of the latest
       grown
     - 2.352 after sizing, 2.446 after growth
     - 1.770 to 2.446 / 0.676
   * - split and slew sizing, then only leaves grown, a round undone when it
       does not help
     - 2.352 (growth undone: 2.402)
     - 1.770 to 2.352 / 0.582
   * - as above with the nested gates clocked ahead of their delay
     - 2.273
     - 1.812 to 2.273 / 0.461

Growing the buffers above the latest registers made them later, because the
larger buffers load the unit gates above them, so the flow grows only leaves
and undoes a round that does not help. The latest registers after sizing were
the coefficient gates' (2.32 to 2.35 ns), which the clock tree stage had
delayed against a parent tree that the estimate read late; clocked ahead of
their delay again, 17 gates brought the latest register to 2.273 ns (the
register file's leaf 15 and the OCC request synchronizer's leaf). The split
moved three of the ten branches of ``clock_core_half1_1`` to a new
``sg13g2_buf_16``, and 18 and then 3 buffers grew for slew (one stays over
0.22 ns; no core register clock pin does). The last trial is the flow of this
run.

The first run of this flow stopped after 152 minutes: the clock tree stage
leaves its tree buffers FIRM, which the detailed placer does not move, so ten
grown buffers overlapped their neighbours, detailed routing went through 64
iterations and three antenna rounds without closing, and the placement check
at the end of the round failed (DPL-0033). A grown buffer is now placed again
as a movable cell, and the same step with the round's legalization, filler and
placement check passed on route 1's database before this run.

Func round
----------

The func round (63 minutes, eight threads) read the routed database at
setup -0.72 ns (the crossing bound, as in route 1) and hold -0.13 ns. Its
clock step split ``clock_core_half1_1``, grew 21 buffers for slew and moved
the coefficient gates ahead of their delay buffers (17 moves), as in the last
trial. The latest core register then read 2.273 ns, and no memory clock
needed a buffer. Electrical repair with its 10% slew margin resized one cell
and put in one buffer on 15 nets, setup repair resized two, and hold repair put
in 33 buffers: 56 cells added, resized or moved. Detailed routing ended with 2
violations (Metal5 shorts over the rank memory), which the shift round's
route takes up again.

On the round's database with the shift round's extraction of it (slow corner,
func, the flow's clock report): core insertion 1.818 to 2.309 ns, skew
0.491 ns, adc 1.324 to 1.457 ns (0.133 ns), the highest clock slew at a core
register 0.219 ns, setup +0.15 ns and hold +0.08 ns.

The shift round first stopped on two faults of its own, each fixed before it
ran again: the unloaded delay buffers were dont_touch (ODB-0362), and a gate
moved ahead of a chain of two left the first buffer loaded by the second, so
one pass of the removal left single-pin nets that detailed routing refused
(DRT-0222). The removal now repeats until none is left (17 buffers). The func
round's database was kept, since those fixes act only in the shift round, and
the func round's input checksum was brought up to date by hand.

Shift round and final figures
-----------------------------

Stage figures from the flow's status file:

.. code-block:: text

   eco       63 min  in: setup -0.72 (crossing bound), hold -0.13; 56 cells, 33 hold buffers; DRC 2
   eco_shift 69 min  in: shift setup +2.85, hold +0.01; 17 unloaded delay buffers removed, 27 cells moved; DRC 3
   final      1 min  setup +0.11, hold +0.09; clk_core 2.311 ns, skew 0.500 ns; adc_clk 1.456 ns, skew 0.132 ns

The shift round's detailed routing ran its 64 iterations and ended with three
Metal5 shorts to the supply straps over the rank memory; its antenna check
then found nothing to repair.

On the final extracted database, slow corner unless named (clock figures from
``make rxfe4-lp-own-checks``, slack and power from sign-off):

.. list-table::
   :header-rows: 1

   * - Figure
     - Aim
     - rxfe4-route-1
     - rxfe4-lp-route-1
     - rxfe4-lp-route-2
   * - Setup, func and capture
     - +0.129 ns
     - +0.130 ns
     - +0.125 ns
     - +0.114 ns
   * - Setup, shift
     - 0
     - +3.103 ns
     - +2.878 ns
     - +4.014 ns
   * - Hold, fast corner, every mode
     - +0.080 ns
     - +0.080 ns
     - +0.068 ns
     - +0.088 ns
   * - Core insertion, func / shift
     - 2.6 ns
     - 2.470 / 2.478 ns
     - 2.632 / 2.662 ns
     - 2.311 / 2.340 ns
   * - Core skew, slow / fast, every mode
     - 0.583 ns (limit 0.6)
     - 0.583 / 0.204 ns
     - 0.827 / 0.289 ns
     - 0.500 / 0.210 ns
   * - Adc insertion and skew, func
     - 1.535 / 0.187 ns
     - 1.535 / 0.187 ns
     - 1.456 / 0.129 ns
     - 1.456 / 0.132 ns
   * - Adc insertion and skew, shift
     - 2.267 / 0.187 ns
     - 2.267 / 0.187 ns
     - 2.158 / 0.129 ns
     - 2.161 / 0.132 ns
   * - Clock slew at register pins, typical (sign-off)
     - 150 ps
     - met
     - 304 ps at 73 pins
     - 134.9 ps
   * - Power, workload, typical (sign-off)
     - 94.4 mW
     - 99.354 mW
     - 93.658 mW
     - 93.637 mW

Every clock aim is met, and the core skew reaches the open aim of 0.50 ns.
The core's earliest sinks are now the cluster memories' clocks (1.811 ns), its
latest the rank engine's leaf with ``rd_ack`` (2.311 ns). Setup misses its aim
by 0.015 ns: the worst path runs from the LMS tracker's write enable to a
coefficient register of cluster 1, whose gate is now clocked ahead of its
delay buffer, so the capture edge came earlier; the func round's repair read
+0.15 ns on its own extraction before the full reroute. Hold meets its aim
with the repair margin of 0.1 ns.

Sign-off of the final database (``signoff run signoff/rxfe4_lp.toml --record``):

.. code-block:: text

   FAIL  electrical   25 of 29 items passed
         fail pending/fanout/*: nothing fails under the pending row rxfe4-lp:electrical:fanout/*: remove the row
         fail slew/func/slow_1p08V_125C: 4 pins over; worst _170740_/B2 2.585 ns (at most 2.507), _170738_/Y 2.584 ns (at most 2.507)
   FAIL  clocks       27 of 28 items passed
         fail pending/slew/*: nothing fails under the pending row rxfe4-lp:clocks:slew/*: remove the row
   FAIL  routing      4 of 6 items passed
         fail shorts: 1 shorts: VSS to _002010_ on Metal5 at 1879.200 1044.500 um
   FAIL  lvs          11 of 12 items passed
         fail shorts: 1 shorts: VSS [FILLER_430_3483/VSS (1682.40, 1638.63)] with _002010_ [hold20145/A (1911.12, 946.89)]
   PASS  slack 57 of 57, drc 3 of 3, power, ir, gatesim 24 of 24, bench, equiv, crossings, antenna, goals 7 of 7
   figures: power_mw=93.637 setup_slack_ns=0.1139 hold_slack_ns=0.087549 synth_cells=91188 cell_area_um2=7.8039e+05
   SIGNOFF FAIL rxfe4-lp (not signed off): 25 passed; failed: routing, lvs, clocks, electrical

The clock slew and fanout items that run 1 left now pass, and their pending
rows, which sign-off fails once nothing fails under them, were removed after
this run, with the own clock tree check's row, and the two faults below were
listed. With that list, ``signoff run signoff/rxfe4_lp.toml --only
clocks,electrical,routing,lvs`` on the same database passed clocks (27 of 27)
and gave electrical, routing and LVS as OPEN; every other group passed in the
full run above. Two faults remain, both over the rank memory:

* net ``_002010_`` (to a hold buffer) has one Metal5 short to a VSS strap at
  (1879.2, 1044.5) um, the last of the three violations that the shift round's
  detailed routing left; routing and LVS fail on it, DRC passes;
* net ``_083415_`` from an ``sg13g2_o21ai_1`` at y = 937 um to an
  ``sg13g2_a22oi_1`` at y = 1,126 um crosses the memory (y = 1,039 to
  1,104 um) and has 2.585 ns of slew at four pins against 2.507 ns at the slow
  corner; the func round's electrical repair, with 10% in hand, did not buffer
  it.

Both are listed in ``signoff/pending``. The own checks (``make
rxfe4-lp-own-checks``) all pass on this database: scan shift through every
chain, OCC simulation on RTL and at gate level at slow and fast (754 captures
each, narrowest phase 49.8% and 49.9%), the four-state reset run on RTL and
on the final netlist, the TopMetal2 check, the floorplan check, and the clock
tree check in every mode.

Power
-----

From ``make rxfe4-power-breakdown`` on the sign-off run (mW):

.. list-table::
   :header-rows: 1

   * - Group
     - rxfe4-route-1
     - rxfe4-lp-route-1
     - rxfe4-lp-route-2
   * - clock network
     - 12.371
     - 7.391
     - 7.363
   * - sequential
     - 23.162
     - 22.341
     - 22.344
   * - combinational
     - 17.884
     - 17.990
     - 17.995
   * - macros
     - 45.936
     - 45.936
     - 45.936
   * - total
     - 99.354
     - 93.658
     - 93.637

The clock tree's leaves are now 600 ``sg13g2_buf_2``, 52 ``sg13g2_buf_4`` and
45 ``sg13g2_buf_8`` (3.90 mW) and its upper levels take 3.38 mW; the clock
network as a whole is 0.028 mW below run 1's. By unit the clusters draw
17.11, 15.32, 16.97 and 15.43 mW, ``u_hb_decim`` 9.65 mW, ``u_cdc_fifo``
2.89 mW and ``u_rank_engine`` 0.19 mW.

Views
-----

``make rxfe4-lp-views rxfe4-lp-check-views-bad`` passed, and so did the
comparisons with release 2.0's views: the abstract has no difference (one
antenna note), and the Liberty views no structural difference, with 1,309 arcs
moved over 0.10 ns, at most 1.26 ns (setup of ``cfg_wdata[10]`` against
``scan_clk``, shift, slow). The latest clock tree paths at the slow corner are
now earlier than release 2.0's: ``clk_core`` 2.263 to 2.121 ns, ``scan_clk``
2.290 to 2.132 ns, ``adc_clk`` 1.440 to 1.361 ns, ``clk_cfg`` 0.872 to
0.774 ns. The integration notes give the details.

Next
----

Both faults sit where global routing counts every TopMetal1 track over the rank
memory. The next pass gives that memory's TopMetal1 half its tracks in the
variant's global routing, in the route stage and in both ECO rounds
(``rank_topmetal1_adjustment`` in ``flow/rxfe4_lp/settings.tcl``, the method of
run record rxfe4 route 2), and reads the nets that cross the memory again
before the ECO rounds. Tried after this run on the same tree stage's database
(global route, then six iterations of detailed routing on six threads): the
violations went 9,946, 1,112, 785, 7, 1, 1 and 0, against 10,121, 1,548,
1,196, 307, 272, 259 and 248 without it (eight threads); setup at global
route stayed at -1.06 ns (the crossing bound that the func round mends) and
hold read -0.19 ns against -0.08 ns. The variant's flow has not yet run with it
to the end.

Released flows
--------------

``rxfe4``'s flow was run again in the development checkout with the shared
scripts of commit 9bf61be (every stage from scan insertion, since the flow's
common file changed) and wrote release 2.0's final DEF (md5 f5c92a18). The
later changes to ``flow/rxfe4/eco.tcl`` act only in the shift round of a
variant that sets ``eco_clock_tree``. Releases 1.0 and 1.1 use none of the
changed scripts; their DEFs were not rebuilt in this pass.

Detailed routing over the rank memory
-------------------------------------

The variant's detailed routes converge slowly: route 1 took 33 iterations in
its detailed route and 39 and 40 in its ECO rounds, where ``rxfe4``'s took 16,
7 and 7. A probe of six iterations of route 1's detailed route, from the same
global route, left 248 violations, all over the rank memory
(``u_rank_engine.u_rank.u_ram``) between x = 1,800 and 2,100 um: Metal4 shorts
on the memory's supply pins and spacing on Metal5 and TopMetal1. That is the
cause that run record rxfe4 route 2 found for ``rxfe4``'s first pass: only
TopMetal1 crosses the memory north to south, and global routing counts every
one of its tracks there. A second probe with a Metal4 obstruction over the
memory gave global routing the same resource and demand on every layer, and
the violations moved to TopMetal1 (176 after six iterations). A region
adjustment of Metal4 and Metal5 over the memories gave global routing a Metal4
resource of 38 million (558,144 without it); that probe was stopped. Release
2.0 keeps its global routing, and so does this pass, which reuses route 1's.
The halving of TopMetal1 over the memory in global routing, which converged
``rxfe4``'s route in 5 iterations instead of 18 in that record, is the next
change to try for the variant, where it changes no released database.
