# Warehou-NPD detector

Warehou-NPD is the data detector of a two-dimensional magnetic recording disk
controller: a 16-state radix-4 Viterbi detector whose branch metrics whiten
pattern-dependent noise with predictor taps, means and variance classes read
from tables per on-track condition and neighbor-track context, adapted
online by an LMS unit from the final decisions. It takes two 8-bit samples
and four neighbor bits per cycle of its 800 MHz clock and delivers 1.6 Gb/s of
decisions. The block is built flat in ASAP7 with 11 register-file macros.

![Routed block](doc/images/layout.png)

*The routed base revision of the release run (`make layout-image`): cells colored by unit, the
register files as labelled boxes, and the pins grouped by bus. Samples and
neighbor bits enter on the west edge, the slot-0 and slot-1 table macros
feed the lanes along the north and south edges, the add-compare-select and
best-state search fill the middle, the survivors and the decision port sit
to the east, and the decoder bus crosses the east end from south to north.*

## Status

Release 1.2 is being built. The RTL was changed after its freeze at commit
b92e75f, in commit 99c0e06: a pair read while the skew FIFO's alignment is
lost no longer adapts the tables, and `ahb_hreadyout` is high in fabric
reset. The shift mode now times `scan_enable` and has its own Liberty
views, and the ECO revision is judged on its own locked limits. Both
revisions are being laid out again from that RTL in one `make signoff`.
Until that run lands, every figure and verdict below is release 1.1's
([record](runs/release.rst)), on the RTL before commit 99c0e06, and no
layout of the current RTL is signed off.

Release 1.1 was one `make signoff SIGNOFF_RECORD=--record` in a fresh clone
with `build/` empty, at 8 threads, on the RTL of commit b92e75f. It started
at commit 2689f07 and was moved to commit 42b3270 before its closure stage,
and it ran the sign-off command and every own check on both revisions in
5 h 26 min.

| revision | verdict | passed | open |
|---|---|---|---|
| base (`signoff/npd_detector.toml`) | **SIGNOFF OPEN** | 27 checks, lock included | rtl (`tool:`) |
| ECO (`signoff/npd_detector_eco.toml`) | **SIGNOFF OPEN** | 29 checks, lock, frozen, goals and faults included | rtl (`tool:`) |

- rtl, both revisions (`tool:`): the command reports 21 LMS residual
  registers as differing between the RTL and the final netlist. Its own
  equivalence check proves the final netlist equal to the synthesized one,
  which passes. The verdict turns when the scan chains are stitched: the
  smallest netlist found, the scan-stage netlist with only the scan inputs
  of 89 LMS flip-flops connected (`make rtl-scan-trial`), gets 12 registers
  reported different, although a scan input changes nothing with
  `scan_enable` at 0, where the check compares. More effort (`patience` 2
  and 4) names the same registers. The own proof, `make
  check-register-cones`, stands in: it proves the next state of all 81
  residual, sum and carry registers of the LMS unit equal to the RTL in
  each revision's netlist ([record](runs/rtl_check.rst)).
- ECO port entries: release 1.1 listed them as a fault of the command.
  The ECO configuration now includes the locked ECO limits, whose 650 ps
  entries are the only ones for samples and decisions, so the command's
  own sdc check judges them, and the ECO's fault that puts its constraints
  back to 500 ps must fail that check.
- Spacing faults across gcell edges: the base and the ECO revision both end
  with the whole-die check and its repair rounds. The check finds none on
  the base and, in the ECO, one real pair and then five more around the
  rerouted net, all repaired by the fourth round
  ([record](runs/eco.rst)).
- The ECO's repair now estimates the moved exit wires from the placement,
  where release 1.0 judged them with no wires, and buffers two of them
  (4 cells, against 2 in release 1.0).

## Targets and results

Figures come from the release run of the base revision, except the ECO
row. Figures at register-file pins rest on typical-only views, so they are
estimates.

