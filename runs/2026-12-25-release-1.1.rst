Release 1.1 run
===============

Release 1.1 is commit 1239b7f. Its RTL is the one frozen at dbe8d19, at LANES = 4, in the outline
derived after the area recovery (3,038.40 x 2,430.54 um, 7.385 mm2). The release run is ``make
signoff SIGNOFF_ARGS=--record`` in a fresh clone of that commit, with an empty build folder and an
empty HOME, from 22:09 to 23:55 UTC (1 hour 46 minutes). The target runs the landing checks
(scripts/ci_checks.sh), which build the design from RTL to GDS and the hand-off views, then the
clock report, and then the whole sign-off, ``signoff run signoff/polaris_jd.toml -j 6 --record``,
which wrote its figures to runs/signoff.csv.

Changes after the area recovery's sign-off
------------------------------------------

The whole sign-off of the area recovery (runs/2026-12-25-area-recovery.rst) left weaknesses and one
listed miss at 12 lanes. Four failing tests changed the RTL after its freeze at d7c635c, and the
layout scripts changed for one sign-off failure:

========================== ======= ==============================================================
test or check              commit  change
========================== ======= ==============================================================
workload at 16 lanes       f8cdfd7 The stream's matched filter steps by three lane rows at most,
(make lane-counts)                 since a bank has no read slot for a fourth row's word. The
                                   netlist at 4 lanes is unchanged (run record Lane counts).
case split_all at 12 lanes d609ae4 A split half whose high parts of e lie in -1 to 1 takes one
                                   pass of 32 blocks. 73,060 to 71,556 cycles a carrier-timeslot.
case solution_gain         5e4a368 The row engine limits a row's running value to 2^33, so its
                                   update sums never wrap. At sol_shift 15 a z row wrapped past
                                   2^34 and flipped soft symbols.
case split_wide at 12      dbe8d19 The estimator's lane sums take 25 bits, so high parts of plus
lanes                              or minus 2 take one pass too. 73,348 to 71,700 cycles.
sign-off electrical        36a8979 The port buffers are kept through setup repair, which had
(port_buffers)                     removed those of hready, hsel and htrans[1]. Shift-mode hold
                                   repair aims for 0.15 ns.
========================== ======= ==============================================================

New checks came with them: make lane-counts (the workload at 8 and 16 lanes), make bench-stall
(bank requests refused where an arbiter can refuse them, which takes the stream's hold path about
19,000 times over two seeds), make bench-chain-limits (case chain_limits, a listed miss, see
below) and the throughput checks of cases split_wide and split_clamp at 12 lanes. Cases
solution_gain, split_wide and split_clamp joined the bench.

A first release run at 1cbb613, before the last two RTL and layout changes, passed the landing
checks (24 passed, 0 failed, 4 listed misses) and failed sign-off's electrical check on the three
unbuffered AHB inputs. It was stopped after the IR drop check, and its figures are not used.

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN polaris_jd (not signed off): 23 passed; open: bench, coverage, mutants, gatesim,
   goals; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check passed but five, and each of the five is open only on rows of signoff/pending: the
outline goal (die_area_um2, 7,384,953 um2 against 7,000,000), the three bench runs that end at the
locked testbench's fixed first-data-field time at 4 lanes (codes16_km16 30,293 cycles against
30,549, offset_pos 29,781 against 30,549, clipped 30,501 against 32,277), the same three runs on
the synthesized and the final netlist (gatesim, 16 of 22 items), and the coverage and mutant
checks, which stop at the first run that fails. The lock check had nothing to compare in a clone
without the specification's locked files, and ``signoff lock`` in the working tree passed. The
record check wrote 17 figures to runs/signoff.csv.

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   OPEN  bench        13 of 16 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   OPEN  coverage     1 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   PASS  crossings    8 of 8 items passed
   PASS  macros       11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        42 of 42 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          22 of 22 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   OPEN  gatesim      16 of 22 items passed
   PASS  rtl          7 of 7 items passed
   OPEN  goals        1 of 2 items passed

Figures
-------

=============================== ================ ======================================
figure                          release 1.0      release 1.1
=============================== ================ ======================================
setup slack                     +0.447 ns        +0.398 ns (func, slow corner), feed pair
                                                 register to factor bank 0's address
hold slack                      +0.068 ns        +0.077 ns (shift, fast corner), func
                                                 +0.100 ns
clock skew, port skew           0.260, 0.083 ns  0.347, 0.202 ns; clock slew 70 ps
mean clock arrival, slow        clk_core 2.82 ns clk_core 2.70 ns, clk_fabric 2.55 ns,
                                                 scan_clk 3.63 ns
bank lead on clk_core           0.495 to 0.528   0.512 to 0.529 ns fast, 1.170 to 1.229 ns
                                ns fast, 1.195   slow (make clock-report)
                                to 1.230 ns slow
