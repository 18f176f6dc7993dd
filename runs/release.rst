Release run: one make signoff from a fresh clone
================================================

The repository at commit a261727 was cloned into an empty folder, with
``build/`` linked to an empty cache folder and ``HOME`` empty, and built with
one command at the pinned 8 threads:

.. code-block:: text

   make signoff SIGNOFF_RECORD=--record

The clone sat beside the project's locked limits, so the lock check
compared them. The RTL is the frozen RTL of commit b92e75f. The command ran
from 01:32 to 05:31 UTC (3 h 59 min wall clock, 14.7 GB at most) and
ended with exit status 0. Beside it ran only two trial sign-off runs of
the RTL check (:doc:`rtl_check`) and one trial synthesis, in its first half
hour.

.. list-table::
   :header-rows: 1

   * - step
     - ended (UTC)
     - took
   * - synthesis
     - 01:35
     - 3 min
   * - floorplan, grid, scan, placement
     - 01:50
     - 15 min
   * - clock tree and repair
     - 02:11
     - 21 min
   * - global route and repair
     - 02:26
     - 15 min
   * - detailed route (5 passes)
     - 03:53
     - 87 min
   * - closure, fill, GDS
     - 03:58
     - 5 min
   * - base hand-off views and layout picture
     - 04:03
     - 5 min
   * - ECO script, four rounds of spacing repair, finishing script, GDS
     - 04:27
     - 24 min
   * - ECO hand-off views
     - 04:32
     - 5 min
   * - both sign-off runs, side by side
     - 05:02
     - 30 min
   * - own checks of both revisions
     - 05:31
     - 29 min

The final DEF of the base and of the ECO revision are byte for byte the same
as those of the earlier release attempt below (checksums compared), so the
flow repeats exactly at this thread count.

An earlier release attempt built the base with ``make gds`` at commit
92c2bc2; its ``make signoff`` at commit 20c57e1 stopped in the ECO's first
round of spacing repair with DRT-0053 (``updateGCWorker cannot find frNet in
DRWorker``), and the rest ran one step at a time at commit 7bdd3ff. Each round
now runs in a session of its own (:doc:`eco`). This run replaces that one as
the release run.

Base flow
---------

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
   * - clock tree and repair (1,876 hold buffers)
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
   * - sign-off
     - +4.3
     - 0
     - +8.4
     - 12,912 (cells and macros)

Global routing found no overflow (M2 at 40.7% of its tracks). Detailed
routing went from 17,978 markers after its first pass to none after the
fifth; the closure run had needed nine passes on the grid before its
four-column limit. The closure stage found no stack to narrow and nothing to
repair:

.. code-block:: text

   closure: 0 grid stacks narrowed to four columns
   closure: misses on the routed database: slew 0 capacitance 0 setup 0 hold 0 port_buffers 0
   closure: nothing to repair, the final database is the routed one

Setup comes out 2.4 ps below the closure run's (+4.3 against +6.7 ps), from
the same scripts apart from the grid's stacks, which are now laid with four
columns from the start.

Sign-off
--------

Excerpts of the two logs (``build/signoff.log`` and ``build/signoff-eco.log``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  ir           2 of 2 items passed, 1113 s
   PASS  routing      6 of 6 items passed, 1124 s
   OPEN  rtl          5 of 6 items passed, 1247 s
         fail registers: 21 of 5353 registers' next states differ from the RTL: u_lms_adapt.g_variant[0].residual_value[10], ...
   PASS  drc          3 of 3 items passed, 1538 s
         note: the deck ran on 55 of the die's 273 windows; --seed draws others
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF OPEN npd_detector (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 525 s
         note: pins: frozen.except allows 145 changes
   OPEN  rtl          5 of 6 items passed, 1241 s
         fail registers: 21 of 5353 registers' next states differ from the RTL: u_lms_adapt.g_variant[0].residual_value[10], ...
   PASS  routing      6 of 6 items passed, 1344 s
   PASS  ir           2 of 2 items passed, 1443 s
   PASS  drc          3 of 3 items passed, 1585 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 189 s
   SIGNOFF OPEN npd_detector_eco (not signed off): 29 passed; open: rtl; not applicable: antenna, rebuilt, levels, record

Both runs name the same 21 LMS registers as the earlier runs, with 379
points undecided. The own register-cone proof passes on both revisions'
netlists and stands in for the item (:doc:`rtl_check`). The lock check,
not applicable in the earlier attempt's clone, passes in both runs. Every
figure equals the earlier attempt's, and ``runs/signoff.csv``, written by
both runs (``--record``), came out unchanged.

The make target ends with:

.. code-block:: text

   signoff: PASS (the command and every own check, both revisions)

That line, written by the make target at commit a261727, overstated the
result: the two verdicts were SIGNOFF OPEN. The target now prints both
verdicts, fails when either is missing, and says "not signed off" unless
both are SIGNOFF PASS. Run with the prerequisites taken as built, the own
checks left out and a stand-in for the command, it failed with
``signoff: FAIL ( sign-off-verdict sign-off-eco-verdict )`` when the stand-in
printed no verdict, and ended with ``signoff: not signed off`` when it printed
SIGNOFF OPEN.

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
