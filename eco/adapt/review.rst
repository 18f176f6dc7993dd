Review of the fractional LMS step
=================================

The change gives each field of a one-tap table entry a fraction in bits 29:19,
which the released block kept as reserved. An LMS update steps the field and
its fraction as one saturating number by one fraction LSB, and the lanes read
the field, which is that fine value rounded down. The mean, the tap and the
variance class carry 3, 4 and 4 fraction bits, so a field moves one LSB for
every 8 or 16 net steps. With two or three taps nothing changes.

This is a paper review. It works the new rule through by hand from the
statement of work, the study of the change and its specification diff, read
against the released specification, interface and integration notes. No RTL,
model or testbench was read and nothing was run, so every figure below is
either quoted from the study or worked by hand. An entry state is written as
(field, fraction), so a mean of (10, 4) has *mu* = 10, *f_mu* = 4 and
*M* = 84.

Severity is high where software written for the released block changes
behaviour, medium where the plan leaves open something that can let a fault
through or leaves a result unsupported, and low for wording and process.

Findings
--------

1. Reserved bits 29:19 now hold LMS state (high)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

*Case.* Firmware written for the released block loads the fitted table with
bits 31:19 clear, as the released specification allowed. Take a mean loaded
as (10, 0), so *M* = 80. One update with *e* = -1 gives *M* = 79, which is
(9, 7), and the lanes read 9 after a single update. From the midpoint (10, 4)
the same field needs five updates to fall and four to rise. From a zero
fraction it falls after one and rises only after eight. A tap or variance
class with a zero fraction falls after one step and rises after sixteen, so a
variance class of 20 drops to 19 (a variance 16% smaller) on its first update
with *s* = -1. Every field of such a table starts at the bottom of its cell,
half an LSB below the start that the plan recommends.

Other released firmware is broken outright. The released specification
promised that reserved bits are stored, read back as written and ignored by
the datapath, and its LMS rule said that they keep their values. Firmware that
keeps a tag of 0xA5 in bits 31:24 now starts with *f_v* = 9 and *f_1* = 4, and
after one update with *s* = +1 the tag reads back as 0xA9. Firmware that wrote
zeros above bit 18 and extracts the variance class as ``entry >> 14`` now
reads 34964 for a class of 20 loaded with midpoints.

*Plan.* The study says that any value works, and the specification diff that
any other value is accepted. The study's own comparison at load gave 0 errors
for midpoints and 4 for random fractions. The zero load that released
firmware produces was not run.

*Problem.* The change takes bits that the released specification left to
software without any way for software to notice (see finding 2). The start
that released firmware produces is the one start that the study did not
measure, and "any value works" claims more than the study's data show.

*Fix.* Store each fraction as an offset from its midpoint, that is the
fraction XOR 4 for the mean and XOR 8 for the tap and the variance class.
Read as two's complement, the stored value is then the signed offset from the
middle of the cell. Stored zeros give the recommended start, released load
software needs no change, and the instruction to OR 0x22200000 into every
entry drops out of all three documents. The hardware cost is an inversion of
each fraction MSB on the way into and out of the step, and the four compares
of the forwarding logic change their constants but not their number. Whatever
the encoding, the specification and the README must say that bits 29:19 are
no longer free for software.

*Test.* A model test runs the workload and the displaced table with bits 29:19
loaded as zeros, as all ones and as random values, and reports the errors
against the recommended load. With the offset encoding the zero load must
reproduce the midpoint result exactly. A testbench case loads one entry with
bits 31:30 = 2 and bits 29:19 = 0, drives updates of known sign, and checks
that the mean moves after four rising or five falling updates and that bits
31:30 still read 2.

2. INFO still reports entry format version 1 (medium)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

*Case.* Software reads ``INFO`` to learn the entry format. The released block
and the changed one both return 0x0101 (``NUM_TAPS`` 1, version 1).

*Plan.* ``INFO`` is not mentioned, and the interface's register table is left
as released.

*Problem.* The register table describes ``INFO`` as the entry format of the
build, and that format changes. Software can't tell whether to load zeros or
midpoints, or whether bits 29:19 of a read are its own.

*Fix.* Set the version to 2 and state in the register table that version 2
with one tap holds fractions in bits 29:19.

*Test.* The testbench's register test expects ``INFO`` = 0x0201.

3. Updates in flight are specified for the mean and taps only, and not at the bounds (medium)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

*Case A.* Two back-to-back updates of one entry at a variance class of
(20, 15), both with *r* = 4. The first has *r^2* = 16, above
*MEDIAN[20]* = 15, so *s* = +1 and *V* goes from 335 to 336, which is (21, 0).
The second must compare with *MEDIAN[21]* = 17, so *s* = -1 and the entry
returns to (20, 15). A compare that still used class 20 would give *s* = +1
and leave (21, 1).

