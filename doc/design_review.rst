Polaris-JD design review
========================

The plan was reviewed against the requirements before design work, by working concrete cases through
it and recomputing its budgets. A second review of the plan added cases R2-1 to R2-5. Each fault below
was shown with a failing case. The fix is in the design plan or the interface specification, and the
last column names the testbench run, assertion or layout run that would fail if the fault came back.
Bench runs are named by their plusargs (see the testbench's run list in design.json).

Faults
------

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - With the stream always ready, half 2 overwrote half 1's samples (words 128 to 270 by its beat
       286) before the first sub-block's matched filter had read them, and the next midamble did the
       same to half 2 and to the channel estimate.
     - serious
     - Sample stream held off at three points: after the midamble, after each half, before the next
       midamble.
     - run workload (source always valid, every soft symbol compared with the model)
   * - DR-2
     - Half 1's 28,000-cycle window also held estimation, the first refill and the reference Gram, at
       least 27,500 cycles of full lane load.
     - serious
     - Stream held after the midamble until the reference Gram ends. Slot budget 288 + E + 128 + R +
       7,808 + 2 x 28,000.
     - run workload (FIGURE half_cycles and slot_cycles); model schedule count
   * - DR-3
     - Both operands of a reference Gram term come from one single-port bank, so outside the diagonal
       groups only 8 multiply-accumulates a cycle are fed: 7,808 cycles, not 5,371.
     - serious
     - Budget of 7,808 cycles; the model counts reads per bank per cycle in every phase.
     - model schedule count
   * - DR-4
     - The response-bank rule ordered only reads of sub-block s + 1 after reads of s. The builder could
       overwrite code 0 while the matched filter of s still read it, and the lanes could read s + 1
       before its refill.
     - serious
     - Per bank, both directions: writes for s + 1 after the last read for s, reads for s + 1 after the
       last write.
     - every bench run with more than one sub-block (soft symbols compared bit for bit)
   * - DR-5
     - The matched filter used one phase per sub-block where the Gram used one per symbol: up to 48
       degrees of error at 1.5 kHz in a noise-free case, shared by a model written from the plan.
     - serious
     - Each matched-filter output is rotated by its code's phase step from the sub-block's reference
       symbol.
     - model measurement against a floating-point whole-half solution at plus and minus 1.5 kHz;
       runs with cases offset_pos and offset_neg
   * - DR-6
     - With each bridge half reset only by its own domain, a core reset after an odd number of
       accesses left the toggles out of step: a write was replayed, and an access during the reset was
       acknowledged without being performed.
     - serious
     - Each reset is brought into the other domain, and either reset clears both sides of the bridge.
     - bench reset run: each reset alone in each cycle of a register transfer, access in the first
       cycle after each reset
   * - DR-7
     - Only the bridge words crossed, so irq could not rise with the bus idle, and a read during a long
       core reset waited for ever.
     - serious
     - Listed crossings for the interrupt level and the core reset state; ERROR for new and waiting
       accesses while the core is in reset.
     - bench runs: interrupt on HALF_DONE with the bus idle; access during a held core reset
   * - DR-8
     - The address-phase register was released two edges after the fabric reset, so a write in the
       first cycle after it was answered OKAY and lost.
     - serious
     - hresetn is released synchronously by the system and resets the AHB-Lite front end directly,
       with recovery and removal timed.
     - bench reset run: write and read back in the first cycle after hresetn rises
   * - DR-9
     - The lanes and the response builder in an 860 um lane region gave 84% local density, with the
       channels near 26%.
     - serious
     - Region widths derived from placed area at about 70% at most; response builder and pivot
       datapath in the corridor.
     - first placement: density and congestion maps in runs/
   * - DR-10
     - Drain, transport, normalisation, seed, exponent fix and two Newton steps came to 11 cycles or
       more.
     - moderate
     - One Newton step from a seed accurate to 8 bits or more, single-cycle multipliers in the pivot
       unit, pivot datapath beside the lanes.
     - assertion in jd_pivot on the cycles from a pivot's final update to its reciprocal square root
   * - DR-11
     - A macro clock 0.5 to 0.8 ns early left SRAM input hold at -0.34 to -0.06 ns at the slow corner.
     - moderate
     - Macro clock about 1.2 ns early at the slow corner, checked at both corners, hold repair for the
       rest.
     - hold slack at the macro pins after the clock tree, slow and fast corners
   * - DR-12
     - Back substitution reads block rows last to first while the next factorisation writes first to
       last into the same words, which serialised them.
     - moderate
     - Successive sub-blocks store their block rows in alternating order.
     - run workload with back-to-back sub-blocks
   * - DR-13
     - Gram rotation and substitution use each entry once, so they run at 8 operands a cycle: 4,312
       cycles a half, not 2,156.
     - moderate
     - Counted in the budget; rotation applied as an entry enters its accumulator.
     - model schedule count
   * - DR-14
     - A carrier's settings span several words. A midamble arriving mid-rewrite ran with a new
       midamble and an old code map.
     - moderate
     - Shadow sets with a commit register per carrier and a pending bit; writes to a pending set end
       with ERROR.
     - run with case rewrite; register run (write to a pending set)
   * - DR-15
     - Chains stitched by location crossed between the core and fabric shift-mode trees many times,
       each crossing about 1 ns of hold, and the cell list has no lockup latch.
     - moderate
     - Fabric-domain flops at one end of one chain; that link repaired for hold at both corners.
     - shift-mode hold at both corners; scan shift simulation through every chain
   * - DR-16
     - Half 1's last symbol spans chips 336 to 366, but chips 352 to 366 were overwritten and read a
       previous slot's words.
     - moderate
     - Words 480 to 494 hold the midamble's first 15 chips for half 1 and zeros for half 2.
     - run with case tail
   * - DR-17
     - Scan outputs tied low in the RTL were said to fail equivalence once stitched.
     - none
     - No change: scan outputs are inserted ports, not compared.
     - none needed
   * - DR-18
     - The cell list keeps latches only in the clock-gating cell, and the kit has two.
     - note
     - The library derivation keeps both; the wrapper uses the scan-enabled one.
     - cell-list audit
   * - R2-1
     - With all 16 windows in use (W = 8), a 64-chip half correlation leaks about as much energy from
       the other 127 positions as it holds from its own, and the leakage can cancel between the
       halves, so the offset angle is arbitrary even without noise or offset.
     - serious
     - Each half estimate is corrected by the residual after reconstructing the midamble from the
       strong positions of the 128-chip estimate, and the offset sum runs over the strong positions
       (plan, Midamble estimation, steps 3 to 6). A reconstruction from every position, the first
       fix tried, removed the offset together with the leakage in the reference model.
     - model measurement with and without the correction; run with case codes16_km16
   * - R2-2
     - (a) hresetn falling alone cut a register write strobe in the middle of a core cycle. (b) After
       a core reset the cleared acknowledge toggle read as an answer one cycle before the core reset
       state arrived, so an access ended OKAY instead of ERROR.
     - serious
     - Both edges of the other domain's reset are synchronised, the held words have no reset, and a
       toggle is acted on two cycles after it is seen, only if the other reset is still inactive.
     - bench reset run sweeping each reset over every cycle of a transfer
   * - R2-3
     - The next midamble was accepted once the last sub-block had read its samples, and replaced the
       offsets and the code set while that sub-block's factorisation still used them.
     - serious
     - The next midamble is accepted only when half 2's last sub-block has finished all its work.
     - run workload with back-to-back carrier-timeslots on one carrier (case rewrite)
   * - R2-4
     - A long stall of the soft-symbol stream let sub-block 2's solution overwrite sub-block 0's unsent
       one in the two-slot solution store.
     - serious
     - The solver writes a solution slot only after the output stage has sent its previous
       sub-block, and that stall holds off the sample stream.
     - back-pressure run with one stall of more than 20,000 cycles
   * - R2-5
     - The matched filter of the last symbol of half 1 and of the first symbols of half 2 read chips
       that carry midamble energy, which nothing subtracted.
     - serious
     - The midamble's contribution, reconstructed from the channel estimate, is subtracted from the
       tail words and from half 2's first 15 chips (plan, Tail and head chips).
     - model measurement against transmitted symbols; run with case tail

