Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, each working concrete cases through it. Every
finding below was fixed in the plan and the specification. The last column
names the bench run or flow run that covers it and its state at this commit.
Bench runs are the plusargs entries of ``design.json``. Rows marked "waits"
need a flow stage that has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run, and state
   * - DR-01
     - Pairs *k-1* and *k+1* valid and pair *k* invalid. Stepping the trellis
       on the gap adds two phantom bits, and the lane and LMS histories take
       the invalid samples, so decisions differ from the same stream without
       the gap.
     - serious
     - An invalid pair holds path metrics, candidates and every sample
       history. Survivors shift with filler that leaves with
       ``decision_valid`` low. The candidate comes from its own register.
       LMS skips every update whose window reaches into a gap.
     - Bench runs ``gaps_a`` and ``gaps_b`` (gaps of 1, 2 and 3 cycles,
       different random data in the gaps) compare with the model fed the
       stream without gaps. ``gaps_lms`` covers the LMS rule.
   * - DR-02
     - Storing the bits that leave the state puts a pair at positions 63:62
       two steps late, and the output register lands at edge 43, over the
       limit of 42.
     - serious
     - A survivor is the 64 newest path bits, shifted with the branch input
       bits, so the latency is 40.
     - ``FIGURE latency_cycles`` of the ``workload`` run (goal at most 42),
       and the ``merge`` run, whose paths merge only at the full depth.
   * - DR-03
     - LMS reads entry *E*, a host write of *E* lands two cycles later with
       OKAY, and the LMS write-back then overwrites it, matching neither
       order.
     - serious
     - A host table access enters the read-modify-write pipeline in order,
       in place of that cycle's update. Later updates start from the host
       value.
     - Bench run ``race`` steps the host write through every cycle of the
       window on a run of one pattern and reads *E* back, and checks the
       slot copies through detection.
   * - DR-04
     - The delay line rewrites each of its 32 rows every 64 cycles, so a read
       64 cycles later meets the write on one edge, and packing registers
       make the delay about 67.
     - minor
     - Each row is read one cycle before it is rewritten and registers make
       up the early read, for exactly 64 cycles.
     - The row assertion in the delay-line wrapper, active in every bench
       run, and the LMS tables of ``workload`` equal to the model's.
   * - DR-05
     - A pipelined best-state search of *P* cycles cuts the survivor depth
       to *64 - 2P* or adds *P* cycles of latency.
     - minor
     - Fixed-state decoding from state 0. Superseded by R2-02 below: the
       search now adds two cycles and keeps the full depth, for a latency of
       42, which the limit allows.
     - Model match in every run and the latency figure.
   * - DR-06
     - A write request is raised, ``det_rst_n`` pulses between two
       ``fab_clk`` edges, the bridge answers ERROR or never sees it, and the
       detector then performs the held write.
     - serious
     - ``det_ready`` is cleared by reset and set 16 cycles after it ends with
       the request low. The bridge's copy resets to 0, answers ERROR while
       low and for a transfer in flight when it falls, and holds a transfer
       in its data phase until the copy is valid after a fabric reset.
       HREADYOUT is high in reset and for every IDLE, as AMBA AHB asks.
     - Bench run ``det_reset_ahb`` (pulses of 1, 2, 3, 7 and 20 cycles through
       every phase of a register write, a table write and a table read) and
       ``fab_reset`` (fabric resets of 3 to 10 edges with HREADYOUT high on
       every edge, zero-wait OKAY for the IDLEs on the first two edges after
       the reset, and an access right after it that waits and completes).
       Pass. Sign-off's crossings check on the routed netlist passes.
   * - DR-07
     - A 16-cycle reset in mid-traffic empties the skew FIFO while both
       streams run, so every later pair takes the wrong context and LMS
       writes wrong entries that no reset restores.
     - serious
     - LMS resets to off, stops on FIFO overflow or underflow until enabled
       again, sticky bits record each event, and the restart rule is stated
       in the interface.
     - Bench run ``det_reset`` (cases ``det_reset`` and ``det_reset_short``:
       resets of one, two and three cycles mid-sector, LMS enabled again
       within 64 cycles, then table read-back) and run ``fifo`` (cases
       ``fifo_underflow`` and ``fifo_overflow``).
   * - DR-08
     - The first matching port entry binds, so the locked 500 ps entry would
       judge the ECO variant, and an ECO that never tightened its SDC would
       pass.
     - serious
     - The ECO revision's configuration includes locked limits of its own,
       whose only sample and decision entries are the 650 ps ones, in place
       of the base limits. The include order gives no way to put an entry
       ahead of a locked one.
     - The ECO configuration's ``[[fault]]`` that puts the ECO constraints
       back to 500 ps fails the sdc check's ``input_delay/func`` item
       (samples at [0, 0.5] ns against at least 0.65) in the release 1.4
       sign-off run of the ECO revision.
   * - DR-09
     - 5,000 flip-flops within 10 ps of the mean and gated decoder-bus
       branches 65 ps late give 75 ps of skew, but port registers are held
       to 30 ps of the mean, and the ECO can't change the tree.
     - serious
     - Port registers within 25 ps of the mean at SS and FF, never behind a
       clock gate (the decoder bus is free-running), resets registered at
       the boundary, stage 2 placed so that the ECO moves no flip-flop.
     - Clock report after the clock tree of the first full pass (RTL of
       commit b92e75f): det_clk port registers from -3.1 to +10.1 ps of the
       mean at SS and -1.1 to +6.3 ps at FF. Sign-off's clocks check on the
       routed design is in :doc:`../runs/first_full_pass`. The ECO's timing
       waits for the ECO.
   * - DR-10
     - A reserved 56 um east strip for about 500 cells pushes the rest of
       the core to 75% utilization.
     - serious
     - No reserved strip. Band depths and densities follow from per-module
       areas.
     - CI's floorplan check on the placed design: 49% utilization of a
       1.600:1 core with no reserved strip. Global routing of the first full
       pass used 18.7% of the resources with no overflow. A density figure
       per band is not reported.
   * - DR-11
     - Each macro clock pin is 25 fF. Two on a BUFx12 leaf with 25
       flip-flops raise its slew from about 26 to 69 ps at TT, over ASAP7's
       60 ps.
     - serious
     - Each macro clock pin gets its own buffer beside the macro at a level
       matching the flip-flop latency, and the macro arrival window is
       specified.
     - First full pass: each macro clock pin on its own BUFx12, arrivals
       from -17.4 to +12.7 ps of the flip-flop mean at SS after the clock
       tree, and hold at FF met with 10 ps to spare on the routed design,
       macro inputs included. Clock slew is judged by sign-off's clocks
       check (:doc:`../runs/first_full_pass`). The tree, closure and
       finishing stages measure every clock pin at TT and split a leaf net
       with a pin over target; in the release 1.4 run the worst pin reads
       31.8 ps at TT and the clocks check passes in both revisions
       (:doc:`../runs/release_1_4`).
   * - DR-12
     - 1,528 macro input pins short of hold at FF, plus shift-mode hold,
       add 3,000 to 9,000 cells after synthesis and push utilization past
       52%.
     - serious
     - Shared write nets for the slot macros and shared read addresses per
       slot, a size row for post-synthesis cells, and an outline from a
       trial run through clock tree and hold repair.
     - First full pass: the clock tree and hold repair (2,512 hold buffers)
       took the cells and macros to 12,913 um², 50.7% of the core. The die
       that 1.6:1 and 52% give is derived in the Size section of the
       specification.
   * - DR-13
     - Pair *k* valid, then one gap. With 60 stored bits and the newest four
       implied by the state index, the gap's filler can't enter the
       implied positions, so the pairs held there leave a cycle late, and
       the decision latency and the LMS alignment depend on the gaps.
     - serious
     - Found while writing the specification. Every survivor position is
       held in a register of its own, none implied by the state index, so
       every position shifts by two on every cycle and the latency stays at
       40 cycles. State 0's oldest pair goes straight to the output
       register.
     - Bench runs ``gaps_a``, ``gaps_b`` and ``gaps_lms`` compare the output
       cycle by cycle with the model.

