LMS adaptation on the synthetic workload
========================================

The released LMS rule loses bits because its steps are too coarse for the
residual that drives them. Every update moves the mean by a whole sample
unit, each tap by a whole step of 1/32 and the variance class by a whole
class. Against the fitted table, the residual of one entry on the workload
has an rms of 5.2 to 7.6 sample units (median 6.4), and its density at the
median is 0.066 per unit, close to that of a Gaussian of the same rms
(0.062). A sign-sign step then drifts back by only about 2 x 0.066 = 0.13
units per update for each unit of error, while every update moves the field
by a whole unit. Each field therefore does a random walk around its
equilibrium, with an expected rms for the mean of about 1.9 units, the
square root of 1 / (4 x 0.066). The walk depends on
the ratio of step to pull and not on how often the entry is updated.

Figures are from the model as released (``model/``) unless a run says
otherwise. The workload is 12,000 cycles and 23,992 decided bits. The
released model gives 9 bit errors with LMS off and 133 with LMS on (0.04%
and 0.55%), where the README states 0.05% and 0.60%.

Cause
-----

With the released rule, the second half of the workload's updates finds the
fields this far from the fit (``drift.py``):

.. list-table::
   :header-rows: 1

   * - field
     - rms offset from the fit
     - mean offset
     - updates with an offset of 2 or more
   * - mean
     - 2.29 units
     - +0.07
     - 50%
   * - tap
     - 2.48 steps
     - +0.90
     - 55%
   * - variance class
     - 3.51 classes
     - +2.28
     - 72%

The variance class moves on 11,914 of the 11,993 updates, since *r^2*
hardly ever equals *MEDIAN[v]* exactly. Updating one field at a time shows
that each walk costs bits, and that they add up (``ablate.py``):

.. list-table::
   :header-rows: 1

   * - fields adapted
     - bit errors
   * - none (LMS off)
     - 9
   * - mean
     - 17
   * - tap
     - 17
   * - variance class
     - 46
   * - mean and tap
     - 31
   * - tap and variance class
     - 62
   * - mean and variance class
     - 65
   * - all (released)
     - 133

Fixed tables displaced by the same spreads, with LMS off, lose most of the
same bits (``static.py``, three draws each). A common offset of the
variance class costs nothing, so the spread between entries matters and the
bias does not.

.. list-table::
   :header-rows: 1

   * - displacement of every entry of set 1
     - bit errors
   * - mean, spread 2.3 units
     - 14, 8, 23
   * - tap, +0.9 and spread 2.3 steps
     - 13, 9, 19
   * - variance class, +2
     - 9, 9, 9
   * - variance class, +2.3 and spread 2.7
     - 36, 44, 30
   * - all three together
     - 101, 88, 78

Candidates ruled out
--------------------

Rounding and the sign at zero are not the cause (``residuals.py``,
``rounding.py``). The residual *r32* is 0 on 0.26% of the updates and
positive on 50.19%, and its mean is +0.015 units. The sign is taken from
*r32* before rounding, so the rounding of *r* reaches only the variance
compare. Changing either gives 103 to 152 errors against 133, which is the
walk's own scatter:

.. list-table::
   :header-rows: 1

   * - variant of the released rule
     - bit errors
   * - sign of the rounded *r*
     - 103
   * - sign +1 at *r32* = 0
     - 152
   * - *r* rounded symmetrically
     - 150

The update rate is not the cause either. An entry gets 71 to 114 updates on
the workload (median 93). A global divider that takes one update in 16 gives
47 errors on the workload (``sweep1.py``), but only because the workload is
too short for the slower walk to spread. On a stream four times as long
(seed 12, 95,992 bits, ``divider.py``) it makes 112 errors in the first half
and 397 in the second, and its spread over the last quarter (2.24 units,
2.25 steps, 3.12 classes) is that of the released rule (2.29, 2.49, 3.48).
A dead zone that skips updates with *|r32|* of 64 or less gives 116 errors.

