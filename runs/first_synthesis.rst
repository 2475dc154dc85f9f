First synthesis and the cluster count
=====================================

The requirements fix the size at about 33,000 cells and let the architects
choose three to five clusters after trial synthesis. The plan's rule is to take
the count whose logic cells (buffers and ties not counted) come nearest 33,000.
We synthesized the full RTL of commit f33b519 with the flow's ORFS synthesis
(flat, ABC area script, slow and fast libraries) three times.

.. list-table::
   :header-rows: 1

   * - Run
     - Clusters
     - Multipliers
     - Logic cells
     - Flip-flops
     - ABC buffers
   * - synth-n4-default
     - 4
     - Yosys default
     - 52,009
     - not counted
     - 54,704 with ties
   * - synth-n4-booth
     - 4
     - Booth (``SYNTH_ARGS = -booth``)
     - 44,177
     - 4,237
     - 46,901
   * - synth-n3-booth
     - 3
     - Booth
     - 37,877
     - 3,750
     - 40,291

Booth encoding takes about 1,700 cells out of each cluster (six 10 x 16
multipliers) and 500 out of the LMS, and gives faster partial-product trees,
so we keep it. With it, three clusters come to 37,877 logic cells, 4,900 from
the target, against 11,200 for four. We set ``NUM_CLUSTERS`` to 3. The count is
above the plan's estimate of 31,000 at three clusters mainly because each
cluster came out at about 5,500 cells against 5,000 and the window, with its
weighted fold, at 2,900 against 800.

The four-cluster run was also taken through placement on the first floorplan.

.. code-block:: text

   Core size derivation
     standard cells, scan flops included      770505 um2
     macros                                  1521976 um2
     core 2477.76 x 1651.86 um, die 2497.92 x 1674.54 um
     utilization at start                      56.01 %
   WNS -0.15 ns, TNS -0.41 ns at placement (func, slow, ideal clocks)

The worst paths ran from the FIFO storage (``u_cdc_fifo.words``, adc_clk)
through the subtractor into ``u_err_sub.err0`` (clk_core), inside the 9.4 ns
bound of the crossing. The FIFO word is now registered in clk_core before any
arithmetic. Nothing after synthesis was run at three clusters in this record.
