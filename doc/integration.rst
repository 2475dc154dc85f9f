Integration notes
=================

``rxfe`` is delivered as a hard macro that the chip places once per coax port,
four times in all. This note lists what the chip team needs to place, supply,
clock and time it. Ports and registers are in the interface document
(Cochabamba-RXFE interface).

Views
-----

``make views`` writes every hand-off view into ``build/views/`` from the
routed database.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - layout
     - ``rxfe.gds``
     - with the kit's SRAM layouts merged in
   * - abstract
     - ``rxfe.lef``
     - pins, obstructions on Metal1 to TopMetal1, supply pins on TopMetal1
   * - timing
     - ``rxfe_slow.lib``, ``rxfe_fast.lib``, ``rxfe_typ.lib``
     - each written in a session of its own with one corner loaded
   * - netlist
     - ``rxfe.v``
     - final netlist with scan stitched
   * - parasitics
     - ``rxfe_slow.spef``, ``rxfe_fast.spef``
     - extracted from the routed database
   * - constraints
     - ``func.sdc``, ``shift.sdc``, ``capture.sdc``
     - the block's own constraints per mode

Placement
---------

* The block is placed in R0 or MY only. MX and R180 turn the SRAMs' pin edges
  away from the logic they serve, which is not what was timed.
* Pins are on their edges as listed in the interface document: AFE west,
  reference south, FFT east, register port, clocks and scan north.
* Nothing of the block is drawn on TopMetal2, which belongs to the chip grid.
  Chip straps may run over the block freely, within the kit's TM2.bR rule
  against each other.

Power
-----

The block's supply pins are its TopMetal1 straps, ``VDD`` and ``VSS``. The chip
grid joins them from TopMetal2 with vias only. The SRAM array supply
(``VDDARRAY!``) is joined to ``VDD`` inside the block.

The requirements allow a static drop of 3% per rail over the whole chip. The
block uses its own share, measured from its TopMetal1 pins, and the chip grid
must keep the drop down to those pins within the rest. The measured block share
is in the README.

Clocks and resets
-----------------

* ``adc_clk`` and ``clk_core`` are 105.984 MHz, from the AFE and the chip clock
  generator. They share a reference, but the block treats them as
  asynchronous. ``clk_cfg`` is 20 MHz and ``scan_clk`` 25 MHz.
* Each fast clock enters through its own OCC inside the block. The block's
  insertion delay is in the timing views, so the chip tree balances against
  the Liberty latency, not against the clock pins.
* Resets are asynchronous, active low, and synchronized inside. Their minimum
  lengths and effects are in the specification.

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

Antennas
--------

The abstract written by OpenROAD carries no antenna values. Nets that cross the
block edge can break the antenna rule in the chip while the block's own check
passes. An ``sg13g2_antennanp`` diode should be placed at the chip level beside
each gate that drives a block input and beside each block output's load.

Test
----

The chip's tester drives ``test_mode``, ``scan_en``, ``scan_clk`` and the eight
chains of each copy. The tester protocol (setup of ``test_mode`` before
``scan_en``, the 80 ns capture window and the first shift edge two ``scan_clk`` periods
after ``scan_en`` rises) is in the specification. In func the chip ties
``test_mode`` and ``scan_en`` low.
