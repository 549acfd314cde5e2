Cell-list audit
===============

The supply agreement fixes the cells that this product may use. The approved list is the kit's
standard-cell library (IHP SG13G2, sg13g2_stdcell) less the classes that the requirements bar, and
no instance of the final netlist or GDS may lie off it. This document states how the list is
derived, what the audit reads and what it found on the final layout.

Approved list
-------------

scripts/derive_lib.tcl runs at build time (``make lib``). It reads the kit's Liberty at the slow,
typical and fast corners, classifies each cell by its groups (ff, latch, statetable,
clock_gating_integrated_cell, preset, its input pins and constant functions), and writes a copy of
each Liberty file without the barred cells. Every corner must bar and keep the same cells, or the
script fails.

================================= ===============================================================
class                             cells removed
================================= ===============================================================
four-input logic                  sg13g2_and4_1, and4_2, nand4_1, nor4_1, nor4_2, or4_1, or4_2,
                                  a22oi_1
4:1 mux                           sg13g2_mux4_1
flop with asynchronous set        sg13g2_sdfbbp_1
latch outside the clock gate      sg13g2_dlhq_1, dlhr_1, dlhrq_1, dllr_1, dllrq_1
================================= ===============================================================

The clock-gating cells (sg13g2_lgcp_1 and slgcp_1) keep their latch, since it is part of the gate.
sg13g2_buf_16 and inv_16 stay in the library but go into dont_use.txt, so that synthesis and repair
never use them, and the clock tree builder may. The list itself, build/lib/approved_cells.txt, names
each kept cell with its use (logic, register, clock_gate, clock_tree, tie, fill, antenna) and adds
the two SRAM macros. Decap cells are kept in the Liberty but left off the list, since the layout
places none.

Audit
-----

scripts/cell_audit.tcl reads the approved list and one design file, and fails on any instance whose
cell is not on it:

* a Verilog netlist (``make audit`` on the synthesized netlist, ``make audit-final`` on the routed
  netlist that the hand-off views hold);
* a DEF (``make audit-place`` after placement, ``make audit-final`` on the routed DEF). There it
  also reads the NETS section and requires the output of every clock_tree cell to drive a net that
  the DEF marks USE CLOCK;
* a GDS (``make audit-final``), whose top structure it reads record by record. Structures that hold
  only shapes and are no kit cell are the router's vias and are allowed.

The script was run on inputs made bad on purpose, and failed on each: a routed netlist with one
sg13g2_nand2_1 changed to sg13g2_mux4_1 (``off the list: _167684_ sg13g2_mux4_1``), and a routed DEF
whose clock net after one sg13g2_buf_16 had lost its USE CLOCK (``not on a clock net:
clkbuf_0__000869_ sg13g2_buf_16``).

Result
------

``make audit-final`` in the release run of release 1.4 (commit 4d707c2, RTL frozen at e8257de,
outline 2,870.88 x 2,302.02 um) found no off-list instance in any of the three files:

============================== ========= ===== ======================================================
file                           instances cells result
============================== ========= ===== ======================================================
routed netlist (polaris_jd.v)  156,459   50    CELL AUDIT PASS
routed DEF                     345,279   54    CELL AUDIT PASS, 312 clock-tree-only cells, each on a
                                               clock net
GDS, top structure             1,741,999 84    CELL AUDIT PASS (the 34 cells beyond the netlist's are
                                               fill cells and the router's via structures)
============================== ========= ===== ======================================================

The DEF holds the fill cells that the netlist leaves out. The drive-16 cells are all
sg13g2_buf_16 of the clock trees (clkbuf_* and the banks' early clock root), and no inv_16 is used.
The cells of the routed netlist by type (scripts/audit_table.py from the audit's log):

=============================== ============ =========
cell                            kind         instances
=============================== ============ =========
RM_IHPSG13_1P_256x32_c2_bm_bist macro                2
RM_IHPSG13_1P_512x64_c2_bm_bist macro               12
sg13g2_a21o_1                   logic            2,678
sg13g2_a21o_2                   logic              437
sg13g2_a21oi_1                  logic           12,603
sg13g2_a21oi_2                  logic              745
sg13g2_a221oi_1                 logic            9,426
sg13g2_and2_1                   logic            5,125
sg13g2_and2_2                   logic              327
sg13g2_and3_1                   logic              572
sg13g2_and3_2                   logic              221
sg13g2_antennanp                antenna             14
sg13g2_buf_1                    logic            9,571
sg13g2_buf_16                   clock_tree         312
sg13g2_buf_2                    logic            2,754
sg13g2_buf_4                    logic            2,256
sg13g2_buf_8                    logic            1,162
sg13g2_dlygate4sd1_1            logic               50
sg13g2_dlygate4sd2_1            logic              133
sg13g2_dlygate4sd3_1            logic              142
sg13g2_inv_1                    logic           12,357
sg13g2_inv_2                    logic            2,344
sg13g2_inv_4                    logic              718
sg13g2_inv_8                    logic              136
sg13g2_mux2_1                   logic            4,229
sg13g2_mux2_2                   logic              242
sg13g2_nand2_1                  logic           11,595
sg13g2_nand2_2                  logic              796
sg13g2_nand2b_1                 logic            3,740
sg13g2_nand2b_2                 logic              149
sg13g2_nand3_1                  logic            2,779
sg13g2_nand3b_1                 logic              200
sg13g2_nor2_1                   logic           14,187
sg13g2_nor2_2                   logic              356
sg13g2_nor2b_1                  logic            6,486
sg13g2_nor2b_2                  logic              166
sg13g2_nor3_1                   logic            1,620
sg13g2_nor3_2                   logic               69
sg13g2_o21ai_1                  logic           10,762
sg13g2_or2_1                    logic            1,584
sg13g2_or2_2                    logic              187
sg13g2_or3_1                    logic              229
sg13g2_or3_2                    logic               32
sg13g2_sdfrbpq_1                register        16,104
sg13g2_sdfrbpq_2                register         1,055
sg13g2_slgcp_1                  clock_gate         191
sg13g2_tiehi                    tie              2,094
sg13g2_tielo                    tie              1,875
sg13g2_xnor2_1                  logic            7,817
sg13g2_xor2_1                   logic            3,818
=============================== ============ =========
