RTL check: register names lost in synthesis
===========================================

The whole sign-off run on the first full pass (RTL of commit b92e75f) failed
its RTL-to-netlist check, while the check that the final netlist equals the
synthesized one passed and the testbench passed on both netlists:

.. code-block:: text

   FAIL  registers  753 of 4834 registers' next states differ from the RTL:
         u_lms_adapt.base_e66[10], u_lms_adapt.base_e66[11], ... and 748 more
   FAIL  macros     4 of 1550 macro inputs differ from the RTL:
         u_lms_adapt.u_master1.u_macro/raddr_in[0], ...
   note: 603 registers of the RTL have no partner: u_survivor_exchange.survivor[15][3], ...
   note: 405 registers of the final netlist have no partner: u_ahb_slave._360_, ...
   note: u_bm_array.u_lane_s0_c0.magnitude[0], ...

Cause
-----

The check pairs registers by name and proves each pair's next state. The
points file showed two ways in which synthesis had renamed registers:

* Unpacked register arrays (``residual_e5 [2]``, ``square_e6 [2]``,
  ``correction_sum_e67 [3][3]``, ``decided_bits_line``, ``survivor [16]``)
  reach Yosys as memories. Its generic script widens a memory whose words are
  all written on the same edge into one wide word, so the netlist held
  ``residual_e5[0][10]`` to ``[0][17]`` where the RTL has ``residual_e5[1][1]``
  to ``[1][8]``. The sign-off reader keeps one word per element.
* The FSM pass recoded the state registers of the AHB bridge and the
  configuration registers to one-hot, and the new registers kept no name
  (``u_ahb_slave._360_`` to ``_362_``, ``u_config_regs._338_``, ``_339_``).

A register without a partner is a free input on one side only, so every
register and macro input that reads one could not be proved. That is where
the LMS registers and the master read address came from: their fan-in holds
``correction_sum_e67`` and ``decided_bits_line``. None of it was a change of
function.

Fix
---

``flow/synth.tcl`` maps the register arrays to registers right after
elaboration (``proc``, ``memory_collect``, ``memory_map``), before anything
can widen them, and runs the generic script with ``-nofsm``, so the state
machines keep the RTL's encoding. The RTL is unchanged.

Before the whole flow was started again, the new synthesized netlist went
through the check alone (``signoff run --only rtl`` on a database read from
that netlist, 439 s):

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 439 s
         note: not a full proof: 46 of 17427 compare points rest on 20000 random
         cycles (u_bm_array.u_lane_s0_c0.prediction_e4[11], ... and 43 more)

.. list-table::
   :header-rows: 1

   * - run
     - registers not proved
     - macro inputs not proved
     - RTL registers with no partner
     - synthesized cells
     - flip-flops
   * - first full pass, final netlist
     - 753 of 4,834
     - 4 of 1,550
     - 603
     - 74,836
     - 4,987
   * - new synthesis, alone
     - 0
     - 0
     - not reported
     - 74,899
     - 4,975

The 46 points that rest on random cycles are the predictor products of the
lanes, whose multipliers the proof engine does not finish within its effort.
A variant that also kept every don't-care register (``opt -keepdc``)
paired the last 197 RTL registers that synthesis merges or holds at a
constant, but it added 343 flip-flops and 4.6% of area for no function, and
the check passes without it, so it was not kept.

On the final netlist of the closure run (:doc:`closure`) the check no longer
finds unpaired registers, but it reports 21 registers as different, twice
with the same result:

.. code-block:: text

   OPEN  rtl  5 of 6 items passed
         fail registers: 21 of 5353 registers' next states differ from the RTL:
         u_lms_adapt.g_variant[0].residual_value[10], ... and 16 more

These are bits 16:5 and 16:8 of two of the LMS residual registers
(``residual_e68``, named after the wire they drive). The points file lists
379 points as undecided, against 46 for the synthesized netlist. The same
run's equivalence check proves the final netlist equal to the synthesized
one register by register, and the synthesized netlist passes this check
alone, so the two results contradict each other. The bench passes on the
final netlist (gatesim, 22 of 22). A run with another draw
of its sampled points (``--seed 2``) names six other registers instead
(``u_lms_adapt.carry_e67[7:5]``, ``sum_e67[5:4]`` and one more), so the
verdict follows the sample, not the netlist. The item stays open in
``signoff/pending`` as a fault of the command, and no own check covers
these 21 registers beyond the bench.

