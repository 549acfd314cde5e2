Release 1.4 run
===============

Release 1.4 is laid out from its RTL again. The RTL holds release 1.3's saturation count, whose
patches (eco/rtl.patch, model.patch, cases.patch) were applied to the sources, and two mends: conj
saturates at every site that forms it, and the RTL's assertions are off in test mode. The landing
checks now judge the layout that is handed off, in both modes. Release 1.4 is commit 4d707c2, with
the RTL frozen at e8257de. The release run is ``make signoff SIGNOFF_ARGS=--record`` in a fresh
clone of 4d707c2 beside the specification's locked files, so that sign-off's lock check compares
them, with an empty build folder and an empty HOME, from 04:52 to 07:22 UTC (2 hours 29 minutes). It runs
the landing checks, the clock reports and the whole sign-off.

Saturating conj
---------------

The plan defines conj(z) = (I, sat16(-Q)) for the whole algorithm. The rotation unit of the Gram
entries (jd_solver_rot) folded the conjugate into its quadrant turn and negated a 17-bit copy of Q,
so a Q of -32768 entered the products as +32768: a conjugated 0x80000000 at phase 0 gave (0, 32767)
where the specification gives (0, 32766). The lanes, the Cholesky chain's multipliers, the row
engines and the back substitution's post path formed their conjugates by the same exact negation.
Each site now takes a conjugated imaginary part of -32768 as -32767 (bit 0 set), which with the
negation that follows gives sat16(-Q):

====================== ============================================== ==========================
unit                   conjugated operand                             used for
====================== ============================================== ==========================
jd_solver_rot          Q of a Gram entry taken as conj                A from T0 and T1
jd_lane                row operand under conj_row, column operand     matched filter, Gram,
                       under conj_column                              back substitution, factor
                                                                      updates
jd_solver_cmul         b of a conj(b), both rates                     the chain's factor updates
jd_solver_rows         c + id of an L row (not z rows), X and Y paths updates in both row engines
jd_solver_back         L[r + 1][r] in the post path                   back substitution
====================== ============================================== ==========================

tb/jd_conj_tb.sv (make bench-conj) drives the rotation unit, one lane and both multiplier rates
with directed values and 400 random ones each, a quarter of the operand parts -32768, and compares
every result with conj(z) = (I, sat16(-Q)) computed in the testbench. Before the mend::

   CONJ FAIL rotation conj 1 value 80000000 quadrant 0: got (0, 32767), expected (0, 32766)
   CONJ FAIL lane conj_row 1 conj_column 0 row 80000000 column 00007fff: got (0, 1073709056), expected (0, 1073676289)
   CONJ FAIL multiplier, full rate a 00007fff b 80000000: got (0, 1073709056), expected (0, 1073676289)

After it: ``conj units: 1607 results checked, 0 wrong``, CONJ PASS. The bench's twelve runs pass
on the mended RTL in the four-state simulator, so no soft symbol of the committed cases changed.

The row engines' and the back substitution's sites have no unit test: they are reached only inside
the solver. No case at the ports shows a differing soft symbol either. The model was run with an
exact conj in place of the saturating one on 258 carrier-timeslots at K_m = 15 (16 and 7 active
codes; shifts (mf, gram, sol, out) of (11, 6, 4, 7) and (3, 4, 8, 10), as in the carrier sets that
showed the fault, or by the rule with gram_shift 3 to 6 lower; sample levels up to 32,000 rms): up to
61 upper T0 entries and 97 T1 entries had an imaginary part of -32768, and in a run that kept them
A and L differed, but no soft symbol differed, nor d in the 214 runs that compared it. Near
saturation of the Gram most pivots of these scenarios are singular, which zeroes the columns where
the difference would show. 36 more carrier-timeslots of uniform random samples (amplitudes 2,000,
8,000 and 32,767, the same two shift sets) gave the same result. The carrier sets that showed the
fault at the ports could not be rebuilt, so the bench has no case that fails on the old RTL.

Assertions in scan shift
------------------------

Every concurrent assertion of the RTL was disabled by reset alone. In shift the clock gates are held
open, so every register loads what its functional inputs give, and in capture cycles the shifted
state is arbitrary, so the invariants need not hold in test mode. Every module that holds an
assertion now takes test_mode, each of the 26 concurrent assertions is disabled by !rst_n ||
test_mode and each of the five immediate ones is guarded by !test_mode. The synthesized netlist is
unchanged, byte for byte.

