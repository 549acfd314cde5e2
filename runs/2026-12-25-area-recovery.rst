Area recovery
=============

Release 1.0 passed every sign-off check but the outline goal: a die of 7.762 mm2 against 7 mm2,
with 3.098 mm2 of placed standard cells against the 2.604 mm2 that the goal leaves beside the banks.
Registers were 43% of the synthesized area, so the recovery moved storage out of registers and took
out hold multiplexers and copies, unit by unit, with every soft symbol and register read kept bit
for bit. The register inventory and bank word map (runs/2026-12-25-register-inventory.rst) showed
which groups could move into bank words, and the changed plan was reviewed before the change
landed (design review, R4-1 to R4-11).

Cause and fix
-------------

* Estimator: step 5's q_1 pass reads only the chunks of four lanes that hold a strong position, e is
  split per antenna and half, the high parts of a split half-pass wait in sample words 320 to 323
  instead of 256 registers, and the head pass reads its lanes without pauses. The area stays
  (its 16 lanes are sized by cycles), but the carrier-timeslot at 12 lanes gets 832 to 1,120 cycles
  shorter, which brings case clipped within its budget and pays for the other units' cycles.
* Pivot chain: scaling and the pivot unit's products run on the update multiplier, and the entries
  keep 35 bits (17 in column 0), exact by the saturation bound.
* Row engine: clock gates on every group that loads only in some phases, columns 7 cycles apart
  instead of 9, four operand slots.
* Register block: the three active sets move into factor words 506 to 511, read back at take_set
  through the solver's idle factor port. The input and output stages lose their skid entries.
* Stream, Cholesky sequencer and builder: clock gates on 458 bits that held through multiplexers.
* Cholesky feed: a copy of the last tile of a group could land after the next group had cleared
  the copies and be marked valid with the old group's word. The changed chain timing met this race
  at 12 lanes (workload, sub-block 1, group 26), and each copy now carries the generation of the
  copies.

No group of the chain or the row engine moved into bank words: their sums are updated on the
critical loop of each group, and the factor ports are busy 65% of the factorisation (run record of
the inventory).

Results
-------

Each row is the state after that unit's commit: synthesis with the main units kept whole (make
breakdown) and flat (make synth), and placement at the outline of release 1.0 (make place, cells
without fill and tap cells).

================ ======= ============ ======= ========= ============ ===========
state            commit  units kept   flat    registers placed (um2) utilization
                         whole (um2)  cells
================ ======= ============ ======= ========= ============ ===========
release 1.0      b178ce3 2,650,167    176,376 23,157    3,098,191    66.0%
estimator        d735253 2,642,396    176,913 22,999    3,105,649    66.1%
chain            2f7e02b 2,595,240    173,902 22,509    3,046,942    65.3%
row engine       854a920 2,509,747    166,887 22,138    2,956,962    64.1%
register block   5d95127 2,433,769    165,431 21,008    2,871,684    63.0%
clock gates      d7c635c 2,424,866    164,591 21,009    2,854,795    62.7%
================ ======= ============ ======= ========= ============ ===========

Cycles of the same states: the bench's workload run at 4 lanes (signoff --only bench) and make
throughput-12 at 12 lanes for cases workload, clipped and split_all (budgets 28,000 and 72,222).

================ ================ ========= ========= ========= =========
state            4 lanes: half,   12 lanes: workload  clipped   split_all
                 carrier-timeslot half      slot      slot      slot
================ ================ ========= ========= ========= =========
release 1.0      61,170 / 148,447 26,142    70,695    72,424    73,000
estimator        61,170 / 147,615 26,142    69,863    71,304    72,776
chain            61,182 / 147,647 26,238    69,975    71,416    72,888
row engine       61,242 / 147,803 26,350    70,143    71,588    73,060
register block   61,242 / 147,803 26,350    70,143    71,588    73,060
clock gates      61,242 / 147,803 26,350    70,143    71,588    73,060
================ ================ ========= ========= ========= =========

Every state passed make xcheck and make bench-four-state. The bench compared every soft symbol and
register read with the model in its runs, and 9 of its 12 items passed from the estimator's commit
on. The three case runs end at the testbench's fixed first-data-field time at 4 lanes, which
follows the estimation time of release 1.0:

.. code-block:: text

   BENCH FAIL case codes16_km16: data field taken 30293 cycles after the midamble, expected 30549
   BENCH FAIL case offset_pos: data field taken 29781 cycles after the midamble, expected 30549
   BENCH FAIL case clipped: data field taken 31157 cycles after the midamble, expected 32277

A run stops at its first failure, so the cases after these were not compared there. make
bench-cases runs the same case lists with 1% gaps in the sample stream, which turns that time check
off, and compared every case with the model on the final state. Sign-off's coverage and mutant
checks need every bench run to pass and end in an error (signoff --only bench,coverage,mutants on
the final RTL), so neither was measured after the estimator's change. All three stand in
signoff/pending. Release 1.0 measured 97.48% lines, 95.73% branches and 26 of 30 mutants.

Outline
-------

scripts/derive_outline.py on the placement of the final state gives a die of 3,038.40 x 2,430.54 um
(7.385 mm2, 1.250), with a core of 3,001.92 x 2,400.30 um at 66% utilization. Placed at that outline
the design takes 2,867,676 um2 of cells at 66.2% and routes cleanly:

