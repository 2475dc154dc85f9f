Cochabamba-RXFE specification
=============================

Cochabamba-RXFE is the receive front end and reflection canceller of one G.fast
coax port. It takes four 12-bit AFE samples per ``adc_clk`` cycle, halves the
rate in a half-band decimator, crosses into ``clk_core`` through an elastic
FIFO, subtracts the estimated reflections of the port's own transmit signal,
folds the cyclic-extension head into the symbol tail and streams two 16-bit
samples per ``clk_core`` cycle to the FFT block. It is one hardened level,
``rxfe``, on IHP SG13G2, which the chip places four times.

This document is the specification. Ports and registers are in the interface
document (Cochabamba-RXFE interface). The bit-exact model in ``model/``
implements the arithmetic and the cycle rules given here.

Rates and sizes
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``adc_clk`` and ``clk_core``
     - 105.984 MHz (9.435 ns), same reference, unknown phase
   * - ``clk_cfg``
     - 20 MHz (50 ns), asynchronous
   * - ``scan_clk``
     - 25 MHz (40 ns), shift only
   * - AFE input
     - 423.936 MS/s, four 12-bit samples per ``adc_clk`` cycle
   * - Decimated and output rate
     - 211.968 MS/s, one pair of samples per cycle
   * - Reference
     - one pair of 10-bit samples per ``clk_core`` cycle
   * - History depth
     - 1,024 pairs (2,048 samples, 9.66 us) per memory
   * - Symbol
     - 4,096 samples (2,048 pairs) plus an extension of up to 1,024 samples
   * - ``NUM_CLUSTERS``
     - 3 (3 to 5 allowed, set after the first synthesis), three taps each

Sample index *s* counts samples on the reference's time base. Pair *p* holds
samples 2p (even, low bits) and 2p+1 (odd, high bits).

Number formats
--------------

All samples and coefficients are two's complement. Rounding is "add half and
shift right arithmetically", written rnd(v, n) = (v + 2^(n-1)) >>> n, with
rnd(v, 0) = v. sat16(v) clamps to -32768..32767.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Scale
   * - AFE sample x
     - 12
     - AFE LSB
   * - Decimated sample y, error e, output o
     - 16
     - 1/16 AFE LSB (y = 16 x at DC)
   * - Reference sample r
     - 10
     - reference LSB
   * - Coefficient c
     - 16
     - 1/256 decimated LSB per reference LSB
   * - Product c r
     - 26
     - full precision
   * - Echo sum over all taps of a lane
     - 30
     - full precision, rounded once by rnd(., 8)

Half-band decimator
-------------------

The filter has 31 taps. Its centre tap is 1/2 and only odd offsets from the
centre are non-zero. Coefficients are integers on a scale of 2^16.

.. list-table::
   :header-rows: 1

   * - Offset from centre
     - 0
     - ±1
     - ±3
     - ±5
     - ±7
     - ±9
     - ±11
     - ±13
     - ±15
   * - h
     - 32768
     - 20671
     - -6400
     - 3303
     - -1865
     - 1041
     - -541
     - 245
     - -70

The side coefficients sum to 16384, so the DC gain is exactly 1. The set is a
least-squares fit of a flat passband from 0 to 0.2 fs (0 to 84.8 MHz at
fs = 423.936 MHz). Passband ripple is 0.047 dB. The stopband from 0.3 fs
(127.2 MHz) is at most -48.69 dB, at 0.3 fs, by the half-band symmetry.

With x[i] the AFE samples in arrival order, decimated sample m is::

    acc[m] = 32768 x[2m-14] + sum over k in {1,3,...,15} of h(k) (x[2m-14-k] + x[2m-14+k])
    y[m]   = sat16(rnd(acc[m], 12))

The newest sample used is x[2m+1]. When the odd input samples are zero, y[m] is
exactly 8 x[2m-14]. The testbench uses this to build received signals that the
canceller can remove exactly.

``afe_data[11:0]`` carries the oldest sample of a cycle, ``afe_data[47:36]``
the newest. ADC cycle 0 is the first ``adc_clk`` cycle after the adc reset
synchronizer releases (the second rising edge of ``adc_clk`` after
``rst_adc_n`` rises starts it). The samples on the pins during ADC cycle q are
x[4q] to x[4q+3]. Samples before cycle 0 are zero. Decimated pair n is
(y[2n], y[2n+1]).

The decimator writes one FIFO word at the end of every ADC cycle from cycle 0
on. Word j (written at the end of ADC cycle j) holds decimated pair j - 4, and
words 0 to 3 hold zeros. The four cycles are the capture register, two filter
stages and the filter output register.

Clock crossing
--------------

``cdc_fifo`` holds 8 words of one pair each. The write side writes every
``adc_clk`` cycle and never looks at the read side. The write pointer is a
16-bit Gray counter, synchronized into ``clk_core`` by two flip-flops. Its low
three bits address the storage, and all 16 bits give the read side the absolute
word number.

A reader that reads "when not empty" would skip a read whenever the Gray
pointer meets the synchronizer's sampling edge, so the FIFO is elastic instead:

1. After either reset ends, or from the edge after a FIFO restart (release
   1.1), the read side discards what the FIFO holds: it sets its read pointer
   to the synchronized write pointer.
2. It starts when the synchronized fill (write pointer minus read pointer)
   reaches 2 words.
3. From then on it reads one word every cycle without looking at the fill.
4. A synchronized fill of 0 at a read sets the sticky underflow flag, and a
   fill above 7 sets the sticky overflow flag. Neither stops the reading.

Once started, a word reaches the subtractor a fixed number of cycles after it
was written. Let C be the core cycle count (core cycle 0 is the first
``clk_core`` cycle after the core reset synchronizer releases, and the second
rising edge of ``clk_core`` after ``rst_core_n`` rises starts it). The read side
reports ``FIFO_OFFSET`` = (C - j) mod 2^16, where C is the cycle at whose end
word j is captured in the error register. The offset is constant after a start
and changes only at a new start. The word passes a read register in ``clk_core`` before the subtractor,
so no arithmetic sits inside the crossing. The start latency (write to error
register) is 4 to 6 cycles of ``clk_core``, depending on the clock phase. With edges close
together it can differ by one cycle between two starts at the same phase, which
is why firmware reads ``FIFO_OFFSET`` and searches again after any reset.

When ``rst_adc_n`` asserts, the read side learns it through a two-flop
synchronizer of the raw reset in ``clk_core``. It stops reading at the first
edge at which that synchronizer shows the reset, clears its read-side state at
the same edge and then applies rule 1. No word written before the reset is
read after it. The stop and clear happen at ``clk_core`` edges. Nothing in the
core domain is cleared asynchronously by another domain's reset.

