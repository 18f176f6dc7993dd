Warehou-NPD physical plan
=========================

The detector is placed as one flat level in ASAP7. Its floorplan follows the
data flow of :doc:`specification`: the eight table macros of the two sample
slots stand along the north and south edges, each next to the two branch-metric
lanes it feeds, and the add-compare-select unit and its survivors sit in the
middle band between the two rows of lanes. The master copy and the delay line
sit in the west of the middle band, beside the input alignment logic and
facing the LMS unit. The decoder bus crosses the east end of the block from
the south edge to the north edge.

The figures below come from the synthesis with ``NUM_TAPS`` = 1 and from the
floorplan script, which prints them. The flow recomputes every size from the
netlist it is given, so a change of ``NUM_TAPS`` moves the numbers and not
the structure. Timing figures that involve the register files rest on their
typical-only Liberty views and are estimates.

Outline
-------

The outline is a 1.6:1 rectangle sized for 52% utilization of the final
placed cells and macros. At floorplan time only the synthesized netlist is
known, so the plan adds what the later stages are expected to bring:

.. list-table::
   :header-rows: 1

   * - item
     - area (um²)
     - source
   * - synthesized cells
     - 9,203
     - 74,836 cells from Yosys at the slow corner (RTL of commit b92e75f)
   * - scan flops
     - +364
     - 4,987 DFFHQN cells replaced by the SDFH of the same size
   * - tree, hold buffers and repair
     - +1,148
     - 12% of the cell area after scan
   * - final cells
     - 10,715
     -
   * - macros
     - 2,537
     - 8 × fakeregfile_64x64, 2 × fakeregfile_128x64, 1 × fakeregfile_32x46

At 52% the core needs (10,715 + 2,537) / 0.52 = 25,485 um². The die is the
1.6:1 rectangle whose core, inset by 1.08 um (four rows) on every side, has
that area. Rounding the core to whole rows (0.27 um) and sites (0.054 um)
gives a core of 202.55 × 125.82 um and a die of 204.71 × 127.98 um, which is
1.600:1. In the first full pass the tree and repair added 8.5% rather than
12%, so the cells and macros fill 50.7% of this core after the clock tree.
The die that gives exactly 52% at that point, 202.12 × 126.36 um, is derived
in the Size section of :doc:`specification`.

Bands and macros
----------------

Every macro is mirrored (``MY``), because the register files have all their
pins on the west edge in their own orientation and the logic they serve lies
to the east. Each has a 1.08 um keep-out, where no rows are left, and a soft
blockage of 6.48 um along its pin edge. Global placement leaves the soft
strip empty, and the hold buffers on the macro inputs are legalized into it
later.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - lower left (um)
     - place
   * - ``u_table_read.u_slot0_ram0`` to ``ram3``
     - fakeregfile_64x64
     - (1.08 + 43.85 k, 94.03)
     - north edge, column k
   * - ``u_table_read.u_slot1_ram0`` to ``ram3``
     - fakeregfile_64x64
     - (1.08 + 43.85 k, 1.10)
     - south edge, column k
   * - ``u_lms_adapt.u_master0``
     - fakeregfile_128x64
     - (9.72, 44.78)
     - middle band, west
   * - ``u_lms_adapt.u_master1``
     - fakeregfile_128x64
     - (26.72, 44.78)
     - middle band, west
   * - ``u_input_align.u_delay_line``
     - fakeregfile_32x46
     - (43.72, 53.18)
     - middle band, west

The slot macros are spread over four columns. The east 10% of the core
(19.5 um) is kept out of the columns for the decoder bus, the decision
register and the bridge, so the column pitch is (194.89 − 19.49) / 4 =
43.85 um. Each column holds a macro of 8.36 um, its keep-out and soft strip,
and about 26 um for the two lanes of conditions 2k and 2k+1. A macro's top or
bottom edge lies within one M4 track (48 nm) of the core edge, because its
pins must sit on the M4 tracks.

The slot bands are 29.1 um deep: the 28 um of the macros and their keep-out.
A slot's eight lanes take about 2,220 um² of cells, and the band holds about
3,700 um² beside its macros and soft strips, so at the placement density of
0.62 the band is nearly full and the lanes run over into the edges of the
middle band. The middle band between the keep-outs is 62.8 um deep. It holds
the add-compare-select unit (2,402 um²), the survivors (662 um²), the LMS
unit (411 um²) and the input alignment (99 um²).