Found in later work
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L-1
     - Half 2 was accepted as soon as half 1's last samples were read, so its first beat came about
       6,000 cycles before the lanes were free, and the bench measured 32,170 cycles a half at 12
       lanes against 28,000.
     - moderate
     - Half 2 is accepted once half 1's last sub-block has started its back substitution (plan,
       Carrier-timeslot sequence).
     - run workload (FIGURE half_cycles, sign-off goal)
   * - L-2
     - The first synthesis gave 373,827 cells against about 105,000. The Cholesky sequencer kept
       per-entry adders on 32 accumulators and several copies of wide lane results, and the lane
       pipeline held split half-products.
     - serious
     - Shared datapaths, fewer copies and a three-multiplier lane; LANES chosen from the count. The
       remaining excess stands in the pending list.
     - synthesis cell count, sign-off size check
   * - L-3
     - In a four-state event simulator the workload hung after the first sub-block's matched filter.
       Functions called from always @(*) blocks read module signals that were not their arguments,
       so the blocks were not evaluated again when those signals changed. Verilator, which signoff
       uses, evaluates the whole block and passed.
     - serious
     - Such functions take every signal they read as an argument.
     - workload run in the four-state simulator

Review of the area rework
-------------------------

The plan as changed by the area rework was reviewed again in the same way, from the requirements and
the plan alone. Each finding was checked against the RTL before the plan was changed. Where the
finding does not hold, the fix column gives the reason.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - At 12 lanes a refill writes a response bank in almost every cycle of the factorisation before
       it, so a cached Cholesky beat, which needs all four response banks, would wait about 3,500
       cycles in each sub-block of half 1 and bring the half to about 36,700 cycles.
     - none in the RTL, plan text wrong
     - No RTL change. A copy into words 496 to 511 is made only in a cycle with all four banks
       granted, and a cached beat follows only a copy that was made (jd_solver_feed, fill_now and
       use_cache), so under a refill the beats read the factor banks. A count of the cached beats in
       a copy of the RTL over the workload at 12 lanes gave no waiting cycle, 1,209 to 1,214 copies
       dropped in each factorisation under a refill, and 4,170 cycles for such a factorisation of
       seven blocks against 3,920 without a refill. The plan now says this (Bank access, Response
       builder, Factor-bank layout), including when copies are invalidated and that responses_done
       is the last read of words 0 to 495.
     - make workload-12 (FIGURE half_cycles 26,142 and slot_cycles 70,695); run workload
   * - R3-2
     - The pivot of column c0 was said to come from the 23 kept bits of its partial sum. A = 12,000
       with a partial sum of 81,925,000 then gives y_c = 25,066 instead of 25,067, and 32.8% of
       random pivots differ.
     - none in the RTL, plan text wrong
     - No RTL change. Only the seven off-diagonal entries of column 0 keep 23 bits (jd_solver_chain,
       entries 4, 8, ..., 28, which take no update). The diagonal entries, the pivot of c0 among
       them, are kept in 38 bits and are the only input of jd_pivot. Factorisation schedule
       corrected.
     - every bench run (soft symbols compared bit for bit with the model, so a different pivot
       fails)
   * - R3-3
     - The RTL is frozen with an outline of 7.762 mm2 against the 7 mm2 requirement, and the budget
       needs the estimator, row engine and chain to lose 31% each.
     - serious, open
     - No RTL change. The goal was missed after three attempts and stands in the pending list. The
       RTL is frozen with the smallest outline reached, and the Area budget section says so.
     - make check-floorplan; pending list (floorplan_targets, die area goal)
   * - R3-4
     - The model leaves 222 cycles to the carrier-timeslot budget at 12 lanes, so one antenna with e
       above 16 bits (288 cycles) exceeds it.
     - moderate, open
     - No RTL change. The RTL measures 70,695 cycles with every wait included, a margin of 1,527.
       With six antennas above 16 bits (case clipped) it measures 72,424 cycles, above 72,222.
       The plan's Schedule section records this as an open weakness, and the check stands in the
       pending list.
     - make throughput-12, with the workload and with case clipped (six antennas split)
   * - R3-5
     - The model's table counts column pairs on 6 x 2 tiles and back substitution at 9 cycles a row,
       which is not the RTL's Cholesky, and the Schedule section was empty.
     - minor
     - The model's count is called a planning estimate and its mapping is named. The budgets and
       the measured RTL figures now stand in the Schedule section.
     - make workload-12; model schedule count
   * - R3-6
     - 6 and 8 lanes were judged against the unscaled carrier-timeslot limit while the half was
       judged scaled by L / 12.
     - minor
     - Scaled in the same way, the carrier-timeslot meets 72,222 at 6 and 8 lanes (57,229 and
       59,597 cycles). The plan says so and that unscaled only 12 and 16 lanes meet it.
     - model schedule count
   * - R3-7
     - The vector bank word 128 slot + 16 i + k gives 351 for i = 21 and k = 15 if i is the symbol
       of the half.
     - minor
     - Word 128 slot + r with r = 16 (i - i_s) + k, the order in which the output stage reads a
       store.
     - run workload (three sub-blocks a half)
   * - R3-8
     - The derived die is 1.2471:1, not 1.25:1. Rounding the goal's core up to 6,087 sites and
       5,562 rows of 0.42 um would give 7.00002 mm2.
     - minor
     - The plan now says that the core height is rounded up to whole rows of 3.78 um and the width
       fitted to the area, which gives 1.247. The second case does not hold: by that rule the
       goal's core is 618 rows by 6,086 sites and the die 2,957.76 x 2,366.28 um (6.999 mm2).
     - make check-floorplan
   * - R3-9
     - The east strip is 310.74 um in the text and 311.22 um in the table. The RTL-freeze column
       adds up to 3,057,481, not 3,057,482. The factor is given as at most 2,880 entries, which
       counts the 128 diagonal entries that are not stored.
     - minor
     - The strip is set to 310.74 um and comes to 311.22 um with the columns on the site grid. The
       column sum differs by the rounding of the unit figures. The factor holds at most 2,752
       entries.
     - make check-floorplan; none for the arithmetic
   * - R3-10
     - The power sums were said to be overwritten by e in step 3 (e is written in step 4), and the
       first refill to wait for the reference Gram that reads it.
     - minor
     - Step 4. The refill of half 1's sub-block 1 waits for the end of the reference Gram.
     - run workload
   * - R3-11
     - The 288 cycles of a split antenna were stated flat, but step 5 runs over the 16-position
       groups in use.
     - minor
     - The cost is in proportion to the number of groups, 288 cycles with all eight groups in use
       (K_m = 8 or 16).
     - run with case clipped (K_m = 8, six antennas split, 10,379 cycles)