| target | limit | measured | from |
|---|---|---|---|
| detector clock, setup at SS | 1.25 ns, 35 ps uncertainty | +4.3 ps, both modes and every corner met | sign-off `slack` |
| hold at FF | 8 ps uncertainty | +8.4 ps | sign-off `slack` |
| throughput | 1,600 Mb/s | 1,600 Mb/s | bench run `workload` |
| sample-to-decision latency | at most 42 cycles | 42 cycles | bench run `workload` |
| decoder bus latency | exactly 2 cycles | 2 cycles | bench run `workload` |
| outline | 1.6:1 at 52%, die 25,280 to 25,600 um² | 202.12 x 126.36 um (25,540 um², 1.600:1); 52.4% after the clock tree, 52.5% after routing | sign-off `goals`, `make check-final` |
| pin edges, macro orientation, scan chains | as specified | all pass on the routed database, 8 chains, 4,975 flops | `make check-final` |
| scan shift | every chain | 8 chains shift on the routed netlist | `make check-scan SCAN_STAGE=final` |
| Vt mix | SLVT at most 28% | 12.8% of the cells, fill left out | `make check-final` |
| layers | M1 to M7 signals, M8 and M9 power | no signal above M7; supply straps on M8 and M9, the macro mesh on M5 and M6 inside the keep-outs | `make check-final`, sign-off `routing` |
| skew on det_clk | 80 ps | 48.7 ps at SS, 36.7 ps at FF after routing; macro clock pins -21.2 to +11.6 ps, port registers -8.1 to +9.3 ps of the mean | `make clock-report` |
| static IR drop | 2% per rail | 1.27% VDD, 1.30% VSS, with the register files at the workload's 5 to 6.4 mW each (more than the stated 2.0, 1.2 and 0.8 mW) | sign-off `ir` |
| slew, capacitance | 0.32 ns, Liberty | no miss; worst slew 0.302 ns at SS | sign-off `electrical` |
| power | none | 89.0 mW on the workload | sign-off `power` |
| port budgets | 500, 550, 600 ps and 2.0 ns | met | sign-off `sdc`, `slack` |
| DRC, LVS | no class beyond a stock block's | none in 55 of 273 windows; LVS passes | sign-off `drc`, `lvs` |
| RTL to final netlist | proved | 21 of 5,353 registers reported different (open, tool), turning at scan stitching; the own proof of those registers passes | sign-off `rtl`, `make check-register-cones`, `make rtl-scan-trial` |
| cell count | plan 49,000; sign-off allows 1.5 times (73,500) | 73,987 synthesized with `NUM_TAPS` = 1, the nearest; 78,211 placed | sign-off `size`, `placement` |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | sign-off `mutants` |
| coverage | 90% of lines and branches | 99.7% of lines, 99.6% of branches | sign-off `coverage` |
| hand-off views | GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC | written and read back, both revisions | `make handoff`, `make eco-handoff` |
| ECO (650 ps, decoder exit east) | both revisions pass | ECO: SIGNOFF OPEN, only rtl open (tool); 4 cells added, no clock cell changed, skew unchanged (48.7 ps at SS); exit +343.6 ps, samples +319.9 ps, decisions +366.3 ps at SS | [ECO record](runs/eco.rst) |

## Known weaknesses

- The equalizer's target must have a *D^2* tap of 0 or more. The lanes
  resolve four bits of each sample, and on noiseless streams the model
  misses 180 and 333 of 2,000 bits at taps of -1 and -2 (a strict expected
  failure in the model's tests).
- The last pair of a burst is decided wrongly in 5 of 24 noiseless bursts,
  since the trellis is cut off at the gap.
- LMS adaptation raises the model's bit error rate on the synthetic
  workload from 0.05% to 0.60%, because each sign-sign step moves a field
  by a whole LSB and the fields walk around the fit
  ([study](runs/lms_adaptation.rst)). A rule with a fraction per field in
  the entry's reserved bits brings it to 0 on the model and has a first
  implementation as a patch (`eco/adapt`), but the review of its plan found
  nine open points, the first that firmware loading the reserved bits clear
  would start every field low, so it is not built.
- Three mutants survive, and no port sequence within the specified clocks
  shows them ([verification](doc/verification.rst), Surviving mutants): the
  first master register file's read enable stuck high (idle reads only),
  the configuration registers' `state == IDLE` term of `accept` (it acts
  only with `fab_clk` above about 600 MHz), and the input alignment's
  `line_filled` (redundant with the decided-valid gate).
