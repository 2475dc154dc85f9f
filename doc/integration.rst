Integration notes
=================

``rxfe`` is delivered as a hard macro that the chip places once per coax port,
four times in all. This note lists what the chip team needs to place, supply,
clock and time it. Ports and registers are in the interface document
(Cochabamba-RXFE interface).

Release 1.1
-----------

Release 1.1 adds one register, ``FIFO_CMD`` at 0x0A (interface document, FIFO
restart), so that firmware can restart the FIFO read side after a slip without
``rst_adc_n`` or ``rst_core_n``. It was made as an ECO on the release 1.0
database (ECO run record in ``runs/``), and for the chip it changes only this:

* Ports, pin shapes, pin order, outline, placement of every release cell, the
  clock tree and every shape on Metal5, TopVia1, TopMetal1 and TopMetal2 are
  those of release 1.0, as the sign-off's frozen check of ``rxfe-eco1``
  shows. The chip grid, the four placements and the supply connection need no
  change.
* 246 nets inside the block are new or routed again on Metal2 to Metal4, near
  the FIFO read side. The views are rebuilt from the ECO database, so the
  chip takes the new netlist, SPEF, Liberty and GDS. No port path changed:
  every table value of the nine Liberty views differs from release 1.0's by
  6.5 ps at most (compared by script with the views that ``make views``
  wrote in the release 1.0 sign-off run).
* Firmware that never writes 0x0A sees release 1.0's behaviour. A release 1.0
  driver that wrote all ones to unmapped addresses would now restart the FIFO
  read side.

The figures in the sections below are from route-4 (release 1.0) where they
concern the release cells, the grid or the clock tree, which the ECO keeps.

Release 2.2
-----------

Release 2.2 mends the read of ``SWEEP_BUSY`` at the end of a sweep
(specification, Release 2.2) on every shipped block, as ECO 2 on the block's
signed-off database (ECO 2 run record in ``runs/``): ``rxfe-eco2`` on release
1.1, ``rxfe4-eco2`` on ``rxfe4`` and ``rxfe4-lp-eco2`` on ``rxfe4-lp``. For
the chip it changes only this:

* Ports, pin shapes, pin order, outline, placement of every cell, the clock
  tree and every shape on Metal5, TopVia1, TopMetal1 and TopMetal2 are those
  of the block's release, as the frozen check of each ECO configuration
  shows. The chip grid, the placements and the supply connection need no
  change.
* 18 to 20 nets inside each block are new or routed again on Metal2 to
  Metal4, beside the register file. The views are rebuilt from the ECO
  databases (``make LEVEL-eco2-views``), so the chip takes the new netlist,
  SPEF, Liberty and GDS of each block. Each block's abstract is its release's
  without a difference. No Liberty view differs in structure, and no arc
  moved by more than 0.10 ns: the largest moves are 0.048 ns on ``rxfe``
  (``cfg_wdata[2]`` against ``clk_cfg``), 0.050 ns on ``rxfe4``
  (``cfg_wdata[20]``) and 0.042 ns on ``rxfe4-lp`` (``cfg_rdata[23]``; 0.041 ns
  in release 2.3), all at
  the slow corner, and the clock tree paths move by 4 ps at most (``make
  LEVEL-eco2-compare``, run in the clean checkout of the release commit).
* Firmware that polls ``SWEEP_BUSY`` no longer sees a completing sweep as
  stopped. A read at the end of a sweep returns either busy or done.

Release 2.3
-----------

Release 2.3 changes the layout of ``rxfe4-lp`` and ``rxfe4-lp-eco2`` alone.
Every SRAM input pin of ``rxfe4-lp`` that logic drives has an antenna diode
beside it (349 in all), placed and routed by the variant's last ECO round,
and ECO 2 is made again on that database with the same patch. Ports, pins,
outline and abstract are those of release 2.1 and 2.2, and the chip takes the
new netlist, SPEF, Liberty and GDS of ``rxfe4-lp-eco2``. The figures of the
section Low-power variant rxfe4-lp are from release 2.3.

Hand-off views
--------------

