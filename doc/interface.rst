Polaris-JD interface specification
==================================

Polaris-JD receives carrier-timeslots on a 128-bit AXI4-Stream slave and sends soft symbols on a
64-bit AXI4-Stream master, both on the core clock clk_core. It is configured through a 32-bit
AHB-Lite slave on the fabric clock clk_fabric, which is asynchronous to clk_core. The two domains
meet in a request and acknowledge bridge, and each has its own reset. This document gives what is
seen at the ports and registers of release 1.4, whose register map is that of release 1.3: release
1.2's with one register added, SAT_COUNT, and a new ID value. The two differences are marked where
they stand, and release 1.2 is otherwise described here as well. The arithmetic that turns samples into soft symbols is given in
the Polaris-JD design plan, section Algorithm.

Timing rules for the core domain are counted in rising edges of clk_core from the edge at which the
beat concerned is transferred. "One edge later" is the next rising edge after that one.

Ports
-----

The reset value is the value of an output while the reset of its domain is asserted. Inputs have
none.

Clocks and resets
~~~~~~~~~~~~~~~~~

============== ===== ====== =========== ====== ===============================================
port           dir   width  clock       reset  meaning
============== ===== ====== =========== ====== ===============================================
clk_core       in    1                         core clock, 130 MHz (7.692 ns)
clk_fabric     in    1                         fabric clock, 100 MHz, asynchronous to clk_core
scan_clk       in    1                         shift clock, 25 MHz, used while test_mode is
                                               high
rst_core_n     in    1      async              core reset, active low, asserted and released
                                               asynchronously
hresetn        in    1      clk_fabric         fabric reset, active low, asserted
                                               asynchronously and released synchronously to
                                               clk_fabric
============== ===== ====== =========== ====== ===============================================

Sample stream slave
~~~~~~~~~~~~~~~~~~~

============== ===== ====== =========== ====== ===============================================
port           dir   width  clock       reset  meaning
============== ===== ====== =========== ====== ===============================================
s_axis_tdata   in    128    clk_core           four antennas of one chip
s_axis_tvalid  in    1      clk_core           beat valid
s_axis_tready  out   1      clk_core    0      the block takes a beat
s_axis_tlast   in    1      clk_core           last beat of a field
s_axis_tuser   in    4      clk_core           {carrier[1:0], field[1:0]}, used from a
                                               field's first beat
============== ===== ====== =========== ====== ===============================================

Soft-symbol stream master
~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ====== =========== ====== ===============================================
port           dir   width  clock       reset  meaning
============== ===== ====== =========== ====== ===============================================
m_axis_tdata   out   64     clk_core    none   four soft symbols (not reset, valid only with
                                               m_axis_tvalid)
m_axis_tvalid  out   1      clk_core    0      beat valid
m_axis_tready  in    1      clk_core           the sink takes a beat
m_axis_tlast   out   1      clk_core    0      last beat of a data half
m_axis_tuser   out   3      clk_core    0      {carrier[1:0], half}
============== ===== ====== =========== ====== ===============================================

AHB-Lite slave and interrupt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ====== =========== ====== ===============================================
port           dir   width  clock       reset  meaning
============== ===== ====== =========== ====== ===============================================
hsel           in    1      clk_fabric         slave select
haddr          in    12     clk_fabric         byte address
htrans         in    2      clk_fabric         transfer type
hwrite         in    1      clk_fabric         write
hsize          in    3      clk_fabric         transfer size
hburst         in    3      clk_fabric         burst type, ignored
hprot          in    4      clk_fabric         protection, ignored
hwdata         in    32     clk_fabric         write data
hready         in    1      clk_fabric         the previous transfer on the bus is complete
hreadyout      out   1      clk_fabric  1      this slave completes its transfer
hrdata         out   32     clk_fabric  0      read data, valid in the last cycle of an OKAY
                                               read
hresp          out   1      clk_fabric  0      ERROR response
irq            out   1      clk_fabric  0      interrupt, active high level
============== ===== ====== =========== ====== ===============================================

