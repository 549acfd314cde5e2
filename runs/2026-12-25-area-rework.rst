Area rework to the outline
==========================

The frozen design missed the outline goal of 7 mm2 by a quarter (8.757 mm2, runs/2026-12-25-area-breakdown.rst).
The RTL freeze was reopened for the floorplan target check and the outline goal, and the largest
units were rewritten for area, each with its results kept bit for bit: every change passed the 12
bench runs, which compare every soft symbol and register read with the model, on its own and on
each commit of main that added it.

Cause and fix
-------------

Registers were 46% of the area, so the rework took out registers first.

* Matched-filter stream: the 4 x 7 shift line of 64-bit words became one gated register for each
  slot and half, shared between banks where their waits do not overlap (1,664 to 512 registers at
  one lane row).
* Back substitution: below 8 lanes, d is written over z in vector bank 0 and read from there by the
  lanes, in place of a 32-word window and its 32:1 read multiplexer, and the solution is scaled on
  the unit's own two product multipliers in a free cycle of each row.
* Builder: one antenna of a response word a cycle, through one 16-tap line, one tree and a one-value
  rotator. Every code and tap is walked, so inactive codes and the taps past W + 14 give exact zeros
  and the zero filler is gone. A build takes 3,978 cycles for any code set.
* Cholesky chain: entries, diagonal and pivot input in 38 bits (a partial sum fits 37 bits and
  three updates add less than 3 x 2^31), column-0 entries in 23 bits, and the update multiplier
  without its unused conj input.
* Row engine: the X and Y products formed whole from the held L words, one write path for each
  slot, one read-and-scale path for A, a stage of w1 removed.
* Estimator: the offset products on one multiplier pair over two cycles with a 17-word q line, one
  funnel stage and the write-data register removed, bias read in half rows, compact addresses.
* Placement: tie cells are shared between neighbouring loads instead of one a load (19,735 fewer
  tie cells on the frozen netlist).

Two further steps of the Cholesky side were built and passed the bench, but were not taken: one
held copy of the lanes' results instead of two, and an update multiplier on two real multipliers in
two passes. They saved 43,000 um2 and cost 2,108 cycles of the carrier-timeslot at 12 lanes, which
together with the builder's and the estimator's cycles would have reached 72,803 cycles against
the budget of 72,222 (make workload-12 on each step: builder +2,612, estimator +1,472, chain +2,108).

Results
-------

Synthesis with the units kept whole (make breakdown), LANES = 4:

.. code-block:: text

   module             count    cells registers    area_um2 reg_area_um2
   jd_estimator           1    31025      4956      508328      242908
   jd_solver_chain        1    27422      4254      441496      208533
   jd_solver_rows         1    28956      3333      432281      163367
   jd_lane                4    22325      2220      306951      108839
   jd_builder             1    12341       928      157247       45554
   jd_regs                1     5136      2208      141521      108175
   jd_solver_stream       1     9996       971      139698       47624
   jd_solver_back         1     7684       845      110395       41452
   jd_solver_feed         1     5256       792       87527       38823
   jd_solver_chol         1     4822       802       82134       39340
   jd_solver_rot          1     6476       234       70872       11581
   polaris_jd             1     2815       838       63593       41272
   jd_input_stage         1     3817       316       51736       15499
   jd_solver              1     1859        16       20274         786
   jd_output_stage        1      885       214       19276       10489
   jd_ahb_slave           1      271        83        6158        4066
   jd_bridge_core         1      167        80        5371        3919
   jd_slot_seq            1      252        69        5274        3382
   jd_lane_array          1        4         0          34           0
   all                        171509     23159     2650167     1135608
   buffers and ties, not counted above: 7648

================================ ============ ============ ==================
figure                           RTL freeze   rework       run
================================ ============ ============ ==================
synthesized cells (make synth)   194,920      176,376      make synth
registers                        28,491       23,157       make synth
synthesized area, units kept     3,057,482    2,650,167    make breakdown
whole (um2)
placed standard cells (mm2)      3.754 [1]_   3.098        make place
die (mm2)                        8.757        7.762        derive_outline.py
half at 4 lanes (cycles)         60,272       61,170       signoff bench
slot at 4 lanes (cycles)         143,597      148,450      signoff bench
half at 12 lanes (cycles)        25,890       26,142       make workload-12
slot at 12 lanes (cycles)        66,611       70,695       make workload-12
================================ ============ ============ ==================

.. [1] 3.598 mm2 with tie cells shared between neighbouring loads, as the rework places them.

The first placement of the reworked netlist, at the old outline, gave 3,101,065 um2 of cells, and
scripts/derive_outline.py then gave a die of 3,111.36 x 2,494.80 um (1.247, 66.0%). Placed at that
outline the design takes 3,098,191 um2 and routes with no router or antenna violation:

.. code-block:: text

   placed: 193693 cells, 3098191 um2 of cells, 1900206 um2 of macros, utilization 66.0%
   global route: setup 0.027 ns slow, hold 0.027 ns fast
   router violations: 0
   antenna violations: 0
   routed: setup 0.234 ns slow, hold 0.063 ns fast, hold 0.213 ns slow

The outline still misses the goal, by 0.762 mm2. The placed cells exceed the 2.604 mm2 that a die
of 7 mm2 leaves beside the banks by 0.494 mm2, about 7,800 scan flops. This was the third attempt
at the outline, after the unit area pass and the change to 4 lanes with the estimator rewrite, so
the goal stands in signoff/pending with this figure. The units that hold the rest are the
estimator (508,328 um2, its 16 lanes of accumulators and drains), the chain (441,496 um2) and the
row engine (432,281 um2); each would have to lose about 31% (doc/plan.rst, Area budget).

Not done: the estimator's steps 4 and 5 over the strong positions only, its lanes shared in time,
and words of the estimator, chain and row engine moved into free bank words. Timing of the new
logic was judged at placement and after routing only.

The sign-off slack and electrical checks on this layout (``signoff run --only
slack,electrical,clocks``) pass 42 of 42 slack items: setup +0.447 ns in func at the slow corner,
hold +0.068 ns in func at the fast corner, and 19 of 19 electrical items.

Before the rework, a whole sign-off run was made on the layout of the first freeze (b665c6a,
8.757 mm2) with the limits that now hold the outline goal and with the pending list of that time. It
ended SIGNOFF OPEN with 27 checks passed and only the outline goal open (rtl 8,020 s of its about
135 minutes; setup +0.386 ns, hold +0.070 ns).
