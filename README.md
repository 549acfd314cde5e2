# Polaris-JD

Polaris-JD is the uplink joint detector of one sector of a TD-SCDMA high-speed-rail base station
ASIC: midamble channel and frequency-offset estimation, response building, and a block-Cholesky
joint detection of up to 16 codes over eight antennas, at 130 MHz in IHP SG13G2 on a restricted
cell list, with 14 SRAM macros. The specification is in doc/plan.rst (design plan) and
doc/interface.rst (ports and registers); doc/design_review.rst keeps the review findings and
doc/integration.rst the notes for chip integration.

![routed layout](runs/pictures/routed.png)

The routed layout at 4 lanes (run record runs/2026-12-24-first-route.rst): 12 upright 512x64
banks in six columns, the vector banks on the east edge, the logic in the corridor and channels.

The design is not signed off. It is routed with no router or antenna violation and passes most of
sign-off; the open items are listed below and in signoff/pending.

## Targets and results

| target | specification | measured | where |
|---|---|---|---|
| core clock | 130 MHz slow corner, 5% OCV | setup -0.231 ns at the slow corner (65 endpoints, the Cholesky sequencer's bank requests); hold met at every corner and mode | second sign-off run, runs/2026-12-24-first-route.rst |
| data half at 12 lanes | 28,000 cycles at most | 60,272 cycles at 4 lanes, 20,091 scaled to 12; 25,890 measured with LANES = 12 | bench run test=workload |
| carrier-timeslot | nine in 5 ms at 12 lanes | 143,625 cycles at 4 lanes; 66,639 with LANES = 12 (limit 72,222) | bench run test=workload |
| standard cells | about 105,000 | 204,034 synthesized cells at 4 lanes (260,365 at 12) | runs/2026-12-24-area-pass.rst |
| outline | 7 mm2, 1.25:1, 66% | 3,300.48 x 2,642.22 um, 8.72 mm2, 1.249, 67.5% placed | make check-floorplan |
| scan | chains of at most 2,500 flops | 12 chains of 2,319 to 2,320 flops, shift checked on the routed netlist | make scan-shift |
| routing | no DRC, no antenna violation | 0 router violations, 0 antenna violations | make route-check |
| cell list | no off-list instance | none in the synthesized and routed netlists and the GDS | make audit, make audit-final |
| bench | every run passes | 12 of 12 runs in the sign-off simulator; workload also in the four-state simulator | signoff bench, make bench-four-state |
| coverage | 90% lines and branches | 96% lines, 94% branches | signoff coverage |
| sign-off | SIGNOFF PASS | not signed off: see the pending list | signoff/pending |

LANES is 4, below the planned range of 6 to 16: at 12 lanes the design synthesizes to 260,365
cells, above the 150,000 that one sign-off run holds, and the count at 4 lanes is the nearest to
the planned 105,000 that the units allow. The solver keeps its schedule at any lane
count, and the bench figures scale as the specification states.

## Status

Closed: specification, bit-exact reference model with its vectors and measurements, RTL of every
unit, self-checking testbench, library derivation and cell-list audit, constraints for both modes,
synthesis, floorplan, power grid, scan swap and stitch, placement, clock trees with the banks'
early clock, routing, GDS merge and hand-off views.

Open, with their figures in signoff/pending: the cell count (204,034 against about 105,000), so
that the outline at 66% utilization is 8.72 mm2 against 7 mm2; setup at the slow corner; the
mutant check, whose own reading of the RTL hangs in the workload run; the committed sign-off
record. The specification's locked cell limit (210,000, so that the size check allows 315,000)
is twice the requirement's figure, and the size check passes although the requirement is missed.

## Test command

    bash .ci/run

It runs `make ci` (scripts/ci_checks.sh): the model's self-test, a regeneration check of the
committed vectors, sign-off's lock, design, bench and coverage checks, the four-state reset check
and workload run, library derivation, synthesis, the cell-list audit, placement with its checks,
the floorplan target check, sign-off's early checks, routing with its check, the GDS merge, the
hand-off views, the audit of the routed netlist and GDS, and the scan shift. A failure whose key
stands in signoff/pending counts as a listed miss; the last line gives the passed and failed counts.

`make final views` builds the GDS and the hand-off views (LEF, Liberty at the slow and fast corner,
netlist, SPEF, SDC) from a clean checkout; `make clock-report` gives skew, insertion delay and the
banks' clock lead at each corner.

## Tools

The sign-off command `signoff` (version 1.6d) is required; only SIGNOFF PASS signs the design off.
The synthesis, place-and-route, simulation and equivalence tools, their versions and which step
each runs are given in tools/README.rst. KLayout's Python module merges the GDS. Python 3 with
NumPy runs the reference model.
