Polaris-JD design plan
======================

Polaris-JD is the uplink joint detector of one sector of a TD-SCDMA base station. It takes one
carrier-timeslot at a time from the upstream sample buffer, estimates each user's channel and
frequency offset from the midamble, and solves each data half for up to 16 codes over eight
antennas. The block is one flat level, ``polaris_jd``, in IHP SG13G2 on a restricted cell list, with
a 130 MHz core clock and 14 SRAM macros. This document is the specification: it fixes the
arithmetic bit for bit, the units and their interfaces, the memories, the schedule, the clocks and
the floorplan. The ports and registers are specified in the Polaris-JD interface specification.

Algorithm
---------

A carrier-timeslot holds a midamble field of 144 chips and two data halves of 352 chips. A data
half carries 22 symbols of every active code at spreading factor Q = 16. Up to K = 16 codes are
active, and the midamble carries K_m channel windows (1 to 16) of W = min(16, floor(128 / K_m))
taps each. Every code is assigned to one window, and codes that share a window share a channel and
a frequency offset.

Processing order for one carrier-timeslot:

1. Midamble estimation: channel estimate per window and antenna, leakage-corrected half
   estimates, frequency offset per window.
2. Tail preparation: the 15 chips after data half 1 and the correction for the first 15 chips of
   data half 2 are formed from the midamble field and the channel estimate.
3. Response building for each sub-block: each active code's chips are convolved with its window's
   channel and rotated by the window's phase ramp at the sub-block's reference symbol.
4. Reference Gram, once per carrier-timeslot, from the responses of half 1, sub-block 0.
5. Per sub-block: matched filter with per-symbol phase correction, Cholesky factorisation of the
   phase-rotated block-tridiagonal Gram matrix, forward and back substitution, soft-symbol output.

Sub-blocks
~~~~~~~~~~

Each data half is cut into three sub-blocks: symbols 0 to 7, 8 to 14 and 15 to 21. The reference
symbol i_s of a sub-block is its first symbol (0, 8 or 15). Each sub-block is solved as its own
block-tridiagonal system. Interference from symbols of the neighbouring sub-blocks is not
subtracted. The reference model measures the loss against a solution of the whole half, and the
result is given under Model results.

Number formats and operators
----------------------------

All data are two's complement integers. A complex value has a real part I and an imaginary part
Q of the same width. The following operators are used throughout, applied to I and Q separately.

============== ==============================================================================
operator       definition
============== ==============================================================================
rnd(v, n)      floor((v + 2^(n-1)) / 2^n) for n >= 1; v for n = 0
sat16(v)       v limited to [-32768, 32767]
sat8(v)        v limited to [-128, 127]
shr(v, n)      rnd(v, n) for n >= 1; sat16(v * 2^(-n)) for n <= 0
conj(z)        (I, sat16(-Q))
============== ==============================================================================

All sums of products are exact. Every product of two 16-bit values and every sum in this section
fits a 40-bit accumulator, so the order of accumulation never changes a result. Rounding happens
only where a formula applies rnd.

Chip alphabets
~~~~~~~~~~~~~~

A complex chip takes one of the values 1, j, -1, -j, coded in two bits as 0, 1, 2, 3 (the value is
j^code). Multiplying a sample by a chip or by its conjugate needs no multiplier.

* Midamble: mc[n] = j^(n mod 4) * (1 - 2 * mb[n]) for n = 0 to 127, where mb[n] is bit n of the
  carrier's MIDAMBLE registers (bit n mod 32 of word n / 32).
* Spreading code of code k: c_k[q] = j^(q mod 4) * (1 - 2 * sc[q]) * (1 - 2 * parity(walsh_k AND q))
  for q = 0 to 15, where sc[q] is bit q of the carrier's scrambling code and walsh_k is code k's
  4-bit Walsh index (Hadamard row).

Phase and rotation
~~~~~~~~~~~~~~~~~~

A phase is a 22-bit unsigned fraction of a turn (2^22 units a turn, wrapping). A frequency offset
omega_w is a signed 16-bit phase step per chip in the same units, so that omega_w = 1 is
2^-22 turn a chip (at 1.28 Mchip/s, 0.305 Hz). An offset of 1.5 kHz is 4,915 units.

rot(z, phi) rotates a 16-bit complex value z by the 22-bit phase phi:

1. idx = ((phi + 2^10) >> 11) mod 2048, an 11-bit angle.
2. quadrant = idx >> 9, r = idx mod 512.
3. With the table S[i] = min(32767, round(32768 * sin(2 * pi * i / 2048))) for i = 0 to 512:

   ========= ============ ============
   quadrant  sine s       cosine c
   ========= ============ ============
   0         S[r]         S[512 - r]
   1         S[512 - r]   -S[r]
   2         -S[r]        -S[512 - r]
   3         -S[512 - r]  S[r]
   ========= ============ ============

4. I' = sat16(rnd(I * c - Q * s, 15)) and Q' = sat16(rnd(I * s + Q * c, 15)).

Note that rot(z, 0) scales z by 32767 / 32768, which can change the last bit.

Time axis
~~~~~~~~~

Chip times count from the first chip of half 1: half 1 occupies times 0 to 351, the midamble field
352 to 495 and half 2 496 to 847. The centre of the midamble's periodic part is time 432, which is
the reference for every phase. For half hf (0 or 1) and symbol i, P(hf, i) = 496 * hf + 16 * i is the
time of the symbol's first chip.

Midamble estimation
~~~~~~~~~~~~~~~~~~~

r[a][p] is the sample of antenna a (0 to 7) at midamble field chip 16 + p, for p = 0 to 127. The
estimator works on positions s = 0 to N - 1 with N = K_m * W. Position s belongs to window
w = s div W and tap t = s mod W.

1. Half correlations: g_h[a][s] = sum over p = 64h to 64h + 63 of r[a][p] * conj(mc[(p - s) mod 128]),
   for h = 0, 1.
2. Channel estimate: hc[a][s] = sat16(rnd(g_0[a][s] + g_1[a][s], 7)).
3. Strong positions: P[s] = sum over a of (I^2 + Q^2) of hc[a][s], exact. Position s is strong when
   8 * P[s] >= Pmax_w and Pmax_w > 0, where Pmax_w is the largest P of the positions of its window w.
4. Reconstruction from the strong positions:
   e[a][p] = r[a][p] - sum over strong s of hc[a][s] * mc[(p - s) mod 128].
5. Residual half correlations: d_h[a][s] = sum over p = 64h to 64h + 63 of e[a][p] * conj(mc[(p - s) mod 128]),
   and leakage-corrected half estimates q_h[a][s] = sat16(rnd(64 * hc[a][s] + d_h[a][s], 6)).
6. Offset sum per window over its strong positions:
   Z_w = sum over a and strong s = wW + t of conj(q_0[a][s]) * q_1[a][s].
7. Angle theta_w by the vectoring CORDIC below, and omega_w = theta_w (the halves are 64 chips
   apart, so a 16-bit fraction of a turn between halves equals the step per chip in 2^-22 units).
   Windows w >= K_m get omega_w = 0.

A 64-chip half correlation g_h alone carries the leakage of every other position, and with all
windows in use that leakage can cancel between the halves and leave the angle arbitrary. Steps 4 and
5 remove the leakage of the strong positions from each half estimate. They are restricted to strong
positions because a half of 64 chips cannot resolve 128 unknowns: a reconstruction from every
position also reproduces the phase change between the halves and removes the offset with the
leakage. The reference model measures both effects (Model results).

Vectoring CORDIC. The shift n >= 0 is the least for which both parts of Z_w >> n (arithmetic shift)
lie in [-2^15, 2^15). X = Re(Z_w) >> n and Y = Im(Z_w) >> n, held in 18 bits. If X < 0, then X = -X,
Y = -Y and theta = 2^15; otherwise theta = 0. Then for i = 0 to 13: if Y >= 0, X' = X + (Y >> i),
Y' = Y - (X >> i) and theta = theta + A[i]; otherwise X' = X - (Y >> i), Y' = Y + (X >> i) and
theta = theta - A[i], with A[i] = round(atan(2^-i) * 2^16 / (2 * pi)). theta is kept modulo 2^16 and
read as a signed 16-bit value. Z_w = 0 gives theta = 0.

Tail and head chips
~~~~~~~~~~~~~~~~~~~

The matched filter of the last symbol of a half reads 15 chips past the half. For half 1 these are
the first 15 chips of the midamble field less the midamble's own contribution. For half 2 they are
zero, because the guard period is not carried. The first 15 chips of half 2 contain the delayed end
of the midamble, which is subtracted as they arrive. For f = 0 to 14:

* tail[a][f] = sat16(x_mid[a][f] - sum over s < N with (s mod W) <= f of hc[a][s] * mc[(f - 16 - s) mod 128]),
  where x_mid[a][f] is midamble field chip f.
* head[a][f] = sum over s < N with (s mod W) > f of hc[a][s] * mc[(f - s) mod 128], held as sat16, and
  half 2 chip f is stored as sat16(x[a][f] - head[a][f]).

Responses
~~~~~~~~~

For code k in window w_k, antenna a and response tap n = 0 to W + 14:

* conv[a][k][n] = sum over t = max(0, n - 15) to min(W - 1, n) of c_k[n - t] * hc[a][w_k * W + t]
* b[a][k][n] = sat16(rnd(conv[a][k][n], 2))
* For sub-block s of half hf with reference symbol i_s:
  B[a][k][n] = rot(b[a][k][n], (omega_{w_k} * (P(hf, i_s) + n - 432)) mod 2^22)

Taps n > W + 14 up to 30, and every tap of an inactive code, are zero.

Matched filter
~~~~~~~~~~~~~~

x[a][c] is chip c of the half for c = 0 to 351, and tail[a][c - 352] (half 1) or 0 (half 2) for c = 352
to 366. For symbol i of sub-block s and code k:

* y0[k][i] = sum over a = 0 to 7 and n = 0 to 30 of conj(B[a][k][n]) * x[a][16i + n]
* y1[k][i] = sat16(rnd(y0[k][i], mf_shift))
* y[k][i] = rot(y1[k][i], (-16 * omega_{w_k} * (i - i_s)) mod 2^22)

The rotation makes the matched filter use the same per-symbol phase as the Gram blocks below.

Reference Gram
~~~~~~~~~~~~~~

From the responses of half 1, sub-block 0 (i_s = 0), for k <= l:

* T0[k][l] = sat16(rnd(sum over a and n = 0 to 30 of conj(B[a][k][n]) * B[a][l][n], gram_shift))

and for all k, l:

* T1[k][l] = sat16(rnd(sum over a and n = 0 to 14 of conj(B[a][k][n + 16]) * B[a][l][n], gram_shift))

T0[k][l] for k > l is conj(T0[l][k]). T0[k][k] has its imaginary part set to zero.

Sub-block matrix
~~~~~~~~~~~~~~~~

A sub-block of N_s symbols (8 or 7) has M = 16 N_s unknowns, indexed r = 16 (i - i_s) + k. Only the
lower band is used: entries (r, c) with r >= c in the same symbol or in adjacent symbols. For
row symbol I, column symbol J (I = J or I = J + 1), row code k and column code l:

* G = T0[k][l] if I = J (for k >= l this is conj(T0[l][k])), or conj(T1[l][k]) if I = J + 1.
* A[r][c] = rot(G, (omega_{w_l} * P(hf, J) - omega_{w_k} * P(hf, I)) mod 2^22)

Cholesky factor
~~~~~~~~~~~~~~~

The factor L is stored as 16-bit values with L L^H = 2^14 A. It is lower block-bidiagonal. Columns
are taken in order c = 0 to M - 1. For every row r >= c in the band:

* v[r][c] = 2^14 * A[r][c] - sum over m < c of L[r][m] * conj(L[c][m]), the sum running over the m for
  which both L[r][m] and L[c][m] lie in the band.

The pivot is the real part of v[c][c]. If it is not positive the column is singular: y_c = 0 and
sh_c = 0, and every L[r][c] is zero. Otherwise:

1. sh_c is the even integer (possibly negative) for which m = Re(v[c][c]) * 2^(-sh_c) lies in
   [2^14, 2^16); m is taken with floor for sh_c > 0.
2. Seed: y0 = SEED[(m >> 8) - 64] with SEED[j] = min(32767, round(2^22 / sqrt(256 * (j + 64) + 128)))
   for j = 0 to 191.
3. One Newton step: t = (y0 * y0) >> 14, u = m * t, w = max(0, 3 * 2^30 - u) >> 15,
   y_c = min(32767, (y0 * w + 2^15) >> 16).

y_c approximates 2^22 / sqrt(m). The off-diagonal entries are

* L[r][c] = shr(sat16(rnd(v[r][c], 14)) * y_c, 8 + sh_c / 2), saturated to 16 bits, for r > c.

The diagonal of L is not stored: the substitutions use (y_c, sh_c) in its place.

