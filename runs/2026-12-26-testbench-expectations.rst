Testbench expectations from the model
=====================================

Release 1.1 (commit 1239b7f, RTL frozen at dbe8d19) was open in sign-off on more than its outline.
Two expectations of the testbench were written by case name: the first data field's time at
4 lanes, fixed at release 1.0's estimator, and IRQ_STATUS, with SINGULAR for case zero alone and
FIELD_ERROR for case malformed alone. The estimator of release 1.1 is shorter, so three case runs
ended at the time check, and case chain_limits, whose pivots are singular, ended at the IRQ_STATUS
read. Both expectations now come from the model. The RTL, the flow and the layout did not change.

The model's rule
----------------

The design plan states the estimation time as one rule in the case's settings (Midamble estimator,
Estimation time): the passes of steps 1, 4 and 5 and of the tail and head words, with their blocks
and row reads from K_m, W, the strong chunks of each group and the split halves with their passes,
the issue of reads and first blocks on even cycles, the drain hold and event gap of the pass that
each event drains, and a flush at the end of each step. ``model/timing.py`` implements it. The field
after an accepted midamble is taken 288 + 1 + E + B + R + 3 cycles after the midamble's first beat,
with E the estimation time, B the first build (3,979 cycles from est_done when code 0 is active,
3,976 when it is not) and R the reference Gram (17,627, 8,835, 6,634 and 6,638 cycles at 4, 8, 12
and 16 lanes).

The rule was checked against the RTL with a probe bound into the testbench that printed the
estimator's step changes, est_done, build_done, gram_done and the first beat of each field. The
probe is not part of the repository.

* The 26 estimation times of the plan's table (every carrier-timeslot of the cases then on the
  bench, at 4 lanes) equal the rule's.
* Eight further settings were generated once for this purpose and not kept: K_m = 13 with code 0
  active in window 1 (first position 9), 11 (W = 11), 5 (12 codes), 1, 14 (W = 9), 10 (W = 12, rms
  32,000, two one-pass split halves), 9 (W = 14, rms 100,000, 15 one-pass split halves) and 12
  (W = 10). Each estimation time equals the rule's. For K_m = 9 the probe first read the split
  flags at the start of step 5, before antenna 7's flags were set, and the rule with those flags
  was 110 cycles short; with the flags that the model computes from e it is exact.
* The build took 3,979 cycles in every carrier-timeslot with code 0 active and 3,976 in the two
  without (codes1, and carrier 1 of inactive_windows). The Gram took the same number of cycles in
  every case run at a lane count: at 4 lanes in all runs, at 8, 12 and 16 lanes in runs of codes1
  and km2.

The case generator writes two new files into every case folder: irq.memh (IRQ_STATUS after the case:
HALF_DONE where a half is sent, FIELD_ERROR where the interface specification's field rules discard
a field, SINGULAR where an active pivot of an accepted half is not positive) and data_start.memh
(for the field after each accepted midamble, the cycles from the midamble's first beat at 4, 8, 12
and 16 lanes). The existing case files are unchanged, ``signoff lock`` passes, and ``python3
model/gen_cases.py --check`` regenerates and compares the new files too (20 cases, 0 differences).

The testbench's changes, check by check
---------------------------------------

``git diff 8c3bfa6 -- tb/`` holds these changes and no others:

================================= ============================== ===================================
check                             before                         after
================================= ============================== ===================================
IRQ_STATUS after a case           HALF_DONE where the sink saw   all three bits from irq.memh
(finish_case)                     a half, FIELD_ERROR for case
                                  malformed, SINGULAR for case
                                  zero, by name
pending sets read back after      for case malformed, by name    where irq.memh expects FIELD_ERROR
the case (status_after_malformed)
first-data-field time             the first field of the case,   every field after an accepted
(check_data_starts, was           at 4 lanes, a constant by      midamble, at the lane count that
check_estimation_time)            case name for 8 cases, none    LANES reads (4, 8, 12 or 16), from
                                  for the others                 data_start.memh; a record whose
                                                                 field was not taken fails
case files (load_case)            counts, regs, stream, expect   also irq.memh and data_start.memh;
                                                                 a missing file, a count out of
                                                                 range or a short file fails
source (load)                     a load left the source         the source stops at each load and
                                  running                        starts only with start()
================================= ============================== ===================================

The last row is a fault of the stimulus that a probe found: when a case followed a shorter one in
the same run, the source was still running at the load and took the new stream's beats past the old
count at once. ``+test=cases +cases=codes1,km2,split_clamp`` failed on the STATUS read at the start
of split_clamp (0x17 against 0x6) at 4, 8, 12 and 16 lanes. No run of the bench had that order.
The condition of the time check is unchanged: the case runs without gaps in the sample stream.

design.json's bench takes case chain_limits in the run of solution_gain and case split_sidelobes in
the run of split_wide, since the bench is limited to 12 runs. The first-data-field check names no
case, and no IRQ_STATUS expectation does. The tests stalls, resets and registers still name case
rewrite for its second register set, as before.