``make rxfe-eco2-views`` writes the hand-off views of release 2.2 into
``build/eco2/rxfe/views/`` from the ECO 2 database and checks them, and
``make views`` writes those of release 1.1 into ``build/views/`` from
``build/eco1/final.odb``. ``make hand-off-views`` writes them from any finished run: ``FLOW_BUILD``
names the run's folder and ``VIEWS_DIR`` the output, as in
``make hand-off-views FLOW_BUILD=$PWD/build/flow VIEWS_DIR=build/views-1.0``
for release 1.0.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
     - Mode and corner
   * - layout
     - ``rxfe.gds``
     - the run's GDS with the kit's SRAM layouts merged in
     - none
   * - abstract
     - ``rxfe.lef``
     - outline, signal pins with their antenna areas, supply pins on
       TopMetal1, obstructions on Metal1 to TopMetal1. The TopMetal1
       obstruction stands 1.64 um (the TopMetal1 spacing) clear of every
       supply strap, so that the chip grid's vias can land
     - none
   * - netlist
     - ``rxfe.v``
     - final netlist with scan stitched, without fill cells
     - none
   * - parasitics
     - ``rxfe_slow.spef``, ``rxfe_typ.spef``, ``rxfe_fast.spef``
     - the run's extraction of the routed database
     - the corner in the name
   * - timing
     - ``rxfe_func_slow.lib``, ``rxfe_func_typ.lib``, ``rxfe_func_fast.lib``
     - interface timing model
     - func, at the corner in the name
   * - timing
     - ``rxfe_shift_*.lib``, ``rxfe_capture_*.lib``
     - interface timing model
     - shift or capture, at the corner in the name
   * - constraints
     - ``rxfe_func.sdc``, ``rxfe_shift.sdc``, ``rxfe_capture.sdc``
     - the block's own constraints with every value resolved
     - the mode in the name, for every corner