Substitution and soft symbols
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Forward, for r = 0 to M - 1, with the solution gain sol_shift (0 to 15):

* acc = 2^(7 + sol_shift) * y[r] - sum over m < r of L[r][m] * z[m]
* z[r] = shr(sat16(rnd(acc, 7 + sol_shift)) * y_r, 15 + sh_r / 2 - sol_shift), saturated to 16 bits

The gain is applied after the rounded accumulator has been multiplied by y_r, so that the rounded
value keeps the scale of y and never saturates where y does not.

Back, for r = M - 1 down to 0:

* acc = 2^7 * z[r] - sum over m > r of conj(L[m][r]) * d[m]
* d[r] = shr(sat16(rnd(acc, 7)) * y_r, 15 + sh_r / 2), saturated to 16 bits

Both sums run over the band. The soft symbol of code k and symbol i is
sat8(rnd(d[r], out_shift)) for I and Q, with r = 16 (i - i_s) + k. Inactive codes give zero, since
their responses, Gram rows and pivots are zero.

With data symbols s of unit amplitude, d is close to 2^(sol_shift + gram_shift - mf_shift) * s. The
gain sol_shift lets y and the Gram blocks both use the 16-bit range (gram_shift near mf_shift) while
the soft symbols of QPSK land near plus or minus 64 (sol_shift near 6 + out_shift). z is about
sqrt(T0[k][k]) times d, so with the Gram diagonal near 2^14 an out_shift of 2 or more saturates z
unless gram_shift is raised by about 2 (out_shift - 1).

Units
-----

================== ============================= ================================================
unit               modules                       function
================== ============================= ================================================
input stage        jd_input_stage                sample stream slave, field decode, hold-off,
                                                 sample bank writes, head subtraction
midamble estimator jd_estimator                  correlation, reconstruction, residual
                                                 correlation, CORDIC, tail and head words
response builder   jd_builder                    code and channel convolution, phase ramp,
                                                 response bank writes
lane array         jd_solver, jd_lane_array,     matched filter, reference Gram, Gram rotation,
                   jd_lane                       Cholesky updates, substitution
sub-block Cholesky jd_pivot                      pivot normalisation, seed, Newton step
output and control jd_output_stage, jd_slot_seq, soft-symbol stream, carrier-timeslot sequence,
                   jd_regs, jd_ahb_slave,        AHB-Lite slave, bridge, registers, saturation
                   jd_bridge_core,               count (release 1.3), clocks and resets
                   jd_clock_reset, polaris_jd
================== ============================= ================================================

Internal interfaces
~~~~~~~~~~~~~~~~~~~

Every unit runs on the core clock and is reset by the synchronised core reset. Commands from the
sequencer are one-cycle pulses, and each ends with a one-cycle done pulse.

========================= ==================== ===================================================
command, from jd_slot_seq  unit                 done when
========================= ==================== ===================================================
est_start                 jd_estimator         channel estimate, omega, tail and head words written
build_start (hf, s)       jd_builder           every response word of the sub-block written
gram_start                jd_solver            T0 and T1 written to the factor banks
solve_start (hf, s)       jd_solver            three events: samples_done (last sample bank read),
                                               responses_done (last read of response words 0
                                               to 495), and
                                               solve_done (solution of the sub-block written)
send_start (hf, s)        jd_output_stage      last beat of the sub-block accepted by the sink
========================= ==================== ===================================================

The active register set of the carrier in process (midamble, K_m, W, scrambling code, code map and
shifts) is presented by jd_regs to all units from a midamble's acceptance to the next one. The
sequencer queues out_shift with each sub-block's send command, so the soft symbols of a sub-block
that is still being sent when the next midamble is taken keep the shift of their own set. The active
sets of the three carriers are kept in factor bank words 506 to 511 (Factor-bank layout). In the
cycle of take_set and the next, jd_regs writes a pending shadow set there. While a carrier's commit
is pending its shadow set refuses every write (interface specification), and a write that finds
the set free is performed at the earliest at the end of the cycle after take_set, so the two
words hold exactly the set at that edge. jd_regs then reads the carrier's set into its output
registers, which hold it four to six cycles after take_set, long before the estimator starts. Three
stored flags, cleared by the core reset, mark the carriers whose words have been written, and a
carrier without the flag gets the reset set. The estimator holds omega_w for all 16 windows until
the next est_start.

Bank access
~~~~~~~~~~~

Each macro sits behind a wrapper with a registered read port: read data is valid two cycles after
the cycle in which the read was presented, and it holds until the next read. Where a bank has more
than one client, a fixed-priority arbiter (jd_bank_arbiter) grants one request a cycle, and a client
holds its request until it is granted. The one exception is the solver's copy of a group's column
words into the response banks (Factor-bank layout), which is made only in a cycle in which all four
response banks are granted and is dropped otherwise. The sequencer keeps clients of a bank apart in
time wherever the carrier-timeslot sequence allows, so the arbiter settles only two overlaps: the
input stage against the response builder in half 2, and a refill against the solver's copies in the
response banks.

