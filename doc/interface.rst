Warehou-NPD interface
=====================

This is what the detector shows at its ports and registers. It is complete
enough to build a testbench from, together with the function in
:doc:`specification`. Every data port is registered at the boundary, with no
logic between the pin and its flip-flop.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``det_clk``
     - in
     - 1
     -
     - detector clock, 800 MHz
   * - ``det_rst_n``
     - in
     - 1
     - det_clk
     - detector reset, active low, synchronous
   * - ``sample_valid``
     - in
     - 1
     - det_clk
     - a pair is on ``sample_data``
   * - ``sample_data``
     - in
     - 16
     - det_clk
     - slot 0 (earlier sample) in [7:0], slot 1 in [15:8], two's complement
   * - ``neighbor_valid``
     - in
     - 1
     - det_clk
     - a neighbor word is on ``neighbor_bits``
   * - ``neighbor_bits``
     - in
     - 4
     - det_clk
     - [0] upper and [1] lower track for slot 0, [2] upper and [3] lower
       track for slot 1
   * - ``decision_valid``
     - out
     - 1
     - det_clk
     - a decided pair is on ``decision_bits``
   * - ``decision_bits``
     - out
     - 2
     - det_clk
     - [0] slot 0 (earlier bit), [1] slot 1
   * - ``decoder_in_valid``, ``decoder_in_data``
     - in
     - 1, 144
     - det_clk
     - decoder bus word into the block
   * - ``decoder_out_valid``, ``decoder_out_data``
     - out
     - 1, 144
     - det_clk
     - the same word two cycles later
   * - ``fab_clk``
     - in
     - 1
     -
     - fabric clock (AHB HCLK), 200 MHz, asynchronous to det_clk
   * - ``fab_rst_n``
     - in
     - 1
     - fab_clk
     - fabric reset (AHB HRESETn), active low, synchronous
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     -
     - fab_clk
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - fab_clk
     - AHB-Lite slave outputs
   * - ``scan_enable``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     - both
     - scan chains, chain 7 on fab_clk

Streams
-------

A sample pair is accepted at every rising edge of ``det_clk`` at which
``sample_valid`` and ``det_rst_n`` are both sampled high, and the same holds
for neighbor words and decoder words with their own valid. There is no back
pressure, and the block takes a pair on every cycle if one is offered.

The neighbor word of a pair must be accepted at least one cycle before the
pair, and at most 16 words may wait. The upstream keeps the neighbor stream
a few words ahead. An underflow or overflow sets its sticky bit and
``ALIGN_LOST`` in ``STATUS`` and clears ``LMS_EN``. The host can't enable LMS
again until it has emptied the FIFO with ``CTRL.FIFO_FLUSH``, and the
upstream then restarts both streams together with the neighbor words ahead,
as after a detector reset (see :doc:`specification`).

``decision_valid`` rises for one cycle for each accepted pair, 42 cycles
after it (counted from the accepting edge to the edge at which the receiver
registers the decision). Gaps in the input give the same gaps in the output.
``decoder_out_valid`` and ``decoder_out_data`` carry each accepted decoder
word from the second edge after it, so a receiver registers it two cycles
after the block did.

Resets
------

.. list-table::
   :header-rows: 1

   * - port group
     - during its reset
     - first transfer accepted after the reset
   * - samples, neighbor bits
     - ignored, and pairs and words in flight are lost
     - at the first edge at which ``det_rst_n`` is sampled high
   * - decisions
     - ``decision_valid`` is 0 from the second edge at which ``det_rst_n``
       is sampled low
     - 42 cycles after the first pair accepted after the reset
   * - decoder bus
     - ``decoder_out_valid`` is 0 from the second edge at which
       ``det_rst_n`` is sampled low
     - at the first edge at which ``det_rst_n`` is sampled high
   * - AHB-Lite
     - ``ahb_hreadyout`` is 1, as AMBA AHB asks of every subordinate in
       reset, and an address phase on the first edge that samples
       ``fab_rst_n`` low is ignored
     - at the second edge at which ``fab_rst_n`` is sampled high, while
       IDLE transfers get a zero-wait OKAY from the first. An address phase
       on that second edge waits in its data phase with ``ahb_hreadyout``
       low until the bridge's copy of ``det_ready`` is valid, two
       ``fab_clk`` edges later, and then completes as below

A detector reset returns the configuration to its defaults, with LMS off,
clears the skew FIFO and the status bits, and leaves the table contents as
they were. The upstream restarts the sample and neighbor streams together
after it, and the host rewrites the configuration before it enables LMS
again. The bridge records every detector reset in ``BRIDGE_STATUS.DET_RESET``
on ``fab_clk``.

``det_ready`` is cleared by a detector reset. It is set 16 ``det_clk`` cycles
after the reset ends, or later if the synchronized request is still high
then. While the bridge's synchronized copy of ``det_ready`` is low, every
access to a detector-domain register or to the table ends with ERROR and
does nothing. If the copy falls while such a transfer waits for its
acknowledge, the transfer ends with ERROR. Such a transfer took effect only
if the detector acted on the request before its reset. A fabric reset clears
the bridge. If a handshake was in flight, the detector finishes it, and the
bridge starts no request before the synchronized acknowledge is low again.

AHB-Lite transfers
------------------