- The LMS unit reads its three rows of correction sums with a 2-bit step
  index, which never reaches 3. Synthesis warns of the unread fourth leg
  (six undriven wires) and ties it to 0. A copy of the RTL with the read
  written in range did not change the command's RTL verdict
  ([record](runs/rtl_check.rst)), and the frozen RTL was kept.
- The register files' supply mesh lies on M5 and M6 inside the macros'
  keep-outs. The layer plan gives M8 and M9 to power and M1 to M7 to
  signals; this mesh is a local hookup of the macros' M4 bars to the M8
  straps, needed for the drop limit ([record](runs/ir_grid.rst)), and no
  signal loses a track outside the keep-outs.
- Setup closes by 4.3 ps in the release run (6.7 ps in the closure run).
  The ten worst paths are logic depth in the add-compare-select and the
  best-state search, each also losing 26 to 66 ps to the clock tree
  ([record](runs/closure.rst)).
- The router can leave end-of-line and corner spacing faults between a net
  it routes and wires held fixed, which its own check does not see. Both
  revisions end with a check over the whole die on three coarse gcell grids
  and up to five rounds of repair. The nine pairs, eight of them on the
  line at 86 um, that the earlier check on 2 and 3 um grids reported in the
  release 1.0 base, and again on the release 1.1 base before its rounds,
  were false corners where the edges of the check's work regions cut wires.
  Those edges move with the grid, and a grid moved by 1 um showed none of
  them. The check now counts a pair only when two of three grids, each moved
  by a third of a step, show it, and its bad twin shows it finding a real
  fault ([record](runs/eco.rst)).

## Building and checking

The repository needs the tools installed on the project's machines: the
`signoff` command, which is the project's sign-off, Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with numpy and
pytest, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make test` | what CI runs: the model's self-tests, sign-off's lock, design, bench, coverage and mutant checks, the four-state reset check, the FIFO flush unit bench, the flow through placement, the early sign-off run on the placed database and the floorplan check, each bad-input twin included |
| `make synth`, `place`, `cts`, `groute`, `route`, `closure`, `gds` | the flow's stages, each saving its database under `build/flow/`; `closure` repairs the routed database if it must, runs the whole-die spacing check with up to five rounds of repair, and writes the final database |
| `make signoff` | rebuilds both revisions to GDS, writes their hand-off views and the layout picture, runs `signoff run` whole on `signoff/npd_detector.toml` and `signoff/npd_detector_eco.toml` and then every own check of both (routed floorplan and layer check with the utilization after the clock tree, clock report, scan shift on the routed netlist, reset, hand-off read-back, the register-cone proof, each with its bad twin, and the spacing check's bad twin); takes hours |
| `make handoff`, `eco-handoff` | GDS, LEF, Liberty for each mode at SS and FF, netlist, SPEF for each corner and SDC for each mode in `build/handoff/base` and `build/handoff/eco`, each read back by OpenROAD or OpenSTA |
| `make eco`, `eco-gds` | the ECO revision on the base's final database, in `build/eco/` (the ECO script, the whole-die spacing check with up to five rounds of repair, each in a session of its own, and the finishing script), and its own checks `eco-check-final`, `eco-clock-report`, `eco-check-scan`, `eco-check-register-cones` |
| `make check-register-cones` | the own proof that stands in for sign-off's RTL check on the LMS registers, on the base's hand-off netlist |
| `make check-gcell-edges-bad` | the spacing check on a copy of the final database with one real end-of-line fault added, which it must find |
| `make rtl-scan-trial` | sign-off's RTL and equivalence checks on the scan-stage netlist with the scan inputs of `TRIAL_FLOPS` connected, which reproduces the RTL check's fault on the smallest netlist found |
| `python3 model/gen_cases.py` | regenerates the test cases from the reference model |

`build/` is scratch space and is never committed. Stages rerun when their
inputs change in content, not in date.

## Documents

- [Specification](doc/specification.rst), [interface](doc/interface.rst),
  [physical plan](doc/floorplan.rst), [integration notes](doc/integration.rst),
  [verification](doc/verification.rst) and the
  [design review](doc/design_review.rst)
- [Run records](runs/index.rst) and the open sign-off items in
  [signoff/pending](signoff/pending)
