Polaris-JD integration notes
============================

Polaris-JD is delivered as one hard block, ``polaris_jd``, for IHP SG13G2. It has two functional
clock domains, a core domain that holds the whole signal path and a fabric domain that holds the
AHB-Lite front end, and a scan clock that replaces both in shift mode. The ports, registers and
their behaviour are given in the Polaris-JD interface specification. This document collects what a
chip team needs to place, connect and time the block. Figures name the run that measured them,
and the release run is that of release 1.4 (make signoff at commit 4d707c2,
runs/2026-12-27-release-1.4.rst).

Views
-----

The views handed off are those of release 1.4. ``make final views`` builds them under build/final
and build/views, and ``make views-check`` reads each one back with the tool that would consume it.

================================ ==================================================================
view                             contents
================================ ==================================================================
build/final/polaris_jd.gds       the block with the SRAM layouts merged, one top cell
build/views/polaris_jd.lef       abstract: signal pins on Metal2 and Metal3 at the die edge,
                                 obstructions on Metal1 to Metal5 and TopMetal1, VDD and VSS pins
                                 on the TopMetal1 straps, nothing on TopMetal2
build/views/polaris_jd_slow.lib  timing view at the slow corner (1.08 V, 125 C)
build/views/polaris_jd_fast.lib  timing view at the fast corner (1.32 V, -40 C)
build/views/polaris_jd.v         routed netlist without fill cells
build/views/polaris_jd.spef      parasitics of the routed netlist, nominal RC rules
build/views/polaris_jd_func.sdc  constraints of the functional mode
build/views/polaris_jd_shift.sdc constraints of the scan shift mode
================================ ==================================================================

Each timing view is written in a session that has only its own corner loaded, because with both
corners loaded the fast view takes the slow corner's clock-to-output delays. The views' constraints
leave out the driving cell of the ports, which the chip provides. The two SDC files hold every value
written out and source no other file, and the 5% on-chip variation is appended to each.

The read-back (make views-check) reads the LEF with the kit's technology and cell LEFs and checks
pin layers, pins at the edge, obstruction layers and the supply layer. It reads both Liberty files
and checks that each has the block's cell with every signal pin of the LEF. It compares the two
Liberty files arc by arc and requires every clock-to-output delay and clock tree path to be
shorter in the fast view (476 arcs, fast at 0.42 to 0.46 of slow in the release run). It links the netlist
with the derived cell library and the SRAM Liberty, reads the SPEF and each mode's SDC, and times
the block at the slow corner. It reads the GDS with KLayout and checks the top cell, the SRAM
layouts and TopMetal2. It does not place the abstract in a chip, time the Liberty views against a
chip netlist, or compare the GDS with the LEF beyond the outline. Its slack uses the views' nominal
parasitics and is not the sign-off figure.

Outline and pins
----------------

