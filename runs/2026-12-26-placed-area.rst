Placed area by class
====================

Release 1.1.1 (RTL of commit dbe8d19, layout of commit 0cfd8cb) places 2,874,982 um2 of standard
cells at its derived outline, against 2,463,358 um2 in the flat synthesized netlist and the 2.604 mm2
that the 7 mm2 outline leaves beside the banks. The outline rule of the plan takes the placement's
figure, so every class that placement adds counts against the goal. The cells that the clock tree,
the scan stitch and hold repair add after placement do not enter the rule, but they take the room
that the 66% utilization leaves.

``make placed-area`` (scripts/placed_area.py) compares each stage's DEF with the synthesized netlist
by instance name. A cell whose type changed counts its area change under scan swap or resizing, a
cell that is gone counts under removed, and added cells are classed by the names that the steps
give them. Hold buffers are followed to the pins that they serve. The figures below come from the
build of release 1.1.1, whose routed DEF is the one of the release run.

Synthesized area by unit
------------------------

``make breakdown`` on the RTL of release 1.1.1 (main units kept whole, so 2,431,118 um2 against the
flat netlist's 2,463,358 um2 with its buffers and tie cells):

.. code-block:: text

   module             count    cells registers    area_um2 reg_area_um2
   jd_estimator           1    32190      4885      518182      239443
   jd_solver_chain        1    23680      3765      384206      184532
   jd_solver_rows         1    23182      2960      351105      145112
   jd_lane                4    22160      2220      305794      108837
   jd_builder             1    11884       928      153025       45543
   jd_solver_stream       1     9347       971      130858       47601
   jd_solver_back         1     7557       845      108893       41439
   jd_regs                1     3952      1286       90286       63009
   jd_solver_feed         1     5167       795       87273       38988
   jd_solver_chol         1     4655       802       79923       39333
   jd_solver_rot          1     6290       234       69176       11565
   polaris_jd             1     2781       838       63526       41299
   jd_input_stage         1     2998       175       35169        8584
   jd_solver              1     2225        16       23056         789
   jd_output_stage        1      691       150       13715        7352
   other modules          4      705       232       16934       11369
   all                        159464     21102     2431118     1034794

Placed and routed area by class
-------------------------------

.. code-block:: text

   class        item                                  place cells  place um2  route cells  route um2
   synthesized  logic                                      138115    1365311       138115    1365311
   synthesized  registers                                   21096    1034115        21096    1034115
   synthesized  buffers                                      5979      56731         5979      56731
   synthesized  clock gates and tie cells                     235       7202          235       7202
   changed      scan swap                                   21096     306409        21096     307182
   changed      removed                                    -10371     -87236       -10704     -89178
   changed      resized                                      4392      -7423         4790       -132
   added        setup repair buffers                        21183     149497        20014     143323
   added        clock tree buffers                              0          0         3780      74122
   added        hold buffers                                   19        225         5783      50566
   added        scan enable tree                                0          0         2475      19296
   added        tie cells at flops                           2580      18725         2571      18659
   added        tie cells at banks                           1904      13818         1904      13818
   added        logic remapping                               831       7840          828       8123
   added        design repair (fanout)                        786       5819          833       6260
   added        port buffers                                  294       2667          306       2776
   added        design repair (slew, capacitance)              81       1268          132       1666
   added        antenna diodes and other ties                   2         15           41        227
   total        without fill and tap                       208222    2874982       219274    3020065

Hold buffers by the pins that they serve, after the functional-mode repair of the clock-tree stage
and after the shift-mode repair:

=================== ========== ==========
pins served         functional shift mode
=================== ========== ==========
scan data inputs    932        4,898
register data       219        762
inputs
output ports        67         67
bank inputs         5          5
other               21         51
total               1,244      5,783
=================== ========== ==========

Causes
------

Scan swap (306,409 um2) is the price of scan. Every flop becomes sg13g2_sdfrbpq (63.5 um2 against
49.0 um2 for sg13g2_dfrbpq), and a multiplexer in front of a plain flop would take 67.1 um2. It
can only shrink with the register count.

The setup repair buffers (149,497 um2, most of them sg13g2_inv_1 and sg13g2_buf_1) come from the
timing-driven global placement, which drops the synthesized buffers (the removed row) and buffers
every net again. Most of them serve the library's fanout limit of 8 and the slew and capacitance
limits on long nets, not setup. With the placer told to leave the netlist alone
(-keep_resize_below_overflow 0), the electrical repair after placement found 489 fanout, 1,628
slew and 851 capacitance violations and inserted 12,064 buffers, and the placement came to
2,882,281 um2 with a worst slack of -0.457 ns. Letting the setup repair spend slack on area as well
gave 2,884,032 um2. The buffering is the price of the electrical limits and the wide operand
buses, and both trials were dropped.

The hold buffers came mostly from the scan chain. The stitch walked a serpentine over the whole
core, so neighbouring flops of a chain often sat under different clock gates, and each such link
carried the skew between two gated branches. 4,898 of the 5,783 hold buffers padded scan data
inputs, most of them in shift mode (margin 0.15 ns) and 932 already in the functional mode, whose
hold checks include the scan data pins. Ordering the chain in runs by clock net, each run a
serpentine over its own flops, leaves a link between branches only at the end of a run (234 runs).
In a trial on the same placement, hold repair added 207 buffers in the functional mode and 780 in
shift mode (991 in all, 9,348 um2), and the routed layout came to 2,981,903 um2 against
3,020,065 um2. The chains get longer (959,049 um against 464,924 um of scan wiring, 13.75 m
against 12.72 m of routed wire), the routed layout has no router or antenna violations, and
sign-off's slack and electrical checks pass on it (setup +0.350 ns, hold +0.063 ns), as does the
shift simulation of the routed netlist (make scan-shift). The flow takes this order.

The clock tree (74,122 um2, 3,780 buffers) is bounded below by the fanout limit of 8 at the leaves,
which needs about 2,650 leaf buffers for 21,096 flops. A trial without sg13g2_buf_16 below the root
gave 78,173 um2 of tree against 83,537 um2 in the same setting with it, and 1,469 hold buffers
against 991, so no net gain, and the buffer list stays. The scan enable tree (19,296 um2) follows
the same fanout limit over 21,096 scan enable pins.

The tie cells at flops (18,725 um2) are already shared, about 6.7 reset pins a cell. The banks'
tied test inputs keep one tie cell a pin (143 a 512x64 bank). A trial that let one tie cell serve
eight pins of a bank took out 1,650 cells before setup repair, which put all 1,650 back (RSZ-9912,
tie cells with too many pins or too much wire), so the router's own rule keeps them.

The routed setup slack of +0.398 ns is no spent margin: the placement's repair aims at zero slack
on estimated wires (+0.039 ns after placement), and the routed extraction gives more. The shift-mode
hold margin of 0.15 ns covers the link between the core and fabric trees, which loses about 0.1 ns
from placement to the routed layout, and it costs 780 buffers (about 7,000 um2) with the new chain
order. The 230 and 50 ps uncertainties, the 5% derate and the electrical limits are the
specification's and were not touched.

What the flow recovers
----------------------

Only the scan chain order recovers area without giving margin away, and it does so after
placement: 38,162 um2 of the routed layout, none of the placement's figure. The placement's own
classes (scan swap, buffering for the electrical limits, tie cells) are set by the register count
and the netlist's fanout, so the outline goal can only be reached through the units' own area.

Not run: the trials' layouts had no DRC, LVS or IR drop check. Trial layouts were made in scratch
folders from the release's placement and are not kept.