Release 1.1 adds a restart of the read side by a register write (``FIFO_CMD``,
interface document, FIFO restart). At the edge at which the write is carried
out, the read side stops and clears exactly as at the first edge at which the
adc reset shows, and from the next edge it applies rules 1 and 2. The write
side, the crossing and every other register are left as they are. The restart
is decoded in ``clk_core`` from the register port's held address and data, so
it needs no new crossing and no new reset.

Alignment contract
------------------

The transmit path delays its reference so that the received pair containing
samples 2p and 2p+1 is captured in the error register at the end of core cycle
p - 1, one cycle before reference pair p is at the ``ref_data`` pins. The
received pair from FIFO word j is therefore received pair p = j + FIFO_OFFSET + 1.

Reference pair p is on ``ref_data`` during core cycle p. ``ref_data[9:0]`` is
r[2p] and ``ref_data[19:10]`` is r[2p+1]. Pairs before core cycle 0 are zero.

An echo of r[s] with delay D lands in received sample s + D. So the reference
pair at the port in cycle t is subtracted from the received pair captured at
the end of cycle t + 11 + floor((D - 24)/2), as the plan states.

Reference path
--------------

.. list-table::
   :header-rows: 1

   * - Edge (end of cycle)
     - Register
   * - t
     - ``ref_capture`` at the south edge
   * - t + 1
     - history write into every memory, at address t mod 1024
   * - C - 6
     - history read (newest word of the cluster's window)
   * - C - 5
     - read register at the macro pins
   * - C - 4
     - window, four of six samples per lane
   * - C - 3
     - products
   * - C - 2
     - cluster sum, three taps per lane
   * - C - 1
     - echo sum of all clusters
   * - C
     - error register

For a cluster whose first tap is at delay D, the error captured at the end of
cycle C (received pair p = C + 1) is, for lane l in {0, 1}::

    echo_l = sum over clusters c, taps k in {0,1,2} of coef[c][k] * r[2p + l - D_c - k]
    e_l    = sat16(rx_l - rnd(echo_l, 8))

``coef[c][k]`` is the coefficient register as it was during cycle C - 3.
The newest word read is pair p - floor(D/2), and the read lag (write address
minus read address at the same edge) is L(D) = floor(D/2) - 8 words. The first
tap's delay is accepted from 22 to 2,045, so L runs from 3 to 1,014 and no read
ever addresses the word being written. The lower bound is 22 rather than 24 so
that a 24-sample reflection stays cancellable after a start whose crossing is
one cycle shorter (it then appears at D = 22 or 23). Nine register stages are
used from the port to the error register, with L(24) = 4, so two cycles of the
eleven allowed remain as margin.

Every memory keeps a fill count of words written since the core reset,
saturating at 1,024. A word read with a lag beyond the fill count reads as
zero. The model treats every reference pair before core cycle 0 as zero, which
gives the same result. History memories are written every cycle, whether or not
their cluster is enabled, so a cluster enabled again never reads stale words.

Cluster settings
~~~~~~~~~~~~~~~~

A cluster's delay and enable are written into pending registers. All pending
settings of the core (cluster delays and enables, ``LMS_EN``, ``LMS_MU``,
``WIN_CFG``) are copied into the active settings at the end of cycle A + 1,
where A is the core cycle in which ``ref_sym`` is at the port. Every
``ref_sym`` copies them, including one that the window ignores. ``LMS_EN`` and
``LMS_MU`` govern the updates that use errors captured from the end of cycle
A + 1 on. A symbol uses the ``WIN_CFG`` that takes effect at its own ``ref_sym``. For a
cluster, and the error captured at the end of cycle C:

* C <= A + 8 uses the old settings,
* C = A + 9 and C = A + 10 take no contribution from a cluster whose delay or
  enable changed, and make no LMS update of its coefficients,
* C >= A + 11 uses the new settings.

Where two copies within two cycles change a cluster, the errors that either
copy blanks take no contribution from it and make no LMS update of it.

A disabled cluster contributes zero and its coefficients are not updated. Its
coefficients keep their values and stay writable from the register port.

LMS tracker
-----------

One coefficient is updated per cycle, round robin over all 3 x NUM_CLUSTERS
coefficients, numbered i = 3c + k. The error captured at the end of cycle C
updates coefficient i = C mod (3 NUM_CLUSTERS), when ``LMS_EN`` is set, the
error is valid, and cluster c is enabled and not in a settings change::

    g    = e_0 * r[2p - D_c - k] + e_1 * r[2p + 1 - D_c - k]      (p = C + 1, 27 bits)
    coef = sat16(coef + rnd(g, LMS_MU))                            at the end of cycle C + 3

The reference samples are the ones the cluster used for that error, carried in
the cluster's delay line. A register-port write to the same coefficient at the
same edge wins, and the LMS result is dropped. An update therefore first
affects the error captured at the end of cycle C + 7. With zero reference
samples (before reset) g is zero and the coefficient is unchanged.

Search
------

The search has its own history memory. It correlates the sign of the error,
sgn(e) in {-1, 0, +1}, with the reference at four adjacent delays d = 4w to
4w + 3 for window w in 0..511::

    acc[j] = sum over valid error pairs p in the window, lanes l, of sgn(e_l) * r[2p + l - 4w - j]

A write of 1 to ``SEARCH_CMD.START`` arms a sweep. It starts at the next
``ref_sym`` (cycle A): the rank list is emptied, and the first window collects
the 2^``LEN_LOG2`` valid errors beginning with the error captured at the end of
cycle A + 16. Each later window collects the next 2^``LEN_LOG2`` valid errors,
from ``FIRST_WIN`` to ``LAST_WIN``. Errors that are not valid (receive side not
started) are skipped and not counted. The sign is delayed by a fixed number of
cycles so that the read lag is 1 + 2w words, from 1 at w = 0 to 1,023 at
w = 511.

At the end of each window all four accumulators are candidates, offered to the
rank engine in the order j = 0, 1, 2, 3. ``LEN_LOG2`` is 10 to 15, because
the shortest window must cover four insertions. An insertion at the head of a
full list takes 192 cycles (63 entries moved in three cycles each, plus
three). Every other insertion takes less, and its exact length is free. Four
head insertions take 768 cycles, and a window of 1,024 pairs leaves 256 cycles
for register reads, which delay an insertion by one cycle each. A write of 1 to
``SEARCH_CMD.STOP`` ends a sweep without the done flag.

Rank list
~~~~~~~~~

The rank memory keeps up to 64 entries sorted by magnitude ``|acc|``, largest
at entry 0. A candidate is inserted ahead of the first entry with a strictly
smaller magnitude, or appended if there is none and the list holds fewer than
64 entries. If the list is full, the last entry falls off. A candidate no
larger than the last entry of a full list is dropped. Ties keep the older
entry first. An entry holds the delay (11 bits), the sign of acc and the
magnitude (26 bits).

When the last window's candidates are all inserted, ``SWEEP_DONE`` is set and
the busy flag clears, both at one edge as a register read sees them. The list
is complete then. The entry count restarts at
zero when a sweep starts, and entries at or beyond the count read as zero, so
no entry of an earlier sweep is ever returned.

A register read takes the rank memory's port for one cycle, in any cycle in
which the insertion does not write a moved entry. It waits at most one cycle
and delays an insertion by one cycle. Reading an entry's low word copies the
whole entry into a holding register, and the high word is read from that
register, so an entry is never read torn. During a sweep the list is read as it
stands at that moment.

Receive window
--------------

``ref_sym`` marks reference pair A as the first pair of a symbol's extension.
The received pairs of that symbol are p = A to A + E/2 - 1 (extension) and
A + E/2 to A + E/2 + 2047 (body). E is ``EXT_LEN`` (even, 0 to 1,024) and
W = 2^``WIN_LOG2`` (2 to 1,024) is the fold length, or zero when ``WIN_LOG2``
is 0. ``WIN_CFG`` is refused when W > E.

The window keeps the last W samples of the extension in the head memory. Body
sample n (0 to 4,095) is output as o[n] = e[n] for n < 4096 - W. In the tail,
with i = n - (4096 - W) and head sample h[i] (extension sample E - W + i, the
copy of body sample n)::

    o[n] = sat16(e[n] + rnd((h[i] - e[n]) * (2i + 1), WIN_LOG2 + 1))

The head weight (2i+1)/2W rises across the tail and the body weight falls, and
the two sum to one, so a signal that repeats exactly passes unchanged. The head
is used only when every sample of it was captured from a valid error after the
last core reset. Otherwise the tail weight is one (o = e).

Body pair b is presented on ``fft_data`` with ``fft_valid`` high during core
cycle A + E/2 + b + 3, and ``fft_sym`` marks b = 0. Output pairs are
consecutive, 2,048 per symbol, so the stream never stalls. Outside a body
``fft_valid``, ``fft_sym`` and ``fft_data`` are zero. A ``ref_sym`` at cycle A' is
ignored, and sets ``SYM_ERROR``, unless A' >= A + E/2 + 2048 for the symbol in
progress. An invalid error inside a symbol, extension
included, sets ``RX_GAP``, and an invalid body sample is output as zero.

AFE to output latency
---------------------

.. list-table::
   :header-rows: 1

   * - Segment, from the ``adc_clk`` edge that captures the impulse
     - Cycles
   * - group delay, to the capture of the newest sample of the centre-tap pair
     - 3 or 4
   * - two filter stages, output register and FIFO write
     - 4
   * - crossing, read register and error register (start fill 2, worst phase)
     - up to 6
   * - window alignment, fold and output register
     - 3
   * - total
     - up to 17

The group delay is 3 cycles for an impulse on the first sample of an AFE word
and 4 for one on the third. The testbench measures the figure with impulses on
even AFE samples and the canceller off. It counts ``clk_core`` periods from the ``adc_clk`` edge that
captures the impulse to the ``clk_core`` edge that presents the sample carrying
the centre tap. The limit is 18.

Clocks and test modes
---------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - adc domain
     - core domain
     - cfg domain
   * - func
     - 0
     - 0
     - ``adc_clk``
     - ``clk_core``
     - ``clk_cfg``
   * - shift
     - 1
     - 1
     - ``scan_clk``
     - ``scan_clk``
     - ``scan_clk``
   * - capture
     - 1
     - 0
     - two ``adc_clk`` pulses
     - two ``clk_core`` pulses
     - ``clk_cfg``, pulsed by the tester

Each fast domain has an ``occ``. Its output is a kit multiplexer (``u_out_mux``)
between a gated functional clock (``u_func_cg``) and a gated ``scan_clk``
(``u_scan_cg``), both integrated clock gates. The OCC's control flip-flops run
on the functional clock, are reset by the domain's raw reset and are not
scanned. ``test_mode`` and ``scan_en`` reach them through two-flop
synchronizers.

* func: the functional gate is open, the multiplexer selects it and the scan
  gate is closed.
* Entering shift (synchronized ``scan_en`` and ``test_mode`` both high): the
  functional gate closes at the next functional edge. One full functional
  cycle later the multiplexer select moves to the scan side, and one cycle
  after that the scan gate's enable rises. The scan gate's latch is
  transparent only while ``scan_clk`` is low, so a ``scan_clk`` pulse is
  passed whole or not at all.
* Entering capture (``scan_en`` falls with ``test_mode`` high): the scan gate's
  enable falls, one cycle later the select moves back, one cycle later the
  functional gate opens for exactly two cycles, giving one launch and one
  capture pulse, and then stays closed until ``scan_en`` rises.
* Leaving test mode (``test_mode`` low): the same sequence as entering
  capture, with the functional gate left open.

``clk_test_mux`` selects ``scan_clk`` for the cfg domain when ``test_mode`` and
``scan_en`` are both high and ``clk_cfg`` otherwise.

Tester protocol:

* ``test_mode`` is stable for at least four functional periods before
  ``scan_en`` rises.
* ``scan_en`` stays low for at least 80 ns in capture.
* The first shift edge comes at least two ``scan_clk`` periods (80 ns) after
  ``scan_en`` rises, and ``scan_clk`` is low while ``scan_en`` changes. The OCC
  needs up to four functional periods to open the scan path, and at the slow
  corner the scan enable tree and the clock insertion add about 3 ns to that,
  so one period of ``scan_clk`` is not enough.
* ``clk_cfg`` is low while ``scan_en`` changes and is pulsed only by the tester
  in capture. ``clk_test_mux`` is a plain multiplexer on ``test_mode`` and
  ``scan_en``, so a high ``clk_cfg`` at a change of ``scan_en`` would give every
  cfg-domain flip-flop an edge that races its scan enable.
* Resets are held high in both test modes. In test mode the reset
  synchronizers pass the reset pins straight through.

Functional state is not kept through shift. A scan flip-flop takes its scan
input at every edge it sees while ``scan_en`` is high, and that includes the
functional edges that pass before the OCC has moved to ``scan_clk``. After
shift, the functional state is whatever was shifted in. It is defined again by
a reset or by the next scan load.

The OCC simulation counts, at gate level with back-annotated delays, exactly
two pulses per capture and no pulse narrower than 45% of the period at any mode
change, with the phase of every change swept.

Clock insertion budget
~~~~~~~~~~~~~~~~~~~~~~

Each fast domain must have at most 2.7 ns of insertion delay from its source
port and at most 0.6 ns of skew, in every mode, OCC included. SRAM clock pins
count as sinks. A tree that clock tree synthesis builds alone from the north
channel exceeds the limit (Design review, R9), so the upper core tree is placed
by script:

* The core OCC stands at the mouth of the west north channel, under the
  ``clk_core`` and ``scan_clk`` pins. ``clk_core`` drives only the OCC's
  functional gate and a small buffered branch for its control flops.
  ``scan_clk`` drives only the OCC's scan gate and one buffer that starts the
  placed lines to the adc OCC and to the register port's clock multiplexer.
  With a buffer ahead of the scan gate, as on route-2, shift was 0.16 ns later
  than func.
* A trunk of ``sg13g2_buf_16``, one about every 500 um, runs from the OCC to
  the die centre and on as two half-trunks.
* Unit clock gates over more than 100 registers hang on the die centre, each
  behind a buffer of its own beside the gate. The other core registers go to
  eight region taps (four across, two high), each at the centroid of its
  sinks.
* Every branch of a half-trunk starts with a driver of its own beside the
  half-trunk's end, one for each region tap and one for each smaller unit
  clock gate, which hangs on its driver directly. In route-2's tree the
  half-trunk's end drove its taps and gates itself, over 0.4 pF in 0.46 ns.
* Clock tree synthesis builds only the leaves below the taps and gates. Early
  branches then get buffers at their root until their earliest sink is within
  0.3 ns of the latest sink of the clock.
* The adc OCC stands at the ``adc_clk`` pin with one tap for the whole domain.

In shift every domain runs on ``scan_clk`` and the paths between domains are
timed. The register port's tree is only three levels deep and the adc tree is
short, so the ``cts_shift`` stage adds buffers ahead of the scan inputs of the
register port's clock multiplexer and of the adc OCC until each domain's mean
arrival in shift is within 50 ps of the core's. Route-4 has seven on the
register port and two on the adc OCC. They carry no clock in func.

The route-4 column is the path to the latest core sink (a product register of
cluster 2) in func at the slow corner, from a path report on the final
database with the slow SPEF and the 5% late derate.

.. list-table::
   :header-rows: 1

   * - Segment, core domain, slow corner
     - Budget (ns)
     - Route-4 (ns)
   * - pin to OCC output, OCC gate and multiplexer
     - 0.6
     - 0.484
   * - trunk to the die centre
     - 0.5
     - 0.495
   * - upper tree to the gate or region tap, balance buffers included
     - 0.6
     - 0.520 (three balance buffers)
   * - unit clock gate
     - 0.2
     - 0.184
   * - leaf buffers
     - 0.4
     - 0.884 (five levels)
   * - total (limit 2.7)
     - 2.3 before derate
     - 2.567

The leaves take more than twice their budget, and the other segments stay
within theirs. In shift ``scan_clk`` reaches the OCC output 0.014 ns later
than ``clk_core``, so shift is the worst mode at 2.581 ns. Core skew is
0.547 ns in every mode. The figures per domain, mode and corner are in the
integration notes (Clocks and resets).

SRAM clock pins are sinks of the same tree and should not arrive later than
their read registers, because the read path binds. Clock tree synthesis
delays each SRAM clock until it leads its earliest read register by at most
100 ps. After routing an SRAM clock can run well ahead of the tree, and on
route-3 the rank memory's clock led the latest core register by 0.64 ns, over
the skew limit. The ECO's func round therefore gives an SRAM clock pin more
than 0.5 ns ahead of the latest core register one buffer for each 0.1 ns
beyond that, four at most, and its hold repair covers the memory's inputs.
Route-4 took two buffers on the rank memory's clock and one on each port of
the head memory. In the flow's final clock report three SRAM clocks arrive
later than their earliest read register, the history memory of cluster 1 by
0.090 ns, the rank memory by 0.160 ns and the head memory by 0.167 ns.
Sign-off setup is met in every mode and corner with them.

Resets
------

``rst_adc_n``, ``rst_core_n`` and ``rst_cfg_n`` are asserted asynchronously and
released through a two-flop synchronizer in their own domain. A reset must be
held for its minimum length with its clock running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_adc_n``
     - 8 cycles of ``adc_clk`` and 8 of ``clk_core``
     - clears the capture, decimator and FIFO write side at once. Within three
       ``clk_core`` edges the read side stops, clears and waits for a new
       start. Errors are invalid until then.
   * - ``rst_core_n``
     - 8 cycles of ``clk_core``
     - clears every core register, coefficient, fill count, the rank count,
       status flags and settings to their reset values, and restarts core
       cycle count C. A register transfer in progress waits and is carried
       out after the reset ends, unless it had already been made.
   * - ``rst_cfg_n``
     - 4 cycles of ``clk_cfg``
     - clears the cfg side of the register port. A transfer in flight is
       carried out exactly once or not at all.

No port accepts a transfer while the logic behind it is in reset: the AFE and
reference inputs are ignored until the first cycle after their synchronizer
releases, and the register port does not acknowledge a request until both
``rst_cfg_n`` and ``rst_core_n`` have ended.

Crossings between the cfg and core domains use level handshakes. A request is a
level that the core answers with a level. An aborted request falls and can
never look new, so neither side needs the other's reset.

Floorplan
---------

The outline is sized for 56% utilization at the start and a 3:2 aspect. The
netlist of route-1 and route-2 (three clusters, scan flops included) has
599,578 um2 of standard cells, and the six SRAMs take 1,257,808 um2. The
outline below is derived from it. The netlist of route-3 and route-4, with the
LMS step registered, has 597,371 um2 and fills the same outline to 56.05% at
the start.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
     - Derivation
   * - core area
     - 3,316,761 um2
     - (599,578 + 1,257,808) / 0.56
   * - core height
     - 1,485.54 um
     - sqrt(area / 1.5), rounded to 393 rows of 3.78 um
   * - core width
     - 2,228.16 um
     - 1.5 x height, rounded to 4,642 sites of 0.48 um
   * - utilization at start
     - 56.11%
     - 1,857,386 um2 in 3,310,021 um2
   * - die
     - 2,248.32 x 1,508.22 um
     - core plus 10.08 um (21 sites) west and east, 11.34 um (3 rows) north
       and south
   * - channel between north macros
     - 85.84 um
     - (2,228.16 - 3 x 685.49) / 2, at least 80 um

Three 685.49 um macros fit a row with 80 um channels while the core is at least
2,216.47 um wide. At 56% that takes about 576,000 um2 of standard cells, so the
netlist clears it by 4%. Below that, the floorplan script puts two macros in
each row and moves the head memory into the band beside the rank memory.

The macros stand in two rows along the north and south edges, pin edges facing
a central band of logic. The middle of the south row is left to the reference
registers, which write every history memory.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro, size (um)
     - Place
     - Orientation
   * - history, clusters 0 and 1
     - 2P_1024x32, 685.49 x 385.37
     - north row, west and middle
     - R0, pins down
   * - history, search
     - 2P_1024x32
     - north row, east
     - R0, pins down
   * - history, cluster 2
     - 2P_1024x32
     - south row, west
     - MX, pins up
   * - extension head
     - 2P_512x32, 685.49 x 219.77
     - south row, east, beside the window
     - MX, pins up
   * - rank list
     - 1P_64x64, 784.48 x 64.36
     - band, 150 um below the search history, 100 um from the east core edge
     - MX, pins up

::

   north  [ hist c0 ][ hist c1 ][ hist search ]   pins down
          cluster 0   cluster 1   search + [rank]
   west   decimator  FIFO  LMS  echo sum  err_sub   window   east
          cluster 2   reference
   south  [ hist c2 ]            [ head 512x32 ]   mirrored, pins up

* AFE pins and the adc domain sit at the west end of the band, the FIFO at its
  east edge.
* The reference registers sit at the south edge centre and write every history
  memory.
* The combiner, the subtractor and the LMS sit at the centre, the window and
  the output registers at the east edge beside the head memory.
* The rank memory lies in the band under the search logic, pins facing it.
* North pins sit in the two channels between the north macros, on Metal2.
  ``clk_core``, ``rst_core_n``, ``scan_clk`` and the scan pins take
  the west channel, with the core OCC at its mouth. The 78 pins of the
  register port, ``clk_cfg`` and ``rst_cfg_n`` included, take the east one.
* Every macro keeps a 10 um halo without rows. The north channels carry soft
  blockages from the halo below the macros to the core edge, so they hold
  pins and wires rather than logic.

The grid uses Metal1 rails, Metal5 straps (2.0 um on a 20.16 um pitch) over the
SRAMs' Metal4 supply pins and TopMetal1 straps (2.2 um on a 75.6 um pitch) as
the block's supply pins. Nothing is drawn on TopMetal2. Signals route on Metal1
to TopMetal1. The static drop of 3% per rail is shared between the block and
the chip grid, because their drops add. The block's share as measured on
route-4 is in the integration notes (Power).

Release 1.1
-----------

Release 1.1 adds ``FIFO_CMD`` (interface document, FIFO restart) and nothing
else. It is made as an ECO on the signed-off release 1.0 database, so that the
chip team's floorplan, pins, clock tree and timing closure carry over.

* The release 1.0 RTL, bench, model and flow scripts are unchanged, and
  ``make`` still rebuilds the release 1.0 database. The RTL and bench changes
  are the patch ``eco/rxfe_eco1.patch``, which ``make`` applies to a copy in
  ``build/eco1/src``. The copy is synthesized with the release settings.
* The changed logic lies in the read side of ``cdc_fifo`` and the decode of
  ``reg_file``, both in ``clk_core``. It needs no new flip-flop, crossing or
  reset, so the scan chains and the clock tree are kept as they are.
* The registers whose next state changed are found by proof against the
  release netlist, their fan-in cones are taken from the new netlist, and each
  cone net that the release database already carries with the same function
  (proved) is reused. Only the gates whose function exists nowhere in the
  release design are copied, and the release gates left without loads are
  swept.
* New cells take the fillers nearest their pins that lie clear of other nets'
  Metal1 and Metal2 wiring, with every release cell locked. The patch is
  repaired in func and capture with new buffers and delay cells only, no
  release cell resized. A load more than 150 um from its driver gets an
  antenna diode.
* Only the touched nets are routed, on Metal2 to Metal4, in a scratch session
  in which every other net is special with its exact shapes, and their wiring
  is spliced into the DEF. A touched net with release wiring on Metal5 or
  above keeps the release wiring that still reaches its pins, and only its
  new pins are routed to it. Metal5, TopVia1, TopMetal1 and TopMetal2 are
  therefore unchanged.
* The ECO has its own sign-off configuration, ``signoff/rxfe_eco1.toml``
  (``rxfe-eco1``), with the same limits and a frozen table against the release
  1.0 database: ports, pins, pin order, outline, placement and clock tree
  kept, the held layers above, the swept gates listed by name, at most 0 cells
  moved and at most 246 nets rerouted (the nets the patch touches, ECO run
  record).

Four-cluster derivative rxfe4
-----------------------------

``rxfe4`` is the block for chips that need twelve taps. It has the function of
release 1.1 at ``NUM_CLUSTERS`` = 4 and is a second hardened level with its own
outline, floorplan, clock tree and sign-off configuration
(``signoff/rxfe4.toml``). Its top module and every hand-off view are named
``rxfe4``, so both blocks can sit in one chip library. ``rxfe`` stays as
released.

The top keeps the ``NUM_CLUSTERS`` parameter at 4. Its two pair sums take
clusters 0 to 3 by index, so any other value stops elaboration with an error.

What differs from ``rxfe``:

* Four clusters and seven SRAMs. Cluster 3's registers and ``CL_EN[3]`` take
  addresses of the range reserved for five clusters (interface document,
  Four-cluster derivative rxfe4).
* Twenty-four products converge on the two subtractors. On ``rxfe`` the
  cluster sum to echo sum path is already the worst in the block with three
  inputs, and a fourth input adds an adder level while the south clusters sit
  farther from the band's centre. The reference path therefore spends its
  spare cycle on a pair-sum stage, and the history is read one cycle earlier.
* The cluster read lag is one word less at every delay, and the LMS reference
  delay line is one stage longer.
* The clock pins enter at the centre of the north edge (Clocks below).

Sources
~~~~~~~

The release sources are not edited. ``make`` copies ``rtl/``, ``tb/`` and
``model/`` into ``build/rxfe4/src``, applies the release 1.1 patch
(``eco/rxfe_eco1.patch``) and then the derivative's change set
(``rxfe4/rxfe4.patch``), and builds ``rxfe4`` from that copy. The test vectors
of the four-cluster model are in ``tests/cases/rxfe4``.

Reference path
~~~~~~~~~~~~~~

Each register is numbered by the cycle at whose end it captures. C is the
cycle at whose end the error register captures received pair p = C + 1, and t
is the cycle in which the reference pair is at the port.

.. list-table::
   :header-rows: 1

   * - Register
     - ``rxfe``
     - ``rxfe4``
   * - ``ref_capture`` at the south edge
     - t
     - t
   * - history write, pair t at address t mod 1024
     - t + 1
     - t + 1
   * - history read, newest word of the window
     - C - 6
     - C - 7
   * - read register at the macro pins
     - C - 5
     - C - 6
   * - window, four of six samples per lane
     - C - 4
     - C - 5
   * - products
     - C - 3
     - C - 4
   * - cluster sum, three taps per lane
     - C - 2
     - C - 3
   * - pair sum per lane, clusters 0 and 1 and clusters 2 and 3
     - none
     - C - 2
   * - echo sum
     - C - 1
     - C - 1
   * - error register
     - C
     - C

At the read edge that ends cycle C - 7, the word being written holds pair
C - 8. The newest word read holds pair p - floor(D/2) = C + 1 - floor(D/2), so
the read lag of a cluster memory is

    L(D) = (C - 8) - (C + 1 - floor(D/2)) = floor(D/2) - 9

against floor(D/2) - 8 in ``rxfe``. Over the accepted delays of 22 to 2,045
it runs from L(22) = 2 to L(2,045) = 1,013, with L(24) = 3. The earliest read
of a word is at lag 1, so no read addresses the word being written.

The alignment contract is unchanged. At D = 24 the reference pair at the port
in cycle t is written at the end of t + 1, read at the end of t + 4 and
reaches the error register at the end of t + 11, inside the limit of eleven
cycles. Ten register stages are used. The eleventh cycle is the
word's wait in the memory, which the lag absorbs, and the delays of 22 and 23
that a shorter crossing start brings still read at lag 2.

The search has its own memory, and its read lag of 1 + 2w words is the same
as in ``rxfe``. The error register captures each received pair in the same
cycle as in ``rxfe``, because only the reference side gained a stage, so the
search's sign delay and its first window (the error captured at the end of
A + 16) are unchanged.