The master copy and the delay line are centred on the middle band. The first
stands 8.64 um from the west core edge, which is the keep-out and soft strip
of a neighbour and more than the input alignment needs (99 um² at 0.62
density over the 62.8 um band is 2.5 um). The three stand 8.64 um apart for
the same reason, and so that the rows between them reach an M9 strap of each
supply net (see below).

The survivor array is the densest routing of the block, so its cells carry a
placement padding of two sites on each side during global placement, which
holds the survivors at about 0.5 where the rest is placed at 0.62.

Global placement is timing-driven: it weights the nets of the worst paths
at its overflow points, with the resizer's trial changes discarded so that
repair stays with the later stages. The block closes setup by a few
picoseconds, and the add-compare-select loop and the sample fan-out to the
lanes are the paths that placement decides.

Pins
----

Pins of the west and east edges are on M4 and those of the north and south
edges on M5. Each bus is kept in bit order.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - span (fraction of the edge)
   * - ``sample_*``, ``neighbor_*``, ``det_clk``, ``det_rst_n``
     - west
     - 0.40 to 0.60
   * - ``scan_enable``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - west
     - 0.05 to 0.30
   * - ``decision_valid``, ``decision_bits[1:0]``
     - east
     - 0.42 to 0.50
   * - ``ahb_*``, ``fab_clk``, ``fab_rst_n``
     - east
     - 0.05 to 0.40
   * - ``decoder_in_valid``, ``decoder_in_data[143:0]``
     - south
     - the east 28 um (within the east third)
   * - ``decoder_out_valid``, ``decoder_out_data[143:0]``
     - north
     - the east 28 um (within the east third)

The north half of the east edge carries no pin. The decoder bus exit moves
there in the ECO, next to the second register stage of the bus, which global
placement puts in the north-east corner beside the north pins.

Power grid
----------

The supply enters where the M9 straps meet the north and south edges of the
block, as an abutting chip grid would feed it, and sign-off takes these 90
points of each net as its power sources (``[power]`` in
``signoff/npd_detector.toml``, written by ``scripts/supply_sources.py``).
The grid has four parts:

* the cell rails, on M1 and M2 along every row,
* vertical M9 straps, 1.6 um wide with a pitch of 4.32 um for each net, so
  that VDD and VSS alternate every 2.16 um,
* an M8 strap of the same width and net under every M9 strap, joined to it
  by V8 arrays along its whole length,
* via stacks, two cuts wide, from each rail to every M8 strap of its net that
  crosses it,
* a mesh over each register file and its halo: M5 straps 0.12 um wide across
  the macro's M4 supply bars every 0.54 um, VDD and VSS in turn, joined to
  every bar they cross, and M6 straps 0.288 um wide every 1.08 um above them,
  joined to the M8 straps.

The register files take their supply on M4 bars 96 nm wide, one of each net
every 0.768 um across the macro. In the first full pass each bar met the M8
straps only through a stack where a strap of its net happened to cross it,
once on the narrower macros, and the analysis puts a macro's current in the
middle of its bars. Each bar then carried its share along up to 1.5 um of
thin M4 into one stack, and sign-off read 3.9% on VSS at the delay line and
2.4% on VDD at a table macro, against 2.7 mV of drop in the rows around
them. The same grid with the mesh, built on that pass's routed database,
read 1.41% and 1.38% (:doc:`../runs/ir_grid`). The mesh stays inside the
macros' keep-outs, where no cell stands, so signals keep all of M5 and M6
elsewhere.

The stacks are laid with a cut pitch of 78 nm. At pdngen's default the two
V6 cuts of a stack stand 34 nm apart, and the kit's deck wants 45 nm
(V6.S.1-2-3): the routing trial's GDS had 4,280 such faults. The V8 arrays
between M8 and M9 use a pitch of 114 nm for the same reason.

M8 runs vertical, against its preferred direction. A wide horizontal M8 strap
over the rows covers the rails of the other net and blocks their stacks. With
narrow ones, 0.16 um wide and each centred on a rail of its own net, pdngen
still finds the rails around every strap unconnected (PDN-0178) and stops
(PDN-0179). Under the M9 straps every stack meets its own net on M8, and the
current from the edges runs in both layers in parallel. pdngen lays straps
only in a layer's preferred direction, so the grid script turns M8 vertical
while the grid is built and back afterwards. Signals never use M8, so nothing
else sees the change.

