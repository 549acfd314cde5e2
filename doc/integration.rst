Polaris-JD integration notes
============================

Polaris-JD is delivered as one hard block, ``polaris_jd``, for IHP SG13G2. It has two functional
clock domains, a core domain that holds the whole signal path and a fabric domain that holds the
AHB-Lite front end, and a scan clock that replaces both in shift mode. The ports, registers and
their behaviour are given in the Polaris-JD interface specification. This document collects what a
chip team needs to place, connect and time the block.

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

Resets
------

rst_core_n resets the core domain. It may be asserted at any time and is released inside the block
through a two-flop synchroniser, so the core leaves reset two clk_core cycles after the port rises.
hresetn resets the fabric domain directly and must be released synchronously to clk_fabric, as
AHB-Lite requires. Each reset is also brought into the other domain through a two-flop synchroniser
and clears the bridge on both sides.

Each reset must be held low for at least 8 clk_fabric cycles (80 ns). This covers the synchroniser
in the other domain, the clearing of the bridge and the return of the bridge toggles. The two resets
may be asserted and released in any order.

In test mode (test_mode high) the synchronisers are bypassed and rst_core_n reaches the core
registers directly.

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
a load of 10 fF.

========================== ========== =========== ============ ==========
ports                      clock      input delay output delay mode
========================== ========== =========== ============ ==========
s_axis_*                   clk_core   3.0 ns      3.0 ns       functional
m_axis_*                   clk_core   3.1 ns      3.1 ns       functional
h* (AHB-Lite), irq         clk_fabric 5.0 ns      5.0 ns       functional
scan_in, scan_out, scan_en scan_clk   10 ns       10 ns        shift
========================== ========== =========== ============ ==========

rst_core_n is asynchronous and has no budget. test_mode is static. The outputs s_axis_tready,
m_axis_*, hreadyout, hrdata, hresp and irq come straight from registers.

Scan
----

The block is built for full scan with 12 chains. In shift mode test_mode and scan_en are held high
and every register is clocked by scan_clk. Clock gates are the kit's scan-enabled gate
sg13g2_slgcp_1 with their test enable on scan_en. Until the chains are stitched, scan_out is tied
low and scan_in is not connected.

Physical
--------

The block is one flat level with 14 SRAM macros. Signals are routed on Metal1 to Metal5, and nothing
of the block lies on TopMetal2, which stays free for the chip's own routing.

================= ======================================================================
item              value
================= ======================================================================
outline           3,304.80 um x 2,649.78 um (8.757 mm2), core inset 18.24 um and 15.12 um
supply pins       VDD and VSS, the block's TopMetal1 straps (4 um wide, 60 um pitch)
sample stream     west edge, within the corridor between the macro rows
soft symbols      east edge, within the corridor
clocks and scan   south edge, below the lane region, with the resets and test_mode
AHB-Lite, irq     south edge, below the east strip
================= ======================================================================

The chip grid connects to the TopMetal1 straps from TopMetal2 or above. The macros are supplied
through the block's own grid.

Macros
------

Every macro is an IHP SG13G2 single-port SRAM behind a wrapper with a registered read port. A_DLY is
tied high and the BIST inputs are tied inactive.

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
