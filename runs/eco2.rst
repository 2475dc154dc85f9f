ECO 2: STATUS at the end of a sweep (release 2.2)
=================================================

ECO 2 mends the read of ``SWEEP_BUSY`` on the final database of each shipped
level: release 1.1 of ``rxfe`` (``build/eco1``), ``rxfe4`` (release 2.0) and
``rxfe4-lp`` (release 2.1). The level databases came from ``make final
eco-final``, ``make rxfe4-final`` and ``make rxfe4-lp-final`` in a fresh
build folder, and their final DEFs matched the release checksums (1d34be9f, 519f9694, f5c92a18, 035f24fd). ``make LEVEL-eco2-final``
at commit f1d24bd then patched and routed each of them, eight threads.

.. image:: eco2_rxfe4_lp.png

*rxfe4-lp-eco2, flow of commit f1d24bd: the cells that the ECO added (five
copied gates, an inverter, a repair buffer and antenna diodes) are marked. The pictures of the other two levels are eco2_rxfe.png and
eco2_rxfe4.png.*

The fault
---------

The search lowers its busy level at the edge that leaves ``DRAIN`` and
registers its done pulse at the same edge, and the register file sets the
sticky ``SWEEP_DONE`` from the pulse one edge later. A ``STATUS`` read carried
out at that later edge returned 0x110 (``FIFO_STARTED``, ``SYM_ERROR``): busy
and done both low, as after ``STOP``. The RTL change reads ``SWEEP_BUSY`` as
``sweep_busy | sweep_done``. On each level's RTL with only the bench change,
the search run failed at exactly that edge (``make LEVEL-eco2-bench-unmended``):

.. code-block:: text

   ERROR 920291087 ns: sweep end, first read 21 edges after the last error: STATUS 00000110, SWEEP_BUSY and SWEEP_DONE both low for a sweep that was not stopped
   ERROR 1132871072 ns: full list, read at the edge that sets SWEEP_DONE: STATUS 00000110, SWEEP_BUSY and SWEEP_DONE both low for a sweep that was not stopped
   the search run fails without the mend as it should

Patch
-----

The first attempt patched the cone of the new synthesis, as ECO 1 does. The
proof found one changed pin on every level, the D pin of
``u_reg_file.rdata[9]``, but its cone in the new synthesis holds 102 to 107
cells, and on release 1.1 the patch copied 16 gates and 5 inverters, swept 14
release gates and touched 91 nets. Twelve of those had wiring on Metal5, five
of them deleted, one (``_069171_``) with no pin left on any net, so its held
shapes could not be kept.

The gate-level change is now written into the level's own synthesized
netlist (``scripts/eco2_netlist.py``). The D input of read data bit 9 takes
one more term: the first cycle of a request (``u_req_sync.q`` high,
``ack`` and ``rank_rd_req`` low) to address 0x02 while ``sweep_done`` is high
and ``rank_rd_ack`` is low. It takes two ``nor4``, a ``nor2``, an ``and4``,
an ``and3`` and an ``or2``. A first version without the served request
differed from the new synthesis at that pin, because the register holds its
value at the edges that load nothing. The final netlist is proved equal to the
new synthesis at every register pin on each level before the ECO uses it.

.. list-table::
   :header-rows: 1

   * - Figure
     - rxfe-eco2
     - rxfe4-eco2
     - rxfe4-lp-eco2
   * - Compare points, written netlist against new synthesis
     - 13,294 equal
     - 15,671 equal
     - 15,719 equal
   * - Cone of the changed pin / release nets reused
     - 89 cells / 11
     - 107 cells / 11
     - 119 cells / 11
   * - Gates copied, inverters for complements, gates swept
     - 5, 2, 0
     - 5, 2, 0
     - 5, 1, 0
   * - Repair buffers, antenna diodes
     - 2, 11
     - 1, 1
     - 1, 8
   * - Touched nets (new, gained a load, lost one)
     - 20 (9, 11, 1)
     - 19 (8, 11, 1)
     - 18 (7, 11, 1)
   * - Touched nets with held wiring, kept
     - 0
     - 3 (``core_addr[1]``, ``core_addr[2]``, ``sweep_done``)
     - 2 (``core_addr[0]``, ``core_addr[2]``)
   * - New cells placed within
     - x 1315 to 1550, y 873 to 1066 um
     - x 1664 to 1794, y 892 to 1153 um
     - x 1668 to 1892, y 877 to 1161 um

The patch repair ran in func and capture with buffers and delay cells only:
worst setup +0.17 ns after repair on release 1.1, +0.18 ns on ``rxfe4`` and
+0.16 ns on ``rxfe4-lp``, estimated from placement for the touched nets.

Route
-----

Three faults of the release 1.1 scripts showed on the new levels, and each
fix leaves release 1.1's final DEF as it was (519f9694, rebuilt with the
changed scripts):

- The release 1.1 database is read back from DEF and has no supply
  connection rules, so the new cells and fillers of ``rxfe-eco2`` were on no
  rail: sign-off's grid check failed with 128 supply pins off their nets, and
  its drop analysis could not run. The patch now sets the grid's rules again
  when a database has none (``supply connection rules set again``).
- On ``rxfe4`` the kept wiring of ``core_addr[1]`` and ``sweep_done`` was
  joined to the new pins at a Metal4 terminal, and the global router gave it a
  guide on Metal5 (``[ERROR DRT-0155] Guide in net core_addr\[1\] uses layer
  Metal5 (10) that is outside the allowed routing range``). ECO 2 joins on
  Metal2 or Metal3 (``--terminal-layers``).