For a load spread evenly over the core and fed from both ends, the drop at
mid-height is I · R · H / (8 W), with H = 123 um, W = 197 um and R the sheet
resistance of one net's straps. Each layer gives 0.401 Ω/sq × 4.32 / 1.6, and
M8 and M9 in parallel give half of that, about 0.54 Ω/sq. The drop is then
about 0.06 mV for each mW drawn at 0.70 V, so the 2% limit (14 mV) holds to
about 200 mW with a share left for the rails and stacks. The register files
add 19.2 mW of the load (2.0 mW for each 64x64, 1.2 mW for each 128x64 and
0.8 mW for the 32x46).

The rows in the channels between the middle-band macros are 6.48 um wide, so
each of them reaches at least one strap of each net. A narrower channel can
fall between two straps of one net and leave the rails of the other floating.

Clock plan
----------

``det_clk`` enters on the west edge and drives one balanced tree to every
flip-flop and to the 22 clock pins of the register files. Each macro clock
pin (about 25 fF) gets a buffer of its own next to the macro, on a level whose
latency matches the flip-flops, and never shares a leaf with flip-flops.
Clock nets are routed on M5 and M6 with a non-default rule, and the skew
target is 80 ps over every ``det_clk`` sink. Port registers are never behind a
clock gate and must arrive within 25 ps of the mean, since the port budgets
count from the mean arrival.

``fab_clk`` enters on the east edge, south half, and drives only the AHB
bridge and its synchronizers, 111 flip-flops.

Scan
----

After the power grid, every DFFHQN flip-flop is replaced by the SDFH of the
same size and threshold flavor, with its SE pin on ``scan_enable``. SDFH has
only an inverted output, so every chain inverts from one flip-flop to the
next. No ASAP7 scan flop has an asynchronous reset, and the RTL has none.

After global placement the chains are stitched by location:

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
     - order
   * - 0 to 6
     - ``det_clk``
     - 696 each
     - one of seven bands of equal count, from south to north
   * - 7
     - ``fab_clk``
     - 103
     - the whole bridge

Each chain runs east along the lower half of its band and back west along
the upper half, so it starts and ends near the scan pins on the west edge.
Its last flip-flop feeds logic as well, so the chain ends on a buffer of its
own placed at the ``scan_out`` pin, as every other output does. The flow's
port buffering leaves the scan outputs out because the RTL ties them low, so
the stitching step adds these eight buffers. A
synchronizer's first stage is always followed in its chain by its own second
stage, so that it feeds nothing but that stage.

Clock trees
-----------

The trees are built on the placed design by ``flow/cts.tcl``. First the 22
clock pins of the register files are taken off ``det_clk``, because the tree
builder would otherwise give them a tree of their own with a latency unlike
the flip-flops'. The builder then makes one tree for each clock net: the
``det_clk`` root with its 3,787 flip-flops and four clock gates, the four
gated branches behind them (427, 240, 40 and 8 flip-flops), and ``fab_clk``
with 111. Leaves are BUFx8, the upper levels BUFx12 and BUFx16f, all in the
first flavor, and the main tree is five to six buffers deep. Clock wires are
estimated as M5, at 19 ohm/um where the platform assumes 51.

Each macro clock pin then gets a BUFx12 of its own, just outside the macro's
keep-out beside the pin. The script hangs it on the net that feeds one of the
two nearest ungated leaf buffers, or on the net one level above, and keeps
the one that brings the macro's pins nearest the flip-flop mean at both
corners. Seven of the eleven macros ended up one level above the leaves.

The tree is built without the builder's own routing rule, since timing
repair after the tree can stop on it (ODB-0445). The routing stage gives the
clock nets their rule.