The slow corner is 1.08 V and 125 C, typical 1.20 V and 25 C, fast 1.32 V and
-40 C (the SRAMs' fast Liberty is at -55 C). Each Liberty file is written in an
OpenROAD session of its own with only its corner loaded, because with several
corners loaded the fast view gets the slow clock-to-output.

The kit has one set of extraction rules, so every corner comes from one
extraction. Route-4 scales its capacitance by 1.12 at slow and 0.88 at fast,
as sign-off does, and writes one SPEF per corner. Each is handed off under its
corner's name, and the typical one is the extraction as it stands.

Timing views
~~~~~~~~~~~~

The Liberty files are written by ``write_timing_model`` with the clocks
propagated on the extracted wires. The setup, hold and clock-to-output arcs
therefore include the block's own clock insertion, and each clock pin carries
its insertion as minimum and maximum clock tree path. The clock ports are read
undriven, because a driving cell would be counted into every arc from the
clock. ``write_timing_model`` sets the block's derates and port budgets aside,
so the arcs hold no OCV derate and the chip applies its own.

.. list-table:: Clock tree path, earliest to latest register, rising edge, route-4 (ns)
   :header-rows: 1

   * - Clock
     - Views
     - Slow
     - Typical
     - Fast
   * - ``adc_clk``
     - func, capture
     - 0.294 to 1.525
     - 0.183 to 0.950
     - 0.125 to 0.624
   * - ``clk_core``
     - func, capture
     - 0.305 to 2.359
     - 0.197 to 1.483
     - 0.137 to 0.993
   * - ``clk_cfg``
     - func, capture
     - 0.622 to 0.691
     - 0.389 to 0.427
     - 0.259 to 0.279
   * - ``scan_clk``
     - shift
     - 1.845 to 2.366
     - 1.191 to 1.486
     - 0.822 to 0.999

The earliest registers of ``adc_clk`` and ``clk_core`` are the OCC control
flip-flops beside the clock pins, and the latest figure is the datapath. In
the shift views these two pins keep only the OCC control flip-flops.

The chip times its own shift and capture, so both modes have views of their
own:

* Func views are for mission mode, with ``test_mode``, ``scan_en`` and
  ``scan_clk`` low.
* In shift every register of the fast domains runs on ``scan_clk``. The shift
  views time the AFE, reference, FFT, register and scan ports against
  ``scan_clk``.
* The capture views differ from the func views only at ``rst_adc_n``,
  ``rst_core_n`` and ``rst_cfg_n``, because with ``test_mode`` high the reset
  synchronizers pass the reset pins straight through.

Constraints
~~~~~~~~~~~

Each SDC is written by ``write_sdc`` after the mode's constraints were read on
the extracted wires with the slow and fast corner loaded. The port budgets
count from a reference pin, the clock pin of the register nearest the mean
clock arrival at both corners. The files source nothing and use no variables.
Unlike the timing views they keep the ``sg13g2_buf_8`` drivers of the clock
ports.

Checks
~~~~~~

``make views`` ends with ``make check-views``, and ``make check-views-bad``
shows each check failing on its bad input from ``tests/cases/``.

.. list-table::
   :header-rows: 1

   * - Check
     - What it does
     - Route-4
   * - ``check-views-gds``
     - no shape on TopMetal2 (``scripts/check_tm2.py``), and every SRAM cell
       placed and equal to the kit's layout on every layer
       (``scripts/check_gds_macros.py``)
     - no TopMetal2 shape. 1024x32 placed 4 times, 512x32 and 64x64 once
       each, 34 layers compared, none differs
   * - ``check-views-place``
     - four copies placed in a fresh OpenROAD database from the kit's
       technology LEF, the standard-cell LEF and the abstract
       (``scripts/place_four.tcl``): orientation, keep-out of 10 um around
       each copy, ``check_placement``, supply pins and obstructions, every
       signal pin on its edge and on a track, and the detailed router's pin
       access
     - passes. Two rows of two, R0 and MY below, MX and R180 above, 20.16 um
       apart across and 22.68 um between the rows. 816 pins on their edges
       and tracks, no pin without an access point
   * - ``check-views-sdc``
     - each written SDC read in a fresh OpenSTA session on ``rxfe.v`` and
       ``rxfe_slow.spef`` (``scripts/check_sdc_load.tcl``). Any warning fails,
       a name that matches nothing among them
     - passes in all three modes, no warning

The merged GDS repeats the shapes of the sub-cells that the three SRAM kinds
share, which is why the layers are compared after merging. The geometry is
the kit's. In the SDC load 394 drivers have no parasitics, and none of them
has a load: 183 dummy loads of the clock tree, 208 unused SRAM outputs and
``cfg_wdata[25]`` to ``cfg_wdata[27]``.

Placement
---------

The block is 2,248.32 x 1,508.22 um. Its pins stand on the edges that the
interface document gives, each group packed at about 1 um pitch. Positions are
from the block's lower left corner in R0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Position (um)
   * - west
     - ``afe_data``, ``rst_adc_n``, ``adc_clk``
     - Metal3
     - y 724 to 765
   * - south
     - ``ref_data``, ``ref_sym``
     - Metal2
     - x 1,115 to 1,134
   * - east
     - ``fft_data``, ``fft_valid``, ``fft_sym``
     - Metal3
     - y 692 to 720
   * - north
     - ``clk_core``, ``rst_core_n``, ``scan_clk``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - Metal2
     - x 759 to 779
   * - north
     - ``clk_cfg``, ``rst_cfg_n`` and the register port
     - Metal2
     - x 1,475 to 1,550

R0 gives the pin sides of the interface document. MY swaps west and east (AFE
east, FFT west) and keeps the register port, clocks and scan north and the
reference south. MX swaps north and south, and R180 does both. All four are
allowed, because the block's layout, its timing views and its supply pins do
not change under a mirror, so the chip may use any of them and route each pin
group to where it lands. Four copies in two rows of two, R0 in the west column
and MY in the east one, turn every AFE edge outward and leave the FFT edges on
a shared middle channel. R90 and R270 are not allowed: they would turn the
block's TopMetal1 supply straps parallel to TopMetal2's preferred direction,
so a chip grid on TopMetal2 could not cross them. The abstract declares no
SYMMETRY, so the orientation is given explicitly when the block is placed.

The chip should keep its standard cells 10 um clear of the outline, as the
block does around its own SRAMs. The block's rows stop 10.08 um inside its west
and east edges and 11.34 um inside its north and south edges, so the cells of
the two levels stay at least 20 um apart. The abstract obstructs Metal1 to
TopMetal1 over the block, apart from the supply pins, so chip wires reach the
signal pins from outside only, and the space in front of each pin group is
left to them.

Nothing of the block is drawn on TopMetal2, and the abstract leaves TopMetal2
open for the chip's straps and wires. The kit's TM2.bR rule asks for 5 um
between TopMetal2 lines where one is wider than 5 um and they run side by side
for over 50 um. Any chip line that crosses the block runs beside its
neighbours for the full 1,508 um height or 2,248 um width, so a chip strap
wider than 5 um over the block needs 5 um to every TopMetal2 neighbour there,
whether strap or signal wire. The block adds no shape to this (the TopMetal2
check finds none on route-4), so the rule is checked on the chip's merged
layout.

Power
-----

The block's supply pins are its TopMetal1 straps, ``VDD`` and ``VSS``, 2.2 um
wide and upright. They alternate every 37.8 um, so a TopMetal2 strap across the
block meets one of its own net every 75.6 um. The chip grid joins them from
TopMetal2 with vias only. The SRAM array supply (``VDDARRAY!``) is joined to
``VDD`` inside the block.

The specification allows a static drop of 3% per rail (36 mV) from the chip's
supply to the cells, and the drops of the chip grid and of the block add.
Sign-off on route-4 feeds each rail with an ideal supply at the block's
TopMetal1 pins and draws the power of the workload run (80.8 mW). What is left
of the 3% is the chip grid's share:

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's worst drop from its pins
     - Chip grid down to the pins, at most
   * - ``VDD``
     - 1.09 mV (0.09%)
     - 34.91 mV (2.91%)
   * - ``VSS``
     - 0.95 mV (0.08%)
     - 35.05 mV (2.92%)

Clocks and resets
-----------------

* ``adc_clk`` and ``clk_core`` are 105.984 MHz, from the AFE and the chip clock
  generator. They share a reference, but the block treats them as
  asynchronous. ``clk_cfg`` is 20 MHz and ``scan_clk`` 25 MHz.
* Each fast clock enters through its own OCC inside the block. In func the OCC
  passes the functional clock, in shift ``scan_clk``, and in capture it cuts
  exactly two pulses from the functional clock. ``adc_clk`` and ``clk_core``
  must therefore keep running while ``test_mode`` is high, and the tester
  follows the protocol under Test below.
* The block's insertion delay is in the timing views as the clock tree path
  of each clock pin. The chip's tree must take that as the pin's insertion
  delay and balance against it, not against the clock pins, so that the
  block's registers are clocked together with the chip's own.
* Resets are asynchronous, active low, and synchronized inside. Their minimum
  lengths and effects are in the specification.

The block's own clock tree check on route-4 gives the insertion from each
clock pin to the register and SRAM clock pins behind the OCC. It times the
extracted wires with the 5% late derate and with the ``sg13g2_buf_8`` driver
at the pin, so its latest figures lie above those of the timing views. The
limits are 2.7 ns of insertion and 0.6 ns of skew.

.. list-table:: Clock insertion, earliest to latest sink, and skew, route-4 (ns)
   :header-rows: 1

   * - Domain
     - Mode
     - Slow
     - Skew, slow
     - Fast
     - Skew, fast
   * - core, 2,728 sinks
     - func, capture
     - 2.020 to 2.567
     - 0.547
     - 0.881 to 1.066
     - 0.185
   * - core
     - shift
     - 2.034 to 2.581
     - 0.547
     - 0.890 to 1.075
     - 0.185
   * - adc, 957 sinks
     - func, capture
     - 1.568 to 1.631
     - 0.063
     - 0.643 to 0.665
     - 0.021
   * - adc
     - shift
     - 2.338 to 2.401
     - 0.063
     - 0.975 to 0.996
     - 0.021

In shift the adc tree is delayed to meet the core's, because shift times the
paths between the domains on one clock.

Timing at the boundary
----------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
   * - ``afe_data`` against ``adc_clk`` at the block pins
     - data changes 1.2 to 5.2 ns after the clock
   * - ``ref_data``, ``ref_sym`` against ``clk_core``
     - input delay 0 to 4.2 ns
   * - ``fft_*`` against ``clk_core``
     - output delay 0 to 4.7 ns, 20 fF
   * - ``cfg_*`` against ``clk_cfg``
     - 40% of 50 ns each way
   * - ``scan_*`` against ``scan_clk``, shift only
     - 40% of 40 ns each way

The AFE window counts from ``adc_clk`` at the block's pin, because the AFE
forwards the clock with its data. The other budgets count from the clock as it
reaches the block's registers (a register near the mean insertion), which is
where a chip tree balanced against the Liberty latency delivers it.

Antennas
--------

Every signal pin of the abstract carries antenna areas on its own layer, taken
from the route-4 netlist:

* ``ANTENNAGATEAREA`` is the gate area of the cell inputs that the port's net
  reaches inside the block, summed from the cells' LEF.
* ``ANTENNADIFFAREA`` is the diffusion of the cell that drives an output, plus
  that of the block's antenna diodes on the net.

Every port but the clocks meets one buffer at its pin, so the values fall into
a few groups:

.. list-table::
   :header-rows: 1

   * - Pins
     - ``ANTENNAGATEAREA`` (um2)
     - ``ANTENNADIFFAREA`` (um2)
   * - ``adc_clk``, ``clk_core``
     - 0.7124
     - none
   * - ``scan_clk``
     - 1.8486
     - none
   * - ``clk_cfg``
     - 0.2262
     - 2.0154 (an antenna diode)
   * - ``rst_core_n``
     - 0.1807
     - none
   * - every other input
     - 0.3146
     - none
   * - every output
     - none
     - 1.4136
   * - ``cfg_wdata[25]`` to ``cfg_wdata[27]``
     - none
     - none

The three unused ``cfg_wdata`` bits reach no cell and carry no value. The
abstract gives no partial metal area, so the chip's check counts only the
chip's wire from the pin.

Test
----

The chip's tester drives ``test_mode``, ``scan_en``, ``scan_clk``, ``clk_cfg``
and the eight chains of each copy. The tester protocol (setup of ``test_mode`` before
``scan_en``, the 80 ns capture window and the first shift edge two ``scan_clk`` periods
after ``scan_en`` rises) is in the specification. In func the chip ties
``test_mode`` and ``scan_en`` low.

Four-cluster derivative rxfe4
-----------------------------

``rxfe4`` is the four-cluster block for chips that need twelve taps. Its
ports, port timing, registers and resets are those of ``rxfe`` with release
1.1, apart from the items in the interface document (Four-cluster derivative
rxfe4), and the chip places, supplies, clocks and tests it as above. This
section lists what differs. Release 2.0 ships the database of run
rxfe4-route-1 (run record rxfe4 route 1), and the figures are from it. The
tables taken from the views are printed by ``make rxfe4-view-figures``
(``scripts/view_figures.py``), and each names its run in the title.

Views
~~~~~

``make rxfe4-views`` writes the views of ``rxfe4`` from its finished run in
``build/rxfe4/flow/`` into ``build/rxfe4/views/`` and checks them. The rules,
scripts and checks are those of ``rxfe``. Every file, library and cell is
named after the top, so both blocks can sit in one chip library.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Library and cell
   * - layout
     - ``rxfe4.gds``
     - top cell ``rxfe4``
   * - abstract
     - ``rxfe4.lef``
     - macro ``rxfe4``
   * - netlist
     - ``rxfe4.v``
     - module ``rxfe4``
   * - parasitics
     - ``rxfe4_slow.spef``, ``rxfe4_typ.spef``, ``rxfe4_fast.spef``
     - design ``rxfe4``
   * - timing
     - ``rxfe4_func_slow.lib`` to ``rxfe4_capture_fast.lib``, one for each
       mode and corner
     - library ``rxfe4_func_slow`` and so on, cell ``rxfe4``
   * - constraints
     - ``rxfe4_func.sdc``, ``rxfe4_shift.sdc``, ``rxfe4_capture.sdc``
     - design ``rxfe4``

As for ``rxfe``, each Liberty file is written in a session with only its own
corner loaded, and the clock ports are read undriven.

.. list-table::
   :header-rows: 1

   * - Check
     - rxfe4-route-1
   * - ``check-views-gds``
     - passes. No TopMetal2 shape. 1024x32 placed 5 times, 512x32 and 64x64
       once each, 34 layers compared, none differs
   * - ``check-views-place``
     - passes. Copies in R0 at x 18.24 and 2,508.00 um, y 11.34 um, and in MX
       at y 1,685.88 um, in a chip of 4,981.92 x 3,349.08 um. All 816 signal
       pins on their edges and tracks, the 84 TopMetal1 pins within 100 um of
       the middle of the north edge (south in MX), every pin with an access
       point
   * - ``check-views-sdc``
     - passes in all three modes, no warning

``make rxfe4-check-views-bad`` shows each check failing on the bad inputs of
``rxfe``, the TopMetal2 case of the own checks, and an abstract with
``clk_core`` moved 400 um west and ``scan_clk`` put on Metal2.

Outline and pins
~~~~~~~~~~~~~~~~

The block is 2,463.84 x 1,651.86 um. Its rows stop 10.08 um inside the west and
east edges and 11.34 um inside the north and south edges, as in ``rxfe``, so
the chip keeps its cells 10 um clear of the outline. The pin sides are those
of ``rxfe``. The orientations are R0 and MX, for the TopMetal1 tracks below.
The core clock, reset and scan pins have moved to the middle of the north
edge.

.. list-table:: Signal pins, R0, from the lower left corner, rxfe4-route-1
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Position (um)
   * - west
     - ``afe_data``, ``rst_adc_n``, ``adc_clk``
     - Metal3
     - y 784 to 825
   * - south
     - ``ref_data``, ``ref_sym``
     - Metal2
     - x 803 to 822
   * - east
     - ``fft_data``, ``fft_valid``, ``fft_sym``
     - Metal3
     - y 774 to 802
   * - north
     - ``clk_cfg``, ``rst_cfg_n``, ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_irq``, ``cfg_rdata``
     - Metal2
     - x 1,616 to 1,690
   * - north
     - ``scan_in``, ``test_mode``, ``scan_en``, ``scan_clk``, ``clk_core``, ``rst_core_n``, ``scan_out``
     - TopMetal1
     - x 1,176 to 1,292

``clk_core``, ``scan_clk``, ``rst_core_n``, ``scan_en``, ``test_mode`` and the
scan pins stand on TopMetal1, because they lie over the cluster 1 history
memory, which obstructs Metal1 to Metal4. Each pin is 1.64 x 4.0 um, on every
other TopMetal1 track of the block (1.46 + k x 2.28 um from the west edge) and
at least 3.26 um clear of the supply straps. ``clk_core`` is 7.6 um east of the
middle. The chip reaches these pins on TopMetal1 from outside the north edge
(the south edge in MX).

The chip is taken to use the tracks that the blocks' floorplans use: the
cells' 0.48 um grid across and 0.42 um up on Metal1 to Metal5, and the kit
platform's TopMetal1 grid (offset 1.46 um, pitch 2.28 um). The block is
1.44 um wider than a whole number of TopMetal1 pitches, so the pins of a copy
mirrored across the north-south axis cannot land on that grid. ``rxfe4`` is
therefore placed in R0 and MX only, at x positions that are multiples of
9.12 um (the common multiple of the 0.48 um site and the 2.28 um pitch). Four
copies fit as two rows of two, R0 below and MX above, so the north edges face
each other across the clock and test channel.

Clocks
~~~~~~

``clk_core`` and ``scan_clk`` enter at the middle of the north edge, where the
core OCC stands in the band right under the pins, and the core tree runs from
there to the band's centre (specification, Four-cluster derivative rxfe4,
Clocks). ``adc_clk`` enters at the west edge and ``clk_cfg`` with the register
port, as in ``rxfe``. The chip's tree takes the clock tree path of the timing
views as each clock pin's insertion.