Coefficients, LMS and settings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The products for the error captured at the end of cycle C are formed during
cycle C - 4, so ``coef[c][k]`` in the error equation is the coefficient
register as it was during cycle C - 4. The LMS update from the error captured
at C is still written at the end of C + 3 and first affects the error captured
at the end of C + 8. A register-port write of a coefficient takes effect one
error later than in ``rxfe`` in the same way. The cluster's reference delay
line is one stage longer, so the gradient uses exactly the samples that the
cluster used for that error. The round robin covers twelve coefficients,
i = C mod 12.

Settings are still copied to the active registers at the end of cycle A + 1.
For a cluster and the error captured at the end of cycle C:

* C <= A + 9 uses the old settings,
* C = A + 10 and C = A + 11 take no contribution from a cluster whose delay or
  enable changed, and make no LMS update of its coefficients,
* C >= A + 12 uses the new settings.

Where two copies within two cycles change a cluster, the errors that either
copy blanks take no contribution from it and make no LMS update of it.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Limit (cycles)
     - ``rxfe``
     - ``rxfe4``
   * - reference port to subtractor, history write and read included
     - 11
     - 11 (9 register stages)
     - 11 (10 register stages)
   * - AFE pin to output port, crossing included
     - 18
     - up to 17
     - up to 17, unchanged

