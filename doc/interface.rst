Cochabamba-RXFE interface
=========================

This note gives what is seen at the ports and registers of ``rxfe``. The
arithmetic and the cycle rules behind them are in the Cochabamba-RXFE
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Description
   * - ``adc_clk``
     - in
     - 1
     - west
     -
     - AFE sample clock, forwarded with the samples
   * - ``rst_adc_n``
     - in
     - 1
     - west
     - async
     - adc domain reset, active low
   * - ``afe_data``
     - in
     - 48
     - west
     - ``adc_clk``
     - four 12-bit samples, oldest in bits 11:0. Changes 1.2 to 5.2 ns after
       ``adc_clk`` at the pins
   * - ``ref_data``
     - in
     - 20
     - south
     - ``clk_core``
     - reference pair, even sample in bits 9:0. Input delay 0 to 4.2 ns
   * - ``ref_sym``
     - in
     - 1
     - south
     - ``clk_core``
     - marks the reference pair that starts a symbol's extension
   * - ``fft_data``
     - out
     - 32
     - east
     - ``clk_core``
     - output pair, even sample in bits 15:0. Output delay 0 to 4.7 ns
   * - ``fft_valid``
     - out
     - 1
     - east
     - ``clk_core``
     - high for the 2,048 body pairs of a symbol
   * - ``fft_sym``
     - out
     - 1
     - east
     - ``clk_core``
     - high with the first body pair
   * - ``clk_core``
     - in
     - 1
     - north
     -
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - north
     - async
     - core domain reset, active low
   * - ``clk_cfg``
     - in
     - 1
     - north
     -
     - register port clock, 20 MHz
   * - ``rst_cfg_n``
     - in
     - 1
     - north
     - async
     - register port reset, active low
   * - ``cfg_req``
     - in
     - 1
     - north
     - ``clk_cfg``
     - request level
   * - ``cfg_we``
     - in
     - 1
     - north
     - ``clk_cfg``
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 8
     - north
     - ``clk_cfg``
     - word address
   * - ``cfg_wdata``
     - in
     - 32
     - north
     - ``clk_cfg``
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - north
     - ``clk_cfg``
     - acknowledge level
   * - ``cfg_rdata``
     - out
     - 32
     - north
     - ``clk_cfg``
     - read data, valid while ``cfg_ack`` is high after a read
   * - ``cfg_irq``
     - out
     - 1
     - north
     - ``clk_cfg``
     - interrupt, high while any enabled status flag is set
   * - ``scan_clk``
     - in
     - 1
     - north
     -
     - tester clock, shift only
   * - ``test_mode``
     - in
     - 1
     - north
     - static
     - 1 in shift and capture
   * - ``scan_en``
     - in
     - 1
     - north
     - ``scan_clk``
     - 1 in shift
   * - ``scan_in``
     - in
     - 8
     - north
     - ``scan_clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - north
     - ``scan_clk``
     - chain outputs, driven only while ``test_mode`` and ``scan_en`` are both
       high, zero otherwise

Inputs are sampled on the rising edge of their clock and outputs change after
it. Port budgets are 40% of the clock period on the register port and on scan.

Register port
-------------

The port is a four-phase handshake in ``clk_cfg``. The host drives
``cfg_addr``, ``cfg_we`` and ``cfg_wdata`` and raises ``cfg_req``, holding all
four until ``cfg_ack`` rises. The block raises ``cfg_ack`` when the access has
been made in the core, with ``cfg_rdata`` valid for a read. The host then lowers
``cfg_req``, and the block lowers ``cfg_ack``. The host must not raise
``cfg_req`` again before ``cfg_ack`` is low. ``cfg_rdata`` holds its value until
the next read completes, and ``rst_cfg_n`` clears it to zero.

A write to an unmapped address is ignored, and a read of one returns zero. Both
are acknowledged. ``cfg_ack`` rises at the fourth ``clk_cfg`` edge that samples
``cfg_req`` high, at the fourth or fifth for a rank entry, at the fifth for the
first access within three cycles of the end of ``rst_cfg_n``, or later while
``rst_core_n`` is asserted.

Registers
---------