.. list-table:: Clock tree path, earliest to latest register, rising edge, rxfe4-route-1 (ns)
   :header-rows: 1

   * - Clock
     - Views
     - Slow
     - Typical
     - Fast
   * - ``adc_clk``
     - func
     - 0.311 to 1.440
     - 0.192 to 0.897
     - 0.129 to 0.593
   * - ``clk_core``
     - func
     - 0.278 to 2.263
     - 0.175 to 1.423
     - 0.121 to 0.946
   * - ``clk_cfg``
     - func
     - 0.700 to 0.872
     - 0.436 to 0.542
     - 0.283 to 0.351
   * - ``scan_clk``
     - shift
     - 1.702 to 2.290
     - 1.089 to 1.433
     - 0.752 to 0.964

The earliest register of ``clk_core`` is an OCC control flip-flop under the
pins. In the shift views ``adc_clk`` and ``clk_core`` keep only the OCC control
flip-flops (0.278 to 0.314 ns at slow), and the earliest ``scan_clk`` sink is
the clock pin of the cluster 0 history memory.

Power
~~~~~

The grid is that of ``rxfe``: ``VDD`` and ``VSS`` on TopMetal1 straps 2.2 um
wide and upright, alternating every 37.8 um, which are the supply pins, and
nothing on TopMetal2. The chip grid joins them from TopMetal2 with vias only.