*Case B.* Two back-to-back updates with *e* = +1 on a mean of (127, 6). The
first gives *M* = 1023, which is (127, 7), and the second is clamped, so the
field's net change is 0 and the entry stays at (127, 7). A compare on "all
ones less one" alone calls this a net change of +1. If the fraction were
stepped modulo 8 and only the field clamped, the entry would be left at
(127, 0), and the next update with *e* = -1 would then read 126 where the rule
gives (127, 6). The lower bound has the same case with (-128, 1) and two
steps with *e* = -1.

*Plan.* The study says that ``tap_change`` and ``mean_change`` must look at
the fractions, and that their net change depends on whether the fraction is
zero, one, all ones or all ones less one. It does not say how the variance
class reaches the *MEDIAN* compare of an update that follows another update
of the same entry, nor that these compares are qualified by the field's
bounds.

*Problem.* Either omission leaves a wrong entry in a case that a steady-state
stream reaches rarely, so the regenerated vectors may not catch it.

*Fix.* State how *v* is formed for the *MEDIAN* compare while updates of the
same entry are in flight. If the released design corrects it as it does the
mean and taps, add the four compares on the variance fraction as well. State
that a carry counts only below the field's upper bound and a borrow only
above its lower bound, and that the fraction then saturates with the field
(at 7 or 15 at the top, at 0 at the bottom).

*Test.* Directed cases of two and three back-to-back updates of one entry for
the mean, the tap and the variance class, with the fraction at 0, 1, all ones
less one and all ones, the step sequences ++, +-, -+, --, 0+ and +0, and the
field at each bound as in cases A and B. They belong in the model tests and
in a testbench case whose table and stream make consecutive pairs address one
entry.

4. The long streams still lose to LMS off, and the criterion changed after the run (medium)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

*Case.* Seeds 12, 14, 15 and 16 with the fitted table. LMS on gives 116 bit
errors in 23 events and LMS off 86 in 19. Seed 14 alone gives 55 bits in 10
events against 32 in 7.

*Plan.* The study applies the bit criterion, finds 116 beyond 104.5, and then
counts events, where 23 lies within 27.7. It says that the extra events on
seed 14 follow no single field.

*Problem.* The event criterion was chosen after the bit count had failed.
Both runs see the same noise, so the spread of one run's count does not bound
the difference between the two runs. That difference is decided by the
events that only one of the runs makes. The seed 14 figures also point at
particular fields, because holding either the mean or the variance class
gives 35 bits, close to the 32 of LMS off. Each of those two walks alone
accounts for most of the extra errors there.

*Fix.* Set the long-stream criterion before the next run and keep it in a
test. Report the events made by one run only. Either explain seed 14, or state
in the LMS section that with a fitted table LMS on costs about a third more
bit errors on the long streams, while it gains on a displaced table.

*Test.* A model test over the four streams matches the error events of LMS on
and LMS off, and fails when the events of LMS on alone exceed those of LMS off
alone by more than the bound set beforehand.

5. The back-to-back loop gets a wider step and its timing is unknown (medium)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

*Case.* Updates of one entry in consecutive cycles, where the loop closes at
edge 68.

*Plan.* The saturating step widens from 8 to 11 bits for the mean, from 6 to
10 for the tap and from 5 to 9 for the variance class, and the correction of
the updates ahead gains fraction compares. The study notes that the loop's
timing is not known and that the 150 to 300 cells are estimated from the
structure. No fallback is given.

*Problem.* A longer carry and saturation chain on a single-cycle loop at
1.25 ns, with compares added ahead of the correction selects, may miss setup
at SS, and the plan has no answer if it does.

*Fix.* Form the step so that the fraction and its carry or borrow come from
the 3- or 4-bit fraction alone, with field + 1 and field - 1 formed beside it
and chosen by the carry, the borrow and the bound check. The loop then grows
by a select and not by an 11-bit chain. Synthesize the LMS unit and report the
loop's slack at SS before the plan is accepted.

*Test.* A synthesis and static timing run of the changed LMS unit at SS that
records the worst path of the edge-68 loop beside that of the released RTL,
kept as a run record.

6. The testbench never runs the case that justifies the change (medium)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

*Case.* The displaced table, with every mean 4 units and every tap 2 steps
off the fit, gives 99 errors with LMS off, 95 with the released rule and 10
with the proposed one on the model.

*Plan.* The case is built by the model tests and printed by the generator,
but it is not written to ``tests/cases``. The model has no host table port,
so the host races were argued from the pipeline and not run.

*Problem.* The RTL then sees only steady-state LMS vectors, in which most
updates step a fraction alone. The displaced table is the only case in which
fields travel several LSBs in one direction, carry after carry, through the
new forwarding compares. The read-back of fractions after a host access
meets an update is checked nowhere.