The variance rule has a bias of its own. Its balance point on the fitted
table's residuals is 1.72 classes above the fit on average, from 4 below to
6 above (``residuals.py``), because the residual is not Gaussian. A common
offset costs nothing (above), and the spread that costs bits comes from the
walk, so the rule's threshold was kept. The sign-sign tap settles about 0.8
steps above the fitted tap with every step size tried, and with it in
place the change below loses no bits on the workload.

Change
------

Each field keeps a fraction in the reserved bits, and an update steps the
field with its fraction by one fraction LSB. The field that the lanes read
is the fine value rounded down, so it moves one LSB for every 8 or 16 net
steps. The drift per update shrinks with the step, and the spread of the
walk falls roughly with the square root of the step. The rule becomes

::

    e   = sign(r32(q))
    s   = +1 if r(q)^2 > MEDIAN[v], -1 if r(q)^2 < MEDIAN[v], else 0
    P_j = 16 p_j + f_j      P_j' = clamp(P_j + e sign(y(n-j)), -512, 511)
    M   = 8 mu + f_mu       M'   = clamp(M + e, -1024, 1023)
    V   = 16 v + f_v        V'   = clamp(V + s, 0, 511)

and the fields and fractions are the upper and lower bits of *P_j'*, *M'*
and *V'*. The residual and *r(q)* still come from the fields alone. With
*NUM_TAPS* = 2 or 3 the reserved bits can't hold the fractions (15 bits
would be needed at 2 taps), and the model keeps whole steps there.

The widths came from a sweep on the workload and on the seed-12 stream
(``sweep2.py``). The rms is taken over the second half of the long stream's
updates, and the last column is the share of updates that change a field
the lanes read.

.. list-table::
   :header-rows: 1

   * - fraction bits (mean, tap, variance)
     - workload errors
     - long stream errors
     - rms offset (mean, tap, variance)
     - updates that move a field
   * - 0, 0, 0 (released)
     - 133
     - 588
     - 2.31, 2.58, 3.50
     - 100%
   * - 3, 3, 3
     - 17
     - 37
     - 0.95, 1.19, 1.51
     - 36%
   * - 3, 4, 4
     - 0
     - 32
     - 0.93, 0.99, 1.02
     - 28%
   * - 4, 4, 4
     - 0
     - 32
     - 0.76, 0.99, 1.00
     - 22%
   * - 5, 4, 4
     - 9
     - 29
     - 0.61, 1.00, 1.00
     - 20%
   * - 4, 4, 5
     - 0
     - 40
     - 0.76, 0.99, 0.65
     - 19%

Widths 3, 4 and 4 were chosen. Against 4, 4 and 4 they lose nothing in
steady state (55, 11 and 18 errors against 53, 11 and 21 on seeds 14, 15
and 16, ``seeds.py``), and the mean moves twice as fast. From means
5 units and taps 3 steps off the fit (``offset.py 5 3``, 48,000 cycles),
they make 64 errors and reach zero per 2,000 pairs from pair 12,000, where
4, 4 and 4 make 125 and reach zero from pair 16,000 (LMS off 728, released
483).

Hardware and host view
----------------------

At *NUM_TAPS* = 1 the entry becomes:

.. list-table::
   :header-rows: 1

   * - bits
     - released
     - proposed
   * - 18:0
     - tap, mean, variance class
     - unchanged
   * - 21:19
     - reserved
     - mean fraction, in eighths of a sample unit
   * - 25:22
     - reserved
     - tap fraction, in sixteenths of a tap step
   * - 29:26
     - reserved
     - variance fraction, in sixteenths of a class
   * - 31:30
     - reserved
     - reserved