=============== ========================================= ===========================================
banks           clients, by priority                      use
=============== ========================================= ===========================================
sample 0 to 3   input stage, estimator, builder, solver   samples, channel estimate, tail and head
response 0 to 3 builder, solver                           rotated responses of one sub-block
factor 0 to 3   solver (the register block through the    reference Gram, factor, pivots, active
                solver's port while the solver is idle)   register sets
vector 0 and 1  solver, output stage                      matched filter and z (vector 0), solution d
                                                          (vector 1), and d of the back substitution
                                                          below 8 lanes (vector 0)
=============== ========================================= ===========================================

Front end
---------

The front end receives the sample stream, estimates channel and offsets from the midamble field
and builds the rotated responses of each sub-block. It consists of the input stage, the midamble
estimator and the response builder. All three units use the sample banks, which hold more than
the data half while a carrier-timeslot is estimated.

Sample bank layout
~~~~~~~~~~~~~~~~~~

The data half, the tail and the head words keep the layout given under Memories. The midamble
field, the channel estimate and the estimator's scratch data are stored antenna by antenna, so
that one read of the four banks returns eight consecutive chips of one antenna. Value x of
antenna a lies in bank ((x div 2) + a) mod 4, in bits 31:0 for even x and 63:32 for odd x.

=========== =============================== =================================================
words       contents                        word of value x of antenna a
=========== =============================== =================================================
0 to 127    hc[a][s], zero from N up to the 16 a + s div 8
            next multiple of 16
128 to 255  e[a][p] mod 2^16 (estimation)   128 + 16 a + p div 8
128 to 159  power sums P[s] (estimation)    128 + s div 4, bank s mod 4, bits 34:0
256 to 319  high parts of e (estimation)    256 + 8 a + p div 16, see below
336 to 479  midamble field chip f           336 + 18 a + f div 8
480 to 494  tail[a][f]                      native, as chip 352 + f of half 1
495 to 509  head[a][f]                      native
=========== =============================== =================================================

The high part of e is e_hi = (e + 2^15) >> 16 as 8-bit I and Q. Four chips share a 16-bit field
each of one word, chip p in bits 16 (p mod 4) + 15 to 16 (p mod 4), in bank
(F[(p div 4) mod 4] + a) mod 4 with F = (2, 0, 3, 1), which keeps the three writes of four e
values in three different banks. The power sums are written after step 1 and overwritten by e in
step 4.

Input stage
~~~~~~~~~~~

jd_input_stage takes a beat whenever s_axis_tvalid and s_axis_tready are high. Between fields,
s_axis_tready follows accept_enable one cycle late, and it is low in the cycle after field_ok or
field_error, while accept_enable still shows the previous rule. The first beat decides whether the
field is expected: with expect_midamble_any a midamble of carrier 0, 1 or 2, otherwise the field
and carrier given by expect_field and expect_carrier. An expected field raises field_start in the
cycle after its first beat.

Each beat of an expected field is registered and written in the next cycle: a midamble beat as
four half-word writes in the antenna-major layout, a data beat as two full words (banks 0 and 1
for the even beat, 2 and 3 for the odd beat). The input stage has the highest priority on the
sample banks, so every write is taken in its cycle, and an assertion checks it.

============================== ===================================================================
event                          outcome
============================== ===================================================================
last beat with s_axis_tlast    field_ok once the last write is done; for half 2 after the head
                               subtraction
s_axis_tlast before the last   field_error with that beat (with field_start for a first beat)
last beat without s_axis_tlast further beats consumed through s_axis_tlast, then field_error
unexpected field               consumed through s_axis_tlast, then field_error; nothing written
============================== ===================================================================

For half 2 the head subtraction follows the last beat. For f = 0 to 14 and two banks at a time it
reads head[f] and chip f, writes sat16(chip - head) back and then writes zeros to word 480 + f of
all four banks. Read data is captured two cycles after each granted read, so lower-priority
readers of the same banks do not disturb it. The subtraction takes 195 cycles.

Midamble estimator
~~~~~~~~~~~~~~~~~~

jd_estimator computes the correlations and convolutions of steps 1, 4, 5 and of the tail and head
words with 16 accumulating lanes, or with 8 below 8 lanes of the lane array (Estimator of the 4-lane
build). Every sum has the form sum over chips of x times a midamble chip,
and each midamble chip is a sign and a power of j. The estimator turns the power of j of each
input into a sign and a choice of I or Q and takes four consecutive inputs as a block. Two small
tables (Re and Im parts) hold the sums and differences of the block's two input pairs and its first
and third input, and from them a lane forms any signed sum of the four inputs or of their first
one, two or three inputs. Each lane adds one such sum per cycle to each of its I and Q
accumulators, chosen by four midamble bits and the lane's own power of j. One block a cycle thus
gives 64 chip products a cycle.

================ ==================================================================================
stage            function
================ ==================================================================================
command          loops of the step, row reads of eight values on even cycles, pattern base
row              read data of the four banks, kept with the bank of each slot
funnel           four values of the block, masked (strong positions, taps past W), added into the
                 two tables, lane index and sign per lane from the pattern window
tables           two tables (Re and Im parts) of six 17-bit entries (pair sums and differences,
                 first and third input), lane controls
lanes            16 lanes, 25-bit I and Q accumulators and a drain register each
output unit      bias (r, hc or x_mid) four values at a time, rounding, saturation, bank writes
offset sums      conj(q_0) q_1 over two cycles on two pairs of 16 x 9 multipliers, one window adder,
                 vectoring CORDIC
================ ==================================================================================

The lanes hold 16 positions (steps 1 and 5) or 16 output chips (step 4 and the tail and head
passes). At the first block of a pass each lane moves its sum to the drain register and restarts.
The output unit reads the drains in lane order, adds the bias value, rounds and saturates, and
writes hc and e four values at a time and the tail and head words one at a time. It uses the odd
cycles of the banks and the command stream the even ones. The description of a pass (kind, antenna,
group, half, window and tap) is handed to the output unit when the first block of the next pass is
issued.

================ ========================= ====================================== ===============
step             lanes over                blocks of the pass                     result
================ ========================= ====================================== ===============
1                positions 16 G to 16 G+15 r[a][0..127], 32 blocks                hc, power sums
strong positions                           two sweeps of P over each window       strong bits
4                chips 16 P to 16 P+15     hc[a][s] of strong s, N/4 blocks       e = r - conv
5                positions 16 G to 16 G+15 e[a][0..63] and e[a][64..127]          q_0, q_1
tail and head    f = 0 to 14               window-aligned blocks of hc, prefixes  tail, head
================ ========================= ====================================== ===============

The first lane read comes one cycle after the drain moves, and the next pass may drain only once
the last lane has been read. The drain hold counts from the issue of an event to the next first
block, and the event gap to the next event.

======================== ======================================= ==========================
pass                     lane reads                              drain hold, event gap
======================== ======================================= ==========================
steps 1 and 4            one lane a cycle, 16 cycles             17, 24
step 5 half 0            one lane a cycle, 16 cycles             17, 16
step 5 half 1 (q_1)      one lane every other cycle, 8k cycles   8k + 1, 8k
                         for k strong chunks
tail                     lanes 4c to 4c + 3 every other cycle    48, 48
                         from step 14 c (c = 0 to 3), 48 cycles
head                     one lane every other cycle, 29 cycles   30, 36
======================== ======================================= ==========================

Bias values come from reads of half a row (four values in two adjacent banks), one for each group
of four lanes. The first read is presented three cycles before the first lane read, and the others
follow 4, 8 or 14 cycles apart for the paces above. In the tail pass each such read falls in
the pause after the last write of the group before. The head pass reads no bias, so its 15 lanes
are read every other cycle without pauses, and its last write lands before the first bias read of
the next tail pass. The output unit's reads and writes share one address, and an assertion checks
that a bias read never meets a write. A tail pass is always followed by the head pass of its
antenna, so its event gap equals its drain hold. A group of four hc or e values is written from the
output unit's own five-entry line one cycle after the group is complete, so that the write lands on
an odd cycle.

Step 1 runs group by group over the eight antennas, so that the power sum P[s] of each position is
complete after antenna 7 of its group. The multipliers of the offset sums square hc for P. A short
pass then reads P twice per window, first for the window's largest value and then for the strong
bits, one position a cycle. The largest value is kept in the real sum of window-sum slot 0, which
is idle until the first offset product and marked empty until then.

The tail and head words are the masked sums given under Tail and head chips, taken over
window-aligned blocks. Tail word f counts only the taps t <= f and head word f only the taps t > f,
so a block of four consecutive taps of one window needs a prefix of its inputs. The three prefix
kinds of the tables provide it, and the head pass feeds the block in reverse order.

Step 5 needs q_h only at strong positions, since the offset sums take no other. Lanes 4c to 4c + 3
form chunk c of the group in process, and a chunk is strong when any of its four positions is. Every
step 5 pass of a group takes its chunks in one order, the strong chunks in increasing c and then the
others. The q_0 half-pass reads all four chunks, one lane a cycle, and the q_1 half-pass only the
first k, the strong ones (at least one), one lane every other cycle. Both passes use the same
order, so q_1 of a lane still meets its q_0 in the q line, and the bias reads follow it too. A
group's window sums end with the last lane that antenna 7's q_1 half-pass reads. Step 5 of one
antenna and group takes 34, 36, 44 or 52 cycles for one to four strong chunks.

Step 5 runs before the tail and head passes, so that its last shifts and the final CORDIC run are
hidden behind them. est_done still follows the last tail and head write. q_0 of the 16 positions
goes into a 17-word line, and the q_1 values of half 1 leave the output unit every other cycle.
The real part of conj(q_0) q_1 is taken as q_1 arrives, with q_0 at entry 15, and the imaginary
part in the next cycle, with q_1 at entry 0 and q_0 at entry 16. conj(q_0) negates Q with
saturation, so a Q of -32768 enters the product as -32767. One adder keeps the window sums of 40
bits, with a flag for an empty sum instead of a clear. A window goes to the CORDIC once all antennas
of the group holding its last position have been summed, and omega is written as each window ends.
Windows K_m and above keep zero. The power sums of step 1 rotate through the first 16 words of the
q line, which step 1 leaves idle, with bits 34 to 32 in a 48-bit line beside it.

e needs up to 24 bits. It is stored as e mod 2^16 and e_hi. A flag for each antenna and half,
set by the e values of chips 0 to 63 and 64 to 127, marks a half whose high parts are not all zero,
and only such a split half is correlated from both parts. A half whose e all fit 16 bits gives the
same q from its low part alone, because e_hi is zero there and e mod 2^16 read as a signed value
is e.

A split half is correlated in one pass of 32 blocks, the 16 blocks of e_hi followed by the 16 of
e mod 2^16. At the first low block every lane clamps its high sum h to -96 to 96 and moves it up by
16 bits, so that the pass ends with 2^16 clamp(h) + d, and the output unit takes it as a plain q
pass. d and 64 b each lie within 2^21 in magnitude, so the lane sum stays within
96 x 2^16 + 2^21 < 2^24, inside the 25-bit accumulators and drains. The clamp never changes q. At
h >= 96 the exact sum 2^16 h + d + 64 b + 32 is at least 2^21 + 32, and q saturates at 32,767 with
h and with 96 alike. At h <= -96 it is below -2^21, and q saturates at -32,768. At h = 95, q can
still be 31,744. An assertion in each lane checks at the shift that h lies within -4,096 to 4,096,
the range that the bound on e_hi below gives for a sum of 64 high parts.

Case split_clamp tests the clamp at its edge. On its carrier 0 it keeps the reset value of the
MIDAMBLE registers (mc[n] = j^n), and antenna 0 has e = -127 x 32252 in both halves, so every high
sum is clamped, and a low part of 32,764 leaves q saturated at a clamp of 96 but not at 95. On its
carrier 1 a midamble with large sidelobes gives half 0 of antenna 0 high parts of 4 with high sums
of at most 22, inside the clamp.

The number formats bound the high parts over every legal input, that is 16-bit samples, any value of
the MIDAMBLE registers and every K_m and W. The I part of hc[a][s] mc[(p - s) mod 128] is plus or
minus one part of hc, at most 2^15 in magnitude, and at most K_m W <= 128 positions are strong, so
the reconstruction lies within plus or minus 2^22 and e within 2^22 + 2^15. e_hi therefore lies in
-64 to 64, and h within plus or minus 64 x 64 = 4,096. The midamble decides how much of this a
legal input reaches. With every position strong, e[a][p] is r[a][p] less 1/128 of the sum over q of
R(p - q) r[a][q], up to the rounding of hc, where R(d) is the periodic autocorrelation of mc.
R(0) = 128 cancels r[a][p], so the magnitude of e is at most 2^8 times the sum of the magnitudes of
R(d) for d = 1 to 127, plus 64 for the rounding. For the midamble of the testbench's cases that sum
is 416, so e lies within plus or minus 106,560 and e_hi lies in -2 to 2. Full-scale samples with the
signs of R(d) reach 106,495 to 106,497 in both halves of every antenna (case split_wide), with high
parts of plus or minus 2. With fewer strong positions the kernel becomes a partial correlation and
the bound grows. A midamble with large sidelobes goes much further. The reset value of the MIDAMBLE
registers gives mc[n] = j^n, and samples r[a][p] = 32767 j^(p + a) with N strong positions give
e = -(N - 1) x 32767 j^(p + a). That is a high part of plus or minus 63 and high sums of 4,032 in
magnitude at N = 128, and 62 and 3,968 at N = 126 (case split_bound). Since every split half takes
the same pass, the size of its high parts does not change the estimation time.

Splits happen only with samples near full scale. Step 5 runs group by group over the 16-position
groups in use. A split half lengthens a group by 14 cycles in half 1. In half 0 it lengthens it by
16, 14, 6 or 0 cycles for one to four strong chunks, because the pass of half 0 waits for the q_1
reads of the antenna before, which take 8k cycles. With all eight groups in use that is at most 128
cycles a half.

Cycles from est_start to est_done in the testbench's cases, by the rule below, with 16 and with 8
accumulating lanes (Estimator of the 4-lane build):

================ ========= ================= ======================== =============
case             K_m (W)   16 lanes          8 lanes                  split halves
================ ========= ================= ======================== =============
workload         8 (16)    7,691 and 7,819   14,323 and 14,355
offset_pos       8 (16)    7,883             14,361
offset_neg       8 (16)    7,627             14,307
fullscale        8 (16)    7,659             14,313
zero             8 (16)    7,301             14,243
tail             8 (16)    7,419             14,243
malformed        8 (16)    7,675, 7,627 and  14,355, 14,307 and
                           7,627             14,291
rewrite          8 and 4   7,755 and 4,723   14,323 and 8,897
codes16_km16     16 (8)    8,395             14,489
codes1           13 (9)    8,217             13,751
km2              2 (16)    3,491             6,689
clipped          8 (16)    8,603             16,033                   7
matched          4 (16)    5,571             10,659                   15
split_all        8 (16)    9,227             17,867                   15
split_wide       8 (16)    9,371             18,091                   16
split_clamp      8 (16)    8,587 and 8,587   14,955 and 14,955        2 and 2
split_sidelobes  8 (16)    9,371             18,091                   16
split_bound      14 (9)    9,419             18,187                   16
chain_limits     4 (16)    4,723             8,875
solution_gain    8 (16)    7,819             14,355
inactive_windows 4 and 8   4,787 and 7,563   8,913 and 14,307
================ ========= ================= ======================== =============

The 16-lane times are measured in the case runs at 8 and 16 lanes, and the 8-lane times in those at
4 lanes. Step 1 takes 2,048 cycles with 16 lanes and 4,096 with 8, and the strong-position pass 292
at K_m = 8 or 16. The count depends on the strong chunks of each group and on the split halves. With
every chunk strong and no split it is 8,459 cycles at K_m = 8 with 16 lanes and 14,505 with 8, and
with every half of the eight antennas split it is 9,371 and 18,091 cycles (cases split_wide and
split_sidelobes). The rule below gives the longest estimation over every K_m with every position
strong and every half split at K_m = 14 (W = 9), 9,419 cycles with 16 lanes and 18,187 with 8, which
case split_bound measures. Its last group holds 14 positions in four strong chunks, and its tail and
head passes take three blocks a window, 42 a pass against 32 at K_m = 8 or 16.

Estimator of the 4-lane build
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Below 8 lanes of the lane array (top parameter LANES) the estimator is generated with 8
accumulating lanes, which brings it within its area budget (Area budget, Budget). The blocks of
every pass are those of the 16-lane estimator, and the lanes hold half as many positions or chips,
so the passes of steps 1, 4 and 5 are twice as many and each antenna takes two tail and two head
passes:

================ ============================ ==============================================
step             lanes over                   passes
================ ============================ ==============================================
1                positions 8 G to 8 G + 7     groups G < ceil(N / 8), antennas 0 to 7 in each
4                chips 8 P to 8 P + 7         antennas 0 to 7, P = 0 to 15 in each
5                positions 8 G to 8 G + 7     groups G < ceil(N / 8), antennas 0 to 7, halves
                                              0 and 1
tail and head    f = 0 to 7, then f = 8 to 14 antennas 0 to 7, in each the tail and head
                                              passes of f = 0 to 7 and then of f = 8 to 14
================ ============================ ==============================================

A group of 8 positions holds two chunks, so a q_1 half-pass reads one or two. The q line holds nine
words, with q_0 met at entry 7 and its negated Q kept at entry 8, and the power sums of step 1
rotate through its first eight words with their top bits in a 24-bit line. A tail pass reads its two
chunks 14 cycles apart in 22 steps, and a head pass reads its 8 lanes every other cycle. Lane 7 of
the passes of f = 8 to 14 would give word 15 and is not read. Every pass keeps the drain hold and
event gap of the 16-lane pass table. The reads and writes of 8 lanes end earlier within them, so
bias reads and writes stay apart as before. The passes, the order of the chunks and the output
unit's paces are otherwise unchanged, and every result is the same bit for bit. From 8 lanes of the
lane array up the estimator keeps 16 lanes and every cycle given above.

With 8 lanes a split half lengthens a group by 14 cycles in half 1, and by 16 or 14 cycles in half 0
for one or two strong chunks. With all sixteen groups in use that is at most 256 cycles a half.

Estimation time
^^^^^^^^^^^^^^^

The estimation time, from the edge that takes est_start to est_done, follows from the case's settings
by one rule: N = K_m W positions in G = ceil(N / 16) groups, the number k_g of strong chunks of each
group (taken as one where none is strong), and for each antenna and half whether it is split. The
passes are issued in this order:

================ =========================================== ===================================
step             passes                                      blocks of a pass, row reads
================ =========================================== ===================================
1                groups g < G, antennas 0 to 7 in each       32, a read on each even block
strong positions (no blocks)                                 step 4 starts 2 N + 36 cycles after
                                                             the last block of step 1
4                antennas 0 to 7, groups 0 to 7 in each      2 ceil(N / 8), a read on each even
                                                             block
5                groups g < G, antennas 0 to 7, halves 0     16, a read on each even block; a
                 and 1                                       split half 32, a read on every
                                                             fourth of the first 16 and on each
                                                             even one after them
tail and head    antennas 0 to 7, a tail pass and then a     ceil(W / 4) for each of the K_m
                 head pass                                   windows, four taps each; a block
                                                             reads a row unless its values lie in
                                                             the row read last
================ =========================================== ===================================

A row holds eight values from the even position at or below the first value of the block that reads
it, and the first block of every pass reads. Cycles count from 1 after the edge that takes est_start.
One block issues a cycle. A block that reads, and the first block of a pass, issue only on even
cycles. The first block of a pass issues only once the drain hold of the last event has passed, and
when a pass of the same step before it has not been drained yet, it is an event and also waits for
the last event's event gap. An event takes the drain hold and the event gap of the pass that it
drains from the pass table above, with k = k_g for the q_1 half-passes; step 1 and step 4 passes
have a drain hold of 17 and an event gap of 24. The last pass of each step is drained by a flush
event on the first even cycle that these waits allow, so the first pass of the next step is no
event. est_done comes 38 cycles after the cycle that follows the
flush of the last head pass.

With 8 accumulating lanes the rule takes groups of 8: G = ceil(N / 8) groups in steps 1 and 5, with
k_g counted over the two chunks of each group, groups 0 to 15 in step 4, and for each antenna the
tail and head passes of words 0 to 7 followed by those of words 8 to 14. Drain holds, event gaps and
the 38 cycles to est_done are unchanged. Step 4 starts 2 N + 34 cycles after the last block of
step 1, two cycles sooner than with 16 lanes, since the output unit is idle sooner after the last
hc pass.

The rule gives each of the 27 estimation times of the table above, measured in the testbench's cases
with 16 and with 8 lanes, and with 16 lanes those of eight further settings measured once (K_m = 1,
5, 9, 10, 11, 12, 13 and 14, with code 0 active in a window whose first position is odd, and with
split halves at W = 12 and 14). These eight settings have not been measured with 8 lanes.
``model/timing.py`` implements it from the model's estimate (the strong positions and the high parts
of e). A change of the estimator's schedule changes this rule and the model, and the case generator
then writes new times for the testbench.