Test
~~~~

============== ===== ====== =========== ====== ===============================================
port           dir   width  clock       reset  meaning
============== ===== ====== =========== ====== ===============================================
test_mode      in    1      static             scan test mode, 0 in functional operation
scan_en        in    1      static             scan shift enable, 0 in functional operation
scan_in        in    12     scan_clk           scan chain inputs, not connected until the
                                               chains are stitched
scan_out       out   12     scan_clk    0      scan chain outputs, tied low until the chains
                                               are stitched
============== ===== ====== =========== ====== ===============================================

Sample stream
-------------

A carrier-timeslot arrives as three fields of one carrier, in the order midamble, half 1 and half 2.
Carriers 0, 1 and 2 exist. Each chip takes two beats. Beat b of a field carries antennas
4 (b mod 2) to 4 (b mod 2) + 3 of chip b div 2, antenna 4 (b mod 2) + q in bits 32q + 31 to 32q as
{Q[15:0], I[15:0]}.

========== ===== ====== ======
field      code  chips  beats
========== ===== ====== ======
midamble   0     144    288
half 1     1     352    704
half 2     2     352    704
========== ===== ====== ======

The block reads s_axis_tuser on a field's first beat only, so its value on the other beats does
not matter. A field is well formed when s_axis_tlast is high on its last beat and on no other.

Flow control
~~~~~~~~~~~~

A beat is transferred at a clk_core edge at which s_axis_tvalid and s_axis_tready are both high.
Once a field's first beat has been taken, s_axis_tready stays high up to the beat with
s_axis_tlast, and the source sets the rate within a field. Between fields s_axis_tready is low until
the hold-off rule below is met. It is also low for at least three cycles after an accepted field
and for at least two cycles after a discarded one. The next first beat is therefore transferred at
the fourth edge after an accepted field's last beat at the earliest. After half 2 the head
subtraction keeps s_axis_tready low for about 195 cycles more, which the midamble rule covers in
any case.

The hold-off applies to the first beat of any field, whether the field turns out to be expected or
not:

================================= ==================================================================
next field expected               the first beat is taken once
================================= ==================================================================
half 1                            the estimation, the tail and head words, the first response
                                  refill and the reference Gram of the midamble have ended
half 2                            the solver has read its last sample of half 1 and has started the
                                  back substitution of half 1's last sub-block
midamble                          every sub-block of the halves accepted so far has been solved and
                                  no estimation, refill or reference Gram is still running
================================= ==================================================================

After a core reset the midamble rule is met at once.

Expected fields and malformed input
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A field is expected when its first beat carries the carrier of the carrier-timeslot in process and
the next field code, or, when the block waits for a midamble, carries field code 0 and carrier 0, 1
or 2. Field code 3 and carrier 3 are never expected.

========================================= ===========================================================
input                                     outcome
========================================= ===========================================================
a field that is not expected              consumed through its beat with s_axis_tlast and discarded
an expected field with s_axis_tlast       discarded at that beat
before its last beat
an expected field whose last beat has     discarded, and its further beats are consumed through the
s_axis_tlast low                          beat with s_axis_tlast
========================================= ===========================================================

A discarded field sets FIELD_ERROR one edge after its beat with s_axis_tlast. A discarded field
while a midamble is expected leaves the block waiting for a midamble. A discarded field while a data
half is expected ends the carrier-timeslot. A half accepted before it is still solved and sent, no
later half of that carrier-timeslot is accepted, and a midamble is expected next.

The first beat of an expected midamble has its effect on the registers even when the midamble is
discarded later. It takes the carrier's pending set and sets STATUS.CARRIER, as described under
Commit.

Soft-symbol stream
------------------

An accepted data half gives 88 beats, and halves are sent in the order in which they were
accepted. A half has four beats a symbol for symbols 0 to 21. Beat 4i + j of a half carries codes 4j
to 4j + 3 of symbol i, code 4j + q in bits 16q + 15 to 16q as {Q[7:0], I[7:0]}. Inactive codes give
zero. m_axis_tlast is high on beat 87 only. m_axis_tuser is {carrier, half}, with half 0 for half 1
and 1 for half 2, and it is constant through the half.