The change is confined to the update arithmetic of ``lms_adapt``. The
saturating increment and decrement of ``entry_next`` widen from 8 to 11 bits
for the mean, 6 to 10 for the tap and 5 to 9 for the variance class. The
steps of the two updates ahead (``tap_change`` and ``mean_change``) must
also look at the fractions, because an update ahead now moves a field only
when its fraction wraps. Their net change depends on whether the fraction in
``entry_e66`` is zero, one, all ones or all ones less one, so the mean and
each tap need these four compares. The correction rows, their adders and the
residual sums stay as they are, since two steps now move a field by one LSB
at most. No flip-flop is added, because the read-modify-write registers, the
forwarding registers, the host registers and all ten macros already carry
the whole 32-bit entry. The lanes and the slot copies read bits 18:0 as
before. This is estimated at 150 to 300 cells from the structure and has not
been synthesized.

The host sees bits 29:19 change with every update of an entry, where they
used to read back as written. A host write sets the fractions with the rest
of the entry, and any value works. The midpoints (bits 21, 25 and 29 set,
the rest of 29:19 clear, so ``0x22200000`` ORed into each entry) make the
first move of every field equally far in either direction, and the
generator now loads the start table that way. The fractions travel in the
same word through the same read-modify-write and forwarding as the fields,
so the order of host accesses and updates and the race rules of the
interface stay as released. The entry table and the LMS section of the
specification, the register description in ``doc/interface.rst`` and the
README's known weaknesses would change with it.

Results
-------

The model part of ``eco/adapt/adapt.patch`` implements the rule in ``npd_model.adapt``, loads
midpoints in ``gen_cases.fit_set`` and adds the displaced-table case
``gen_cases.offset_case``. That case takes set 1 with every mean 4 units and
every tap 2 steps off the fit, each in a random direction, and runs 12,000
cycles of a stream of its own. It is built by the model tests and printed
by ``gen_cases.py``, but it isn't written to ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - case
     - LMS off
     - released, LMS on
     - proposed, LMS on
   * - workload, 23,992 bits
     - 9 (one event)
     - 133 (36 events)
     - 0
   * - displaced table, 23,992 bits
     - 99
     - 95
     - 10
   * - seeds 12, 14, 15 and 16, 383,968 bits
     - 86 (19 events)
     - 1,977 (496 events)
     - 116 (23 events)

The first target holds, 0 against a limit of 9 + 2 x 3 = 15. On the
displaced table LMS off makes 17 bit errors in the first 2,500 cycles and
82 after them. With the proposed rule LMS on makes 8 in the first 2,500
cycles (5,000 samples, about 20 updates per entry) and 2 after them, so it
stays below LMS off from there on. The means start 4 units from the fit
and are 2.1 units from it on average after 6,000 cycles and 1.2 after
12,000 (``offset_track.py``).

