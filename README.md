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

The routed layout of release 1.4, drawn with make readme-pictures from its route database (the
release run rebuilt the same DEF, byte for byte): twelve upright 512x64 banks in six columns, the
vector banks on the east edge, the logic in the corridor between the bank rows.

## Releases

Release 1.4 is commit 4d707c2, with the RTL frozen at e8257de. It is laid out from its RTL, which
holds release 1.3's saturation count (SAT_COUNT at 0x020, ID 0x4A440103) and two mends: conj
saturates wherever the datapath forms it, as the plan defines conj(z) = (I, sat16(-Q)), and the
RTL's assertions are off in test mode, where a legal scan shift had stopped a simulation. make
bench-conj and the testbench's shift run (make bench-shift) fail on the RTL before the mends. The
layout keeps release 1.2's outline, pin edges and layers, macro places and power grid, and buffers
nets longer than 400 um. Its release run was `make signoff SIGNOFF_ARGS=--record` in a fresh clone
beside the specification's locked files, with an empty build folder and an empty HOME
(runs/2026-12-27-release-1.4.rst). It ended SIGNOFF PASS with 29 checks passed, the lock check among
them, and none open. It is rebuilt by `git checkout 4d707c2 && make signoff`, and `make final views`
builds the views that are handed off.

Release 1.3's ECO, the patches, delta module and layout script in eco/ with the configurations
signoff/polaris_jd_eco*.toml, is no longer built or checked. It runs at commit e52ca95, where make
applies the patches to a copy of release 1.2's tree and places the delta in release 1.2's routed
database.

Release 1.3 is commit e52ca95. It adds the saturation count SAT_COUNT at 0x020 and changes ID to
0x4A440103, as a functional ECO on release 1.2's routed database (doc/plan.rst, Saturation count).
Release 1.2's sources are unchanged, so make rebuilds its database; the RTL, model, case and
testbench changes stand as patches in eco/, and make applies them to a copy under build/eco/src.
The netlist change is the hand-written module eco/jd_eco_delta.v, synthesized alone and spliced in
by eco/eco_layout.tcl: 242 cells added in the east strip, none of release 1.2's cells moved,
removed or resized, 516 nets routed again. Its sign-off configuration is
signoff/polaris_jd_eco.toml, with the same limits and a [frozen] table on release 1.2's DEF. Its
release run was `make signoff SIGNOFF_ARGS=--record` in a fresh clone with an empty build folder
and an empty HOME, which rebuilt release 1.2's database (its DEF equal, byte for byte, to that of
release 1.2's release run), the ECO and both sign-offs (runs/2026-12-26-release-1.3.rst). Release
1.2's sign-off ended SIGNOFF PASS with 28 checks passed, and release 1.3's SIGNOFF PASS with 29 checks passed, [frozen] among them. It is
rebuilt by `git checkout e52ca95 && make signoff`, which also builds its views (make eco-views
eco-final).

Release 1.2 is commit fd2358b, with the RTL frozen at 08e85c5 and the outline of 6.609 mm2 derived
from it. The estimator takes every split half in one pass, and the estimator, the pivot chain and
the row engine are built smaller when the lane array has one row of lanes, with every cycle at 8
lanes and up kept (runs/2026-12-26-lane-count-sizing.rst); the placed area by class and the scan
chain order are in runs/2026-12-26-placed-area.rst. Its release run was `make signoff
SIGNOFF_ARGS=--record` in a fresh clone with an empty build folder and an empty HOME
(runs/2026-12-26-release-1.2.rst). It ended SIGNOFF PASS with 28 checks passed and none open, and its figures stand in runs/signoff.csv. It is rebuilt by `git checkout fd2358b &&
make signoff`.

Release 1.1.1 is commit 0cfd8cb. Its RTL and layout are those of release 1.1 (commit 1239b7f, RTL
frozen at dbe8d19); what changed is the testbench (commit 0cafffc), whose IRQ_STATUS and
first-data-field expectations now come from the model's files of each case instead of constants
by case name (runs/2026-12-26-testbench-expectations.rst). Its release run was `make signoff
SIGNOFF_ARGS=--record` in a fresh clone with an empty build folder and an empty HOME
(runs/2026-12-26-release-1.1.1.rst). It ended SIGNOFF OPEN with 27 checks passed, open on the outline goal alone, which stands in
signoff/pending, so it is not signed off. It is rebuilt by `git checkout 0cfd8cb &&
make signoff`.

