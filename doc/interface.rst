Polaris-JD interface specification
==================================

Polaris-JD receives carrier-timeslots on a 128-bit AXI4-Stream slave, sends soft symbols on a
64-bit AXI4-Stream master, and is configured through a 32-bit AHB-Lite slave on the fabric clock.
This document gives everything that is seen at the ports and registers. The arithmetic behind the
soft symbols is in the Polaris-JD design plan, section Algorithm.

Ports
-----

============== ===== ====== =========== ====================================================
port           dir   width  clock       function
============== ===== ====== =========== ====================================================
clk_core       in    1                  core clock, 130 MHz
clk_fabric     in    1                  fabric clock, 100 MHz, asynchronous to clk_core
scan_clk       in    1                  scan shift clock, 25 MHz
rst_core_n     in    1      async       core reset, active low
hresetn        in    1      clk_fabric  fabric reset, active low, released synchronously
s_axis_tdata   in    128    clk_core    sample beat
s_axis_tvalid  in    1      clk_core    sample beat valid
s_axis_tready  out   1      clk_core    sample beat accepted
s_axis_tlast   in    1      clk_core    last beat of a field
s_axis_tuser   in    4      clk_core    {carrier[1:0], field[1:0]}
m_axis_tdata   out   64     clk_core    soft-symbol beat
m_axis_tvalid  out   1      clk_core    soft-symbol beat valid
m_axis_tready  in    1      clk_core    soft-symbol beat accepted
m_axis_tlast   out   1      clk_core    last beat of a data half
m_axis_tuser   out   3      clk_core    {carrier[1:0], half}
hsel           in    1      clk_fabric  AHB-Lite slave select
haddr          in    12     clk_fabric  byte address
htrans         in    2      clk_fabric  transfer type
hwrite         in    1      clk_fabric  write
hsize          in    3      clk_fabric  transfer size
hburst         in    3      clk_fabric  burst type (ignored)
hprot          in    4      clk_fabric  protection (ignored)
hwdata         in    32     clk_fabric  write data
hready         in    1      clk_fabric  previous transfer complete
hreadyout      out   1      clk_fabric  transfer complete
hrdata         out   32     clk_fabric  read data
hresp          out   1      clk_fabric  ERROR response
irq            out   1      clk_fabric  interrupt, active high level
test_mode      in    1      static      scan test mode
scan_en        in    1      scan_clk    scan shift enable
scan_in        in    12     scan_clk    scan chain inputs
scan_out       out   12     scan_clk    scan chain outputs
============== ===== ====== =========== ====================================================

test_mode and scan_en are 0 in functional operation. Until the scan chains are stitched, scan_out is
tied low.

Sample stream
-------------

A carrier-timeslot arrives as three fields of one carrier, in the order midamble (field 0), half 1
(field 1) and half 2 (field 2). s_axis_tuser holds {carrier, field} and is constant through a field.
Carriers 0, 1 and 2 exist. Each chip takes two beats, antennas 0 to 3 in the even beat and 4 to 7 in
the odd beat. Antenna q of a beat occupies bits 32q + 31 to 32q as {Q[15:0], I[15:0]}.

========== ======= ===== =====================================
field      code    chips beats, s_axis_tlast on the last one
========== ======= ===== =====================================
midamble   0       144   288
half 1     1       352   704
half 2     2       352   704
========== ======= ===== =====================================

A beat is transferred when s_axis_tvalid and s_axis_tready are both high. s_axis_tready is low while
the core domain is in reset, and low between fields while the hold-off rules below are not met. Within
an accepted field s_axis_tready is high, so the source sets the rate.

Hold-off. After a field's last beat, the next field is accepted only when:

=========================== =========================================================
after                       condition
=========================== =========================================================
midamble                    estimation, tail and head words, first response refill and
                            reference Gram have ended
half 1                      the solver has read its last sample of half 1 and has
                            started the back substitution of half 1's last sub-block
half 2                      the solver has finished every sub-block of half 2
=========================== =========================================================

Malformed input. A field is expected when it has the carrier of the carrier-timeslot in process and
the next field code, or is a midamble of carriers 0 to 2 when no carrier-timeslot is in process.
A field is well formed when s_axis_tlast is high on its last beat and on no other.

* A field that is not expected is consumed through its s_axis_tlast and discarded.
* An expected field whose s_axis_tlast comes early is discarded at that beat. One whose last beat has
  s_axis_tlast low is discarded, and its further beats are consumed through s_axis_tlast.
* Each discarded field sets FIELD_ERROR in IRQ_STATUS.
* A discarded midamble leaves the sequencer waiting for a midamble. A discarded or unexpected field
  while a data half is expected ends the carrier-timeslot: a half that was already accepted is
  still solved and sent, no later half of it is accepted, and the next field expected is a midamble,
  accepted under the half 2 hold-off rule.

Soft-symbol stream
------------------

Each data half gives 88 beats: four beats a symbol, symbols 0 to 21 in order. Beat j of a symbol
carries codes 4j to 4j + 3, code 4j + q in bits 16q + 15 to 16q as {Q[7:0], I[7:0]}. m_axis_tlast is high
on the 88th beat and m_axis_tuser is {carrier, half} with half 0 for half 1 and 1 for half 2. Inactive
codes give zero. The sink may hold m_axis_tready low for any time; the block then stalls as the design
plan's carrier-timeslot sequence describes, and no result is lost or sent twice. m_axis_tvalid is low
while the core domain is in reset.

Registers
---------