Sign-off holds every register clock pin to 60 ps of slew at TT, a corner at
which the repairs do not work. The stage therefore loads the typical corner
too (``flow/clock_slew.tcl``) and measures every clock pin of the
flip-flops, clock gates and register files there, with the placement
estimates. These read low: on an LMS leaf net with a flip-flop 68 um from
its buffer, the estimate read 50.4 ps where sign-off read 63.96 on the
routed net (:doc:`../runs/release_1_3`). The stage therefore aims at 54 ps
divided by 1.3, 41.5 ps. A leaf net with a pin over that gets a second driver beside its
far sinks: a buffer of the leaf buffer's master on the leaf buffer's input
net, so the moved sinks keep their depth, or behind a clock gate a BUFx12
on the gate's output net. The sinks that move are those nearer the centroid
of the pins over the target than the driver. Rounds of splitting and
legalizing go on until no pin is over, and the stage stops if one is over
after timing repair. The closure stage repeats the measure on the routed
parasitics, and the final and ECO databases may have no pin over 60 ps.

Once the tree stands, the constraints are read again with the tree marked as
built, so that every port delay counts from the flip-flop nearest the mean
arrival. Setup repair then works on the worst 10% of the failing endpoints,
and hold repair brings every path, shift paths through SI and paths from
``scan_enable`` against each clock included, to 15 ps of slack at both
corners. The figures below come from ``make clock-report``
and the stage's log, with parasitics estimated from placement. That run took
an earlier placement, synthesized from RTL between commits 12a0f68 and
965fc2d, before the add-compare-select was retimed, so the figures show how
the tree is built and not where the current RTL stands.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - ``det_clk`` mean latency at the flip-flops
     - 332 ps
     - 189 ps
   * - ``det_clk`` skew, 4,524 sinks with the macro pins
     - 34.5 ps
     - 31.4 ps
   * - macro clock pins against the mean
     - -9.7 to +8.1 ps
     - -7.3 to +8.3 ps
   * - ``det_clk`` port registers against the mean (330)
     - -6.4 to +8.4 ps
     - -2.9 to +7.3 ps
   * - ``fab_clk`` port registers against the mean (101)
     - -0.4 to +0.6 ps
     - -0.5 to +0.7 ps
   * - worst setup slack, total negative slack
     - -14.3 ps, -426 ps
     - +476 ps, 0
   * - worst hold slack
     - +29.9 ps
     - +14.9 ps

The stage adds 3,692 cells to the placed 70,188: 690 clock buffers, 480 dummy
loads with which the builder balances its branches, 256 setup buffers and
2,266 hold buffers. More than half of the hold buffers sit in front of SI
pins, where one flip-flop of a chain feeds the next. Setup repair also
resized 2,025 cells, 1,779 of them to a faster flavor. The remaining setup
misses run from the branch metrics through the add-compare-select into the
survivor registers.

Routing and fill
----------------

Routing runs in two stages, each with its own database, and a third stage
can change the result.

``flow/global_route.tcl`` takes the clock-tree database. Global routing uses
M2 to M7 for signals, with a quarter of every layer's tracks held back, and
M5 and M6 for the clock nets. Clock nets keep twice the normal spacing there
(``clock_spacing``) at the minimum width. M5 and M6 allow only a few discrete
wider widths, and a first run with clock wires of twice the width still had
5,311 rectangle-only markers on M5 after the second pass of detailed routing.
On the global-route wire lengths the stage then repairs slew and capacitance
20% and 10% inside their limits, setup with a 10 ps margin and hold with the
15 ps margin, and routes the changed nets incrementally. The slew margin is
there because the estimate at this stage read up to 13% under sign-off's
extracted slew in the first full pass (0.361 ns against the 0.32 ns limit on
the decoder bus, where one net crosses the height of the die between the two
register stages); placement repairs with the same margins. The routing trial (:doc:`../runs/route_trial`)
lost 75 ps of setup between the placement estimates of the clock tree stage
and global routing, which is why setup is repaired again here.

``flow/route.tcl`` runs the detailed router on the global guides. Every gap
in every row is then filled with FILLER and FILLERxp5 cells in the flavor of
its neighbors. They carry only the rails, so they cannot break spacing to the
routed wires. The database and the DEF are written before extraction, which
drops the router's patches, and OpenRCX then extracts the SPEF with the
platform's rules. ASAP7 has one set of rules, so both corners read the same
parasitics. This is the final database that sign-off reads.

The ASAP7 technology LEF states no antenna rules, so the antenna checks after
each routing stage find nothing and no diodes are inserted.

