Verification
============

RTL freeze
----------

The RTL is frozen at commit b92e75f, the RTL of the first full pass through
routing and the whole sign-off run. From then on a change to ``rtl/`` needs a
reason from a report, a review or a failing test, named in its commit, and
CI runs coverage (at least 90% of lines and branches) beside the bench and
the mutants. At the freeze the bench passes all 15 items, coverage is 99.7%
of lines and 99.6% of branches, and 29 of 30 mutants (18 of 20 in control
logic) are caught. The one uncovered branch is the withdrawn-request path of
``config_regs`` (a request that falls within one ``det_clk`` cycle), which
the bench's bridge never produces. Sign-off's RTL-to-netlist check once
found registers of the LMS unit that it could not pair, which was a matter of
register names in synthesis and was fixed in the synthesis script with the
RTL unchanged (:doc:`../runs/rtl_check`).

Surviving mutants
-----------------

Three mutants survive every run of the bench. A later attempt to catch them
found no port sequence, within the specified clocks, that shows any of them.
A side-by-side simulation of the frozen RTL and each mutant on random traffic
(gaps, detector resets of 1 to 70 cycles in mid-traffic, fabric resets at any
point of the handshake, register and table accesses; 1 million ``det_clk``
cycles per seed, seven seeds each) found no difference at any output or in
the LMS and configuration state. That is simulation, not a proof.

* ``ren`` of the first master register file stuck at 1. The master's read
  data is used only for an access whose valid bit was set on the edge that
  also set the read enable, so every read that is used was enabled anyway.
  The extra reads in idle cycles only refresh the macro's output, which is
  overwritten or goes into pipeline registers of an empty slot, and those
  never reach the table write data or the host read data. The change is in
  the RAM's pins while idle, and it costs power only.
* ``state == IDLE`` stuck at 1 in ``accept`` of the configuration registers.
  The mutant lets a request be accepted again during ACCESS, TABLE_WAIT or
  ACKNOWLEDGE. The held address and data are the same, so only the cleared
  ``armed`` bit could act, and only if the request fell and rose again within
  the 7 cycles of ACCESS and TABLE_WAIT. Before the acknowledge only a fabric
  reset drops the request, and the bridge needs four ``fab_clk`` edges (16
  ``det_clk`` cycles) before it raises it again. With ``fab_clk`` above about
  three times its specified 200 MHz the mutant is caught, but the bench keeps
  to the specified clocks.
* ``line_filled`` stuck at 1 in the input alignment. In the first 64 cycles
  after a detector reset the mutant passes the stale valid bits of delay-line
  rows not yet rewritten. These reach only the LMS unit, gated by the decided
  valid bit, and a detector reset clears every valid bit from the port through
  the decision delay. Within those 64 cycles a decided pair can only be one
  accepted after the reset, whose own record arrives on the same edge. The
  mask is redundant with that gate.

Own checks
----------

Three short simulations and one own proof cover what the sign-off
command and the testbench leave to the project. One shifts bits through every
scan chain of the placed or routed netlist, one checks that no control output
of the RTL is unknown after reset, and one times the skew FIFO flush rules
edge by edge. The proof stands in for the registers that sign-off's RTL check
reports wrongly. Each is a make target that prints one PASS or FAIL line and exits
non-zero on failure, and each has a twin that feeds it a damaged input made by
a script. The twin passes only when the check fails with the lines listed in
the case's ``expected.txt`` under ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - target
     - input
     - tools
     - run time
   * - ``check-scan``
     - ``build/flow/placed.odb``
     - OpenROAD, Icarus
     - about 4 minutes
   * - ``check-scan-bad``
     - that netlist with one link cut and one swapped (``scan_bad``)
     - Icarus
     - about 3 minutes
   * - ``check-reset``
     - ``rtl/`` and ``rtl/models/``
     - Icarus
     - 2 seconds
   * - ``check-reset-bad``
     - a copy of the RTL with one reset removed (``reset_bad``)
     - Icarus
     - 3 seconds

   * - ``check-unit``
     - ``rtl/input_align.sv``, ``rtl/config_regs.sv``
     - Icarus
     - under a second
   * - ``check-unit-bad``
     - 13 copies of those files, one fault each (``tests/unit/damage.py``)
     - Icarus
     - about 6 seconds
   * - ``check-register-cones``
     - ``rtl/`` and the hand-off netlist of each revision
     - Yosys
     - about 3 minutes
   * - ``check-register-cones-bad``
     - that netlist with one gate of a cone swapped
     - Yosys
     - about 3 minutes

Everything they write goes to ``build/checks``. ``make signoff`` also runs
the scan shift on the routed netlist (``SCAN_STAGE=final``) and the floorplan
check on the routed database (``check-final``), which there also holds every
signal wire to M1 to M7.

Scan shift
~~~~~~~~~~

The check loads the placed database with the flow's own setup and walks each chain
from ``scan_in[i]`` through the SI pins in shift order to ``scan_out[i]``. The
walk passes the buffers and inverters that repair leaves on scan nets, and it
gives each chain's length, its polarity and the clock of every flip-flop. It
stops the check when a chain forks, ends before its output, reaches a
flip-flop twice or mixes clocks, when an SE pin is not driven by
``scan_enable``, or when a scan flip-flop is on no chain. The same script then
writes the netlist.

The netlist is simulated in Icarus with the ASAP7 cell models, read where the
platform keeps them. The models exist for RVT only, so the simulated copy of
the netlist names every cell by its RVT twin, which has the same function.
The three macros are pin-level stand-ins with their read data tied low,
because no chain passes through them.