The field after an accepted midamble is taken 288 + 1 + E + B + R + 3 cycles after the midamble's
first beat, with no gaps in the sample stream: 288 beats of the midamble field to field_ok, est_start
one cycle later, the estimation time E, the first build B, the reference Gram R and three cycles from
gram_done to the first beat. B is 3,979 cycles from est_done when code 0 is active and 3,976 when it
is not (Response builder). R does not depend on the case: 17,627, 8,835, 6,634 and 6,638 cycles at 4,
8, 12 and 16 lanes, as measured in every case run at 4 lanes and in the case runs at 8, 12 and 16
lanes. The case generator writes these times at the four lane counts into each case's
data_start.memh, and the testbench's case runs without gaps compare every field after an accepted
midamble with them at the lane count that LANES reads.

The estimator is the only client of the sample banks while it runs. The hold-off keeps the input
stage out, and the builder starts after est_done. Its pipeline therefore assumes every request
granted, and a concurrent assertion checks it.

Response builder
~~~~~~~~~~~~~~~~

jd_builder produces one antenna of one response word per cycle. It takes the banks in order, within
a bank the antenna of bits 31:0 before the antenna of bits 63:32, and for each antenna all 16 codes
in order with the taps n = 0 to 30. A fetch unit reads hc of the antenna for the active codes, one
word (two positions) per read, into a queue of two reads. It captures each word two cycles after
its grant, so the priority of the input stage in half 2 only slows it down. A 16-tap line shifts in
hc[w_k W + n] for an active code and n < W, and zero otherwise. It feeds a 16-input sum of the taps
with the code chips as signs and quarter turns (two stages) and the rounding
b = sat16(rnd(conv, 2)). Because the taps past W are zero, the line is empty again after tap
W + 14 of each code. Inactive codes and the taps W + 15 to 30 therefore give zero words and need no
separate fill. The phase starts at 16 omega_w (31 hf + i_s - 27), which is
omega_w (P(hf, i_s) - 432), and grows by omega_w a tap. A one-value rotator turns b by the phase,
and the result is written to response word 31 k + n of the pair's bank under the write mask of the
antenna's half.

The builder has the highest priority on the response banks, so its writes are always taken (a
concurrent assertion checks it).

The build takes 8 x 16 x 31 + 10 = 3,978 cycles from build_start when code 0 is active, since the
tap line then waits three cycles for the first hc word; when code 0 is inactive the line runs ahead
of the fetch and the build takes 3,975 (Estimation time). It writes
one response bank in each of 3,968 consecutive cycles unless the fetch stalls, which it may do while
the input stage writes half 2. A refill starts two cycles after responses_done. At 12 lanes its
writes begin about 20 cycles before the factorisation of the sub-block before it starts and end 219
to 814 cycles before that factorisation ends. While they run, every copy of column words into the
response banks is dropped (Factor-bank layout), so the factorisation reads its column words from the
factor banks. A cached beat is issued only for a copy that was made, so it can meet a builder write
only after a copy made in a gap of a refill. In the workload run the refills write without a gap,
and no cached beat waits. The lost copies make a factorisation under a refill about 250 cycles
longer than one without (4,170 against 3,920 cycles for a sub-block of seven blocks at 12 lanes),
which the measured cycle counts include (Schedule).

Rotator and tables
~~~~~~~~~~~~~~~~~~

jd_rotator computes rot(z, phi) for COUNT values that share one phase. It looks up S[r] and
S[512 - r] together in jd_sine_pair_table, which holds the first octant (257 entries of both
values), and swaps or negates the pair by octant and quadrant into registered s and c. The second
stage forms I c - Q s and I s + Q c from four products and rounds them by 15 bits, and the third
saturates them to 16 bits. phi is taken with valid and z one cycle later, so that a caller can
present z from its own output register. The latency is three cycles from valid to out_valid, and
enable holds the pipeline.

jd_sine_table (513 entries of the quarter-wave table, 16-bit output), jd_sine_pair_table and
jd_seed_table (the 192 SEED entries, 15 bits) are case statements written by scripts/gen_tables.py.

Solver
------

The solver runs four phases on one lane array: the reference Gram once a carrier-timeslot, and for
every sub-block the matched filter, the Cholesky factorisation with the forward substitution folded
in, and the back substitution. The array has ROWS = LANES / 4 rows of four lanes (one row below 8
lanes, the remaining lanes unused). A row operand is broadcast along a row and a column operand down
a column from staging registers. A lane multiplies, adds and accumulates in 5 cycles from its
operands to its drain register, so the next dot product starts without a gap.

Lane mapping
~~~~~~~~~~~~

================ =============================== =============================== ==============================
phase            row operand (one a lane row)    column operand (one a column)   reads a bank in 8 cycles
================ =============================== =============================== ==============================
matched filter   response B[a][k][n], code k     sample x[a], chip 16 i + n      3 response at most, 4 sample
                                                                                 words
reference Gram   response word of code k         response word of code l (conj)  at most 3 + 4 response words
Cholesky         L[r][m], L[r][m+1] of row r     conj(L[c][m]) of column c       1 factor word a row and column
back             conj(L[m][r]), diagonal lanes   d[m]                            2 factor words a cycle at most,
                                                                                 or 1 factor and 1 vector 0 word
                                                                                 below 8 lanes
================ =============================== =============================== ==============================

Each period of 8 cycles covers the 8 antennas of one tap, one antenna a cycle, since a bank word
holds an antenna pair. A matched-filter tile takes one code a lane row, three codes at most, by 4
symbols and loops over the 31 taps. The reference Gram computes T0[k][l] for k <= l and T1 in tiles
of the same shape. Bank b reads the row words of a period in cycles 2b to 2b + 2 and the column
words in cycles 2b + 3 to 2b + 6 of the period before. A word read in cycle 2b + 7 would arrive a
cycle after the lanes take its low antenna, so the fourth row of a 16-lane array idles in both
phases and works only in the factorisation and the back substitution. The phase correction is
applied to each rounded matched-filter output in the post path of the stream (jd_solver_stream), on
one sine table and one multiplier. The Gram rotation is applied as an entry enters its Cholesky
accumulator, by a rotator that can conjugate its input.

Factor-bank layout
~~~~~~~~~~~~~~~~~~

A 64-bit factor word holds two complex 16-bit entries.

============== ========================================= ====================== =================
entries        word                                      bank                   words a bank
============== ========================================= ====================== =================
T0[l][k], l<=k pair p = l / 2: k if p < 4, else 8 + k    (k + p) mod 4          0 to 23
T1[l][k]       24 + 2 k + (p >= 4)                       (k + p) mod 4          24 to 55
pivots         56 + c / 8                                (c / 2) mod 4          56 to 71
L, block J     72 + 54 J + offset                        (row + pair) mod 4     54 a block
active set c   506 + 2 c: midamble, windows and Walsh    0 to 3                 506 to 511
               indices of the codes; 507 + 2 c: K_m, W,  0 for 507 + 2 c
               scrambling code, active codes, shifts
============== ========================================= ====================== =================

A pivot entry is {10'b0, sh_c[5:0], 1'b0, y_c[14:0]}, two columns to a word. Inside a block of 16
rows the 22 words of the block's own rows come first (slot k - 1 if p < 4, else 6 + k), then the 32
words of the next block's rows (22 + 2 k + (p >= 4)). y and z use vector bank 0 and d vector bank 1,
at word 128 slot + r for row r = 16 (i - i_s) + k of the sub-block, where slot is bit 0 of the
sub-block index. Below 8 lanes the back substitution also writes d[r] into vector bank 0 at the
word of z[r], once the row's z has been read, and its lanes read d[m] from there.

During the factorisation the Cholesky sequencer keeps copies of the current group's column words in
the response banks at words 496 to 511, which hold no response, with column word j of pair P in bank
(j + P) mod 4 as in the factor banks. The first tile of a group writes each copy two cycles after
its own read of the word, and the group's later tiles read the copies instead of the factor banks.
A copy is written only in a cycle in which all four response banks are granted, and a word whose
copy was not made is read from the factor banks. The copies are invalidated when the next group's
first tile is taken, after the last beat of the group before, so a copy is never overwritten while
a tile can still read it. A copy of the last tile of a group can still land after the next group's
first tile has cleared the copies. Each beat therefore carries the generation of the copies, and a
copy of an older generation is written but not marked valid.

Factorisation schedule
~~~~~~~~~~~~~~~~~~~~~~

Columns are taken in groups of four. The pivot chain handles the diagonal group's four rows and, at
two lane rows or more, the next group's four. It updates them first, drains each pivot, computes
(y_c, sh_c) in the pivot unit in 9 cycles (an assertion checks at most 10 cycles after the final
update) and publishes the group's constants. The other rows of the band, and the z row of the
forward substitution, are tiles of ROWS rows by 4 columns that run while the chain waits, and are
scaled by a row engine with one shared scaling unit.

The chain holds rows c0 to c0 + 7 as entry 4 r + j (row c0 + r, column c0 + j). The 26 entries in
use are the lower triangle of the diagonal rows, with their pivots, and all four columns of the next
group's rows. A row's partial sum arrives in 37 bits (at most 28 terms of magnitude 2^31). The 15
entries that take updates keep 35 bits: a partial sum beyond 2^33 in magnitude is limited to that
bound as it arrives, and since an update adds less than 2^31 and an entry takes at most three,
such an entry still ends beyond 2^30, where its scale saturates with the same sign as without the
limit. The seven off-diagonal entries of column 0 (rows c0 + 1 to c0 + 7) take no updates. Their
scale input is sat16(A - x), with x the partial sum above the rounding plus its borrow, and since
A has 16 bits every x beyond -2^16 to 2^16 - 1 gives the same result, so each keeps x limited to
17 bits for I and Q, formed once as the row arrives. The four diagonal entries, the pivot of column c0 among
them, are kept apart as the real part of 2^14 A minus the partial sum and the updates, and the pivot
unit reads only these.

The chain has one complex multiplier, in three stages, for its updates, its scaling and the pivot
unit's three products. A factor entry is scaled as u conj(y_c), with u = sat16(A - sum / 2^14 -
borrow) formed at the issue and y_c a real operand, and the product is rounded by 8 + sh_c / 2 (shr)
and saturated to 16 bits. One operation issues a cycle, in this order: the updates of the diagonal
entries and the last updates of the diagonal rows, the scales of the diagonal rows, the last updates
of the next rows, their scales, then the other updates. The pivot unit claims the multiplier two
cycles ahead, and nothing issues in those cycles. A scale can therefore issue a few cycles later
than on a scaler of its own. A group at 12 lanes takes about 145 cycles and is bound by the pivot
loop (pivot 9 cycles, scale 5, diagonal update 4, issue 1, for each of four columns), not by the
multiplier's 56 operations. The pivot unit takes the pivot from the chain's diagonal register,
which no update writes after the pivot is issued. The seven off-diagonal entries of column 0 keep
17 bits, and the entries that take updates 35 bits, with a row sum beyond plus or minus 2^33 limited
on arrival. Both are exact because a larger value saturates the entry's factor word, and an
assertion checks that every updated sum fits 35 bits.

With one lane row (4 lanes) a tile carries a single row, so the chain's rows arrive far apart and a
group waits for them much longer than its pivot loop takes. jd_solver then builds the chain without
the next group's rows (parameter NEXT_ROWS = 0 at ROWS = 1). Rows c0 + 4 to c0 + 7 go to the row
engine as ordinary rows of the group, at the head of its other rows, and the next group's chain
tiles wait for them in the feed's scoreboard like any other row. The chain keeps only the ten
entries of the diagonal rows, fetches six reference Gram words a group and holds one fetched word at
a time. Its 16 operations a group leave the multiplier mostly idle, so it runs at half rate on two
of the four real multipliers. The first cycle forms ar br and ai bi, the second ai br and ar bi on
the same multipliers, and the product leaves four cycles after the issue, where it left after three.
An operation keeps the next cycle's issue out. Because the pivot unit's products share the first
multiplier, no operation issues while the pivot unit runs or in the cycle of its start, which is
foreseen a cycle ahead from the registers' next values. Assertions check the foresight and that no
shared product meets an operation in its second cycle. At two lane rows or more the chain, the feed
and the multiplier are built as before, and every cycle count there is unchanged.

Measured in the testbench's workload at 4 lanes with the four-cycle row engine, with the cycle
means over its 352 groups, and the area from make breakdown at LANES = 4:

========================================= ============= ================
figure                                    next rows     diagonal rows
                                          in the chain  only
========================================= ============= ================
group, from its start to its end          302           304
publication after the last diagonal row   40            55
operations on the multiplier, workload    19,232        5,632
data half (at most 79,800)                61,242        61,450
carrier-timeslot (at most 205,833)        147,803       148,191
jd_solver_chain, synthesized (um2)        384,206       209,719
jd_solver_chain, registers                3,765         1,971
========================================= ============= ================

A group's length stays set by the lanes' tiles. Of the 208 cycles added to a half, 60 come from the
next rows' move to the row engine, 8 from the single place for a fetched word and 140 from the
multiplier's half rate (88, 0 and 300 of the 388 added to a carrier-timeslot).

The row engine (jd_solver_rows) starts a row in phase 0 of a four-cycle grid, so rows can follow
each other every four cycles. Column j of a row passes the scaler 7 j cycles after the start, and
the products with the group's constants t are placed so that each unit takes one operand a cycle
when rows follow each other at that rate:

=============================== ================================ ==========================
unit                            work of one row                  cycles after the start
=============================== ================================ ==========================
scaler (two real multipliers)   w0, w1, w2, w3                   0, 7, 14, 21
X (three real multipliers)      L0 t10, L0 t30, L1 t21, L2 t32   5, 6, 12, 19
Y (two real multipliers)        L0 t20, L1 t31, two cycles each  6 and 7, 12 and 13
=============================== ================================ ==========================

X takes the L of L0 t10, L1 t21 and L2 t32 from the scaler's result in the cycle in which it
appears (4, 11 and 18), and L0 of L0 t30 from the register that keeps it. Each product is formed
whole in one stage, and the update of w in the next cycle subtracts it from the running value, in
cycles 6, 7, 13 and 20 for X and 7, 8, 13 and 14 for Y. A row leaves the pipeline after stage 6,
and the two factor words of an L row, or the four vector words of a z row, enter write queues of
four entries 11 and 25 cycles after the start. Rows ahead take one of four operand slots, which
hold the reference Gram halves read from the factor banks and then 2^14 A from the rotator, or y
from vector bank 0 for a z row. Each register group of the row engine that loads only in some
phases of the grid or on an event runs on a clock gate whose enable is true exactly in its load
cycles, so a register keeps no multiplexer to hold its value.

A row's running value (2^14 A, or 2^(7 + sol_shift) y for a z row, minus its partial sum) is kept
in 35 bits and limited to plus or minus 2^33 as it enters the pipeline. Each of its three updates
adds less than 2^31, so the update sums x_new and y_new never leave the 35 bits, and a limited value
still ends beyond 2^31 with its true sign, where the rounded L or z saturates as it would without the
limit. Without the limit (2^34 - 1 until release 1.1's freeze) a z row wrapped at sol_shift 15 and
gave wrong soft symbols (case solution_gain). An assertion checks that every update sum of a row in
flight fits 35 bits. Only singular pivots take the chain's sums to their own limits (case
chain_limits, SINGULAR set).

Below 8 lanes (ROWS = 1) the row engine is built for a row every eight cycles. With one lane row
the four-cycle engine started 5,968 rows in the 4-lane workload, 2,128 of them four cycles after the
row before, 1,492 eight cycles after it and the rest twelve or more. The wait for the slower
engine adds about 1,300 cycles to a data half, and with the next group's rows on the row engine as
well (pivot chain, one lane row above) the 4-lane workload takes 62,878 cycles a data half
(Schedule). The engine starts a row in phase 0 of an
eight-cycle grid. The scaler keeps the cycles of the four-cycle engine, and X also takes the two
products of Y, which is not built, so the engine has five real multipliers instead of seven:

=============================== ======================================== ==========================
unit                            work of one row                          cycles after the start
=============================== ======================================== ==========================
scaler (two real multipliers)   w0, w1, w2, w3                           0, 7, 14, 21
X (three real multipliers)      L0 t10, L0 t20, L0 t30, L1 t21, L1 t31,  5, 6, 7, 12, 16, 19
                                L2 t32
=============================== ======================================== ==========================

The six products fall in distinct phases of the grid, and each update subtracts its product in the
next cycle (6, 7, 8, 13, 17 and 20), so the running values share one update path. A row moves one
stage on after every phase 7 and stays four stages in the pipeline. w1, w2 and w3 take six
registers a part instead of twelve, and L0, L1 and L2 one register each. The write times, the write
queues, the running value's limit and every rounding are those of the four-cycle engine. Two operand
slots are kept instead of four, which costs the 4-lane workload 104 cycles a data half. At
LANES = 4 the row engine synthesizes to 250,899 um2, against 351,105 um2 for the four-cycle engine
(make breakdown).

The back substitution runs on the diagonal lanes with a post path of its own and writes d once the
output stage has freed the solution slot. The post path forms L[r + 1][r] conj(d[r + 1]) on two
multipliers in the first two cycles of a row and scales the row's result on the same two multipliers
in its sixth cycle, so a row takes 8 cycles. With two or three terms a cycle (8 lanes or more) the d
values of the band stay in a window of 32 registers. With one term a cycle the lanes read d[m] from
vector bank 0 beside L[m][r]. That port then serves, in order of priority, the d write at the end of
a row, the z read of a row two ahead and the d read of the lanes, so the lanes give up their read in
the cycles of the d write and of the z read.

Memories
--------

=============== ===================================== =====================================================
banks           macro                                 contents and layout
=============== ===================================== =====================================================
4 sample banks  RM_IHPSG13_1P_512x64_c2_bm_bist       bank b holds antennas 2b (bits 31:0) and 2b + 1 (bits
                                                      63:32), each as {Q[15:0], I[15:0]}. Words 128 to 479:
                                                      the data half, chip c at word 128 + c. Words 480 to
                                                      494: the 15 chips after the half. Words 495 to 509:
                                                      head[f] for half 2. Words 0 to 127 and 336 to 479
                                                      hold the channel estimate and the midamble field
                                                      antenna by antenna (Front end, Sample bank layout).
4 response      RM_IHPSG13_1P_512x64_c2_bm_bist       bank b holds antennas 2b and 2b + 1 as above, word
banks                                                 k * 31 + n for code k and tap n (496 words).
                                                      Words 496 to 511: copies of the column words of
                                                      the group in factorisation.
4 factor banks  RM_IHPSG13_1P_512x64_c2_bm_bist       the reference T0 (136 entries) and T1 (256), the
                                                      factor of one sub-block (at most 2,752 entries) and
                                                      its pivots (y_c, sh_c), two entries a word. Words
                                                      506 to 511: the active register sets.
2 vector banks  RM_IHPSG13_1P_256x32_c2_bm_bist       one complex value a word. Vector 0: y and then z of
                                                      two sub-blocks (slot s mod 2, 128 words each), and
                                                      below 8 lanes d over z during the back substitution.
                                                      Vector 1: d of two sub-blocks.
=============== ===================================== =====================================================

A_DLY is tied to 1 and the BIST inputs are tied inactive. The macro's clock-to-output is 6.56 ns at
the slow corner, so each read port is captured by a register at the macro with no logic in front of
it.

Carrier-timeslot sequence
-------------------------

The sequencer accepts fields in the order midamble, half 1, half 2 of one carrier. The sample stream
is held off (s_axis_tready low) so that a field never overwrites words that are still to be read:

=================================== =========================================================
after                               the next field is accepted once
=================================== =========================================================
the midamble's last beat            estimation has ended, the tail and head words are written,
                                    and the first refill and the reference Gram have ended
half 1's last beat                  the last sample read of half 1's last sub-block has ended,
                                    and that sub-block's back substitution has started
half 2's last beat                  half 2's last sub-block has finished all its work on the
                                    lanes (its back substitution has written every solution)
a field ending in field_error       no unit has work left: the estimation, the reference Gram,
                                    every build and every solve of the accepted fields have
                                    ended
=================================== =========================================================

The second row lets half 2 arrive while the lanes finish half 1's last sub-block, so that half 2's
first sub-block starts on free lanes as soon as its samples are in, and a half's time from its first
beat to its last soft symbol includes no wait for the lanes. The back substitution takes longer than
the 704 beats of a half. The third row also keeps the next midamble from replacing the offsets and
the code set while the last sub-block's factorisation still uses them.

The response banks are guarded in both directions: the builder writes the responses of sub-block
s + 1 only after the solver's responses_done for sub-block s, and the solver starts sub-block s + 1
only after the builder's done. The refill of half 1's sub-block 1 also waits for the end of the
reference Gram, which reads the responses of the first refill.

The vector banks hold two sub-blocks, in two stores chosen by bit 0 of the sub-block's number
within its half, so that sub-block 2 of half 1 and sub-block 0 of half 2 share a store. The solver
writes a solution into a store only after the output stage has sent the sub-block that the store
held before. A long stall of the soft-symbol stream
therefore stops the lanes and, through the rows above, the sample stream, and no result is lost.

Schedule
--------

At 12 lanes a data half must take at most 28,000 cycles from its first beat to its last soft symbol,
and a carrier-timeslot at most 72,222 cycles, counted from the midamble's first beat to the last soft
symbol of half 2, with the source always valid and the sink always ready. The design is built with 4
lanes. The testbench's workload test measures both in this way, with every wait of the RTL included,
at 4 lanes and at 12 lanes with the top parameter LANES overridden in the simulator
(make throughput-12, with WORKLOAD_CASE naming the case; the workload case has K_m = 8 and 16
codes). make lane-counts runs the workload in the same way at 8 and 16 lanes, the other row counts
of the lane array, and compares every soft symbol with the model:

===== =============== ========== ================
lanes case            data half  carrier-timeslot
===== =============== ========== ================
4     workload        62,878     157,595
4     split_wide      62,878     161,327
4     split_bound     62,878     161,423
8     workload        32,900     84,991
12    workload        26,350     70,143
12    clipped         26,350     70,927
12    split_all       26,350     71,551
12    split_wide      26,350     71,695
12    split_clamp     26,350     70,914
12    split_sidelobes 26,350     71,695
12    split_bound     26,350     71,743
16    workload        25,030     67,575
===== =============== ========== ================

At 12 lanes the workload keeps a margin of 1,650 cycles to the budget of a half and of 2,079 cycles
to that of a carrier-timeslot. Each half of an antenna whose e exceeds 16 bits adds up to 128
cycles to the estimation at K_m = 8 (Midamble estimator). Case clipped, with seven such halves,
meets the budget by 1,295 cycles. Case split_all has samples far past full scale on every antenna
and fifteen such halves, and it meets the budget by 671 cycles. Case split_wide has midamble
samples with high parts of e of plus or minus 2 in all sixteen halves and every chunk strong, the
limit of the testbench's midamble with every position strong. Its estimation takes 9,371 cycles and
its carrier-timeslot 71,695 cycles, which meets the budget by 527 cycles. Case split_sidelobes has a
midamble with large sidelobes and samples that follow them on every antenna, so all sixteen halves
have high parts of 5, with every position strong. It takes the same 9,371 and 71,695 cycles as
split_wide, where a second pass for its halves took 11,019 and 73,348 cycles. Case split_clamp
meets the budget by 1,308 cycles.

The cycles outside the estimation change little with e, and the longest estimation that any e gives
is 9,419 cycles, at K_m = 14 with every position strong and every half split (Midamble estimator).
That is 1,600 cycles more than the workload's 7,819, so the workload with such an estimation would
take 71,743 cycles a carrier-timeslot, 479 within the budget. Case split_bound has these settings,
with high parts of 62 in every half, and takes 71,743 cycles, as that sum gives.

At 4 lanes the budgets scale inversely with the lane count to 84,000 cycles a data half and
216,666 a carrier-timeslot. The workload keeps 5% of each as margin (79,800 and 205,833 cycles), so
that settings that take longer than the workload, such as the longest estimation, stay within the
budget. The 4-lane figures above include the estimator's 8 accumulating lanes (Midamble estimator),
the pivot chain without the next group's rows and the eight-cycle row engine (Factorisation
schedule). The workload's 62,878 and 157,595 cycles lie 16,922 and 48,238 cycles within these
limits, and case split_bound, with the longest estimation, takes 161,423 cycles, 44,410 within the
limit of a carrier-timeslot. A 5 ms subframe of 650,000 cycles therefore holds four carrier-timeslots
of any setting at 4 lanes (162,500 cycles each).

Model results
-------------