A transfer starts when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are
high in an address phase. Only word transfers (``ahb_hsize`` = 2) to an
aligned address in the map below are supported. Any other size, an unaligned
address or an unmapped address gets a two-cycle ERROR response and has no
effect. Detector-domain accesses hold ``ahb_hreadyout`` low while the
handshake runs, for 4 to 6 ``fab_clk`` cycles for a register and 6 or 7 for
a table entry at the rated clocks, longer just after a fabric reset.
``BRIDGE_STATUS`` is
answered by the bridge with no wait state. Reads return 0 in reserved bits,
and writes to read-only bits are ignored.

Registers
---------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - domain
     - bits
     - reset
     - access
     - meaning
   * - 0x000
     - ``CTRL``
     - det
     - [0] ``LMS_EN``, [1] ``FIFO_FLUSH``
     - 0
     - rw, wo
     - LMS adaptation on. A FIFO overflow or underflow clears ``LMS_EN``,
       and a write leaves it at 0 while ``ALIGN_LOST`` is set. Writing 1 to
       ``FIFO_FLUSH`` empties the skew FIFO and clears ``ALIGN_LOST``, and
       the bit reads 0.
   * - 0x004
     - ``SET``
     - det
     - [1:0]
     - 0
     - rw
     - head and zone set of the pairs that follow
   * - 0x008
     - ``CAND_WEIGHT``
     - det
     - [5:0]
     - 0
     - rw
     - signed candidate weight *kappa*
   * - 0x00C
     - ``STATUS``
     - det
     - [0] ``FIFO_OVERFLOW``, [1] ``FIFO_UNDERFLOW``, [2] ``ALIGN_LOST``,
       [12:8] ``FIFO_LEVEL``
     - 0
     - w1c, w1c, ro, ro
     - sticky skew FIFO errors, the flag that the neighbor context is
       misaligned (set with either error, cleared by a flush or a detector
       reset) and the FIFO's current level
   * - 0x010
     - ``INFO``
     - det
     - [1:0] ``NUM_TAPS``, [15:8] version 1
     - constant
     - ro
     - entry format of this build
   * - 0x020
     - ``BRIDGE_STATUS``
     - fab
     - [0] ``DET_RESET``, [1] ``DET_READY``
     - 0
     - w1c, ro
     - a detector reset has happened, and the bridge's copy of
       ``det_ready``
   * - 0x800 + 4 *i*
     - ``TABLE[i]``
     - det
     - [31:0]
     - not reset
     - rw
     - entry *i* = 128 set + 8 context + condition, 0 to 511

``DET_RESET`` is set on the ``fab_clk`` edge after the bridge's copy of
``det_ready`` falls, so one read can return ``DET_READY`` = 0 with
``DET_RESET`` = 0. Writes to ``SET`` and ``CAND_WEIGHT`` take effect from the
pair accepted on the edge at which the detector acts on the write, so the
host changes them between sectors. The LMS unit reads ``CAND_WEIGHT`` later,
when the pair reaches its input (specification, LMS adaptation).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two LMS updates of one entry inside one read-modify-write window
     - the later update starts from the result of the earlier one
   * - host write to entry *E* during an LMS update of *E*
     - the host value lands on all three copies, and every update of *E*
       after it starts from it; the update that the write's slot displaced
       is dropped
   * - host read of entry *E* during LMS updates of *E*
     - returns *E* as left by every update ahead of it; the displaced update
       is dropped
   * - detection read of entry *E* on the edge that writes *E*
     - returns the new entry, so the pair accepted on the edge before the
       write and every later pair see the new one
   * - delay line read and write of one row
     - never on one edge, by construction
   * - two host accesses
     - served one at a time in AHB order
   * - host write to ``CTRL`` while the FIFO sets an error bit
     - the error clears ``LMS_EN`` after the write if both fall on one edge
   * - ``FIFO_FLUSH`` on the edge of a FIFO error (an underflow of the pair
       that reads on that edge)
     - the FIFO is emptied and the error wins, so ``FIFO_UNDERFLOW`` and
       ``ALIGN_LOST`` are set and the host must flush again
   * - ``FIFO_FLUSH`` after a FIFO error on an earlier edge
     - ``ALIGN_LOST`` is cleared, and the sticky error bit stays set until
       the host clears it
   * - ``FIFO_FLUSH`` and a pair that reads the FIFO on the same edge
     - the pair takes its word before the FIFO is emptied
   * - ``FIFO_FLUSH`` and a word that enters the FIFO on the same edge
     - the word is dropped with the words held, and ``FIFO_OVERFLOW`` is not
       set even if the FIFO was full
   * - ``CTRL`` write of ``FIFO_FLUSH`` and ``LMS_EN`` together while
       ``ALIGN_LOST`` is set
     - the FIFO is emptied and ``ALIGN_LOST`` cleared, but ``LMS_EN`` stays
       0 because the write is judged with the flag still set, so a second
       write enables LMS
   * - host write of 1 to a status bit on the edge that sets it
     - the bit stays set
   * - detector reset during a handshake
     - the transfer ends with ERROR once the bridge sees ``det_ready`` fall;
       it took effect only if the detector acted before the reset
   * - fabric reset during a handshake
     - the detector completes its side, and the bridge waits for the
       acknowledge to fall; the interrupted transfer may or may not have
       taken effect
