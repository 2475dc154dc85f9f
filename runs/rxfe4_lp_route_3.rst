rxfe4-lp route 3: routing round the rank memory, detour drivers and memory hold
================================================================================

The third pass of ``rxfe4-lp``, with eight threads in
``build/rxfe4_lp/flow``. Four runs of the flow went into it, each started from
the stage that its change reached; the last is run rxfe4-lp-route-3, the
database that this record signs off. Target and aims are those of run record
rxfe4-lp route 1.

.. image:: rxfe4_lp_route_3.png

*rxfe4-lp-route-3, final database, flow of commit 17f2aac, change set of
commit a06e0b8.*

Runs
----

Run rxfe4-lp-route-2 failed sign-off on two faults over the rank memory, a
Metal5 short and a net with 2.585 ns of slew (run record rxfe4-lp route 2).
Each run below fixed what the one before it left, at its cause:

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Change
     - Stages run
     - Result at sign-off
   * - third pass A
     - commit f6bcd2e
     - global routing gets half the TopMetal1 tracks over the rank memory,
       in the route stage and both ECO rounds
       (``rank_topmetal1_adjustment``)
     - floorplan to GDS, 31 min
     - ``--only routing,electrical,clocks,slack,power,goals,lvs``: routing and
       LVS clean, setup +0.198 ns, hold +0.084 ns, clock slew 139.9 ps,
       93.711 mW; electrical failed: 7 pins over the slew limit, the worst
       ``_171965_/D`` at 2.67 ns against 2.507 ns
   * - third pass B
     - commit eb64e30
     - each ECO round gives every net with a pin over 1.8 ns of slew a buffer
       at its driver (``eco_detour_slew``)
     - both ECO rounds and final
     - full sign-off: 28 passed, electrical failed on one rank memory data
       pin, ``A_DIN[37]`` at 1.036 ns against its own limit of 0.595 ns
       (slow) and 0.608 against 0.476 ns (typical); setup +0.146 ns, hold
       +0.067 ns, 93.688 mW
   * - third pass C
     - commit eb64e30 with the first two changes of commit 17f2aac
     - memory input pins over 0.45 ns count too, and a buffer or inverter
       under drive 4 grows to drive 4 in place of a new buffer
       (``eco_detour_macro_slew``)
     - both ECO rounds and final
     - ``--only electrical,slack``: electrical passed (worst pin
       ``gen_cluster[0].u_cluster.u_hist.u_ram/B_ADDR[1]``, 0.420 of
       0.595 ns), setup +0.210 ns, hold +0.067 ns on two rank memory data
       pins
   * - rxfe4-lp-route-3
     - commit 17f2aac
     - the shift round puts a delay cell beside each memory input pin under
       0.15 ns of hold after its repair (``eco_shift_sram_hold``)
     - both ECO rounds and final
     - full sign-off, below

Routing round the rank memory
-----------------------------

Only TopMetal1 crosses the rank memory north to south, two of its wires need
3.28 um where its tracks are 2.28 um apart, and global routing counted every
track there. With half of them, the variant's flow ran from floorplan to GDS
in 31 minutes (route 2: about 2.5 hours). Detailed routing ended with no
violation in the route stage (5 minutes) and in each ECO round, against 30 to
64 iterations and the Metal5 short of route 2. The global route read setup at
-1.06 ns (the crossing bound, which the func round mends) and hold at
-0.19 ns.

Nets that cross the memory now go round it. The resizer's electrical repair
measures a net by the Steiner tree between its pins, so it left such nets
with their weak drivers: on the extracted wires before the func round, 14 nets
beside the memory with pins 100 to 240 um apart read 2.0 to 3.6 ns of slew at
the slow corner, driven by ``xnor2``, ``nor2``, ``nor3``, ``o21ai``,
``a22oi``, ``nand3`` and ``nand4`` cells, most of which come in one size
only. After the last
full reroute seven pins of four of them were over the limit (third pass A),
and from one reroute to the next the same nets moved by up to 0.4 ns.