The reference model in ``model/`` follows the Algorithm section bit for bit in integer arithmetic
(``model/jd_model.py``), including the strong positions of the midamble estimation, the solution gain
sol_shift and the saturating conj. It also holds a floating-point zero-forcing solver that solves either
a whole data half or each sub-block on its own, from the model's channel estimate or from the true
channel. Scenarios (``model/channel.py``) carry random QPSK data of unit amplitude per part, Rayleigh
or fixed-gain multipath per window and antenna, a frequency offset per window applied at the
receiver, complex Gaussian noise and 16-bit rounding and saturation of the samples. The basic
midamble is 0x8773917F, 0x245ADEC6, 0x2AEA7D0E, 0x020C28D3 (MIDAMBLE0 to MIDAMBLE3), an m-sequence
of 127 chips with one chip added and improved by bit flips, with periodic sidelobes of at most 8.

Error figures are the power of the difference between soft symbols and a reference, divided by the
power of the reference, over the active codes. Floating-point solutions are scaled by
2^(sol_shift + gram_shift - mf_shift - out_shift) into soft-symbol units. Every figure comes from
``model/measure.py`` over 20 carrier-timeslots per point, except the table of test vectors, which
``model/gen_cases.py`` prints. Each subsection names the option that reproduces it.

Schedule
~~~~~~~~

``model/schedule.py`` counts one data half with 16 codes, 8 antennas and W = 16. Its count is the
planning estimate from which LANES = 12 was chosen for the throughput budget, and it models the
Cholesky factor and the back substitution as first planned: column pairs on R by 2 tiles and 9
cycles a row. The RTL takes groups of four columns on tiles of ROWS by 4 with the pivot chain, and
8 cycles a row (Factorisation schedule), and its own figures are the measured ones under Schedule.
In the model the lanes form a grid of R rows and C columns with R + C <= 8, so that the row and
column operands of one cycle come from the four banks of a kind at one read per bank per cycle. A
lane runs one dot product at a time with one accumulator and a drain register.

================== ======================================================= ==========================
phase              mapping                                                 bank reads
================== ======================================================= ==========================
matched filter     codes on one side of the grid and symbols on the other  response banks: R words
                   (3 codes by 4 symbols at 12 lanes). A lane accumulates  per bank in 8 cycles;
                   one y0 over 248 terms, antenna innermost, so one word   sample banks: C words per
                   serves two cycles.                                      bank in 8 cycles
reference Gram     codes k on rows and l on columns. T0 takes only the     response banks: R + C
                   tiles that touch k <= l (15 tiles of 248 cycles at 12   words per bank in 8 cycles
                   lanes), T1 all 24 tiles of 120 cycles.
Gram rotation      each T0 or T1 entry passes the rotator as the first     factor banks: 8 entries a
                   term of its Cholesky tile.                              cycle
Cholesky updates   column pairs (c, c + 1) on R rows by 2 columns (6 by 2  factor banks: R + 2
                   at 12 lanes), R band rows at a time, terms m < c in     entries a cycle
                   lockstep. The lane of (r, c + 1) leaves out m = c and
                   the scaler adds L[r][c] conj(L[c + 1][c]) before it
                   scales, so a tile never waits for its own pivot.
pivot chain        accumulator to y_c in 10 cycles, then scaling 3,        none
                   pair fix-up 3, store 1 and operand read 3 cycles
substitution       one row per lane, z or d broadcast to every lane; the   factor banks: 8 entries a
                   chain is accumulate 4, round and scale 4, forward 1     cycle; vector: 2 values
                                                                           (read port, forwarding)
================== ======================================================= ==========================

Cycle counts for one data half (``model/measure.py --only 1``). The input column is the wait for the
chips of sub-block 0, the output column the last sub-block's 28 beats. The carrier-timeslot adds the
midamble's 288 beats, 8,651 cycles of estimation (K_m = 8), 3,978 cycles of first refill, the
reference Gram and two halves without overlap. The builder's later refills, of 3,978 cycles each,
run behind the Gram rotation, the Cholesky factor and the substitutions of the sub-block before.
The count leaves out the longer factorisation under a refill (Response builder).

===== ====== ======= ======== ======== ======= ======= ====== ====== ============= ======= ========
lanes input  matched Gram     Cholesky forward back    output half   half x L / 12 ref.    carrier-
             filter  rotation                                                      Gram    timeslot
===== ====== ======= ======== ======== ======= ======= ====== ====== ============= ======= ========
6     289    17,877  1,392    16,884   4,033   4,033   31     44,539 22,270        12,463  114,458
8     289    11,925  1,048    12,767   3,888   3,888   31     33,836 22,557        8,807   89,396
10    289    11,925  1,607    11,018   3,533   3,533   31     31,936 26,613        8,311   85,100
12    289    8,949   1,345    9,288    3,168   3,168   31     26,238 26,238        6,607   72,000
16    289    5,973   1,345    9,288    3,168   3,168   31     23,262 31,016        4,407   63,848
===== ====== ======= ======== ======== ======= ======= ====== ====== ============= ======= ========

At 12 lanes the model gives a data half 26,238 cycles, within 28,000, and a carrier-timeslot
72,000 cycles, 222 within 72,222. The Cholesky factor and the substitutions are bounded by the factor
banks and by the pivot and substitution chains, so 16 lanes gain only in the matched filter and the
reference Gram and miss the scaled figure (31,016). At 6 and 8 lanes a half meets the scaled figure,
and so does a carrier-timeslot scaled in the same way by L / 12 (57,229 and 59,597 cycles). Unscaled,
only 12 and 16 lanes keep a carrier-timeslot within 72,222 cycles. The strong positions change only
the estimation, which the count takes at the 8,651 cycles measured before the area recovery (7,301
to 8,395 in the testbench's cases since), and sol_shift adds no cycles.

Sub-block edge loss
~~~~~~~~~~~~~~~~~~~

Workload scenario: K_m = 8, 16 codes (two a window), three Rayleigh paths a window, 10 dB signal to
noise per antenna, shifts by the rule under Test vectors (``model/measure.py --only 2``).

=============================================== ======================= ==================
comparison                                      offsets within 1.5 kHz  no offset
=============================================== ======================= ==================
float sub-blocks against float whole half       -22.2 dB                -22.3 dB
same, edge symbols 0, 7, 8, 14, 15, 21 only     -16.8 dB                -16.8 dB
bit-exact against float sub-blocks              -24.4 dB                -24.9 dB
bit-exact against float whole half              -20.2 dB                -20.4 dB
float whole half against sent symbols           -8.0 dB                 -8.4 dB
bit-exact against sent symbols                  -7.8 dB                 -8.3 dB
bit errors, bit-exact (of 28,160)               470                     258
bit errors, float whole half                    425                     227
=============================================== ======================= ==================

The quantisation loss of the bit-exact solver (-24 to -25 dB) lies 2 dB below the edge loss (-22 dB),
and both lie well below the error against the sent symbols, which the channel estimate sets. Offsets
within 1.5 kHz cost about 0.5 dB against the sent symbols. The quantisation loss depends on the
shifts and on where the forward substitution applies the gain (next subsection).

Scaling
~~~~~~~

The forward substitution rounds its accumulator by 7 + sol_shift and saturates it to 16 bits before
the multiplication by y_r, so the rounded value is the forward residual of y at the scale of y. Among
the test vectors only case fullscale, where y is driven into saturation, saturates it, and the
workload below never does. The gain is therefore free to bring d to the level of the soft symbols
while y uses its range (mf_shift) and the largest T0 diagonal lies in [2^13, 2^14) (gram_shift). The
alternative of rounding by 7 and shifting by 15 + sh_r / 2 after the multiplication puts the gain into
the 16-bit value, which then holds about 2^sol_shift times the residual and saturates unless sol_shift
is 0 or 1.

The range that is left to watch is z. z is close to sqrt(T0[k][k]) times d, so with the largest T0
diagonal in its top octave and d near 64 the peaks of z reach about 2^14. out_shift 1 doubles d and
takes z to the edge of its range, and out_shift 2 saturates a quarter of z. gram_shift two above
the rule (T0 two octaves lower) restores the full accuracy at out_shift 2.

Workload scenario without offset, 20 carrier-timeslots (``model/measure.py --only 2``). Saturated
values are given as a share of the 28,160 soft-symbol parts. The forward accumulator is the rounded
value of the forward substitution, the back accumulator that of the back substitution.

============================== ============== ====== ===== ====== ================== ========== ======
forward placement and shifts   (mf, gram,     T0     rms d z peak saturated: forward bit-exact  bit
                               sol, out),     peak         median accumulator, z,    against    errors
                               most common    median              back accumulator   float sub-
                                                                                     blocks
============================== ============== ====== ===== ====== ================== ========== ======
specified, rule of the test    10, 8, 7, 0    14,010 70.7  15,466 0, 0, 0 %          -24.9 dB   258
vectors
specified, out_shift 1         10, 8, 8, 1    14,010 141.3 30,933 0, 0.05, 0.01 %    -24.9 dB   258
specified, out_shift 2         10, 8, 9, 2    14,010 257.8 32,768 0, 24.7, 11.7 %    -14.4 dB   253
specified, out_shift 2,        10, 10, 7, 2   3,503  282.6 30,951 0, 0.05, 0.01 %    -24.9 dB   260
gram_shift two above the rule
gain before rounding, shifts   10, 8, 7, 0    14,010 4.3   371    98.7, 0, 0 %       -0.5 dB    670
of the first row
gain before rounding, largest  10, 14, 1, 0   208    70.8  1,782  0, 0, 0 %          -22.7 dB   257
unsaturated sol_shift, then
gram_shift for soft near 64
sol_shift 0 (both placements), 10, 15, 0, 0   84     71.3  1,216  0, 0, 0 %          -19.6 dB   281
gram_shift for soft near 64
============================== ============== ====== ===== ====== ================== ========== ======

The specified placement gains 2.2 dB over the best setting with the gain before rounding, which has
to keep T0 near 2^8, and 5.3 dB over sol_shift 0. With the gain before rounding the shifts of the
first row saturate almost every forward accumulator and lose the soft symbols' magnitude. A
saturated z keeps its sign, so the bit errors hardly change at out_shift 2 while the error against
the float solution grows by 10 dB.

Frequency offset
~~~~~~~~~~~~~~~~

Every window at the same offset, K_m = 8, 16 codes, 15 dB, shifts by the rule under Test vectors
(``model/measure.py --only 3 --bound -5``). The float reference solves the whole half from the true
channel and offset, and reaches -23.2 dB against the sent symbols at every offset. For comparison the
second row of each offset reconstructs the midamble from every position, with everything else as
specified.

========= ========================= ============= ============= ============== ==============
offset    midamble reconstruction   bit-exact     bit-exact     bit errors     omega error
                                    against float against sent  (of 28,160)    mean, rms
========= ========================= ============= ============= ============== ==============
0 Hz      strong positions          -10.9 dB      -10.8 dB      15             25, 400
0 Hz      every position            -9.0 dB       -8.9 dB       335            80, 721
+1.5 kHz  strong positions          -8.2 dB       -8.1 dB       537            -608, 770
+1.5 kHz  every position            +1.8 dB       +1.8 dB       12,913         -3,893, 3,958
-1.5 kHz  strong positions          -7.9 dB       -7.8 dB       600            654, 832
-1.5 kHz  every position            +1.9 dB       +1.9 dB       13,333         4,017, 4,108
========= ========================= ============= ============= ============== ==============

With the strong positions an offset of 1.5 kHz (4,915 units) is recovered with a bias of 12 to 13 %
towards zero and an rms error near 800 units, and detection holds. The bench cases offset_pos and
offset_neg come to -7.0 dB (42 of 1,408 bits wrong) and -6.3 dB (64 of 1,408) against the sent
symbols and meet a bound of -5 dB.

Leakage correction
~~~~~~~~~~~~~~~~~~

K_m = 16 (W = 8), 16 single-path users of equal power and random phase per antenna, no noise, 10
carrier-timeslots (``model/measure.py --only 4``). Mean estimate and largest error in units of 2^-22
turn a chip.

========= ====================== ====================== ==========================
offset    strong positions       every position         no correction (g_h only)
========= ====================== ====================== ==========================
0         0, 567                 -6, 3,217              -672, 30,073
+4,915    4,489, 1,444           920, 7,692             3,772, 35,912
-4,915    -4,495, 1,332          -967, 6,240            -4,018, 36,596
========= ====================== ====================== ==========================

Without a correction the estimate is arbitrary, as the Algorithm section expects. The reconstruction
from every position removes the offset together with the leakage and pulls the estimate towards
zero. The strong positions keep it. One single-path user a window at +4,915 units, no noise, mean
estimate and largest error as K_m grows:

================ ============= ============= ============= ============= =============
K_m              1             2             4             8             16
================ ============= ============= ============= ============= =============
strong positions 4,915, 2      4,926, 62     4,856, 242    4,850, 566    4,489, 1,444
every position   3,828, 1,088  3,726, 1,532  2,941, 2,878  1,098, 5,712  920, 7,692
no correction    4,645, 272    4,824, 1,108  4,896, 2,854  5,296, 26,516 3,772, 35,912
================ ============= ============= ============= ============= =============

The accuracy of the specified estimator was measured with 16 codes spread over the windows, three
Rayleigh paths a window (two when W < 8), 10 dB and an independent offset within 1.5 kHz per window,
over 20 carrier-timeslots. Errors are in units of 2^-22 turn a chip.

===== ======= ========== ========== ======== ========
K_m   windows mean error rms error  rms in   largest
                                    Hz       error
===== ======= ========== ========== ======== ========
1     20      0          227        69       506
2     40      -18        301        92       675
4     80      43         516        157      1,412
8     160     53         706        215      1,670
16    320     -96        1,452      443      4,116
===== ======= ========== ========== ======== ========

Midamble tail
~~~~~~~~~~~~~

First half, K_m = 8, 16 codes, two paths of equal power at delays 0 and 15 in every window, no noise,
no offset, shifts by the rule under Test vectors, soft symbols against the sent ones
(``model/measure.py --only 5``).

===================================== ============== ============== ==============
x past the half, and head             half 1         half 1         half 2
                                      symbol 21      symbol 10      symbol 0
===================================== ============== ============== ==============
tail and head as specified            -14.8 dB       -14.1 dB       -14.5 dB
zeros, no head subtraction            -5.0 dB        -14.1 dB       -13.3 dB
raw midamble chips, no head           -13.4 dB       -14.1 dB       -13.3 dB
===================================== ============== ============== ==============

Symbol 21 is 10 dB worse without the 15 tail chips and 1.4 dB worse when the midamble is left in
them. No sign was wrong in any of the three. Symbol 10 is shown as the level that the channel
estimate allows without noise.

Test vectors
~~~~~~~~~~~~

``model/gen_cases.py`` writes ``tests/cases/``, and ``model/gen_cases.py --check`` regenerates them in
a temporary folder and fails on any difference. Two runs write identical files. Shifts follow one
rule per carrier set, over the carrier-timeslots of the case that are solved:

1. mf_shift is the least shift that keeps every part of y1 below 2^14 in magnitude.
2. gram_shift is the least shift that keeps the largest T0 diagonal below 2^14, which puts it in
   [2^13, 2^14).
3. sol_shift, from 0 to 15, brings the rms part of d over the active codes nearest to
   64 x 2^out_shift on a logarithmic scale.

out_shift is 1 in codes1, codes16_km16 and the second set of rewrite, and 0 elsewhere. out_shift 2
would saturate z with this rule (Scaling). Case fullscale takes mf_shift two below the rule to drive
y1, y, the forward accumulator and the soft symbols into saturation. Case zero has fixed shifts. The
table gives the shifts, the largest T0 diagonal and the saturated values of each solved
carrier-timeslot, as ``model/gen_cases.py`` prints them.

================ ====== ===== ======= =============== ====== ============== ======= ======================
case             slots  K_m   codes   offsets         SNR    shifts (mf,    T0      saturated values
                                                             gram, sol,     peak
                                                             out)
================ ====== ===== ======= =============== ====== ============== ======= ======================
workload         2      8     16      within 1.5 kHz  10 dB  11, 8, 8, 0;   14,721, soft 11 and 3
                                                             10, 8, 7, 0    15,506
codes1           1      13    1       +600 Hz         15 dB  13, 10, 8, 1   15,978  none
codes16_km16     1      16    16      within 1.5 kHz  10 dB  10, 7, 8, 1    14,818  none
km2              1      2     16      within 1.5 kHz  10 dB  11, 10, 7, 0   12,281  soft 33
offset_pos       1      8     16      +1.5 kHz        15 dB  10, 8, 7, 0    13,184  soft 28
offset_neg       1      8     16      -1.5 kHz        15 dB  11, 8, 8, 0    14,702  soft 33
fullscale        1      8     16      within 1.5 kHz  20 dB  14, 14, 7, 0   12,634  y1 243, y 90, forward
                                                                                    accumulator 56, z 448,
                                                                                    back accumulator 261,
                                                                                    soft 1,373
zero             1      8     16      none            none   10, 12, 6, 0   0       none
tail             1      8     16      within 1.5 kHz  20 dB  11, 8, 8, 0    14,762  soft 4
malformed        4      8     16      within 1.5 kHz  10 dB  11, 8, 8, 0    14,819, soft 7 and 4
                                                                            13,943
rewrite          2      8, 4  16, 10  within 1.5 kHz  10 dB  11, 8, 8, 0;   16,015, soft 6, none
                                                             11, 9, 8, 1    11,063
clipped          1      8     16      within 1.5 kHz  3 dB   18, 22, 2, 0   265     tail 40, head 12, x 42,
                                                                                    soft 177
matched          1      4     8       +2 kHz          10 dB  22, 21, 7, 0   12,654  tail 47, head 32, x 77,
                                                                                    B 39, soft 27
inactive_windows 2      4, 8  8, 8    within 1.5 kHz  10 dB  11, 9, 7, 0;   12,322, soft 1, none
                                                             11, 9, 6, 0    8,489
================ ====== ===== ======= =============== ====== ============== ======= ======================

In every case but fullscale the forward accumulator, z and the back accumulator stay unsaturated.
The final shift of the forward substitution, 15 + sh_r / 2 - sol_shift, is 13 or 14 wherever the
pivot is positive (16 or 17 in clipped; not tabulated for matched), so no vector takes the left-shift
branch of shr there.

SINGULAR is set in case zero, where every pivot is zero, and in case chain_limits, whose singular
pivots take the Cholesky chain's sums to their limits. Inactive codes (codes1, rewrite, matched,
inactive_windows) have zero pivots but do not set it. The model gives each case's IRQ_STATUS after
the case (HALF_DONE where a half is sent, FIELD_ERROR where the field rules of the interface
specification discard a field, SINGULAR where an active pivot of an accepted half is not positive),
and the case generator writes it into the case's irq.memh. Only case matched holds conj
operands with an imaginary part of -32768 (12 of them), and ``model/selftest.py`` covers the
saturating conj as well.

