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

The routed layout of release 1.0, drawn from the release run's build (make readme-pictures):
twelve upright 512x64 banks in six columns, the vector banks on the east edge, the logic in the
corridor between the bank rows.

Release 1.0 is commit b178ce3, with the RTL frozen at e44ccc7. Its release run was `make signoff`
in a fresh clone with an empty build folder, which rebuilt the design to GDS and the views, ran the
landing checks and then the whole sign-off (runs/2026-12-25-release-1.0.rst). It ended SIGNOFF
OPEN, so release 1.0 is not signed off: the outline misses its 7 mm2 goal, as the status below
says. The figures below come from that run unless the run column names another.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 130 MHz at the slow corner, 5% OCV, hold at the fast corner | setup +0.447 ns, hold +0.068 ns, worst over func and shift at every corner | release run at b178ce3 (slack) |
| data half at 12 lanes | 28,000 cycles at most | 26,142 cycles | make throughput-12 at 17e0985 (RTL of e44ccc7) |
| carrier-timeslot at 12 lanes | nine in 5 ms (72,222 cycles) | 70,695 cycles in the workload; 72,424 with samples near full scale on six antennas (case clipped), a miss | make throughput-12 at 17e0985 (RTL of e44ccc7) |
| lanes | 6 to 16 | 4, below the range (see below); data half 61,170 and carrier-timeslot 148,447 cycles at 4 lanes | release run at b178ce3 (bench) |
| standard cells | about 105,000 | 176,362 synthesized cells at 4 lanes | release run at b178ce3 (size) |
| outline | 7 mm2, 1.25:1, 66% | 3,111.36 x 2,494.80 um, 7,762,221 um2, 1.247; 66.0% at placement, 67.3% routed with the clock trees and repair buffers | release run at b178ce3 (goals, placement), make check-floorplan |
| scan | full scan, at most 2,500 flops a chain | 12 chains of 1,929 or 1,930 flops, shift checked on the routed netlist | release run at b178ce3 (make scan-shift) |
| routing | no DRC or antenna violation | 0 router violations, 0 antenna violations | release run at b178ce3 (routing, antenna) |
| DRC and LVS | the kit's decks, no waiver | 0 DRC violations; LVS clean | release run at b178ce3 (drc, lvs) |
| static IR drop | 3% a rail | 0.138% worst rail, grid fed at its TopMetal1 straps | release run at b178ce3 (ir) |
| equivalence | routed netlist equal to the RTL | proven, through the synthesized netlist | release run at b178ce3 (equiv, rtl; make equiv-final) |
| cell list | no off-list instance | none in the routed netlist, DEF and GDS; 296 drive-16 buffers, all on clock nets | release run at b178ce3 (make audit-final) |
| hand-off views | GDS, LEF, Liberty at slow and fast, netlist, SPEF, SDC per mode | built and read back; 476 delay arcs, each faster in the fast view | release run at b178ce3 (make views, make views-check) |
| bench | every run passes, 40 s in all | 12 of 12 runs, 50 s in all on a loaded machine (33 to 34 s in earlier runs with less load), a miss under load | release run at b178ce3 (bench) |
| coverage | 90% of lines and branches | 97.48% lines, 95.73% branches; 97.49% and 95.79% with the later case change | release run at b178ce3 (coverage); signoff --only coverage at 17e0985 |
| mutants | 26 of 30, 14 of 20 in control logic | 86.7% of all (26 of 30), 75% in control (15 of 20); 90% (27 of 30) with the later case change | release run at b178ce3 (mutants); signoff --only mutants at 17e0985 |
| power | no target | 167.3 mW in the workload at the typical corner | release run at b178ce3 (power) |
| sign-off | SIGNOFF PASS | not signed off: SIGNOFF OPEN, 28 checks passed, open on the outline goal alone | release run at b178ce3, runs/2026-12-25-release-1.0.rst |

## Status

