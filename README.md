# Polaris-JD

Polaris-JD is the uplink joint detector of one sector of a TD-SCDMA high-speed-rail base station
ASIC: midamble channel and frequency-offset estimation, response building, and a block-Cholesky
joint detection of up to 16 codes over eight antennas, at 130 MHz in IHP SG13G2 on a restricted
cell list, with 14 SRAM macros. The specification is in doc/plan.rst (design plan) and
doc/interface.rst (ports and registers); doc/design_review.rst keeps the review findings and
doc/integration.rst the notes for chip integration.

The design is not signed off. No layout picture is shown yet, because the full design does not
place (see Status).

## Targets and results

| target | specification | measured | where |
|---|---|---|---|
| core clock | 130 MHz slow corner, 5% OCV | not measured on the full design | placement does not fit |
| data half at 12 lanes | 28,000 cycles at most | 32,170 cycles (bench workload); 26,238 in the model's schedule count | bench run test=workload |
| carrier-timeslot | 72,222 cycles | 69,023 cycles (bench workload) | bench run test=workload |
| standard cells | about 105,000 | 373,827 cells, 5.45 mm2 (first full synthesis) | run record runs/2026-12-24-first-synthesis.rst |
| outline | 7 mm2, 1.25:1, 66% | 2,821.44 x 2,256.66 um planned, 6.37 mm2 | flow/settings.tcl |
| bench | every run passes | 11 of 12 runs pass; every soft symbol of every case equals the model | signoff/pending (SINGULAR raised for inactive codes) |
| sign-off | SIGNOFF PASS | not run beyond lock and design | |

## Status

Closed: specification, bit-exact reference model with its vectors and measurements, RTL of every
unit at full size, self-checking testbench, library derivation and cell-list audit, constraints
for both modes, synthesis, floorplan, power grid, scan swap and placement scripts.

Open: the solver raises SINGULAR for the zero pivots of inactive codes, which fails one bench run on
a register read, and a data half takes 32,170 cycles against 28,000. The synthesized design is about 3.5 times the planned cell count (373,827 cells) (solver 278,000,
estimator 52,000, builder 28,000 cells) and does not fit the core, so placement, the placed timing
and the floorplan checks stand as listed misses in signoff/pending.

## Test command

    bash .ci/run

It runs `make ci`: the model's self-test, a regeneration check of the committed vectors, sign-off's
lock, design and bench checks, library derivation, synthesis, the cell-list audit, placement with
its checks, the floorplan target check and sign-off's early checks. A failure whose key stands in
signoff/pending counts as a listed miss; the last line gives the passed and failed counts.

## Tools

The sign-off command `signoff` (version 1.6d) is required; only SIGNOFF PASS signs the design off.
The synthesis, place-and-route, simulation and equivalence tools, their versions and which step
each runs are given in tools/README.rst. Python 3 with NumPy runs the reference model.
