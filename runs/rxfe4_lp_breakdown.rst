rxfe4-lp breakdown: where release 2.0 draws its power
=====================================================

We read the sign-off's power of release 2.0 before any change for ``rxfe4-lp``. The
run is the clean release run of commit 1910f77 (database of run rxfe4-route-1,
``test=workload``, func mode, typical corner, extracted parasitics), 99.354 mW.
``make rxfe4-power-breakdown SIGNOFF_RUN=<sign-off folder>`` runs
``scripts/power_cells.tcl`` on the run's database with the sign-off's own
libraries, parasitics, loads and activity, and then
``scripts/power_breakdown.py``, which sums the sign-off's instance table
(``power/instances.tsv``). The script fails on a missing table, an unparsed
line, and on any group, power kind or unit total that is more than 0.01 mW
off ``report.json``. ``make rxfe4-power-breakdown-bad`` damages copies of the
tables from ``tests/cases/power_breakdown/damage.py`` and expects each failure:

.. code-block:: text

   ERROR missing build/power/bad_missing/power/instances.tsv
   ERROR build/power/bad_unparsed/power/instances.tsv:1001: unparsed line 'FILLER_425_1714 sg13g2_fill_8\t0.0\t0.0\t0.0\t0.0'
   ERROR instances sum to 99.354 mW, report.json has power_mw 99.854
   ERROR group macro sums to 39.618 mW, report.json has 45.936 mW

Method
------

* Groups are the sign-off's: macros by cell, then the clock and sequential
  lists that the sign-off writes to ``power/clocks.log``, and the rest is
  combinational. They match ``report.json`` to the third decimal.