Detour drivers
--------------

Each ECO round now starts, after its extraction, by giving every net with a
pin over 1.8 ns of slew at the slow corner, or a memory input pin over
0.45 ns, a stronger driver (``flow/rxfe4_lp/eco_detour.tcl``): a buffer or
inverter under drive 4 grows to drive 4, and any other driver gets an
``sg13g2_buf_4`` beside it, which takes all its loads. The round's repairs
then time the new cells. In rxfe4-lp-route-3 the func round buffered 26 nets
and grew the four ``sg13g2_buf_1`` that drive the rank memory's data pins
``A_DIN[35]`` to ``A_DIN[38]`` (0.90 to 1.45 ns before), and the shift round
buffered two more. Third pass B, without the memory pins, had left
``A_DIN[37]`` at 1.036 ns: its ``sg13g2_buf_1`` sits 104 um from the pin, but
the wire goes round the memory.

Memory hold
-----------

Third passes B and C read hold at +0.067 ns at the fast corner, against the
aim of +0.080 ns, on the rank memory's data pins ``A_DIN[13]`` and
``A_DIN[15]`` (B: ``A_DIN[15]``) from its read register; in third pass C
every other endpoint was over 0.098 ns. The shift round's repair had brought
``A_DIN[13]`` to +0.100 ns in its own view, and after its full reroute
sign-off read +0.067 ns. The shift
round now puts an ``sg13g2_dlygate4sd1_1`` beside each memory input pin still
under 0.15 ns of hold after its repair and over 1.0 ns of setup, as the func
round does under 0.1 ns; in rxfe4-lp-route-3 that was 23 pins. The func
round's database was the same file as third pass C's (md5 f088839c), since
the change acts only in the shift round.

Stage figures
-------------

From the flow's status file (func, slow corner unless named):

.. code-block:: text

   eco       11 min  in: setup -2.44 (crossing bound), hold -0.30; 121 cells added, resized or moved, 50 hold buffers; DRC 0
   eco_shift 13 min  in: shift setup +2.81, hold +0.01; 49 cells, 24 hold buffers, 23 memory hold delay cells; DRC 0
   final      1 min  setup +0.16, hold +0.09 (extracted); clk_core 2.294 ns, skew 0.479 ns; adc_clk 1.457 ns, skew 0.131 ns

The func round read setup at -0.25 ns in its own view after its repair (the
nets routed round the memory are timed on their global routes there); the
final extraction reads +0.16 ns. In each round detailed routing ended with
no violation, one antenna repair followed (15 diodes in the func round, 7 in
the shift round), and the detailed route after it ended with no violation
again.

Results
-------

On the final extracted database, slow corner unless named (clock figures from
``make rxfe4-lp-own-checks``, slack and power from sign-off):

.. list-table::
   :header-rows: 1

   * - Figure
     - Aim
     - rxfe4-route-1
     - rxfe4-lp-route-2
     - rxfe4-lp-route-3
   * - Setup, func and capture
     - +0.129 ns
     - +0.130 ns
     - +0.114 ns
     - +0.156 ns
   * - Setup, shift
     - 0
     - +3.103 ns
     - +4.014 ns
     - +2.848 ns
   * - Hold, fast corner, every mode
     - +0.080 ns
     - +0.080 ns
     - +0.088 ns
     - +0.093 ns
   * - Core insertion, func / shift
     - 2.6 ns
     - 2.470 / 2.478 ns
     - 2.311 / 2.340 ns
     - 2.294 / 2.328 ns
   * - Core skew, slow / fast, every mode
     - 0.583 ns (limit 0.6)
     - 0.583 / 0.204 ns
     - 0.500 / 0.210 ns
     - 0.479 / 0.196 ns
   * - Adc insertion and skew, func
     - 1.535 / 0.187 ns
     - 1.535 / 0.187 ns
     - 1.456 / 0.132 ns
     - 1.457 / 0.131 ns
   * - Adc insertion and skew, shift
     - 2.267 / 0.187 ns
     - 2.267 / 0.187 ns
     - 2.161 / 0.132 ns
     - 2.166 / 0.131 ns
   * - Clock slew at register pins, typical (sign-off)
     - 150 ps
     - met
     - 134.9 ps
     - 134.0 ps
   * - Slew, capacitance, fanout (sign-off)
     - 0 misses
     - 0
     - 4 pins over
     - 0 (worst data pin 0.420 of 0.595 ns)
   * - Routing shorts, LVS (sign-off)
     - 0, clean
     - 0, clean
     - 1 short
     - 0, clean
   * - Power, workload, typical (sign-off)
     - 94.4 mW
     - 99.354 mW
     - 93.637 mW
     - 93.705 mW

