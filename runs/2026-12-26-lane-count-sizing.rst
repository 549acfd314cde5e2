Units sized by the lane count
=============================

Release 1.1.1 placed 2,874,982 um2 of standard cells against the 2,603,820 um2 that a 7 mm2 die
leaves beside the banks at 66% utilization (runs, placed area by class). The 4-lane build carried
units sized for the 12-lane cycle budget: the estimator's 16 accumulating lanes, the row engine's
row every four cycles on seven real multipliers, and a pivot chain that held the next group's rows.
At 4 lanes the throughput goal allows three times the 12-lane cycles (84,000 a data half, 216,666 a
carrier-timeslot), and the workload used 61,242 and 147,803. Case split_sidelobes also missed the
12-lane carrier-timeslot budget (73,348 against 72,222 cycles), because its halves took the
estimator's two passes.

Cause and fix
-------------

* Estimator, split halves: every split half now takes the one pass, with each lane clamping its
  high sum to -96 to 96 as it moves it up by 16 bits. The clamp gives the same q as the two passes
  for every input, since it acts only where q saturates, and the high-part pass with its bank words
  goes. split_sidelobes drops to 71,700 cycles at 12 lanes, and new case split_bound, at the bound
  of the high parts with the longest estimation (K_m = 14, W = 9), takes 71,748.
* Synthesis at high effort: the tool builds twice and keeps the better netlist, 3.6% less logic.
* Pivot chain, one lane row: the next group's rows go to the row engine as ordinary rows, the chain
  keeps the ten diagonal entries and runs its multiplier at half rate.
* Row engine, one lane row: a row every eight cycles, X takes Y's products in free phases of the
  grid (five real multipliers instead of seven), two operand slots.
* Estimator, 4-lane build: 8 accumulating lanes take each 16-position group in two passes of eight,
  and the estimation-time rule takes the lane count.

At 8 lanes and up each unit is generated as before, and make throughput-12 and make lane-counts give
the same cycles at every step.

Results
-------

Each row is the state after that commit: synthesis with the main units kept whole (make breakdown)
and flat (make synth), and make place. Rows up to the row engine were placed in the outline of
release 1.1 (7.385 mm2), the 4-lane estimator in one of 6.854 mm2 and the last row in the derived
outline of release 1.2 (6.609 mm2). The flat cell count of the chain's state was not taken.

================== ======= ============ ======= ============ ===================== =========
state              commit  units kept   flat    placed (um2) 4 lanes: half,        12 lanes:
                           whole (um2)  cells                carrier-timeslot      workload
================== ======= ============ ======= ============ ===================== =========
release 1.1.1      0cfd8cb 2,431,118    165,439 2,874,982    61,242 / 147,803      70,143
split halves       2b5390c 2,438,329    166,575 2,882,982    61,242 / 147,803      70,143
high effort        4f64ff3 n/m          160,479 2,833,748    61,242 / 147,803      70,143
pivot chain        7624570 2,220,740    n/m     2,614,374    61,450 / 148,191      70,143
row engine         7b2222f 2,121,037    142,898 2,501,570    62,878 / 151,059      70,143
4-lane estimator   08e85c5 1,994,686    134,593 2,351,542    62,878 / 157,595      70,143
outline of 1.2     fbee7b2 1,994,686    134,593 2,375,429    62,878 / 157,595      70,143
================== ======= ============ ======= ============ ===================== =========

The 4-lane figures are the bench's workload run (sign-off's bench) and the 12-lane ones make
throughput-12. Every state also passed sign-off's lock, design and bench checks (17 of 17 items),
make bench-cases, make bench-chain-limits and make lane-counts (8 lanes 32,900 / 84,991, 16 lanes
25,030 / 67,575 at every step). Case split_bound at 4 lanes takes 161,420 cycles a carrier-timeslot
with all four changes, within the 205,833 that the workload's 5% margin leaves and within the
162,500 of four carrier-timeslots in 5 ms.

The placed area of release 1.2 by class (make placed-area), against release 1.1.1:

.. code-block:: text

   class        item                                  1.1.1 place um2   1.2 place um2   1.2 route um2
   synthesized  logic, registers, buffers, gates           2,463,358       2,001,034       2,001,034
   changed      scan swap                                    306,409         249,348         250,365
   changed      removed and resized                          -94,659         -66,058         -61,733
   added        setup repair buffers                         149,497         126,108         117,611
   added        logic remapping                                7,840          27,465          27,969
   added        tie cells                                     32,558          28,624          28,573
   added        design repair and port buffers                 9,754           8,408           9,110
   added        clock tree, scan enable tree, hold                225             503          86,637
   added        antenna diodes                                     0               0             278
   total        without fill and tap                       2,874,982       2,375,429       2,459,844

Release 1.2 has 728 hold buffers after both modes' repair, against 5,783 at release 1.1.1, since
the scan chain runs by clock net. Followed to the pins they serve, 343 pad register data inputs
(which shift mode times as well), 198 scan data inputs, 129 output ports and 32 bank inputs.

The one pass for every split half costs no area that synthesis can tell apart: the estimator came
to 518,704 um2 against 518,182 um2 (make breakdown at default effort), within the 3,700 um2 by which
unchanged units moved between the two syntheses. The testbench's time check was seen to fail on
bad expectations at 4 lanes: with one cycle added to a 4-lane record of case split_bound's
data_start.memh (field 1 taken 31,317 cycles after the midamble, 31,318 expected), and with the
first draft of the 8-lane estimation rule, which put step 4 two cycles late (cases split_bound and
codes1).

Trials not taken
----------------

On the RTL of commit 2b5390c, synthesis at the maximum effort gave 2,646 um2 less logic than high
effort and four tries at high effort 5,685 um2 less, each for about four times the time. With the
netlist of high effort, letting the placement's setup repair spend slack on area gave 2,834,840 um2
placed against 2,833,748, and a lower area price per period (5 instead of 20) gave 2,830,368 um2
with a worst slack after placement of -0.896 ns. Neither was kept.

Not run at these states: coverage, mutants, gate-level runs, DRC, LVS and IR drop, which the
release run covers. The row-start histogram behind the row engine's rate and the chain's group
timings come from monitors bound into single 4-lane runs, which the repository does not keep.