.. code-block:: text

   placed: 182717 cells, 2867676 um2 of cells, 1900206 um2 of macros, utilization 66.2%
   global route: setup 0.095 ns slow, hold 0.036 ns fast
   router violations: 0
   antenna violations: 0
   routed: setup 0.227 ns slow, hold 0.050 ns fast, hold 0.213 ns slow
   FAIL outline: 7.385 mm2, width to height 1.2501

The lane region narrows from 1,246 to 1,173 um and the corridor from 896 to 831 um. The global
router's congestion report has 979 cells over capacity by one track, in the corridor and the lane
region as the congestion picture shows, against 1,046 on the layout of release 1.0, and the
detailed router clears them all. make
check-floorplan passes every target but the outline. At the old outline the same netlist routed
with setup +0.435 ns and hold +0.043 ns.

================================ ============ ============== ===================================
figure                           release 1.0  area recovery  run
================================ ============ ============== ===================================
synthesized cells                176,376      164,591        make synth
registers                        23,157       21,009         make synth
units kept whole (um2)           2,650,167    2,424,866      make breakdown
placed standard cells (mm2)      3.098        2.868          make place at the derived outline
die (mm2)                        7.762        7.385          scripts/derive_outline.py
carrier-timeslot, 12 lanes       70,695       70,143         make throughput-12
case clipped, 12 lanes           72,424       71,588         make throughput-12 WORKLOAD_CASE=clipped
================================ ============ ============== ===================================

The outline still misses 7 mm2. The placement is 0.264 mm2 over the 2.604 mm2 that the goal leaves
beside the banks, about 4,200 scan flops. This was the fourth attempt at the goal, and its figure
stands in signoff/pending. The estimator, the chain and the row engine hold 1.242 mm2 of the
synthesized area and would each have to lose a further 17% (design plan, Area budget).

Whole sign-off
--------------

`make signoff SIGNOFF_ARGS=--record` in a fresh clone of 7e9e52f with an empty build folder and an
empty HOME (1 h 24 min) rebuilt the design to GDS and the views, ran the landing checks (21 passed,
0 failed, 4 listed misses: function, mutants, throughput_12_split_all, floorplan_targets) and then
the whole sign-off, which wrote its figures to runs/signoff.csv. Its route database is byte for byte
the one of the outline runs above, and the pictures in runs/pictures are drawn from it.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 631 s
   PASS  drc          3 of 3 items passed, 1770 s
   PASS  lvs          11 of 11 items passed, 1723 s
   PASS  ir           2 of 2 items passed, 2697 s
   OPEN  gatesim      10 of 16 items passed, 3139 s
   PASS  rtl          7 of 7 items passed, 3919 s
   OPEN  goals        1 of 2 items passed, 0 s
   figures: ... die_area_um2=7.385e+06 core_area_um2=7.2055e+06 cell_area_um2=2.9644e+06
     power_mw=143.92 setup_slack_ns=0.47537 hold_slack_ns=0.03802 ...
   SIGNOFF OPEN polaris_jd (not signed off): 23 passed; open: bench, coverage, mutants, gatesim,
     goals; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup is +0.475 ns in func at the slow corner (a path inside the row engine's scaler) and hold
+0.038 ns at the fast corner, against +0.447 and +0.068 ns in release 1.0. The static IR drop is
0.058% on VDD and 0.038% on VSS, the workload's power 143.9 mW at the typical corner (167.3 mW in
release 1.0), and DRC, LVS, routing, antennas, equivalence (equiv and rtl) and every electrical and
clock item pass. Everything open is on the pending list: the three case runs that end at the fixed
first-data-field time (bench, and on the netlists gatesim, where the other 10 items pass), the
coverage and mutant checks that need every run to pass, and the outline goal. The lock check is not
applicable in a clone without the locked files; signoff lock in the working tree passes.

Not run or open
---------------

* The release run of 1.1 (make signoff, then --release if nothing is open) was not made. With the
  rows above open, --release cannot pass.
* Case split_all takes 73,060 cycles at 12 lanes against 72,222 (listed in signoff/pending).
* The bench never refuses the stream's bank requests, so the stream's hold path and the stall terms
  of its new clock gates are not exercised by it. A probe that refused about one read in 1,024 and
  half the write grants found no difference from the original stream (not committed).
* No bench case drives an off-diagonal chain sum to 2^23, so the chain's limits at 2^33 and 2^16
  are never taken there; their exactness rests on the bound in the design plan and on the
  assertion on every update sum.
* A probe at LANES = 16 gave a wrong first soft symbol in the workload, on release 1.0 as on the
  recovered RTL. It was not investigated; the design is built and checked at 4 and 12 lanes.
* In the row engine the sums x_new and y_new of the updates are not limited as the running sums are,
  which could wrap where 2^14 A minus the sum nears 2^34 (by reasoning, not probed; unchanged from
  release 1.0).

After this record, the release 1.1 record (runs/2026-12-25-release-1.1.rst) gives what became of
these items: case split_all meets its budget, make bench-stall takes the stream's hold path, case
chain_limits reaches the chain's limits, the fault at 16 lanes is mended, and the row engine's
update sums are limited, after case solution_gain showed them wrap.