The shift setup figure of this run was first written here as +4.169 ns, which
is not sign-off's worst shift path. ``signoff run signoff/rxfe4_lp.toml --only
slack`` on the same database (final DEF 035f24fd), run while ECO 2 was made,
reads +2.848 ns in shift at the slow corner, from ``rst_adc_n`` to an adc
register, and +0.156 ns in func.

Sign-off of the final database (``signoff run signoff/rxfe4_lp.toml -j 6
--record``, 39 minutes on six jobs):

.. code-block:: text

   PASS  electrical   28 of 28; slew/func/slow: 0 pins over, worst gen_cluster[0].u_cluster.u_hist.u_ram/B_ADDR[1] 0.4198 ns (at most 0.5952)
   PASS  slack        57 of 57; setup/func/slow 0.15633 ns (gen_cluster[1].u_cluster.window[1] to .product1[24]),
                      hold/func/fast 0.093148 ns (u_lms_tracker.sample1[7] to .sample1[9])
   PASS  clocks       27 of 27; slew/func/typ 133.95 ps (at most 150), 0 of 4466 pins over
   PASS  routing 6 of 6 (0 shorts, 0 violations), lvs 12 of 12 (217266 instances, 56177 nets, 206 ports), drc 3 of 3 (862 rules)
   PASS  ir 2 of 2 (VDD 0.107%, VSS 0.078%), power 6 of 6 (93.7 mW, test=workload, func, typ)
   PASS  lock, design, size, structure, placement, crossings, bench, equiv, grid, antenna, parasitics, corners,
         coverage, macros, constrained, exceptions, sdc, rtl, gatesim, mutants, goals 7 of 7
   figures: power_mw=93.705 setup_slack_ns=0.15633 hold_slack_ns=0.093133 cell_area_um2=7.8158e+05 wire_length_um=2.8843e+06
   SIGNOFF PASS rxfe4-lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup meets its aim, now on a path inside cluster 1's multiplier; hold meets
