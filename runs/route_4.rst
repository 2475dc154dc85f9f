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
