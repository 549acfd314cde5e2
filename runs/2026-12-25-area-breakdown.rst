Area by unit at the RTL freeze
==============================

The outline goal of the specification is a die of at most 7 mm2. The frozen design (RTL at
b665c6a, LANES = 4) gives 8.757 mm2, because its 194,920 synthesized cells place 3.754 mm2 of
standard cells beside the 1.900 mm2 of banks. This record splits the synthesized area by unit, to
show where the rework must take it.

The figures come from ``make breakdown`` on commit c09d15f: the synthesis of ``make synth`` with
the large modules kept whole (scripts/area_breakdown.py reads its cell usage). Keeping the
borders costs 2.8% against the flat netlist (191,639 cells without buffers and ties, against
187,803). Each row counts the module's own cells, without the kept modules below it. Registers are
the scan-ready flops of the synthesized netlist, before scan insertion.

.. code-block:: text

   module             count    cells registers    area_um2 reg_area_um2
   jd_estimator           1    32026      6113      562413      299630
   jd_solver_rows         1    32356      3769      482287      184797
   jd_solver_chain        1    28954      4467      465374      218947
   jd_lane                4    22345      2220      307250      108859
   jd_builder             1    22245      1959      296478       96107
   jd_solver_back         1    11980      2158      205200      105794
   jd_solver_stream       1    10161      2153      188035      105513
   jd_regs                1     5109      2208      141432      108187
   jd_solver_feed         1     5106       792       86730       38823
   jd_solver_chol         1     4840       802       81788       39343
   jd_solver_rot          1     6524       234       71306       11570
   polaris_jd             1     2580       838       61561       41341
   jd_input_stage         1     4013       316       51504       15488
   jd_solver              1     1812        16       20018         784
   jd_output_stage        1      882       214       19220       10489
   jd_ahb_slave           1      281        83        6198        4066
   jd_bridge_core         1      167        80        5369        3919
   jd_slot_seq            1      254        69        5280        3380
   jd_lane_array          1        4         0          38           0
   all                        191639     28491     3057482     1397037
   buffers and ties, not counted above: 8652

Registers are 46% of the area. Outside the four lanes the design holds 169,294 cells, where the
plan's estimate of about 105,000 cells at 12 lanes leaves roughly 35,000. The largest holders are
the estimator (32,026 cells, of which 6,113 registers: 16 lanes of accumulators and drains and a
32-word line of q values), the Cholesky side of the solver (chain, rows, feed, rotation and
sequencer: 77,780 cells, with 32 accumulator entries of 72 bits in flops) and the builder (22,245
cells, of which 1,024 registers in its two 16-tap lines).

Budget to the outline
---------------------

A die of 7 mm2 at 1.25:1 is 2,958 x 2,366 um. With the present margins between die and core
(18.24 um on the sides, 15.12 um at the bottom and top) the core is 2,921.5 x 2,335.8 um, or
6.824 mm2, and 66% of it holds 4.504 mm2 of cells. The banks take 1.900 mm2, which leaves
2.604 mm2 of placed standard cells, fill and taps excluded. The frozen layout places 1.228 um2
for each um2 of synthesized area (scan flops, clock tree, repair buffers), so the synthesized
standard-cell area must fall to 2.12 mm2 from 3.06 mm2 at 4 lanes, and to about 1.97 mm2 before
two more lanes (2 x 76,800 um2) are added for LANES = 6.
