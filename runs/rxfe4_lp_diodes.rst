rxfe4-lp memory input diodes
============================

The stricter copy of the kit's antenna deck (``make rxfe4-antenna-strict``,
which counts a driver or diode only from the metal that joins it) had not been
run on ``rxfe4-lp``. Run on the GDS of ``rxfe4-lp`` and ``rxfe4-lp-eco2`` as
built from a clean checkout of commit f9a992d, it reads one gate over the
rule on both, an address pin of the extension head memory:

.. code-block:: text

   u_rx_window.u_head.u_ram/A_ADDR[5] (net net17884): 225 on Metal3, against 200

We rebuilt release 2.1's layout (the old shift round on this run's func round
database gave final DEF md5 035f24fd, the signed-off one) and ran the deck
on its GDS with the project's report parser:

.. code-block:: text

   antenna.lyrdb: top cell rxfe4, 31 rules, 20 items
   worst ratio 223.8 (Ant.b_Metal3, limit 200) at gate (2111.17,183.26;2111.17,183.82;2111.3,183.82;2111.3,183.26)
   ERROR Ant.b_Metal3 ratio 223.8 over 220 (limit 200) at gate (2111.17,181.235;2111.17,182.22;2111.3,182.22;2111.3,181.235)
   ANTENNA STRICT FAIL

The two gates lie inside the extension head memory (placed at 1766.96,
11.34 um, flipped), within 3 um in x of its ``A_ADDR[5]`` pin, and read 223.8
on Metal3 and on every layer above. The deck was not run here on release 2.2's
``rxfe4-lp-eco2`` GDS, whose ECO did not touch that net.
``check_antennas`` in the flow and in sign-off found no violation on either
database, because it does not count the metal inside the macro. The
memory's LEF gives that pin 13.27 um2 of Metal2 on 0.20085 um2 of gate
(``ANTENNAMAXAREACAR`` 66.97), a third of the limit before any route reaches
it.

