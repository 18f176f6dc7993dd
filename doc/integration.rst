Integration notes
=================

The detector is delivered as one hard block, ``npd_detector``, with the views
that ``make handoff`` builds (GDS, LEF, netlist, SPEF, an SDC for each mode
and Liberty for each mode and corner). This
note is for the chip team that places it next to the equalizer, the read-path
decoder and the fabric.

Clocks and resets
-----------------

``det_clk`` runs at 800 MHz and ``fab_clk`` at 200 MHz, and the two are
asynchronous. Both resets are synchronous to their own clock and active low.
The block registers each reset once at its boundary, so the reset net at the
chip level only has to meet the port budget of an ordinary input. There is no
ordering requirement between the two resets.

Revisions
---------

The block comes in two revisions with the same netlist logic, outline,
macros, clock tree and every pin but the decoder bus exit.

.. list-table::
   :header-rows: 1

   * - revision
     - sample and decision budget outside the block
     - decoder bus exit
     - views
   * - base
     - 500 ps
     - north edge, east 28 um
     - ``build/handoff/base``
   * - ECO
     - 650 ps
     - east edge, north half (y = 97.5 to 125.2 um)
     - ``build/handoff/eco``

Choose the ECO revision once the neighbors have agreed to its pin move and
the top level needs the longer budgets, and the base revision otherwise.
Both are built from the same RTL. The ECO revision moves the 145 exit pins
and routes their wires again, and in the release 1.4 run it changed no
cell of the base (:doc:`../runs/release_1_4`).

Port timing
-----------

Every data port has a flip-flop right behind the pin, and the budgets below
are the time that the chip may spend outside the block, counted from the
mean clock arrival at those flip-flops. The clock tree holds the port
registers within 10 ps of that mean at SS and FF.

.. list-table::
   :header-rows: 1

   * - interface
     - budget outside the block
     - edge
   * - samples, decisions
     - 500 ps (650 ps in the ECO revision)
     - west, east (middle)
   * - neighbor bits
     - 550 ps
     - west (middle)
   * - decoder bus in, out
     - 600 ps
     - south and north (east third); the ECO revision's exit is on the
       north half of the east edge
   * - AHB-Lite
     - 2.0 ns
     - east (south half)

The ports keep more than 300 ps of setup slack at SS in both revisions, so
the budgets can grow a little further without a change to the block.

Scan
----

Both clocks shift at 100 MHz, and the chip must drive ``det_clk`` and
``fab_clk`` from its one shift clock, in phase: both rise together at the
block's pins. The shift SDC times them so, as related clocks of the same
10 ns waveform, with setup checks between them at that period and no hold
check between them. The chip drives ``scan_enable`` high for the
whole shift and low for capture and functional use, and the functional
views hold it at 0, so they carry no arcs on the scan ports. The shift mode
has its own SDC and its own Liberty views at SS and FF, which carry the
setup and hold arcs of ``scan_in`` and ``scan_enable``. Shift timing at the
chip level uses those views with these budgets outside the block:

.. list-table::
   :header-rows: 1

   * - port
     - budget outside the block
     - against
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - 2.0 ns
     - ``det_clk``
   * - ``scan_in[7]``, ``scan_out[7]``
     - 2.0 ns
     - ``fab_clk``
   * - ``scan_enable``
     - 2.0 ns
     - each clock, at that clock's own flip-flops and clock gates

Clock latency
-------------

The top level balances its own flip-flops against these arrivals. They come
from the release 1.4 run's clock report on the base revision's routed
database, with extracted parasitics, and are the same in the ECO revision,
whose tree is unchanged. Sign-off's mean at TT is from the same run.

.. list-table::
   :header-rows: 1

   * - clock, sinks
     - SS
     - TT
     - FF
   * - ``det_clk``, mean over the flip-flops
     - 307 ps
     - 225 ps
     - 181 ps
   * - ``det_clk``, port registers against that mean
     - -4.0 to +8.6 ps
     - not measured
     - -1.4 to +8.2 ps
   * - ``det_clk``, register-file clock pins against that mean
     - -21.9 to +16.3 ps
     - not measured
     - -14.0 to +11.1 ps
   * - ``fab_clk``, mean over the flip-flops
     - 84 ps
     - 61 ps
     - 48 ps

Equalizer target
----------------

The equalizer must shape the channel to a monic five-tap target whose *D^2*
tap is 0 or positive. The lanes resolve four bits of each sample, so the
*D^2* term is left to the noise predictor. With a negative *D^2* tap that
term works against the decision, and the reference model then misses bits
even without noise: 180 of 2,000 at a tap of -1 and 333 at -2, against none
for the example target and for taps of 0, +1 and +2 (see the specification,
section Target and trellis). A target outside this class needs a detector with
32 metrics per slot, which this block does not have.

Bring-up sequence
-----------------

1. Release ``fab_rst_n`` and ``det_rst_n``, and wait for
   ``BRIDGE_STATUS.DET_READY``.
2. Load all 512 table entries (or every entry that the set in use can
   address) and write ``CAND_WEIGHT`` and ``SET``.
3. Start the neighbor stream a few words ahead of the samples, then the
   samples.
4. Set ``CTRL.LMS_EN`` when adaptation should run.

After a detector reset the configuration is back at its defaults and LMS is
off, while the tables keep their contents. The upstream restarts both streams
together, and the host writes the configuration again before it enables
LMS. After a FIFO error ``STATUS.ALIGN_LOST`` is set and LMS can't be enabled.
The host has the upstream stop both streams, writes ``CTRL.FIFO_FLUSH``,
clears the sticky status bit, has both streams restarted together with the
neighbor words ahead, and then enables LMS again. It needn't wait before that
last write, because no pair read while the alignment was lost adapts the
tables.

Power
-----

Supply enters on M9 where the block's straps meet its north and south
edges, one point for each strap end, as an abutting chip grid would feed it
(``[power]`` in ``signoff/npd_detector.toml`` lists the points). The M9
straps are 1.6 um wide, one of each net every 4.32 um. Sign-off puts the
workload's power at 89.0 mW in the release 1.4 run, 68 mW of it in the register files, whose
typical-only views give each about 5 to 6.4 mW, more than the 2.0 mW for each
64x64, 1.2 mW for each 128x64 and 0.8 mW for the delay line that the
requirements state. At that power the static drop inside the block is
9.0 mV on VDD and 9.2 mV on VSS (1.28% and 1.31% of 0.7 V), against its 2%
per rail, so with the stated macro powers it would be lower. The chip's own
grid drop up to the feed points adds to this.
