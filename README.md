# Polaris-JD

Polaris-JD is the uplink joint detector of one sector of a TD-SCDMA high-speed-rail base station
ASIC. It estimates each user's channel and frequency offset from the midamble, builds the rotated
code responses, and solves the block-Cholesky joint detection of up to 16 codes over eight
antennas, at 130 MHz in IHP SG13G2 on a restricted cell list, with 14 SRAM macros. Samples arrive
on a 128-bit AXI4-Stream, soft symbols leave on a 64-bit AXI4-Stream, and a 32-bit AHB-Lite port on
its own clock holds the registers. The specification is doc/plan.rst (design plan) with
doc/interface.rst (ports and registers); doc/integration.rst has the notes for chip integration,
doc/cell_audit.rst the cell-list audit and doc/design_review.rst the review findings.

![routed layout](runs/pictures/routed.png)

The routed layout of release 1.0 (make route-pictures): twelve upright 512x64 banks in six columns,
the vector banks on the east edge, the logic in the corridor between the bank rows.

Release 1.0 is the frozen RTL of commit e44ccc7 with the layout that the whole sign-off run at
commit 02dc8e1 judged. It is not signed off: the outline misses its 7 mm2 goal, as the status below
says.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 130 MHz at the slow corner, 5% OCV, hold at the fast corner | setup +0.447 ns, hold +0.068 ns, worst over func and shift at every corner | whole sign-off at 02dc8e1 (slack) |
| data half at 12 lanes | 28,000 cycles at most | 26,142 cycles | make workload-12 on the layout of e44ccc7 |
| carrier-timeslot at 12 lanes | nine in 5 ms (72,222 cycles) | 70,695 cycles | make workload-12 on the layout of e44ccc7 |
| lanes | 6 to 16 | 4, below the range (see below); data half 61,170 and carrier-timeslot 148,450 cycles at 4 lanes | whole sign-off at 02dc8e1 (bench) |
| standard cells | about 105,000 | 176,362 synthesized cells at 4 lanes | whole sign-off at 02dc8e1 (size) |
| outline | 7 mm2, 1.25:1, 66% | 3,111.36 x 2,494.80 um, 7,762,221 um2, 1.247; 66.0% at placement, 67.3% routed with the clock trees and repair buffers | whole sign-off at 02dc8e1 (goals), make check-floorplan |
| scan | full scan, at most 2,500 flops a chain | 12 chains of 1,929 or 1,930 flops, shift checked on the routed netlist | make scan-shift on the layout of e44ccc7 |
| routing | no DRC or antenna violation | 0 router violations, 0 antenna violations | whole sign-off at 02dc8e1 (routing, antenna) |
| DRC and LVS | the kit's decks, no waiver | 0 DRC violations; LVS clean | whole sign-off at 02dc8e1 (drc, lvs) |
| static IR drop | 3% a rail | 0.138% worst rail, grid fed at its TopMetal1 straps | whole sign-off at 02dc8e1 (ir) |
| equivalence | routed netlist equal to the RTL | proven, through the synthesized netlist | whole sign-off at 02dc8e1 (equiv), make equiv-final |
| cell list | no off-list instance | none in the routed netlist, DEF and GDS; 296 drive-16 buffers, all on clock nets | make audit-final on the layout of e44ccc7 |
| bench | every run passes, 40 s in all | 12 of 12 runs, 45 s in all on a loaded machine (33 s measured with less load) | whole sign-off at 02dc8e1 (bench) |
| coverage | 90% of lines and branches | 97.4% lines, 95.6% branches | whole sign-off at 02dc8e1 (coverage) |
| mutants | 26 of 30, 14 of 20 in control logic | 83.3% of all (25 of 30), 75% in control (15 of 20); 86.7% (26 of 30) and 75% with case matched | whole sign-off at 02dc8e1 (mutants); signoff --only mutants at f41b056 |
| power | no target | 167.3 mW in the workload at the typical corner | whole sign-off at 02dc8e1 (power) |
| sign-off | SIGNOFF PASS | not signed off: SIGNOFF OPEN on the outline goal and the mutant score, the latter met since with case matched | whole sign-off at 02dc8e1, runs/2026-12-25-release-signoff.rst |

## Status

