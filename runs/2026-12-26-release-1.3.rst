Release 1.3 run
===============

Release 1.3 adds the saturation count SAT_COUNT at 0x020 and changes ID to 0x4A440103, as a
functional ECO on the routed database of release 1.2 (plan, Release 1.3). Release 1.2's RTL,
testbench, constraints and flow scripts are unchanged, so make rebuilds its database, and its DEF
came out byte for byte equal to the one of release 1.2's release run. The RTL, model, case and
testbench changes stand as patches in eco/, applied to a copy under build/eco/src. Release 1.3 is
commit e52ca95. The release run is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
e52ca95 with an empty build folder and an empty HOME, from 12:47 to 16:45 UTC (3 hours 58 minutes). It runs
the landing checks, the clock reports of both layouts, release 1.2's sign-off and then release
1.3's (signoff/polaris_jd_eco.toml).

Netlist change
--------------

The change is written by hand as the module eco/jd_eco_delta.v over release 1.2's registers and
ports, synthesized alone (236 cells, 3,048 um2) and spliced in by eco/eco_layout.tcl.

=================================== ===== ========= ===============================================
group                               cells registers inputs, and the pins it drives
=================================== ===== ========= ===============================================
saturation flags of the I and Q     132   2         vector bank 1's read register, the output
parts (shift, round, range)                         stage's shift and returning[1]
count of the half and SAT_COUNT     72    20        the flags, send_done and send_last
read of control word 0              14    0         access and reg_addr of the bridge; drives the
                                                    data pins of ack_rdata[9:0] (a21o each)
0x020 taken as a control register   15    0         the AHB-Lite inputs, state, core_ready; drives
                                                    the data pins of state[2] and hresp
ID bits 1:0 in state LOCAL          3     0         state, local_status; drives the data pins of
                                                    hrdata[1:0]
input buffers for the fanout limit  6     0         read data bits whose nets would pass 8 loads
=================================== ===== ========= ===============================================