Two runs are recorded here, both with eight threads in ``build/rxfe4_lp/flow``
and ``build/eco2/rxfe4_lp``: rxfe4-lp-route-4, the variant's flow with the change,
which acts in the shift round (the func round's database is the same file as
route 3's, md5 f088839c), and rxfe4-lp-eco2-2, ECO 2 made again on its final
database.

.. image:: rxfe4_lp_diodes.png

*rxfe4-lp-route-4, final database, flow of commit 4abf66d. The 349 memory
input diodes are marked.*

Memory input diodes
-------------------

The shift round routes every wire for the last time, so after its repairs it
now puts an ``sg13g2_antennanp`` beside every SRAM input pin that logic
drives (``eco_sram_diodes``, ``flow/rxfe4_lp/sram_diodes.tcl``). Of the 2,170
SRAM input pins, 1,821 are tied, each by its own tie cell 10 to 30 um away
(placement database), and keep that cell as their diffusion. The other 349
get a diode, which legalization puts 10 to 46 um from the pin (159 within
15 um), outside the macro's halo. A diode adds 1.1 fF to the net.

.. code-block:: text

   SRAM hold delay cells: 23
   SRAM input diodes: 349 (inputs tied or with a diode beside them: 1821)
   eco_shift 11 min  in: shift setup +2.81, hold +0.01; 398 cells added, resized or moved, 24 hold buffers; DRC 0, antenna nets 0
   final      1 min  setup +0.18, hold +0.10 (extracted); clk_core 2.303 ns, skew 0.478 ns; adc_clk 1.458 ns, skew 0.132 ns

The shift round's full reroute ended with no violation, and its one antenna
repair added 4 diodes (route 3: 7).

ECO 2 on the new database
-------------------------

ECO 2's patch (the same six gates on read data bit 9) was made again on the
new final database, and its first three attempts failed:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Patch rule
     - Result
   * - 1
     - release 2.2's: a diode at each load more than 150 um from its driver
       (8 diodes)
     - touched-net route: ``eco2_status_read/B`` (an ``and4_1``) at 226
       against 200 on Metal3 (``check_antennas``), the make stopped
   * - 2
     - a diode at every load of a new or gained net (49 diodes)
     - sign-off electrical failed: ``eco2_status_read/B`` at 2.718 ns of slew
       against 2.507 ns in every mode, slow corner
   * - 3
     - as 2, and the new drivers of nets round a macro grown
     - sign-off electrical failed: ``u_cfg_if.core_addr[0]/Q`` at 314.8 fF
       against 300 fF, a gained address net loaded by the diodes
   * - rxfe4-lp-eco2-2
     - a new driver whose net goes round a macro grows to drive 4, or 2, and
       each load across a macro from its driver gets a diode, besides the
       150 um rule (``eco_patch_round_macros``)
     - signed off, below

The cause is the rank memory. The patch puts each new cell at the mean of
the pins it joins, and the ``nor4`` that decodes the low address bits took a
row north of the memory while the ``and4`` that it drives took one south of
it. Only TopMetal1 crosses the memory, and ECO 2 routes on Metal2 to Metal4,
so the net went round the memory's west end:

.. code-block:: text

   eco2_status_address_low_clear ( eco2_status_address_low Y ) ( eco2_status_read B )
     Metal3 west 206 um, Metal4 south 105 um, Metal3 east 206 um: about 620 um for pins 117 um apart

The patch's repair times the net by its Steiner estimate, 117 um, and kept
the ``nor4_1``. A diode at every load fixed the antenna ratio but added load
and wire to the long gained address nets. The rule now acts on the nets that
must go round a macro alone, in ``rxfe4-lp``'s settings, so that the other
levels' patches are unchanged:

.. code-block:: text

   eco2_status_read: sg13g2_and4_1 to sg13g2_and4_2, its net goes round a macro
   eco2_status_address_low: sg13g2_nor4_1 to sg13g2_nor4_2, its net goes round a macro
   antenna diodes added: 8
   router violations: 0
   [INFO ANT-0002] Found 0 net violations.

Results
-------

Slow corner unless named. Sign-off with ``-j 6 --record``; clock figures of
rxfe4-lp-route-3 from its own checks, of rxfe4-lp-route-4 from the flow's
final stage (func).

.. list-table::
   :header-rows: 1

   * - Figure
     - rxfe4-lp-route-3 (2.1)
     - rxfe4-lp-route-4
     - rxfe4-lp-eco2 (2.2)
     - rxfe4-lp-eco2-2
   * - Stricter antenna deck, worst ratio (limit 200, stands to 220)
     - 223.8 on Metal3 (225 in the f9a992d measurement)
     - 201.8, stands
     - 225 on Metal3 (f9a992d measurement, not run here)
     - 201.8, stands
   * - Setup, func and capture
     - +0.156 ns
     - +0.180 ns
     - +0.152 ns
     - +0.180 ns
   * - Setup, shift
     - +2.848 ns
     - +2.869 ns
     - +2.848 ns
     - +2.869 ns
   * - Hold, fast corner, every mode
     - +0.093 ns
     - +0.099 ns
     - +0.093 ns
     - +0.099 ns
   * - Core insertion and skew, func
     - 2.294 / 0.479 ns
     - 2.303 / 0.478 ns
     - 2.294 / 0.479 ns
     - as rxfe4-lp-route-4 (clock tree frozen)
   * - Clock slew at register pins, typical
     - 134.0 ps
     - 137.4 ps
     - 134.0 ps
     - 137.4 ps
   * - Power, workload, typical (goal 94.4 mW)
     - 93.705 mW
     - 93.728 mW
     - 93.706 mW
     - 93.729 mW
   * - Static drop, VDD
     - 0.107%
     - 0.107%
     - 0.107%
     - 0.107%
   * - Cell area
     - 781,582 um2
     - 783,465 um2
     - 781,693 um2
     - 783,589 um2
   * - Final DEF md5
     - 035f24fd
     - 0ffd6a1b
     - 37a5a5c0
     - 4864b6db

Sign-off of rxfe4-lp-route-4 (38 minutes on six jobs):

.. code-block:: text

   PASS  electrical 28 of 28, slack 57 of 57, clocks 27 of 27, routing 6 of 6, lvs 12 of 12, drc 3 of 3
   PASS  antenna 1 of 1, ir 2 of 2, power 6 of 6, goals 7 of 7, mutants 2 of 2, gatesim 24 of 24
   figures: power_mw=93.728 setup_slack_ns=0.18027 hold_slack_ns=0.099201 cell_area_um2=7.8347e+05 wire_length_um=2.8843e+06
   SIGNOFF PASS rxfe4-lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off of rxfe4-lp-eco2-2 (58 minutes on six jobs, beside the clean run below):

.. code-block:: text

      PASS  electrical 28 of 28, slack 57 of 57, frozen 10 of 10, clocks 27 of 27, ir 2 of 2, rtl 7 of 7, drc 3 of 3
   figures: power_mw=93.729 setup_slack_ns=0.18027 hold_slack_ns=0.099201 cell_area_um2=7.8359e+05 wire_length_um=2.8868e+06
   SIGNOFF PASS rxfe4-lp-eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The stricter deck on both new GDS files (758 and 979 s on four threads,
beside other runs):

.. code-block:: text

   build/rxfe4_lp/antenna/rxfe4.lyrdb: top cell rxfe4, 31 rules, 10 items
   worst ratio 201.8 (Ant.b_Metal3, limit 200) at gate (13.705,945.72;13.705,946.72;13.835,946.72;13.835,945.72)
   ANTENNA STRICT PASS

The ten items are two gates of the scan flip-flop
``u_afe_capture.samples[45]`` beside the west edge, at 201.8 on Metal3 and on
every layer above, which the deck's rule lets stand up to 220. The same two
gates read the same on both new GDS files and on the rebuilt release 2.1
GDS.

Not run
-------

The stricter deck was not run on the GDS of ``rxfe``, ``rxfe-eco1``,
``rxfe-eco2``, ``rxfe4`` or ``rxfe4-eco2`` in this work (``rxfe4``'s was run
for release 2.0 and found no item). ``make signoff`` runs it on
``rxfe4-lp`` and ``rxfe4-lp-eco2`` only.

Release 2.3 sign-off
--------------------

One ``make signoff`` in a clean checkout of commit 4abf66d, started at
16:00 with its own build folder, while the development sign-off of
rxfe4-lp-eco2-2, CI and the rebuild of release 2.1's layout above ran beside
it. It rebuilt every level to GDS, and every final DEF matches
``signoff/release_defs.md5`` (``md5sum --check``, run on the clean build
before the target's own check):

.. code-block:: text

   build/flow/final.def: OK          build/eco2/rxfe/final.def: OK
   build/eco1/final.def: OK          build/eco2/rxfe4/final.def: OK
   build/rxfe4/flow/final.def: OK    build/eco2/rxfe4_lp/final.def: OK
   build/rxfe4_lp/flow/final.def: OK

Parts in the order they ended:

.. code-block:: text

   rxfe4-flow: passed in 3437 s
   release-flow: passed in 3726 s
   rxfe4-lp-flow: passed in 3811 s
   rxfe4-views: passed in 829 s
   rxfe4-eco2-flow: passed in 857 s
   rxfe-eco2-flow: passed in 696 s
   rxfe4-lp-views: passed in 728 s
   rxfe4-lp-eco2-flow: passed in 742 s
   rxfe4-lp-antenna: passed in 1075 s
   rxfe-eco1: passed in 2550 s,
      SIGNOFF PASS rxfe-eco1: 31 passed; not applicable: rebuilt, levels, faults
   rxfe4: passed in 2974 s,
      SIGNOFF PASS rxfe4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   rxfe4-own-checks: passed in 349 s
   rxfe: passed in 4732 s,
      SIGNOFF PASS rxfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   eco-own-checks: passed in 284 s
   rxfe4-eco2: passed in 2598 s,
      SIGNOFF PASS rxfe4-eco2: 31 passed; not applicable: rebuilt, levels, faults
   views: passed in 281 s
   rxfe4-eco2-own-checks: passed in 494 s
   rxfe4-eco2-views: passed in 428 s
   rxfe-eco2: passed in 2397 s,
      SIGNOFF PASS rxfe-eco2: 31 passed; not applicable: rebuilt, levels, faults
   rxfe-eco2-own-checks: passed in 351 s
   rxfe-eco2-views: passed in 297 s
   rxfe4-lp: passed in 7928 s,
      SIGNOFF PASS rxfe4-lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   rxfe4-lp-own-checks: passed in 312 s
   rxfe4-lp-eco2-antenna: passed in 4 s
   rxfe4-lp-eco2: FAILED in 2631 s,
      SIGNOFF FAIL rxfe4-lp-eco2 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   rxfe4-lp-eco2-own-checks: passed in 349 s
   rxfe4-lp-eco2-views: passed in 55 s
   rxfe4-lp-compare: passed in 6 s
   eco2-compare: passed in 5 s
   release-defs: passed in 4 s

The target ended after 246 minutes with 29 of its 30 parts passed and
``make: *** [Makefile:182: signoff] Error 1``. The ``rxfe4-lp-eco2-antenna``
part found its report up to date, since the deck had been run by hand on the
same GDS in the clean build (1,079 s, ``ANTENNA STRICT PASS``,
worst 201.8).

The sign-off of ``rxfe4-lp-eco2`` in the clean build, run by hand with the
same command in the second slot once ``rxfe4-lp``'s had started (so that
two sign-offs ran at a time), failed one check:

.. code-block:: text

   FAIL  record       19 of 20 items passed, 0 s
           fail excepted_endpoints: 16804, recorded as 16812 (within 0.02)
   SIGNOFF FAIL rxfe4-lp-eco2 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Commit 4abf66d's ``runs/signoff.csv`` held release 2.2's figures of
``rxfe4-lp-eco2``, because the development run's ``--record`` had not ended
when the clean run started. Those rows were committed in 6d4f04a. The
target's own sign-off of ``rxfe4-lp-eco2`` reads the same file and was still
running at landing, as were the level's own checks, views and the view
comparisons that follow it. The same own checks, views, comparison and
stricter deck had passed when run by hand in the clean build
(``make rxfe4-lp-eco2-own-checks``, ``-views``, ``-compare``: scan shift,
OCC at slow and fast with 754 captures each, four-state runs, TopMetal2,
clock tree in every mode, floorplan, patch proof, frozen list, wiring, the
bench without the mend; abstract without a difference, Liberty with no
structural difference and at most 0.041 ns). Release 2.3 is therefore not
signed off until a clean run of a commit that holds the new rows passes.