Word addresses. Unlisted bits read as zero and are ignored on write. A write
to an RO register is ignored and sets no flag. RW fields
marked "pending" take effect at the next ``ref_sym``, and reads return the
pending value.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x52584645
     - block identifier
   * - 0x01
     - ``CTRL``
     - RW, pending
     - 0
     - bit 0 ``LMS_EN``; bits 8+c ``CL_EN[c]``, cluster c enabled
   * - 0x02
     - ``STATUS``
     - RO, W1C
     - 0
     - sticky flags, cleared by writing 1: bit 0 ``FIFO_UNDERFLOW``, bit 1
       ``FIFO_OVERFLOW``, bit 2 ``SWEEP_DONE``, bit 3 ``CFG_REFUSED``, bit 4
       ``SYM_ERROR``, bit 5 ``RX_GAP``. Read-only levels: bit 8
       ``FIFO_STARTED``, bit 9 ``SWEEP_BUSY``, bit 10 ``SWEEP_ARMED``
   * - 0x03
     - ``IRQ_EN``
     - RW
     - 0
     - bits 5:0 enable the sticky flags of ``STATUS`` onto ``cfg_irq``
   * - 0x04
     - ``FIFO_OFFSET``
     - RO
     - 0
     - bits 15:0, (C - j) mod 2^16 of the current start. Zero while the
       FIFO is not started, from the adc reset seen in the core to the next
       start
   * - 0x05
     - ``LMS_CFG``
     - RW, pending
     - 12
     - bits 4:0 ``LMS_MU``, step 2^-MU
   * - 0x06
     - ``WIN_CFG``
     - RW, pending
     - 0
     - bits 10:0 ``EXT_LEN`` (bit 0 ignored, reads as zero), bits 19:16
       ``WIN_LOG2`` (0 off, 1 to 10). Refused if ``WIN_LOG2`` > 10 or
       2^``WIN_LOG2`` > ``EXT_LEN`` with ``WIN_LOG2`` non-zero, or ``EXT_LEN``
       > 1024 with bit 0 cleared
   * - 0x07
     - ``SEARCH_CFG``
     - RW
     - 0xA1FF0000 (first 0, last 511, length 2^10)
     - bits 8:0 ``FIRST_WIN``, bits 24:16 ``LAST_WIN``, bits 31:28
       ``LEN_LOG2``. Refused if ``FIRST_WIN`` > ``LAST_WIN`` or ``LEN_LOG2``
       is outside 10 to 15. Sampled when a sweep starts
   * - 0x08
     - ``SEARCH_CMD``
     - WO
     -
     - bit 0 ``START`` arms a sweep for the next ``ref_sym`` (a sweep in
       progress ends without done), bit 1 ``STOP`` ends an armed or running
       sweep without done. ``STOP`` wins when both are written. Reads as
       zero
   * - 0x09
     - ``RANK_COUNT``
     - RO
     - 0
     - bits 6:0, entries in the rank list
   * - 0x0A
     - ``FIFO_CMD``
     - WO
     -
     - bit 0 ``RESTART``: writing 1 restarts the FIFO read side, writing 0
       does nothing. Reads as zero. Added in release 1.1
   * - 0x10 + 4c
     - ``CL_DELAY[c]``
     - RW, pending
     - 24
     - bits 10:0, first-tap delay D of cluster c. Refused outside 22 to 2,045
   * - 0x11 + 4c + k
     - ``COEF[c][k]``
     - RW
     - 0
     - bits 15:0 coefficient of tap k (0 to 2), sign-extended on read. Written
       at once, not pending
   * - 0x80 + 2e
     - ``RANK_LO[e]``
     - RO
     - 0
     - entry e (0 to 63): bits 10:0 delay, bit 31 sign (1 for a negative
       correlation). Copies the whole entry into the holding register
   * - 0x81 + 2e
     - ``RANK_HI[e]``
     - RO
     - 0
     - bits 25:0 magnitude from the holding register, whatever e is

Cluster registers exist for c below ``NUM_CLUSTERS``. Addresses 0x10 to 0x23
are reserved for five clusters, and those of absent clusters are unmapped.

A refused write leaves the register unchanged and sets ``CFG_REFUSED``. Rank
entries at or beyond ``RANK_COUNT`` read as zero.

Where requests meet
-------------------