Sign-off of rxfe4-route-1 draws 99.4 mW (workload run, typical corner) and
gives a worst static drop of 0.09% of the supply from the block's pins. The
chip grid may therefore drop at most 2.91% (34.9 mV) down to the pins.

Timing at the boundary
~~~~~~~~~~~~~~~~~~~~~~

The port budgets are those of ``rxfe`` (Timing at the boundary above). They
count from the clock at a register near the mean insertion of the block's own
tree, and ``write_sdc`` resolves that register into a reference pin. In
``rxfe4`` these registers are others:

.. list-table:: Register that the port budgets count from, rxfe4-route-1
   :header-rows: 1

   * - Clock
     - Modes
     - Reference pin
   * - ``clk_cfg``
     - func, capture
     - ``u_cfg_if.core_addr[5]$_DFFE_PP_/CLK``
   * - ``clk_core``
     - func, capture
     - ``gen_cluster[3].u_cluster.lane0_sum[4]$_DFF_PN0_/CLK``
   * - ``scan_clk``
     - shift
     - ``u_hb_decim.even_history[79]$_DFF_PN0_/CLK``

Antennas
~~~~~~~~

The abstract's antenna areas are taken from the netlist as for ``rxfe``. The
TopMetal1 inputs drop about 410 um over the middle north memory, so the flow
put antenna diodes on their nets (2.0154 um2 of diffusion each, four on
``clk_core`` and ``scan_clk``).