Floorplan
~~~~~~~~~

The outline is sized from ``rxfe4``'s own synthesis after the scan stage, by
the rule of ``rxfe``: standard cells and macros fill 56% of the core at the
start, with a core of 3:2 on whole rows and sites.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
     - Derivation
   * - standard cells, scan flops included
     - 712,154 um2
     - netlist of run rxfe4-place (RTL of commit 39827ac)
   * - macros
     - 1,521,976 um2
     - five 2P_1024x32, one 2P_512x32, one 1P_64x64
   * - core area
     - 3,989,517 um2
     - (712,154 + 1,521,976) / 0.56
   * - core height
     - 1,629.18 um
     - sqrt(area / 1.5), rounded to 431 rows of 3.78 um
   * - core width
     - 2,443.68 um
     - 1.5 x height, rounded to 5,091 sites of 0.48 um
   * - utilization at start
     - 56.12%
     - 2,234,130 um2 in 3,981,195 um2
   * - die
     - 2,463.84 x 1,651.86 um (aspect 1.492)
     - core plus 10.08 um west and east, 11.34 um north and south
   * - channel between row macros
     - 193.60 um
     - (2,443.68 - 3 x 685.49) / 2, at least 80 um

The plan's figure of about 210 um came from the netlist of the first
synthesis without Booth multipliers (770,505 um2). Three macros fit each row
at this width, so the head memory stands in the south row.