Case fullscale runs at an rms sample level of 16,000, so its peaks clip at the input. Case clipped
runs at 32,000 and 3 dB, so that e exceeds 16 bits on six antennas and seven halves are
split. Its gram_shift is five above the rule, which keeps every pivot below 2^22. Case codes1
runs at K_m = 13, so W = 9 and the windows start at positions of every residue modulo 4. The head pass
then takes its first chip phase from all four values, which W = 8 or 16 never gives. Case tail has
paths at delays 0 (-6 dB) and 15 (0 dB) in every window. Case inactive_windows sets the active bit of
every code in two carrier sets, at K_m = 4 and 8, and gives half of the codes windows from K_m to
15 (codes 8 to 15 in carrier 0, codes 0 to 7 in carrier 1). Those codes are inactive, so their soft
symbols are zero and the other codes are solved without them. Case matched clips hard (rms 100,000) through
a channel that is code 0's chips reversed and conjugated, turned by 225 degrees, on every antenna,
with scrambling code 0x2ABD, so that code 0's responses pass 32,768 in magnitude at about -135
degrees and 27 rotated responses of the builder saturate negative in I (39 in all). Case malformed sends, in this order, half 1
with no carrier-timeslot in process, a midamble with s_axis_tlast on beat 100, a midamble of carrier 3,
40 beats of field code 3, a midamble of carrier 1 without s_axis_tlast followed by 10 beats that end
with it, a midamble followed by half 2, a midamble and half 1 followed by half 2 with s_axis_tlast on
beat 300, and one good carrier-timeslot. Its expected output is half 1 of the seventh field group and
both halves of the last. Case rewrite has ``regs2.memh`` with the second shadow set and COMMIT, with as
many lines as ``regs.memh``, to be written after the first midamble is accepted.

Case split_bound keeps the reset value of the MIDAMBLE registers at K_m = 14 (W = 9) with samples
32767 j^(p + a), so that every half of every antenna has high parts of e of 62 with every position
strong, the settings of the longest estimation (Midamble estimator). Its shifts are 22, 23, 8 and 0,
and q saturates 2,016 times.

Clocks, resets and modes
------------------------

============== ============ ================================ ====================================
clock          period       source                           domain
============== ============ ================================ ====================================
clk_core       7.692 ns     port                             everything but the fabric side of the
                                                             bridge
clk_fabric     10 ns        port, asynchronous to clk_core   AHB-Lite slave, its half of the
                                                             bridge, irq
scan_clk       40 ns        port                             every flop in shift mode, through a
                                                             clock multiplexer at each root
============== ============ ================================ ====================================

In the functional mode ``func`` the ports test_mode and scan_en are held at 0. In the scan shift mode
``shift`` both are held at 1, and every register is clocked by scan_clk. Clock gates are the kit's
scan-enabled gate sg13g2_slgcp_1 behind jd_clock_gate, with the test enable on scan_en.

rst_core_n is asserted asynchronously and released through a two-flop synchroniser in the core
domain. hresetn is released synchronously to clk_fabric by the system and resets the AHB-Lite front
end directly. Each reset is also brought into the other domain, and either reset clears the bridge
on both sides. test_mode bypasses the synchronisers.

Clock tree
~~~~~~~~~~

Each root multiplexer (jd_clock_mux) passes clk_core or clk_fabric in func and scan_clk in shift,
and the tree of each clock is built from the multiplexer's output. The tree keeps the library's
fanout limit of 8 at every level. The 14 bank clock pins are taken off the register tree and driven
from an upper level of it, so that the banks' clock arrives about 1.2 ns before the registers' at
the slow corner. The bank read path, from the clock pin through the read data to a register, is the
tightest path in the design, and the early clock gives it that time. The cost falls on the address
and write data paths into the banks, which have about 5 ns to spare, and the early clock improves
hold at the bank inputs. The offset is checked at the slow and the fast corner after the tree, and
hold at the bank inputs is repaired for what remains.

The fabric-domain registers form a branch of their own. In shift mode both branches run on
scan_clk, and the one scan link between them is repaired for hold at both corners.

Floorplan
---------

The die is 2,870.88 x 2,302.02 um (6.609 mm2, width to height 1.247) and the core 2,834.40 x
2,271.78 um (6.439 mm2), inset 18.24 um in x and 15.12 um in y so that the core corner lies on the
cells' 0.48 x 0.42 um grid. The 14 banks take 1.900 mm2, 29.5% of the core, and the placed standard
cells 2.388 mm2 (release 1.4, make place), so that utilization is 66.6%.

The twelve 512x64 banks stand upright in six columns, one bank flush with the north edge and one
with the south edge, which leaves a corridor from y = 799.60 to 1,502.42 um across the core. A bank
turned upright spans 191.34 um in x, so a Metal5 crossing of a bank is short, and its pins face a
channel. The columns follow the data flow from west to east: the sample banks beside the stream's
input pins and the estimator, the response banks on either side of the lane region that reads them
every cycle, and the factor banks beside the Cholesky units, with the register block, the bridge
and the output stage in an east strip of 310.74 um beside the AHB-Lite and soft-symbol pins. The
lane region between the response columns takes the width that the other spaces and the east strip
leave (flow/settings.tcl, macro_columns and east_strip_width). Each slice holds its cells at about
the same density, 0.49 to 0.60 after placement (make check-floorplan), so the smaller outline of
release 1.2 keeps the columns and spaces and takes the change out of the lane region and the
corridor, whose cells shrank most. The columns are placed on the 0.48 um site grid, so the east strip comes to 311.22 um.

============ ================= ========= ==========
slice        x (um)            width     pin edge
============ ================= ========= ==========
S0/S1        18.24-209.58      191.34    east
ch-S         209.58-409.44     199.86
S2/S3        409.44-600.78     191.34    west
back gap     600.78-620.64     19.86
R0/R1        620.64-811.98     191.34    east
lanes        811.98-1,817.76   1,005.78
R2/R3        1,817.76-2,009.10 191.34    west
back gap     2,009.10-2,028.96 19.86
F0/F1        2,028.96-2,220.30 191.34    east
ch-F         2,220.30-2,350.08 129.78
F2/F3        2,350.08-2,541.42 191.34    west
east strip   2,541.42-2,852.64 311.22
============ ================= ========= ==========

The vector banks (pins west) stand against the east core edge at the ends of the corridor, vector 0
from y = 1,502.42 to 1,919.06 um and vector 1 from 382.96 to 799.60 um. Keep-outs are 30 um at pin edges,
20 um at back edges and 10 um at the ends towards the corridor. A further 20 um strip beyond each
pin-edge keep-out is held to half density during global placement, to leave tracks for the pin
escapes. The sample stream enters on the west edge and the soft symbols leave on the east edge,
both within the corridor. Clocks, resets and scan sit on the south edge under the lane region, and
AHB-Lite and irq under the east strip. Signal pins are on Metal3 (west, east) and Metal2 (south).