.. list-table:: Antenna areas of the abstract's pins, rxfe4-route-1
   :header-rows: 1

   * - Pins
     - ``ANTENNAGATEAREA`` (um2)
     - ``ANTENNADIFFAREA`` (um2)
   * - ``afe_data``, ``cfg_addr``, ``cfg_req``, ``cfg_wdata[0]`` to ``cfg_wdata[24]``, ``cfg_wdata[28]`` to ``cfg_wdata[31]``, ``cfg_we``, ``ref_data``, ``ref_sym``, ``rst_adc_n``, ``rst_cfg_n``
     - 0.3146
     - none
   * - ``cfg_ack``, ``cfg_irq``, ``cfg_rdata``, ``fft_data``, ``fft_sym``, ``fft_valid``, ``scan_out``
     - none
     - 1.4136
   * - ``rst_core_n``, ``scan_en``, ``scan_in``, ``test_mode``
     - 0.3146
     - 2.0154
   * - ``cfg_wdata[25]`` to ``cfg_wdata[27]``
     - none
     - none
   * - ``clk_cfg``
     - 0.2262
     - 2.0154
   * - ``clk_core``
     - 0.7124
     - 8.0616
   * - ``adc_clk``
     - 0.7124
     - none
   * - ``scan_clk``
     - 1.8486
     - 8.0616

