ECO revision on the closed base
===============================

The ECO revision gives the sample and decision ports 650 ps outside the
block in the functional mode, in place of 500 ps, and moves the decoder bus
exit (``decoder_out_valid``, ``decoder_out_data[143:0]``) from the north edge
to the north half of the east edge with its 600 ps budget. ``make eco`` runs
three scripts on the base's final database with the ECO's constraints:
``eco/eco.tcl`` moves the pins, repairs and routes, ``flow/spacing_round.tcl``
repairs spacing faults over the whole die in up to five rounds, each in a
session of its own, as the base's closure does, and ``eco/eco_finish.tcl``
fills and writes the final database. RTL and
netlist logic are unchanged. Parasitics come from OpenROAD's extraction in
the scripts and from sign-off's own in the sign-off run.

The figures below come from the release run (:doc:`release`), at 8 threads
on the base database of that run. The first run of the ECO, on the closure
run's database, is summarised at the end.

What the script did
-------------------

The 145 exit pins go up the east edge in bit order on M4, four tracks apart,
from y = 97.5 um to 125.2 um, beside the second register stage of the bus.
The moved port nets keep extracted wires that still run to the north edge,
so their parasitics are estimated from the placement before the repair,
while every other net keeps its extracted parasitics (the base's SPEF is
read back without those 145 nets). In release 1.0 the repair had run with
no parasitics for the changed nets (``EST-0027 no estimated parasitics.
Using wire load models``), so its two slew repairs were judged without their
wires. With the estimate it found two slew misses on the lengthened exit
wires and put two buffers on each. Setup and hold needed nothing. Repair
was held to the 811 nets between those ports and their boundary registers.
Every other routed net was held as fixed wiring for the router, except the
3,029 nets with wires within a micron of the new routes' guides, and 151
nets were routed again. The router finished with no violation in 11.9
minutes.

.. code-block:: text

   eco: 145 decoder_out pins on M4 of the east edge from y 97.536 to 125.208 um
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 4 buffers in 2 nets.
   eco: cells added 4 (BUFx4f 2, BUFx6f 2)
   eco: cells resized 0
   eco: cells moved 0
   eco: cells removed 0
   eco: no clock-tree cell changed (6262 cells compared by master, location and orientation)
   held routing: 75182 nets held, 2 left free over changed cells and 3029 near the nets to route, in 37 s
   held routing: 0 routing violations left (eco_drc.rpt)

Spacing faults across gcell edges
---------------------------------

The router judges spacing inside the gcells that it works on, and an
end-of-line or corner fault between a net that it routes and a held wire can
pass it unseen. In the first run of the ECO, sign-off's routing check found
such faults where new wires met held ones. The router's own check
(``drt::check_drc``) on coarser gcell grids finds them. It also reports
false corners and line ends where the edges of its work regions cut wires,
and those move with the grid. The check in release 1.0 took the pairs that
grids of 2 and 3 um from the die origin both showed. On the release 1.1
base before its rounds it reported nine pairs, eight of them on the line at
86 um, as in release 1.0, and on a rebuild of release 1.0 a grid moved by
1 um showed none of the six that it reported there. The check now runs on
three grids of 2 um, moved by a third of a step each, and takes a pair that
two of them show. It found none on the base (33 single-grid reports, all
discarded). A copy of the base's final database with a new net's M2 wire
20 nm past an M2 wire end must give that pair, and does (``make
check-gcell-edges-bad``).

Each round checks the whole die, routes both nets of every pair again with
every other net held except those that cross the fault's micron tiles, and
the next round checks again. The base's closure and the ECO run the same
rounds (``flow/spacing_round.tcl``):

.. code-block:: text

   closure: round 1: 0 spacing faults across gcell edges over the die (), found in 318 s
   eco: round 1: 1 spacing faults across gcell edges over the die (net12796 _66231_), found in 271 s
   eco: round 1: 2 nets routed again
   eco: round 2: 1 spacing faults across gcell edges over the die (net12796 _66267_), found in 216 s
   eco: round 2: 2 nets routed again
   eco: round 3: 4 spacing faults across gcell edges over the die (net12796 _67705_), found in 194 s
   eco: round 3: 2 nets routed again
   eco: round 4: 0 spacing faults across gcell edges over the die (), found in 306 s