On the four long streams the proposed rule makes 116 bit errors against 86
for LMS off, beyond 86 + 2 x 9.3 = 104.5 in bits. Counted as error events
(wrong bits less than 10 bits apart, ``events.py``) it is 23 against 19,
within 19 + 2 x 4.4 = 27.7. An event averages four to five bits (86 bits
in 19 events with LMS off, and the workload's 9 bits are one event), so
twice the square root of the bit count understates the spread of the count.
Seed 14 alone gives 55 bits and 10 events against 32 bits and 7 events.
Its extra events follow no single field. Holding the variance class or the
mean gives 35 bits there, holding the tap 57, and widths of 5, 4, 4 or
4, 4, 5 give 43 and 37 (``seed14.py``).

Runs
----

The scripts are in ``eco/adapt/study``. Every run was made in a folder
beside ``base/`` (a copy of ``model/`` and ``tests/cases`` as released) and
``work/`` (the same with the model part of the patch applied), with Python
3.11.7, numpy 2.4.6 and pytest 9.2.0, and at most four worker processes.
``study.py`` and ``rules.py`` hold the harness and the candidate rules.

.. list-table::
   :header-rows: 1

   * - command
     - what it gave
   * - ``baseline.py``
     - released model, workload with LMS off and on
   * - ``residuals.py``, ``density.py``
     - residual statistics, updates per entry, the variance rule's balance
       point
   * - ``drift.py``, ``ablate.py``, ``static.py``
     - the walk, the fields one at a time, fixed displacements
   * - ``rounding.py``, ``sweep1.py``, ``divider.py``
     - rounding, sign at zero, divider, dead zone
   * - ``sweep2.py``, ``seeds.py``, ``seed14.py``, ``events.py``
     - fraction widths, further streams, error events
   * - ``offset.py 5 3``
     - recovery of two widths from a displaced table
   * - ``initial.py``
     - midpoint against random fractions at load (0 and 4 errors)
   * - ``offset_dump.py``, then ``offset_run.py DIR TABLE LMS WINDOW`` and
       ``offset_track.py DIR``
     - the patched generator's displaced-table case on the released
       (``../base/model``) and patched (``../work/model``) models
   * - ``patched_long.py``
     - the patched model on seeds 12, 14, 15 and 16, equal to the harness
       at widths 3, 4 and 4

In ``work/``, ``python model/gen_cases.py`` rewrote the cases
and printed 0 and 9 errors for the workload and 10 and 99 for the displaced
table, and ``python -m pytest model/test_model.py -q`` gave 100
passed and 1 expected failure in about 50 s. The patch also applied cleanly
to a fresh copy of ``model/`` and ``tests/cases`` from the repository, with
the same results. With the fraction widths set to 0, the two new target
tests fail (133 against 15, and 95 against 99 / 4).

Not checked
-----------

- The study itself changed no RTL. The first implementation below did,
  and the timing of the loop that closes back-to-back updates of one entry
  at edge 68 is still not known.
- The model has no host table port and no decoder bus, so host ordering
  was argued from the pipeline and not run. The model's latency, gap,
  forwarding and collision tests pass.
- At *NUM_TAPS* = 2 the workload still gives 89 errors with LMS on against
  0 with LMS off, because the fractions don't fit.
- Why the residual is this wide (about 6.4 units, where the generator's
  noise has an rms of 1.25 to 3.4) was not studied, nor whether a real
  channel's residual walks the same way.

First implementation
--------------------

``eco/adapt/adapt.patch`` applies the rule to a copy of the repository at
commit 9abebdd: the
model, the regenerated ``tests/cases`` (50 files change and the
displaced-table case ``offset`` is new), ``rtl/lms_adapt.sv``, a twelfth
bench run for ``offset``, one check of the bench's race test (which walked
the variance class from 20 to 0, now 305 updates), and the specification,
interface and integration texts. The RTL steps field and fraction as one
saturating counter at ``NUM_TAPS`` = 1 and keeps the released code for two
and three taps, with no register added. On the patched copy:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - model self-tests
     - 102 passed, 1 expected failure
   * - ``signoff run ... --only design,bench -j 4``
     - pass, 12 runs in 5.8 s together
   * - ``signoff run ... --only coverage,mutants``
     - pass, 99.1% of lines and 98.1% of branches, 29 of 30 and 18 of 20
       mutants, the same three survivors as released
   * - ``make check-unit``, ``check-unit-bad``, ``check-reset``,
       ``check-reset-bad``
     - pass
   * - the released ``lms_adapt.sv`` on the new cases
     - 8 of 12 runs fail
   * - ``make synth``
     - ``u_lms_adapt`` 2,898 cells and 549 flip-flops, against 2,919 and
       562 released

The bench change of the race test was written together with the RTL
change, so it has not had a second reader. The review of the plan
(:doc:`../doc/design_review`, DR-L1 to DR-L9) found that the rule must be
revised before it is built: most of all, firmware that loads the reserved
bits clear would start every field at the bottom of its cell. No ECO,
equivalence check, gate simulation or layout has been run for the change.