The stricter copy of the kit's antenna deck, which counts a diode only where
it is joined at the layer being judged or below, runs on the block's GDS with
``make rxfe4-antenna-strict`` and fails on a ratio over 1.1 times its rule's
limit (220 for the metal ratio). On rxfe4-route-1 it found no item in
665 s on four threads. ``make signoff`` runs it on the GDS of ``rxfe4-lp``
and ``rxfe4-lp-eco2`` (``make rxfe4-lp-antenna-strict``,
``make rxfe4-lp-eco2-antenna-strict``), where two gates of the scan
flip-flop ``u_afe_capture.samples[45]`` read 201.8 and stand. It counts the
metal inside the SRAMs, which ``check_antennas`` does not, so every SRAM input
pin of ``rxfe4-lp`` that logic drives has a diode beside it. The block's GDS
holds only the block's wires, so the
chip's own run of that deck on its merged layout is what covers the nets into
the pins.

Low-power variant rxfe4-lp
--------------------------

``rxfe4-lp`` takes the place of ``rxfe4`` in the same chip slot at less
power. Its views carry the same names (``rxfe4``), and its abstract is that of
release 2.0: ``make rxfe4-lp-compare-abstract`` finds no difference in size,
pins, layers, shapes, obstructions or the TopMetal1 supply straps, only six
antenna notes: ``clk_cfg``'s entries in another order, and the diffusion area
behind ``scan_in[1]`` to ``scan_in[5]``, whose input cells changed. The first
three now carry 6.0462 um2 of diffusion on TopMetal1 (2.0154 before), and
``scan_in[4]`` and ``scan_in[5]`` none (2.0154 before), with the same gate
area, so the chip's antenna check of the nets to those two pins must count
no diode inside the block. The chip places, supplies and tests it as
``rxfe4``. What differs is its power, the clock tree
path of each clock pin and the timing of its ports, and the chip must take
its Liberty views and time again. The figures below are from run
rxfe4-lp-route-4 of release 2.3, rebuilt and signed off by the clean run of
commit 4abf66d (run record rxfe4-lp memory input diodes); release 2.1's run
rxfe4-lp-route-3 and the earlier passes are in run records rxfe4-lp route 1
to 3.

