Lane counts
===========

The design is built and signed off at LANES = 4 and checked in simulation at 4 and 12 lanes. A
probe at 16 lanes gave a wrong first soft symbol in the workload, on release 1.0 as on the
recovered RTL (area recovery record, Not run or open). The workload was run at every even count
from 4 to 16 with LANES changed in a copy of the top, as make throughput-12 does.

===== ==== ===================================== =========================================
lanes rows before the fix                        after the fix
===== ==== ===================================== =========================================
4, 6  1    pass, 61,242 / 147,803 cycles          unchanged
8, 10 2    pass, 32,900 / 84,991                  unchanged
12,14 3    pass, 26,350 / 70,143                  unchanged
16    4    BENCH FAIL at beat 0 of half 0         pass, 25,030 / 67,575
===== ==== ===================================== =========================================

The cycles are those of a data half and a carrier-timeslot. At 16 lanes the old RTL failed every
bench run but the register test, each at the first or second soft-symbol beat.

Cause and fix
-------------

Only ROWS = 4 fails, and only in the matched filter. In the stream (jd_solver_stream) bank b
reads one word in each cycle 2b + x of a period, with the rows in slots 0 to 2 and the four sample
columns in slots 3 to 6. A word of slot 7 would arrive a cycle after the lanes take its low
antenna, so there is no slot for a fourth row. The reference Gram was limited to three rows for
this reason, but the matched filter stepped by ROWS. With four rows the read of slot 3 took the
response word of row 3 instead of sample column 0, so column 0 and row 3 of every tile were fed
that response word, and symbols 0 and 4 of every sub-block came out wrong.

Both jobs of the stream now step by at most three rows, and the fourth row of a 16-lane array gets
a zero operand in them. It still works in the factorisation and the back substitution, which read
the factor and vector banks. Below 16 lanes the stream is unchanged: the synthesized netlist of
make synth at LANES = 4 is byte for byte the one before the change (sha256 b827b0bc...), and make
equiv proves it equal to the new RTL.

A matched filter on four rows would need a second read of each bank in some cycle of the period,
from the response and sample banks side by side, and was not tried.

Checks
------

make lane-counts runs the workload at 8 and 16 lanes (LANE_COUNTS) and compares every soft symbol
with the model. It took 21 s, and on the RTL before the fix it failed at 16 lanes in 15 s:

.. code-block:: text

   === 16 lanes, case workload
   BENCH FAIL sink: beat 0 (half 0, symbol 0, beat 0) is tuser 0 tlast 0 tdata d232fb01fcfceeee,
     expected tuser 0 tlast 0 tdata 60175d36e36f87e8 at 221641.3 ns
   lane-counts: case workload fails at 16 lanes

At LANES = 4 the bench (signoff --only bench) gave 10 of 13 items with the three case runs that
stand in signoff/pending at the same figures (30,293, 29,781 and 31,157 cycles), and make
bench-cases, make xcheck and make bench-four-state pass. make throughput-12 gave 26,350 / 70,143
for the workload, 71,588 for case clipped and 73,060 for case split_all (a listed miss), as
before. The eight bench runs of the testbench passed at 8, 12 and 16 lanes in a copy of the top,
as did case clipped at 6 to 16 lanes (69,016 cycles a carrier-timeslot at 16). make synth at
LANES = 16 gives 247,561 cells.

Not run: gate-level simulation and layout at any count but 4, and the bench at 16 lanes in
Verilator.
