First full synthesis and placement attempt
==========================================

Run: ``bash scripts/ci_checks.sh`` on the commit that brought in the solver and the top level, with
LANES = 12. Synthesis gave 373,827 cells (356,590 without buffers and ties), 39,974 registers and
5.45 mm2 of standard cells, with a worst slack of -2.53 ns by the synthesis tool's own estimate.

Global placement stopped at once::

    [INFO GPL-0019] Utilization:                   155.994 %
    [ERROR GPL-0301] Utilization 155.994 % exceeds 100% in region top-level.

Cause. The units are far above the plan's cell estimates. Synthesized alone, the solver came to
278,004 cells (the Cholesky sequencer 137,906 with 13,249 registers, the 12-lane array 89,106,
the substitution stream 21,574), the estimator to 52,564 and the builder to 28,197, against 70,000,
8,000 and 7,000 in the plan. The Cholesky sequencer holds most of its operands in flip-flops where
the plan keeps them in the factor banks.

Next. Move the Cholesky sequencer's operand storage into the factor banks and share its
multipliers, cut the estimator to fewer correlation lanes within the slot budget, and use one
rotator in the builder; then set LANES from the new count. The floorplan (die 2,821.44 x
2,256.66 um, core 6.20 mm2) is kept, since the 7 mm2 outline cannot hold the present cell area at
any density.

Not run: placement, timing after placement, the floorplan target check and sign-off's early check
on a placed database. Sign-off's early check on the synthesized netlist passed (SIGNOFF PARTIAL).
