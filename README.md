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

Release 1.4. The design is **signed off**: both revisions read SIGNOFF
PASS, every own check passes, and [signoff/pending](signoff/pending) is
empty. Every target in the table below is met.

The figures below come from the release run
([record](runs/release_1_4.rst)): `make signoff SIGNOFF_RECORD=--record`
in a fresh clone at commit 7c6c475, with `build/` empty, `HOME` empty and
8 threads. It rebuilt both revisions from synthesis to GDS, wrote their
hand-off views and the layout picture, ran the sign-off command on both and
then every own check, which all passed. Later commits change only
documents and a comment.

| revision | verdict | passed |
|---|---|---|
| base (`signoff/npd_detector.toml`) | **SIGNOFF PASS** | 28 checks, lock, rtl, clocks and sdc included |
| ECO (`signoff/npd_detector_eco.toml`) | **SIGNOFF PASS** | 30 checks, lock, rtl, frozen, goals and faults included |

- Sign-off's RTL check pairs registers by name. Synthesis replaces one LMS
  register, which is 1 on every cycle, by its constant and merges another
  into a register with the same next state, so both configurations list
  their two arrays as moved by synthesis, with that reason. The check
  compares what they feed by its random runs; the own proof, `make
  check-register-cones`, proves the next state of every bit of the LMS
  residual, sum and carry registers, the registers that read the two
  arrays (81 bits), in both revisions' netlists.
- Clock-pin slew at TT is measured by the tree, closure and finishing
  stages, which split a leaf net with a pin over target. The worst pin
  reads 31.8 ps against 60.
- The shift SDCs time both clocks as one in-phase shift clock, and no
  `set_max_delay` exceeds the locked 1.25 ns. The integration notes'
  Scan section states how the chip must drive the shift clocks.
- The ECO configuration includes the locked ECO limits, so the command's
  own sdc check judges the 650 ps sample and decision budgets, and the
  fault that puts the ECO constraints back to 500 ps fails it.

## Targets and results

Figures come from the release 1.4 run of the base revision, except the
ECO row. Figures at register-file pins rest on typical-only views, so they are
estimates.

| target | limit | measured | from |
|---|---|---|---|
| detector clock, setup at SS | 1.25 ns, 35 ps uncertainty | +4.3 ps, both modes and every corner met (shift +5.80 ns) | sign-off `slack` |
| hold at FF | 8 ps uncertainty | +8.5 ps | sign-off `slack` |
| throughput | 1,600 Mb/s | 1,600 Mb/s | bench run `workload` |
| sample-to-decision latency | at most 42 cycles | 42 cycles | bench run `workload` |
| decoder bus latency | exactly 2 cycles | 2 cycles | bench run `workload` |
| outline | 1.6:1 at 52%, die 25,280 to 25,600 um² | 202.12 x 126.36 um (25,540 um², 1.600:1); 52.8% after the clock tree, 52.9% after routing | sign-off `goals`, `make check-final` |
| pin edges, macro orientation, scan chains | as specified | all pass on the routed database, 8 chains, 5,039 flops | `make check-final` |
| scan shift | every chain | 8 chains shift on the routed netlist | `make check-scan SCAN_STAGE=final` |
| Vt mix | SLVT at most 28% | 12.8% of the cells, fill left out | `make check-final` |
| layers | M1 to M7 signals, M8 and M9 power | no signal above M7; supply straps on M8 and M9, the macro mesh on M5 and M6 inside the keep-outs | `make check-final`, sign-off `routing` |
| skew on det_clk | 80 ps | 52.2 ps at SS, 39.8 ps at FF after routing; macro clock pins -21.9 to +16.3 ps, port registers -4.0 to +8.6 ps of the mean | `make clock-report` |
| static IR drop | 2% per rail | 1.28% VDD, 1.31% VSS, with the register files at the workload's power (more than the stated 2.0, 1.2 and 0.8 mW) | sign-off `ir` |
| slew, capacitance | 0.32 ns, Liberty | no miss; worst slew 0.284 ns at SS | sign-off `electrical` |
| power | none | 89.0 mW on the workload | sign-off `power` |
| clock-pin slew at TT | 60 ps | 31.8 ps at the worst of 5,039 pins | sign-off `clocks` |
| port budgets | 500, 550, 600 ps and 2.0 ns | met | sign-off `sdc`, `slack` |
| DRC, LVS | no class beyond a stock block's | none in 55 of 273 windows; LVS passes | sign-off `drc`, `lvs` |
| RTL to final netlist | proved | sign-off passes, with 436 of 17,613 compare points resting on 20,000 random cycles; the own proof of the 81 bits of the LMS registers that read the two listed arrays passes | sign-off `rtl`, `make check-register-cones` |
| cell count | plan 49,000; sign-off allows 1.5 times (73,500) | 74,753 synthesized with `NUM_TAPS` = 1, the nearest, of which sign-off counts 70,744 (buffers and ties aside); 79,095 placed | sign-off `size`, `placement` |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | sign-off `mutants` |
| coverage | 90% of lines and branches | 99.7% of lines, 99.6% of branches | sign-off `coverage` |
| hand-off views | GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC | Liberty for each mode, the shift views with setup and hold arcs on the scan ports; written and read back, both revisions | `make handoff`, `make eco-handoff` |
| ECO (650 ps, decoder exit east) | both revisions pass | ECO: SIGNOFF PASS; no cell changed, 145 exit wires routed again; exit +325.7 ps, samples +330.6 ps, decisions +399.7 ps at SS | [release record](runs/release_1_4.rst) |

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
  implementation as a patch (`eco/adapt`, which applies to commit 415bc48
  and is outside the build and CI), but the review of its plan found
  nine open points, the first that firmware loading the reserved bits clear
  would start every field low, so it is not built.