The power grid has Metal1 rails and TopMetal1 straps 4 um wide that alternate VDD and VSS every
30 um and form the block's supply pins. Metal5 straps 2.81 um wide lie on every supply bar of the
banks. Once a bank is upright its Metal4 bars run east and west, and each is split into a periphery
piece at the pin edge (VDD!) and an array piece (VDDARRAY!). The Metal5 straps join both pieces to
the TopMetal1 straps that cross them. Nothing is drawn on TopMetal2.

The outline is sized from the placed cell area of the RTL at 66% utilization, where
utilization is the standard-cell area without fill and tap cells plus the macro area, over the core
area. scripts/derive_outline.py takes the areas from the placement summary and solves for the die
height of a 1.25:1 rectangle. It rounds the core height up to whole rows of 3.78 um and then takes
the least whole number of 0.48 um sites that holds the core area, so the die comes out slightly
narrower or wider than 1.25:1 (1.247 here, with 601 rows). The banks keep their columns and
spaces, so the lane region and the corridor take up any change. The outline of release 1.0 was
7.762 mm2 (3,111.36 x 2,494.80 um) and that of releases 1.1 and 1.1.1 7.385 mm2. For release 1.2
the RTL freeze placed 2,351,542 um2 of cells in an outline of 6.854 mm2, from which the rule gives
6.612 mm2. Placed in that outline the cells took 2,349,220 um2, and the rule gave the outline
above, in which they take 2,375,429 um2 (66.4%). The placement moves by some 10,000 um2
from one outline to the next, so the rule is applied twice and not iterated further.

Area budget
-----------

The outline goal is a die of 7 mm2 at 1.25:1, which is 2,958 x 2,366 um. With the core inset
18.24 um in x and 15.12 um in y, as in the floorplan above, the core is 2,921.5 x 2,335.8 um
(6.824 mm2), and at 66% utilization it holds 4.504 mm2 of cells. The banks take 1.900 mm2, which
leaves 2.604 mm2 for placed standard cells, without fill and tap cells. By the rounding rule of the
outline derivation this core becomes 618 rows by 6,086 sites, and the die 2,957.76 x 2,366.28 um
(6.999 mm2), so the rounding keeps the goal.

The placement adds scan flops, tie cells, port buffers and the buffering for the electrical limits
to the synthesized area, 18.3% at release 1.1.1, and the Budget subsection below splits the 2.604
mm2 by unit and by these classes.

Lane count
~~~~~~~~~~

The lane array is built in rows of four lanes, one row below 8 lanes (Solver). LANES = 6 therefore
gives the netlist of LANES = 4 with only the value of the LANES register changed, and the
throughput of four lanes, and 8 is the first count of the range 6 to 16 that adds lanes. Trial
synthesis of the RTL of release 1.2 at LANES = 8, where the estimator, the pivot chain and the row
engine take their full size, gives 188,968 cells and 2,857,876 um2 of standard cells, which place
about 3.36 mm2 at the rate of the 4-lane build against the 2.604 mm2 of the outline, so no count
from 8 up fits it.

The requirements let the sizing parameter go below its range where trial synthesis gives more than
about 150,000 cells at 130 nm, which the count at LANES = 8 does. The design therefore keeps one
row, and LANES = 4 names the throughput that the one row gives: at LANES = 6 the same netlist would
miss the 6-lane budgets of 56,000 cycles a data half and 144,444 a carrier-timeslot. At 4 lanes the
design has 134,455 synthesized cells, a data half takes 62,878 cycles and a carrier-timeslot
157,595 (Schedule), so a 5 ms subframe of 650,000 cycles at 130 MHz holds four carrier-timeslots,
against the nine that 12 lanes give.

Storage in bank words
~~~~~~~~~~~~~~~~~~~~~

Registers are 43% of the synthesized area, and the scan flop is already the smallest on the
approved list, so the recovery moves storage out of registers and removes copies. A register
group can move into bank words only where the words are free for its whole life, a bank port has a
cycle for each of its reads and writes, and no reader needs it combinationally. The group that
meets this, with the words it takes:

================== ============================ ======================= ===========================
group              words                        written                 read
================== ============================ ======================= ===========================
active register    factor banks, words 506 to   at take_set and in the  in the two cycles after;
sets, carriers 0   511 (506 + 2 c in all four   next cycle, from the    cfg registers load four to
to 2 (register     banks, 507 + 2 c in bank 0)  shadow set              six cycles after take_set
block)
================== ============================ ======================= ===========================

Factor words 472 to 511 hold nothing at any sub-block size, since block 7 of the factor ends at
word 471 and its next-block words are never written. The solver is idle from a midamble's first
beat to the end of the estimation, so the register block's requests pass through the solver's factor port in its idle
phase, and an assertion checks that the register block requests a factor bank only then. The input stage's skid entry goes, because it
has the highest priority on the sample banks and every write is taken in its cycle. The output
stage's skid entry goes too. It reserves at most two beats, and while a beat waits behind the
output register no read of vector bank 1 is made, so the waiting beat is formed again from the
three assembled symbols and the read register of vector bank 1, which no other client reads.

The other long-lived groups cannot move without cycles at 12 lanes. The chain's sums are updated
every few cycles on the path that sets the length of a group, the row engine's operand slots would
add four factor-word accesses a row to ports that are busy 65% of the factorisation, the
frequency offsets are read combinationally by three units, and the lanes' accumulators and drains
are written every cycle. The row engine and the smaller units gain instead by clock gates on every
group that loads only in some cycles, which removes the multiplexer that holds each of its
registers, and the chain scales on its update multiplier in place of a scaler of its own.

Budget
~~~~~~

The placed area of a layout is its synthesized area (main units kept whole, make breakdown) plus
what the layout steps add before the outline is derived (make placed-area, runs, placed area by
class). For release 1.1.1 these are:

=============================== =========== ======================================================
placement class                 um2         basis
=============================== =========== ======================================================
synthesized, units kept whole   2,431,121   make breakdown (sum of the units)
scan swap                       306,409     about 14.5 um2 for each of 21,096 registers
                                            (14.52 for sg13g2_dfrbpq_1, more for the 357
                                            registers of drive 2)
tie cells                       32,558      13,818 at the banks' test inputs, one a pin,
                                            18,725 at reset pins of flops without a reset and
                                            15 at other loads
port buffers                    2,667       one sg13g2_buf_2 at each of 294 ports
buffering and sizing            102,227     placement's buffers for the fanout, slew and
                                            capacitance limits, less the synthesized buffers it
                                            removes, 4.2% of the synthesized area
placed                          2,874,982
=============================== =========== ======================================================

The budget keeps the classes at these rates and takes the rest from the units that the lane count
sizes. Below 8 lanes the estimator keeps 8 accumulating lanes instead of 16, the row engine starts
a row every 8 cycles on five of its seven multipliers, and the pivot chain keeps only what one lane row can
feed, each within the 4-lane cycle budget (Schedule). Every other unit keeps its release 1.1.1
figure. With 8 accumulating lanes the estimator takes 388,989 um2 and 3,650 registers synthesized
(make breakdown), against 518,704 um2 and 4,799 registers with 16.

====================== ========================= ============= ========== ==========
unit                   modules                   release 1.1.1 budget     release 1.2
====================== ========================= ============= ========== ==========
midamble estimator     jd_estimator              518,182       410,000    383,439
pivot chain            jd_solver_chain           384,206       342,000    203,548
row engine             jd_solver_rows            351,105       255,000    249,681
lanes                  4 x jd_lane               305,794       305,794    301,827
response builder       jd_builder                153,025       153,025    151,069
matched-filter stream  jd_solver_stream          130,858       130,858    127,794
back substitution      jd_solver_back            108,893       108,893    105,337
register block         jd_regs                   90,286        90,286     90,205
Cholesky feed          jd_solver_feed            87,273        87,273     85,544
Cholesky sequencer     jd_solver_chol            79,923        79,923     77,148
Gram rotation          jd_solver_rot             69,176        69,176     68,374
top level              polaris_jd                63,526        63,526     63,798
input stage            jd_input_stage            35,169        35,169     34,983
other modules          jd_solver, jd_output\_    53,705        53,705     51,939
                       stage, jd_ahb_slave,
                       jd_slot_seq, jd_bridge\_
                       core, jd_lane_array
synthesized                                      2,431,121     2,184,628  1,994,686
scan swap              (registers x 14.5)        306,409       290,000    249,348
tie cells                                        32,558        31,000     28,624
port buffers                                     2,667         2,700      2,667
buffering and sizing   (4.2% of synthesized)     102,227       91,754     100,104
placed                                           2,874,982     2,600,082  2,375,429
====================== ========================= ============= ========== ==========

The budget of scan swap allows about 19,970 registers, 1,126 fewer than release 1.1.1, which the three
units' narrower datapaths give up. Utilization, and with it the outline, is taken from the
placement, before the clock tree. The cells that the clock tree, the scan stitch and hold repair add
after placement (about 107,000 um2 at release 1.1.1 with the stitch in runs by clock net) fit in the
core beside the placed cells and do not enter the outline. Because the rounding rule of the outline
adds whole sites, the exact limit of a 7 mm2 die is 2,603,820 um2 of placed cells (6,086 sites of
the 618 rows at 66%), and the budget keeps 3,738 um2 below it.

The release 1.2 column is make breakdown and make placed-area on the RTL freeze of release 1.2,
placed at its own outline (Floorplan). All four changes are in it: the estimator of the 4-lane
build, the pivot chain and the row engine for one lane row, and synthesis at high effort, which
takes about 2% from every unit (tools/README.rst). The placement keeps 228,391 um2 under the
limit, and the outline comes to 6.609 mm2 (Floorplan).

The outline of release 1.1.1 came from the recovered design of commit d7c635c: 2,424,866 um2
synthesized with the units kept whole, 2.868 mm2 of standard cells placed (182,717 placed cells)
at 66.2% utilization, and a die of 3,038.40 x 2,430.54 um (7.385 mm2), 0.264 mm2 over the 2.604
mm2 of the goal (runs, area recovery record).

RTL freeze
----------

The RTL was first frozen at commit b665c6a, at LANES = 4 with 194,920 synthesized cells. The freeze
was reopened for the area rework, whose reason is the floorplan target check and the outline goal,
and the RTL was frozen again at commit e44ccc7, at LANES = 4 with 176,376 synthesized cells, for
release 1.0. The freeze was reopened for the area recovery, and the RTL was frozen at commit
d7c635c, at LANES = 4 with 164,591 synthesized cells, from which the outline of releases 1.1 and 1.1.1
was derived. Four
failing tests then changed it: the workload at 16 lanes (the stream's rows), cases split_all and
split_wide at 12 lanes (the estimator's one-pass split halves and its 25-bit lane sums) and case
solution_gain (the row engine's limit). The RTL of release 1.1 is frozen at commit dbe8d19, at
LANES = 4 with 165,439 synthesized cells, which place at 66.3% in the same outline. The freeze
was reopened for release 1.2, whose reasons are the outline goal and the floorplan target check,
both listed misses, and case split_sidelobes, which missed the carrier-timeslot budget at 12 lanes
(landing check throughput_12_split_sidelobes). The estimator's split halves, the pivot chain, the
row engine and the estimator of the 4-lane build changed in that order, and the RTL of release 1.2
is frozen at commit 08e85c5, at LANES = 4 with 134,593 synthesized cells, from which the outline of
6.609 mm2 is derived. The freeze was reopened for release 1.3, whose reason is the saturation count
below, and for release 1.4, whose reasons are two failing tests: a conjugated Gram entry with an
imaginary part of -32768 (make bench-conj), and an assertion that stopped a legal scan shift (make
bench-shift). The RTL of release 1.4 is frozen at commit e8257de, at LANES = 4 with 134,455
synthesized cells, laid out in the outline of release 1.2. From the freeze on, an RTL change needs a
reason from a report, a review finding or a failing test, and that reason goes into its commit
message and, for a review finding, into the design review table.

Saturation count
----------------

SAT_COUNT at 0x020 counts the clipped soft-symbol parts of the last data half, and ID reads
0x4A440103 (interface specification, Registers and Saturation count). The reason is the scale
settings, which software chooses (Scaling): without a count of clipped soft-symbol parts a gain loop
above the block cannot be closed.

================== ==================================================================================
module             function
================== ==================================================================================
jd_output_stage    registers clipped[1:0], the saturation flags of the I and Q part of the word that
                   returned from vector bank 1 in the cycle before, and gives them to jd_regs
jd_regs            counts the flags of the half being sent in sat_total[9:0], takes the count into
                   sat_count[9:0] at half_done, and returns sat_count on control word 0
jd_ahb_slave       maps word 8 (0x020) as a core control register, and answers ID 0x4A440103
================== ==================================================================================

The flags are taken from the bank's read register, one cycle after the word returns, so the count
adds no stage to the read path, and a beat that is formed again from the read register while the
sink stalls is not counted again. The last word of a sub-block returns at least two cycles before
its send ends, so the count of a half is complete when half_done takes it. The core sees control
word 0 only as 0x020, since the fabric side answers ID itself.