``flow/closure.tcl`` (``make closure``) is the scripted change that gives the
final database. It first counts what is left on the extracted parasitics of
the routed design: slew and capacitance misses, setup and hold misses at
either corner, outputs that meet logic without a buffer, and clock pins over
54 ps of slew at TT. With nothing
left, the final database is the routed one, copied unchanged. Otherwise it
first splits each clock net with a pin over that target as the tree stage
does, then
repairs slew and capacitance 10% inside their limits, setup, and hold with a
5 ps margin for the difference between the flow's extraction and sign-off's.
Cells that the repair leaves alone are locked while the new and resized ones
are legalized, so only the nets of cells that changed or moved lose their
wires and are routed again. In the first full pass this repair had the
whole electrical class to do, and the router had not converged after two
passes, which is why slew is now repaired with margin before routing and the
scan outputs get their buffers at stitching.

Layout and hand-off views
-------------------------

``flow/gds.py`` streams the final DEF with KLayout, using the platform's
``asap7.lyt`` and the layer map it holds. The LEFs are given by absolute
path, because the ``.lyt`` names them relative to the DEF's folder, and a DEF
read from anywhere else loses its vias with only a warning. Standard cells stay
instances of the kit's cell layouts. The register files have no layout in the
kit, so each is written as an empty cell holding only its outline on the
boundary layer (100/0), and sign-off treats it as a black box. The script
stops when any other cell has no layout. ``make layout-image`` draws
``build/flow/layout.png`` from the final database, with the cells colored by
unit, the register files as labelled boxes, the pins grouped by bus and the
M5 to M7 routing in faint grey where no cell covers it.

``make handoff`` writes the views for chip integration into
``build/handoff/base`` (``make eco-handoff`` into ``build/handoff/eco``):

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``npd_detector.gds``
     - the layout, a copy of ``build/flow/final.gds``
   * - ``npd_detector.lef``
     - the abstract, from ``write_abstract_lef`` with the occupied layers
       blocked
   * - ``npd_detector_slow.lib``, ``npd_detector_fast.lib``
     - functional timing models at SS and FF, each written in a session that
       loads only its own corner, from the functional constraints without
       ``set_driving_cell``
   * - ``npd_detector_shift_slow.lib``, ``npd_detector_shift_fast.lib``
     - shift-mode timing models written the same way from the shift
       constraints, with the setup and hold arcs of ``scan_in`` and
       ``scan_enable``
   * - ``npd_detector.v``
     - the routed netlist, without taps and fill
   * - ``npd_detector_slow.spef``, ``npd_detector_fast.spef``
     - the extracted parasitics, one extraction under both names
   * - ``npd_detector_func.sdc``, ``npd_detector_shift.sdc``
     - the constraints of each mode as the routed tree resolves them, with
       every port delay on its reference pin at the mean clock arrival

A timing model written with both corners loaded takes the slow clock-to-output
for the fast view too, which hides hold misses at the top. A driving cell in
the constraints is counted into every arc from the clock port (about 25 ps),
so the models are written from a copy of the constraints without it.

Checks
------

Every placement stage ends with the flow's own rules: the timing setup has no
unconstrained endpoint, unclocked register or constraint query that matches
nothing, every macro is fixed inside the core and clear of the others, and
every supply pin is on a net that ``check_power_grid`` finds connected.

``make check-floorplan`` holds the placed design and the flow settings to this
plan. It fails when the die is off 1.6:1 by more than 1%, the placed
utilization is outside 44% to 52%, a macro is not mirrored, flush or clear of
its keep-out, a port is off its edge and span or on the north half of the
east edge, a chain breaks, mixes clocks or misses a flip-flop, SLVT cells are
more than 28% of the cells, or a signal layer or supply strap lies outside M1
to M7 and M8 to M9. ``make
check-floorplan-bad`` shows the check failing on a damaged copy of the
placed design, with one fault for each rule.

``make clock-report`` measures the trees after the clock tree stage and after
routing (``scripts/clock_skew.tcl``) in the functional mode. It fails when the
``det_clk`` skew over every sink, macro clock pins included, is over 80 ps at
either corner, or when a port register of either clock is more than 25 ps
from the mean of its flip-flops. ``make check-clock-bad`` puts one port
register four buffers and the delay line's read clock ten buffers behind the
tree, and the report must fail on both.