.. list-table::
   :header-rows: 1

   * - Memory
     - Place
     - Orientation
   * - history, clusters 0 and 1
     - north row, west and middle
     - R0, pins down
   * - history, search
     - north row, east
     - R0, pins down
   * - history, clusters 2 and 3
     - south row, west and middle
     - MX, pins up
   * - extension head
     - south row, east, beside the window
     - MX, pins up
   * - rank list
     - band, 150 um below the search history, 100 um from the east core edge
     - MX, pins up

::

   north  [ hist c0 ][ hist c1 ][ hist search ]   pins down
          cluster 0   cluster 1   search + [rank]
   west   decimator  FIFO  pair sums  echo sum  err_sub  LMS   window   east
          cluster 2   cluster 3
   south  [ hist c2 ][ hist c3 ][ head 512x32 ]   mirrored, pins up

* ``clk_core``, ``scan_clk``, ``rst_core_n``, ``scan_en``, ``test_mode`` and
  the scan pins stand on TopMetal1 at the centre of the north edge, over the
  cluster 1 history, which obstructs only Metal1 to Metal4. They clear the
  TopMetal1 straps by at least 3.26 um and end 7.1 um above them. Their port
  buffers and the 18 cells of the core OCC stand in the band right under
  them.
* The 78 register port pins take the north channel between the cluster 1 and
  search histories, on Metal2 and Metal4.
