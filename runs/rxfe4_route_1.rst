rxfe4 route 1: first full pass
==============================

The first pass of ``rxfe4`` to GDS: the placed database of run rxfe4-place,
then the clock tree, routing, antenna repair, the ECO rounds of func and shift
and the final views, with the flow of commit b0c69d1 (RTL of commit 39827ac),
eight threads, in ``build/rxfe4/flow``. ``make rxfe4-final`` takes the chain
from ``place.odb`` to ``final.gds`` in 26 minutes.

.. image:: rxfe4_route_1.png

*rxfe4-route-1, final database, RTL of commit 39827ac and flow of commit
b0c69d1.*

Clock tree
----------

The tree is built by the ``rxfe`` method from the OCC under the north-centre
pins (specification, Four-cluster derivative rxfe4, Clocks): 58 placed trunk
buffers, one trunk stage to the band's centre, eight centre drivers, twelve
region taps, leaves by clock tree synthesis and 30 balance buffers.
``cts_shift`` added seven balance buffers on the register port's line and none
on the adc line. Insertion and skew from ``scripts/check_clock_tree.tcl``
(``make rxfe4-own-checks``), in ns:

.. list-table::
   :header-rows: 1

   * - Stage, wires
     - Domain
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - cts_shift, estimated
     - core
     - 2.447 / 0.321
     - 1.260 / 0.232
     - 2.452 / 0.321
     - 1.274 / 0.232
   * - cts_shift, estimated
     - adc
     - 1.545 / 0.167
     - 0.699 / 0.073
     - 2.497 / 0.167
     - 1.279 / 0.073
   * - final, extracted
     - core
     - 2.470 / 0.583
     - 1.020 / 0.204
     - 2.478 / 0.583
     - 1.027 / 0.204
   * - final, extracted
     - adc
     - 1.535 / 0.187
     - 0.630 / 0.071
     - 2.267 / 0.187
     - 0.949 / 0.071

Capture equals func in every figure. The adc domain's shift insertion on its
longer ``scan_clk`` line (Design review, D3) is 2.267 ns at the slow corner
and 0.949 ns at the fast one. Core skew grew from 0.321 ns to 0.583 ns with
the routed wires: the cluster 0 history's clock arrives at 1.887 ns and the
latest product register of cluster 1 at 2.470 ns. A buffer on that SRAM clock
would put it after its read registers, so the ECO leaves it.

Cause and fix on the way
------------------------

* ``repair_antennas`` stopped with ODB-0373 on the ``scan_in[1]`` port net,
  which the port buffering marks dont_touch. The TopMetal1 pins drop about
  410 um over the middle macro, so their nets need diodes. The rxfe4 route and
  ECO scripts lift dont_touch for the antenna repair alone, which adds only
  diodes and jumpers, and set it again after.
* The release ECO rule gave an SRAM clock one buffer for each 0.1 ns of lead,
  but a buffer adds 0.15 to 0.18 ns, and in one run four SRAM clocks ended up
  to 0.098 ns after their read registers. The SRAM clock pins now move to the
  leaf buffer one level above their earliest read register when the tree is
  built, and the ECO adds a buffer only while the pin stays ahead.
* The func ECO round first saved its database under a wrong name, so shift
  and final ran on the older one. Fixed in the script, and the chain was run
  again from the tree.

Timing and routing
------------------

Setup at slow, hold at fast, from the flow's own extraction (TNS 0 unless
given):

.. list-table::
   :header-rows: 1

   * - Stage
     - func setup / hold (ns)
     - shift setup / hold (ns)
     - Overflow
     - DRC
   * - cts_shift, estimated
     - +0.100 / +0.100
     - +2.507 / +0.092
     - -
     - -
   * - route, global route
     - -0.94 (TNS -68.9) / +0.01
     - -
     - 0
     - -
   * - droute, extracted
     - +0.124 / +0.030
     - +3.102 / -0.018 (TNS -0.02)
     - 0
     - 0 (8 antenna nets)
   * - after the func ECO
     - +0.076 / +0.075
     - +3.064 / -0.018
     - 0
     - 0
   * - final
     - +0.130 / +0.080
     - +3.103 / +0.080
     - 0
     - 0

The -0.94 ns at global route is the same pessimism as ``rxfe``'s -1.06 ns, so
detailed routing went ahead. Global route used 42.5% of Metal2 and 43.7% of
Metal3 with no overflow, and placed 42 diodes. Detailed routing converged in
16 iterations to 0 violations.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Metal2          226011         95949           42.45%             0 /  0 /  0
   Metal3          395727        172942           43.70%             0 /  0 /  0
   Total          2186926        390537           17.86%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3775190 um
   [INFO DRT-0199]   Number of violations = 0.

An earlier run of the same placement, with an earlier version of the tree,
needed 54 iterations and ended with one Metal5 short to VDD over the rank
memory, where the last violations of both runs sat. The router converges
there, but with less margin than elsewhere.

Sign-off
--------

``signoff run signoff/rxfe4.toml --record`` on the final database:

.. code-block:: text

   PASS  slack        57 of 57 items passed, 136 s
   PASS  clocks       27 of 27 items passed, 238 s
   PASS  routing      6 of 6 items passed, 376 s
   PASS  ir           2 of 2 items passed, 501 s
   PASS  lvs          12 of 12 items passed, 597 s
   PASS  drc          3 of 3 items passed, 2026 s
   SIGNOFF PASS rxfe4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup is +0.130 ns in func and capture and +3.103 ns in shift at the slow
corner, hold +0.080 ns at the fast corner in every mode (+0.222 ns at the slow
one). Static IR drop is 0.09%, port skew 0.277 ns, the worst clock slew
115 ps at typical. The first sign-off run of this pass, on the database
before the fixed func ECO round, failed only ``record``, because
``runs/signoff.csv`` had no ``rxfe4`` rows yet. The project's own checks on the
final database pass (verification notes, Four-cluster derivative rxfe4).
Nothing is pending.

Clean checkout
--------------

One ``make signoff`` from a clean checkout of commit a1b0ca1 took 74 minutes on
15 cores. It rebuilt ``rxfe4``'s final DEF byte for byte as above (md5
f5c92a18) and both release DEFs as signed off, and ended in SIGNOFF PASS for
``rxfe`` (30 passed), ``rxfe-eco1`` (31 passed) and ``rxfe4`` (30 passed, its
record within 2% of the figures above), with ``eco-own-checks``,
``rxfe4-own-checks``, the view checks and the release DEF checksums passing.

Not run here
------------

The hand-off views of ``rxfe4`` (LEF, Liberty, SDC) and the stricter antenna
deck were not run. They come with the release of ``rxfe4``.

Both were run on this database later, when it became release 2.0: the views
pass their checks with the copies in R0 and MX, and the stricter deck found no
item (integration notes, Four-cluster derivative rxfe4).
