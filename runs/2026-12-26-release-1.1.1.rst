Release 1.1.1 run
=================

Release 1.1.1 is commit 0cfd8cb. Its RTL is release 1.1's, frozen at dbe8d19, and its layout
scripts, settings and outline are those of release 1.1 (commit 1239b7f). What changed is the
testbench (commit 0cafffc) and the model and case files it reads (commit d63cb4c), with case
split_sidelobes (commit e853d97); runs/2026-12-26-testbench-expectations.rst says what changed in
the testbench, check by check, and why.

The release run is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of 0cfd8cb, with an
empty build folder and an empty HOME, from 02:20 to 04:26 UTC (2 hours 5 minutes). The target runs
the landing checks (scripts/ci_checks.sh), which build the design from RTL to GDS and the hand-off
views, then the clock report, and then the whole sign-off, ``signoff run signoff/polaris_jd.toml -j 6
--record``. The run took 20 minutes longer than release 1.1's because every bench run now passes, so
the gate-level and mutant checks run all of them.

Landing checks
--------------

::

   listed misses: throughput_12_split_sidelobes floorplan_targets
   failed: none
   29 passed, 0 failed

The two listed misses stand in signoff/pending: the outline (7.385 mm2 against 7 mm2) and case
split_sidelobes at 12 lanes (73,348 cycles a carrier-timeslot against 72,222). Case chain_limits
(make bench-chain-limits) now passes and has no pending row.

Sign-off
--------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    7 of 7 items passed, 103 s
   PASS  antenna      1 of 1 items passed, 163 s
   PASS  grid         7 of 7 items passed, 167 s
   PASS  placement    3 of 3 items passed, 168 s
   PASS  crossings    8 of 8 items passed, 292 s
   PASS  equiv        6 of 6 items passed, 401 s
   PASS  bench        17 of 17 items passed, 657 s
           note: the runs took 75 s in all; over 40 s makes gatesim and mutants slow
   PASS  parasitics   3 of 3 items passed, 771 s
   PASS  electrical   19 of 19 items passed, 778 s
   PASS  slack        42 of 42 items passed, 786 s
   PASS  corners      12 of 12 items passed, 787 s
   PASS  coverage     3 of 3 items passed, 789 s
   PASS  macros       11 of 11 items passed, 1009 s
   PASS  exceptions   3 of 3 items passed, 1524 s
   PASS  constrained  19 of 19 items passed, 1524 s
   PASS  clocks       13 of 13 items passed, 1525 s
   PASS  sdc          22 of 22 items passed, 1525 s
   PASS  lvs          11 of 11 items passed, 1846 s
   PASS  drc          3 of 3 items passed, 2361 s
   PASS  power        4 of 4 items passed, 2459 s
   PASS  ir           2 of 2 items passed, 2834 s
   PASS  routing      6 of 6 items passed, 3765 s
   PASS  rtl          7 of 7 items passed, 5102 s
   PASS  gatesim      24 of 24 items passed, 5245 s
   PASS  mutants      2 of 2 items passed, 5506 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 7.385e+06 (at most 7e+06) [open: die 7,384,953 um2 ...]
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN polaris_jd (not signed off): 27 passed; open: goals; not applicable: lock, frozen,
   rebuilt, levels, faults, record

The fresh clone has no lock folder beside it, so the run compared no locked file. In the work tree,
``signoff run --only lock,design,bench,coverage,mutants`` compared the 54 locked files (LOCK PASS,
runs/2026-12-26-testbench-expectations.rst). The rtl check notes that 1,865 of its 67,111 compare
points, the vector banks' address pins among them, rest on 20,000 random cycles and not on a proof,
and both the rtl and the equiv check compare with scan_en at 0, as in release 1.1.

Figures
-------

The 17 figures that ``--record`` wrote to runs/signoff.csv equal release 1.1's, so the file is
unchanged. The routed DEF is byte for byte that of release 1.1's run.

=============================== ================================================================
figure                          value
=============================== ================================================================
verdict                         SIGNOFF OPEN, 27 passed, open on goals (die area) alone
die                             3,038.40 x 2,430.54 um, 7,384,953 um2 (goal 7,000,000)
synthesized cells               165,425 (159,444 logic cells, 21,096 registers)
placed cell area                3.020 mm2 with the tree and repair buffers (2.875 mm2 at make place)
setup, hold (func and shift)    +0.398 ns, +0.077 ns (hold in shift mode, fast corner)
IR drop                         VDD 0.051% (0.615 mV), VSS 0.056% (0.67 mV), limit 3%
DRC, LVS, routing, antenna      0 violations, clean, 0 violations, 0 nets
power                           143.1 mW
bench                           12 runs, 17 of 17 items, 75 s of runs
gate-level runs                 24 of 24 items (both netlists, three random starts and all ones)
coverage                        98.80% of lines, 98.28% of branches
mutants                         27 of 30, 15 of 20 in control logic (survivors 3, 21, 22; 91, 93,
                                94, 96, 98)
half_cycles_at_12_lanes         20,414 (61,242 at 4 lanes scaled to 12; the goal allows 28,000)
=============================== ================================================================

Open
----

* The outline: 7.385 mm2 against 7 mm2 after four attempts (goals:die_area_um2 and
  floorplan_targets in signoff/pending).
* Case split_sidelobes at 12 lanes: 73,348 cycles a carrier-timeslot against 72,222, since every
  half takes the estimator's two passes (throughput_12_split_sidelobes in signoff/pending).
* LANES = 4, below 6 to 16, and 165,425 cells against the requirement's estimate of about 105,000,
  as in release 1.1.
* The bench runs take 75 s under Verilator against the 40 s that sign-off asks for.
* The estimation-time rule was measured at the settings that the testbench's cases and the eight
  further settings of the testbench record have; at other settings the time check is as good as the
  rule.