* ``ref_data`` and ``ref_sym`` take the south edge in the channel between
  clusters 2 and 3, which is left open for the reference registers.
* AFE pins on the west edge of the band, FFT pins on the east edge above the
  head memory.
* Halos of 10 um without rows around every macro. Soft blockages fill the two
  north channels and the south channel between cluster 3 and the head memory.
* The grid, its layers and the layer rules are those of ``rxfe``.

Clocks
~~~~~~

The core tree spans a die 10% wider and taller than ``rxfe``'s, whose
insertion is already close to the 2.7 ns limit. From a north channel, as in
``rxfe``, the farthest sink would be about 3,340 um away along the axes, so
``clk_core`` and ``scan_clk`` enter at the centre of the north edge, over the
middle north macro, and the farthest sink is about 2,890 um away. The tree is
built by the ``rxfe`` method (Clock insertion budget), sized again for the
larger die:

* The core OCC stands in the band right under the pins, at (1,240, 1,222) um.
  The pins drive only its gates and the buffered branch of its control flops.
* One trunk stage runs straight down to the band's centre. There, eight
  drivers of their own start six branches to the large unit clock gates
  (clusters 0 to 3, register file, search), each ending in a tap beside its
  gate, and two half-trunks that end at x 705 and x 1,805 um.
* Twelve region taps, six across and two high, take the other core
  registers. With four columns, as in ``rxfe``, the leaves of the east regions
  spread over 0.5 ns. The small gates (LMS, rank engine) hang on the half-trunk
  of their side.
* Clock tree synthesis builds only the leaves (clusters of eight within
  100 um, ``sg13g2_buf_4`` and ``sg13g2_buf_8``, 200 um between buffers), and
  30 balance buffers follow.