*Fix.* Write the displaced-table case to ``tests/cases`` with its final table
and decisions, and add the directed cases of finding 3. Give the model a host
table port, or work out the expected reads of the race cases by hand from the
specification.

*Test.* The testbench runs the displaced-table case against its final table.
A race case lets a host write land between two updates of one entry, reads
the entry back after both, and checks all 32 bits.

7. Two and three taps keep the rule that the change was made to cure (low)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

*Case.* ``NUM_TAPS`` = 2 on the workload. The study reports 89 errors with
LMS on against 0 with LMS off.

*Plan.* With two or three taps there are no fractions and the released rule
holds. The new paragraph of the LMS section explains the cost of whole steps
and says that the fractions cure it, without noting that this holds for one
tap only.

*Problem.* The statement of work accepts 1 to 3 taps and the specification
defines the block for all three, but at two and three taps it now specifies a
rule that its own study shows to be worse than LMS off. Two taps leave bits
31:25 (7 bits) free, and three taps leave bit 31.

*Fix.* Either state in the specification and the README that LMS at two or
three taps keeps the released behaviour, with the 89 errors, or give two taps
partial fractions in bits 31:25 (for example 3 bits for the mean and 4 for
the variance class, with the taps in whole steps) and evaluate that on the
model.

*Test.* A model test at ``NUM_TAPS`` = 2 on the workload compares LMS on with
LMS off against the one-tap target, or is marked as an expected failure with
its reason.

8. Wording of the specification change (low)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

*Case, plan and fix.* Each point below is a place where a testbench writer
working from the text alone could go wrong, with the wording that fixes it.

- The Table entry section says that only the LMS unit reads and writes the
  fractions, but the host loads and reads them. "Which the datapath ignores
  and the LMS unit steps" says what is meant.
- "The upper bits of *P_j'*" should use the notation's arithmetic shift, with
  *p_j = P_j' >>> 4* and *f_j = P_j' & 15*. A tap of (0, 0) stepped down gives
  *P'* = -1, which is (-1, 15). A reader who divides with truncation toward
  zero gets a field of 0.
- The rule is written for *j* = 1 to *T* with *P_j = 16 p_j + f_j*, although
  fractions exist only at one tap. Writing it for one tap and giving the
  whole-step form separately removes the contradiction.
- The interface note says that an update steps the fractions. An update with
  *e* = 0 and *s* = 0, or one clamped at a bound, leaves them as they were.
- The race table of the interface is still exact, but "the host value" should
  say that it includes bits 29:19.
- The midpoint load is given in the specification, the interface and the
  integration notes. It should be given once in the specification and
  referred to elsewhere.
- The new paragraph cites ``tests/cases/README.rst`` by file name, where the
  statement of work asks for citation by title and section.
- The study says that the midpoints make the first move equally far in
  either direction. It is 4 up against 5 down for the mean and 8 against 9 for
  the tap and the variance class, which the specification's "about" allows.

*Problem.* None of these changes the rule, but the second and third can
produce a model or testbench that disagrees with the RTL.

*Test.* A testbench case steps a tap of (0, 0) down once and expects bits 5:0
to read 0x3F and bits 25:22 to read 15.

9. The plan does not say how the frozen release is redone (low)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

*Case.* The released RTL is frozen, the base and ECO revisions are built from
it, and the ECO is proved equivalent to it.

*Plan.* The study lists the specification, interface and README changes and
says that the 50 regenerated vector files must land with the RTL.

*Problem.* Changing the frozen RTL invalidates both signed-off databases and
the ECO's equivalence reference. The statement of work also asks that a later
change to the architecture get the same review, with its result kept in the
design review table. None of this is planned.

*Fix.* Plan the change as a new freeze. Rebuild the base, rerun the ECO script
on it, sign both revisions off again, and add the accepted findings of this
review to the design review table.

*Test.* ``make signoff`` passes at both revisions, with the ECO's equivalence
run against the new RTL.

Cases worked
------------