its aim on a path in the LMS tracker, and the rank memory's data pins are no
longer the worst. The mutant check passes with the two survivors that
``rxfe4`` has too (``u_scan_out.shift`` inverted at one gate, and the
search's clock gate enable stuck at 1). Nothing is pending.

Own checks
----------

``make rxfe4-lp-own-checks`` on this database passed every check: scan shift
through every chain, OCC simulation on RTL (190 captures) and at gate level
at slow and fast (754 captures each, narrowest phase 49.8% and 49.9%), the
four-state reset run on RTL and on the final netlist, the TopMetal2 check, the
floorplan check, and the clock tree check in every mode:

.. code-block:: text

   func   core slow 3417 sinks 1.815 to 2.294 ns, skew 0.479  (latest u_reg_file.rdata[5])
          core fast           0.783 to 0.979 ns, skew 0.196
          adc  slow  957 sinks 1.326 to 1.457 ns, skew 0.131
          adc  fast           0.549 to 0.593 ns, skew 0.044
   shift  core slow           1.849 to 2.328 ns, skew 0.479
          adc  slow           2.035 to 2.166 ns, skew 0.131
   capture as func

Power
-----

From ``make rxfe4-power-breakdown`` on the sign-off run (mW):

.. list-table::
   :header-rows: 1

   * - Group
     - rxfe4-route-1
     - rxfe4-lp-route-2
     - rxfe4-lp-route-3
   * - clock network
     - 12.371
     - 7.363
     - 7.397
   * - sequential
     - 23.162
     - 22.344
     - 22.353
   * - combinational
     - 17.884
     - 17.995
     - 18.019
   * - macros
     - 45.936
     - 45.936
     - 45.936
   * - total
     - 99.354
     - 93.637
     - 93.705

The 0.068 mW over route 2 are the detour buffers, the memory hold delay cells
and the hold buffers of the rounds (combinational +0.024 mW), and the clock
network (+0.034 mW). The clock tree's leaves are 599 ``sg13g2_buf_2``, 51
``sg13g2_buf_4``, 46 ``sg13g2_buf_8`` and one ``sg13g2_buf_16`` (3.91 mW), its
upper levels 3.41 mW. By unit the clusters draw 17.12, 15.32, 16.98 and
15.43 mW, ``u_hb_decim`` 9.66 mW, ``u_search`` 6.96 mW, ``u_cdc_fifo``
2.89 mW, ``u_rx_window`` 2.64 mW, ``u_lms_tracker`` 2.07 mW and
``u_rank_engine`` 0.20 mW; release 2.0 drew 17.64, 16.12, 17.66, 15.88,
10.43, 6.78, 3.55, 2.95, 2.25 and 0.89 mW (run record rxfe4-lp breakdown).

Views
-----

``make rxfe4-lp-views rxfe4-lp-check-views-bad`` passed, each check with its
bad inputs. The abstract has no difference from release 2.0's (six antenna
notes: ``clk_cfg``'s entries in another order, and the diffusion area of
``scan_in[1]`` to ``scan_in[5]``, whose input cells changed: 6.0462 um2 on
the first three, none on the last two, 2.0154 um2 each in release 2.0). The Liberty
views have no structural difference; 1,382 arcs moved by more than 0.10 ns,
at most 1.149 ns (setup of ``cfg_wdata[18]`` against ``scan_clk``, shift,
slow). The latest clock tree paths at the slow corner are earlier than
release 2.0's: ``clk_core`` 2.263 to 2.102 ns, ``scan_clk`` 2.290 to
2.158 ns, ``adc_clk`` 1.440 to 1.362 ns, ``clk_cfg`` 0.872 to 0.847 ns (rising
edge). The integration notes give the details.

Released flows
--------------

The changes to ``flow/rxfe4/eco.tcl`` act only where a variant sets
``eco_detour_slew`` or ``eco_shift_sram_hold``. ``rxfe4``'s flow was run again
in the development checkout with commit eb64e30 (from the route stage, whose
shared script had changed in commit f6bcd2e) and wrote release 2.0's final DEF
(md5 f5c92a18); with commit 17f2aac its two ECO rounds ran again and wrote
the same shift round database, so its final stage did not run again. Releases
1.0 and 1.1 use none of the changed scripts.

Clean checkout
--------------

One ``make signoff`` from a clean checkout of commit 876159d took 98 minutes
on 15 cores. It rebuilt ``rxfe4-lp``'s final DEF byte for byte as above (md5
035f24fd) and the final DEFs of releases 1.0, 1.1 and 2.0 as signed off, and
ended in SIGNOFF PASS for ``rxfe`` (30 passed), ``rxfe-eco1`` (31 passed),
``rxfe4`` (30 passed) and ``rxfe4-lp`` (30 passed, its recorded figures
matched), with the own checks of the ECO, ``rxfe4`` and ``rxfe4-lp``
databases, every level's views and view checks, the comparison of the
variant's views with release 2.0's and the release DEF checksums passing.

Not run here
------------

The stricter copy of the kit's antenna deck was not run on this GDS.
