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

The routed layout of the present main (release 1.1's RTL and outline), drawn with make
readme-pictures from a route database byte for byte equal to that of the whole sign-off run below:
twelve upright 512x64 banks in six columns, the vector banks on the east edge, the logic in the
corridor between the bank rows.

## Releases

Release 1.0 is commit b178ce3, with the RTL frozen at e44ccc7. Its release run was `make signoff`
in a fresh clone with an empty build folder (runs/2026-12-25-release-1.0.rst). It ended SIGNOFF
OPEN, open on the outline goal alone, so it is not signed off. It is rebuilt by
`git checkout b178ce3 && make signoff`.

Release 1.1 is the area recovery (runs/2026-12-25-area-recovery.rst). Its RTL is frozen at d7c635c
and its outline is derived again. Its release run has not been made. The figures below come from
`make signoff SIGNOFF_ARGS=--record` in a fresh clone of 7e9e52f with an empty build folder (the
whole sign-off on the layout of the present main, SIGNOFF OPEN) or from the run that the last column
names.

| figure | specification | release 1.0 (release run at b178ce3) | release 1.1 so far | run for 1.1 |
|---|---|---|---|---|
| outline | 7 mm2, 1.25:1, 66% | 3,111.36 x 2,494.80 um, 7.762 mm2, 66.0% | 3,038.40 x 2,430.54 um, 7.385 mm2, 66.2% | make place, scripts/derive_outline.py |
| standard cells | about 105,000 | 176,362 synthesized | 164,591 synthesized | make synth at d7c635c |
| placed standard cells | 2.604 mm2 at 7 mm2 | 3.098 mm2 | 2.868 mm2 | make place |
| lanes | 6 to 16 | 4 | 4 | |
| data half, 12 lanes | 28,000 cycles | 26,142 | 26,350 | make throughput-12 |
| carrier-timeslot, 12 lanes | 72,222 cycles | 70,695 workload, 72,424 clipped (miss) | 70,143 workload, 71,588 clipped, 73,060 split_all (miss) | make throughput-12 WORKLOAD_CASE=... |
| carrier-timeslot, 4 lanes | | 148,447 | 147,803 | bench, workload run |
| core clock, 130 MHz | slack >= 0 at 5% OCV | setup +0.447 ns, hold +0.068 ns | setup +0.475 ns, hold +0.038 ns | sign-off (slack) |
| routing | no DRC or antenna violation | 0 and 0 | 0 and 0 | sign-off (routing, antenna) |
| DRC and LVS | the kit's decks, no waiver | 0 DRC, LVS clean | 0 DRC, LVS clean | sign-off (drc, lvs) |
| static IR drop | 3% a rail | 0.138% | 0.058% | sign-off (ir) |
| equivalence | routed netlist equal to the RTL | proven | proven | sign-off (equiv, rtl) |
| power | no target | 167.3 mW | 143.9 mW | sign-off (power) |
| bench | every run passes | 12 of 12 | 9 of 12: three case runs end at the fixed first-data-field time at 4 lanes | signoff --only bench |
| gate-level runs | every run passes | all | 10 of 16: the same three case runs end at the time check | sign-off (gatesim) |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 97.48% / 95.73%; 26 of 30, 15 of 20 | not measured: the checks need every bench run to pass | sign-off (coverage, mutants) |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 passed, open on the outline | SIGNOFF OPEN, 23 passed, open on the outline, bench, gatesim, coverage and mutants, all listed in signoff/pending | sign-off |

Release 1.0's other figures are in its run record.

## Status

The design is not signed off. The area recovery moved storage out of registers and removed hold
multiplexers and copies, unit by unit, with every soft symbol and register read kept bit for bit,
and the outline went from 7.762 to 7.385 mm2. It still misses 7 mm2 after four attempts: the placed
cells take 2.868 mm2 against the 2.604 mm2 that the goal leaves beside the banks, and the rest sits
in the estimator's 16 lanes, which the cycle budget sizes, and in the registers of the Cholesky
chain and the row engine, which lie on the critical loops of the factorisation (doc/plan.rst, Area
budget). The outline goal and the floorplan target check stand in signoff/pending with that figure.

LANES is 4, below the planned range of 6 to 16. The array is built in rows of four lanes, so 6 and 7
build the same four lanes, and 8 lanes need about 3.69 mm2 of placed cells. The requirements let
the sizing parameter go below its range when synthesis gives more than about 150,000 cells, and the
design has 164,591. At 4 lanes a carrier-timeslot takes 147,803 cycles, so the block carries four
carrier-timeslots in 5 ms, not nine. At 12 lanes (make throughput-12) the workload and case clipped
meet their budgets, but case split_all, with samples far past full scale on every antenna, takes
73,060 cycles against 72,222, a listed miss.

The estimator of the recovery is shorter, and its estimation time is no longer the fixed figure of
release 1.0 that the locked testbench checks at 4 lanes. Three case runs therefore end at that
check, and sign-off's coverage and mutant checks, which need every bench run to pass, end in an
error. All of these stand in signoff/pending. make bench-cases runs the same cases with gaps in the
sample stream, which turns that time check off, and compares every case with the model.

Open besides these: the release run of 1.1; the cell count
(164,591 against the requirement's estimate of about 105,000; the specification's locked limit of
210,000, under which the size check allows 315,000, is twice that estimate); the bench time (33 to
50 s against 40 s, as in release 1.0); the weaknesses listed in the area recovery record (the
stream's hold path unexercised by the bench). The wrong soft symbols at LANES = 16 that a probe
found there are mended (run record Lane counts), and `make lane-counts` runs the workload at 8 and
16 lanes against the model.

## Test command

    bash .ci/run

It runs `make ci` (scripts/ci_checks.sh): the model's self-test, a regeneration check of the
committed vectors, sign-off's lock, design, bench, coverage and mutant checks, the four-state reset
check, the throughput check at 12 lanes for the workload and for cases clipped and split_all, the
workload at 8 and 16 lanes (make lane-counts), the case runs with gaps in the sample stream (make
bench-cases), the four-state workload run, library derivation, synthesis, the cell-list audit,
placement with its checks, the floorplan target check, sign-off's early checks, routing with its
check, the GDS merge, the hand-off views and their read-back, the audit of the routed netlist, DEF
and GDS, the equivalence of the routed netlist with the RTL, and the scan shift. A failure whose key
stands in signoff/pending counts as a listed miss; the last line gives the passed and failed counts.

`make signoff` rebuilds everything from a clean checkout, runs these checks and the clock report,
and then the whole sign-off (`signoff run signoff/polaris_jd.toml`). `make final views` builds the
GDS and the hand-off views (LEF, Liberty at the slow and fast corner, netlist, SPEF, an SDC for each
mode), `make views-check` reads them back, `make throughput-12` runs the workload at 12 lanes
(WORKLOAD_CASE=clipped for case clipped) against the cycle budgets, `make lane-counts` runs it at
8 and 16 lanes against the model, `make readme-pictures` draws the layout pictures of this page,
`make breakdown` gives the synthesized area by unit, and `make bank-map` and
scripts/register_inventory.py give the bank word map and the register inventory.
`make bench-stall` runs the workload, two case runs and the stall run of case rewrite with bank
requests refused in a seeded pattern wherever an arbiter can refuse them (STALL_SEEDS, STALL_LANES).
It compares every soft symbol with the model, checks that every refused read is asked for again,
and counts the hold paths that the refusals reached. `make bench-chain-limits` runs case
chain_limits, whose singular pivots take the Cholesky chain's sums to their limits.

## Tools

The sign-off command `signoff` (version 1.6d) is required; only SIGNOFF PASS signs the design off.
The synthesis, place-and-route, simulation and equivalence tools, their versions and which step
each runs are given in tools/README.rst. OpenROAD reads the views back and draws the pictures,
ImageMagick scales them for this page, KLayout's Python module merges and reads the GDS, and
Python 3 with NumPy runs the reference model.