The block is a rectangle of 2,870.88 x 2,302.02 um (6.609 mm2), with its core inset 18.24 um
in x and 15.12 um in y. The sample stream enters on the west edge and the soft symbols leave on the
east edge, both within the corridor between the bank rows. Clocks, resets and scan sit on the south
edge under the lane region, and AHB-Lite and irq under the east strip. scripts/pin_map.py lists the
pins by edge from the routed DEF (positions along the edge from the die's lower left corner):

===== ============= ==== ====== ========= =======
edge  port          pins layer  from (um) to (um)
===== ============= ==== ====== ========= =======
west  s_axis_tuser     4 Metal3    820.26  822.78
west  s_axis_tvalid    1 Metal3    863.10  863.10
west  s_axis_tready    1 Metal3    863.94  863.94
west  s_axis_tdata   128 Metal3    867.30 1099.14
west  s_axis_tlast     1 Metal3    874.86  874.86
south scan_in         12 Metal2    832.80 1791.84
south scan_out        12 Metal2   1419.36 1441.44
south scan_en          1 Metal2   1739.04 1739.04
south rst_core_n       1 Metal2   1779.36 1779.36
south test_mode        1 Metal2   1792.80 1792.80
south clk_core         1 Metal2   1795.68 1795.68
south scan_clk         1 Metal2   1796.64 1796.64
south clk_fabric       1 Metal2   1797.60 1797.60
south hburst           3 Metal2   2561.76 2563.68
south hprot            4 Metal2   2564.64 2831.52
south hwdata          32 Metal2   2567.52 2624.16
south hsel             1 Metal2   2599.20 2599.20
south haddr           12 Metal2   2600.16 2619.36
south hsize            3 Metal2   2605.92 2612.64
south hwrite           1 Metal2   2608.80 2608.80
south hready           1 Metal2   2609.76 2609.76
south htrans           2 Metal2   2610.72 2832.48
south hresp            1 Metal2   2611.68 2611.68
south hrdata          32 Metal2   2620.32 2666.40
south hreadyout        1 Metal2   2622.24 2622.24
south hresetn          1 Metal2   2628.96 2628.96
south irq              1 Metal2   2657.76 2657.76
east  m_axis_tlast     1 Metal3    820.26  820.26
east  m_axis_tuser     3 Metal3    821.10  822.78
east  m_axis_tready    1 Metal3    823.62  823.62
east  m_axis_tvalid    1 Metal3    824.46  824.46
east  m_axis_tdata    64 Metal3    825.30 1001.70
===== ============= ==== ====== ========= =======

Clocks
------

============== ========= ====================================================================
clock          frequency use
============== ========= ====================================================================
clk_core       130 MHz   sample and soft-symbol streams, all processing, registers, bridge core
                         half
clk_fabric     100 MHz   AHB-Lite slave, bridge fabric half, irq
scan_clk       25 MHz    every register in shift mode
============== ========= ====================================================================

clk_core and clk_fabric are asynchronous to each other, and no phase relation is assumed. Each clock
enters through a multiplexer at its root (a kit mux2 cell) that selects scan_clk while test_mode is
high, so the clock trees start behind these cells. Both functional clocks must run while a reset is
held, because the reset synchronisers and the bridge between the domains are cleared by clock edges.

The 14 bank clock pins are driven from an upper level of the clk_core tree, so that the banks' clock
arrives ahead of the registers' clock, by 1.169 to 1.255 ns at the slow corner and 0.505 to 0.535 ns
at the fast corner (make clock-report in the release run). The mean insertion delay of clk_core at
the registers is 2.625 ns at the slow corner and 1.163 ns at the fast corner, with a skew of 0.193
and 0.090 ns, and the port budgets count from that mean arrival, so the chip's clock
tree must deliver clk_core to the block pin with the latency that the chip's own timing assumes.

Resets
------

rst_core_n resets the core domain. It may be asserted at any time and is released inside the block
through a two-flop synchroniser, so the core leaves reset two clk_core cycles after the port rises.
hresetn resets the fabric domain directly and must be released synchronously to clk_fabric, as
AHB-Lite requires. Each reset is also brought into the other domain through a two-flop synchroniser
and clears the bridge on both sides.

Each reset must be held low for at least 8 clk_fabric cycles (80 ns). This covers the synchroniser
in the other domain, the clearing of the bridge and the return of the bridge toggles. The two resets
may be asserted and released in any order. In test mode (test_mode high) the synchronisers are
bypassed and rst_core_n reaches the core registers directly.

Clock-domain crossings
----------------------

Every signal that crosses between clk_core and clk_fabric passes a two-flop synchroniser or is a
held word that is read only after the toggle that announces it has been synchronised.

============================================ ============ =====================================
register                                     scheme       crosses
============================================ ============ =====================================
u_clock_reset.u_core_reset_sync              reset        rst_core_n into clk_core
u_clock_reset.u_fabric_ready_sync            synchroniser hresetn into clk_core
u_clock_reset.u_core_ready_sync              synchroniser core reset into clk_fabric
u_bridge_core.u_req_sync                     synchroniser request toggle into clk_core
u_ahb_slave.u_ack_sync                       synchroniser acknowledge toggle into clk_fabric
u_ahb_slave.u_irq_sync                       synchroniser interrupt level into clk_fabric
u_bridge_core.reg_addr, reg_write, reg_wdata qualified    request words, taken after u_req_sync
                                                          has seen the toggle
u_ahb_slave.hrdata, hresp                    qualified    read data and response, taken after
                                                          u_ack_sync has seen the toggle
============================================ ============ =====================================

The constraints bound the delay of every crossing path to one clk_core period and drop the hold
check between the two clocks.

Port timing
-----------

The budgets are external delays at the block pins, counted from the mean arrival of the clock at
the block's registers. Every input is assumed to be driven by a sg13g2_buf_4 and every output to see
a load of 10 fF. The outputs s_axis_tready, m_axis_*, hreadyout, hrdata, hresp and irq come straight
from registers, through one port buffer each.
rst_core_n is asynchronous and has no budget. test_mode is static. scan_en is static in each mode
(0 in functional operation, 1 in shift) and has no budget, so no path from it is timed. It must
settle before the first capture edge after a shift and before the first shift edge after a capture.

================== ========== =========== ============ ==========
ports              clock      input delay output delay mode
================== ========== =========== ============ ==========
s_axis_*           clk_core   3.0 ns      3.0 ns       functional
m_axis_*           clk_core   3.1 ns      3.1 ns       functional
h* (AHB-Lite), irq clk_fabric 5.0 ns      5.0 ns       functional
scan_in, scan_out  scan_clk   10 ns       10 ns        shift
================== ========== =========== ============ ==========

The slack left inside the block at each interface, as the release run measured it with extracted
parasitics and 5% on-chip variation (scripts/port_slack.py on its slack tables; setup at the slow
corner, hold at the fast corner):

============================= ========== ========= =========== ==========
interface                     func setup func hold shift setup shift hold
============================= ========== ========= =========== ==========
s_axis_* inputs                    0.812     0.168      26.005      0.131
s_axis_tready                      2.655     0.494      27.962      0.494
m_axis_tready                      1.236     0.276      26.529      0.238
m_axis_* outputs                   3.391     0.279      28.798      0.280
AHB-Lite inputs                    2.328     0.114      27.046      0.169
hrdata, hreadyout, hresp, irq      2.718     0.497      27.888      0.409
scan_in                            1.556     0.228      26.750      0.191
scan_out                           0.981     0.323      26.288      0.323
============================= ========== ========= =========== ==========

All figures are in ns, setup at the slow corner and hold at the fast corner.

Power
-----

The block has one supply, VDD at 1.2 V nominal, and its ground VSS. The grid has Metal1 rails and
TopMetal1 straps 4 um wide that alternate VDD and VSS every 30 um, 60 um apart for each net, and
run the full height of the core. These straps are the block's supply pins. Metal5 straps lie on the
banks' supply bars and join them to the TopMetal1 straps. The chip grid connects to the TopMetal1
straps from TopMetal2 or above. Nothing of the block lies on TopMetal2, which stays free for the
chip's power.

Static IR drop within the block, at the workload's average power (126.3 mW at the typical corner),
is 0.060% on VDD (0.72 mV) and 0.088% on VSS (1.05 mV) in the release run, against a limit of 3%
for each rail. The
sign-off command feeds the grid at its TopMetal1 straps, so the drop in the chip grid above the
block comes on top of this figure.

Scan and test
-------------

The block is built for full scan with 12 chains (scan_in[11:0] to scan_out[11:0]) of at most 2,500
flops each, 1,430 in eleven chains and 1,429 in the last. Each chain takes the flops of one clock
gate, or of the clock root, as a run before the next, so that a link crosses between gated branches
only at the end of a run. In shift mode test_mode and scan_en are held high and every register is
clocked by scan_clk through the root multiplexers. Clock gates are the kit's scan-enabled gate
sg13g2_slgcp_1 with their test enable on scan_en. No chain ends on a synchroniser's first stage.
make scan-shift shifts a pseudo-random pattern through every chain of the routed netlist and
compares it at the outputs.

Macros
------

Every macro is an IHP SG13G2 single-port SRAM behind a wrapper with a registered read port. A_DLY is
tied high, as the datasheet asks. The BIST port is unused and tied inactive: A_BIST_EN, A_BIST_MEN,
A_BIST_WEN, A_BIST_REN and A_BIST_CLK low, A_BIST_ADDR, A_BIST_DIN and A_BIST_BM zero. The banks
cannot be tested through BIST from outside the block.

============================== ================================== ===========================
instance                       macro                              use
============================== ================================== ===========================
u_sample_bank0/u_macro to      RM_IHPSG13_1P_512x64_c2_bm_bist    samples, channel estimate
u_sample_bank3/u_macro
u_response_bank0/u_macro to    RM_IHPSG13_1P_512x64_c2_bm_bist    rotated responses
u_response_bank3/u_macro
u_factor_bank0/u_macro to      RM_IHPSG13_1P_512x64_c2_bm_bist    reference Gram, factor, pivots
u_factor_bank3/u_macro
u_vector_bank0/u_macro,        RM_IHPSG13_1P_256x32_c2_bm_bist    matched filter and z, solution
u_vector_bank1/u_macro
============================== ================================== ===========================

The SRAM timing views come from the kit and are taken as they are. Figures that rest on them are as
good as those views.

Register map
------------

Releases 1.3 and 1.4 differ from release 1.2 in the register map. SAT_COUNT at 0x020 counts the
clipped soft-symbol parts of the last data half, and ID reads 0x4A440103 where release 1.2 reads
0x4A440100, so that software can tell them apart (interface specification, Registers and
Saturation count). In release 1.2, 0x020 is unmapped and an access ends with ERROR. Releases 1.2
and 1.3 also differ from the specification, and from release 1.4, in soft symbols that depend on a
conjugated value with an imaginary part of -32768, which only gram_shift values below the plan's
shift rule produce. Release 1.4 keeps the outline, the pins' edges and layers, the macro places and
the power grid of release 1.2; its cells are placed anew, and the pins along each edge follow them.

What sign-off leaves open
-------------------------

The release run (make signoff at commit 4d707c2) ended SIGNOFF PASS with no check open, so the
block is signed off against its specification; every bench run passes on the RTL and on both
netlists, and the coverage and mutant checks pass. What follows is what that sign-off rests on or
leaves to the chip.

The setup slack inside the block is 15 ps at the slow corner, on the path from the pivot chain's
group index (u_solver.u_chol.u_chain.done_group_index) into the feed's ready register, and the hold
slack 109 ps at the fast corner in both modes. Neither path touches a port, so the port budgets
above are not affected.

The block is built with 4 lanes, below the planned range of 6 to 16. A carrier-timeslot of the
workload then takes 157,595 cycles, and 161,423 at the longest estimation (release run, bench, and
case split_bound at 4 lanes), so the block as built carries four carrier-timeslots in 5 ms, not
nine. The throughput budgets are met at 12 lanes (make throughput-12) in every case of the
testbench, a lane count that does not fit the outline.

Figures that rest on models the block does not own:

* the SRAMs are black boxes to DRC and LVS, and their timing comes from the kit's Liberty views;
* the parasitics use the kit's nominal RC rules, scaled by 1.12 and 0.88 for the slow and fast
  corners;
* the IR drop assumes ideal supplies at the TopMetal1 straps, so the drop of the chip grid above
  the block comes on top;
* power uses activity from a simulation without cell delays, so glitch power is left out.

Not checked by the block: the placement of the abstract in a chip, the chip-level timing of the
Liberty views, and BIST of the SRAMs, whose ports are tied off.