Release 1.1 is commit 1239b7f, with the RTL frozen at dbe8d19 and the outline derived after the area
recovery (runs/2026-12-25-area-recovery.rst). Its release run (runs/2026-12-25-release-1.1.rst)
ended SIGNOFF OPEN with 23 checks passed and the outline goal, bench, coverage, mutant and
gate-level checks open. It is rebuilt by `git checkout 1239b7f && make signoff`.

Release 1.0 is commit b178ce3, with the RTL frozen at e44ccc7. Its release run was `make signoff`
in a fresh clone with an empty build folder (runs/2026-12-25-release-1.0.rst). It ended SIGNOFF
OPEN, open on the outline goal alone. It is rebuilt by `git checkout b178ce3 && make signoff`.

| figure | specification | release 1.0 (release run at b178ce3) | release 1.1 (release run at 1239b7f) | release 1.1.1 (release run at 0cfd8cb) | release 1.2 (release run at fd2358b) | release 1.3, ECO on 1.2 (release run at e52ca95) | release 1.4 (release run at 4d707c2) |
|---|---|---|---|---|---|---|---|
| outline | 7 mm2, 1.25:1, 66% | 3,111.36 x 2,494.80 um, 7.762 mm2, 66.0% | 3,038.40 x 2,430.54 um, 7.385 mm2, 66.3% (make place) | the same layout as 1.1 | 2,870.88 x 2,302.02 um, 6.609 mm2, 66.4% (make place) | the same layout as 1.2 (frozen) | the same outline as 1.2, 66.6% (make place) |
| standard cells | about 105,000 | 176,362 synthesized | 165,425 synthesized | 165,425 synthesized | 134,593 synthesized | 134,593 synthesized, and 242 cells of the ECO (the patched RTL synthesizes to 134,574) | 134,455 synthesized |
| placed standard cells | 2.604 mm2 at 7 mm2 | 3.098 mm2 | 2.875 mm2 (make place) | 2.875 mm2 | 2.375 mm2 (make place) | 2.375 mm2 and the ECO's 3,422 um2 | 2.388 mm2 (make place) |
| placed area by class, mm2 (make placed-area) | | | | 2.463 synthesized, 0.306 scan swap, 0.070 buffering and sizing, 0.033 tie cells, 0.003 port buffers | 2.001 synthesized, 0.249 scan swap, 0.094 buffering and sizing, 0.029 tie cells, 0.003 port buffers | as 1.2, and the ECO's 242 cells | 2.000 synthesized, 0.249 scan swap, 0.107 buffering and sizing, 0.029 tie cells, 0.003 port buffers |
| lanes | 6 to 16 | 4 | 4 | 4 | 4 | 4 | 4 |
| data half, 12 lanes | 28,000 cycles | 26,142 | 26,350 (make throughput-12) | 26,350 | 26,350 | 26,350 (make eco-cycles-12) | 26,350 (make throughput-12) |
| carrier-timeslot, 12 lanes | 72,222 cycles | 70,695 workload, 72,424 clipped (miss) | 70,143 workload; cases clipped 70,932, split_all 71,556, split_wide 71,700, split_clamp 71,103 | as 1.1; case split_sidelobes 73,348 (miss) | 70,143 workload; cases clipped 70,932, split_all 71,556, split_wide 71,700, split_clamp 70,911, split_sidelobes 71,700, split_bound 71,748 | as 1.2 in all seven cases under 1.2's stimulus (make eco-cycles-12) | 70,143 workload; cases clipped 70,927, split_all 71,551, split_wide 71,695, split_clamp 70,914, split_sidelobes 71,695, split_bound 71,743 |
| carrier-timeslot, 4 lanes | | 148,447 | 147,803 | 147,803 | 157,595 (data half 62,878; case split_bound 161,420) | 157,595 (data half 62,878) | 157,595 (data half 62,878; case split_bound 161,423) |
| core clock, 130 MHz | slack >= 0 at 5% OCV | setup +0.447 ns, hold +0.068 ns | setup +0.398 ns, hold +0.077 ns | setup +0.398 ns, hold +0.077 ns | setup +0.428 ns, hold +0.029 ns | setup +0.339 ns, hold +0.029 ns | setup +0.015 ns, hold +0.109 ns |
| routing | no DRC or antenna violation | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 |
| DRC and LVS | the kit's decks, no waiver | 0 DRC, LVS clean | 0 DRC, LVS clean | 0 DRC, LVS clean | 0 DRC, LVS clean | 0 DRC, also with the kit's extra rules; LVS clean | 0 DRC, LVS clean |
| static IR drop | 3% a rail | 0.138% | 0.056% (VSS), 0.051% (VDD) | 0.056% (VSS), 0.051% (VDD) | 0.124% (VSS), 0.051% (VDD) | 0.124% (VSS), 0.051% (VDD) | 0.088% (VSS), 0.060% (VDD) |
| equivalence | routed netlist equal to the RTL | proven | proven | proven | proven | proven, against the patched RTL | proven |
| power | no target | 167.3 mW | 143.1 mW | 143.1 mW | 125.8 mW | 125.9 mW | 126.3 mW |
| bench | every run passes | 12 of 12 | 8 of 11 runs: three case runs end at the fixed first-data-field time at 4 lanes | 12 of 12 runs, cases chain_limits and split_sidelobes among them | 12 of 12 runs (17 items), case split_bound beside them in make bench-cases and throughput-12 | 12 of 12 runs (17 items), SAT_COUNT checked after every half of every case | 12 of 12 runs (17 items), the shift run among them |
| gate-level runs | every run passes | all | 16 of 22 items: the same three case runs on both netlists | 24 of 24 items | 24 of 24 items | 24 of 24 items | 24 of 24 items |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 97.48% / 95.73%; 26 of 30, 15 of 20 | not measured by sign-off (it needs every bench run to pass); 98.43% / 97.82%, 27 of 30, 15 of 20 in a scratch run with the time check off | 98.80% / 98.28%; 27 of 30, 15 of 20 | 98.84% / 98.07%; 26 of 30, 15 of 20 | 98.84% / 98.08%; 26 of 30, 15 of 20 | 98.86% / 98.11%; 26 of 30, 15 of 20 |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 passed, open on the outline | SIGNOFF OPEN, 23 passed, open on the outline, bench, gatesim, coverage and mutants, all in signoff/pending | SIGNOFF OPEN, 27 passed, open on the outline | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 29 passed |

