Release 1.2 run
===============

Release 1.2 is commit fd2358b, with the RTL frozen at 08e85c5 and the outline of 6.609 mm2 derived
from it (runs/2026-12-26-lane-count-sizing.rst). The release run is ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone of fd2358b, with an empty build folder and an empty HOME,
from 07:44 to 09:51 UTC (2 hours 7 minutes). The target runs the landing checks
(scripts/ci_checks.sh), which build the design from RTL to GDS and the hand-off views, then the
clock report, and then the whole sign-off, ``signoff run signoff/polaris_jd.toml -j 6 --record``.

Landing checks
--------------

::

   listed misses: none
   failed: none
   32 passed, 0 failed

The checks took 30.3 minutes in all (35 minutes at commit 281d8ab), the mutant check 501 s at 12
jobs against 721 s at 6. signoff/pending is empty: the outline, the floorplan target check and case
split_sidelobes at 12 lanes pass, and the new check throughput_12_split_bound passes with 71,748
cycles. The routed DEF is byte for byte the one of the work tree's build at the RTL freeze, from
which the layout pictures and the integration notes' pin and clock tables were taken.

Sign-off
--------

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  placement    3 of 3 items passed, 72 s
   PASS  structure    7 of 7 items passed, 90 s
   PASS  grid         7 of 7 items passed, 132 s
   PASS  antenna      1 of 1 items passed, 144 s
   PASS  crossings    8 of 8 items passed, 200 s
   PASS  equiv        6 of 6 items passed, 338 s
   PASS  bench        17 of 17 items passed, 382 s
   PASS  parasitics   3 of 3 items passed, 605 s
   PASS  electrical   19 of 19 items passed, 605 s
   PASS  corners      12 of 12 items passed, 610 s
   PASS  slack        42 of 42 items passed, 611 s
   PASS  coverage     3 of 3 items passed, 783 s
   PASS  exceptions   3 of 3 items passed, 1082 s
   PASS  constrained  19 of 19 items passed, 1082 s
   PASS  clocks       13 of 13 items passed, 1082 s
   PASS  sdc          22 of 22 items passed, 1082 s
   PASS  macros       11 of 11 items passed, 1311 s
   PASS  lvs          11 of 11 items passed, 1461 s
   PASS  power        4 of 4 items passed, 1975 s
   PASS  drc          3 of 3 items passed, 2330 s
   PASS  ir           2 of 2 items passed, 2418 s
   PASS  routing      6 of 6 items passed, 3454 s
   PASS  gatesim      24 of 24 items passed, 4757 s
   PASS  mutants      2 of 2 items passed, 5238 s
   PASS  rtl          7 of 7 items passed, 5738 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS polaris_jd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The fresh clone has no lock folder beside it, so the run compared no locked file. In the work tree
at the RTL freeze, ``signoff run --only lock,design,bench,coverage,mutants`` compared the locked
files (LOCK PASS, 3 of 3 items), with the same bench, coverage and mutant figures.

Figures
-------

==================================== ============================================================
figure                               release run
==================================== ============================================================
die, core                            2,870.88 x 2,302.02 um (6.609 mm2), core 6.439 mm2
standard cells                       134,593 synthesized; 2,459,844 um2 of cells routed without
                                     fill and tap cells (make placed-area: 2,375,429 placed)
setup, hold                          +0.428 ns (func, slow), +0.029 ns (shift, fast, scan_in)
routing, antennas                    0 violations, 0 opens of 157,054 nets, 0 antenna faults
DRC, LVS                             0 markers of 590 rules (the kit's extra rules and density not
                                     run), LVS clean with the SRAMs as black boxes
static IR drop                       VDD 0.051% (0.613 mV), VSS 0.124% (1.48 mV), limit 3%
power                                125.8 mW (workload, typical corner), against 143.1 mW
bench                                17 of 17 items, 68 s of runs
gate-level runs                      24 of 24 items, both netlists, four start states each
coverage                             98.84% of lines, 98.07% of branches
mutants                              26 of 30 (86.7%), 15 of 20 control (75%)
equivalence                          routed netlist proven equal to the synthesized one (17,136
                                     registers); the synthesized one to the RTL with 1,007 of
                                     55,232 compare points on 20,000 random cycles
cycles                               4 lanes 62,878 / 157,595 (bench); 12 lanes 26,350 / 70,143
                                     (make throughput-12), half of the goal 20,959 by sign-off
==================================== ============================================================