Seen to fail
------------

Each changed check was run once on a bad input, in a scratch folder with a copy of tests/cases:

=============================================== =================================================
bad input                                       result
=============================================== =================================================
codes16_km16's 4-lane time one cycle more       ``BENCH FAIL case codes16_km16: field 1 taken
(30,294)                                        30293 cycles after the midamble, expected 30294``
chain_limits' irq.memh with SINGULAR cleared    ``BENCH FAIL read of 0x00c size 2 returned
(1 for 5)                                       0x00000005, expected 0x00000001``
km2's irq.memh removed                          ``BENCH FAIL case km2: irq.memh missing or out of
                                                range``
=============================================== =================================================

The fixed time was written to catch a mutant that changes only the estimator's timing. That mutant
was drawn from release 1.0's RTL, and the draw follows the RTL, so it is not in the draw of release
1.1. Two mutants of the same kind were made by hand in a copy of jd_estimator.v, each one bit of a
constant, and each changes the estimation time and nothing else:

=============================================== ======================================= ==============
mutant                                          with the time check                     with +gaps=1
=============================================== ======================================= ==============
the head pass's event gap 36 becomes 37         codes16_km16 taken 30,307 cycles after  passes
                                                its midamble, expected 30,293
step 4's event gap 24 becomes 25                chain_limits taken 26,747, expected     passes
                                                26,621
=============================================== ======================================= ==============

With gaps in the sample stream the time check is off, and both runs pass, so no other check of the
testbench sees either mutant.

Lane counts
-----------

With the top's LANES default changed in a copy, the nine case runs of the bench passed at 12 lanes,
and the runs codes1 and codes16_km16; malformed, clipped and matched; chain_limits; split_clamp; and
inactive_windows passed at 8 and 16 lanes, each with its first-data-field times checked (2, 5, 1, 2
and 2 a run).

Case split_sidelobes
--------------------

Release 1.1's record estimated by reasoning that halves taking the estimator's two passes on a
midamble with large sidelobes would take about 73,350 cycles a carrier-timeslot at 12 lanes. Case
split_sidelobes (``model/gen_cases.py``) makes it: a midamble of random words, and samples on every
antenna that follow its sidelobes at two chips 65 apart, give high parts of e of 5 in all 16
halves, every position strong and the high sums within the clamp. It passes at 4 lanes, with an
estimation of 11,019 cycles (9,371 in one pass in case split_wide), and ``make throughput-12
WORKLOAD_CASE=split_sidelobes`` gives a data half of 26,350 cycles (budget 28,000) and a
carrier-timeslot of 73,348 (budget 72,222). The miss stands in signoff/pending as the listed
landing check throughput_12_split_sidelobes; the RTL is not changed.

Sign-off of the function
------------------------

``signoff run signoff/polaris_jd.toml --only lock,design,bench,coverage,mutants -j 12`` in the work
tree of commit e853d97 (the pending rows of bench and chain_limits removed, those of coverage,
mutants and gatesim left out of the tree for the run):

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 78 s
           note: the runs took 71 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 85 s
   PASS  mutants      2 of 2 items passed, 428 s

=============================== ================================================================
figure                          value
=============================== ================================================================
lines                           98.80% (5,358 of 5,423)
branches                        98.28% (2,969 of 3,021)
mutants over all modules        27 of 30 (survivors 3, 21, 22)
mutants in control logic        15 of 20 (survivors 91, 93, 94, 96, 98)
bench runs under Verilator      71 s in all, against 40 s
=============================== ================================================================

The eight survivors are those of release 1.1's scratch measurement, with the same numbers, and each
was traced in the RTL before: 96 and 98 in the survivors record of release 1.1
(runs/2026-12-25-recovery-mutant-survivors.rst), and 3, 21, 22, 91, 93 and 94 in that of release 1.0
(runs/2026-12-25-mutant-survivors.rst, where they are 4, 22, 23, 92, 95 and 97). None of them
changes a value or a handshake at the block's ports under legal stimulus, so no test was added for
them.

``signoff run signoff/polaris_jd.toml --only gatesim -j 12`` on the synthesized and final netlists
of the unchanged layout (make final views found every stage's inputs unchanged), with the same
bench:

::

   PASS  gatesim      24 of 24 items passed, 1771 s

Every bench run passes on both netlists from three random starts and from all ones, the first-data-
field times and IRQ_STATUS of the model among the checks. The pending rows of the bench, coverage,
mutants, gatesim and chain_limits are removed.

``signoff help closing`` was read again before this work. Its corrected line asks for each corner's
timing view in a run of its own: the flow already writes the slow and the fast view in separate
runs (flow/flow.mk, views), and ``make views-check`` compares them arc by arc
(scripts/views_corners.py). signoff/pending holds no row whose reason starts with 'tool:'.