timed endpoints                 106,293          96,355, 13 exceptions over 7,799
die                             7.762 mm2        3,038.40 x 2,430.54 um, 7.385 mm2
cells                           176,362          165,425 synthesized (21,096 registers);
                                synthesized      193,388 placed, 3.020 mm2, 68.3%
wire                            13.38 m          12.72 m, 1,479,286 vias, 0 router
                                                 violations, 0 antenna violations
IR drop                         0.138%           VDD 0.051% (0.62 mV), VSS 0.056%
                                                 (0.67 mV)
DRC, LVS                        0, clean         0 violations; LVS clean, SRAMs as black
                                                 boxes
power                           167.3 mW         143.1 mW in the workload, typical corner
bench                           12 of 12 runs    8 of 11 runs, 50 s in all
scan                            12 chains        12 chains of 1,758 flops, each shifted
=============================== ================ ======================================

The placed figure of sign-off counts the tap, tie, antenna, clock and repair cells, and make place
gives 2.875 mm2 of cells at 66.3% before the clock trees. The global router's congestion report
holds 981 places over capacity by up to six tracks, most of them in the lane region, as the
congestion picture in runs/pictures shows, and the detailed router cleared them all.

Landing checks
--------------

The landing checks ended with 26 passed, 0 failed and 4 listed misses: function and mutants (the
time check above), chain_limits and floorplan_targets (the outline). make bench-stall passed both
seeds, make lane-counts passed at 8 and 16 lanes, and the throughput checks passed at 12 lanes for
the workload and cases clipped, split_all, split_wide and split_clamp. The views read-back found
the abstract's 330 signal pins on their edges and 476 delay arcs each faster in the fast view (0.42
to 0.46 of slow). The cell-list audit found no off-list instance in the routed netlist, the DEF or
the GDS (doc/cell_audit.rst). The routed netlist was proven equal to the RTL, and every one of the
12 scan chains shifted in the simulator.

The slack left inside the block at each interface is given in doc/integration.rst, Port timing,
from the run's slack tables (scripts/port_slack.py). The worst are +1.051 ns of setup on the sample
stream's inputs and +0.077 ns of hold on scan_in in shift mode.

Coverage and mutants
--------------------

Sign-off's coverage and mutant checks take the bench's runs and stop at the first that fails, so in
the release run they end at the three case runs that meet the fixed first-data-field time at 4
lanes. To give their figures, ``signoff run --only bench,coverage,mutants -j 3`` was run in a
scratch clone whose design.json gives those three runs ``+gaps=1``, which turns the time check off.
These figures are not sign-off's and do not close its rows.

=============================== =============== ===============
figure                          RTL of 5e4a368  RTL of dbe8d19,
                                                12 bench runs
=============================== =============== ===============
line coverage                   97.51%          98.43%
branch coverage                 95.93%          97.82%
mutants over all modules        26 of 30        27 of 30
mutants in control logic        15 of 20        15 of 20
=============================== =============== ===============

The second column includes case inactive_windows, which came after the release (below) and
catches mutant 5. The survivors are traced in runs/2026-12-25-recovery-mutant-survivors.rst.

After the release
-----------------

Commit bc36c54 adds case inactive_windows to the bench as its twelfth run. It changes only the
testbench's cases, the model's case generator and the documents, and ``signoff run --only bench``
on it gave 14 of 17 items, open only on the three runs above.

Not run or open
---------------

* ``--release`` was not run, because items are open.
* The outline misses 7 mm2 (pending rows floorplan_targets and goals:die_area_um2).
* Three bench runs end at the locked testbench's fixed first-data-field time at 4 lanes, and the
  coverage, mutant and gate-level checks follow them (pending rows).
* Case chain_limits takes the Cholesky chain's sums to their limits, which only singular pivots
  reach. Every soft symbol equals the model's, and the run then ends at the IRQ_STATUS read, because
  the testbench expects SINGULAR in case zero alone. It stays off the bench and stands as a listed
  miss of the landing checks.
* make bench-stall reaches every hold path of the stream but the stall terms of its post path and
  the Gram's factor write wait, which no legal refusal reaches, since vector bank 0 and the factor
  banks have one client each. The ``!refused`` term of the stream's current-tile clock gate changes
  no value.
* With a midamble other than the standard ones and every chunk strong, high parts beyond plus or
  minus 2 in every half would still take two passes, and such a carrier-timeslot would take about
  73,350 cycles at 12 lanes (the two-pass figure of case split_wide before dbe8d19).
* The matched filter uses three lane rows at most, so 16 lanes gain only in the factorisation
  (25,030 cycles a data half against 26,350 at 12).
* Gate-level runs and layout were made at 4 lanes alone.