The worst hold slack is that of the scan input ports in shift mode at the fast corner, whose
external budget is 10 ns of a 40 ns period; the functional hold at the fast corner is +0.058 ns
at those ports and more elsewhere (integration notes, port timing).

Surviving mutants
-----------------

The draw of this RTL leaves nine survivors. Each was traced in the RTL and run again by hand on a
copy with the mutation, on the bench's runs at 4, 8, 12 and 16 lanes, with refused bank requests
(scripts/bank_stall.sv, seeds 1 to 3) and with gaps in the sample stream, with a monitor bound into
the testbench that logged every port beat and counted the cycles in which the mutated term
differed. The copies and the monitor are not kept.

====== ===================================================== ========================================
mutant change                                                result
====== ===================================================== ========================================
3      the feed's look-ahead scoreboard sets row 8 of slot 3 no port changes: row_ready never asks for
                                                             that row with a quarter-3 group, whose
                                                             rows above the diagonal it holds
20     factor bank 2 writes through to its read register     no port changes: every reader takes
                                                             its read data two cycles after its own
                                                             granted read, and the bank has one
                                                             client
21     the rotator's third valid stage has no reset          no port changes: the reset holds for
                                                             two clock edges, which clear it from
                                                             the stage before
24     bit 15 of a three-input lane operand held at 0        never reached: three-input lanes occur
                                                             only where the head and tail words'
                                                             taps never put lane 1
91     the stream's factor grant held off in one term        never reached: the request is granted
                                                             in its own cycle and cleared before
                                                             the term is read
93     bit 4 of the power-sum window step held at 0          reached once (case codes16_km16), never
                                                             read afterwards
94     the chain's priority wait held at zero                timing only: soft symbols and register
                                                             reads never change, the factorisation's
                                                             cycles do (8 lanes 32,808 / 84,759);
                                                             make lane-counts now fails on it
96     a dead branch of the estimator's flush                never reached
107    the chain's finish condition reduced to its last term no port changes: the last write already
                                                             waits for every earlier result
====== ===================================================== ========================================

Mutant 94 survives the sign-off draw because the bench's time checks end before the factorisation.
The landing check lane_counts compares the workload's cycles at 8 and 16 lanes with the plan's
table and fails on it (commit 61d4ecc); the sign-off bench is locked, so its own figure stays.

Release bars
------------

The run passed, so ``signoff run signoff/polaris_jd.toml --release -j 8`` ran once on commit
4522fbb, which holds the figures of the run in runs/signoff.csv, from a clone beside the lock folder,
with the release run's build folder (same RTL, layout and views), from 09:56 to 11:24 UTC:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  placement    3 of 3 items passed, 63 s
   PASS  structure    7 of 7 items passed, 89 s
   PASS  antenna      1 of 1 items passed, 141 s
   PASS  crossings    8 of 8 items passed, 199 s
   PASS  grid         7 of 7 items passed, 252 s
   PASS  equiv        6 of 6 items passed, 324 s
   PASS  bench        17 of 17 items passed, 328 s
   PASS  parasitics   3 of 3 items passed, 459 s
   PASS  electrical   19 of 19 items passed, 460 s
   PASS  corners      12 of 12 items passed, 462 s
   PASS  slack        42 of 42 items passed, 464 s
   PASS  macros       11 of 11 items passed, 529 s
   PASS  coverage     3 of 3 items passed, 600 s
   PASS  exceptions   3 of 3 items passed, 868 s
   PASS  constrained  19 of 19 items passed, 868 s
   PASS  clocks       13 of 13 items passed, 868 s
   PASS  sdc          22 of 22 items passed, 868 s
   PASS  lvs          11 of 11 items passed, 1677 s
   PASS  power        4 of 4 items passed, 1742 s
   PASS  drc          3 of 3 items passed, 2254 s
   PASS  ir           2 of 2 items passed, 2337 s
   PASS  routing      6 of 6 items passed, 2898 s
   PASS  gatesim      24 of 24 items passed, 3832 s
   PASS  mutants      2 of 2 items passed, 4131 s
   PASS  rtl          7 of 7 items passed, 5261 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS polaris_jd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not run, or not checked
-----------------------

The kit's extra DRC rules and the density check were not run. The rtl check rests 1,007 compare
points (the builder's phase among them) on random cycles rather than a proof. Both the rtl and the
equiv check compare with scan_en at 0; shift is covered by make scan-shift. No bench run toggles
scan_clk. The bench's runs take 68 s against 40 s.
