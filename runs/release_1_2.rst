Release 1.2: one make signoff on the changed RTL
================================================

Release 1.2 lays out both revisions again after three changes that came
after RTL freeze. A pair read while the skew FIFO's alignment is lost now
carries a mark through a 64-register line beside the delay line and never
adapts the tables, and ``ahb_hreadyout`` is high in fabric reset (RTL of
commit 99c0e06). The shift mode times ``scan_enable`` and gets its own
Liberty views, and the ECO revision is judged on its own locked limits.

The run was one command in a fresh clone of commit a6ffccf, with
``build/`` linked to an empty cache folder, ``HOME`` empty and the pinned 8
threads:

.. code-block:: text

   make signoff SIGNOFF_RECORD=--record

It ran from 01:26 UTC, and its two sign-off runs ended at 06:44 (5 h 18
min; the router peaked at 16.6 GB in the closure). The clone was moved forward
three times while detailed routing ran, to commits 037f142 (02:43 UTC),
a296968 (02:50) and b9cf069 (02:52). Those commits change the shift SDCs,
the ECO configuration's fault, the pending list, the bench, the model, the
test cases and documents. No stage that had run by then reads any of them:
the flow stages read the flow SDC, and the shift SDCs are read only by the
hand-off views and the sign-off runs, which came later.

The move had one effect that the record of release 1.1 did not show. The
target's loop of own checks starts a new make for each check, and that make
compares every stage input by content. The shift SDCs are stage inputs,
though no stage reads them, so the first check (``check-final``) began to
rebuild the floorplan, the grid, scan and global placement. It was stopped
at 06:59, before detailed placement wrote anything, and the loop was run
again by hand with the same checks in the same order, with every file of
``build/flow``, ``build/eco`` and ``build/handoff`` held by ``make -o``, so
that each check read the run's own databases. The rebuilt floorplan, grid,
scan and global placement databases are read by no check.

.. list-table::
   :header-rows: 1

   * - step
     - ended (UTC)
     - took
   * - synthesis
     - 01:28
     - 2 min
   * - floorplan, grid, scan, placement
     - 01:46
     - 18 min
   * - clock tree and repair
     - 02:14
     - 28 min
   * - global route and repair
     - 02:30
     - 16 min
   * - detailed route (7 passes)
     - 04:01
     - 91 min
   * - closure (3 slew misses repaired and 7 nets routed again), one
       round of the spacing check, final database, GDS
     - 04:56
     - 55 min
   * - base hand-off views (four Liberty views now) and layout picture
     - 05:03
     - 7 min
   * - ECO script, two rounds of the spacing check and one of repair,
       finishing script, GDS
     - 05:29
     - 26 min
   * - ECO hand-off views
     - 05:40
     - 11 min
   * - both sign-off runs, side by side
     - 06:44
     - 64 min (the base 31, the ECO with its fault 64)
   * - own checks of both revisions, run by hand after the stop
     - 07:49
     - 50 min

Base flow
---------

Synthesis gave 74,764 cells against 73,998 for the RTL before the change.
The mark line and its logic account for about 100 of them. The other
about 670 come from the 16 lanes, whose RTL did not change but which ABC
mapped to 2,328 cells each in place of 2,286, as the order of the netlist
it was given changed. Sign-off's size check counts 70,744 logic cells,
buffers and ties aside, against its 73,500.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - setup TNS (ps)
     - hold WNS at FF (ps)
     - area (um²)
   * - clock tree, before repair
     - -83.6
     - -8,782
     - -53.7
     - not recorded
   * - clock tree and repair
     - +1.6
     - 0
     - +14.9
     - 13,102
   * - global route, before repair
     - -48.0
     - -4,630
     - +11.6
     - 13,102
   * - global route, after repair
     - +9.7
     - 0
     - +14.1
     - not recorded
   * - detailed route, extracted (flow)
     - +7.7
     - 0
     - +8.8
     - 13,133
   * - final database, extracted (flow)
     - +7.7
     - 0
     - +8.8
     - 13,133
   * - sign-off
     - +7.7
     - 0
     - +8.8
     - 13,008 (cells and macros)