Release 1.0 is not signed off. The whole sign-off run on the final layout (started at commit 02dc8e1,
RTL frozen at e44ccc7) ended SIGNOFF OPEN. Every check passed but the two rows that stood in
signoff/pending for it:

- the outline goal: 7.762 mm2 against 7 mm2, which still stands. After three attempts (a unit area
  pass, 4 lanes with the estimator rewritten, and the area rework of six units,
  runs/2026-12-25-area-rework.rst) the placed standard cells take 3.098 mm2 against the 2.604 mm2
  that a 7 mm2 die leaves beside the banks. The rest sits in the registers of the estimator, the
  Cholesky chain and the row engine (doc/plan.rst, Area budget). The project's floorplan target
  check fails on the outline alone.
- mutants over all modules: 25 of 30 caught against 26. After the run, case matched (commit f41b056)
  made the builder's rotator saturate negative and catches one more. On that commit, with the mutant
  row removed, bench, coverage and mutants pass (26 of 30, and 15 of 20 in control logic) and gate
  simulation passes 14 of 14 items on the new case list (runs/2026-12-25-release-signoff.rst). The
  whole run was not repeated with that case.

LANES is 4, below the planned range of 6 to 16, because the design does not fit its outline even at
4 lanes. At 12 lanes the data half and the carrier-timeslot meet their budgets (make workload-12),
and cycles scale with the lane count as the specification states. The cell count (176,376) is well
above the requirement's estimate of about 105,000. The specification's locked cell limit of
210,000, under which the size check allows 315,000, is twice that estimate, so the size check
passes although the estimate is missed.

Closed: specification and design reviews, bit-exact reference model with its vectors, RTL of every
unit, self-checking testbench, library derivation and cell-list audit, constraints for both modes,
synthesis, floorplan, power grid, scan, placement, clock trees with the banks' early clock, routing,
GDS, hand-off views with their read-back, timing at every corner and mode, DRC, LVS, IR drop, and
the equivalence of the routed netlist with the RTL. A fresh clone with an empty build folder
rebuilds a DEF identical, byte for byte, to the one that the whole run judged (CI run at cb8b2b8).

Open besides the outline: the release run itself, `make signoff` from a clean checkout, was not
made, so release 1.0 rests on the whole run above, the runs on commit f41b056 and the clean-checkout
rebuild in CI. The bench takes 33 to 34 s for its 12 runs on a lightly loaded machine and 42 to 45 s
under load, against 40 s. One check compares a cycle count with a figure measured on the RTL rather
than derived from the specification (the first data field after the midamble at 4 lanes, 30,549
cycles). A carrier-timeslot with six antennas above 16 bits is estimated at 72,423 cycles at 12
lanes, over the 72,222 budget (doc/plan.rst, Schedule). Nine mutants survive (four over all
modules, five in control logic).

## Test command

    bash .ci/run

It runs `make ci` (scripts/ci_checks.sh): the model's self-test, a regeneration check of the
committed vectors, sign-off's lock, design, bench, coverage and mutant checks, the four-state reset
check and workload run, library derivation, synthesis, the cell-list audit, placement with its
checks, the floorplan target check, sign-off's early checks, routing with its check, the GDS merge,
the hand-off views and their read-back, the audit of the routed netlist, DEF and GDS, the
equivalence of the routed netlist with the RTL, and the scan shift. A failure whose key stands in
signoff/pending counts as a listed miss; the last line gives the passed and failed counts.

`make signoff` rebuilds everything from a clean checkout, runs these checks and the clock report,
and then the whole sign-off (`signoff run signoff/polaris_jd.toml`). `make final views` builds the
GDS and the hand-off views (LEF, Liberty at the slow and fast corner, netlist, SPEF, an SDC for each
mode), `make views-check` reads them back, `make workload-12` runs the workload at 12 lanes, and
`make breakdown` gives the synthesized area by unit.

## Tools

The sign-off command `signoff` (version 1.6d) is required; only SIGNOFF PASS signs the design off.
The synthesis, place-and-route, simulation and equivalence tools, their versions and which step
each runs are given in tools/README.rst. OpenROAD reads the views back and draws the pictures,
KLayout's Python module merges and reads the GDS, and Python 3 with NumPy runs the reference model.