All three grids showed the first round's pair, a corner of two M2 wires at
(177.33, 68.17) um. Release 1.0's first round, with the check over the
region of the new routes, also took ``_66410_ _67513_`` and ``net12104
_66327_``, two of the nine false pairs on the line at 86 um, and routed
them again for nothing. Its other pairs are the ones above. ``net12796`` met a new
held neighbor in each round until the third. A round in the same session as
the router stopped it with DRT-0053 at its second run, and a check in the
same session left the router's whole design loaded (a first pass of more
than 20 minutes), so the check and each round run in sessions of their own.
Guides that the script sets aside are put back with their jumper and pin
flags, since a guide without its pin flag stopped the router with DRT-0218.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - base, ECO constraints
     - ECO revision
   * - worst setup at SS, whole design (ps)
     - +4.3
     - +4.3
   * - worst hold at FF, whole design (ps)
     - +8.4
     - +8.4
   * - sample ports, setup at SS / hold at FF (ps), 650 ps budget
     - +319.9 / +25.6
     - +319.9 / +25.6
   * - decision ports, setup at SS / hold at FF (ps), 650 ps budget
     - +366.3 / +58.2
     - +366.3 / +58.2
   * - decoder bus exit, setup at SS / hold at FF (ps), 600 ps budget
     - +324.2 / +84.8 (north edge)
     - +343.6 / +83.5 (east edge)
   * - ``det_clk`` skew at SS / FF (ps)
     - 48.7 / 36.7
     - 48.7 / 36.7
   * - macro clock pins against the mean at SS (ps)
     - -21.2 to +11.6
     - -21.3 to +11.6
   * - port registers against the mean at SS (ps)
     - -8.1 to +9.3
     - -8.1 to +9.3
   * - cells added, resized, moved (limit 1,500 in all)
     - n/a
     - 4, 0, 0

The slack figures are the flow's extraction in the ECO scripts. The
boundary registers leave the tightened ports with more than 300 ps of
setup slack, so the budgets needed no repair. The exit moved about 30 um
closer to the second register stage, which sits in the north-east corner,
and its setup slack grew.

Sign-off
--------

``signoff run signoff/npd_detector_eco.toml`` ran whole on the ECO database
of the release run (37 minutes, beside the base's run) and gave
**SIGNOFF OPEN**: 29 checks passed, lock included, and only rtl is open, as a fault of the command (the same 21 LMS
registers as in the base).

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 592 s
         note: pins: frozen.except allows 145 changes
   PASS  routing      6 of 6 items passed, 1534 s
   PASS  goals        7 of 7 items passed   (eco_cells_changed = 4, at most 1,500)
   PASS  faults       1 of 1 items passed   (ECO constraints back at 500 ps fail the port report)
   OPEN  rtl          5 of 6 items passed, 1812 s
   SIGNOFF OPEN npd_detector_eco (not signed off): 29 passed; open: rtl; not applicable: antenna, rebuilt, levels, record

One more point is open as a fault of the command. The locked limits
come first in the configuration and their 500 ps entries bind the sample
and decision ports, so the ECO's 650 ps entries never judge them: the sdc
check passes with the ECO constraints set back to 500 ps and fails at
400 ps. ``eco/port_report.tcl`` (``make eco-port-report``) holds those ports
to 650 ps instead, and the ``[[fault]]`` of the ECO's configuration shows it
failing on the 500 ps constraints. That row of ``signoff/pending`` carries a
key of the project's own (``eco-port-entries``), since sign-off rejects a
row under a check that does not fail. The shift mode keeps the functional
budgets of its revision, as in the base, so its sample and decision ports
also carry 650 ps.

Own checks on the ECO database of the release run, each passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make eco-check-final`` (pins with the exit on the north half of the
       east edge, macros, chains, layers, Vt mix, utilization)
     - PASS; the base database fails it on every exit pin, as it should
   * - ``make eco-clock-report``
     - PASS, skew 48.7 ps at SS and 36.7 ps at FF, as in the base
   * - ``make eco-port-report``
     - PASS, every sample, decision and exit port within its budget
   * - ``make eco-check-scan``
     - PASS, 8 chains and 4,975 flip-flops; the damaged twin fails
   * - ``make eco-check-register-cones``
     - PASS, 81 of 81 LMS registers proved
   * - ``make eco-handoff``
     - every view read back

First run
---------

The first run of the ECO (commit a2d3f20, 4 threads) on the closure run's
database held every net but the changed ones, and the router finished with
no violation in 2.8 minutes. Its whole sign-off run gave SIGNOFF FAIL on
routing and rtl: 8 markers where rerouted nets met wires held as special
wiring, which the router does not check for end-of-line and corner spacing.
With the nets near the new routes freed, sign-off's routing check alone
(``--only routing``) found 4 markers at two places, on wires that the base
database already had, which led to the repair rounds above.