Global routing found no overflow (19.8% of the resources used). Detailed
routing went from 17,696 markers after its first pass through 2,380, 1,539,
42, 4 and 4 to none after the seventh. The closure found three slew misses
on the routed database, repaired them with four cells and routed seven nets
again. That incremental route took two full passes of the router over the
die, 16 minutes each (38 markers, then none), which release 1.1 never
needed. The whole-die spacing check then found nothing.

.. code-block:: text

   closure: misses on the routed database: slew 3 capacitance 0 setup 0 hold 0 port_buffers 0
   closure: 4 cells added or resized
   closure: 7 nets routed again
   closure: round 1: 0 spacing faults across gcell edges over the die (), found in 250 s
   final slow: setup worst 7.7 ps, TNS 0.0 ps, hold worst 24.1 ps, TNS 0.0 ps
   final fast: setup worst 470.4 ps, TNS 0.0 ps, hold worst 8.8 ps, TNS 0.0 ps

Scan enable in shift mode
-------------------------

The shift SDCs no longer hold ``scan_enable`` at 1. On the clock-tree
database, with parasitics from the placement, its buffer tree took 1.57 ns
at SS from the port to the far AHB flip-flops. A first budget of 500 ps
against each clock left the paths from the ``det_clk`` budget into the
``fab_clk`` flip-flops 1.22 ns over the crossings' 1250 ps bound:

.. code-block:: text

   500.0  862.2 ^ input external delay
    10.5 2430.7 ^ u_ahb_slave.phase_kind[0]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
   1250.0 1250.0   max_delay
         -1222.6   slack (VIOLATED)

A false path on those two pairings removes the crossings' bound, which an
early sign-off run on the placed database refused (``constrained``: no bound
on the paths to 103 ``fab_clk`` and 4,940 ``det_clk`` SE pins). The SDCs now
give ``scan_enable`` 2.0 ns against each clock, as the chains' ports have,
and bound the two pairings by the 10 ns shift period. The early run then
passed ``constrained`` and ``exceptions`` and left ``sdc`` open on one item,
the locked ``max_delay_ns`` of 1.25 ns, which is listed in
``signoff/pending`` as misstating the shift mode. On the routed database
the shift mode meets setup by 940 ps at SS and hold by 8.8 ps at FF, and the
paths from ``scan_enable`` meet hold by 22.8 ps.

ECO revision
------------

The ECO script moved the 145 decoder exit pins to the north half of the
east edge and found nothing to repair, since every exit wire met its slew
and the 650 ps budgets with the wires estimated from the placement. It
changed no cell, and its router left four end-of-line faults on M2 between
two nets that the whole-die spacing check then found and its first round
repaired:

.. code-block:: text

   eco: cells added 0
   eco: no clock-tree cell changed (6318 cells compared by master, location and orientation)
   eco: 145 nets routed again
   eco: round 1: 4 spacing faults across gcell edges over the die (_67465_ _67584_), found in 202 s
   eco: round 1: 2 nets routed again
   eco: round 2: 0 spacing faults across gcell edges over the die (), found in 248 s
   eco after: samples setup 332.0 ps at SS, hold 21.2 ps at FF
   eco after: decisions setup 398.0 ps at SS, hold 54.4 ps at FF
   eco after: decoder_out setup 326.4 ps at SS, hold 87.8 ps at FF

Sign-off
--------

Excerpts of the two logs (``build/signoff.log`` and ``build/signoff-eco.log``):