The beats of a half are produced in three sub-blocks, beats 0 to 31 (symbols 0 to 7), 32 to 59
(symbols 8 to 14) and 60 to 87 (symbols 15 to 21). m_axis_tvalid may be low between any two beats,
and a sub-block is sent once it is solved and the sub-block before it has been sent.

The sink may hold m_axis_tready low for any time. m_axis_tvalid, m_axis_tdata, m_axis_tlast and
m_axis_tuser then hold until the beat is taken, and no beat is lost, repeated or reordered. Solved
sub-blocks wait for the sink in two solution stores, one for sub-blocks 0 and 2 of each half and one
for sub-block 1, and at most two sub-blocks wait. When the store that the solver needs next is
full, the solver stops before writing its solution, and the hold-off rules then stop the sample
stream at the next field that waits for the solver.

Registers
---------

The registers are 32 bits wide. Only word transfers are taken (hsize = 2 and haddr[1:0] = 0). The
mapped addresses are 0x000 to 0x020 (in release 1.2, 0x000 to 0x01C) and, for each carrier c from
0 to 2, 0x100 + 0x40c to 0x134 + 0x40c. A transfer of another size, to an unaligned address or to an unmapped address ends
with ERROR and has no effect. IDLE and BUSY transfers, and cycles with hsel or hready low, get a
zero-wait OKAY. Reserved bits read 0 and ignore writes. A write to a read-only register ends with
OKAY and has no effect. No register changes when it is read.

ID and FABRIC_STATUS are served in the fabric domain, and are answered also while the core is in
reset. Every other register lives in the core domain and is reached through the bridge.

Control registers
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 8 12 30 20

   * - address
     - register
     - bits
     - access
     - reset
     - meaning
     - side effects
   * - 0x000
     - ID
     - 31:0
     - RO
     - 0x4A440103
     - fixed identification. Bits 31:16 hold 0x4A44, bits 15:8 the major number 1 and bits 7:0
       the register map's revision, which is 3 from release 1.3 and 0 in releases 1.0 to 1.2
       (ID 0x4A440100)
     - none
   * - 0x004
     - LANES
     - 31:0
     - RO
     - LANES (4)
     - number of lanes, the value of the top-level parameter LANES
     - none
   * - 0x008
     - STATUS
     - 0
     - RO
     - 0
     - BUSY, a carrier-timeslot is in process (Status and error bits)
     - none
   * -
     -
     - 3:1
     - RO
     - 0
     - COMMIT_PENDING, bit 1 + c is set while carrier c's shadow set is committed and waits for
       a midamble of its carrier
     - none
   * -
     -
     - 5:4
     - RO
     - 0
     - CARRIER, carrier of the last expected midamble whose first beat was taken
     - none
   * - 0x00C
     - IRQ_STATUS
     - 0
     - RW1C
     - 0
     - HALF_DONE, the last beat of a data half was transferred
     - a write of 1 clears the bit, a write of 0 has no effect
   * -
     -
     - 1
     - RW1C
     - 0
     - FIELD_ERROR, a field was discarded
     - as bit 0
   * -
     -
     - 2
     - RW1C
     - 0
     - SINGULAR, the pivot of an active code was zero or negative
     - as bit 0
   * - 0x010
     - IRQ_ENABLE
     - 2:0
     - RW
     - 0
     - enable of the IRQ_STATUS bit in the same position
     - irq follows (Interrupt)
   * - 0x014
     - COMMIT
     - 2:0
     - WO
     - 0
     - bit c commits carrier c's shadow set, reads 0
     - a write of 1 sets COMMIT_PENDING of that carrier, a write of 0 has no effect
   * - 0x018
     - HALF_COUNT
     - 15:0
     - RO
     - 0
     - data halves whose last beat was transferred since the core reset, modulo 2^16
     - none
   * - 0x01C
     - FABRIC_STATUS
     - 0
     - RO
     - core state
     - CORE_READY, the core is out of reset
     - none, not reset by hresetn
   * - 0x020
     - SAT_COUNT
     - 9:0
     - RO
     - 0
     - soft-symbol parts of the last completed data half that the 8-bit saturation clipped, 0 to
       704 (Saturation count). From release 1.3. In release 1.2 the address is unmapped and an
       access ends with ERROR.
     - none