A register transfer is carried out in the core at one ``clk_core`` edge. A read
returns the register as it stood before that edge, and a core update at the
same edge shows in the next read.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two transfers in a row, to one register or to two
     - they reach the core in order and never overlap, because a request goes
       out only after the core has lowered its acknowledge of the previous one.
       A read returns every write acknowledged before it (the pending value
       for a pending register), unless the core has changed the register since
   * - a read while the core updates the register (``STATUS``,
       ``RANK_COUNT``, ``FIFO_OFFSET``, a coefficient)
     - order is free: the read returns the old or the new value, never a mix
   * - register write to a coefficient and LMS update of it at the same edge
     - the register write wins, the LMS result is dropped
   * - register write to a coefficient while the LMS runs, at other edges
     - order is free. An update after the write adapts on from the written
       value, and one before it is overwritten
   * - a pending register written while clusters, the LMS or a symbol run
     - the running settings stay until the next ``ref_sym``, which copies the
       pending values held before the edge that ends cycle A + 1 (A is the
       cycle of ``ref_sym`` at the port). A write that the core makes at that
       edge waits for the following ``ref_sym``, so settings written on both
       sides of a ``ref_sym`` take effect one symbol apart
   * - two writes to a pending register before ``ref_sym``
     - the last one takes effect
   * - ``WIN_CFG`` written while a symbol is in progress
     - the symbol keeps the ``WIN_CFG`` of its own ``ref_sym``. The new value
       is taken by the next ``ref_sym`` that the window accepts
   * - ``ref_sym`` inside a symbol
     - the window ignores it and sets ``SYM_ERROR``. The pending cluster and
       LMS settings are still copied, and an armed sweep starts at it
   * - ``SEARCH_CFG`` written while a sweep is armed or running
     - a sweep takes ``SEARCH_CFG`` when it starts, at its ``ref_sym``. A later
       write waits for the next sweep, though reads return it at once
   * - ``SEARCH_CMD.START`` while a sweep runs
     - the running sweep ends without done, and a new one is armed. The list
       keeps its entries until the new sweep starts
   * - ``SEARCH_CMD.START`` at the same edge as a ``ref_sym``
     - the sweep starts at the following ``ref_sym``
   * - ``SEARCH_CMD.STOP`` at the same edge as the ``ref_sym`` that would start
       an armed sweep
     - the sweep does not start, and the list keeps its entries
   * - ``SEARCH_CMD.STOP`` during an insertion
     - ``SWEEP_BUSY`` falls at the ``STOP``. The insertion under way is
       completed, and the window's other candidates are dropped
   * - rank read during an insertion
     - the read waits at most one cycle and delays the insertion by one cycle.
       It returns the entry as stored then. While entries are being moved down,
       one entry can read at two positions, and the new entry appears when its
       insertion ends. ``RANK_COUNT`` counts it from the insertion's first
       write. The list is final once ``SWEEP_DONE`` reads as set
   * - ``RANK_HI`` after ``RANK_LO`` of another entry, or after none
     - ``RANK_HI`` always returns the magnitude of the last ``RANK_LO`` read,
       and zero if there was none since the core reset
   * - W1C of a flag at the edge that sets it
     - the flag stays set
   * - FIFO underflow or overflow
     - reading goes on every cycle and the errors stay valid, so the output
       keeps its timing, but the words read are stale, overwritten or caught
       while being written. The sticky flag is set and ``FIFO_OFFSET`` keeps
       its value. ``FIFO_CMD.RESTART``, ``rst_adc_n`` or ``rst_core_n``
       starts the read side again, after which ``FIFO_OFFSET`` is read and
       the search run again. Release 1.0 has no ``FIFO_CMD``
   * - ``FIFO_CMD.RESTART`` at the edge at which the read side starts
     - the start is discarded. ``FIFO_STARTED`` stays low, ``FIFO_OFFSET``
       stays zero, and the read side waits for its start again from the next
       edge (release 1.1)
   * - ``FIFO_CMD.RESTART`` while the read side waits for its start
     - the wait begins again from the next edge (release 1.1)
   * - ``FIFO_CMD.RESTART`` at the edge at which the adc reset first shows in
       the core, or while ``rst_adc_n`` is asserted
     - the reset's effect, once. The read side starts after the adc reset
       has ended, as it would without the restart (release 1.1)
   * - a read of ``FIFO_OFFSET`` or ``STATUS`` and ``FIFO_CMD.RESTART``
     - the read returns the value before the edge of its own transfer, so a
       read carried out at the restart's edge would return the value before
       the restart. The port carries one transfer at a time, so the two are
       never at one edge: a read after the restart returns the cleared state
       or the new start (release 1.1)
   * - history memory written and read in one cycle
     - never the same word: the read lag is at least 3 words in a cluster and
       1 word in the search
   * - head memory written and read in one cycle
     - never: it is written only in a symbol's extension and read only in its
       body
   * - a request while ``rst_core_n`` is asserted
     - waits, and is carried out after the reset ends
   * - a request in flight when ``rst_cfg_n`` asserts
     - carried out exactly once or not at all. ``cfg_ack`` is low during the
       reset and no request is accepted until it has ended
   * - a request in flight when ``rst_core_n`` asserts
     - carried out after the reset ends, on the reset values. If the core had
       already made the access and its acknowledge was on the way to
       ``clk_cfg``, the access is acknowledged and its effect is cleared with
       the rest of the core
   * - first access after any reset
     - accepted in the first cycle after the reset ends, and acknowledged when
       the core has left reset