The cycle figures come from the testbench (make throughput-12 at 12 lanes, the bench's workload run
at 4 lanes), the others from the release runs. Release 1.1's scratch coverage and mutant figures
are explained in runs/2026-12-25-recovery-mutant-survivors.rst.

## Status

Release 1.4 is signed off: its release run ended SIGNOFF PASS with 29 checks passed and none open,
and signoff/pending is empty (runs/2026-12-27-release-1.4.rst). The run with the release bars
(`signoff run --release`) on the release run's tree, with the lock compared and the figures checked
against the record, ended SIGNOFF PASS with 30 checks passed. Setup slack is +0.015 ns, on the path
from the pivot chain's group index into the feed's ready, whose long nets sign-off's maximum RC
reads slower than the flow's own extraction (+0.254 ns); hold slack is +0.109 ns.

The outline is 6.609 mm2 against 7 mm2. The 4-lane build keeps 8 accumulating lanes in the
estimator, a row engine that starts a row every eight cycles and a pivot chain without the next
group's rows, since one row of lanes needs no more; builds of 8 lanes and up keep the full units and
every cycle. Synthesis runs at high effort, and the scan chains run by clock net, which took the
hold buffers from 5,783 to 728. The placed cells take 2.388 mm2 against the 2.604 mm2 that the goal
leaves beside the banks (doc/plan.rst, Area budget).

LANES is 4, below the planned range of 6 to 16. The array is built in rows of four lanes, so 6 and 7
build the same four lanes, and trial synthesis at 8 lanes gives 188,968 cells, over the 150,000 at
which the requirements let the sizing parameter go below its range. At 4 lanes a carrier-timeslot
takes 157,595 cycles (161,423 at the longest estimation), so the block carries four
carrier-timeslots in 5 ms, not nine. At 12 lanes (make throughput-12) every case meets both budgets,
case split_bound, at the bound of the high parts of e and the longest estimation, by 479 cycles;
make lane-counts runs the workload at 8 and 16 lanes against the model and the plan's cycle table.

