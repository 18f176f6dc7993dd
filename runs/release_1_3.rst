Release 1.3: clock-pin slew at TT in the flow, and in-phase shift clocks
========================================================================

Release 1.3 lays out both revisions again after two changes to the flow and
the constraints, on the RTL of commit 99c0e06, unchanged since release 1.2:

- The tree, closure and finishing stages measure the slew of every
  flip-flop, clock-gate and register-file clock pin at TT, where sign-off
  holds it to 60 ps, and the tree and closure stages split a leaf net with
  a pin over the target (``flow/clock_slew.tcl``; physical plan, Clock
  trees). Release 1.2 had reached sign-off with one pin at 63.96 ps.
- The shift SDCs time ``det_clk`` and ``fab_clk`` as related clocks from the
  tester's one shift clock, in phase, so paths between them have a setup
  check at the 10 ns shift period and no hold check. The two 10 ns
  ``set_max_delay`` bounds through ``scan_enable`` and the 1250 ps bounds on
  the functional crossings in shift are gone, so no ``set_max_delay`` in
  any mode exceeds the locked 1.25 ns.

The run was made in a fresh clone with ``build/`` linked to an empty cache
folder, ``HOME`` empty and the pinned 8 threads. ``make place`` ran first,
at commit e395785, and the clone was moved to commit 45620d7 (closure,
finishing and ECO stages, documents) while it ran; no stage through
placement reads any file those commits change. Then:

.. code-block:: text

   make signoff SIGNOFF_RECORD=--record

The first clock tree stage of that command, at commit 45620d7, aimed the
placement estimate at the 54 ps target, and read 50.3 ps (50.4 after
timing repair) on the pin that
sign-off had read at 63.96 ps in release 1.2. The placement was the same as
release 1.2's, so the same net gave both figures, and the estimate is 1.27
times low there. The command was stopped at 20:51 UTC in global route, the
tree stage was given the target divided by 1.3 (commit 8eae703), the clone
was moved to it, ``build/flow/cts.odb`` was removed, and the same command
ran again from the clock tree on. It kept the floorplan, grid, scan and
placement databases, whose inputs had not changed.

.. list-table::
   :header-rows: 1

   * - step
     - ended (UTC)
     - took
   * - synthesis
     - 20:26
     - 2 min
   * - floorplan, grid, scan, placement
     - 20:33
     - 7 min
   * - clock tree at the 54 ps target, then global route until stopped
     - 20:51
     - 18 min, not used
   * - clock tree at 41.5 ps (one leaf net split) and repair
     - 21:07
     - 15 min
   * - global route and repair
     - 21:12
     - 5 min
   * - detailed route (7 passes)
     - 21:48
     - 36 min
   * - closure (4 slew misses repaired with 5 buffers and 9 nets routed
       again), one round of the spacing check, final database, GDS
     - 22:16
     - 28 min
   * - base hand-off views and layout picture
     - 22:21
     - 5 min
   * - ECO script, two rounds of the spacing check and one of repair,
       finishing script, GDS
     - 22:37
     - 16 min
   * - ECO hand-off views
     - 22:42
     - 5 min
   * - both sign-off runs, side by side
     - 23:21
     - 39 min
   * - own checks of both revisions
     - 23:32
     - 11 min

Clock-pin slew at TT
--------------------

The tree stage read the worst pin on the placement estimates, split its
leaf net and read it again:

.. code-block:: text

   cts slew round 0: clock-pin slew at TT worst 50.3 ps at u_lms_adapt.g_variant\[1\].residual_value\[11\]$_DFF_P_/CLK, 1 pins over 41.5 ps
   clock slew: clknet_leaf_36_u_lms_adapt.pipe_clk split, 1 of its sinks moved to clknet_leaf_36_u_lms_adapt.pipe_clk_far0 (BUFx8_ASAP7_75t_L) beside them
   cts slew round 1: clock-pin slew at TT worst 26.8 ps at u_lms_adapt.host_rdata\[7\]$_DFFE_PP_/CLK, 0 pins over 41.5 ps
   cts: clock-pin slew at TT worst 26.8 ps at u_lms_adapt.host_rdata\[7\]$_DFFE_PP_/CLK, 0 pins over 41.5 ps
   closure before repair: clock-pin slew at TT worst 31.8 ps at u_lms_adapt.host_rdata\[7\]$_DFFE_PP_/CLK, 0 pins over 54 ps
   final: clock-pin slew at TT worst 31.8 ps at u_lms_adapt.host_rdata\[7\]$_DFFE_PP_/CLK, 0 pins over 60 ps
   eco after: clock-pin slew at TT worst 31.8 ps at u_lms_adapt.host_rdata\[7\]$_DFFE_PP_/CLK, 0 pins over 60 ps

