Mutant survivors after the area recovery
========================================

The mutant check cannot judge the RTL of release 1.1 on the bench as it stands, because three case
runs end at the fixed first-data-field time at 4 lanes. It was run in a scratch clone whose bench
gives those three runs ``+gaps=1``, which turns that check off (``signoff run --only
bench,coverage,mutants -j 3``). The draw of the frozen RTL gave 26 of 30 mutants over all modules
and 15 of 20 in control logic, with nine survivors. Six of them are the known ones of the release
RTL under new numbers (the survivors record of release 1.0). The other three were traced in the
RTL. One is caught by a new case, and two change no value or handshake at the block's ports.

Caught
------

Mutant 5 holds the window comparison of code 8's active bit at 1 (``{1'b0, copy_map[9*n + 7 -:
4]} < copy_windows``, rtl/jd_regs.v, line 319), so code 8 is taken as active whatever its window.
The register map makes a code inactive when its window is K_m or more, and no case set the active
bit of such a code. Case inactive_windows sets the active bit of every code in two carrier sets, at
K_m = 4 and 8, and gives half of the codes windows from K_m to 15 (codes 8 to 15 in carrier 0, codes
0 to 7 in carrier 1), so each of the sixteen comparisons meets a window at or above K_m. A first
form of the case set only codes 12 to 15 beyond K_m, and the mutant survived it.

With the comparison of code 8 held at 1 by hand in a copy of the RTL, the run ``+test=cases
+cases=inactive_windows`` fails in the simulator with every register started at 0, because code 8
then has a zero pivot::

    BENCH FAIL read of 0x00c size 2 returned 0x00000005, expected 0x00000001

With all sixteen comparisons held at 1 it fails at the first soft-symbol beat. The bench of the
mutant check, built under Verilator, fails the run with mutant 5 on (first soft-symbol beat
0x2d9641bb56cd50ae, expected 0x2e9641ba54cc51af) and passes it with no mutant on, in 6.7 s. The
unmutated RTL passes the run in the simulator.

Not caught
----------

Where a probe is named, it is a copy of the RTL with counters on the mutated condition, run over
the ten bench runs (the three case runs with ``+gaps=1``) and over the workload with bank requests
refused by the stall module (seed 1). The probes are not part of the repository.

======= =========================================== ================================================
mutant  change                                      why no port shows it
======= =========================================== ================================================
96      ``flush_due <= 1'b0`` of the empty flush    ``flush_due`` is set only by the issue of the
        becomes ``1'b1``                            last block of a pass, and ``pend_valid`` by the
        (rtl/jd_estimator.v, line 471)              issue of its first block, which comes first or
                                                    in the same cycle in every pass. Both are
                                                    cleared together by the flush, by ``est_start``
                                                    and by reset, so ``flush_due`` is never set
                                                    while ``pend_valid`` is clear and the branch is
                                                    never taken. A probe counted 623 cycles with a
                                                    flush due and none with nothing pending, and
                                                    the coverage check lists the branch as not
                                                    reached.
110     the first terms of ``all_finished`` held    ``write_index`` reaches 14 only after the
        at 1, leaving at least ``write_index ==     group's last write, and every write waits for
        4'd14`` (rtl/jd_solver_chain.v, line 582)   the ready bits of its entries, which the
                                                    scaler sets as a result leaves its pipeline,
                                                    or for the pivots, which clear
                                                    ``pivot_busy``. Updates of an entry finish
                                                    before its scale is issued. At index 14 every
                                                    loaded entry is therefore issued and both
                                                    pipelines and the pivot are idle, so the other
                                                    four terms never differ. A probe counted 3,640
                                                    group ends and no cycle of a published group
                                                    at index 14 with another term clear.
98      ``issued`` of chain entry 26 never reset    The counter is cleared in the cycle after
        (rtl/jd_solver_chain.v, line 775)           ``start``, when ``starting`` is set and
                                                    ``start`` is low (``clear_group``), and that
                                                    cycle comes before every group, the first after
                                                    reset too. Its value is read only through
                                                    ``issued_next``, which is zero in that cycle, so
                                                    the reset value is never used. Not probed.
======= =========================================== ================================================

Figures
-------

``signoff run --only bench,coverage,mutants -j 3`` in the scratch clone of commit bc36c54, with the
final RTL (frozen at dbe8d19) and the twelve bench runs, case inactive_windows among them. The draw
follows the RTL, so mutant 98 is drawn in place of 110:

=============================== ================================================================
figure                          value
=============================== ================================================================
mutants over all modules        27 of 30 (survivors 3, 21, 22)
mutants in control logic        15 of 20 (survivors 91, 93, 94, 96, 98)
line and branch coverage        98.43% and 97.82%
bench runs under Verilator      69 s in all, against 40 s that the check asks for
=============================== ================================================================

Before case inactive_windows, on the RTL frozen at 5e4a368, the same measurement gave 26 of 30 and
15 of 20, with mutant 5 among the survivors, and 97.51% of lines and 95.93% of branches.