Open besides these: the cell count (134,455 against the requirement's estimate of about 105,000;
the specification's locked limit of 210,000 is twice that estimate); the bench time (66 s in
release 1.4's release run against 40 s); no case at the ports shows the difference that the
saturating conj makes, so the mend is checked at the rotation unit, a lane and the chain's
multipliers (make bench-conj) and at the row engines and the back substitution by no test of its
own; sign-off's two-state bench passes the shift run on the RTL before the assertion mend, which
only the four-state make bench-shift catches; and the weaknesses listed in the run records (the
post-path stall terms of the stream, which no legal refusal reaches; the estimation-time rule,
measured at the settings that the records list, at 8 and 16 estimator lanes; monitor measurements
behind the row engine's rate that the repository does not keep). The nine surviving mutants of the
sign-off draw, which no port shows or which only move the factorisation's cycles, are traced in
release 1.2's record.

## Test command

    bash .ci/run

It runs `make ci` (scripts/ci_checks.sh): the model's self-test, a regeneration check of the
committed vectors, the testbench's copy (make bench-src), sign-off's lock, design, bench and
coverage checks and its mutant check, the four-state reset check, the throughput check at 12 lanes
for the workload and for cases clipped, split_all, split_wide, split_clamp, split_sidelobes and
split_bound, the workload at 8 and 16 lanes against the model and the plan's cycle table (make
lane-counts), the case runs with gaps in the sample stream (make bench-cases), the conjugate at the
units that form it (make bench-conj), the scan shift with the RTL's assertions on (make
bench-shift), case chain_limits with gaps (make bench-chain-limits), the runs with refused bank
requests (make bench-stall), the four-state workload run, library derivation, synthesis, the
cell-list audit, placement with its checks in both modes, the floorplan target check, sign-off's
early checks on the synthesized netlist and the placed DEF, routing with its checks (router and
antenna violations of the layout as written, then setup, hold and constraint faults of the routed
layout in the functional and the shift mode at both corners, each mode a check of its own), the
GDS merge, the hand-off views and their read-back, the audit of the routed netlist, DEF and GDS,
the equivalence of the routed netlist with the RTL, and the scan shift of the routed netlist. A
failure whose key stands in signoff/pending counts as a listed miss; the last line gives the passed
and failed counts.

The testbench that these checks and sign-off run is the specification's testbench in tb/ with the
project's changes in tb/bench.patch (release 1.3's register map, with SAT_COUNT checked after every
half, and the shift run), which make bench-src applies to a copy in build/bench, the folder that
design.json names. tb/jd_conj_tb.sv is the unit testbench of make bench-conj.

`make signoff` rebuilds everything from a clean checkout, runs these checks and the clock reports,
and then the whole sign-off (`signoff run signoff/polaris_jd.toml`). `make final views` builds the
GDS and the hand-off views (LEF, Liberty at the slow and fast corner, netlist, SPEF, an SDC for each
mode), `make views-check` reads them back, `make throughput-12` runs the workload at 12 lanes
(WORKLOAD_CASE=clipped for case clipped) against the cycle budgets, `make lane-counts` runs it at
8 and 16 lanes against the model, `make readme-pictures` draws the layout pictures of this page,
`make breakdown` gives the synthesized area by unit, `make placed-area` the placed and routed area
by class, and `make bank-map` and
scripts/register_inventory.py give the bank word map and the register inventory.
`make bench-stall` runs the workload, two case runs and the stall run of case rewrite with bank
requests refused in a seeded pattern wherever an arbiter can refuse them (STALL_SEEDS, STALL_LANES).
It compares every soft symbol with the model, checks that every refused read is asked for again,
and counts the hold paths that the refusals reached. `make bench-chain-limits` runs case
chain_limits, whose singular pivots take the Cholesky chain's sums to their limits, with gaps in
the sample stream. `python3 model/gen_cases.py` writes the case folders under tests/cases, the
model's IRQ_STATUS and first-data-field times (model/timing.py) among them.

## Tools

The sign-off command `signoff` (version 1.6d) is required; only SIGNOFF PASS signs the design off.
The synthesis, place-and-route, simulation and equivalence tools, their versions and which step
each runs are given in tools/README.rst. OpenROAD reads the views back and draws the pictures,
ImageMagick scales them for this page, KLayout's Python module merges and reads the GDS, and
Python 3 with NumPy runs the reference model.
