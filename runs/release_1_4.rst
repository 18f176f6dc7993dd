Release 1.4: the RTL check told which LMS registers synthesis removes
=====================================================================

Release 1.4 lays out both revisions again with no change to the RTL (commit
99c0e06), the constraints or the flow. The one change is in both sign-off
configurations: a ``[[retimed]]`` entry names the LMS arrays ``base_e66``
and ``correction_carry_e67``, with the reason that synthesis replaces
``base_e66[4]``, which is 1 on every cycle, by that constant, and merges
``correction_carry_e67[2][39]`` into ``correction_carry_e67[0][5]``, whose
next state is the same (:doc:`rtl_check`, The cause: registers that
synthesis removes). Release 1.3 had left the RTL check open in both
revisions, with 29 of 5,416 LMS registers reported and these two without a
partner, and had listed it in ``signoff/pending`` as a fault of the command.
Both rows are gone.

The run was made in a fresh clone at commit 7c6c475, with ``build/`` linked
to an empty cache folder, ``HOME`` empty and the pinned 8 threads:

.. code-block:: text

   make signoff SIGNOFF_RECORD=--record

.. list-table::
   :header-rows: 1

   * - step
     - ended (UTC)
     - took
   * - synthesis
     - 05:48
     - 2 min
   * - floorplan, grid, scan, placement
     - 05:58
     - 10 min
   * - clock tree (one leaf net split) and repair
     - 06:16
     - 18 min
   * - global route and repair
     - 06:23
     - 7 min
   * - detailed route (7 passes)
     - 07:04
     - 41 min
   * - closure (4 slew misses repaired with 5 buffers and 9 nets routed
       again), one round of the spacing check, final database, GDS
     - 07:36
     - 32 min
   * - base hand-off views and layout picture
     - 07:41
     - 5 min
   * - ECO script, two rounds of the spacing check and one of repair,
       finishing script, GDS
     - 07:54
     - 13 min
   * - ECO hand-off views
     - 07:59
     - 5 min
   * - both sign-off runs, side by side
     - 08:27
     - 28 min
   * - own checks of both revisions
     - 08:40
     - 13 min

The same layout
---------------

Every flow line that the stages print (the tree's slew rounds, the
closure's repairs, the final timing and the ECO's rounds) is the same as in
release 1.3, except the time that each spacing round took, and the tree,
global-route and closure logs differ only in lines that give times, memory or
file paths.
Every timing, clock and DRC report under ``build/flow/reports`` is the same
file as release 1.3's. The synthesized netlist is the same file, the final
DEF of each revision is the same apart from its header, and the layout
picture is the same file. So the release 1.3
record's tables for the clock-pin slew, the base flow, shift mode and the
ECO revision (:doc:`release_1_3`) hold for this run:

.. code-block:: text

   cts: clock-pin slew at TT worst 26.8 ps at u_lms_adapt.host_rdata\[7\]$_DFFE_PP_/CLK, 0 pins over 41.5 ps
   closure: misses on the routed database: slew 4 capacitance 0 setup 0 hold 0 port_buffers 0 clock_slew 0
   final slow: setup worst 4.3 ps, TNS 0.0 ps, hold worst 21.6 ps, TNS 0.0 ps
   final fast: setup worst 470.7 ps, TNS 0.0 ps, hold worst 8.5 ps, TNS 0.0 ps
   final: clock-pin slew at TT worst 31.8 ps at u_lms_adapt.host_rdata\[7\]$_DFFE_PP_/CLK, 0 pins over 60 ps
   eco: cells added 0
   eco after: decoder_out setup 325.7 ps at SS, hold 87.7 ps at FF

Sign-off
--------

Excerpts of the two logs (``build/signoff.log`` and ``build/signoff-eco.log``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 296 s
   PASS  clocks       16 of 16 items passed, 630 s
   PASS  sdc          23 of 23 items passed, 631 s
   PASS  drc          3 of 3 items passed, 800 s
   PASS  rtl          7 of 7 items passed, 932 s
         note: compared only with scan_enable = 0
         note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
         note: not a full proof: 436 of 17613 compare points rest on 20000 random cycles (u_best_state.best_group_e41[1], u_best_state.group_metrics_e40[14], u_best_state.group_metrics_e40[41] and 433 more)
   SIGNOFF PASS npd_detector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 343 s
   PASS  clocks       16 of 16 items passed, 510 s
   PASS  sdc          23 of 23 items passed, 511 s
   PASS  rtl          7 of 7 items passed, 933 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 775 s
   SIGNOFF PASS npd_detector_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

Setup is +4.3 ps and hold +8.5 ps in both revisions, the power on the
workload is 89.02 mW in the base and 89.06 mW in the ECO, and the ECO
changed no cell. Every figure that both runs recorded (``--record``) is the
one in ``runs/signoff.csv`` from release 1.3, so the file is unchanged.

RTL check
---------

The check passes in both revisions. Of its 17,613 compare points,
436 rest on its 20,000 random cycles rather than a proof
(``points.txt`` in the check's folder): 424 registers left undecided and 12
left unmatched. They are 32 bits of the LMS residual registers
(``g_variant[0]`` and ``[1]`` bits 16:7 undecided, ``g_variant[2]`` bits
16:5 unmatched), 397 prediction and residual bits of the branch-metric
lanes and 7 bits of the best-state search. The own register-cone proof
proves every bit of the LMS residual, sum and carry registers and passes in
both revisions; no own proof covers the lanes' and the best-state search's
bits. The file also names one RTL register without a partner,
``correction_carry_e67[0][5]``, in one of the two listed arrays. Both
revisions' files are the same as that of the check alone on release 1.3's
base netlist with the entry.

Own checks
----------

Run by the target after the two sign-off runs, on the run's databases.
Every figure is the same as in release 1.3.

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