Another run, and an own proof
-----------------------------

The check ran once more on the same final netlist (``signoff run --only
rtl``, 252 s) and gave the same 21 registers, with 379 points undecided. An
own proof was then written for the registers in question
(``make check-register-cones``, see :doc:`../doc/verification`). It pairs
every flip-flop of the hand-off netlist with its RTL register by name, cuts
both sides at every register, macro output and input, and proves each
chosen register's next state with a SAT solver:

.. code-block:: text

   register cones: PASS (81 of 81 registers proved)

The 81 registers are every bit of the three LMS residual registers and of
``sum_e67`` and ``carry_e67``, so they include both sets that the command has
named. The same proof fails on a copy of the netlist with one XNOR2 of a
cone turned into an XOR2, and names that register with a counterexample.
None of these registers differs from the RTL, and the row stays open as a
fault of the command, with this proof standing in for it. In the release
run (:doc:`release`) the command named the same 21 registers in both
revisions, and the proof passed on both hand-off netlists.


The out-of-range read: a trial, not kept
-----------------------------------------

The synthesis log of the release run holds 306 warnings of one kind, on six
wires:

.. code-block:: text

   Warning: Wire lms_adapt$npd_detector.u_lms_adapt.$memory\correction_sum_e67$rdmux[0][1][1]$b$4285 [4] is used but has no driver.

They are the fourth leg of the read multiplexers of ``correction_sum_e67``
and ``correction_carry_e67``, which have three rows and are read with the
2-bit ``older_step_index``. The index is formed by a priority choice of
three values (none, rise, fall) and never reaches 3, so the leg is never
selected; synthesis ties it to 0 after mapping. These multiplexers feed
exactly the residual registers that the command names, so the read was a
candidate for the disagreement: an index out of range, which two readers may
take differently.

The trial wrote the read as a ``case`` of the three rows in a copy of the
RTL (the ``default`` takes the row of no step, so the function is unchanged
for every index) and ran the check on that copy against the release run's
final netlist, once with the default draw and once with ``--seed 2``
(``signoff run --only rtl``, 373 s and 381 s):

.. list-table::
   :header-rows: 1

   * - RTL
     - draw
     - registers reported different
   * - frozen (release run)
     - default
     - 21 of 5,353: ``g_variant[0].residual_value[16:5]``, ``g_variant[1].residual_value[16:8]``
   * - in-range read
     - default
     - 18 of 5,352, ``g_variant[0].residual_value[10]`` first
   * - in-range read
     - ``--seed 2``
     - 8 of 5,352: ``g_variant[0].residual_value[16:15]``, ``carry_e67[7:5]`` and 3 more

The copy also synthesized without the warnings (74,078 cells against
73,987). The command still reports registers of the same cones, and their
set again follows the draw, so the out-of-range read is not the cause.
The frozen RTL was kept, since the change would have rebuilt the whole
layout for no change of function. The read stays listed among the known
weaknesses in the README.


Where the verdict turns
-----------------------

The registers that the command reports as different are points that its
proof left undecided and that it then judged on its random runs. The
question for this attempt was why the residual cones are decided on the
synthesized netlist and not on the final one. Every run below is
``signoff run --only rtl`` (``-j 2``, default draw, each with its own
``--out``) on a database of a rebuild of commit 9abebdd at 8 threads, whose
stages match the release run's.

More effort did not help. With ``patience = 2`` the check on the
global-placement database named the same 21 registers as with the default
(335 s against 269 s). On the final database of the same rebuild, which
stands in for the release run's, ``patience = 2`` and ``patience = 4`` both
named the same 21 registers (361 s and 367 s), so neither setting was kept.

The check was then run on the database of each saved stage. It passes on
the floorplan (the synthesized netlist) and on the scan stage, where every
flip-flop has become its scan twin but the scan inputs are still open, and
it fails from the global-placement stage on. That stage removes the
synthesis buffers, buffers the ports, places the cells and stitches the
chains. Each of those was applied alone to the scan-stage database, and the
stitching was split further:

.. list-table::
   :header-rows: 1

   * - netlist
     - rtl
     - registers reported different
     - RTL registers with no partner
     - points not proved
   * - floorplan (synthesized)
     - pass
     - 0
     - 0
     - 46
   * - scan stage (scan twins, scan inputs open)
     - pass
     - 0
     - 0
     - 35
   * - scan stage, synthesis buffers removed
     - pass
     - 0
     - 0
     - 44
   * - scan stage, ports buffered
     - pass
     - 0
     - 0
     - 35
   * - scan stage, both, then global placement
     - pass
     - 0
     - 0
     - 44
   * - the same with the scan-out buffers, scan inputs open
     - pass
     - 0
     - 0
     - 44
   * - the same with every scan input stitched
     - fail
     - 21
     - 1
     - 393
   * - global-placement stage of the flow
     - fail
     - 21
     - 1
     - 393
   * - scan stage, scan inputs of the 4,413 flip-flops outside the LMS unit connected
     - pass
     - 0
     - 0
     - 33
   * - scan stage, scan inputs of the 562 flip-flops of the LMS unit connected
     - fail
     - 23
     - 33
     - 398
   * - scan stage, scan inputs of the 473 LMS flip-flops other than the correction rows connected
     - fail
     - 23
     - 33
     - 428
   * - scan stage, scan inputs of the 89 correction-row flip-flops connected
     - fail
     - 12
     - 0
     - 397

The verdict turns at the stitching of the scan chains, and only the scan
inputs of the LMS unit's flip-flops move it. The check says that it compares
with ``scan_enable`` held at 0, where a scan input can change no register,
so none of these connections changes a function. On the smallest netlist
found, the scan stage with the scan inputs of the 89 correction-row
flip-flops connected to their chain neighbors, the command reports 12
registers different:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 279 s
         fail registers: 12 of 5353 registers' next states differ from the RTL: u_lms_adapt.g_variant[0].residual_value[10], ...
   PASS  equiv        6 of 6 items passed, 61 s
         note: compared only with scan_enable = 0

Its own equivalence check proves that netlist equal to the synthesized one,
which passes the RTL check. Every LMS register on these cones is clocked by
the unit's clock gate, whose test enable is ``scan_enable``, and the points
that fail are all in the residual, sum and carry registers, of which the own
proof (``make check-register-cones``) proves every bit. No transform of the
flow can be kept off to avoid this, since every chain must be stitched, so
the row stays open as a fault of the command. ``make rtl-scan-trial``
rebuilds the smallest netlist from the scan and global-placement databases
and runs both checks on it (``TRIAL_FLOPS`` chooses the flip-flops). On the
rebuild's databases it gave the same 12 registers (337 s) and equiv 6 of 6
(65 s).

Two readings of the RTL
-----------------------

The check's folder holds three readings of the RTL. The Verilog reader stops
on a SystemVerilog construct (``rtl/acs_radix4.sv:96: ERROR: syntax error``),
so only the two ``read_slang`` readings exist.
They were compared on ``u_lms_adapt`` alone (``read_slang --top lms_adapt -G
NUM_TAPS=1`` through each reading's script, then Yosys ``equiv_make`` and
``equiv_simple``). That comparison did not finish within 40 minutes: 135 of
the 1,272 points it tried were proved and the rest were left unproved with
one step of look-back, so it decides nothing either way. The stage runs above
answer the question that mattered. The check read the same RTL for the
passing scan-stage netlist and for the failing stitched one, and on the
scan-stage netlist it proved every residual, sum and carry register, so the
reading it uses agrees with the synthesized netlist on the residual sums.
No RTL fault was found, and the RTL stays frozen.

The cause: registers that synthesis removes
-------------------------------------------

The check pairs registers by name, and it has to be told where synthesis
moved them (sign-off's help on the logic checks, equiv and rtl). Two RTL
registers of the LMS unit have no partner in the netlist. ``base_e66[4]`` is
1 on every cycle, and synthesis replaces it by that constant.
``correction_carry_e67[2][39]`` has the same next state as
``correction_carry_e67[0][5]``, and synthesis merges the two: in the RTLIL
written after the flow's synthesis steps up to ``opt -purge``, run in a Yosys
session of their own, that bit is tied to ``correction_carry_e67[0][5]``.
Every register that the check reported reads one of these two arrays,
through ``sum_e67``, ``carry_e67`` or the correction rows.

Both sign-off configurations now list the two arrays under ``[[retimed]]``
with that reason. The check alone then passed on release 1.3's final
netlists (``signoff run --only rtl`` on copies of the configurations that
point at that build): ``PASS rtl 7 of 7 items passed``, 372 s for the base
and 358 s for the ECO revision, with the note that 436 of 17,613 compare
points rest on 20,000 random cycles. Release 1.4 (:doc:`release_1_4`) is the
whole run with the entry.