- Reconnecting a pin detached from a kept net after that net's temporary port
  was destroyed stopped OpenROAD (``[CRITICAL ORD-2008] unknown master term
  type``) on ``rxfe4`` and ``rxfe4-lp``. The pins now go back first.

.. code-block:: text

   rxfe4-lp-eco2
   nets keeping release wiring: 2, of them joined to new pins: 2
   ECO time detailed_route: 35.2 s
   router violations: 0
   splice_def: 18 nets replaced in build/eco2/rxfe4_lp/route.def

Results
-------

``signoff run signoff/LEVEL_eco2.toml --record`` on each final database gave
SIGNOFF PASS, 30 checks passed each (rebuilt, levels and faults not
applicable, record written). ``make LEVEL-eco2-own-checks`` passed on each:
scan shift through all eight chains, OCC at RTL and at slow and fast gate
level, four-state reset, TopMetal2, clock tree in every mode, the floorplan
check, the patched netlist proved equal to the new synthesis (``check-patch``,
scan pins left out), the frozen list, the wiring comparison (only the touched
nets differ) and the bench failing without the mend. ``make eco2-checks-bad``
showed the proof failing on the term built with an OR in place of the AND
that takes the served request, and the keep list refusing an unknown net.

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 271 s
   PASS  gatesim      24 of 24 items passed, 1025 s
   PASS  mutants      2 of 2 items passed, 1877 s
   PASS  drc          3 of 3 items passed, 2457 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS rxfe4-lp-eco2: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - rxfe-eco2
     - rxfe4-eco2
     - rxfe4-lp-eco2
   * - Frozen: cells added, removed, resized, moved
     - 9, 0, 0, 0
     - 8, 0, 0, 0
     - 7, 0, 0, 0
   * - Frozen: nets rerouted (goal)
     - 20 (20)
     - 19 (19)
     - 18 (18)
   * - Setup, func and capture, slow (level's release)
     - +0.090 ns (+0.090)
     - +0.130 ns (+0.130)
     - +0.152 ns (+0.156)
   * - Setup, shift, slow
     - +3.233 ns
     - +3.103 ns
     - +2.848 ns
   * - Hold, fast (level's release)
     - +0.077 ns (+0.076)
     - +0.080 ns (+0.080)
     - +0.093 ns (+0.093)
   * - Core insertion func / shift, skew, slow
     - 2.565 / 2.579, 0.547 ns
     - 2.470 / 2.478, 0.583 ns
     - 2.294 / 2.328, 0.479 ns
   * - Standard-cell area
     - 670,357 um2
     - 794,918 um2
     - 781,693 um2
   * - Power, workload, typical
     - 80.82 mW
     - 99.36 mW
     - 93.71 mW
   * - IR drop, VDD
     - 0.091%
     - 0.090%
     - 0.107%
   * - Bench runs together (Verilator)
     - 7.9 s
     - 8.6 s
     - 10.4 s

The clock figures are those of each level's release to the picosecond.
``rxfe4-lp-eco2``'s worst func path is its level's (cluster 1,
``window[1]`` to ``product1[24]``), 4.7 ps worse. The patch touches none of
its cells or nets, and the cause of the difference was not traced. Its shift
figure is its level's too: ``signoff run signoff/rxfe4_lp.toml --only slack``
on the ``rxfe4-lp`` database read +2.848 ns in shift, from ``rst_adc_n`` to an
adc register, where the release 2.1 record had written +4.169 ns (corrected
there).

Clean checkout
--------------

``make signoff`` in a fresh clone of commit f1d24bd with an empty build
folder rebuilt all seven configurations to GDS. Every final DEF matched
``signoff/release_defs.md5``, the ECO 2 ones included, so the ECO repeats
exactly from committed files. The target then started the sign-offs of the
four earlier levels and of the ECO 2 levels side by side, up to seven at
once, and the kernel's out-of-memory killer stopped three of them:

.. code-block:: text

   Out of memory: Killed process 15780 (python3) total-vm:11353468kB, anon-rss:6228860kB
   rxfe4-eco2: FAILED in 1421 s
   rxfe-eco1: FAILED in 1965 s
   rxfe4-lp-eco2: FAILED in 831 s

The run was stopped there. In the same checkout the sign-offs of
``rxfe4-eco2`` and ``rxfe4-lp-eco2`` were run again on five jobs each, beside
``rxfe-eco2``'s from the target, which survived. All three gave SIGNOFF PASS, 31 passed each, the record of the figures
above included. The own checks of
the three ECO 2 databases, ``eco2-checks-bad`` and ``check-release-defs``
passed there. The four earlier levels were not signed off again; their DEFs
are those that release 2.1's clean run signed off. The views of release 1.1
and of the three ECO 2 levels were written there with their checks (four
placements, SDC on netlist and SPEF, TopMetal2, SRAMs in the GDS), and each ECO
2 level's abstract matched its level's with no difference; the Liberty views
differ in no structure and in no arc by more than 0.050 ns. The comparison
target of that commit looked for ``rxfe``'s Liberty views under ``rxfe4``'s
names and failed on release 1.1; the comparison was run by hand with
``--design rxfe`` and the target now passes the top (commit 6233292).
The release's own sign-off
run is in the run record Release 2.2 sign-off.

What is not done
----------------

- The touched nets are routed on Metal2 to Metal4 only, like release 1.1's,
  and the kept wiring is joined with a new wire of up to 167 um
  (``sweep_done`` on ``rxfe4``).
- The patch repair does not read the shift constraints, as in release 1.1;
  shift hold on the routed patch is judged by sign-off only.
- The gate-level change is written by a script for this one term, and its
  equivalence rests on the proof against the new synthesis, not on the
  script.