Second review
-------------

A second reading of the plan against the requirements worked six more cases
through it. Each row gives what was found when the case was run on the design
as it stood, and what was done.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix or outcome
     - test or run, and state
   * - R2-01
     - Pairs A, B, C, one invalid cycle, D, E. If the gap's filler entered
       behind the newest stored position while the state index held B and
       C, the output would be A, filler, B, C, D and C would leave in the
       gap's slot.
     - serious
     - Already handled by DR-13. Every survivor position is stored, filler
       enters positions 1:0, and the valid record moves with it.
     - ``gap_order`` in the ``gaps`` run (inner gap of 1 to 3 cycles at every
       position, noiseless stream) and a model self-test that the valid
       decisions equal the sent bits. Passes.
   * - R2-02
     - A burst ends with pair 11 and at least 31 invalid cycles follow. Path
       metrics hold while the survivors shift, so the last pairs reach the
       output unmerged and are read from state 0, whose newest bits are
       0000. The last two pairs of every such burst leave as zeros.
     - serious
     - Fixed. Decisions come from the state with the smallest path metric,
       found in two registered stages with the add-compare-select's modulo
       comparison, and every state's oldest pair is delayed to match. The
       latency is 42. The claim that gapped decisions equal gap-free ones
       is withdrawn from the specification, because a gap shortens the
       merge depth of the pairs ahead of it.
     - ``long_gap`` in the ``gaps`` run (24 noiseless bursts, each followed
       by 41 to 59 idle cycles). With state 0 every burst end was 00. With
       the search every pair but the last of each burst is right, and the
       last pair is wrong in 5 of 24 bursts, since its slot-1 bit has only
       its own sample behind it. That residue is a property of the cut-off
       trellis and stays listed.
   * - R2-03
     - A five-tap target has 32 expected levels per slot, while 16 lanes of
       two metrics resolve four bits per slot. The unresolved tap is treated
       as noise even on a noiseless stream.
     - serious
     - Open. The condition (*b(n)*, *b(n-1)*, *b(n-3)*) and the candidate
       resolve every tap of the reference example 1 + 2D - 2D^3 - D^4, and
       the *D^2* tap is left to the mean. Resolving all five bits needs 32
       metrics per slot, which the lane structure of the statement of work
       (one lane per slot and condition, two candidates) does not have.
     - Model self-test of noiseless bit errors in 2,000 bits: 0 for the
       example target and for *D^2* taps of +1 and +2, 180 for -1 and 333
       for -2. The -1 case is an expected failure that must keep failing.
   * - R2-04
     - The table macros have separate read and write clock pins, so a read
       of the row being written on the same edge can return new or mixed
       bits. The macro models declared the old word.
     - serious
     - Fixed. Each slot compares its read row with the write row on the
       read-address edge and takes the written entry from a write-data
       register on a match, so the read returns the new entry. The macro
       models now give X under the write mask on such a collision.
     - ``collision`` in the ``lms_forward`` run (1,497 updates whose write
       edge meets a read of the row in both slots, every condition) and the
       ``race`` run's table, where one bad read of entry 0 changes the
       decisions. Passes.
   * - R2-05
     - A run of one pattern updates entry E on consecutive cycles, while the
       residual of an update needs the taps and mean that the update before
       it is still computing.
     - serious
     - Already handled. The LMS unit forms the residual for each step that
       the two updates ahead of it can take and picks the right one once
       their signs are known, so every update starts from the previous
       result.
     - ``lms_forward`` run, extended with a run of ones (149 updates of one
       entry on consecutive cycles), final table equal to the model's
       updates in sequence. Passes.
   * - R2-06
     - A neighbor word arrives late, the pair underflows, and from then on
       every pair takes its predecessor's word. Nothing realigns the FIFO,
       so once the host enables LMS again it trains on wrong contexts.
     - serious
     - Fixed. ``CTRL.FIFO_FLUSH`` empties the skew FIFO, ``STATUS.ALIGN_LOST``
       records an overflow or underflow until a flush or a detector reset,
       and ``LMS_EN`` can't be set while it is high. Pairs read from the edge
       of the error through the edge of the flush carry a mark to the LMS
       input and never adapt, because pairs read before the flush still reach
       the LMS input up to 64 cycles after it, when a fast host may have set
       ``LMS_EN`` again.
     - ``fifo_flush`` in the ``fifo`` run (overflow and underflow, each with
       a refused ``LMS_EN`` write, a flush and a restart), register checks in
       the ``fifo`` and ``ahb`` runs, and ``align_recovery`` in the ``fifo``
       run (seven underflows and two overflows, each followed at once by the
       host's recovery, with a count of the updates from misaligned pairs,
       which must be 0). Passes.

