Setup repair that rebuilds logic
================================

The first routed layout missed setup by 0.311 ns at the slow corner (the router's timing) and by
0.231 ns at sign-off, and the placement stage ended at -0.745 ns. The placement log showed the
cause. Setup repair there sized 5,881 cells and reached an estimated -0.132 ns, buffering then made
it worse, and the whole repair was taken back::

    [INFO RSZ-9930] The repair is taken back (WNS -0.843, TNS -3.8, area +0.1%): timed in full,
    it ended worse than it began.

After the clock tree the same repair, limited to sizing and buffering, ended at -0.698 ns on the
path from u_solver.u_chol.u_feed.pair into u_vector_bank0 A_WEN, and it gave up on the rest because
the miss was over 4% of the period.

Fix
---

Setup repair at placement and after the clock tree may now rebuild cones of logic (-remap), and it
is told that a percent of the period is worth 20% of area far from the target, with the ends
within reach closed as well (flow/settings.tcl, repair_area_per_period). Registers are not copied
or merged, so the scan chains and the register-level checks see the synthesized registers. The
rebuilt logic is checked by the equivalence and gate-simulation checks of sign-off.

Results
-------

=================================== ====================== ======================
figure                              before                 after
=================================== ====================== ======================
placed worst slack, slow            -0.745 ns              +0.043 ns
placed cells, cell area             247,090, 3.854 mm2     244,980, 3.841 mm2
after the tree, setup slow          -0.698 ns              +0.037 ns
after the tree, hold fast           +0.100 ns              +0.100 ns
global route, setup slow            not recorded           -0.203 ns
routed, router's timing             -0.311 / +0.036 ns     +0.099 / +0.053 ns
                                    (setup slow / hold
                                    fast)
sign-off slack, setup slow          -0.231 ns              +0.341 ns
sign-off slack, hold                met                    +0.079 ns
router and antenna violations       0 and 0                0 and 0
=================================== ====================== ======================

The "after" column comes from make views final on the committed flow, and the sign-off figures
from `signoff run signoff/polaris_jd.toml --only slack,electrical` on that layout (slack 42 of 43
items, the one failure being the pending row for the setup miss that no longer fails, which was then
removed; electrical 19 of 19). The clock report of that layout (make clock-report) gives
clk_core a mean insertion delay of 2.614 ns and a skew of 0.261 ns at the slow corner, and the
banks' clock a lead of 1.150 ns on average (1.079 to 1.209 ns); at the fast corner 1.177 ns,
0.114 ns and 0.508 ns. The scan chains hold 2,350 or 2,351 flops each, and the shift check passes
on the routed netlist.

Not run on this layout yet: the whole sign-off, including equiv and gatesim, which judge the
rebuilt logic.
