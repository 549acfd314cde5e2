Runs
====

=============================== ================= ===== ====== ===== ======== ===== ===========
run                             stage reached     WNS   TNS    hold  overflow DRC   area
=============================== ================= ===== ====== ===== ======== ===== ===========
2026-12-24 first full synthesis synthesis, power  -2.53 -7,752 n/a   n/a      n/a   5.45 mm2
                                grid; placement                                     cells, 1.90
                                stops (GPL-0301)                                    mm2 macros
2026-12-24 area pass, 4 lanes   placement         -0.11 -3.55  n/a   n/a      n/a   3.69 mm2
                                                                                    placed
2026-12-24 first route          routed, GDS,      -0.23 -4.29  +0.03 0        0     3.85 mm2
                                sign-off twice                                      placed
2026-12-24 setup repair         routed, GDS,      +0.34 0      +0.08 0        0     3.84 mm2
                                slack and                                           placed
                                electrical
2026-12-25 freeze, 3rd sign-off routed, GDS,      +0.39 0      +0.07 0        0     3.75 mm2
                                whole sign-off                                      placed
2026-12-25 tie cells shared     placement         -0.04 -0.04  n/a   n/a      n/a   3.60 mm2
                                                                                    placed
2026-12-25 4th sign-off, frozen whole sign-off,   +0.39 0      +0.07 0        0     3.75 mm2
layout of b665c6a               open on the                                         placed
                                outline goal
2026-12-25 area rework          routed, GDS,      +0.45 0      +0.07 0        0     3.10 mm2
                                slack and                                           placed
                                electrical
2026-12-25 whole sign-off,      whole sign-off,   +0.45 0      +0.07 0        0     3.10 mm2
final layout                    open on outline                                     placed
                                and mutants
2026-12-25 release 1.0,         fresh clone to    +0.45 0      +0.07 0        0     3.10 mm2
make signoff at b178ce3         GDS, whole                                          placed
                                sign-off, open on
                                outline
2026-12-25 area recovery, old   routed            +0.44 0      +0.04 0        0     2.85 mm2
outline (7.762 mm2)                                                                 placed
2026-12-25 area recovery,       routed            +0.23 0      +0.05 0        0     2.87 mm2
derived outline (7.385 mm2)                                                         placed
2026-12-25 area recovery, make  fresh clone to    +0.48 0      +0.04 0        0     2.96 mm2
signoff at 7e9e52f              GDS, whole                                          routed
                                sign-off, open
2026-12-25 release 1.1, make    fresh clone to    +0.40 0      +0.08 0        0     3.02 mm2
signoff at 1239b7f              GDS, whole                                          routed
                                sign-off, open
2026-12-26 scan stitch by clock routed            +0.35 0      +0.06 0        0     2.98 mm2
net, on release 1.1.1's                                                             routed
placement
2026-12-26 pivot chain for one  routed            +0.32 0      +0.06 0        0     2.61 mm2
lane row, outline of 1.1                                                            placed
2026-12-26 RTL freeze of 1.2,   routed            +0.43 0      +0.03 0        0     2.38 mm2
outline 6.609 mm2                                                                   placed
2026-12-26 release 1.2, make    fresh clone to    +0.43 0      +0.03 0        0     2.46 mm2
signoff at fd2358b              GDS, whole                                          routed
                                sign-off, PASS
2026-12-26 release 1.3, ECO on  fresh clone to    +0.34 0      +0.03 0        0     2.46 mm2
1.2, make signoff at e52ca95    GDS, ECO, both                                      routed
                                sign-offs, PASS
2026-12-27 saturating conj,     routed, GDS,      -0.55 -0.60  n/a   0        0     not kept
first layout of 1.4's RTL       slack and
                                electrical
2026-12-27 nets over 400 um     routed, GDS,      +0.02 0      +0.11 0        0     2.39 mm2
buffered                        timing checks                                       placed
2026-12-27 release 1.4, make    fresh clone to    +0.02 0      +0.11 0        0     2.47 mm2
signoff at 4d707c2              GDS, whole                                          routed
                                sign-off, PASS
=============================== ================= ===== ====== ===== ======== ===== ===========

The first row's WNS and TNS are the synthesis tool's; the second's and the tie-cell row's the
placement tool's at the slow corner; the other rows' come from sign-off (setup at the slow corner,
hold at the fast one, on extracted parasitics; the setup repair and area rework rows from the slack
check alone), with the router's violation count. The two area recovery rows come from the router's
own report at the slow corner (setup) and the fast corner (hold), before sign-off. All times are in
ns.

Each run that decided something has a record in this folder: first-synthesis, area-pass,
first-route and setup-repair (2026-12-24), freeze-signoff, area-breakdown, area-rework,
release-signoff (the whole run on the final layout), mutant-survivors, release-1.0,
register-inventory (registers by unit and the bank word map), area-recovery, lane-counts (the
workload at 4 to 16 lanes), recovery-mutant-survivors and release-1.1 (2026-12-25),
testbench-expectations, release-1.1.1, placed-area (the placed area by class and the scan chain
order), lane-count-sizing (the units sized by the lane count and the outline of release 1.2)
release-1.2 and release-1.3 (the ECO on release 1.2, 2026-12-26), and release-1.4 (2026-12-27). The
pictures routed.png and routed_congestion.png in pictures/ are those of release 1.4 (make
readme-pictures on the work tree's build, whose DEF the release run rebuilt byte for byte), and
eco_cells.png shows release 1.3's ECO cells (make eco-picture at commit e52ca95). signoff.csv holds
the figures that sign-off's record check compares with, for release 1.4 (polaris_jd) and release
1.3 (polaris_jd-eco).