.. code-block:: text

   PASS  size         2 of 2 items passed, 68 s
   PASS  bench        15 of 15 items passed, 89 s
   PASS  slack        36 of 36 items passed, 569 s
   FAIL  clocks       14 of 16 items passed, 1109 s
         fail slew/func/TT: 63.956 ps (at most 60), u_lms_adapt.g_variant[1].residual_value[11]$_DFF_P_/CLK; 1 of 5039 pins over
         fail slew/shift/TT: 63.956 ps (at most 60), u_lms_adapt.g_variant[1].residual_value[11]$_DFF_P_/CLK; 1 of 5039 pins over
   OPEN  sdc          22 of 23 items passed, 1109 s
         fail limits/shift: set_max_delay: 10 (at most 1.25) [open: ...]
   OPEN  rtl          5 of 6 items passed, 1791 s
         fail registers: 29 of 5416 registers' next states differ from the RTL: u_lms_adapt.g_variant[0].residual_value[10], ...
   SIGNOFF FAIL npd_detector (not signed off): 25 passed; failed: clocks; open: rtl, sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 703 s
   FAIL  clocks       14 of 16 items passed, 1147 s
   OPEN  sdc          22 of 23 items passed, 1148 s
   OPEN  rtl          5 of 6 items passed, 1844 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 1971 s
   SIGNOFF FAIL npd_detector_eco (not signed off): 27 passed; failed: clocks; open: rtl, sdc; not applicable: antenna, rebuilt, levels, record

The clocks check found one miss that the flow never measures: the clock pin
of ``u_lms_adapt.g_variant[1].residual_value[11]`` has 63.96 ps of slew at
TT, where ASAP7's limit is 60. Its leaf net, ``clknet_leaf_36`` of the LMS
pipeline's gated clock, is driven by a BUFx8 at (130, 37) um and reaches
that flip-flop 68 um away at (62, 33), beside two flip-flops and a load cell
near the buffer, so 19 of its 25 fF are wire. The ECO keeps the tree, so its
revision has the same pin. The miss was not in the pending list when the run
ended, so both verdicts are FAIL. It is listed now with its figure, and a
run of the clocks check alone on the same databases with that list reads
OPEN. The repair belongs to the closure stage on the routed database (the
sink moved to a nearer leaf, or a buffer of its own), and needs a new run of
both revisions, for which this session had no time left.

The RTL check reports 29 of 5,416 registers where release 1.1 reported 21 of
5,353, all in the LMS unit's residual, sum and carry registers. The own
register-cone proof covers every one of them and passes in both revisions.
The stage trials that traced release 1.1's report to the stitching of the
scan chains (:doc:`rtl_check`) were not repeated on this RTL.

The ECO's fault, its constraints put back to 500 ps, is caught by the sdc
check's ``input_delay/func`` item, now that the ECO configuration includes
its own locked limits. The ECO changed no cell, so its goal counts 0 cells
against 1,500. Setup is +7.7 ps and hold +8.8 ps in both revisions, the
power on the workload is 89.04 mW in the base and 89.07 mW in the ECO, and
the static drop is 1.31%. ``runs/signoff.csv`` is the one both runs wrote
(``--record``).

Own checks
----------

Run by hand after the stop, from 06:59 UTC, on the run's databases with
every built file held (see above).

.. list-table::
   :header-rows: 1

   * - check
     - base
     - ECO
   * - floorplan, pins, macros, chains, layers, Vt mix (``check-final``,
       ``eco-check-final``)
     - PASS, 52.8% after the clock tree, 52.9% after routing, SLVT 12.9%
     - PASS, exit on the north half of the east edge
   * - bad twin of the floorplan check
     - FAIL in the run: the line "utilization after the clock tree is" was
       not produced, see below
     - PASS (the base database fails the ECO's pin check)
   * - clock report, det_clk skew at SS and FF
     - PASS, 51.9 and 39.8 ps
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

The floorplan check's bad twin lowered the die by a tenth to push the
utilization after the clock tree out of its band, but the check divides by
the core, which the damage left as it was. The fault therefore showed only
while the placed cells filled less than 51% of the core. The release 1.2
placement fills 51.2%, so the expected line was missing. The damage now
lowers the core with the die (commit 8192ba3), and on a copy of the
release placement the twin then reads 56.9% and catches every expected
fault. The check itself is unchanged.
