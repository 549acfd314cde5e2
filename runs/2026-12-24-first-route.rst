First routed design and full sign-off runs
==========================================

The design at 4 lanes went through every layout stage (make final views): placement on the outline
derived from the placed area, scan stitch, clock trees, shift-mode hold repair, routing, GDS merge
and hand-off views, and then through `signoff run signoff/polaris_jd.toml` in full, twice.

Layout
------

=================================== ===================================================
figure                              value (make final views on the committed flow)
=================================== ===================================================
synthesized cells                   204,034 (197,089 without buffers and ties)
die, core                           3,300.48 x 2,642.22 um (8.72 mm2), core 8.53 mm2
placed cells, utilization           247,090 cells, 3.85 mm2, 67.5%
scan chains                         12, of 2,319 and 2,320 flops, the 85 fabric flops at
                                    the end of chain 11
clk_core tree (slow, extracted)     mean 2.57 ns, skew 0.28 ns, 27,753 registers
bank clock lead (slow)              mean 1.13 ns, 1.04 to 1.18 ns
router and antenna violations       0 and 0
setup, hold (router's timing)       -0.311 ns slow, +0.036 ns fast
=================================== ===================================================

The clock figures come from make clock-report on the first routed database of the day and the
rest from the committed flow's own reports. The scan shift check (make scan-shift) shifts a
pseudo-random pattern through all 12 chains of the routed netlist, and the cell-list audit finds
no off-list instance in the routed netlist or the GDS.

Sign-off
--------

The first full run (on the layout before the fixes below) failed rtl, structure, crossings, equiv,
power, ir and the final gate simulation because the written netlist could not be read back: the
scan-enable tree's buffers and their nets had the same names. It also failed parasitics on those
nets, the slew limit on 188 reset pins that one tie cell drove, two DRC rules on pin shapes that
no drawn metal covered (Pin.f_M2, Pin.f_M3), and the constrained check on the scan ports, which had
no port budget. Each was fixed at its cause: the nets are named apart, each load gets its own tie
cell, the GDS merge draws every pin, and the scan ports carry the stream budgets in func.

The second run, on the layout of the committed flow before the crossing entries were written::

    PASS  equiv        6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.23138 ns (at least 0),
            u_solver.u_chol.u_feed.pair[3]$_DFFE_PP0P_/Q to u_vector_bank0.u_macro/A_WEN;
            65 of 58351 endpoints miss, by 4.294 ns in all
    PASS  power        4 of 4 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      14 of 14 items passed
    FAIL  sdc          20 of 22 items passed
            fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 9 more: no
            [[timing.port]] gives input_ns
    FAIL  rtl          4 of 6 items passed
            fail registers: 1595 of 27830 registers' next states differ from the RTL:
            u_solver.u_chol.u_rows.flight_word[0][0], ... u_solver.u_back.chunk_arrive[0] and 1590 more

Also passed in that run: lock, design, size, bench, coverage, placement, antenna, grid, corners,
macros, exceptions, clocks and constrained.

Hold is met at every corner and mode. The setup misses are the Cholesky sequencer's requests into
the factor and vector banks, whose clock leads the registers' by about 1.1 ns, and a few paths of
the chain's update multiplier. The crossings and the unread AHB-Lite inputs were then listed with
their reasons, and `signoff run --only crossings,structure` passed crossings (8 of 8). The scan
ports then got a port budget of their own in the sign-off configuration, and `signoff run --only
sdc` on the same layout passed (22 of 22).

Not passed: mutants and rtl. The reading of the RTL that these two checks share hangs in the
workload run after the first matched filter, with no mutant on, and gives other next states for
1,595 registers, while the sign-off simulator on the RTL, the four-state simulator, the gate
simulation of both netlists and the equivalence of the routed and the synthesized netlist all pass.
The cause is not found.