The registers are 32 bits wide at word addresses. Only word transfers (hsize = 2, haddr[1:0] = 0)
are accepted. IDLE and BUSY transfers get a zero-wait OKAY. A transfer to an address that is not in
the table below, of another size, or unaligned, ends with an ERROR response and has no effect.
Reserved bits read 0 and ignore writes. A write to a read-only register has no effect and ends
with OKAY. hburst and hprot are ignored.

======= ============= ====== ========== ==================================================
offset  name          access reset      fields
======= ============= ====== ========== ==================================================
0x000   ID            RO     0x4A440100 fixed identification, served in the fabric domain
0x004   LANES         RO     LANES      number of lanes
0x008   STATUS        RO     0          [0] busy: a carrier-timeslot is being received or
                                        has soft symbols still to send; [3:1]
                                        COMMIT_PENDING for carriers 0 to 2; [5:4] carrier of
                                        the last midamble accepted
0x00C   IRQ_STATUS    RW1C   0          [0] HALF_DONE: a half's last beat was sent; [1]
                                        FIELD_ERROR: a field was discarded; [2] SINGULAR: a
                                        pivot of an active code was
                                        not positive
0x010   IRQ_ENABLE    RW     0          [2:0] enables for the IRQ_STATUS bits
0x014   COMMIT        WO     0          [2:0] a 1 commits that carrier's shadow set; reads 0
0x018   HALF_COUNT    RO     0          [15:0] data halves sent since reset, wrapping
0x01C   FABRIC_STATUS RO     0          [0] CORE_READY: the core is out of reset; served in the
                                        fabric domain
======= ============= ====== ========== ==================================================

Each carrier c (0 to 2) has a shadow set at 0x100 + 0x40 c:

======== ============= ====== ========== ================================================
offset   name          access reset      fields
======== ============= ====== ========== ================================================
+0x00    MIDAMBLE0     RW     0          midamble bits 31 to 0 (bit n of the basic midamble)
+0x04    MIDAMBLE1     RW     0          bits 63 to 32
+0x08    MIDAMBLE2     RW     0          bits 95 to 64
+0x0C    MIDAMBLE3     RW     0          bits 127 to 96
+0x10    SLOT_CONFIG   RW     0x10       [4:0] K_m, the number of windows (1 to 16);
                                         [31:16] scrambling code
+0x14    SCALE         RW     0          [4:0] mf_shift; [12:8] gram_shift; [19:16] out_shift;
                                         [27:24] sol_shift
+0x18 +  CODE_MAP0 to  RW     0          code 2i in [15:0] and code 2i + 1 in [31:16], each as
4i       CODE_MAP7                       [15] active, [11:8] window, [3:0] Walsh index
======== ============= ====== ========== ================================================

A code whose window is K_m or more is inactive. A write of SLOT_CONFIG with K_m outside 1 to 16 ends
with ERROR and has no effect.

Commit. Writing COMMIT with bit c set marks carrier c's shadow set pending (STATUS bit 1 + c). When
the first beat of a midamble of carrier c is accepted, a pending set is copied to carrier c's active
set and the pending bit clears. The carrier-timeslot then uses carrier c's active set until it ends.
A commit written in the same cycle as that first beat stays pending for the next midamble of carrier
c. While carrier c's commit is pending, a write to its shadow set ends with ERROR and has no effect,
so a set never takes effect half rewritten. Reads are always allowed.

Interrupt. irq is high while any IRQ_STATUS bit and its enable are both set. A bit that is set by an
event in the same cycle as a write of 1 to clear it stays set. irq follows the core-domain level
through a two-flop synchroniser, so it rises and falls up to three clk_fabric cycles after the event
or the clearing write.

Access timing
-------------

ID and FABRIC_STATUS are served in the fabric domain with one wait state. Every other register lives
in the core domain and is reached through a request and acknowledge handshake across the clocks. At
the nominal clock frequencies such an access holds hreadyout low for 9 to 12 clk_fabric cycles, and
for 10 to 13 cycles when the core refuses it with ERROR. Accesses are performed one at a time, in the
order of their address phases.

Resets
------

Each reset must be held low for at least 8 clk_fabric cycles (80 ns), so that both domains, their
synchronisers and the bridge on both sides are cleared.

================================ ============================================================
event                            outcome
================================ ============================================================
rst_core_n low                   every core register, the sequencer and both streams are reset
                                 at once: s_axis_tready and m_axis_tvalid are low, shadow and
                                 active sets, STATUS, IRQ_STATUS and IRQ_ENABLE take their reset
                                 values, and a field or half in progress is lost. CORE_READY
                                 falls within 3 clk_fabric cycles.
AHB-Lite access while the core   a new access, or one already waiting for the core, ends with
is in reset                      ERROR (ID and FABRIC_STATUS excepted).
rst_core_n rises                 the core leaves reset 2 clk_core cycles later and accepts a
                                 sample beat from then on. CORE_READY rises within 5 clk_fabric
                                 cycles. An access whose address phase comes before CORE_READY
                                 is seen high ends with ERROR.
hresetn low                      the AHB-Lite front end and the fabric half of the bridge are
                                 reset at once (hreadyout high, hresp low, irq low). The core
                                 domain goes on with its work and keeps its registers. A core
                                 register access in flight may or may not have been performed
                                 (the order is free), and none is performed after the reset
                                 takes effect in the core.
hresetn rises                    an access in the first cycle after the release is accepted and
                                 performed.
both resets together             as rst_core_n low; the fabric side as for hresetn.
================================ ============================================================