The testbench's shift run (+test=shift, make bench-shift) holds test_mode high from power-up, runs
scan_clk at 25 MHz, releases both resets after eight scan_clk cycles, raises scan_en four cycles
later with random scan_in, captures after the first shift edge, shifts 600 cycles and captures four
more times. Before the mend, in the four-state simulator::

   ERROR: rtl/jd_solver_stream.v:831: [ProcAssertFail] concurrent assertion failed

at 540.2 ns, the second scan_clk edge after scan_en rises. After it: ``shift: 601 scan_clk cycles
shifted, 5 captures``, BENCH PASS. In sign-off's two-state bench, which starts from zeros, the old
RTL passes the shift run; with random start values (+verilator+rand+reset+2) it failed on seeds 1
to 4, and the mended RTL passed seeds 1 to 8. make bench-shift is therefore a landing check of its
own. The bench's runs are limited to twelve, so cases split_all and split_clamp now share a run,
and scan_clk has its 40 ns period in design.json, since a run now toggles it.

Landing checks of the layout
----------------------------

The route check read only the routing log's functional slack. The router's DRC and antenna checks
now run after fill, on the layout as written; flow/route_timing.tcl times the routed database with
the flow's extraction in each mode at each corner, one session apiece, and lists constraints that
match nothing and unconstrained endpoints; the placement checks read each mode's constraints in
turn. scripts/route_check.py fails on a missing or repeated line, router or antenna violations,
negative setup or hold slack in either mode, and any constraint fault, judged as three landing
checks (routing, routed_timing_func, routed_timing_shift) so that a pending row can list one. It
was seen to fail on copies of the logs with router and antenna violations, a negative shift hold
(-0.012 ns), a slack of -0.000, a missing line, and on a real layout with a shift constraint that
names no port and with the rst_core_n bound taken out of shift.sdc. The mutant check and sign-off's
early checks on the synthesized netlist and the placed DEF, which had left CI to make room for the
ECO's checks, run in it again.

Layout
------

The first layout of the mended RTL routed clean but missed setup on one path, from the pivot
chain's done_group_index into the feed's ready_r, where a nand2_1 drove 146 fF and an inv_1 179 fF
of wire. The placement estimate read the path as met; the routed wires did not.

====================================== ==================== ==================== ===============
layout                                 after the tree       routed, flow's       sign-off setup
                                       (estimate)           extraction           (slow corner)
====================================== ==================== ==================== ===============
as before                              +0.212 ns            -0.174 ns            -0.547 ns
setup margin 0.3 ns after the tree     +0.561 ns            -0.057 ns            not run
nets over 400 um buffered              +0.523 ns            +0.254 ns            +0.015 ns
nets over 250 um buffered              not kept             +0.058 ns            not run
400 um and data slews bounded at 1 ns  +0.407 ns            +0.072 ns            not run
====================================== ==================== ==================== ===============

Release 1.4 keeps the 400 um bound and no setup margin. The worst path at sign-off is still the
same one, now through a buffer, at +0.015 ns: sign-off's maximum RC is the nominal rules' capacitance
times 1.12, so long nets lose more there than in the flow's extraction. The layout at 4 threads is
byte for byte the one at 6, and the release run's DEF equals the one the figures above were taken
from.

Sign-off
--------

Landing checks::

   listed misses: none
   failed: none
   37 passed, 0 failed

The checks took 38.2 minutes in all, the mutant check 454 s at 12 jobs, the layout from synthesis
to the routed checks about 10 minutes. The synthesized netlist and the routed DEF are byte for
byte those of the work tree's build, from which the layout pictures, the clock, pin and port slack
tables of the integration notes and the cell audit were taken. Whole sign-off::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 116 s
   PASS  antenna      1 of 1 items passed, 185 s
   PASS  placement    3 of 3 items passed, 376 s
   PASS  equiv        6 of 6 items passed, 380 s
   PASS  grid         7 of 7 items passed, 393 s
   PASS  crossings    8 of 8 items passed, 440 s
   PASS  bench        17 of 17 items passed, 690 s
   PASS  electrical   19 of 19 items passed, 1116 s
   PASS  parasitics   3 of 3 items passed, 1121 s
   PASS  slack        42 of 42 items passed, 1126 s
   PASS  corners      12 of 12 items passed, 1126 s
   PASS  drc          3 of 3 items passed, 2054 s
   PASS  macros       11 of 11 items passed, 2138 s
   PASS  coverage     3 of 3 items passed, 2838 s
   PASS  lvs          11 of 11 items passed, 2846 s
   PASS  routing      6 of 6 items passed, 2901 s
   PASS  power        4 of 4 items passed, 2919 s
   PASS  exceptions   3 of 3 items passed, 3311 s
   PASS  constrained  19 of 19 items passed, 3312 s
   PASS  clocks       13 of 13 items passed, 3312 s
   PASS  sdc          22 of 22 items passed, 3312 s
   PASS  ir           2 of 2 items passed, 3917 s
   PASS  gatesim      24 of 24 items passed, 5282 s
   PASS  mutants      2 of 2 items passed, 5706 s
   PASS  rtl          7 of 7 items passed, 6622 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS polaris_jd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   setup/func/slow_1p08V_125C: 0.015405 ns, u_solver.u_chol.u_chain.done_group_index[0]$_DFFE_PP0P_/Q
     to u_solver.u_chol.u_feed.ready_r$_DFF_PP0_/D
   hold/func/fast_1p32V_m40C: 0.10944 ns, u_vector_bank0.read_data[7]$_DFF_P_/Q
     to u_solver.u_chol.u_feed.done_rows[0][7]$_DFFE_PP0P_/SCD
   note: the runs took 66 s in all; over 40 s makes gatesim and mutants slow

