Whole sign-off run on the final layout
======================================

``signoff run signoff/polaris_jd.toml -j 6 --record`` was run on the routed layout of the frozen RTL
(e44ccc7), with the testbench and pending list of commit 02dc8e1, from 06:23 to 07:47 (83 minutes).
The same layout is what a fresh clone with an empty build folder rebuilds: the CI run at cb8b2b8
produced a DEF identical, byte for byte, to the one judged here.

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN polaris_jd (not signed off): 27 passed; open: mutants, goals; not applicable:
   frozen, rebuilt, levels, faults, record

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    3 of 3 items passed
   PASS  structure    7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        12 of 12 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    8 of 8 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      12 of 12 items passed
   PASS  power        4 of 4 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   PASS  sdc          22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  macros       11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      14 of 14 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  rtl          7 of 7 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        1 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared

The two open checks stood in signoff/pending:

.. code-block:: text

   OPEN  mutants   fail all: 83.333 % (at least 85), 25 of 30 caught
   OPEN  goals     fail die_area_um2: 7.7622e+06 (at most 7e+06)

The rtl check notes that 1,931 of its 73,215 compare points (the vector banks' address pins among
them) rest on 20,000 random cycles rather than a proof.

Figures
-------

============================== ==================================================================
figure                         value
============================== ==================================================================
setup slack                    +0.447 ns (func, slow corner)
hold slack                     +0.068 ns (func and shift, fast corner)
IR drop                        0.076% VDD, 0.138% VSS (limit 3%)
DRC, router violations         0, 0
power                          167.3 mW in the workload at the typical corner
synthesized cells              176,362 (the size check's count)
die, core                      7,762,221 um2, 7,578,230 um2
coverage                       97.40% lines, 95.63% branches
mutants                        83.3% of all (25 of 30), 75% in control logic (15 of 20)
bench                          12 of 12 runs, 45 s in all on the loaded machine
============================== ==================================================================

The record is runs/signoff.csv.

Worst paths of each mode
------------------------

From the run's slack tables (recovery and removal left out):

.. code-block:: text

   mode  corner           check slack   from -> to
   func  slow_1p08V_125C  setup 0.447   u_estimator.f_off[0] -> u_estimator.u_table_x.entries[66]
   func  fast_1p32V_m40C  hold  0.068   u_solver.u_chol.r0_value[5] -> u_solver.u_back.g_extra[1].pivot_value[12] (scan input)
   shift slow_1p08V_125C  setup 6.193   rst_core_n -> u_clock_reset.u_core_ready_sync.stage1
   shift fast_1p32V_m40C  hold  0.068   u_solver.u_chol.r0_value[5] -> u_solver.u_back.g_extra[1].pivot_value[12] (scan input)

The worst setup path lies in the estimator's table input, which the rework fed straight from the
funnel. The worst hold paths are scan links.

After the run
-------------

Case matched (commit f41b056) makes the builder's rotator saturate negative and
catches the mutant of its negative limit; the mutant row left the pending list. On that commit
``signoff run --only bench,coverage,mutants -j 3`` passed: bench 12 of 12 (42 s on the loaded
machine), coverage 97.48% lines and 95.73% branches, mutants 86.7% of all (26 of 30) and 75% in
control logic (15 of 20). Survivors left: 3, 4, 22 and 23 of all, 92, 95, 96, 97 and 106 in control.
On f41b056 ``signoff run --only gatesim -j 8`` passed 14 of 14 items (every run on the synthesized
and the routed netlist from three random starts and from all ones, 1,529 s). The whole run was not repeated with the new case.

Not run: ``make signoff`` from a clean checkout as one command, and ``--release``.