Shadow sets
~~~~~~~~~~~

Each carrier c from 0 to 2 has a shadow set at 0x100 + 0x40c, written and read over the bus, and an
active set, which the processing uses and which cannot be read. The fields are defined in the
Polaris-JD design plan, section Algorithm.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 8 8 30 20

   * - offset
     - register
     - bits
     - access
     - reset
     - meaning
     - side effects
   * - 0x00 + 4w, w = 0 to 3
     - MIDAMBLE0 to MIDAMBLE3
     - 31:0
     - RW
     - 0
     - bits 32w + 31 to 32w of the basic midamble, bit n being mb[n]
     - none
   * - 0x10
     - SLOT_CONFIG
     - 4:0
     - RW
     - 16
     - K_m, the number of midamble windows, 1 to 16
     - a write with K_m of 0 or above 16 ends with ERROR and leaves the whole register unchanged
   * -
     -
     - 31:16
     - RW
     - 0
     - scrambling code, bit q being sc[q]
     - none
   * - 0x14
     - SCALE
     - 4:0
     - RW
     - 0
     - mf_shift
     - none
   * -
     -
     - 12:8
     - RW
     - 0
     - gram_shift
     - none
   * -
     -
     - 19:16
     - RW
     - 0
     - out_shift
     - none
   * -
     -
     - 27:24
     - RW
     - 0
     - sol_shift
     - none
   * - 0x18 + 4i, i = 0 to 7
     - CODE_MAP0 to CODE_MAP7
     - 3:0
     - RW
     - 0
     - Walsh index of code 2i
     - none
   * -
     -
     - 11:8
     - RW
     - 0
     - window of code 2i
     - none
   * -
     -
     - 15
     - RW
     - 0
     - code 2i active
     - none
   * -
     -
     - 19:16, 27:24, 31
     - RW
     - 0
     - Walsh index, window and active bit of code 2i + 1
     - none

A code is active when its active bit is set and its window is below K_m. The window length is
W = min(16, floor(128 / K_m)). While a carrier's COMMIT_PENDING bit is set, every write to its
shadow set ends with ERROR and has no effect, so a set never takes effect half rewritten. Reads are
always allowed.

Status and error bits
~~~~~~~~~~~~~~~~~~~~~

Every bit below is cleared by a core reset, except CORE_READY.

=============== ========================================= =========================================
bit             set or changed                            cleared
=============== ========================================= =========================================
BUSY            two edges after the first beat of an      two edges after the carrier-timeslot has
                expected midamble. A midamble discarded   no field, computation or soft-symbol beat
                at its first beat does not set BUSY.      left, normally after its last beat
COMMIT_PENDING  at the edge where a COMMIT write with     one edge after the first beat of an
                bit c set takes effect                    expected midamble of carrier c, unless a
                                                          commit of c takes effect at that edge
CARRIER         one edge after the first beat of an       only by a core reset
                expected midamble
HALF_DONE       one edge after the transfer of a beat     by a write of 1
                with m_axis_tlast
FIELD_ERROR     one edge after the beat with              by a write of 1
                s_axis_tlast of a discarded field
SINGULAR        during the factorisation of a sub-block,  by a write of 1
                before its first soft-symbol beat
HALF_COUNT      incremented at the same edge as           only by a core reset, and it wraps from
                HALF_DONE                                 0xFFFF to 0
SAT_COUNT       set at the same edge as HALF_DONE to the  by a core reset, and replaced at the end
                count of the half that has ended          of every half