- Three mutants survive, and no port sequence within the specified clocks
  shows them ([verification](doc/verification.rst), Surviving mutants): the
  first master register file's read enable stuck high (idle reads only),
  the configuration registers' `state == IDLE` term of `accept` (it acts
  only with `fab_clk` above about 600 MHz), and the input alignment's
  `line_filled` (redundant with the decided-valid gate). Two mutants of the
  misaligned mark, tried by hand, survive the bench too, and both are
  equivalent: without the mark's overflow term (no pair reads the FIFO on
  an overflow edge, and `ALIGN_LOST` marks every later one), and with the
  window's history fed from the valid bits alone (after a flush the next
  pair always underflows, so an aligned pair never follows a misaligned one
  within three cycles without a gap).
- The LMS unit reads its three rows of correction sums with a 2-bit step
  index, which never reaches 3. Synthesis warns of the unread fourth leg
  (six undriven wires) and ties it to 0. A copy of the RTL with the read
  written in range did not change the command's RTL verdict
  ([record](runs/rtl_check.rst)), and the read was left as it is.
- The register files' supply mesh lies on M5 and M6 inside the macros'
  keep-outs. The layer plan gives M8 and M9 to power and M1 to M7 to
  signals; this mesh is a local hookup of the macros' M4 bars to the M8
  straps, needed for the drop limit ([record](runs/ir_grid.rst)), and no
  signal loses a track outside the keep-outs.
- The clock tree stage's factor of 1.3 between its slew estimate and
  sign-off's figure rests on one net. A clock pin that the estimate
  misjudges by more is left to the closure stage, which splits its net on
  the routed database. The closure found no pin over its target in
  releases 1.3 and 1.4, so that path has run only in a trial with the
  target lowered to 30 ps on the release 1.3 database
  ([record](runs/release_1_3.rst)).
- Sign-off's RTL check is not a full proof. In the release 1.4 run, 436
  of its 17,613 compare points rest on 20,000 random cycles in each
  revision: 32 LMS residual bits, which the own register-cone proof
  proves, and 397 prediction and residual bits of the branch-metric lanes
  and 7 bits of the best-state search, which no own proof covers.
- Every flow stage counts every SDC under `constraints/` among its inputs,
  the shift SDC included, which no flow stage reads. A change to the shift
  SDC alone therefore rebuilds the whole flow, and a clone moved to such a
  change in the middle of `make signoff` starts its loop of own checks by
  rebuilding the placement.
- Setup closes by 4.3 ps in the release 1.4 run.
  The worst paths are logic depth from the add-compare-select into the
  best-state search, which in the closure run also lost 26 to 66 ps each
  to the clock tree ([record](runs/closure.rst)).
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
| `make synth`, `place`, `cts`, `groute`, `route`, `closure`, `gds` | the flow's stages, each saving its database under `build/flow/`; `cts` and `closure` measure every clock pin's slew at TT and split a leaf net with a pin over target; `closure` repairs the routed database if it must, runs the whole-die spacing check with up to five rounds of repair, and writes the final database |
| `make signoff` | rebuilds both revisions to GDS, writes their hand-off views and the layout picture, runs `signoff run` whole on `signoff/npd_detector.toml` and `signoff/npd_detector_eco.toml` and then every own check of both (routed floorplan and layer check with the utilization after the clock tree, clock report, scan shift on the routed netlist, reset, hand-off read-back, the register-cone proof, each with its bad twin, and the spacing check's bad twin); takes hours |
| `make handoff`, `eco-handoff` | GDS, LEF, Liberty for each mode at SS and FF, netlist, SPEF for each corner and SDC for each mode in `build/handoff/base` and `build/handoff/eco`, each read back by OpenROAD or OpenSTA |
| `make eco`, `eco-gds` | the ECO revision on the base's final database, in `build/eco/` (the ECO script, the whole-die spacing check with up to five rounds of repair, each in a session of its own, and the finishing script), and its own checks `eco-check-final`, `eco-clock-report`, `eco-check-scan`, `eco-check-register-cones` |
| `make check-register-cones` | the own proof of the next state of every bit of the LMS residual, sum and carry registers, which read the arrays whose registers synthesis removes, on the base's hand-off netlist |
| `make check-gcell-edges-bad` | the spacing check on a copy of the final database with one real end-of-line fault added, which it must find |
| `make rtl-scan-trial` | sign-off's RTL and equivalence checks on the scan-stage netlist with the scan inputs of `TRIAL_FLOPS` connected ([record](runs/rtl_check.rst)) |
| `python3 model/gen_cases.py` | regenerates the test cases from the reference model |

`build/` is scratch space and is never committed. Stages rerun when their
inputs change in content, not in date.

## Documents

- [Specification](doc/specification.rst), [interface](doc/interface.rst),
  [physical plan](doc/floorplan.rst), [integration notes](doc/integration.rst),
  [verification](doc/verification.rst) and the
  [design review](doc/design_review.rst)
- [Run records](runs/index.rst) and the sign-off pending list,
  [signoff/pending](signoff/pending), which is empty
