Release 1.0 run
===============

Release 1.0 is commit b178ce3. Its RTL is the one frozen at e44ccc7. The release run is ``make
signoff`` in a fresh clone of that commit, with an empty build folder and an empty HOME, from 09:21
to 11:25 UTC (2 hours 4 minutes). The target runs the landing checks (scripts/ci_checks.sh), which
build the design from RTL to GDS and the hand-off views, then the clock report, and then the whole
sign-off, ``signoff run signoff/polaris_jd.toml -j 6``. The run rebuilt a DEF identical, byte for
byte, to the one that the whole sign-off run at 02dc8e1 judged.

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN polaris_jd (not signed off): 28 passed; open: goals; not applicable: lock, frozen,
   rebuilt, levels, faults

Every check passed but goals, where the outline (die_area_um2, 7,762,221 um2 against 7,000,000)
stands in the pending list. The lock check had nothing to compare, because the specification's
locked limits are not beside a clean clone. ``signoff lock`` in the working tree passed
(1 locked file, unchanged). The record check compared the run with runs/signoff.csv and passed
19 of 19. ``--release`` was not run, because an item is still open.

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    3 of 3 items passed
   PASS  structure    7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        12 of 12 items passed
   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        42 of 42 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       11 of 11 items passed
   PASS  lvs          11 of 11 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   PASS  sdc          22 of 22 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      14 of 14 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   OPEN  goals        1 of 2 items passed
   PASS  record       19 of 19 items passed

Figures
-------

=============================== ===========================================================
figure                          release run
=============================== ===========================================================
setup slack                     +0.447 ns (func, slow corner); shift +4.323 ns
hold slack                      +0.068 ns (func and shift, fast corner)
clock skew, port skew           0.260 ns, 0.083 ns; clock slew 58 ps
mean clock arrival, slow       clk_core 2.82 ns, clk_fabric 2.65 ns, scan_clk 3.33 ns
bank lead on clk_core           0.495 to 0.528 ns (fast), 1.195 to 1.230 ns (slow)
timed endpoints                 106,293, 13 exceptions over 9,777 endpoints
die, core                       3,111.36 x 2,494.80 um (7.762 mm2), core 7.578 mm2
cells                           176,362 synthesized; 199,946 placed, 3.200 mm2, 67.3%
wire                            13.38 m, 1,620,331 vias, 0 router violations, 0 antenna
IR drop                         VDD 0.076% (0.91 mV), VSS 0.138% (1.66 mV)
DRC, LVS                        0 violations; LVS clean, SRAMs as black boxes
power                           167.3 mW in the workload, typical corner
bench                           12 of 12 runs, 50 s in all on the loaded machine
coverage                        97.48% lines, 95.73% branches
mutants                         86.7% of all (26 of 30), 75% in control logic (15 of 20)
gate simulation                 14 of 14 items
=============================== ===========================================================

The bench time was taken while the mutant runs of other work shared the machine. The same 12 runs
took 33 to 34 s in earlier runs on a lightly loaded machine.

Landing checks
--------------

The landing checks ended with 20 passed, 0 failed and one listed miss, the floorplan target check
(outline). The views read-back found the abstract's 330 signal pins on their edges, obstructions on
Metal1 to Metal5 and TopMetal1, nothing on TopMetal2, both Liberty views with every pin, each of
their 476 delay arcs faster in the fast view (0.42 to 0.46 of slow), and the netlist with its SPEF
and each mode's SDC timed at the slow corner. The cell-list audit found no off-list instance in the
routed netlist, the DEF or the GDS. The routed netlist was proven equal to the RTL, and every one
of the 12 scan chains shifted in the simulator.

The slack left inside the block at each interface, from the run's slack tables
(scripts/port_slack.py), worst over the corners and modes:

================== ============ ============
interface          setup (ns)   hold (ns)
================== ============ ============
sample stream in   +0.820       +0.147
sample stream out  +3.140       +0.339
soft symbols in    +1.062       +0.165
soft symbols out   +2.353       +0.165
AHB-Lite in        +2.512       +0.118
AHB-Lite out       +3.071       +0.369
scan in            +1.401       +0.097
scan out           +1.204       +0.275
================== ============ ============

After the release
-----------------

Two later commits change only the testbench's cases, checks and documents. Commit f5bd3bd runs
case codes1 at K_m = 13 and catches mutant 3 (runs/2026-12-25-mutant-survivors.rst). Commit
17e0985 adds the throughput check at 12 lanes, which measures case clipped at 72,424 cycles a
carrier-timeslot, over the 72,222 budget, and lists it as a miss. On 17e0985,
``signoff run --only bench,coverage`` passed (12 of 12 runs, 43 s; 97.49% lines, 95.79% branches)
and ``--only mutants -j 3`` passed with 27 of 30 and 15 of 20. The layout and the views are those
of the release.