The registers take the names that the patched RTL's synthesis gives them (u_output_stage.clipped,
u_regs.sat_total, u_regs.sat_count), become the kit's scan flops, and are stitched into the chains
ahead of the nearest register on their clock leaf (all 22 in chain 7, now 1,450 flops). Each takes
the nearest leaf of the free core clock tree with room under the fanout limit of 8 (at most 76 um
from the leaf's driver), and the shallowest net of the core reset tree with room within 150 um
(17 to 22 buffers deep). The 14 data pins are cut from their old drivers, which now feed the
delta. With every start cell locked, the 242 cells are legalized in the east strip; 399 of the
190,687 fill cells lay under them and gave way to 177 new ones in the gaps, and the rest were put
back as they were. The 364 nets whose pins changed lost their wires and were routed again
incrementally: 0 router and 0 antenna violations by the router's check, and setup and hold as
before the ECO at the router's estimate (+0.376 ns slow, +0.058 ns fast). No repair was needed.

.. image:: pictures/eco_cells.png

The ECO's cells (highlighted) in the east strip of the routed layout, between the vector banks and
the AHB-Lite pins (make eco-picture on the DEF of this run's commit).

Frozen check
------------

::

   PASS  frozen       5 of 5 items passed, 742 s
   pass ports: 0 changes
   pass placement: 0 changes
   pass pins: 0 changes
   pass pin_order: 0 changes
   pass outline: 0 changes
   figures: cells_added 242, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 516
   goals: cells_added 242 (at most 260), cells_removed, cells_moved and cells_resized 0 (at most 0),
          nets_rerouted 516 (at most 600)

The 516 rerouted nets are the 364 whose pins changed and 152 neighbours whose wires the router moved
to make way.

Before and after
----------------

Release 1.2's figures are those of its own sign-off in this release run, equal to release 1.2's
release run; release 1.3's are those of the ECO's sign-off.

============================= ========================================= ==========================================
figure                        release 1.2                               release 1.3 (ECO)
============================= ========================================= ==========================================
cells in the routed netlist   156,074                                   156,316 (+242)
cell area, routed             2,459,844 um2                             2,463,266 um2 (+3,422)
registers                     17,136                                    17,158 (+22)
setup, func, slow             +0.428 ns, u_factor_bank0.u_macro/A_DOUT  +0.339 ns, u_bridge_core.reg_addr[1] to
                              [44] to u_factor_bank0.read_data[44]      ack_rdata[2] (through the new a21o)
hold, func, fast              +0.058 ns, scan_in[11] to                 +0.044 ns, u_regs.sat_count[3] to
                              u_estimator.g_window_sum[2].sum_im[23]    u_bridge_core.ack_rdata[3]
recovery, func, slow          +0.996 ns, core reset to                  +0.551 ns, the same path
                              u_solver.u_stream.write_data[3]
setup, shift, slow            +3.736 ns                                 +3.153 ns
hold, shift, fast             +0.029 ns, scan_in[11] to                 +0.029 ns, the same path
                              u_estimator.g_window_sum[2].sum_im[23]
clock slew, worst             61.3 ps                                   115.5 ps, u_regs.sat_total[9]/CLK
routing faults, antennas      0, 0                                      0, 0
DRC, LVS                      0 markers, clean                          0 markers, clean; 0 markers with the
                                                                        kit's extra rules (862 rules)
static IR drop                0.051% VDD, 0.124% VSS                    0.051% VDD, 0.124% VSS
power, workload               125.78 mW                                 125.85 mW
bench, gate-level runs        17 of 17, 24 of 24                        17 of 17, 24 of 24
coverage                      98.84% lines, 98.07% branches             98.84% lines, 98.08% branches
mutants                       26 of 30, 15 of 20                        26 of 30, 15 of 20 (the same survivors)
============================= ========================================= ==========================================

Three figures moved by more than the ECO's own paths suggest. The new registers hang on clock
leaves up to 76 um from the leaves' drivers, because every leaf beside them was full at the fanout
limit, which took the worst clock slew from 61 to 116 ps (limit 150 ps). Their reset pins add load
to the core reset tree, which took the worst recovery slack from 0.996 to 0.551 ns on an old path.
The worst setup path is now the register read, whose data pin gained the a21o gate (0.339 ns). All
three pass; a leaf buffer of their own beside the new registers would take the clock slew back.

Landing checks
--------------

::

   listed misses: none
   failed: none
   39 passed, 0 failed

The landing checks took 30.2 minutes. The ECO's checks (the patched copy's model, throughput,
lane-count and reset checks, the ECO stage to detailed routing, its views, audit, equivalence and
scan shift, and sign-off's lock, design and bench on the ECO's configuration) took 7.2 minutes
of them. The mutant check (9 minutes) and the two early sign-off runs (3 minutes) left CI for
them; both run in make signoff's whole sign-off. make eco-cycles-12 joined the landing checks
after this run. The landing checks of commit 545eb67 (this record), run by .ci/run in a fresh clone
with an empty HOME beside no other run, passed 40 of 40 in 24.2 minutes.

Sign-off
--------

Release 1.2's sign-off (signoff/polaris_jd.toml) ended ``SIGNOFF PASS polaris_jd: 28 passed;
not applicable: lock, frozen, rebuilt, levels, faults, record``, with the figures of release 1.2's
release run (setup +0.428 ns, hold +0.029 ns, 125.78 mW). Release 1.3's:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  placement    3 of 3 items passed, 60 s
   PASS  structure    7 of 7 items passed, 110 s
   PASS  antenna      1 of 1 items passed, 161 s
   PASS  grid         7 of 7 items passed, 213 s
   PASS  crossings    8 of 8 items passed, 293 s
   PASS  bench        17 of 17 items passed, 482 s
   PASS  parasitics   3 of 3 items passed, 590 s
   PASS  electrical   19 of 19 items passed, 591 s
   PASS  corners      12 of 12 items passed, 594 s
   PASS  slack        42 of 42 items passed, 596 s
   PASS  frozen       5 of 5 items passed, 742 s
   PASS  macros       11 of 11 items passed, 821 s
   PASS  coverage     3 of 3 items passed, 977 s
   PASS  exceptions   3 of 3 items passed, 1314 s
   PASS  constrained  19 of 19 items passed, 1315 s
   PASS  clocks       13 of 13 items passed, 1315 s
   PASS  sdc          22 of 22 items passed, 1315 s
   PASS  equiv        6 of 6 items passed, 1575 s
   PASS  lvs          11 of 11 items passed, 1671 s
   PASS  drc          3 of 3 items passed, 2338 s
   PASS  power        4 of 4 items passed, 2522 s
   PASS  ir           2 of 2 items passed, 3005 s
   PASS  routing      6 of 6 items passed, 4099 s
   PASS  gatesim      24 of 24 items passed, 4877 s
   PASS  mutants      2 of 2 items passed, 5263 s
   PASS  rtl          7 of 7 items passed, 5960 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS polaris_jd-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

equiv proves all 17,158 registers, 105 outputs and 3,716 macro inputs of the ECO's netlist equal to
the patched RTL's synthesis. rtl proves 16,156 of 17,165 registers' next states against the patched
RTL and rests 1,009 of 55,298 compare points on 64 random runs of 20,000 cycles, as for release
1.2 (1,007 of 55,232). The mutant draw takes no mutant from the new logic, and its nine survivors
are release 1.2's, traced in runs/2026-12-26-release-1.2.rst. The fresh clone has no lock folder
beside it; in the work tree ``signoff run signoff/polaris_jd_eco.toml --only lock,design,frozen``
compared the 109 locked files (LOCK PASS).

The kit's extra DRC rules, which sign-off leaves out at a design of this size, were run once on the
ECO's GDS of the same commit in the work tree (make eco-extra-drc, its own output folder): 862
rules, 0 markers, 75 minutes. Density was not checked.

Checks on the patched copy
--------------------------

The landing checks of the release run ran these on the patched copy (make eco-check-TARGET runs
the copy's own target). Besides them, in the work tree at the same commit:

=================================== =================================================================
check                               result
=================================== =================================================================
model (make eco-model)              self-test passes; gen_cases --check regenerates all 21 cases
                                    with every locked case file unchanged and the new sat.memh
                                    files equal
testbench, 12 runs                  17 of 17 items in sign-off (Verilator), 80 s together; the
                                    workload at 4 lanes takes 62,878 and 157,595 cycles as in
                                    release 1.2
make eco-check-throughput-12        workload 26,350 and 70,143 cycles at 12 lanes, as release 1.2
make eco-check-lane-counts          8 lanes 32,900 and 84,991, 16 lanes 25,030 and 67,575 cycles,
                                    the plan's table
make eco-cycles-12                  the patched RTL under release 1.2's testbench (ID and first
                                    unmapped address changed only) gives release 1.2's figures in
                                    all seven 12-lane cases (workload, clipped, split_all,
                                    split_wide, split_clamp, split_sidelobes, split_bound)
make eco-check-xcheck               XCHECK PASS (four-state reset check)
make eco-scan-shift                 SCAN PASS on every chain of the ECO's routed netlist, chain 7
                                    with 1,450 flops
make eco-equiv                      EQUIV PASS: the patched RTL's synthesis against the patched
                                    RTL, then the ECO's routed netlist against that synthesis with
                                    registers paired by behaviour
make eco-views-check                abstract, both netlist modes, GDS and corners read back (PASS)
=================================== =================================================================

With the patched testbench the split cases at 12 lanes take up to 5 cycles fewer or 3 more than in
release 1.2 (clipped 70,927, split_all 71,551, split_wide 71,695, split_clamp 70,914,
split_sidelobes 71,695, split_bound 71,743). Its SAT_COUNT reads move the testbench's other bus
accesses in time and draw from the bus driver's random gaps, so the stimulus that follows them
differs. make eco-cycles-12 shows that the design's cycles are unchanged under release 1.2's
stimulus.

Each new check was seen to fail on a bad input in a scratch copy: a wrong count in sat.memh
(``SAT_COUNT read 6 after half 1, the model gives 7``), the old ID, a dropped Q flag, a held beat
counted twice (cases fullscale and solution_gain), a write to SAT_COUNT that takes effect, a mapped
0x028, a wrong expected figure in make eco-cycles-12, and a routed netlist with one of the delta's
a21o gates on the wrong count bit, which make eco-equiv fails without an answer (exit 2).

What failed or went unchecked
-----------------------------

- The first ECO run connected the new registers' reset pins to the nearest reset nets of the
  register block, some of which are tie cells of registers without reset. Sign-off's equivalence
  check failed on 21 registers' resets and next states; the script now traces the core reset tree
  from a register on it.
- The nearest reset net then ended a chain of 25 buffers, with 0.25 ns of recovery slack by the
  router's estimate. The script takes the shallowest net with room within 150 um (0.74 ns by the
  same estimate).
- The project's own equivalence check pairs registers by name and ended without an answer, since
  the patched RTL's synthesis keeps the redundant register scale_next_im[4] of the row engine that
  release 1.2's synthesis removed. The ECO's check pairs registers by behaviour; on a bad netlist it
  fails without a trace, so sign-off's equivalence check is the one that names differing registers.
- The worst clock slew rose to 115.5 ps, the recovery slack fell to 0.551 ns and the setup slack to
  0.339 ns (before and after, above). All pass.
- The held-beat fault in the new count is caught by the runs of cases fullscale and solution_gain
  only, where almost every part clips. The testbench's hold of the next half's last beat until the
  SAT_COUNT read is done never acted in any run. No mutant of the sign-off draw lies in the new
  logic.
- ``signoff run --release`` was not run on either configuration of this commit.
- Not checked, as for release 1.2: density, the inside of the SRAMs, no run toggles scan_clk, and
  the bench takes 80 s against 40 s.
