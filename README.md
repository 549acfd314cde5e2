# Polaris-JD

Polaris-JD is the uplink joint detector of one sector of a TD-SCDMA high-speed-rail base station
ASIC: midamble channel and frequency-offset estimation, response building, and a block-Cholesky
joint detection of up to 16 codes over eight antennas, at 130 MHz in IHP SG13G2 on a restricted
cell list, with 14 SRAM macros. The specification is in doc/plan.rst (design plan) and
doc/interface.rst (ports and registers); doc/design_review.rst keeps the review findings and
doc/integration.rst the notes for chip integration.

![routed layout](runs/pictures/routed.png)

The routed layout at 4 lanes (make route-pictures on the frozen design): 12 upright 512x64 banks in
six columns, the vector banks on the east edge, the logic in the corridor and channels.

The design is not signed off. It is routed with no router or antenna violation and meets setup and
hold at every corner; the open items are listed below and in signoff/pending.

## Targets and results

| target | specification | measured | where |
|---|---|---|---|
| core clock | 130 MHz slow corner, 5% OCV | setup +0.386 ns, hold +0.070 ns, worst over func and shift at every corner; 0 router and antenna violations | third sign-off run, runs/2026-12-25-freeze-signoff.rst |
| placed timing | within 5% of the period | +0.070 ns worst slack after placement | build/place/summary.txt, runs/2026-12-25-freeze-signoff.rst |
| data half at 12 lanes | 28,000 cycles at most | 60,272 cycles at 4 lanes, 20,091 scaled to 12; 25,890 measured with LANES = 12 before the freeze | bench run test=workload |
| carrier-timeslot | nine in 5 ms at 12 lanes | 143,597 cycles at 4 lanes; 66,639 with LANES = 12 before the freeze (limit 72,222) | bench run test=workload |
| standard cells | about 105,000 | 194,920 synthesized cells at 4 lanes | make synth, runs/2026-12-25-freeze-signoff.rst |
| outline | 7 mm2, 1.25:1, 66% | 3,304.80 x 2,649.78 um, 8.757 mm2, 1.247, 66.0% placed | make check-floorplan |
| scan | chains of at most 2,500 flops | 12 chains of 2,374 to 2,375 flops, shift checked on the routed netlist | make scan-shift |
| routing | no DRC, no antenna violation | 0 router violations, 0 antenna violations | make route-check |
| equivalence | routed netlist equal to the RTL | proven, through the synthesized netlist | make equiv-final |
| cell list | no off-list instance | none in the synthesized and routed netlists and the GDS | make audit, make audit-final |
| bench | every run passes, 40 s in all | 12 of 12 runs in the sign-off simulator, 41 s in all when the machine was lightly loaded and up to 53 s under load; workload also in the four-state simulator | signoff bench, make bench-four-state |
| coverage | 90% lines and branches | 97.5% lines, 95.6% branches | signoff coverage |
| mutants | the sign-off bars | all 27 of 30 (90%, bar 85%), control 14 of 20 (70%, bar 70%) | signoff mutants |
| sign-off | SIGNOFF PASS | not signed off: no single whole run has passed yet (see below) | signoff/pending |

LANES is 4, below the planned range of 6 to 16: at 12 lanes the design synthesized to 260,365
cells, above the 150,000 that one sign-off run holds, and the count at 4 lanes is the nearest to
the planned 105,000 that the units allow. The solver keeps its schedule at any lane
count, and the bench figures scale as the specification states.

## RTL freeze

The RTL is frozen at commit b665c6a (LANES = 4, 194,920 synthesized cells), and the outline is derived
from its placed area (doc/plan.rst, Floorplan). Since then an RTL change needs a reason from a
report, a review finding or a failing test.

## Status

Closed: specification, bit-exact reference model with its vectors and measurements, RTL of every
unit, self-checking testbench, library derivation and cell-list audit, constraints for both modes,
synthesis, floorplan, power grid, scan swap and stitch, placement, clock trees with the banks'
early clock, routing, GDS merge, hand-off views, timing at every corner and mode, and the
equivalence of the routed netlist with the RTL in CI.

Sign-off: the third whole run (runs/2026-12-25-freeze-signoff.rst) on the frozen layout passed 27
checks; rtl and record failed only on pending rows that no longer had anything under them (rtl now
passes, with 2,267 of 89,337 compare points resting on 20,000 random cycles rather than a proof),
and mutants stayed open under the testbench of that time. The testbench was then improved, and
bench, coverage, mutants and gate simulation were run again on the same layout and passed. A whole
run with the present pending list and testbench, which would give the verdict, has not been made.

Open, in signoff/pending with its figure: the outline, 8.757 mm2 against 7 mm2, because the cell
count (194,920) is nearly twice the requirement's 105,000. The bench runs take slightly more than
the specification's 40 s in all. The specification's locked cell limit
(210,000, so that the size check allows 315,000) is twice the requirement's figure, and the size
check passes although the requirement is missed.

## Test command

    bash .ci/run

It runs `make ci` (scripts/ci_checks.sh): the model's self-test, a regeneration check of the
committed vectors, sign-off's lock, design, bench and coverage checks, the four-state reset check
and workload run, library derivation, synthesis, the cell-list audit, placement with its checks,
the floorplan target check, sign-off's early checks, routing with its check, the GDS merge, the
hand-off views, the audit of the routed netlist and GDS, the equivalence of the routed netlist with
the RTL, and the scan shift. Sign-off's mutant check runs right after the bench; the whole run takes
about 40 minutes. A failure whose key
stands in signoff/pending counts as a listed miss; the last line gives the passed and failed counts.

`make signoff` rebuilds everything from a clean checkout, runs these checks and the clock report,
and then the whole sign-off (`signoff run signoff/polaris_jd.toml`, about 90 minutes at -j 6).
`make final views` builds the GDS and the hand-off views (LEF, Liberty at the slow and fast corner,
netlist, SPEF, SDC) from a clean checkout; `make clock-report` gives skew, insertion delay and the
banks' clock lead at each corner.

## Tools

The sign-off command `signoff` (version 1.6d) is required; only SIGNOFF PASS signs the design off.
The synthesis, place-and-route, simulation and equivalence tools, their versions and which step
each runs are given in tools/README.rst. KLayout's Python module merges the GDS. Python 3 with
NumPy runs the reference model.