* Each of the 13 SRAM clock pins moves to the leaf buffer one level above its
  earliest read register, so it leads its read registers without delay
  buffers. On the first full pass every SRAM clock leads its read registers
  by 0.04 to 0.15 ns. The func ECO adds a buffer to an SRAM clock only while
  the pin stays ahead of its earliest read register, because one buffer adds
  0.15 to 0.18 ns.
* In shift ``scan_clk`` runs from the north centre to the adc OCC at the west
  edge on three placed trunk stages along the band, and on two to the
  register port's clock multiplexer in the east channel (Design review, D3).
  The adc domain already arrives 0.15 ns after the core in shift, so
  ``cts_shift`` adds no balance buffer on its line, against two in ``rxfe``,
  and seven on the register port's.
* The adc domain's functional tree is that of ``rxfe``.

Path to the latest core sink (a product register of cluster 1) in func at the
slow corner, with the slow SPEF and the 5% late derate, on the final database
of run rxfe4-route-1:

.. list-table::
   :header-rows: 1

   * - Segment, core domain, slow corner
     - Budget (ns)
     - rxfe4-route-1 (ns)
   * - pin to OCC output, OCC gate and multiplexer
     - 0.6
     - 0.479
   * - trunk to the band's centre, one stage
     - 0.5
     - 0.328
   * - upper tree to the gate tap, two balance buffers
     - 0.6
     - 0.470
   * - unit clock gate
     - 0.2
     - 0.192
   * - leaf buffers, five levels
     - 0.4
     - 1.000
   * - total (limit 2.7)
     - 2.3 before derate
     - 2.470

The leaves of a cluster's gated tree (454 registers) take 1.0 ns, as in
``rxfe`` more than twice their budget, and the single trunk stage pays for
them. Skew is 0.583 ns, set by the cluster 0 history's clock (1.887 ns)
against the latest product register of cluster 1, so only 17 ps of the
0.6 ns limit remain.

Freeze
~~~~~~

The ``rxfe4`` RTL is frozen at commit 39827ac, the RTL of the first full pass
(run records rxfe4 place and rxfe4 route 1). A later change of the ``rxfe4``
RTL needs a reason from a report, a review finding or a failing test. The
outline is frozen with it at 2,463.84 x 1,651.86 um (4,069,919 um2).

Low-power variant rxfe4-lp
--------------------------

``rxfe4-lp`` is ``rxfe4`` at 5% less power, for chips that carry four ports
and swap it in without touching their floorplan or grid. Function, ports,
registers, reset behaviour, every read lag, throughput and latency are those
of ``rxfe4`` cycle for cycle, and the locked testbench runs on it unchanged.
The top module and every view are named ``rxfe4``. The outline, pin map, pin
layers, port budgets, TopMetal1 supply straps and macro placement, halos and
channels are release 2.0's. Its sign-off configuration
(``signoff/rxfe4_lp.toml``, level ``rxfe4-lp``) holds ``rxfe4``'s limits and
adds the power goal of at most 94.4 mW on the workload run (``test=workload``,
func mode, typical corner), 5% below release 2.0's 99.354 mW.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The macros take 45.9 mW of release 2.0's figure and the register clock pins
12.0 mW, and both are fixed by the function: all five histories are written
every cycle, the workload's cluster reads follow the registered cluster
enables, and the idle units are already gated (run record rxfe4-lp
breakdown). The variant works on the rest. Its levers, largest first:

* The clock tree, 12.4 mW. The tree builder's cluster trees are four to five
  levels of ``sg13g2_buf_8`` below each gate, with a mean fanout of 3 in the
  upper levels.
* Registers that load rarely but clock every cycle: the coefficients, the
  rank memory's read register, the FIFO offset and the register port's
  command pulses.
* Cells that the repairs made larger than their slack needs.

No macro read is narrowed (Design review, L2).

Sources
~~~~~~~

``make`` applies the variant's change set (``rxfe4/rxfe4_lp.patch``) after
the release 1.1 patch and the ``rxfe4`` change set, into
``build/rxfe4_lp/src``. It adds clock gates, each with ``scan_en`` as its test
enable and each open while its domain's reset is asserted, so that the reset
values load from any start (Design review, L3).

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Registers
     - Release 2.0 share
   * - ``gen_coefficient[k].u_clock_gate`` in each cluster, below the cluster
       gate
     - register or LMS write of coefficient k, or core reset
     - one coefficient, 16 flops
     - 192 flops, 0.64 mW
   * - ``u_rank_engine.u_rank.u_read_gate``
     - a read in the last cycle (new flop ``read_done``), or core reset
     - rank memory read data, 64 flops
     - 0.29 mW
   * - ``u_cdc_fifo.u_offset_gate``
     - adc side stopped, start, or core reset
     - ``fifo_offset``, 16 flops
     - 0.08 mW
   * - ``u_reg_file.u_pulse_gate``
     - write, a pulse still high, or core reset
     - command pulses, 14 flops
     - 0.06 mW

The rank memory's output moves only at a read edge, because its read enable
is low on writes, so a read register that loads only in the cycle after a read
holds what the ungated one would. A gate per FIFO word would save about
1.1 mW more, but with it the testbench failed on the RTL as Yosys reads it
(``fft_data`` one cycle early), so it is not in the change set.

Clock trees
~~~~~~~~~~~

The trunk, the OCCs, the taps and the gates' places are ``rxfe4``'s (Clocks
above). Below every core tap, every unit gate and the adc tap, the tree is
built by ``flow/rxfe4_lp/clock_trees.tcl`` instead of the tree builder:

* Sinks go in groups of at most eight, each found by halving its part of the
  die along the longer side, with a buffer at the group's centre, and the same
  again on those buffers until eight or fewer remain. A gate with more than
  sixteen registers drives its tree through a buffer beside it, and no tree
  is more than four levels deep. The SRAM clock pins join the level above the
  leaves.
* Leaves start as ``sg13g2_buf_2`` and branches as ``sg13g2_buf_8``. A buffer
  grows one size while the slew at one of its loads is over 0.10 ns at the
  slow corner, well inside the 0.15 ns clock slew limit at the typical corner
  (Design review, L4).
* A gate below another gate (the coefficient gates) joins the top of its
  parent's tree and drives its leaves directly.
* With the placement estimate, every register's arrival is read at the slow
  corner. While a clock's latest register is later than its target (2.45 ns
  core, 1.55 ns adc), each tree buffer above a register within 0.08 ns of it
  grows one size, and a gate below another gate gets a delay buffer while its
  registers lead the parent tree's latest by more than 0.15 ns.
