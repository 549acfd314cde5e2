Runs
====

=============================== ================= ===== ===== ===== ======== ===== ===========
run                             stage reached     WNS   TNS   hold  overflow DRC   area
=============================== ================= ===== ===== ===== ======== ===== ===========
2026-12-24 first full synthesis synthesis, power  -2.53 -7,752 n/a  n/a      n/a   5.45 mm2
                                grid; placement                                    cells, 1.90
                                stops (GPL-0301)                                   mm2 macros
=============================== ================= ===== ===== ===== ======== ===== ===========

WNS and TNS (ns) are the synthesis tool's estimate at the slow corner with ideal clocks.
