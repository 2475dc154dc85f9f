rxfe4 place 2: placement regions
================================

The second placement of ``rxfe4``, on the frozen RTL (commit 39827ac) and
outline. Its aim was to hold each cluster's read registers, window,
multipliers and lane sums beside its history macro's pin edge, so that the
cluster's gated clock tree spans one macro width instead of the band. All
attempts ran with eight threads in ``build/rxfe4/flow`` and were judged at
placement and at the global-route trial before any clock tree. The placement
met its aims, but none of the routed passes built on it closed setup (run
record rxfe4 route 2), so release 2.0 keeps the placement of run rxfe4-place.
The scripts are in the history at commits 7d73c3d, f78f67b and 67f1b7e.

.. image:: rxfe4_place_2.png

*rxfe4-place-2, attempt G, placed database, flow of commit f78f67b. The outlines
are the placement regions; the regions are removed after global placement, so
the cells shown are where legalization left them.*

Mechanism
---------

The floorplan script finds each unit's cells from the hierarchy: its
registers by name (``gen_cluster[i].``, ``u_hb_decim.`` and so on), and the
combinational cells whose outputs reach only that unit's registers, traced
back to the nearest register. Flat synthesis names only the registers, so the
trace is what finds the multiplier arrays. Each unit's cells form a group
bound to a region (``odb::dbRegion_create``, ``odb::dbGroup_create``), which
the installed global placer keeps as a hard bound.

.. list-table::
   :header-rows: 1

   * - Region
     - Cells
     - Cell area (um2)
     - Box (um)
     - Fill
   * - cluster 0 to 3, each
     - 6,813 to 6,871
     - 92,743 to 92,906
     - 685.49 x 272.16, along the macro's pin edge
     - 50%
   * - front end (AFE capture, adc reset synchronizer, decimator)
     - 7,537
     - 112,681
     - 704.16 x 291.06, west end of the strip
     - 55%
   * - crossing FIFO
     - 2,046
     - 37,930
     - 260.64 x 291.06, east of the gap between clusters 0 and 1
     - 50%
   * - pair sum north, south
     - 375, 389
     - 6,447, 6,574
     - 174.32 x 75.60, in that gap
     - 49%, 50%
   * - echo sum, subtractor, LMS
     - 3,104
     - 40,407
     - 277.92 x 291.06, band centre
     - 50%
   * - rank engine (attempt H)
     - 1,241
     - 18,305
     - 285.12 x 128.52, between the rank memory and the search history
     - 50%

The strip is the 291 um between the north and south cluster regions. It
carries the data from the AFE at the west edge to the FFT port at the east
edge, and the search, rank engine, register file and window stay free in the
east third of the band.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
     - Cause and next step
   * - A: cluster regions, soft channel blockages kept
     - ``[ERROR GPL-0301] Utilization 1365.583 % exceeds 100%.``
     - The global placer counted the three soft blockages (177,505 um2) as
       fixed area inside every region, wherever they lie. The channels now
       have their rows cut instead, which keeps logic out as before and is not
       counted.
   * - B: timing-driven global placement
     - ``[CRITICAL RSZ-2008] buffering pin _168972_/Y: wire step options empty``
     - Virtual buffering stopped on a NOR of cluster 0 that drives 16 loads
       of its own group. Starting it at 50% overflow passed once and failed
       again with the later regions. Global placement of ``rxfe4`` is not
       timing-driven (``GPLACE_TIMING_DRIVEN=0``); the release keeps it.
   * - C: regions kept through detailed placement
     - setup -8.114 ns, 429 failing endpoints
     - The detailed placer treated each region as a fence for every cell
       outside its group. The 4,670 buffers of electrical repair belong to no
       group and were legalized outside: 19 non-member cells were left inside
       cluster 1's region and none inside the other three.
       The regions are now removed once global placement has placed their
       cells.
   * - D: cluster regions only
     - setup -0.984 ns, 29 failing endpoints
     - The decimator spread from x 16 to 1,788 um along the only free strip,
       and setup repair strung 35 ``rebuffer`` buffers in series on its
       paths. The front end, the pair sums and the centre units got regions
       of their own.
   * - E: all regions
     - setup -0.379 ns, 5 failing endpoints
     - Chains of up to 35 ``sg13g2_buf_1`` within 20 um on product paths
       (1,557 ``rebuffer`` cells against 43 in run rxfe4-place). After each
       setup repair, every chain of three or more is removed and the repair
       runs again without buffering.
   * - F: chains removed
     - setup +0.029 ns; at the clock tree's estimate adc insertion 2.862 ns
       in shift, over the 2.7 ns limit
     - The FIFO's 272 adc registers stood at x 726 to 1,555 um and widened
       the adc tree. The FIFO got its region beside the front end.
   * - G: FIFO region
     - setup +0.093 ns in func and capture, +1.921 ns in shift; 254
       ``rebuffer`` cells in chains removed
     - routed as attempts 1 and 2 of run record rxfe4 route 2
   * - H: rank engine region on the rank memory's pin side
     - setup +0.028 ns in func and capture, +1.074 ns in shift; 265
       ``rebuffer`` cells in chains removed
     - routed as attempts 3 and 4; the search history's pin edge now carries
       39.6% of Metal2 (18.9% in G)

