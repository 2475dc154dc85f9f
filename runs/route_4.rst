Route 4: SRAM clock lead and balance buffer supplies
===================================================

Route-3 met timing in every mode and corner but failed the grid check on the
supplies of the scan balance buffers, and our clock-tree check on skew, where
the rank memory's clock ran 0.64 ns ahead of the latest core register. Route-4
runs the flow of commit 82726a9 on route-3's netlist and placement: the stages
from ``cts_shift`` on were redone, eight threads, in ``build/flow``.

.. image:: route_4.png

*Route-4, final database, RTL of commit 614fe38 and flow of commit 82726a9.*

Cause and fix
-------------

- ``cts_shift`` marked each balance buffer dont_touch before it called
  ``global_connect``, which skips cells so marked. The mark now follows the
  supply connection.
- The tree leads each SRAM clock for its read path, and routing took the rank
  memory's lead from 0.025 ns at placement to 0.64 ns. The ECO's func round
  now gives an SRAM clock pin that runs more than 0.5 ns ahead of the latest
  core register buffers at the pin, one per 0.1 ns, and its hold repair covers
  the memory's inputs. Route-4 took two buffers on the rank memory's clock and
  one on each port of the head memory, and 21 delay cells on SRAM inputs.

.. code-block:: text

   u_rank_engine.u_rank.u_ram/A_CLK: 1.911 ns against 2.544 ns, 2 buffers
   u_rx_window.u_head.u_ram/A_CLK: 2.023 ns against 2.544 ns, 1 buffers
   u_rx_window.u_head.u_ram/B_CLK: 2.026 ns against 2.544 ns, 1 buffers

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 3
     - Route 4
   * - Core skew, slow, every mode
     - 0.640 ns
     - 0.547 ns
   * - Core insertion, func and capture / shift, slow
     - 2.569 / 2.585 ns
     - 2.567 / 2.581 ns
   * - ADC insertion, func / shift, slow
     - 1.627 / 2.403 ns
     - 1.631 / 2.401 ns
   * - Flow's setup and hold, func, final database
     - +0.15 / +0.04 ns
     - +0.13 / +0.08 ns
   * - Supply pins on no net
     - 18
     - 0
   * - Standard-cell area
     - 669,209 um2
     - 669,879 um2

Sign-off
--------

``signoff run signoff/rxfe.toml --record --out build/signoff/route4`` took 38
minutes, 34 of them in DRC. Every check passed except four that failed only
because the pending list still held route-2's rows, under which nothing failed
any more; the list was emptied afterwards.

.. code-block:: text

   PASS  grid         7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 2054 s
   FAIL  slack        57 of 63 items passed
           fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...
   figures: ... setup_slack_ns=0.12652 hold_slack_ns=0.077556 ... power_mw=80.818
   SIGNOFF FAIL rxfe (not signed off): 26 passed; failed: gatesim, slack, electrical, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func and capture, slow
     - +0.127 ns
   * - Setup slack, shift, slow
     - +3.233 ns
   * - Hold slack, func and capture, fast
     - +0.079 ns
   * - Hold slack, shift, fast
     - +0.078 ns
   * - Static IR drop, VDD / VSS
     - 0.09% (1.09 mV) / 0.08% (0.95 mV)
   * - Power, workload run
     - 80.8 mW
   * - Port skew
     - 0.274 ns
   * - DRC, LVS
     - 0, clean

Our own checks passed on this database: the scan shift simulation through all
eight chains, the OCC simulation at gate level with delays at slow and fast
(754 captures each, every one with two full-width pulses, narrowest phase
49.9% of its period), the four-state reset run on RTL and netlist, the
TopMetal2 check, the clock-tree check in func, shift and capture, and the
floorplan check after its chain tracer was taught to follow buffer trees.

Release run
-----------

A clean checkout of commit 82726a9 in a folder of its own was built from
synthesis to GDS with ``make final``. Its final netlist and DEF are identical
to route-4's. The checkout was then brought to commit 673e2f7, which adds the
sign-off record and documents and changes no input of a flow stage, so make
redid no stage, and ``make signoff`` ran the sign-off, the own checks and the
views there:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2026 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rxfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SCAN SIM PASS
   OCC SIM PASS: 754 captures (0 missed), 7 kinds of mode change at 377 phases ...
   XPROP SIM PASS
   TM2 CHECK PASS
   CLOCK TREE CHECK PASS
   FLOORPLAN CHECK PASSED
   GDS MACRO CHECK PASS
   PLACE FOUR PASS
   SDC LOAD PASS: rxfe_capture.sdc on rxfe.v and rxfe_slow.spef

This is release 1.0. Not checked: the SRAM macros inside (the kit's black
boxes in DRC and LVS), density, and the antenna rule on the chip's own wires
to the block's pins, which the abstract leaves to the chip.