* Registers, macros and unit gates carry hierarchical names, so their unit is
  the first name level. A cell without a hierarchical name (``_NNNNN_``,
  ``placeNNN``, ``holdNNN``, the clock tree's buffers) belongs to the unit
  whose named cells its outputs reach most. The reach is counted at the first
  named cell of each path, and an unnamed cell on the way passes on its own
  shares with a weight of one. Output ports count as the unit ``ports``. A
  clock buffer below a unit gate belongs to that gate's unit.
* A register's clock-pin power is its internal power with every other pin
  made quiet at its own duty (OpenSTA, same database and activity). The duty
  is kept because the clock pin's Liberty internal power depends on the state
  of D, Q and reset. The rest of its internal power, its output net and its
  leakage are its data power. The switching of the clock net into the pin
  belongs to the leaf buffer that drives it, as in the sign-off.
* Lever figures swap cells on the release database with the extracted wires
  kept (``scripts/power_swap.tcl``, ``make rxfe4-power-levers``) and sum
  the instance power again. Gate and upper-level figures are worked from the
  tables below.

Groups
------

.. list-table::
   :header-rows: 1

   * - Group
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - clock network
     - 6.858
     - 5.513
     - 0.001
     - 12.371
   * - sequential
     - 20.256
     - 2.903
     - 0.003
     - 23.162
   * - combinational
     - 6.424
     - 11.454
     - 0.007
     - 17.884
   * - macro
     - 45.915
     - 0.018
     - 0.004
     - 45.936
   * - total
     - 79.452
     - 19.888
     - 0.014
     - 99.354

Per unit
--------

Logic includes the hold and port buffers attributed to the unit. The clock
tree column is the buffers below the unit's gate, or for an ungated unit the
leaves and upper buffers whose sinks are mostly its registers. The trunk above
the gates is spread over the units by the same rule.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Register clock pins
     - Register data
     - Logic
     - Repair buffers
     - Clock tree
     - Macros
     - Total (mW)
   * - ``gen_cluster[0]``
     - 474
     - 1.472
     - 1.525
     - 2.056
     - 0.775
     - 1.540
     - 10.270
     - 17.643
   * - ``gen_cluster[1]``
     - 474
     - 1.307
     - 1.354
     - 1.950
     - 0.519
     - 1.582
     - 9.398
     - 16.115
   * - ``gen_cluster[2]``
     - 474
     - 1.465
     - 1.564
     - 2.183
     - 0.683
     - 1.490
     - 10.271
     - 17.660
   * - ``gen_cluster[3]``
     - 474
     - 1.307
     - 1.440
     - 2.066
     - 0.442
     - 1.218
     - 9.398
     - 15.875
   * - ``u_hb_decim``
     - 634
     - 2.202
     - 2.834
     - 3.500
     - 0.217
     - 1.680
     - 0
     - 10.432
   * - ``u_search``
     - 451
     - 0.114
     - 0.017
     - 0.019
     - 0.148
     - 0.160
     - 6.318
     - 6.777
   * - ``u_cdc_fifo``
     - 373
     - 1.319
     - 0.408
     - 0.288
     - 0.225
     - 1.312
     - 0
     - 3.553
   * - ``u_rx_window``
     - 208
     - 0.750
     - 0.589
     - 0.328
     - 0.149
     - 0.855
     - 0.281
     - 2.953
   * - ``u_lms_tracker``
     - 110
     - 0.339
     - 0.311
     - 0.968
     - 0.245
     - 0.378
     - 0
     - 2.246
   * - ``u_rank_engine``
     - 149
     - 0.314
     - 0.006
     - 0
     - 0
     - 0.565
     - 0
     - 0.886
   * - ``u_pair_sum_north``, ``_south``
     - 112
     - 0.390
     - 0.429
     - 0.316
     - 0.006
     - 0.574
     - 0
     - 1.716
   * - ``u_afe_capture``, ``u_err_sub``, ``u_echo_sum``, ``u_ref_capture``
     - 146
     - 0.508
     - 0.613
     - 0.599
     - 0.058
     - 0.475
     - 0
     - 2.252
   * - ``u_hist_ctrl``, ``u_reg_file``, ``u_cfg_if``
     - 352
     - 0.345
     - 0.062
     - 0.014
     - 0.002
     - 0.371
     - 0
     - 0.795
   * - OCC, resets, scan, ports, others
     - 34
     - 0.165
     - 0.014
     - 0.090
     - 0.038
     - 0.120
     - 0
     - 0.451
   * - total
     - 4,465
     - 11.996
     - 11.166
     - 14.378
     - 3.506
     - 12.322
     - 45.936
     - 99.354

The eight unit gates and the OCC cells take 0.050 mW in all. The four
clusters with their histories are 67.3 mW, two thirds of the block.

Clock network
-------------

The clock network is 12.371 mW. A leaf drives at least one register or macro
clock pin, an upper buffer drives only clock cells. Switching is the wire and
pin load that each cell drives, so the register clock pins' load is in the
leaves' switching.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - upper buffers above the unit gates
     - 255 (129 ``buf_8``, 46 ``buf_16``)
     - 1.705
     - 1.357
     - 3.061
   * - leaves above the unit gates
     - 331 (327 ``buf_8``)
     - 2.459
     - 1.791
     - 4.251
   * - upper buffers below the unit gates
     - 262 (172 ``buf_8``)
     - 0.843
     - 0.829
     - 1.673
   * - leaves below the unit gates
     - 389 (all ``buf_8``)
     - 1.819
     - 1.518
     - 3.337
   * - unit gates
     - 8
     - 0.019
     - 0.008
     - 0.027
   * - OCC and test mux
     - 11
     - 0.013
     - 0.010
     - 0.023

The 301 upper ``buf_8`` have a mean fan-out of 3.0 (2.9 below the gates).
The leaves take 7.59 mW, 1.70 uW for each register or macro clock pin.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Part
     - mW
   * - clock pins (internal power, data pins quiet)
     - 11.996
   * - data (rest of the internal power)
     - 8.259
   * - output nets and leakage
     - 2.906
   * - total (sequential group)
     - 23.162

Workload activity
-----------------

The clock column is the gated clock's toggle rate over ``clk_core``'s. Q
toggles are per register and ``clk_core`` cycle, over the unit's registers.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock running
     - Registers
     - Q toggles
   * - ``gen_cluster[0]``, ``[2]``
     - 0.878
     - 474 each
     - 0.348, 0.366
   * - ``gen_cluster[1]``, ``[3]``
     - 0.775
     - 474 each
     - 0.314, 0.317
   * - ``u_lms_tracker``
     - 0.723
     - 110
     - 0.283
   * - ``u_rank_engine``
     - 0
     - 149
     - 0
   * - ``u_search``
     - 0
     - 451
     - 0
   * - ``u_reg_file``
     - 0.004
     - 235
     - 0

The clusters average 0.826. The search, rank engine and register file are
idle, so a lever that helps only them moves the figure by at most their
0.886 + 0.285 mW and the search's 0.459 mW outside its history macro. Note
that the rank memory's read register (64) and the search history's read
register (20) are clocked every cycle although their units are idle.

.. list-table::
   :header-rows: 1

   * - Macro
     - Write enabled
     - Read enabled
     - Write as weighed
     - Read as weighed
     - mW
   * - cluster 0 and 2 history
     - 0.999
     - 0.878
     - 0.998
     - 0.771
     - 10.270 each
   * - cluster 1 and 3 history
     - 0.999
     - 0.774
     - 0.998
     - 0.600
     - 9.398 each
   * - search history
     - 0.999
     - 0
     - 0.998
     - 0
     - 6.318
   * - extension head
     - 0.165
     - 0.041
     - 0.027
     - 0.002
     - 0.281
   * - rank memory
     - 0
     - 0
     - 0
     - 0
     - 0.000

Floors
------

.. list-table::
   :header-rows: 1

   * - Part
     - Plan (mW)
     - Measured (mW)
   * - history writes (5 macros)
     - 31.2
     - 31.6 (search history 6.318, four clusters about 6.3 each)
   * - cluster reads
     - 15.9
     - 14.1
   * - extension head
     - 1.4
     - 0.28
   * - macros in all
     - 48.5
     - 45.94
   * - register clock pins
     - about 12
     - 12.00
   * - rest
     - about 39
     - 41.42

The register clock pins agree. The macros are 2.6 mW below the plan because
the power engine weighs each Liberty when-condition by the product of its
pins' duties, and the memory enable (``MEN``) is the same signal as the read
or write enable. A cluster read, charged 48.27 pJ when ``B_MEN & !B_WEN &
B_REN``, is counted 0.878 x 0.878 = 0.771 of the cycles in clusters 0 and 2
and 0.600 in clusters 1 and 3, where the enable is high 0.878 and 0.774 of
them. Plain duties give 16.9 mW of reads, the sign-off counts 14.1 mW. The
head is enabled on 16.5% (write) and 4.1% (read) of cycles and is weighed at
2.7% and 0.2%. The writes, enabled 0.999 of cycles, lose almost nothing. The
sign-off judges the goal with the same engine, so the floor for the target is
the measured 45.94 mW. The rest is therefore 41.4 mW, 2.4 mW more than the
plan says: clock network 12.4, logic with repair buffers 17.9, register data
11.2 mW.

Lever estimates
---------------

.. list-table::
   :header-rows: 1

   * - Lever
     - How it was estimated
     - Change (mW)
   * - leaf ``buf_8`` to ``buf_4`` (716 leaves)
     - swap on the release database
     - -2.61
   * - leaf ``buf_8`` to ``buf_2``
     - swap
     - -3.83
   * - leaves and upper ``buf_8`` to ``buf_4`` (1,017)
     - swap
     - -3.66
   * - fewer upper levels, 301 upper ``buf_8`` to about 100 (groups of eight
       over 720 leaves need 90 + 12 + 2)
     - internal power of the removed two thirds (1.17 mW) and their input
       pins (8.6 fF each, 0.24 mW); wire kept
     - about -1.4
   * - gates of their own for ``u_cdc_fifo.words`` (256 registers, 8 gates,
       each word loads one cycle in eight)
     - clock pins 0.884 mW and leaf share 0.435 mW, each x 7/8, less 8 gates
     - about -1.1
   * - gates for ``coef0`` to ``coef2`` of the four clusters (192 registers,
       12 gates, LMS writes 5 to 6% of cycles)
     - clock pins 0.555 mW and leaf share 0.27 mW, each x 0.94, less 12 gates
     - about -0.73
   * - gate for ``u_rank_engine.u_rank.rd_data`` (64, no load in the workload)
     - clock pins 0.292 mW and leaf share 0.109 mW, less one gate
     - about -0.39
   * - gates for the head and search read registers (32 and 20)
     - clock pins 0.205 mW and leaf share 0.088 mW
     - about -0.27
   * - every non-clock cell of drive 2, 4 or 8 to drive 1 (3,408 cells, 2.05 mW,
       repair buffers included)
     - swap, timing ignored
     - -0.80
   * - repair buffers ``place*`` (3,945 cells, 3.27 mW, of which 2.69 mW is
       the wire they drive)
     - the 396 repair buffers larger than ``buf_1`` (284 of them ``place*``)
       to ``buf_1``: swap; removal: their internal power
       (0.58 mW) and input pins
     - -0.12; removal at most -0.8

The FIFO words take 1.04 mW in all, of which 0.884 mW is their clock pins,
and the coefficients 0.635 mW, of which 0.555 mW. A gate costs 4.3 to 4.8 uW at the full clock (the cluster gates' own figure)
plus its enable logic, so 8 to 12 gates cost 0.04 to 0.06 mW. The gate levers
save the leaf share only where the gated registers get leaves of their own
behind the gate. The clock tree levers do not add: one tree change applies,
and leaves at ``buf_4`` with upper levels removed give about -4.0 mW. With the
gates (-2.5 mW), downsizing (-0.8 mW) and the repair buffers (at most -0.8 mW)
the estimates add up to about -8.1 mW, against the 4.95 mW that the target
needs. That sum is an upper bound: the clock figures hold only where the
clock slew, skew and insertion aims allow a smaller leaf, and the sizing
figures assume that every cell can shrink. About 60% of it must hold.

.. code-block:: text

   SWAP none.txt cells 0 before 99.354 after 99.354 change 0.000 mW
   SWAP leaf_buf_4.txt cells 716 before 99.354 after 96.743 change -2.611 mW
   SWAP leaf_buf_2.txt cells 716 before 99.354 after 95.529 change -3.825 mW
   SWAP tree_buf_4.txt cells 1017 before 99.354 after 95.691 change -3.663 mW
   REFUSED sg13g2_buf_4 sg13g2_buf_1 7
   SWAP drive_1.txt cells 3401 before 99.354 after 98.553 change -0.801 mW
   SLEW violators 16, worst slack -1.217 ns against limit 0.476 ns
   SWAP repair_drive_1.txt cells 396 before 99.354 after 99.233 change -0.121 mW
   SLEW violators 16, worst slack -1.217 ns against limit 0.476 ns

Not checked
-----------

* The swaps were timed at the typical corner only, with the mode's
  constraints and a 0.150 ns limit on the clock paths. The clock swaps showed
  no slew violator and the base database none. The downsizing swap showed 16,
  and the repair swap alone shows the same count and worst slack, so they
  most likely come from repair buffers that must keep their drive. The
  violating pins were not listed. Setup, hold, skew and insertion at the
  slow and fast corners were not run for any lever. That the clock-path
  limit reached the clock pins in this count was not confirmed, and the
  Design review (L4) shows a ``buf_4`` leaf at the latest product register
  going over the skew limit at the slow corner.
* The 716 leaves are buffers with at least one register or macro clock pin.
  An earlier count of 520 took only leaves whose every sink is one, which is
  why the leaf swaps here save more than that count's -1.9 mW (``buf_4``) and
  -2.8 mW (``buf_2``).
* Upper-level removal, the gates and repair-buffer removal are worked
  figures, not measured on a changed database. Seven ``buf_4`` cells of the
  downsizing list did not take ``buf_1`` in the swap and are left out of it.
* The unit rule gives a cell shared by two units wholly to the larger share.
  Scan-enable and reset trees, which carry no activity in the workload, are
  spread by the same rule.
