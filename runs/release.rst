Release run from a fresh clone
==============================

We cloned the repository into an empty folder, with ``build/`` linked to an
empty cache folder, and built both revisions from the committed files at 8
threads. The RTL is the frozen RTL of commit b92e75f. The base went from
synthesis to its final database and GDS with ``make gds`` at commit 92c2bc2
(about 2 h 45 min, with other runs beside it). The clone then moved to
commit 7bdd3ff, whose changes touch only the ECO scripts, the own checks
and the make targets that run them, so no stage of the base ran again.

A ``make signoff`` at commit 20c57e1 wrote the base's hand-off views and the
layout picture, and then stopped in the ECO's first round of spacing repair:
a second detailed route in the ECO's session ended with DRT-0053
(``updateGCWorker cannot find frNet in DRWorker``). Each round now runs in a
session of its own (:doc:`eco`). At commit 7bdd3ff we ran the base's
sign-off run and own checks, ``make eco-gds eco-handoff``, the ECO's
sign-off run and own checks, one by one, and did not start ``make signoff``
as one command again for lack of time.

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

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 1298 s
         fail registers: 21 of 5353 registers' next states differ from the RTL: u_lms_adapt.g_variant[0].residual_value[10], ...
   PASS  routing      6 of 6 items passed, 1368 s
   PASS  ir           2 of 2 items passed, 1498 s
   PASS  drc          3 of 3 items passed, 1579 s
         note: the deck ran on 55 of the die's 273 windows; --seed draws others
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF OPEN npd_detector (not signed off): 26 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 502 s
         note: pins: frozen.except allows 145 changes
   OPEN  rtl          5 of 6 items passed, 1363 s
         fail registers: 21 of 5353 registers' next states differ from the RTL: u_lms_adapt.g_variant[0].residual_value[10], ...
   PASS  routing      6 of 6 items passed, 1364 s
   PASS  drc          3 of 3 items passed, 1599 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 92 s
   SIGNOFF OPEN npd_detector_eco (not signed off): 28 passed; open: rtl; not applicable: lock, antenna, rebuilt, levels, record

Both runs name the same 21 LMS registers as the closure run, with 379
points undecided. The own register-cone proof passes on both revisions'
netlists and stands in for the item (:doc:`rtl_check`).

The lock check has nothing to compare in a clone outside the project's
workspace. ``signoff lock`` in the workspace reports ``LOCK PASS`` (0 of 1
locked files missing or changed). ``runs/signoff.csv`` was written by both
runs (``--record``).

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
     - not run (the base's twin covers the script)
   * - scan shift through every chain of the final netlist, and its twin
     - PASS, PASS
     - PASS, PASS (8 chains, 4,975 flip-flops)
   * - four-state reset, and its twin
     - PASS, PASS
     - same RTL
   * - hand-off read-back, and its twin
     - PASS, PASS
     - PASS (the base's twin covers the script)
   * - register cones (81 LMS registers), and its twin
     - PASS, PASS
     - PASS (the base's twin covers the script)
   * - ECO port report at 650 ps
     - n/a
     - PASS, every sample, decision and exit port within its budget