The lock check compared the specification's locked files beside the clone (3 of 3 items). The
record wrote 17 figures to runs/signoff.csv, which replace release 1.2's row polaris_jd.
Then ``signoff run signoff/polaris_jd.toml --release`` ran on the release run's tree and build, with
the lock compared and the figures checked against that record, from 07:23 to 09:08 UTC::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS polaris_jd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutant draw leaves the nine survivors of release 1.2 (3, 20, 21, 24, 91, 93, 94, 96, 107),
traced in its record; none lies in the changed logic.

Before and after
----------------

Release 1.3's figures are those of its own sign-off (polaris_jd-eco) in its release run.

============================= ======================================= =======================================
figure                        release 1.3 (ECO on 1.2, e52ca95)       release 1.4 (4d707c2)
============================= ======================================= =======================================
standard cells                134,593 synthesized and 242 of the ECO  134,455 synthesized
placed cells, utilization     2.375 mm2 and 3,422 um2, 66.4%          2.388 mm2, 66.6% (make place)
setup (func, slow)            +0.339 ns, reg_addr[1] to ack_rdata[2]  +0.015 ns, done_group_index[0] to
                                                                      ready_r
hold                          +0.029 ns (shift, scan_in)              +0.109 ns (both modes, fast)
recovery (func, slow)         +0.551 ns                               +1.754 ns
clock slew                    115.5 ps                                61.5 ps
routing, antennas, DRC, LVS   0, 0, 0, clean                          0, 0, 0, clean
static IR drop                0.124% (VSS), 0.051% (VDD)              0.088% (VSS), 0.060% (VDD)
power                         125.9 mW                                126.3 mW
wire length                   not recorded                            11.30 m
bench                         17 of 17 items, 80 s                    17 of 17 items, the shift run among
                                                                      them, 66 s
gate-level runs               24 of 24                                24 of 24
coverage                      98.84% lines, 98.08% branches           98.86% lines, 98.11% branches
mutants                       26 of 30, 15 of 20                      26 of 30, 15 of 20
landing checks                40 passed                               37 passed (the ECO's left, the
                                                                      routed checks split in three)
sign-off                      SIGNOFF PASS, 29 passed                 SIGNOFF PASS, 29 passed, lock
                                                                      compared
============================= ======================================= =======================================

Failed or unchecked
-------------------

* The setup slack is 15 ps, on one path whose long nets the flow's extraction reads 0.24 ns
  better than sign-off's maximum RC. The route check's timing is the flow's, so a layout change
  that moves this path can pass the landing checks and miss at sign-off.
* No case at the ports shows the saturating conj's difference, so the bench does not fail on the
  old RTL; the rotation unit, lane and multiplier sites are checked by make bench-conj, the row
  engines' and the back substitution's by no test of their own.
* Sign-off's two-state bench passes the shift run on the RTL before the assertion mend; only the
  four-state make bench-shift fails there.
* The routed checks' DRC and antenna counts are the router's own, not the kit's decks (sign-off's
  drc and lvs ran on this layout); a row of signoff/pending for routed_timing_shift would hide
  setup, hold and constraint faults at both shift corners at once.
* Not run: the kit's extra DRC rules on this GDS (sign-off leaves them out at this size), and
  density.
* As before: the cell count (134,455 against about 105,000), LANES = 4 below 6 to 16, the bench
  time (66 s against 40 s), no run toggles scan_clk outside the shift run, and 1,002 of 17,165
  registers that sign-off's rtl check settles only on 64 random runs of 20,000 cycles.