Review of the area recovery
---------------------------

The plan as changed for the area recovery (storage in bank words, the estimator's split passes by
half, skid entries removed, clock gates, the chain's shared multiplier, the lane count and the
budget) was reviewed in the same way by a reviewer who had no part in the change, from the
requirements and the changed plan alone. Each finding was checked against the RTL before the plan
was changed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R4-1
     - With the high-part pass's last write and the low pass's first bias read placed by the plan's
       parity rule at the shortest output latency, word 323 is written in the cycle in which the
       first bias read uses its bank.
     - none in the RTL, plan text incomplete
     - The plan gives the cycles: word 320 + c is written 8 + 4c cycles after the high part's
       event, and the bias reads come 18, 22, 26 and 30 cycles after it (18, 26, 34 and 42 for
       half 1), none in the cycle of a write to its banks.
     - estimator assertion that a bias read never meets a write of the output unit, in runs with
       split halves (cases clipped, matched, split_all)
   * - R4-2
     - With both halves of all eight antennas split at K_m = 8 the carrier-timeslot at 12 lanes
       exceeds 72,222 cycles, and case clipped keeps a thin margin.
     - serious
     - None in this recovery. A split half costs 160 cycles at K_m = 8 (288 for an antenna before).
       Case split_all was added; at 12 lanes it takes 73,060 cycles, a miss that stands in the
       pending list (throughput_12_split_all). Case clipped takes 71,588, within the budget by 634.
     - make throughput-12 WORKLOAD_CASE=clipped and WORKLOAD_CASE=split_all
   * - R4-3
     - After a half 2 that ends in field_error, the next midamble's take_set could write the
       factor banks while half 1's back substitution still reads them.
     - none in the RTL, plan text incomplete
     - The sequencer accepts a midamble only when no unit has work left (estimation, reference
       Gram, builds, solves), after an error too. The hold-off table has a row for it.
     - run cases (case malformed); assertion in the solver that the register block requests a
       factor bank only in the solver's idle phase
   * - R4-4
     - The next midamble's set replaces out_shift while the last sub-block of the carrier-timeslot
       before is still being sent, so its last beats would take the new shift.
     - none in the RTL, plan text wrong
     - The sequencer queues out_shift with each sub-block's send command. The plan says so and no
       longer claims the set constant to the end of the carrier-timeslot.
     - run stalls (case rewrite, sets with out_shift 0 and 1)
   * - R4-5
     - A shadow write landing between the two cycles of the take_set copy would store a mix of two
       sets, and the banks hold no reset value for a carrier never committed.
     - none in the RTL, plan text incomplete
     - A pending carrier's shadow set refuses writes (interface specification), and a write that
       finds it free is performed at the end of the cycle after take_set at the earliest. Three
       stored flags, cleared by the core reset, select the reset set.
     - run registers; run resets (case km2)
   * - R4-6
     - The recovered design needs more placed area than the 7 mm2 outline leaves, and the floorplan
       section still gives the outline of release 1.0.
     - serious
     - The outline is derived again from the recovered netlist at 66% utilization (7.385 mm2), and
       the goal stays in the pending list with that figure.
     - make place and scripts/derive_outline.py; make check-floorplan
   * - R4-7
     - At 4 lanes the flat level has more cells than the about 150,000 that sign-off fits at 130 nm.
     - none, the run completes
     - The whole sign-off has run on the flat level at 176,376 cells (release 1.0's run), and the
       requirements let the sizing parameter go below its range on this count, which is the reason
       for LANES = 4.
     - whole sign-off run
   * - R4-8
     - LANES = 6 builds the netlist of 4 lanes, the difference to 8 lanes named no 4-lane total,
       and the plan gave no carrier-timeslots a subframe.
     - minor
     - Lane count section rewritten with the 4-lane total and four carrier-timeslots a subframe.
     - none for the text
   * - R4-9
     - Cycle figures of the recovery were projections but read as measured.
     - minor
     - The figures are now those measured on the recovered RTL; the model section names the
       estimation time it assumes.
     - run workload (FIGURE half_cycles and slot_cycles), make throughput-12
   * - R4-10
     - On the chain's shared multiplier a scale can issue up to three cycles later than on a scaler
       of its own, and the shift was not said to round.
     - minor
     - The plan gives the issue order on the shared multiplier, the pivot unit's claim two cycles
       ahead and the group's bound by the pivot loop, and says that the shift rounds.
     - make throughput-12 (group length at 12 lanes)
   * - R4-11
     - The recovered total was a sum of separate syntheses, and the top level's increase had no
       cause.
     - minor
     - The budget table takes one synthesis of the recovered design. The register block's factor
       requests now pass through the solver's factor port (jd_solver, 3,342 um2 more), and the top
       level is unchanged.
     - make breakdown

Review of release 1.2
---------------------

The plan as changed for release 1.2 (the estimator's split halves in one pass with the high sum
clamped, the bound of the high parts and the longest estimation, the pivot chain and the row engine
for one lane row, and the area budget by unit and placement class) was reviewed by a reviewer who
had no part in the change, from the requirements and the plan alone, by recomputing its bounds,
cycle counts and sums. The reviewer recomputed and found correct the clamp at h = 95, 96, 97 and
-95, -96, -97 against the extreme low parts and bias (96 is the least clamp that never changes q,
checked over every h from -4,096 to 4,096), the 25-bit range of the lane sum, the bounds on e and
e_hi, the high parts of the reset-midamble cases, the longest estimation at K_m = 14, the chain's
operation counts and the eight-cycle engine's phases, and the budget's column sums. The review
was taken while the estimator of the 4-lane build was still being written, which finding R5-1
records.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R5-1
     - The budget took 108,182 um2 from an estimator with 8 lanes below 8 lanes of the array, which
       no section described: every section assumed 16 lanes, and with 8 lanes the estimation about
       doubles, which leaves some 400 cycles of the 162,500 that four carrier-timeslots in 5 ms allow.
     - serious
     - The estimator of the 4-lane build is described (Midamble estimator, Estimator of the 4-lane
       build) and its rule given by lane count (Estimation time). Measured at 4 lanes: case
       split_bound, the longest estimation, takes 161,420 cycles a carrier-timeslot, 1,080 within
       162,500 (Schedule).
     - the bench's 4-lane case runs (every first-field time against data_start.memh), the workload
       run (FIGURE slot_cycles), make throughput-12
   * - R5-2
     - The chain's budget of 342,000 um2 lay 132,281 um2 above its measured 209,719 um2, and the
       feed and the Cholesky sequencer, which take the chain's next rows, were not measured after
       the change.
     - moderate
     - The budget table has a release 1.2 column from one make breakdown of the RTL freeze with
       every change in it (chain 203,547, feed 85,544, sequencer 77,148 um2).
     - make breakdown, make placed-area
   * - R5-3
     - The budget kept 3,738 um2 under the exact limit of 2,603,820 um2 that the outline rounding
       allows, less than the placement moves between outlines, and the plan did not say at which
       step utilization is taken.
     - moderate
     - The plan gives the exact limit and takes utilization from the placement, before the clock
       tree. The RTL freeze places far below the limit (Budget).
     - make check-floorplan (outline and utilization band), landing check floorplan_targets
   * - R5-4
     - The reason for building below the lane range cited the 176,376 cells of release 1.0, while
       the changed 4-lane build would fall below 150,000 cells, and LANES = 6 builds the 4-lane
       netlist, which misses the 6-lane budgets of 56,000 and 144,444 cycles.
     - moderate
     - The Lane count section rests the reason on trial synthesis at LANES = 8, the first count
       that adds lanes (188,968 cells on the RTL of release 1.2), gives the 4-lane count (134,593)
       and says why LANES stays 4 rather than 6.
     - make synth LANES=8 (trial synthesis, runs, release 1.2 record)
   * - R5-5
     - The Lane count section kept cycle figures and a placement factor from before the change.
     - minor
     - Figures updated to the measured 62,878 and 157,595 cycles and the 4-lane build's placement
       rate.
     - none for the text
   * - R5-6
     - The 4-lane limits of 79,800 and 205,833 cycles had no stated source.
     - minor
     - Schedule states the inverse scaling of the budgets and the 5% that the workload keeps.
     - the bench's workload run (FIGURE half_cycles and slot_cycles)
   * - R5-7
     - The placement-class table did not add up: 14.52 x 21,096 is 306,314, not 306,409, and the
       tie cells summed to 32,543, not 32,558.
     - minor
     - Scan swap is the measured sum, which includes 357 flops of drive 2, and the tie cells
       include 15 um2 at other loads; the table says so.
     - make placed-area
   * - R5-8
     - The budget gave the eight-cycle row engine half its multipliers, the row engine section five
       of seven.
     - minor
     - The budget says five of seven.
     - none for the text
   * - R5-9
     - The RTL freeze section did not record that the freeze was reopened for this change, nor its
       reason.
     - minor
     - The RTL freeze section records the reopening, its reason (the outline goal) and the freeze
       of release 1.2.
     - none for the text
   * - R5-10
     - Claims that a verifier cannot check: the row-start count of 1,492 equals the row count of
       one half, split_bound is missing from the test vectors, and the budget's rows do not map
       onto the Units table.
     - minor
     - The row-start histogram comes from one monitor run bound into the 4-lane workload, which the
       repository does not keep, and was not run again. Test vectors describe case split_bound. The
       budget's rows are make breakdown's kept modules, which the table names.
     - none for the text; make breakdown

Review of release 1.3
---------------------

The change of release 1.3 (SAT_COUNT at 0x020 and the new ID, in the interface specification and
as the RTL patch eco/rtl.patch) was reviewed from the requirements, the plan and the change alone,
by working the cases below through the RTL and with small scratch simulations of the patched output
stage, register block, AHB-Lite slave and bridge: saturates() against rnd and sat8 for every 16-bit
value and out_shift, 2,700 halves with random sink stalls and refused bank grants, and 800 reads of
0x020 at four clock phases against a half end 0 to 19 core cycles after the address phase. The model,
the case generator and the testbench were not part of the review, and polaris_jd.v was read only
where the patch changes it. Findings without a fault are listed with the case that was worked.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R6-1
     - Held beat: a beat formed again from the assembly and the read register while the sink stalls.
       Each word is counted once, as it returns from the bank, and the output stage's assertion
       rules out a return while a beat is held. No fault.
     - none
     - none
     - SAT_COUNT against sat.memh after every half in every bench run; a held beat counted twice
       fails the runs of cases fullscale and solution_gain, where almost every part clips, and
       passes the others
   * - R6-2
     - Back-to-back halves: the last word's flags enter the count two cycles before the half ends,
       and the next half's first word reaches it six edges after. No fault.
     - none
     - none
     - SAT_COUNT after every half of every case (workload runs send halves back to back)
   * - R6-3
     - The assertion half_done -> clipped == 0 passed trivially where no part saturates.
     - minor
     - The output stage asserts that no word returns in the cycle of send_done or the one before,
       whatever the data.
     - the assertion in every bench run
   * - R6-4
     - The claim that two reads agree when no half ends between them named edges that cannot be
       seen at the ports.
     - minor
     - The interface specification gives the read order HALF_COUNT, SAT_COUNT, HALF_COUNT and the
       outcome at the ports.
     - none for the text
   * - R6-5
     - The specification did not name v as the back substitution's d with the out_shift of the
       solving set, nor what a discarded half does, nor the half that ends at the edge before a
       core reset.
     - minor
     - Section Saturation count names them: a discarded half leaves SAT_COUNT unchanged, and a half
       ending at the last edge before the reset is lost as it is for HALF_COUNT.
     - the malformed case (discarded halves), the resets run (a core reset clears a count of 17)
   * - R6-6
     - No expected count per half, and no test of the register, existed with the change.
     - serious
     - The model writes sat.memh for every case, and the testbench reads SAT_COUNT after every half,
       the response at 0x020 and the new ID (eco/model.patch, cases.patch, tb.patch). Where every
       half of a case is sent, the counts add up to the saturated soft values of the plan's Test
       vectors table (workload 11 and 3, km2 33, fullscale 1,373, clipped 177).
     - every bench run on the patched copy
   * - R6-7
     - The plan had no entry for the change, its reason or its size.
     - minor
     - Plan section Release 1.3, and the output and control unit's function.
     - none for the text
   * - R6-8
     - "Bits 7:0 the revision" read as a release number that releases 1.0 to 1.2 do not carry.
     - minor
     - ID's bits 7:0 are the register map's revision, 0 up to release 1.2 and 3 from release 1.3.
     - the registers run (ID read)
   * - R6-9
     - Timing of the new logic at 130 MHz: it hangs off the bank's read register, not the macro's
       read path, and adds no stage. No fault.
     - none
     - none
     - sign-off slack of the ECO's layout
   * - R6-10
     - Wording: values against parts, the status table's "cleared only by a core reset" for a
       register that every half replaces, and the edge from which SAT_COUNT holds the count.
     - minor
     - Parts throughout, the clearing column names both, and the count holds from one edge after
       the last beat's transfer.
     - none for the text