Release 1.0 is not signed off. Its release run ended SIGNOFF OPEN: every check passed but the
outline goal, which stands in signoff/pending. After three attempts (a unit area pass, 4 lanes with
the estimator rewritten, and the area rework of six units, runs/2026-12-25-area-rework.rst) the die
is 7.762 mm2 against 7 mm2. The placed standard cells take 3.098 mm2 against the 2.604 mm2 that a
7 mm2 die leaves beside the banks, and the rest sits in the registers of the estimator, the Cholesky
chain and the row engine (doc/plan.rst, Area budget). The project's floorplan target check fails on
the outline alone.

LANES is 4, below the planned range of 6 to 16, because the design does not fit its outline even at
4 lanes. At 4 lanes a carrier-timeslot takes 148,447 cycles, so the block as built does not carry
nine carrier-timeslots in 5 ms. At 12 lanes (make throughput-12) the data half and the
carrier-timeslot of the workload meet their budgets, but a carrier-timeslot with samples near full
scale on six antennas takes 72,424 cycles against 72,222. That check fails and stands in
signoff/pending as a listed miss, because each antenna whose midamble correlation exceeds 16 bits
adds 288 cycles to the estimation. The cell count (176,376) is well above the requirement's
estimate of about 105,000. The specification's locked cell limit of 210,000, under which the size
check allows 315,000, is twice that estimate, so the size check passes although the estimate is
missed.

Closed: specification and design reviews, bit-exact reference model with its vectors, RTL of every
unit, self-checking testbench, library derivation and cell-list audit, constraints for both modes,
synthesis, floorplan, power grid, scan, placement, clock trees with the banks' early clock, routing,
GDS, hand-off views with their read-back, timing at every corner and mode, DRC, LVS, IR drop, the
equivalence of the routed netlist with the RTL, and the release run from a clean checkout.

Open besides the outline and the throughput miss above: the bench takes 33 to 34 s for its 12 runs
on a lightly loaded machine and 43 to 50 s under load, against 40 s. One check compares a cycle
count with a figure measured on the RTL rather than derived from the specification (the first data
field after the midamble at 4 lanes, 30,549 cycles). Eight mutants survive (4, 22 and 23 over all
modules, 92, 95, 96, 97 and 106 in control logic); none reaches the block's ports under legal
stimulus, for the reasons in runs/2026-12-25-mutant-survivors.rst. Sign-off's rtl check rests 1,931
of its 73,215 compare points on random cycles rather than a proof.

Two commits after the release change only test cases, checks and documents (runs/2026-12-25-release-1.0.rst,
After the release): case codes1 now catches mutant 3, and the throughput check at 12 lanes was added.

## Test command

    bash .ci/run

It runs `make ci` (scripts/ci_checks.sh): the model's self-test, a regeneration check of the
committed vectors, sign-off's lock, design, bench, coverage and mutant checks, the four-state reset
check, the throughput check at 12 lanes for the workload and for case clipped, the four-state
workload run, library derivation, synthesis, the cell-list audit, placement with its
checks, the floorplan target check, sign-off's early checks, routing with its check, the GDS merge,
the hand-off views and their read-back, the audit of the routed netlist, DEF and GDS, the
equivalence of the routed netlist with the RTL, and the scan shift. A failure whose key stands in
signoff/pending counts as a listed miss; the last line gives the passed and failed counts.

`make signoff` rebuilds everything from a clean checkout, runs these checks and the clock report,
and then the whole sign-off (`signoff run signoff/polaris_jd.toml`). `make final views` builds the
GDS and the hand-off views (LEF, Liberty at the slow and fast corner, netlist, SPEF, an SDC for each
mode), `make views-check` reads them back, `make throughput-12` runs the workload at 12 lanes
(WORKLOAD_CASE=clipped for case clipped) against the cycle budgets, `make readme-pictures` draws the
layout pictures of this page, and `make breakdown` gives the synthesized area by unit.

## Tools

The sign-off command `signoff` (version 1.6d) is required; only SIGNOFF PASS signs the design off.
The synthesis, place-and-route, simulation and equivalence tools, their versions and which step
each runs are given in tools/README.rst. OpenROAD reads the views back and draws the pictures,
ImageMagick scales them for this page, KLayout's Python module merges and reads the GDS, and
Python 3 with NumPy runs the reference model.