* The branch balance, SRAM clock and repair steps are ``rxfe4``'s.
* The placement estimate reads long leaf wires short, so the func ECO round
  sizes the trees again on the extracted wires of the routed database
  (``flow/rxfe4_lp/eco_clock.tcl``), before its own SRAM clock and repair
  steps: a clock buffer with more than eight loads hands those with the
  earliest registers below them to a new buffer beside it; every buffer on a
  register's or SRAM's clock path grows one drive while the slew at one of
  its loads is over 0.22 ns at the slow corner (about 0.13 ns at the typical
  one on these wires); and a gate below another gate whose registers are
  among the latest is clocked ahead of its delay buffer again, as long as
  that makes the latest register earlier. The shift round removes the delay
  buffers that this leaves without loads. In run rxfe4-lp-route-1, without
  this step, 20 ``sg13g2_buf_2`` leaves gave up to 304 ps of clock slew at
  the typical corner and the latest register (2.632 ns) made the core skew
  0.827 ns.

Routing and ECO rounds
~~~~~~~~~~~~~~~~~~~~~~

The variant keeps ``rxfe4``'s route and ECO rounds, with four additions of
its own, each switched on in ``flow/rxfe4_lp/settings.tcl`` or
``flow/rxfe4_lp/eco_settings.tcl``:

* Over the rank memory only TopMetal1 runs north to south, and global routing
  counts every one of its tracks there, although two wires need 3.28 um on
  its 2.28 um pitch. The variant's global routing, in the route stage and in
  both ECO rounds, gets half of them (``rank_topmetal1_adjustment``). Without
  that, its detailed routes took 30 to 64 iterations and one left a Metal5
  short over the memory (run record rxfe4-lp route 2).
* Nets that the router takes round a memory are longer than the Steiner tree
  by which the resizer's electrical repair measures them. At the start of
  each ECO round, every net with a pin over 1.8 ns of slew at the slow corner
  on the extracted wires, or a memory input pin over 0.45 ns (its limit is
  0.595 ns), gets a stronger driver: a buffer or inverter under drive 4 grows
  to drive 4, and any other driver gets an ``sg13g2_buf_4`` beside it
  (``eco_detour_slew``, ``eco_detour_macro_slew``,
  ``flow/rxfe4_lp/eco_detour.tcl``).
* The memories' input pins need up to 1.4 ns of hold at the fast corner, and
  the shift round's full reroute took up to 0.03 ns from two rank memory data
  pins that its repair had brought to 0.1 ns. After its hold repair, the shift
  round puts a delay cell beside each memory input pin still under 0.15 ns
  (``eco_shift_sram_hold``), as the func round does under 0.1 ns.
* An SRAM input pin carries up to 41% of the antenna limit in the macro's
  own wiring, which ``check_antennas`` does not count (the extension head
  memory's ``A_ADDR[5]``: 13.27 um2 of Metal2 on 0.20085 um2 of gate). After
  its repairs, the shift round, which routes every wire for the last time,
  puts an antenna diode beside every SRAM input pin that logic drives
  (``eco_sram_diodes``, ``flow/rxfe4_lp/sram_diodes.tcl``). A tied input has
  its own tie cell 10 to 30 um away and gets none.

Run records rxfe4-lp route 3 and rxfe4-lp memory input diodes give what each
of these did.

Release 2.2
-----------

Release 2.2 mends one fault of every shipped level. The search lowered its
busy level at the edge that leaves ``DRAIN`` and registered the done pulse at
that edge, and the register file set the sticky ``SWEEP_DONE`` from the pulse
one edge later. A ``STATUS`` read carried out at that later edge returned
``SWEEP_BUSY`` and ``SWEEP_DONE`` both low, which is what a stopped sweep shows.
``SWEEP_BUSY`` now reads the busy level or the done pulse, so busy stays set
until the edge that sets ``SWEEP_DONE`` (Rank list). The search's clock gate
and its history memory read enable still follow the busy level alone. No other
read-only level of the register file is ended by a sticky flag.

The mend is ECO 2, made on the signed-off final database of each level:
``rxfe`` at release 1.1, ``rxfe4`` at release 2.0 and ``rxfe4-lp`` at release
2.1. It follows the release 1.1 method, with one step of its own.

* Each level's RTL, bench, model and flow scripts are unchanged, and ``make``
  still rebuilds each level's database. The RTL and bench change is one patch
  per level (``eco/rxfe_eco2.patch``, ``eco/rxfe4_eco2.patch``,
  ``eco/rxfe4_lp_eco2.patch``), applied after the level's own patches to a copy
  in ``build/eco2/LEVEL/src``, and the copy is synthesized with the level's
  settings.
* Synthesis of the copy maps the read multiplexer of bit 9 afresh, and its cone
  holds about 100 cells. Patching that cone would copy a dozen gates and sweep
  as many release gates, some of whose nets run on Metal5. The gate-level
  change is instead written into the level's own synthesized netlist
  (``scripts/eco2_netlist.py``): the D input of read data bit 9 takes one more
  term, a request served to ``STATUS`` (address 0x02) while the done pulse is
  high and no rank entry is loaded, six gates in all. That netlist is proved
  equal to the new synthesis at every register pin before it is used.
* The release 1.1 scripts then find the changed cone by proof, reuse every
  cone net that the level's database carries with the same function (11 on
  each level), copy the rest, place the new cells in fillers clear of other
  wiring with every old cell locked, repair with new buffers and delay cells
  only, and route the touched nets alone on Metal2 to Metal4. A touched net
  with wiring on Metal5 or above keeps it, and its new pin is joined to the
  kept wiring on Metal2 or Metal3, since the global router gives a terminal on
  Metal4 a guide on Metal5, which the detailed router refuses.
* Each level has its own sign-off configuration with the level's limits and
  a frozen table against the level's final database (``rxfe-eco2``,
  ``rxfe4-eco2``, ``rxfe4-lp-eco2``): ports, pins, pin order, outline,
  placement and clock tree kept, Metal5, TopVia1, TopMetal1 and TopMetal2
  unchanged, no cell moved, and at most as many nets rerouted as the patch
  touches.

Release 2.3
-----------

Release 2.3 changes the layout of ``rxfe4-lp`` and ``rxfe4-lp-eco2`` only.
The stricter antenna deck found the gates of one address pin of the
extension head memory over the rule, at 223.8 against 200 on Metal3 in
release 2.1's GDS, since the memory's own wiring on that pin is a third of
the limit. The variant's
shift round now puts a diode beside every SRAM input pin that logic drives
(Routing and ECO rounds), and ECO 2 is made again on the new database with the
same patch. On that database ECO 2 places one new ``nor4`` north of the rank
memory and the ``and4`` that it drives south of it, and no touched wire can
cross the memory. For ``rxfe4-lp`` the patch therefore gives a new driver of
a net that goes round a macro drive 4, or 2 where its kind has no drive 4, and
each load across a macro from its driver an antenna diode
(``eco_patch_round_macros``). Function, ports, abstract and every other
level's database are unchanged.
