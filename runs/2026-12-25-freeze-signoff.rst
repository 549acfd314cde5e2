Frozen RTL, derived outline and third full sign-off run
=======================================================

The RTL was frozen at b665c6a after four changes, each with its reason from a report:

- the estimator's offset sums and power sums were rebuilt for area (39,852 to 33,336 cells), since
  the cell count misses the requirement;
- the Cholesky sequencer's bank requests and the solver's operand selects are computed a cycle
  ahead, since the sign-off run before missed setup on them (the feed's pair register into the
  vector bank's A_WEN, through about 50 levels of logic);
- every bank lane chosen by a variable on the left of an assignment is written with constant
  part-selects, and the two-dimensional arrays of the row engine and back substitution became one
  vector a stage, since the mutant check's reading of the RTL (Yosys with read_slang, written out
  for Verilator) turned a variable part-select with a negative offset into zero, so that only lane 0
  of each bank bus was ever written and the workload run hung;
- nothing else. The layout flow changed twice on the way: setup repair may rebuild logic
  (runs/2026-12-24-setup-repair.rst), and scan_clk's way to the root multiplexers is kept from
  repair while the fabric tree comes within 0.2 ns of the core tree. The fabric tree had been 1 ns
  early, which left 1.2 ns of shift-mode hold on the bridge, and its repair had put 3.8 ns of delay
  cells on functional paths (routed setup -1.096 ns on that netlist).

The outline is derived from the frozen netlist's placed area by scripts/derive_outline.py.

Layout
------

=================================== ===================================================
figure                              value (make views final on 1a270d9)
=================================== ===================================================
synthesized cells                   194,920 (187,803 without buffers and ties)
die, core                           3,304.80 x 2,649.78 um (8.757 mm2, 1.247), core 8.561 mm2
placed cells, utilization           236,225 cells, 3.754 mm2, 66.0%
placed worst slack (slow)           +0.070 ns
after the tree (slow / fast)        setup +0.371 ns, hold +0.100 ns
shift hold before repair            -0.116 ns fast (was -1.229 ns with the 1 ns gap)
routed, router's timing             setup +0.462 ns slow, hold +0.067 ns fast
router and antenna violations       0 and 0
scan chains                         12, of 2,374 and 2,375 flops
clk_core tree, slow                 mean 2.746 ns, skew 0.237 ns, 28,406 registers
clk_core tree, fast                 mean 1.212 ns, skew 0.081 ns
bank clock lead                     slow 1.205 ns (1.115 to 1.240), fast 0.493 ns
=================================== ===================================================

The clock figures are from make clock-report, the rest from the flow's own reports. make
scan-shift, make audit-final and make equiv-final pass on this layout; make check-floorplan fails
only the outline (8.757 mm2 against 7 mm2).

Sign-off
--------

`signoff run signoff/polaris_jd.toml -j 6 --record` on 1a270d9 (about 100 minutes), excerpts::

    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  bench        12 of 12 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    8 of 8 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  sdc          22 of 22 items passed
    PASS  gatesim      14 of 14 items passed
    PASS  routing      6 of 6 items passed
    OPEN  mutants      0 of 2 items passed
            fail all: 73.333 % (at least 85), 22 of 30 caught
            fail control: 65 % (at least 70), 13 of 20 caught

Worst slack by mode and corner, from the run's timing reports (ns):

====== ================ ======= ======
mode   corner           setup   hold
====== ================ ======= ======
func   slow_1p08V_125C  +0.386  +0.294
func   typ_1p20V_25C    +2.255  +0.162
func   fast_1p32V_m40C  +2.996  +0.078
shift  slow_1p08V_125C  +3.889  +0.294
shift  typ_1p20V_25C    +6.269  +0.162
shift  fast_1p32V_m40C  +7.582  +0.070
====== ================ ======= ======

The rtl check passed this time (it had found 1,595 registers differing before the part-select fix),
but its items failed because the pending rows for it still stood; likewise the record check, which
wrote 17 figures to runs/signoff.csv. The rtl check notes that 2,267 of 89,337 compare points (the
vector bank 0 address among them) rest on 20,000 random cycles rather than a proof. The run's
verdict was therefore SIGNOFF FAIL (27 passed; failed: rtl, record; open: mutants), and the three
stale rows were removed afterwards.

The mutant figures above are those of the testbench before its last changes. The testbench then
gained a tlast check behind a held beat, carriers rotated over the three register sets, the
test-mode reset bypass, a soft-symbol stall until half 2 is in, and the clipped case with e above 16
bits. `signoff run signoff/polaris_jd.toml --only bench,coverage,mutants,gatesim -j 10` on the same layout
with the new testbench::

    PASS  bench        12 of 12 items passed
    PASS  coverage     3 of 3 items passed    (97.472 % lines, 95.64 % branches)
    PASS  mutants      2 of 2 items passed    (all 27 of 30, 90 %; control 14 of 20, 70 %)
    PASS  gatesim      14 of 14 items passed

Survivors left, with the reason the RTL suggests (not proved): 4, the feed's look-ahead scoreboard,
which only lets a read go a cycle early; 22, factor bank 2's read enable during writes, whose data
is never used; 23, the rotator's s3_valid, which the running clock clears during reset; 92, 105, 96
and 110, handshake terms that change only timing at 4 lanes or cover a stall that never comes; 94,
a window count past the last window, never used; 95, a reload that gives the same value. The
control figure stands exactly at its bar.

A whole run with the improved testbench and the pruned pending list has not been made.

Not done: the bench takes 41 s for its 12 runs on a lightly loaded machine and up to 53 s under load,
against 40 s in all.