Review of the fractional LMS step
---------------------------------

The LMS rule is to change after release, because adaptation raises the
model's bit error rate (:doc:`../runs/lms_adaptation`). The change gives each
field of a one-tap entry a fraction in the reserved bits 29:19 and steps the
field with its fraction by one fraction LSB. Its plan (the study's rule and
the specification's changed text) was reviewed by a reader who had only the
requirements and that plan, working cases by hand. The whole review, with
its worked cases, is ``eco/adapt/review.rst``. None of these findings is
resolved yet, and the change is not built.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - proposed fix
     - test, and state
   * - DR-L1
     - Firmware that loads bits 31:19 clear, as the released specification
       allowed, starts every field at the bottom of its cell (a mean of
       (10, 0) reads 9 after one downward update), and a tag kept in the
       reserved bits changes under updates.
     - high
     - Store each fraction as an offset from its midpoint, so that zeros
       give the recommended start.
     - Bench case with the fitted table loaded with bits 31:19 clear. Open.
   * - DR-L2
     - ``INFO`` still reports entry format version 1, so software cannot
       tell the formats apart.
     - medium
     - Entry format version 2.
     - Bench read of ``INFO``. Open.
   * - DR-L3
     - The updates in flight are specified for the mean and taps only. In
       the case worked, a variance class of (20, 15) and a rounded residual
       of 4 in two updates must end at (20, 15), where a stale class gives
       (21, 1), and a mean of (127, 6) with two upward steps must saturate
       at (127, 7), not wrap to (127, 0).
     - medium
     - Specify the variance class in flight and the saturation of the fine
       value at each bound.
     - Model and bench cases of back-to-back updates at the bounds. Open.
   * - DR-L4
     - On four long streams LMS on makes 116 bit errors against 86 with it
       off, beyond the bit criterion, which the study then counted in
       error events.
     - medium
     - Judge by the events that only one of the two runs makes, and find
       the cause of seed 14's extra errors.
     - Model run on the long streams. Open.
   * - DR-L5
     - The wider counter lies on the loop that closes back-to-back updates
       of one entry, whose timing is unknown.
     - medium
     - Carry from the fraction alone and select the field plus or minus
       one, then time the LMS unit.
     - Synthesis and the ECO's timing. Open.
   * - DR-L6
     - The displaced-table case that justifies the change is not a bench
       run, and no test reads back fractions after a host access meets an
       update.
     - medium
     - Write the case to ``tests/cases`` and add a host race case.
     - Bench runs. The first implementation adds the displaced-table run.
       Open.
   * - DR-L7
     - Two and three taps keep the whole-LSB rule (89 errors against 0 at
       two taps).
     - low
     - State it in the specification, or give partial fractions.
     - Open.
   * - DR-L8
     - Wording: the host also writes the fractions, "upper bits" needs the
       arithmetic shift, and the rule is written for every tap count.
     - low
     - Reword the changed sections.
     - Open.
   * - DR-L9
     - The plan does not say how the signed-off revisions are redone.
     - low
     - A functional ECO of both released revisions, with its own sign-off
       configurations.
     - Open.