With ``scan_enable`` high and every other input low, chains 0 to 6 are shifted
on ``det_clk`` while ``fab_clk`` stays low, and then chain 7 on ``fab_clk``
alone. Every cycle puts a random bit into each chain, and that bit must reach
``scan_out`` after exactly as many cycles as the chain has flip-flops. SDFH has
only QN, so a chain with an odd count of flip-flops and inverters delivers the
bit inverted. At least 128 bits are compared at each output, and an unknown
value counts as wrong. A chain that holds a flip-flop of the other clock can't
pass its bits on while that clock is stopped, so it fails too.

The placed design gives these chains:

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
     - polarity
   * - 0 to 5
     - ``det_clk``
     - 643 each
     - inverting
   * - 6
     - ``det_clk``
     - 644
     - not inverting
   * - 7
     - ``fab_clk``
     - 111
     - inverting

The damaged netlist of ``scan_bad`` ties the SI pin of flip-flop 300 of chain 2
low, and it swaps the SI nets of flip-flop 200 of chain 0 and flip-flop 50 of
chain 7. Chains 0, 2 and 7 must then fail while chain 1 still passes.

Four-state reset
~~~~~~~~~~~~~~~~

The RTL top ``npd_detector`` is simulated in Icarus (``-g2012``) with the
macro models from ``rtl/models`` and a behavioural ICGx1 cell. Both resets are
held low for four ``fab_clk`` cycles, which is 16 ``det_clk`` cycles, with every
other input at 0. Each is released between two edges of its own clock. From
the release on, the control outputs are sampled after every edge of their
clock, and any X or Z fails the check.

.. list-table::
   :header-rows: 1

   * - outputs
     - clock
     - cycles sampled after release
   * - ``decision_valid``, ``decoder_out_valid``, ``scan_out``
     - ``det_clk``
     - 200
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - ``fab_clk``
     - 50

Note that Icarus takes the default branch of a case statement whose selector
is unknown, so a state register without a reset can still look known here.
Without its reset the AHB bridge state settles to IDLE within one cycle and
passes. The check catches a missing reset where the unknown value is held, or
shifted for longer than the reset lasts. The ``reset_bad`` case removes the
reset of the survivor valid record, whose 31 stages outlast the 16-cycle reset,
so ``decision_valid`` is unknown for about 15 cycles after the release.

Icarus 13 rejects unpacked array parameters and the nonblocking copy of a
whole unpacked array, so the RTL uses neither. It also reports that constant
selects in ``always_*`` processes are not fully supported. That only makes
such a process sensitive to the whole vector, which gives the same results.

Skew FIFO flush
~~~~~~~~~~~~~~~

The top-level testbench reaches ``CTRL`` only through the AHB handshake, so it
can't place a flush on a chosen ``det_clk`` edge. ``tests/unit/fifo_flush_tb.sv``
connects ``config_regs`` and ``input_align`` as the top does and drives the
detector side of the register write directly. A small model of the FIFO and
status rules is stepped on every edge and compared with the outputs, and the
registers are read back. It covers twelve rules: the edge on which a write
acts, overflow and underflow followed by a flush, ``LMS_EN`` refused while
``ALIGN_LOST`` is set, a flush with ``LMS_EN`` in one write, an error on the
flush edge and on the edges around it, a ``CTRL`` write on an error edge, a
status write on the edge that sets the bit, a word and a pair on the flush
edge with the FIFO partly filled and full, ``FIFO_LEVEL`` after a flush, what
a flush leaves alone, and a detector reset. Each of the 13 damaged copies
must fail the rule it targets. The faults are exact text edits of the two
files, so a rewrite of those lines stops ``check-unit-bad`` until
``tests/unit/damage.py`` follows it.

Register cones
~~~~~~~~~~~~~~

Sign-off's RTL check pairs the RTL's registers with the netlist's by name.
Synthesis removes two LMS registers: ``base_e66[4]``, which is 1 on every
cycle, becomes that constant, and ``correction_carry_e67[2][39]``, whose next
state equals that of ``correction_carry_e67[0][5]``, is merged into it. The
sign-off configurations list the two arrays as moved by synthesis, so the
check compares what they feed by its random runs, not by proof.
``check-register-cones`` proves those registers. For each chosen register it
proves that the next state in the hand-off netlist is the same function as
in the RTL. The default list is every bit of
``u_lms_adapt.g_variant[*].residual_value``, ``sum_e67`` and ``carry_e67``
(81 registers), the registers that read the two arrays.

Yosys flattens both sides to single-bit gates. The RTL is read as synthesis
reads it, and the netlist with each cell's function from the slow-corner
Liberty files. Every flip-flop output, macro output and primary input is a
free cut point, paired by name, and ``scan_enable`` is held at 0. An SDFH
stores the inverse of its D pin, which the check takes from the Liberty
function. A value that the RTL leaves undefined (an array read out of range)
is a don't-care. Synthesis merged 126 RTL registers with equal next states
into others, so an RTL register without a partner joins a kept one only after
a proof shows both next states equal (``classes.txt``). Each register then
gets one SAT proof.

A register passes only when its proof finishes. A difference is printed with
a counterexample, and an unpaired cut point, an undriven net, a pattern that
matches nothing, a time-out or a tool error fails the check. The bad twin
turns one XNOR2 in the cone of ``g_variant[0].residual_value[10]`` into an
XOR2 and passes only when that register is reported as different.

The check looks at one clock step and assumes that paired registers already
agree, so it says nothing of registers outside the list, of reset values,
clocks, clock gates, scan shift or the macros. In the release 1.4 run all 81
registers are proved in both revisions' hand-off netlists.