CORE_READY      within 5 clk_fabric cycles of the first   within 3 clk_fabric cycles after
                clk_fabric edge after rst_core_n rises    rst_core_n falls
=============== ========================================= =========================================

No bit is cleared by a read.

Saturation count
~~~~~~~~~~~~~~~~

Each soft symbol is sat8(rnd(v, out_shift)) of a 16-bit part v of the back substitution's result
d, for I and for Q, with the out_shift of the active set that solved the sub-block (Polaris-JD
design plan, section Algorithm). A part is clipped when rnd(v, out_shift) lies outside -128 to 127,
so that the saturation gives 127 or -128 in its place. A rounded value of exactly 127 or -128 is
not clipped. SAT_COUNT gives the number of clipped I and Q parts of the last data half whose beat
with m_axis_tlast has been transferred, from one edge after that transfer. The count covers all
three sub-blocks of the half, 352 words of two parts, so it lies between 0 and 704 and needs ten
bits.

- Each part is counted once, when its word is read from the solution store. A beat that waits
  behind the output register while the sink holds m_axis_tready low is formed again from the
  assembled words and the store's read register, and is not counted again. Stalls therefore never
  change the count.
- The count of a half starts from zero after the edge that ends the half before it, and every word
  of the next half is read after that edge, so halves sent back to back are counted apart.
- The count is taken into SAT_COUNT at the edge that sets HALF_DONE and increments HALF_COUNT, and
  SAT_COUNT keeps it until the next half ends. A half that a core reset cuts short sets neither
  and is not counted. The reset clears SAT_COUNT and the count in progress, so SAT_COUNT reads 0
  from the reset until the first half after it has ended. A half whose last beat is transferred at
  the last edge before the reset is lost in the same way, as it is for HALF_COUNT.
- A data half that is discarded (FIELD_ERROR) sends no soft symbols and leaves SAT_COUNT unchanged.
- Inactive codes give zero soft symbols, which are never clipped.

Commit
~~~~~~

A write of 1 to bit c of COMMIT marks carrier c's shadow set pending. One edge after the first beat
of an expected midamble of carrier c is taken, a pending set is copied to carrier c's active set and
COMMIT_PENDING of c clears. This happens also when the midamble is discarded later. A midamble of
another carrier leaves the set pending. A midamble of a carrier with no pending set leaves the
active set as it was. The reset active set has K_m = 16 and no active code, so a carrier that was
never committed gives zero soft symbols. The carrier-timeslot uses its carrier's active set until
its last soft-symbol beat, because the next midamble can be taken only once all its sub-blocks are
solved and each solved sub-block keeps its own out_shift.

Interrupt
~~~~~~~~~

irq is high while an IRQ_STATUS bit and its enable are both set. The level is formed in the core and
reaches irq through a two-flop synchroniser on clk_fabric, within 3 clk_fabric cycles of a change of
IRQ_STATUS or IRQ_ENABLE. Because the level and the acknowledge of a write cross on the same edge,
irq shows the effect of a write to IRQ_STATUS or IRQ_ENABLE by the time hreadyout rises to end the
write, unless an event has set a bit again.

Access timing
-------------

The wait states are the cycles with hreadyout low in the data phase. They are given for the nominal
clocks and vary with the phase between them.

============================================================ ============ ========
access                                                       wait states  response
============================================================ ============ ========
IDLE or BUSY, hsel low or hready low                         0            OKAY
other size, unaligned or unmapped                            1            ERROR
ID or FABRIC_STATUS, read or write                           1            OKAY
core register while CORE_READY is low at the address phase   1            ERROR
core register, performed                                     9 to 12      OKAY
core register, refused by the core                           10 to 13     ERROR
============================================================ ============ ========

An ERROR response always takes two cycles, hresp high with hreadyout low and then with hreadyout
high. The block samples an address phase when hsel, hready and htrans[1] are high, and takes hwdata
in the first cycle of the data phase. Accesses are performed one at a time, in the order of their
address phases. A core register access is performed by the core at some edge inside its data phase,
at least five clk_core cycles after the address phase and before the acknowledge returns. That edge
cannot be seen at the ports.

