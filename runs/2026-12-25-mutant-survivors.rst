Mutant survivors after the release RTL
======================================

The mutant check of sign-off draws 30 mutants over all modules and 20 in control logic from the
frozen RTL (commit e44ccc7), and the draw does not change while the RTL does not. On the testbench of
commit f41b056 nine survived: 3, 4, 22 and 23 over all modules, 92, 95, 96, 97 and 106 in control
logic (``signoff run --only mutants``, 26 of 30 and 15 of 20). Each survivor was traced in the RTL
and, where a test could reach it, a case was changed. The draw itself was left as it is.

Caught
------

Mutant 3 holds bit 1 of ``f_theta`` at 1 in ``f_theta - ai[1:0]`` (rtl/jd_estimator.v, line 756),
which sets the chip phase of the estimator's head pass. That phase is the window start modulo 4
plus 3. Every case ran with W = 16 or 8, so every window started on a multiple of 4 and bit 1 was
always set. Case codes1 now runs at K_m = 13 (W = 9), so window 2 starts at position 18 and the head
pass takes phase 1. The mutant flips the sign of head words that are subtracted from the first 15
chips of half 2, and the codes run fails at half 2, symbol 0. The unmutated RTL passes every run of
the mutant bench, plainly and with random register reset values.

``signoff run --only bench,coverage`` and ``--only mutants -j 3`` on that change (commit f5bd3bd):

=============================== ============ ===========
figure                          before       after
=============================== ============ ===========
mutants over all modules        26 of 30     27 of 30
mutants in control logic        15 of 20     15 of 20
line coverage                   97.48%       97.49%
branch coverage                 95.73%       95.79%
codes run, clk_core cycles      299,499      302,895
=============================== ============ ===========

Not caught
----------

None of the eight mutants left changes a value or a handshake at the block's ports under legal
stimulus. The reasons below come from the RTL. Where a probe is named, it is a copy of the
testbench with counters on the mutated condition, run over the seven runs of the mutant bench. The
probes are not part of the repository.

======= =========================================== ================================================
mutant  change                                      why no port shows it
======= =========================================== ================================================
4       bit 8 of ``rows_done_ahead`` inverted       The bit is wrong for one cycle at ``done_chain``
        (rtl/jd_solver_feed.v, line 368)            and feeds only the registered look-ahead. Set
                                                    wrongly (quarters 0 and 3) it would be a result
                                                    hazard, but the feed takes tiles in order and
                                                    cannot look up row 8 in that cycle. Cleared
                                                    wrongly it delays one read by a cycle. In the
                                                    workload the feed's requests and grants were
                                                    those of the unmutated RTL.
22      factor bank 2's write held at 0 in ``~write``  The bank's read enable stays on during writes,
        (rtl/jd_sram_512x64.v, line 17)             and no client reads the macro's output after a
                                                    write without a new read. Not probed.
23      the rotator's ``s3_valid`` never reset      Its input ``s2_valid`` is cleared by reset, and
        (rtl/jd_solver_rot.v, line 105)             the reset synchronizer holds the reset for at
                                                    least two clk_core edges, which clear it. A
                                                    harness around the rotator and the synchronizer
                                                    saw no difference over 800 reset pulses of 0.05
                                                    to 27.3 ns. With test_mode at 1, which bypasses
                                                    the synchronizer, it saw 339. test_mode is held
                                                    at 0 in functional operation.
92      ``fac_gnt`` held at 0 in                    The factor bank's arbiter has one client in the
        ``!fac_req || fac_gnt``                     Gram phase and grants in the cycle of the
        (rtl/jd_solver_stream.v, line 682)          request. ``fac_req`` is set only in the cycle
                                                    in which ``take_im`` clears, so the two terms
                                                    never meet. A probe counted no activation.
95      bit 4 of ``pw_win``'s next value held at 0  ``pw_win`` is read only by its own update. Bit 4
        (rtl/jd_estimator.v, line 1848)             is set only on the step from 15 to 16, in the
                                                    cycle that sets ``pw_issued``, and ``pw_begin``
                                                    writes 0 before the next sweep. The changed
                                                    final value is never read.
96      ``start_filter || start_gram`` inverted     ``symbols`` is read only by filter jobs and
        (rtl/jd_solver_stream.v, line 389)          follows ``sub_symbols(sub)``, and ``sub`` moves
                                                    only at ``solve_start``, at least two cycles
                                                    before ``start_filter``. A probe saw no
                                                    difference during filter jobs.
97      ``chain_wait`` never counts                 Only the chain's grants move, by one cycle in
        (rtl/jd_solver_chol.v, line 757)            44 places of the workload. Requests are held
                                                    until granted and reads wait on the scoreboard,
                                                    so results cannot change. The end of each
                                                    factorization and solve, and every port
                                                    handshake, fell on the same cycle in the seven
                                                    runs and five more seeds of the stalls run.
106     ``post_busy && !stall`` held at 1           Vector bank 0 has one client in the filter
        (rtl/jd_solver_stream.v, line 681)          phase, so ``stall`` is always 0, and the mutant
                                                    differs only while ``post_busy`` is low, when
                                                    ``take_im`` is 0. A probe counted no activation.
======= =========================================== ================================================

Mutants 4 and 97 change internal timing, which only an exact cycle count could catch. The plan gives
no exact factorization time, so no such check was added. Mutant 22 was judged from the RTL and the
macro model alone. Sign-off's own proofs found 99 and 101 equivalent and did not settle the eight
above, so they count as survivors in its figures.
