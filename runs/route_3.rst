Route 3: every mode repaired, sign-off parasitics in the flow
=============================================================

Route-2 missed setup and hold in func and capture by a few tens of
picoseconds, hold in shift by 0.654 ns, one SRAM output's capacitance and 123
port buffers. Route-3 is a full run from synthesis of the RTL of commit
614fe38 (the LMS step registered, see the LMS step pipeline record) with the
flow of commit 3773b43, eight threads, in ``build/flow``. Its ECO stopped
twice and was mended before it ran through: resized cells were locked in
place and one overlapped a neighbour, and a second electrical repair after
setup repair could not rebuild a global route (RSZ-0074), so setup repair now
keeps the buffers instead. Two trials on route-2's databases came first and
decided the flow changes.

.. image:: route_3.png

*Route-3, final database, RTL of commit 614fe38 and flow of commit 3773b43.*

Trials
------

Multi-mode repair. The installed OpenROAD reads several modes with
``read_sdc -mode`` and ``define_scene``, but with our constraints the timer
crashed (signal 11 in ``ArrivalVisitor::enqueueRefPinInputDelays``), because
the register-port and reference budgets are input delays against a reference
pin. The flow therefore repairs one mode a session, as sign-off times one
mode a session: func and capture with the tree, shift in a stage of its own,
and an ECO round for each.

Parasitics. On route-2's final database the flow read +0.24 ns of setup slack
where sign-off read -0.030 ns. Sign-off extracts with the kit's rules and 20
ohm vias and scales the capacitance by 1.12 at slow and 0.88 at fast. With
that SPEF loaded in the flow's own session the flow read exactly -0.030 ns and
-0.015 ns, so the wire estimate and the flow's extraction now scale the same
way.

Incremental routing in the ECO. The detailed router writes extended end
points on its stubs to the SRAM and port pins, which lie off its track grid.
On route-2's routed database exactly 2,184 nets had such points, 1,983 on SRAM
pins and 201 on ports, and no other net. Its incremental reader then takes two
of those paths for a diagonal wire and stops:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2237.28, 707.28)
                    end=(2247.84, 708.96), layer Metal3 on net fft_data[20]

With those nets' wires removed as well as the touched ones, the first
iteration of the incremental route reported 278,768 violations (114,265 shorts
on Metal3), so incremental detailed routing of this database was given up.
The ECO now ends its incremental global route, which gives new guides only to
the touched nets, and routes every signal wire again along its guide. On
route-2's database that converged to 0 violations in five iterations, about
eight minutes.

Clock tree. The branch report at placement showed where the insertion went:

.. list-table::
   :header-rows: 1

   * - Change
     - Latest core sink at placement (slow, scaled wires)
   * - route-2's tree
     - 2.729 ns, rank engine gate, half-trunk end driving 0.40 pF in 0.46 ns
   * - a driver for each half-trunk branch, small gates on their driver
     - 2.700 ns, now the search gate on the die centre
   * - the search gate's branch from the OCC root instead of the centre
     - 2.789 ns, so it was taken back
   * - core OCC scan gate on the scan_clk port (shift only)
     - shift within 0.02 ns of func, against 0.16 ns before

Flow changes
------------

- Scaled wire estimate and extraction, as above.
- A buffer at every port but the clocks, at its pin; the net from port to
  buffer is kept from repair.
- SRAM outputs whose net spans over 80 um get a buffer at the pin, and SRAM
  inputs under 0.15 ns of hold slack after the tree get a delay cell.
- ``cts_shift``: in shift, buffers ahead of the register port's and the adc
  scan multiplexer inputs until their mean arrival meets the core's (7 and 2
  here), then hold repair with the shift constraints (106 buffers).
- ECO in two rounds, func and shift, each with incremental global routing and
  a full detailed route along the guides.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 2
     - Route 3
   * - Setup WNS, func, slow (sign-off)
     - -0.030 ns
     - +0.147 ns
   * - Hold WNS, func, fast (sign-off)
     - -0.015 ns
     - +0.038 ns
   * - Hold WNS, shift (sign-off)
     - -0.654 ns
     - +0.038 ns (fast), +0.139 ns (slow)
   * - Flow's own setup and hold, func, on the final database
     - not comparable
     - +0.15 ns and +0.04 ns
   * - Capacitance misses
     - 1 (66.5 fF)
     - 0
   * - Ports without a buffer
     - 123
     - 0 that switch (196 port buffers)
   * - Core insertion, worst mode (shift, slow)
     - 2.676 ns (unscaled wires)
     - 2.585 ns (scaled wires)
   * - Core skew, slow, SRAM clock pins included
     - 0.506 ns
     - 0.640 ns
   * - Global route overflow, detailed route violations
     - 0, 0
     - 0, 0
   * - Standard-cell area
     - 664,915 um2
     - 669,209 um2

The ECO's func round found setup met (+0.12 ns) and hold at -0.05 ns, and left
hold at +0.034 ns after 82 changed cells; the shift round found +0.01 ns and
changed 5.

Sign-off
--------

``signoff run signoff/rxfe.toml --record`` on this database passed slack in
every mode and corner, electrical, clocks, gatesim (the window run included),
crossings, equivalence, LVS and the rest up to the figures below. Each pending
row of route-2's misses failed as "nothing fails under the pending row".

.. code-block:: text

   FAIL  grid         6 of 7 items passed
         fail pins: 18 supply pins are on no net of their kind (global_connect
         ties cells that were added late): clock_scan_balance_adc_1/VDD, ...

The scan clock balance buffers were marked dont_touch before
``global_connect``, which skips such cells. The own clock-tree check failed
on skew:

.. code-block:: text

   core   slow    2728      1.930      2.569    0.640  gen_cluster[2].u_cluster.product1[70]$_DFF_P_/CLK
   ERROR core slow: skew 0.640 ns over 0.6 ns

The earliest sink is the rank memory's clock pin. The tree leads each SRAM
clock for its read path, and after routing this one ran 0.64 ns ahead of the
latest register. Both are fixed in route-4. The scan shift simulation, the
OCC simulation at slow and fast, the four-state reset run and the TopMetal2
check passed on this database.
