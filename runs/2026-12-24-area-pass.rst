Area pass and the choice of LANES
=================================

The first full synthesis gave 373,827 cells at 12 lanes, about 3.5 times the planned count, and did
not place in the planned core (runs/2026-12-24-first-synthesis.rst). Every large unit was then
rewritten for area with its results kept bit for bit: each change passed the 12 bench runs, which
compare every soft symbol and register read with the model, and most were also compared cycle for
cycle with the old unit in a unit bench.

Cause and fix
-------------

The Cholesky chain kept three 40-bit adders on each of its 32 accumulators. It now has one adder
for each source, with the read muxed and the write addressed, and counts updates instead of keeping
a bit per update. The row engine moved its pipelines one stage every four cycles instead of picking
stages through modulo indexes, and shares its multipliers. The lane forms the complex product with
three multipliers. The Cholesky sequencer keeps two held copies of the lane results instead of
three, and the matched-filter stream uses one table and multiplier for its rotation. Clock gates
(143, through jd_clock_gate) replaced the hold multiplexers of the large register groups, since the
cell list has no flip-flop with an enable.

Synthesized alone (all registers kept, slow corner), before and after:

===================================== ========= =========
module                                before    after
===================================== ========= =========
jd_lane (each)                        7,295     5,252
jd_solver_chain (pivot, scale)        51,941    29,321
jd_solver_rows                        46,439    31,960
jd_solver_chol own, feed, rotation    31,650    23,360
jd_solver_back and jd_solver_stream   43,250    25,494
jd_estimator                          49,118    39,852
jd_builder                            27,238    23,006
===================================== ========= =========

The estimator and the builder stay far above the plan's 8,000 and 7,000 cells. The builder must
turn two responses a cycle, because the first refill of a carrier-timeslot lies on the slot's
critical path, and an estimator of about 12,000 cells needs steps 4 and 5 run over the strong
positions only, which was analysed and not built.

LANES
-----

With the committed RTL, the whole design synthesizes to 204,034 cells at LANES = 4 (make synth,
tools/synth.tcl and the synthesis tool of tools/README.rst) and to 260,365 at LANES = 12 (the same script with the synthesis
aimed at 94% of the period, which gave 205,954 at 4 lanes). Both are above the
150,000 cells that one sign-off run holds at 130 nm, so LANES goes below its range, to 4, the
fewest the lane grid has (one row of four). The bench then measures:

===================== ============ ===========
figure                LANES = 12   LANES = 4
===================== ============ ===========
half_cycles           25,890       60,272
half_cycles at 12     25,890       20,091
slot_cycles           66,639       143,625
===================== ============ ===========

The 12-lane figures come from the bench run test=workload before the lane count was changed; the
4-lane ones from the sign-off bench on the committed RTL. At 4 lanes a detector serves fewer carriers,
as the requirements allow below 6 lanes.

Not done: the estimator rewrite, a slower builder for the refills after the first, and further
gating of groups under 32 bits.