Timing
------

Attempt G, slow corner, ideal clocks, the wire values of the ``rxfe4``
estimate (``flow/rxfe4/layer_rc.tcl``):

.. list-table::
   :header-rows: 1

   * - Mode
     - rxfe4-place setup WNS (ns)
     - rxfe4-place-2 setup WNS (ns)
   * - func, capture
     - +0.207
     - +0.093
   * - shift
     - +3.269
     - +1.921

The worst paths are the decimator's (``u_hb_decim.partial_high[46]``,
+0.64 ns before the last repair) and the cluster coefficients' reset pins.
The first run used the platform's wire values, so the two columns are not
read with the same estimate.

Placement of the units
----------------------

Register centroids and spans after legalization, in um:

.. list-table::
   :header-rows: 1

   * - Unit
     - rxfe4-place
     - rxfe4-place-2
   * - cluster 0
     - (741, 1028), x 13 to 1,508
     - (357, 1124), x 14 to 687
   * - cluster 3
     - (1,569, 563), x 877 to 2,231
     - (1,199, 521), x 887 to 1,569
   * - decimator
     - (253, 754), x 11 to 561
     - (302, 821), x 11 to 697
   * - pair sums north, south
     - (1,171, 781), (1,243, 658)
     - (809, 911), (810, 735)
   * - echo sum, subtractor, LMS
     - (1,289, 584), (1,635, 450), (1,775, 577)
     - (1,130, 820), (1,215, 799), (1,212, 780)

Global route
------------

The trial routes the placed database of attempt G with the route stage's
layers and adjustments: 0 overflow on every layer, 3.77 m of wire against
3.46 m in run rxfe4-place (3.97 m in attempt H).

.. list-table::
   :header-rows: 1

   * - Region
     - rxfe4-place Metal2 / Metal3 avg (%)
     - rxfe4-place-2 Metal2 / Metal3 avg (%)
     - Overflow
   * - cluster 0 pin edge
     - 30.5 / 22.4
     - 56.6 / 52.6
     - 0
   * - cluster 1 pin edge
     - 48.8 / 52.9
     - 60.1 / 56.6
     - 0
   * - cluster 2 pin edge
     - 29.7 / 34.3
     - 56.3 / 54.7
     - 0
   * - cluster 3 pin edge
     - 46.6 / 59.8
     - 58.3 / 53.6
     - 0
   * - multiplier arrays
     - 53.6 to 56.8 / 57.0 to 58.5
     - 63.6 to 66.1 / 57.8 to 61.2
     - 0
   * - band between the rows
     - 49.2 / 49.5
     - 48.8 / 46.7
     - 0

The band as a whole is less crowded, but the clusters' own areas carry more,
because each cluster's wiring now stays within one macro width. The aim of a
table no worse than run rxfe4-place is missed in the cluster regions. We
judged that acceptable for detailed routing at this reading, with every gcell
under capacity, and detailed routing then converged in 5 to 6 iterations (run
record rxfe4 route 2).

Not checked here
----------------

Clock insertion, skew and hold wait for the clock tree (run record rxfe4
route 2).