The whole tree had one pin over 38 ps on the estimates, the one that missed
in release 1.2. The split moved that flip-flop to a BUFx8 of its own beside
it, hung on the leaf buffer's input net. On the routed and extracted
database the worst pin reads 31.8 ps, 1.19 times its estimate, so the
closure stage had no clock net to split. Sign-off's clocks check passes in
both revisions.

The closure's split had nothing to do in the run, so it was tried once on a
copy of the run's routed database, with ``CLOCK_SLEW_TARGET_PS`` lowered to
30 ps and 4 threads (``make openroad-script SCRIPT=flow/closure.tcl``, then
``flow/closure_finish.tcl`` on its database, with no spacing rounds between).
It split one leaf net with two pins over 30 ps, repaired the four slew
misses, routed 12 nets again (105, 3 and 2 markers, then none) and read the
worst pin at 24.9 ps on the extracted result, with setup +4.4 ps at SS and
hold +7.7 ps at FF in the flow's own timing:

.. code-block:: text

   closure before repair: clock-pin slew at TT worst 31.8 ps at u_lms_adapt.host_rdata\[7\]$_DFFE_PP_/CLK, 2 pins over 30 ps
   clock slew: clknet_leaf_35_u_lms_adapt.pipe_clk split, 2 of its sinks moved to clknet_leaf_35_u_lms_adapt.pipe_clk_far0 (BUFx8_ASAP7_75t_L) beside them
   closure: 6 cells added or resized
   closure: 12 nets routed again
   final: clock-pin slew at TT worst 24.9 ps at u_bm_array.copy_history\[57\]$_SDFF_PP0_/CLK, 0 pins over 60 ps

Nothing of that trial is part of the release.

Base flow
---------

Synthesis gave the same netlist as in release 1.2 (sign-off counts 74,753
synthesized cells, and 70,744 logic cells, buffers and ties aside, against
its 73,500).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - setup TNS (ps)
     - hold WNS at FF (ps)
     - area (um²)
   * - clock tree, before repair
     - -83.6
     - -8,771
     - -53.7
     - not recorded
   * - clock tree and repair
     - +0.5
     - 0
     - +14.9
     - 13,102
   * - global route, before repair
     - -48.5
     - -4,686
     - +11.6
     - 13,102
   * - global route, after repair
     - +9.8
     - 0
     - +14.1
     - not recorded
   * - detailed route, extracted (flow)
     - +4.4
     - 0
     - +8.5
     - 13,134
   * - final database, extracted (flow)
     - +4.3
     - 0
     - +8.5
     - not recorded
   * - sign-off
     - +4.3
     - 0
     - +8.5
     - 10,472 (cells)

Global routing found no overflow (19.82% of the resources used). Detailed
routing went from 18,408 markers after its first pass through 2,437, 1,594,
30, 1 and 1 to none after the seventh. The closure found four slew misses,
repaired them with five buffers and routed nine nets again in one
incremental route (86, 2 and 1 markers, then none); the whole-die spacing
check then found nothing.

.. code-block:: text

   closure: misses on the routed database: slew 4 capacitance 0 setup 0 hold 0 port_buffers 0 clock_slew 0
   closure: 5 cells added or resized
   closure: 9 nets routed again
   closure: round 1: 0 spacing faults across gcell edges over the die (), found in 127 s
   final slow: setup worst 4.3 ps, TNS 0.0 ps, hold worst 21.6 ps, TNS 0.0 ps
   final fast: setup worst 470.7 ps, TNS 0.0 ps, hold worst 8.5 ps, TNS 0.0 ps

Shift mode
----------

An early sign-off run on this run's placed database, with the new shift SDC
and without the pending row, passed ``lock``, ``placement``,
``exceptions``, ``constrained`` (19 of 19) and ``sdc`` (23 of 23), with the
longest ``set_max_delay`` at 1.25 ns. The full runs pass ``sdc``,
``constrained``, ``exceptions`` and ``slack`` in both modes and both
revisions.

ECO revision
------------

The ECO script moved the 145 decoder exit pins to the north half of the
east edge, found nothing to repair and changed no cell. Its router left two
end-of-line faults that the whole-die spacing check found and its first
round repaired:

.. code-block:: text

   eco: cells added 0
   eco: no clock-tree cell changed (6319 cells compared by master, location and orientation)
   eco: 145 nets routed again
   eco: round 1: 2 spacing faults across gcell edges over the die (net12408 _67472_, net12455 _67833_), found in 128 s
   eco: round 1: 4 nets routed again
   eco: round 2: 0 spacing faults across gcell edges over the die (), found in 120 s
   eco after: samples setup 330.6 ps at SS, hold 21.7 ps at FF
   eco after: decisions setup 399.7 ps at SS, hold 54.4 ps at FF
   eco after: decoder_out setup 325.7 ps at SS, hold 87.7 ps at FF

Sign-off
--------

Excerpts of the two logs (``build/signoff.log`` and ``build/signoff-eco.log``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 353 s
   PASS  exceptions   3 of 3 items passed, 794 s
   PASS  constrained  19 of 19 items passed, 794 s
   PASS  clocks       16 of 16 items passed, 794 s
   PASS  sdc          23 of 23 items passed, 794 s
   OPEN  rtl          5 of 6 items passed, 913 s
         fail registers: 29 of 5416 registers' next states differ from the RTL: u_lms_adapt.g_variant[0].residual_value[10], ...
   SIGNOFF OPEN npd_detector (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 366 s
   PASS  clocks       16 of 16 items passed, 711 s
   PASS  sdc          23 of 23 items passed, 712 s
   OPEN  rtl          5 of 6 items passed, 952 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 846 s
   SIGNOFF OPEN npd_detector_eco (not signed off): 29 passed; open: rtl; not applicable: antenna, rebuilt, levels, record

Setup is +4.3 ps and hold +8.5 ps in both revisions, the power on the
workload is 89.02 mW in the base and 89.06 mW in the ECO, and the ECO
changed no cell. ``runs/signoff.csv`` is the one both runs wrote
(``--record``).

RTL check
---------

Sign-off's RTL check is the one item open in both revisions. Its report
names the same kind of registers as in release 1.2: 23 bits of the LMS
residual registers whose next states differ, the sum and carry bits
``sum_e67[6:4]`` and ``carry_e67[7:5]`` unmatched, and two RTL registers
with no partner in the netlist, ``base_e66[4]`` and
``correction_carry_e67[2][39]``. The same check run alone on this run's
netlist before scan stitching (the floorplan database) reports 28
registers, so scan stitching is not its cause on this RTL. ``base_e66[4]``
holds bit 4 of the base row, which is 1 on every cycle (the row adds 48 to
multiples of 32), and synthesis replaces such a register by its constant.
The registers that the check leaves unmatched or without a partner feed
the residual registers it reports. The own register-cone proof covers each
reported register and passes in both revisions.

Two trials of this check ran beside the release run, each with ``--only rtl``
on a configuration that named an earlier database in place of the final
one. Neither changed any file of the project:

- On this run's floorplan database, whose netlist has no scan chains yet,
  the check reports 28 registers, ``base_e66[4]`` without a partner.
- On a scratch copy of the RTL with ``(* keep *)`` on the LMS unit's
  ``base_e66``, ``sum_e67``, ``carry_e67``, ``correction_sum_e67`` and
  ``correction_carry_e67``, synthesized and floorplanned at 4 threads, it
  reports 21 registers: ``base_e66[4]`` then has its partner, and
  ``correction_carry_e67[2][39]`` still has none. The change was not
  adopted.

Own checks
----------

Run by the target after the two sign-off runs, on the run's databases.

.. list-table::
   :header-rows: 1

   * - check
     - base
     - ECO
   * - floorplan, pins, macros, chains, layers, Vt mix (``check-final``,
       ``eco-check-final``)
     - PASS, 52.8% after the clock tree, 52.9% after routing, SLVT 12.8%
     - PASS, exit on the north half of the east edge
   * - bad twin of the floorplan check
     - PASS (every fault of ``floorplan_bad`` caught)
     - PASS (the base database fails the ECO's pin check)
   * - clock report, det_clk skew at SS and FF after routing
     - PASS, 52.2 and 39.8 ps
     - PASS
   * - bad twin of the clock report
     - PASS
     - the script is the base's
   * - scan shift through every chain of the final netlist, and its twin
     - PASS (8 chains, 5,039 flip-flops), PASS
     - PASS (8 chains, 5,039 flip-flops), PASS
   * - four-state reset, and its twin
     - PASS, PASS
     - same RTL
   * - hand-off read-back, and its twin
     - PASS (four Liberty views, scan arcs in the shift view), PASS
     - PASS; the script is the base's
   * - register cones (81 LMS registers), and its twin
     - PASS, PASS
     - PASS (81 of 81); the script is the base's
   * - spacing check's bad twin (``check-gcell-edges-bad``)
     - PASS
     - the script is the base's