Concurrent events
-----------------

Where two requests meet on one register or resource, the outcome is as follows. Where the table
says the order is free, either outcome is correct.

Register accesses
~~~~~~~~~~~~~~~~~

===================================== =================================================================
events                                outcome
===================================== =================================================================
COMMIT of carrier c and the first     A commit that takes effect at or before the beat's edge is taken
beat of an expected midamble of c     by this midamble. One that takes effect later stays pending for the
                                      next midamble of c. A set already pending is copied and stays
                                      pending when a new commit meets the copy. At the ports, a commit
                                      whose data phase ends before the beat is taken, one whose address
                                      phase comes after the beat stays pending, and between these the
                                      order is free.
shadow write of carrier c and the     A write that takes effect at or before the edge of the copy finds
copy of its set at a midamble         the set pending and is refused with ERROR. A later write is taken.
                                      The copy thus never sees a half-written set. At the ports, a write
                                      whose address phase comes after the midamble's first beat is taken,
                                      one whose data phase ends before the beat is refused, and between
                                      these the order is free.
shadow write or COMMIT while a        Only the shadow set or COMMIT_PENDING changes. The carrier-timeslot
carrier-timeslot of that carrier is   keeps its active set to its end, and a commit is taken by the
in process                            carrier's next midamble.
write of 1 to an IRQ_STATUS bit and   An event that sets the bit at the edge where the write takes effect
an event that sets it                 wins, and the bit stays set. At the ports, an event whose beat is
                                      transferred after the write's data phase ends is kept, one whose
                                      beat is transferred before its address phase is cleared, and
                                      between these the order is free. For SINGULAR the order is free.
write of IRQ_ENABLE and an event      irq is formed from the new IRQ_STATUS and IRQ_ENABLE of the same
                                      edge, and neither change is lost.
read of a register at the edge where  The read returns the value before the change, and the change is
the core changes it                   kept. IRQ_STATUS bits are sticky and no bit is cleared by a read,
                                      and a read cannot lose an event.
read of SAT_COUNT or HALF_COUNT and   A read performed at the edge that sets HALF_DONE returns the
the end of a data half                count of the half before, and a read performed later that of the
                                      half that has ended. At the ports, a read whose address phase
                                      comes at or after the edge where the beat with m_axis_tlast is
                                      transferred returns the new values, one whose data phase ends
                                      before that edge returns the old ones, and between these the
                                      order is free. SAT_COUNT and HALF_COUNT change at the same edge.
                                      Software that reads HALF_COUNT, SAT_COUNT and HALF_COUNT again
                                      and finds both HALF_COUNT values equal holds the count of the
                                      half that HALF_COUNT names, because no half ended between the
                                      edges at which the core performed the three reads.
write to LANES, STATUS, HALF_COUNT    The write has no effect, and the core's change is made.
or SAT_COUNT as the core changes it
two bus accesses                      Performed one at a time in the order of their address phases,
                                      with hreadyout low until each is done.
===================================== =================================================================

Streams and banks
~~~~~~~~~~~~~~~~~

===================================== =================================================================
events                                outcome
===================================== =================================================================
input stage and midamble estimator    Cannot meet. The hold-off after a midamble keeps the sample
on the sample banks                   stream stopped until the estimation has ended.
input stage and response builder on   The input stage has the higher priority and writes at once. The
the sample banks while half 2 comes   builder's reads of the channel estimate wait while the input stage
in                                    holds the bank. Results are unchanged and s_axis_tready stays high.
half 2 and the solver's reads of      Cannot meet. Half 2's first beat waits for the solver's last read
half 1                                of half 1.
next midamble and the solving of the  Cannot meet. The midamble waits until each accepted sub-block is
carrier-timeslot before               solved. New offsets and a new active set therefore cannot reach a
                                      running solve.