.. list-table::
   :header-rows: 1

   * - case
     - values
     - outcome
   * - mean rises from the midpoint
     - (10, 4), *e* = +1 four times
     - (10, 5), (10, 6), (10, 7), (11, 0). Fine, as in the specification's
       example.
   * - mean falls from the midpoint
     - (10, 4), *e* = -1 five times
     - (10, 3) to (10, 0), then (9, 7). Fine.
   * - field at the edge of its cell
     - (11, 0), *e* = -1 then +1
     - (10, 7), then (11, 0). The field moves on both steps, as rounding
       down implies. Fine.
   * - tap across zero
     - (0, 0) stepped down, then up
     - (-1, 15), then (0, 0). Fine with the arithmetic shift (finding 8).
   * - tap with *y(n-1)* = 0
     - any entry
     - No step, as released. Fine.
   * - updates of different entries back to back
     - conditions *2k* and *2k+1* of one macro row
     - Each keeps its own fraction, and the write mask selects the half as
       released. Fine.
   * - mean, two updates ahead, ++
     - (10, 7)
     - (11, 0), then (11, 1). The second residual uses 11. Fine.
   * - mean, two updates ahead, ++
     - (10, 6)
     - (10, 7), then (11, 0). Fine.
   * - mean, two updates ahead, --
     - (10, 1)
     - (10, 0), then (9, 7). Fine.
   * - mean, two updates ahead, +-
     - (10, 7)
     - (11, 0), then (10, 7), a net change of 0. Fine.
   * - net change of two steps
     - any fraction
     - At most one LSB, so the released correction rows suffice. Fine.
   * - variance carry followed by its compare
     - (20, 15), *r* = 4 twice
     - (21, 0), then (20, 15). Not covered by the plan (finding 3).
   * - tap at the top
     - (31, 15), one step up
     - Clamped at *P* = 511, and the lanes read 31. Fine.
   * - tap near the top
     - (31, 14), up, up, down
     - (31, 15), (31, 15), (31, 14). Saturation acts on the fine value and
       the field never wraps. Fine.
   * - tap at the bottom
     - (-32, 0), one step down
     - Unchanged, and the lanes read -32. Fine.
   * - mean at the top, two updates ahead
     - (127, 6), ++
     - (127, 7) twice, a net change of 0. Not covered by the plan
       (finding 3).
   * - mean at the bottom, two updates ahead
     - (-128, 1), --
     - (-128, 0) twice, a net change of 0. Not covered by the plan
       (finding 3).
   * - variance class at the top
     - (31, 15), *s* = +1
     - Unchanged. Fine.
   * - variance class 0
     - (0, *f*), *MEDIAN[0]* = 0
     - *s* is never -1, so *V* only rises, as released. Fine.
   * - any value loaded by the host
     - all 32-bit words
     - *P*, *M* and *V* always lie inside their clamps, so no state is out of
       range. Fine.
   * - zero residual
     - *r32* = 0, *v* of 1 or more
     - *e* = 0 holds the tap and mean, and *r* = 0 gives *s* = -1, as
       released. Fine.
   * - small residual
     - *r32* from 1 to 15
     - *e* = +1 with *r* = 0, so the mean rises and the class falls, as
       released. Fine.
   * - *r^2* equal to the threshold
     - *v* = 12, *r* = 2, *MEDIAN[12]* = 4
     - *s* = 0 and *V* holds, as released. Fine.
   * - LMS enabled mid-stream
     - fractions from host writes or from earlier adaptation
     - The step continues from the stored fractions, and no state is held
       outside the table. Fine.
   * - LMS disabled mid-update
     - ``LMS_EN`` cleared with up to five updates past the LMS input
     - Those updates land with their fractions, and later reads are stable.
       Fine.
   * - host write racing an update of *E*
     - an update ahead, the write, the displaced update
     - The host's fractions survive, and the race rule stays exact. Fine.
   * - host read racing updates of *E*
     - updates ahead of the read
     - The read returns the fractions as those updates leave them, and the
       rule stays exact. Not run on the model (finding 6).
   * - detector reset in mid-traffic
     - updates in flight
     - The fractions are table contents and survive, and updates in flight
       are dropped with the pipeline valid bits, as released. Fine.
   * - host load with zeros in bits 29:19
     - (10, 0), *e* = -1
     - (9, 7) after one update (finding 1).
   * - host tag in bits 31:24
     - 0xA5, one update with *s* = +1
     - The tag reads back as 0xA9 (finding 1).
   * - midpoint load value
     - bits 21, 25 and 29
     - 0x22200000, giving *f_mu* = 4, *f_1* = 8 and *f_v* = 8. Fine.
   * - read-back with LMS off
     - any entry
     - As written. Bits 31:30 always read as written. Fine.
   * - ``INFO``
     - one tap
     - 0x0101, unchanged (finding 2).
   * - two and three taps
     - ``NUM_TAPS`` = 2 or 3
     - The released rule (finding 7).
   * - step widths
     - 8 + 3, 6 + 4 and 5 + 4 bits
     - 11, 10 and 9 bits, as the study states. Fine.
   * - area and outline
     - 150 to 300 cells at the released mean of 0.125 um² a cell
     - 19 to 37 um², which moves core utilization from 52.0% to at most
       about 52.2%. Fine, to be confirmed by synthesis.
   * - recovery from a displaced table
     - means 4 units off
     - One unit per 8 net steps, and 1.2 units left after 12,000 cycles
       (15 us) in the study. Fine.
   * - macro write activity
     - every update
     - Still writes all ten macros, as released. Fine.
