Release 2.2 sign-off
====================

Release 2.2 is signed off by one ``make signoff`` from a clean checkout: every
level rebuilt to GDS, the ``signoff`` command on each of the seven
configurations, and the project's own checks, views and view comparisons.
We ran it twice, each time in a fresh clone with an empty build folder.

First run, commit 9b94636
-------------------------

The three lanes rebuilt every level and every ECO 2 level, and the views of
``rxfe4`` and ``rxfe4-lp`` passed. The four level sign-offs (``rxfe``, ``rxfe-eco1``, ``rxfe4``,
``rxfe4-lp``) then started within eight minutes of each other and reached
their layout checks together, and the machine's 47 GB ran out. Read just
after, each sign-off held 4.4 to 5.0 GB in the command and up to 8 GB more in
its four DRC jobs.

.. code-block:: text

   Out of memory: Killed process 18442 (python3) total-vm:9369844kB, anon-rss:5045192kB
   rxfe-eco1: FAILED in 1555 s

``rxfe-eco1`` had passed 24 checks when it was stopped, and its DRC jobs ran
on without it. The run could no longer give a verdict for every level, so it
was stopped there. Release 2.1's run had started the same four sign-offs
together and finished. Why they fitted then was not looked into.

Commit 39f4e3b makes every sign-off of the target hold one of two lock slots
while it runs, with six jobs each. Lanes, parts and logs are unchanged, and a
part's time now includes its wait for a slot.

Second run, commit 39f4e3b
--------------------------

The run took 203 minutes on 15 cores, and every one of its 28 parts passed.
Two sign-offs ran at a time, each in 32 to 38 minutes of its own, and the
machine never held more than 27.7 GB (sampled every 30 s).

.. code-block:: text

   rxfe-eco1: passed in 1929 s, SIGNOFF PASS rxfe-eco1: 31 passed; not applicable: rebuilt, levels, faults
   rxfe4: passed in 2241 s, SIGNOFF PASS rxfe4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   rxfe: passed in 3865 s, SIGNOFF PASS rxfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   rxfe4-eco2: passed in 2284 s, SIGNOFF PASS rxfe4-eco2: 31 passed; not applicable: rebuilt, levels, faults
   rxfe-eco2: passed in 2007 s, SIGNOFF PASS rxfe-eco2: 31 passed; not applicable: rebuilt, levels, faults
   rxfe4-lp: passed in 6370 s, SIGNOFF PASS rxfe4-lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   rxfe4-lp-eco2: passed in 2117 s, SIGNOFF PASS rxfe4-lp-eco2: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Part
     - What it ran
     - Result
   * - ``release-flow``, ``rxfe4-flow``, ``rxfe4-lp-flow``
     - each level from synthesis to GDS, the release 1.1 ECO included
     - passed (41 to 48 min)
   * - ``rxfe-eco2-flow``, ``rxfe4-eco2-flow``, ``rxfe4-lp-eco2-flow``
     - ECO 2 on each level's final database
     - passed (7 to 10 min)
   * - seven sign-offs
     - ``signoff run`` on each configuration
     - SIGNOFF PASS each
   * - ``eco-own-checks``, ``rxfe4-own-checks``, ``rxfe4-lp-own-checks``
     - scan, OCC, four-state reset, TopMetal2, clock tree, floorplan; for the
       release 1.1 ECO also its patch proof and frozen list
     - passed
   * - ``LEVEL-eco2-own-checks``, ``eco2-checks-bad``
     - the same checks on each ECO 2 database, its patch proof, frozen list,
       wiring comparison and bench without the mend, and the bad inputs
     - passed
   * - ``views``, ``rxfe4-views``, ``rxfe4-lp-views``, ``LEVEL-eco2-views``
     - hand-off views with their checks, and the bad inputs of ``rxfe4`` and
       ``rxfe4-lp``
     - passed
   * - ``rxfe4-lp-compare``
     - ``rxfe4-lp``'s views against ``rxfe4``'s, and the bad inputs
     - passed (abstract equal but for six antenna notes, 1,382 Liberty arcs
       over 0.10 ns)
   * - ``eco2-compare``
     - each ECO 2 level's views against its level's
     - passed (abstracts equal, largest Liberty move 0.048, 0.050 and
       0.042 ns)
   * - ``release-defs``
     - every final DEF against ``signoff/release_defs.md5``
     - passed

The figures of every sign-off equal those in ``runs/signoff.csv`` to the six
digits that it keeps: setup +0.127, +0.090, +0.130, +0.156, +0.090, +0.130
and +0.152 ns, hold +0.0776, +0.0765, +0.0800, +0.0931, +0.0765, +0.0800 and
+0.0931 ns (``rxfe``, ``rxfe-eco1``, ``rxfe4``, ``rxfe4-lp`` and the three
ECO 2 levels in that order).

.. image:: eco2_rxfe4_lp.png

*rxfe4-lp-eco2, flow of commit f1d24bd, whose final DEF (md5 37a5a5c0) this
run rebuilt.*

Not run
-------

- The stricter copy of the kit's antenna deck is not part of the target, and
  was not run.
- CI's mutant and coverage runs are not part of the target; each sign-off
  ran its own mutants and coverage.
