LMS step pipeline
=================

The sign-off of route-2 missed setup in func at the slow corner on one
endpoint, a coefficient bit of cluster 1 written by the LMS tracker. The path
starts at the ``mu`` register, shifts the gradient right by ``mu``, clamps the
step, adds it to the selected coefficient in 18 bits, saturates the sum and
broadcasts it to the coefficient registers of every cluster. Launch and capture
clocks reach their flops within 3 ps of each other, so the tree has nothing to
give, and the path is cut in the RTL after the freeze.

Lines from the func setup report at the slow corner (1.08 V, 125 C), route-2:

.. code-block:: text

   Startpoint: u_lms_tracker.mu[0]$_DFF_PN0_
   Endpoint: gen_cluster[1].u_cluster.coef2[1]$_DFFE_PN0P_
                       0.0679    0.0070    2.0865 ^ u_lms_tracker.mu[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        3   21.5492    0.1606    0.4293    2.5158 ^ u_lms_tracker.mu[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        8   29.4843    0.0928    0.1838    2.7908 v place12458/X (sg13g2_buf_2)
        7   42.2811    0.2245    0.2876    9.7520 v place11322/X (sg13g2_buf_1)
        8   40.9340    0.1257    0.2866   10.0386 v place11321/X (sg13g2_buf_2)
        8  108.7670    0.1865    0.3584   10.6410 ^ place11294/X (sg13g2_buf_4)
                       0.2377    0.0016   10.9334 v gen_cluster[1].u_cluster.coef2[1]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                       0.0496    0.0010   11.5192 ^ gen_cluster[1].u_cluster.coef2[1]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                          -0.0301   slack (VIOLATED)

From Q to D the path takes 8.42 ns through 44 cells in a period of 9.435 ns.
Four of the cells are placement buffers (1.12 ns), three of them on the
broadcast after the saturation.

Change
------

- ``lms_tracker`` registers the clamped step, the rounding bit and the write
  target at the end of the cycle in which the gradient register holds its
  value. The add, the saturation and the coefficient write follow one cycle
  later. The update from the error captured at the end of cycle C is now
  written at the end of C + 3 instead of C + 2, and first used by the error
  of C + 7 instead of C + 6. The round robin, the rounding, the clamp and the
  saturation are unchanged.
- The tracker's clock gate stays open until the delayed write target has
  cleared. Without that term a target held by the stopped clock would write
  its coefficient in every cycle.
- The tracker gains 27 flip-flops (17 step bits, the rounding bit, 9 target
  bits). Nothing else in the RTL depends on the lag. The cluster still gives a
  register-port write priority over an LMS write at the same edge, and the
  register file reads the coefficient registers themselves.
- The model writes the update at the end of C + 3 and now also takes
  coefficient writes at a given edge, with the register-port write winning at
  the edge of an LMS write, as the cluster does. A model test shows both sides
  of that edge. The vectors were generated again, and only the ``workload``
  and ``lms`` cases changed. The testbench's own model applies an update one
  cycle later.
- The specification's LMS tracker section gives the new lag. The interface
  document states no cycle count for it, and its rule for a register write
  meeting an LMS update still holds.

Results
-------

Before is the working tree on commit 5506037 (bench run ``lms-base-bench``)
and the route-2 sign-off for coverage and mutants. After is the same tree with
this change (runs ``lms-bench`` and ``lms-mut``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Model tests
     - 31 passed
     - 32 passed
   * - Bench, 12 runs
     - 18 of 18 items pass
     - 18 of 18 items pass
   * - Bench figures (samples per cycle, AFE to output, shortest echo)
     - 2.000, 16 cycles, 22 samples
     - 2.000, 16 cycles, 22 samples
   * - Line coverage
     - 771 of 778 (99.1%)
     - 779 of 786 (99.1%)
   * - Branch coverage
     - 309 of 314 (98.4%)
     - 311 of 316 (98.4%)
   * - Mutants, all modules
     - 29 of 30 caught
     - 29 of 30 caught
   * - Mutants, control logic
     - 19 of 20 caught
     - 19 of 20 caught
   * - Four-state reset run on the RTL
     - not run
     - pass
   * - Longest path into ``lms_wr_data``, tracker alone
     - 7.70 ns (from ``mu``)
     - 5.57 ns (from the write target)
   * - ``mu`` to the step register, tracker alone
     - (no such register)
     - 3.30 ns
   * - LMS to coefficient slack, whole block before buffering
     - -1.850 ns (from ``mu[0]``)
     - +2.103 ns (from the write target)

The two timing estimates are OpenSTA at the slow corner with ideal clocks and
no wires. The tracker alone was mapped with Yosys and ABC with its outputs
unloaded. The whole block was synthesized with the project's synthesis
settings in a separate build folder and read with the func SDC, before any
buffering, so every high-fanout net is far slower than after placement. Both
are relative figures only. In ``lms-mut`` the draw moved with the new text. One
control mutant (the tracker's gate enable stuck at 1) was proved equivalent and
redrawn, as expected for a power-saving enable.

We also checked that the bench sees the change, on a copy of the tree. The new
RTL with the previous vectors fails the ``workload`` and ``cases`` runs. The
bench's own model at the previous lag fails six runs. A clock gate without the
delayed target fails the ``workload``, ``stream`` and ``reset_all`` runs.

Not checked
-----------

- No new netlist went through placement and routing, so setup and hold on the
  new RTL, gate-level simulation, equivalence, the RTL comparison and the
  structure checks have not run. The setup row of the pending list stays until
  a routed run shows the endpoint met.
- Other route-2 endpoints near zero are untouched by this change: cluster 2
  products (+0.015 ns), a decimator partial sum (+0.036 ns) and the window
  output (+0.043 ns). Within the tracker the multiply into the gradient
  register (+0.255 ns in route-2) is now the longest path, and a new synthesis
  can move it either way.
- The bench checks a register write to a coefficient while the LMS runs only by
  reading the result back. The edge rule is shown by the model test alone.