FIFO restart
------------

Release 1.1 adds ``FIFO_CMD``, so that firmware can recover from a FIFO slip
(``FIFO_UNDERFLOW`` or ``FIFO_OVERFLOW``, for example after the AFE re-locks
``adc_clk``) without a reset.

At the ``clk_core`` edge at which a write of 1 to ``FIFO_CMD.RESTART`` is
carried out, the read side does what it does at the edge at which the adc
reset first shows in the core. It stops reading, ``FIFO_STARTED`` reads low,
``FIFO_OFFSET`` reads zero and the errors are invalid from that edge on. The
flags ``FIFO_UNDERFLOW`` and ``FIFO_OVERFLOW`` are not set at that edge. From
the next edge the read side sets its read pointer to the synchronized write
pointer and starts when the synchronized fill reaches 2 words, exactly as after
an adc reset, and ``FIFO_OFFSET`` then gives the new start.

Nothing else changes. The adc domain, the write side and the crossing run on,
the sticky flags keep their values until a W1C clears them, and ``IRQ_EN``,
the coefficients, the cluster delays, the rank list and a running sweep are
kept. While the errors are invalid, the LMS, the search and the window behave
as they do after ``rst_adc_n``.

Status flags and interrupt
--------------------------

``cfg_irq`` is the OR of the sticky flags of ``STATUS`` masked by ``IRQ_EN``,
synchronized into ``clk_cfg``. It is low while ``rst_cfg_n`` is asserted and
falls within three ``clk_cfg`` edges of ``rst_core_n`` asserting, because the
flags clear with the core reset.

Test ports
----------

In func ``test_mode`` and ``scan_en`` are low and ``scan_clk`` may be stopped.
In shift both are high, the eight chains shift on ``scan_clk`` from
``scan_in[k]`` to ``scan_out[k]``, and every flip-flop except the OCC control
flip-flops is in a chain. In capture ``scan_en`` is low and the OCCs issue one
launch and one capture pulse of each fast clock. The tester protocol is in the
specification.

Four-cluster derivative rxfe4
-----------------------------

``rxfe4`` has the ports, pin names, port timing, resets, registers and
alignment contract of ``rxfe`` with release 1.1, ``FIFO_CMD`` included. Only
the items below differ. Its top module and every hand-off view are named
``rxfe4``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``rxfe``
     - ``rxfe4``
   * - ``NUM_CLUSTERS``
     - 3
     - 4
   * - cluster registers
     - 0x10 to 0x1B, 0x1C to 0x23 unmapped
     - 0x10 to 0x1F, cluster 3 at 0x1C (``CL_DELAY[3]``) to 0x1F
       (``COEF[3][2]``), 0x20 to 0x23 unmapped
   * - ``CL_EN`` in ``CTRL``
     - bits 10:8
     - bits 11:8, bit 11 ``CL_EN[3]``
   * - accepted first-tap delay D, every cluster
     - 22 to 2,045
     - 22 to 2,045
   * - cluster read lag L(D)
     - floor(D/2) - 8, 3 to 1,014 words
     - floor(D/2) - 9, 2 to 1,013 words
   * - search read lag
     - 1 + 2w words
     - 1 + 2w words
   * - coefficient used for the error captured at the end of cycle C
     - value during cycle C - 3
     - value during cycle C - 4
   * - LMS update from the error captured at C, written at the end of C + 3,
       first affects
     - the error captured at C + 7
     - the error captured at C + 8
   * - new cluster settings (copied at the end of A + 1) for the error
       captured at C
     - old up to A + 8, no contribution at A + 9 and A + 10, new from A + 11
     - old up to A + 9, no contribution at A + 10 and A + 11, new from A + 12
   * - LMS round robin
     - 9 coefficients, i = C mod 9
     - 12 coefficients, i = C mod 12

A coefficient written through the register port affects the error one cycle
later than in ``rxfe``, exactly like an LMS update. Where requests meet, the
rules above hold unchanged. A history memory is never written and read at the
same word in one cycle, because a cluster's lag is at least 2 words in
``rxfe4``.

The received pair reaches the error register in the same cycle as in ``rxfe``,
so the error stream, ``FIFO_OFFSET``, the search and the output timing are the
same for the same inputs. The reference path uses ten register stages where
``rxfe`` uses nine (specification, Four-cluster derivative rxfe4).
