Release run: one make signoff from a fresh clone
================================================

Release 1.1 was built from commit 2689f07, cloned into an empty folder with
``build/`` linked to an empty cache folder and ``HOME`` empty, with one
command at the pinned 8 threads:

.. code-block:: text

   make signoff SIGNOFF_RECORD=--record

The clone sat beside the project's locked limits, so the lock check
compared them. The RTL is the frozen RTL of commit b92e75f. The command ran
from 13:35 to 19:01 UTC (5 h 26 min wall clock, 18.6 GB for the largest process at most) and ended with
exit status 0.

While detailed routing ran, the spacing check's false faults were found
(:doc:`eco`), and the clone was moved to commit 42b3270 at 15:39 UTC, before
the closure stage started. Between the two commits only the spacing check
(``flow/gcell_edges.tcl``), a comment in ``flow/held_routing.tcl``, the
records and a trial target changed, and no stage that had run by then reads
any of them. Every stage from the closure on, the ECO and both sign-off runs
ran on the files of commit 42b3270. Beside the run ran, in its first three
hours, a rebuild of release 1.0 (commit 9abebdd) for the RTL check's stage
trials (:doc:`rtl_check`) and the spacing check's trials, so detailed
routing took 117 minutes against 87 in release 1.0.

.. list-table::
   :header-rows: 1

   * - step
     - ended (UTC)
     - took
   * - synthesis
     - 13:37
     - 2 min
   * - floorplan, grid, scan, placement
     - 13:55
     - 18 min
   * - clock tree and repair
     - 14:19
     - 24 min
   * - global route and repair
     - 14:35
     - 16 min
   * - detailed route (5 passes)
     - 16:32
     - 117 min
   * - closure, one round of the spacing check, final database, GDS
     - 16:50
     - 18 min
   * - base hand-off views and layout picture
     - 16:56
     - 6 min
   * - ECO script, four rounds of the spacing check and three of repair, finishing script, GDS
     - 17:44
     - 48 min
   * - ECO hand-off views
     - 17:50
     - 6 min
   * - both sign-off runs, side by side
     - 18:27
     - 37 min
   * - own checks of both revisions
     - 19:01
     - 34 min

Base flow
---------

Every stage up to the final database gave release 1.0's figures, and the
closure's spacing check found nothing to repair:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - setup TNS (ps)
     - hold WNS at FF (ps)
     - area (um²)
   * - clock tree, before repair
     - -86.8
     - -9,574
     - -44.0
     - not recorded
   * - clock tree and repair
     - +0.1
     - 0
     - +14.9
     - 13,007
   * - global route, before repair
     - -73.9
     - -5,828
     - +8.2
     - 13,007
   * - global route, after repair
     - +10.2
     - 0
     - +14.9
     - not recorded
   * - detailed route, extracted (flow)
     - +4.3
     - 0
     - +8.4
     - 13,037
   * - final database, extracted (flow)
     - +4.3
     - 0
     - +8.4
     - 13,037
   * - sign-off
     - +4.3
     - 0
     - +8.4
     - 12,912 (cells and macros)

Global routing found no overflow (M2 at 40.7% of its tracks). Detailed
routing went from 17,978 markers after its first pass through 2,333, 1,817
and 36 to none after the fifth, as in release 1.0.

.. code-block:: text

   closure: 0 grid stacks narrowed to four columns
   closure: misses on the routed database: slew 0 capacitance 0 setup 0 hold 0 port_buffers 0
   closure: nothing to repair, the routed database goes to the spacing rounds
   gcell edges: 0 faults shown by two grids, 33 by one
   closure: round 1: 0 spacing faults across gcell edges over the die (), found in 318 s

The check of release 1.0 (two grids, 2 and 3 um from the die origin), run by
hand on the same database, reported nine pairs, eight of them on the line at
86 um, which the three grids of the new check do not confirm (:doc:`eco`,
Spacing faults across gcell edges).

Whole-die count of spacing faults across gcell edges, by the check of this
release:

.. list-table::
   :header-rows: 1

   * - revision
     - at the start of its rounds
     - at the end
   * - base
     - 0
     - 0
   * - ECO
     - 1 (then 1 and 4 in the next rounds)
     - 0

Sign-off
--------

Excerpts of the two logs (``build/signoff.log`` and ``build/signoff-eco.log``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  routing      6 of 6 items passed, 1427 s
   PASS  gatesim      22 of 22 items passed, 1547 s
   OPEN  rtl          5 of 6 items passed, 1680 s
         fail registers: 21 of 5353 registers' next states differ from the RTL: u_lms_adapt.g_variant[0].residual_value[10], ...
   PASS  ir           2 of 2 items passed, 1835 s
   PASS  drc          3 of 3 items passed, 1856 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF OPEN npd_detector (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 592 s
         note: pins: frozen.except allows 145 changes
   PASS  routing      6 of 6 items passed, 1534 s
   OPEN  rtl          5 of 6 items passed, 1812 s
         fail registers: 21 of 5353 registers' next states differ from the RTL: u_lms_adapt.g_variant[0].residual_value[10], ...
   PASS  ir           2 of 2 items passed, 1969 s
   PASS  drc          3 of 3 items passed, 1977 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 211 s
   SIGNOFF OPEN npd_detector_eco (not signed off): 29 passed; open: rtl; not applicable: antenna, rebuilt, levels, record

Both runs name the same 21 LMS registers as release 1.0. The verdict turns
when the scan chains are stitched, which no setting of the flow can avoid,
and the own register-cone proof stands in for the item (:doc:`rtl_check`).
The base's figures equal release 1.0's: setup +4.3 ps, hold +8.4 ps,
88.96 mW on the workload, 1.30% static drop, 48.7 ps of skew. In the ECO
revision the goal counts 4 changed cells (limit 1,500), against 2 in release
1.0, because its repair now sees the moved exit wires, and its power is
89.00 mW. ``runs/signoff.csv``, written by both runs (``--record``), changed
only in the ECO revision's cell area, changed cells and power.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - base
     - ECO
   * - floorplan, pins, macros, chains, layers, Vt mix (``check-final``,
       ``eco-check-final``)
     - PASS, 52.4% after the clock tree, SLVT 12.8%
     - PASS, exit on the north half of the east edge, 52.4%, SLVT 12.8%
   * - bad twin of the floorplan check
     - PASS
     - PASS (the base database fails the ECO's pin check)
   * - clock report, det_clk skew at SS and FF
     - PASS, 48.7 and 36.7 ps
     - PASS, 48.7 and 36.7 ps
   * - bad twin of the clock report
     - PASS
     - not run; the script is the base's, whose twin fails on a damaged database
   * - scan shift through every chain of the final netlist, and its twin
     - PASS, PASS
     - PASS, PASS (8 chains, 4,975 flip-flops)
   * - four-state reset, and its twin
     - PASS, PASS
     - same RTL
   * - hand-off read-back, and its twin
     - PASS, PASS
     - PASS; the script is the base's, whose twin fails on a damaged input
   * - register cones (81 LMS registers), and its twin
     - PASS, PASS
     - PASS; the script is the base's, whose twin fails on a damaged input
   * - ECO port report at 650 ps
     - n/a
     - PASS, every sample, decision and exit port within its budget
   * - spacing check's bad twin (``check-gcell-edges-bad``), run by hand
       after the release run on its final base database, at a later commit
     - PASS, the added net's fault shown by two grids
     - the script is the base's

The make target ends with:

.. code-block:: text

   signoff: base SIGNOFF OPEN, ECO SIGNOFF OPEN
   signoff: not signed off (every own check passed; open items are in signoff/pending)