Power
~~~~~

The grid and supply pins are those of ``rxfe4``. Sign-off of
rxfe4-lp-route-4 draws 93.7 mW on the workload run (typical corner), against
99.4 mW for ``rxfe4``, and gives a worst static drop of 0.107% of the supply
from the block's pins (``rxfe4``: 0.09%). The chip grid may therefore drop at
most 2.89% (34.7 mV) down to the pins.

Clock tree paths
~~~~~~~~~~~~~~~~

``make rxfe4-lp-compare-liberty`` writes every difference of the Liberty
views from release 2.0's to ``build/rxfe4_lp/compare/liberty.txt``. The clock
tree paths change as follows (rise, in ns, release 2.0 to rxfe4-lp-route-4):

.. list-table:: Latest clock tree path, rising edge, rxfe4-lp-route-4 against rxfe4-route-1 (ns)
   :header-rows: 1

   * - Clock
     - Views
     - Slow
     - Typical
     - Fast
   * - ``clk_core``
     - func, capture
     - 2.263 to 2.110 (-0.153)
     - 1.423 to 1.339 (-0.084)
     - 0.946 to 0.907 (-0.039)
   * - ``adc_clk``
     - func, capture
     - 1.440 to 1.363 (-0.077)
     - 0.897 to 0.849 (-0.049)
     - 0.593 to 0.557 (-0.036)
   * - ``clk_cfg``
     - func, capture
     - 0.872 to 0.841 (-0.032)
     - 0.542 to 0.524 (-0.019)
     - 0.351 to 0.342 (-0.009)
   * - ``scan_clk``
     - shift
     - 2.290 to 2.147 (-0.144)
     - 1.433 to 1.347 (-0.086)
     - 0.964 to 0.915 (-0.049)

The earliest paths move by at most 0.078 ns (``scan_clk``, falling edge,
shift, typical), inside the 0.10 ns aim, and ``clk_core``'s (the OCC control
flip-flops) by less than 0.01 ns. The latest ``clk_core`` and ``scan_clk``
paths are earlier by more than the 0.10 ns aim at the slow corner (0.153 and
0.174 ns for ``clk_core``'s rising and falling edges, 0.144 and 0.156 ns for
``scan_clk``'s; in the first pass they were later by 0.164 and 0.148 ns), and
``adc_clk``'s falling edge by 0.105 ns, so a chip that balances its tree
against release 2.0's views must balance ``clk_core``, ``scan_clk`` and
``adc_clk`` again for this block.

Timing at the boundary
~~~~~~~~~~~~~~~~~~~~~~

Every port arc of the views differs from release 2.0's, because the variant
is placed and routed anew from its own netlist. Per mode and corner, 88 to
238 arcs move by more than 0.10 ns (1,373 in all), at most 1.187 ns (setup of
``cfg_wdata[4]`` against ``scan_clk``, shift, slow). The ports with the most
such entries are ``afe_data``, ``cfg_wdata``, ``cfg_rdata``, ``cfg_addr``,
``scan_in`` and ``fft_data``. Every arc stays
within the port budgets of ``rxfe4`` (sign-off's ``slack`` check), so a chip that meets those budgets needs no change, but a
chip timed on release 2.0's views must be timed again on the variant's. The
registers that the budgets count from are chosen by the same rule as for
``rxfe4``.