response builder and solver on the    The builder writes sub-block s + 1 only after the solver's last
response banks                        read of sub-block s, and the solver starts s + 1 only after the
                                      builder has ended.
soft-symbol stall and the solver      The solver has the higher priority on the solution store and
                                      writes a store only after the sub-block held in it has been sent.
                                      A stall thus delays the solver and, through the hold-off, the
                                      sample stream. No result is lost or sent twice.
===================================== =================================================================

Resets
------

Each reset must be held low for at least 80 ns (8 clk_fabric cycles) with both clocks running.
This lets the two-flop synchroniser in the other domain see the reset and lets the bridge end an
access in flight, about six clk_fabric cycles together, with margin for the phase of the clocks.
The resets may be asserted and released in any order, alone or together. No port takes a transfer
while the logic behind it is in reset. CORE_READY has no reset of its own. It tracks the core
through a fabric reset and is defined two clk_fabric edges after that clock starts.

================================ ==================================================================
event                            outcome
================================ ==================================================================
rst_core_n falls                 The core domain is reset at once. s_axis_tready and m_axis_tvalid
                                 fall, a field being received or a half being sent is lost, the
                                 shadow and active sets, STATUS, IRQ_STATUS, IRQ_ENABLE,
                                 HALF_COUNT and SAT_COUNT take their reset values, and the block waits for a
                                 midamble. CORE_READY and irq fall within 3 clk_fabric cycles.
                                 The fabric domain keeps running.
rst_core_n rises                 The core leaves reset two edges later. s_axis_tready rises at the
                                 third or the fourth edge after the release.
                                 CORE_READY rises within 5 clk_fabric cycles of the first
                                 clk_fabric edge after the release.
hresetn falls                    The AHB-Lite front end and the fabric side of the bridge are reset
                                 at once (hreadyout high, hresp low, hrdata 0, irq low). The core
                                 domain keeps its registers and its work, and both streams go on.
                                 Within three clk_core cycles the core side of the bridge is
                                 cleared as well.
hresetn rises                    An address phase in the first cycle after the release is taken.
                                 irq shows the core's level again within 3 clk_fabric cycles.
both resets                      As for rst_core_n in the core and as for hresetn in the fabric
                                 domain.
================================ ==================================================================

Transfers in flight and first accesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================================== =================================================================
events                                outcome
===================================== =================================================================
core reset during a core register     The access ends with OKAY when the core performed it and answered
access                                before the fabric side saw the reset, otherwise with ERROR. An
                                      OKAY read returns the value from before the reset. The access does
                                      not hang, and nothing is performed after the reset.
core reset during an access to ID or  Served as usual. FABRIC_STATUS shows CORE_READY as sampled in its
FABRIC_STATUS                         data phase.
core reset during a sample field      The field is lost. Beats of it that the source still sends after
                                      the release are taken as a new field under the rules of Expected
                                      fields and malformed input, so it is normally discarded with
                                      FIELD_ERROR. A beat held on the port through the reset is taken
                                      after the release as the first beat of a field. The source may
                                      instead withdraw a beat that the block did not take because of
                                      the reset, and can then restart at a field boundary.
core reset during a soft-symbol half  The rest of the half is lost, and no beat with m_axis_tlast is
                                      sent for it.
fabric reset during a core register   The transfer is abandoned. The core performs the access or not,
access                                and the order is free, but not after the reset has reached the
                                      core.
fabric reset during stream transfers  No effect on either stream.
access in the first cycle after       Taken and performed, for core registers too when CORE_READY is
hresetn rises                         high, because CORE_READY is not reset by hresetn.
access in the first cycle after       ID and FABRIC_STATUS are served. A core register access ends with
rst_core_n rises                      ERROR, since CORE_READY is still low. Core registers are reached
                                      once FABRIC_STATUS reads CORE_READY high.
===================================== =================================================================

In test mode (test_mode high) both domains run on scan_clk and rst_core_n resets the core
registers directly, without the synchroniser. With scan_en low in test mode, the behaviour at the
ports is free except for this reset.
