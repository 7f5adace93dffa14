Luganville-DPD specification
============================

Luganville-DPD is the digital predistorter of one transmit chain. It is hardened as one flat ASAP7 block (level ``dpd``, top module ``dpd``) clocked at 1228.8 MHz. Every cycle it takes one complex sample, splits it into a main and a peak drive for a dual-input Doherty amplifier, predistorts each drive with a table-based memory polynomial and sends both results to their DACs. A slow loop captures the input and the observed amplifier output, fits the polynomial coefficients by QR-decomposition recursive least squares (QR-RLS), and refills the tables while transmit is off.

This document fixes the number formats, the arithmetic and the pipeline. What is seen at the ports and registers, packet by packet and cycle by cycle, is in the interface specification (Luganville-DPD interface specification). The reference model in ``model/`` implements both documents and is the arbiter of every bit.

RTL freeze
----------

The RTL is frozen at commit e8b561b, after the first whole sign-off run. A later change to ``rtl/`` needs a reason from a report, a review or a failing test, and its commit names it. There have been four. At commit 5260dc4 the parser's framing after reset was fixed (design review R15), which took the unreset flags from 2 to 18 and added one register. The second, at commit 04446ae, makes SOLVE's linear vectoring an exact division with a rounding last step, so that a zero numerator leaves its coefficient unchanged (design review R16). Release 1.2 added the clipping flags as an ECO on the routed layout of release 1.1, with the change as a patch that the build applied to a copy (Clipping-flag ECO). Release 2.0 takes that patch into ``rtl/``, ``model/`` and ``tb/`` exactly as it stood (commit 5ab32cc) and lays the block out afresh, with the cell list in force, spare cells and balanced chains (Cells kept out, Spare cells). Release 3.1 repairs four faults of the control unit and the status FIFO, each with a failing test (commit 55e8066, run record Release 3.1), and lays both macros out afresh. The outline is fixed with the freeze:

============================ ===================================================
quantity                     value
============================ ===================================================
die                          176.688 x 127.440 um, 22,517 um2
core                         172.368 x 123.120 um at (2.16, 2.16), 21,222 um2
utilization at the floorplan 53.0% of the core, cells with scan flops and macros
============================ ===================================================

The cells that release 2.1's change and the control repairs of releases 3.1 and 3.2 add lie inside the same outline. With synthesis at high effort (Floorplan) ``dpd``'s utilization at the floorplan is 53.49% at release 3.2, inside the floorplan check's 53% +- 1.

Sizing
------

``TERMS`` is the number of terms per branch. It is a constant of the RTL package and of the model (2 at this release; 1 to 3 are supported). The block holds 2 x ``TERMS`` term tables and fits N = 6 x ``TERMS`` complex coefficients (three polynomial orders per term).

========== ========= ========== ================
``TERMS``  tables    N          SRAM macros
========== ========= ========== ================
1          2         6          4
2          4         12         6
3          6         18         8
========== ========= ========== ================

Number formats
--------------

All values are two's complement unless marked unsigned. Qm.n means m integer bits including the sign and n fraction bits.

=============================== ======== ========= ==================================
quantity                        bits     format    note
=============================== ======== ========= ==================================
input sample x, observation y   16 + 16  Q1.15     I and Q
squared magnitude p             32       unsigned  i^2 + q^2
magnitude index idx             6        unsigned  0 to 63
split gain g                    16       unsigned  value g / 32768, 1.0 = 32768
split slope                     16       Q1.15     gain LSBs per index step
drive u                         16 + 16  Q1.15
table entry T                   14 + 14  Q2.12     1.0 = 4096
branch output                   16 + 16  Q1.15
observation gain g_obs          16       Q2.14     1.0 = 16384
regressor, desired value, R, z  24 + 24  Q8.16     1.0 = 65536
coefficient c, update dc        24 + 24  Q2.22     1.0 = 4194304
rotation unit datapath          30       Q12.18    internal, two guard bits
scale constants                 18       unsigned  value C / 131072
=============================== ======== ========= ==================================

Rounding is always half up: a value v is shifted right by k with round half up as (v + 2^(k-1)) >>> k, where >>> is the arithmetic shift. Saturation to n bits clamps to [-2^(n-1), 2^(n-1) - 1]. Both are written rnd_k and sat_n below.

Forward path
------------

Branch b (0 main, 1 peak) computes, for burst sample n,

   y_b(n) = sat_16( rnd_12( sum over t of u_b(n - m(t)) * T_b,t[ idx(n - k(t)) ] ) )

where the products are complex and exact (16 x 14 bits, 31-bit sum of two products) and the sum over terms is exact.

A branch clips in sample n when the rounded sum r = rnd_12(...) of its I or Q part lies outside [-32768, 32767], so that sat_16 changes it. From release 1.2 the clip of every valid sample sets the sticky bit of its branch (``CLIP_MAIN`` or ``CLIP_PEAK``, interface specification, Registers). A sum that rounds to exactly 32767 or -32768 passes sat_16 unchanged and is not a clip. With ``TERMS`` = 2 the sum has 32 bits and r has 20, so r clips exactly when its bits 19 to 15 are not all equal.

Every word of the sample input that is not a burst sample, and every burst word with ``smp_valid`` low, enters the forward path as the sample 0 + 0j. Samples before the first of a burst are therefore zero, which fixes the history that the delayed terms see at the start of each burst, and the output in a cycle without a valid sample is forced to zero.

Term delays
~~~~~~~~~~~

===== ========= ===== ===== ==============================================
term  kind      m(t)  k(t)  table read at
===== ========= ===== ===== ==============================================
0     aligned   0     0     the current sample's index
1     lagging   1     2     the index of the sample two earlier
2     leading   1     0     the current index, applied to the previous drive
===== ========= ===== ===== ==============================================

Term 2 exists only when ``TERMS`` is 3. Table number tb = b x ``TERMS`` + t.

Envelope
~~~~~~~~

   p = i^2 + q^2 (unsigned, up to 2^31)

   idx = min(63, p >> 24)

so idx steps uniformly in power, with full scale (magnitude 1.0, p = 2^30) at 64 and everything above saturating at 63.

Split
~~~~~

Each branch has eight breakpoints k = 0 to 7, each a register triple (index I_k, gain G_k, slope S_k). Breakpoints are meant to be in ascending order of index, with I_0 = 0, but any contents give a defined result:

   s = number of k in 1..7 with I_k <= idx

   d = idx - I_s (signed, -63 to 63)

   g = clamp(G_s + S_s x d, 0, 65535)

   u = sat_16( rnd_15( g x x ) ) for the I and Q parts separately

The adapter computes its own drives from captured samples with the same rule and the same registers.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

The forward latency ``FWD_LATENCY`` is 16 cycles: the output for the burst sample that is on the ``smp_*`` pins in cycle c is on the ``main_*`` and ``peak_*`` pins in cycle c + 16. It does not depend on configuration. The stages below are the RTL's; only the total is specified.

====== =====================================================================
stage  work
====== =====================================================================
F0     input port register
F1     zero for non-samples, three 8 x 8 partial squares per part
F2     sum of squares
F3     index with saturation, one copy per table and per split
F4     breakpoint count; table address register
F5     segment and distance; SRAM read (the macro's own register)
F6     slope times distance in two parts; table read data register
F7     gain sum and clamp
F8     gain times each nibble of the sample
F9     sum, round and saturate the drive; drive delay line
F10    complex multiply: twelve 16 x 5 partial products
F11    compression to sum and carry
F12    final add
F13    sum of terms
F14    rounding and saturation; clip flag (release 1.2)
F15    output register (nothing between flop and pin)
====== =====================================================================

The index, the table data and the drive meet at the complex multiplier. The table address and SRAM stages run in parallel with the gain interpolation and drive product, so the latency is set by the drive path.

Capture
-------

Capture is armed by the CAPTURE command and records L pairs (2 <= L <= 256, L even, from ``CAP_LEN``). The x window opens at burst sample ``CAP_OFFSET`` (counting from 0 at the first sample) of the first accepted burst whose TX_ON packet follows the CAPTURE packet, and takes L consecutive cycles. Pair i holds x(i), the word that entered the forward path in that cycle (zero where it was not a valid sample). The y window opens ``CAP_DELAY`` cycles (0 to 1023) after the x window and takes L consecutive cycles of the observation input, a word with ``obs_valid`` low being stored as zero. Both windows count pin cycles: y(i) is the word on ``obs_*`` ``CAP_DELAY`` cycles after the cycle in which x(i) was on ``smp_*``. If the burst ends before its sample ``CAP_OFFSET``, the capture stays armed for the next burst. Once open, neither window stops or waits: a gap in the burst, or a cycle after its last sample, gives x(i) = 0 for that cycle, so pair i always holds the two words that stood ``CAP_DELAY`` cycles apart at the pins, and every later pair stays aligned. Capture completes, and stops being armed, when its reply is written, within eight cycles of the last y word.

For example, with ``CAP_OFFSET`` 0 and ``CAP_DELAY`` 20, let ``smp_valid`` be low in burst cycle 100. Then x(100) = 0, y(100) is the observation word of burst cycle 120, and x(101) is the sample of burst cycle 101.

The 256 x 64 SRAM holds x in words 0 to 127 and y in words 128 to 255, two samples a word: sample 2w in bits 31:0 and sample 2w + 1 in bits 63:32, each with I in the low half and Q in the high half. Each stream completes a word every second cycle, and a one-word holding register on y delays its write by one cycle when both complete in the same cycle, so the single port is enough.

A capture whose x window opened at burst sample 0 is marked as starting with the burst. The captured length and that mark are kept for the adapter.

Adapter
-------

The adapter fits the coefficient vector c (N complex values) by direct learning. Coefficient j = (b x ``TERMS`` + t) x 3 + p belongs to branch b, term t and polynomial order p. Table tb is filled from coefficients 3 tb to 3 tb + 2.

All of its arithmetic runs in one pipelined rotation unit (``dpd_givens``), one operation a cycle, and in a few adders and small multipliers of the sequencer. The results of each operation below are defined exactly. The order in which independent operations enter the unit is free and does not change any result.

Rotation unit
~~~~~~~~~~~~~

The unit works on 30-bit values. A 24-bit input a enters as a x 4 (two guard bits). It runs NI = 20 iterations, i = 0 to 19, and an output v leaves as

   out = sat_24( rnd_19( v x C ) )

where C is the operation's 18-bit scale constant. Shifts inside the iterations are arithmetic and truncate.

=========================== ===============================================================================
operation                   definition
=========================== ===============================================================================
circular vectoring CV(x,y)  zero flag Z = (y = 0 and x >= 0). If Z, the iterations are skipped and x leaves as it
                            came. Otherwise Q = (x < 0); if Q, x = -x and y = -y.
                            For each i: D_i = (y >= 0); if D_i, x += y >>> i and y -= x >>> i, else x -= y >>> i
                            and y += x >>> i (both updates use the values before the iteration).
                            Output x. The direction word (Z, Q, D_0..D_19) is kept for the rotations that follow.
circular rotation CR(x,y,W) with direction word W: if Z, the iterations are skipped and the input leaves unchanged;
                            otherwise the quadrant step and the iterations of CV run with the stored Q and D_i.
                            Outputs x and y.
linear rotation LR(x,y,z)   z is 24-bit Q2.22. For each i: if z >= 0, y += x >>> i and z -= 2^(22 - i); otherwise
                            y -= x >>> i and z += 2^(22 - i). Output y, which is y + x z to within 2^-19 x.
linear vectoring LV(x,y)    Defined for x > 0 and abs(y) < 2x. q = 0. For each i: if y >= 0, y = 2 (y - x) and
                            q += 2^(22 - i); otherwise y = 2 (y + x) and q -= 2^(22 - i). Then round: if y >= 0 and
                            y - x >= 0, q += 2^3 (q = 2^23 - 2^3 becomes 2^23 - 1); if y < 0 and y + x <= 0,
                            q -= 2^3. Output q (24-bit Q2.22, no scaling), the quotient y / x.
=========================== ===============================================================================

Scale constants: K_INV = 79594 (1 / 1.646760, the inverse gain of 20 circular iterations), the register ``RLS_SCALE`` (sqrt(lambda) / 1.646760, 79438 for lambda = 1 - 2^-8), and ONE = 131072. A circular output that belongs to the regression row takes K_INV, one that belongs to R or z takes ``RLS_SCALE``, and a bypassed one (Z set, in vectoring or rotation) takes ONE. Linear rotation outputs take ONE.

Note that the forgetting factor is applied to R and z after each rotation rather than before it. Each entry of R and z is rotated exactly once per row, so after a row R^H R = lambda (R_old^H R_old + a^H a): every row's weight carries one extra factor lambda, which cancels in the solve. A row j of R whose angle vectoring is bypassed keeps its weight for that row, without the factor.

Regression row
~~~~~~~~~~~~~~

For captured pair i the sequencer computes, with u_b from the adapter's own split and v = idx / 64,

   a_j = phi_b,t,p(i) = u_b(i - m(t)) x v(i - k(t))^p

   e = x(i) - g_obs x y(i)

in Q8.16, exactly as integers:

   phi_p0 = 2 u,  phi_p1 = rnd_5(u x idx),  phi_p2 = rnd_11(u x idx^2)

   e = 2 x - rnd_13(g_obs x y)

with u, x and y the 16-bit parts and idx the index of the delayed sample. If the capture started with the burst, samples before pair 0 are zero and rows start at i = 0; otherwise rows start at i = 2.

QR update
~~~~~~~~~

R is upper triangular, N x N, with a real diagonal. z has N entries. The row (a_0 .. a_N-1, e) is rotated in, column by column, for j = 0 to N - 1:

1. PV: CV(re a_j, im a_j) with K_INV gives m, the magnitude of a_j, and the phase word P_j.
2. PR: for every k > j, and for e, CR(re a_k, im a_k, P_j) with K_INV gives the new a_k.
3. AV: CV(r_jj, m) with ``RLS_SCALE`` gives the new r_jj and the angle word A_j.
4. AR: for every k > j, CR(re r_jk, re a_k, A_j) gives the new re r_jk (``RLS_SCALE``) and re a_k (K_INV), and CR(im r_jk, im a_k, A_j) the imaginary parts alike. z_j and e are treated as r_jN and a_N.

A vector that already lies on the positive x axis gives a zero direction word, and its rotations pass their inputs unchanged. The forgetting factor is part of the output scale, so it is skipped along with the rotation, and the pivot r_jj of a column that no row excites stays exactly sqrt(delta), however many rows and captures pass before SOLVE. So a zero a_j (a peak branch at low drive, for example) leaves the row as it is, and the angle vectoring (r_jj, 0) that follows leaves row j of R and z exactly as they were, without the forgetting factor. Without that exact bypass the vectoring of (r_jj, 0) would turn by its residual angle, about 2^-19, and over 24 unexcited rows move an unexcited coefficient by some hundreds of LSB when ``RLS_DELTA`` is 0.25. Column j + 1 can start once its own element a_j+1 has left step 4, so one column costs a phase vectoring, an angle vectoring and one rotation, about 80 cycles. At N = 12 a row costs about 1,000 cycles when steps overlap and about 1,300 when each column drains first, against the limit of 2,000 cycles a pair.

Solve
~~~~~

SOLVE back-substitutes R dc = z for j = N - 1 down to 0:

1. n = z_j. For k = j + 1 to N - 1 in order: re n = LR(re r_jk, re n, -re dc_k), then re n = LR(im r_jk, re n, im dc_k); im n = LR(re r_jk, im n, -im dc_k), then im n = LR(im r_jk, im n, -re dc_k). -dc_k is formed in 24 bits, so -2^23 stays -2^23.
2. If r_jj <= 0, or abs(re n) >= 2 r_jj, re dc_j = 0 and the range flag is set; otherwise re dc_j = LV(r_jj, re n). The imaginary part alike.

Then c_j = sat_24(c_j + rnd_mu(dc_j)) for every j, part by part, where mu = ``MU_SHIFT`` (0 to 7, and rnd_0 is the identity). Finally R = sqrt(delta) I (r_jj = ``RLS_DELTA``, every other entry zero) and z = 0, exactly as CLEAR writes them.

Because CLEAR and SOLVE leave sqrt(delta) on the diagonal, a column that no capture excites keeps a nonzero pivot. Its numerator is exactly zero, and so is its update, at every ``MU_SHIFT``: a SOLVE with nothing captured leaves c exactly as it was, however often it is repeated.

Linear vectoring is a plain non-restoring division. The remainder is doubled at every step instead of shifting the divisor, so it stays exact, and after the 20 quotient digits (an odd multiple of 2^3) it tells on which side of the two neighbouring midpoints y / x lies. The last step rounds q to the nearest multiple of 2^3, and a tie to the neighbour that is a multiple of 2^4. The quotient therefore lies within 4 LSB of y / x at any pivot, its error takes either sign, and a zero numerator gives exactly zero. For example, with r_jj = 2^20, numerators of 1 and -1 give y / x = 4 and -4 LSB and both round to 0, while 3 and -3 give 16 and -16.

An earlier form shifted x right by i in each step, as the rotations do. It truncated the divisor, which put the quotient up to several hundred LSB off at small pivots, always ended a zero numerator at 2^3, and so moved every unexcited coefficient by 8 LSB per SOLVE at ``MU_SHIFT`` 0 (design review R16).

Table fill
~~~~~~~~~~

FILL evaluates, for every table tb and bin 0 to 63, with v = bin x 2^16 (bin / 64 in Q2.22),

   h = LR(c_2, c_1, v), then h = LR(h, c_0, v)

part by part, where c_p is coefficient 3 tb + p, and writes T_tb[bin] = sat_14(rnd_10(h)) for each part. CLEAR sets c to identity: c = 1.0 for t = 0, p = 0 in each branch and zero elsewhere, which fills t0 with 1.0 and the other tables with zero.

Adapter SRAM
~~~~~~~~~~~~

The 256 x 128 SRAM holds one complex entry a word, real part in bits 23:0 and imaginary part in bits 47:24. R entry (j, k), j <= k, is at word j x N - j (j - 1) / 2 + (k - j); z_j follows at N (N + 1) / 2 + j; the real and imaginary parts of c_j follow in words of their own at N (N + 3) / 2 + 2 j and + 2 j + 1, so that a packet writes a coefficient part without reading first. At N = 18 that is 225 words. The plan allowed two entries a word; one a word avoids a read-modify-write of the partner entry on every rotation, and still fits.

Control
-------

The control unit parses configuration packets from the sample input while transmit is off, holds the registers, issues commands to the units, returns status packets and drives the TX-enable. The packet formats, registers, commands and the rules for refusing them are in the interface specification.

Reset
-----

``rst_n`` is asynchronous and active low. It passes a two-stage synchronizer and a three-stage registered fan-out, so every register sees a synchronous reset five cycles after ``rst_n`` falls and leaves it five cycles after ``rst_n`` rises. Reset clears every register but the 18 flags that sample ``smp_valid`` for framing (the idle history of the last 16 cycles), and the five flops that carry the reset itself. The SRAM contents survive but are stale, and validity flags in registers guard them. The interface specification gives the cycles at the ports.

Clocking
--------

There is one clock, ``clk``: 813.8 ps in mode ``func`` and 5 ns in mode ``shift`` (``scan_en`` held at 1). It enters at the middle of the north edge and runs on a trunk of about 58 um to four root clock gates, which the floorplan script places in a row at the centre of the die with their enable cells below them:

============ ====================================================== ===========================
gate         enable (registered beside the gate)                    clocks
============ ====================================================== ===========================
forward      TX-enable                                              F1 to the output registers
tables       TX-enable, a fill, or a table access by packet         term tables and their ports
capture      capture armed                                          capture unit, obs registers
adapter      adapter busy, a command or coefficient access pending  adapter, rotation, fill
============ ====================================================== ===========================

The sample port register, demultiplexer, parser, registers, status path and the ``tx_en`` port register stay on the ungated clock, because packets arrive while transmit is off. Each enable register takes its next value in the cycle before the gated edges it must pass, and each gate's enable is forced on while reset is asserted so that synchronous resets reach the gated registers. Synthesis infers fine-grained gates under these. Every gate's test enable is ``scan_en``.

When transmit is off, no capture is armed, the adapter is idle (so no FILL runs) and no table or coefficient access by packet is pending, all four root gates are closed. The forward gate follows TX-enable, and the tables, capture and adapter gates close within a few cycles of the last cause in the table above, so no SRAM is clocked while the block is idle. Reset forces every gate open and clears the enable registers, so the gates are closed from the first cycle after reset until a cause opens one.

Each SRAM is clocked by a buffer of its own, which stands beside the SRAM's root gate and is driven straight from it. The SRAM's edge therefore comes one or more tree levels ahead of the registers around it (for example 60 ps at SS for the capture SRAM and 100 ps for the adapter SRAM). An SRAM input needs 50 ps of hold against about 25 ps of clock to output from the register that drives it, so an SRAM on a leaf of the tree took four to five hold buffers on each input. Its inputs come from registers beside it with most of a period to spare, and its read data gains the same time.

The mean insertion delay target is 250 ps at the slow corner, with at most one gate level between a root gate and a port register, and the port registers within 5% of the period (40.7 ps) of the mean arrival.

The tree builder may move the root gates towards their loads, or the gates can be held at the centre through the tree. Which tree comes out shallower depends on the placement, so each macro takes the choice that was shallower on its own layout. On the layouts of release 3.2 both macros leave them to the builder: ``dpd``'s tree has 340 buffers against 456 with the gates held, and ``dpd_t3``'s 7 levels against 9 (run record Release 3.2).

Test
----

Full scan: every flop is a scan flop, stitched by placement into 16 chains after global placement (``scan_in[15:0]``, ``scan_out[15:0]``). The scan ports stand in the RTL, with the outputs tied low until stitching.

Once the clock tree is built, the chains are cut again from one path that visits the leaves of the tree in turn, in vertical stripes of about one chain each, down the west half of a stripe and up its east half. Neighbours in a chain then share a leaf wherever they can, so a scan input sees almost no skew and needs no hold buffer. At release 1.0 the chains changed leaf 2,109 times, and 1,600 scan inputs took hold buffers. On the tree of release 1.1 the chains as stitched would change leaf 1,630 times, and the path changes leaf 602 times among 602 leaves. The chains stay balanced, and each starts and ends near the scan ports on the north edge. A synchronizer's first stage is never the last flop of a chain. From release 2.0 the spare flops (Spare cells) are stitched and cut with the others: 10,586 flops of the design and 108 spares make 16 chains of 668 or 669 flops.

Memories
--------

============== =============== ======= =============== ======================
use            macro           count   size (um)       wrapper
============== =============== ======= =============== ======================
term tables    fakeram7_64x28  4       14.63 x 6.0     ``dpd_ram_table``
capture        fakeram_256x64  1       16.72 x 42.0    ``dpd_ram_capture``
adapter        fakeram_256x128 1       16.72 x 84.0    ``dpd_ram_adapter``
============== =============== ======= =============== ======================

All are single-port with a one-cycle read (clock to data 218 ps typical). Their Liberty views are typical-only, so their timing figures are estimates and carry a 10% derate. The project writes their simulation models (``sim/``). Macro area at ``TERMS`` = 2 is 2,458 um^2.

The capture and adapter macros have their chip enable asserted only for the accesses below, one cycle each, and low in every other cycle, including the cycles in which a capture is armed but its windows have not opened. The term tables have it tied high, so each table reads at every edge that the tables gate passes. That is every cycle of a burst and its drain, every cycle of a FILL and a few cycles around a table access by packet, and all four tables are clocked together.

=========== ======== =================================================== ======================================
operation   macro    words                                               accesses (N = 12, L pairs)
=========== ======== =================================================== ======================================
CAPTURE     capture  each completed x and y word                         L writes
ADAPT       capture  the x word and the y word of every pair             2 L reads, each word read twice
ADAPT       adapter  every word of R and z                               N (N + 3) / 2 = 90 reads and 90 writes a row
CLEAR       adapter  R, z and c                                          N (N + 3) / 2 + 2 N = 114 writes
SOLVE       adapter  R, z and c read, then c, R and z written            114 reads and 114 writes
FILL        adapter  the coefficient parts                               2 N = 24 reads
FILL        tables   every entry                                         64 writes a table
WRITE, READ adapter  one coefficient part by packet                      one access a data word or address
=========== ======== =================================================== ======================================

Floorplan
---------

The outline is (synthesized cell area with scan flops, plus macro area) / 0.53, at 1.4 : 1 width to height. It is derived from the first synthesis and fixed at RTL freeze. The clock tree, hold buffers and repair are expected to add about 15% of cell area, so the routed density ends near 60%.

Synthesis runs at high effort, which gives about 2% less cell area than the default effort at the same constraints. The RTL has grown since the freeze, and at the default effort ``dpd`` would fill 54.27% of its core at the floorplan. At high effort it fills 53.49%, and ``dpd_t3`` 52.22%.

- The adapter SRAM sits flush with the west edge in the south-west corner, pins facing east, with the rotation unit and adapter logic east of it along the south edge.
- The capture SRAM sits flush with the south edge east of the adapter logic, pins facing the observation pins and the adapter.
- The west pins (``smp_*``, ``sts_*``, ``rst_n``) lie in the strip above the adapter SRAM. The input registers, envelope and control sit in the north-west.
- The term tables sit in the middle of the die in two pairs, main above peak, pins facing their multipliers, with the index broadcast arriving from the west.
- Branch sums, saturation and output registers lie along the east edge, with the outputs spread over its full height.
- ``clk`` is at the middle of the north edge, with the scan ports on either side of it.

Power uses M1 and M2 rails, M5 and M6 stripes, and a mesh on M8 and M9 whose M9 stripes are the block's power pins. Signals route on M1 to M7. The SRAMs' M4 supply pins join M5 stripes in a macro grid. The term tables are only 6 um tall, so the core's M6 stripes, 5.4 um apart, would cross each of them once, and all of a table's current would pass a few M5 to M6 vias. They get a grid of their own: M5 stripes at 1.08 um, four M6 pairs at 1.536 um, and a via stack from each M6 stripe to the M9 stripe above. Over the tables these stacks take the place of the M8 mesh. Every stack from M6 to M9 uses small cuts at 0.114 um in at most six columns, which keeps its M7 pad 0.602 um wide, under the 0.64 um limit of M7, and its V6 cuts 82 nm apart. The static drop limit is 3% per rail at the workload's power, with 4 mW per 64 x 28 SRAM and 6 mW per larger one. Flops and the clock tree use LVT cells, and SLVT cells are used only where a path needs them, at most 35% of the cells.

Cells kept out
--------------

Synthesis, the sizer, the timing engine and the clock tree builder all take one list of barred cells. It bars every cell of fractional drive in every threshold flavour (drive names xp2 to xp75, x1p5, and the clock gates and clock inverters of x2p67 to x9p33) except the hold buffers HB1xp67 to HB4xp67. It also bars the flops and latches without a scan twin, and SLVT flops, clock gates and hold buffers. The hold buffers are allowed by name because per area they give 1.1 to 1.75 times the delay of BUFx2 and BUFx4 at the fast corner, so hold repair needs fewer cells with them. Filler cells are not logic and are not barred.

The list names cells by patterns that use ``*`` alone, because the timing engine matches no bracket class. Up to release 1.2 the list held ``[A-GI-Z]*xp*_ASAP7*``, which matched nothing there, and 15,252 of the 59,030 cells of release 1.1 were of fractional drive (15,068 of drive below one and 184 clock gates of x2p67 to x6p67). None came from synthesis, whose own list was in force. The resizing inside timing-driven global placement and the later repairs chose them, mostly INVxp33 (5,040) and NOR2xp33 (3,481). A check counts the cells of each barred class in the synthesized and the routed netlist and fails on any, and fails as well when a log of the flow says that a pattern of the list matches no cell.

Spare cells
-----------

From release 2.0 the block carries spare cells for metal-only changes after tape-out. Their clusters stand on a grid of 10 by 6 points over the core, 17.2 um apart in x and 20.5 um in y. A cluster must stay 4.32 um (twice the macro halo) from every macro, which keeps it off the macros, their halos and the channels between the term tables. A grid point whose cluster would break that moves to the nearest clear place at which the cluster's edge stays within half a pitch of the point, and is left out where there is none. In ``dpd`` the four points over the adapter SRAM are left out, which leaves 56 clusters, and in ``dpd_t3`` three, which leaves 57. The two points over ``dpd``'s term tables move just east of them, so that registers in the channel between the tables keep a cluster within reach. Away from the macros every point of the core is within 13.4 um of a cluster centre, half the diagonal of a grid cell. Beside the macros it is farther: on the routed layout of trial C (run record Release 2.0 attempts) the farthest register lay 19.6 um from the centre of its nearest cluster in a straight line and 27.5 um along x and y, and 99% of the registers lay within 13.0 um and 18.3 um. The 73 registers beyond 20 um along x and y sit beside the term tables and the channel between them, which no cluster may enter.

=========== ===== ====================================================================
cell        count use
=========== ===== ====================================================================
SDFHx1      2     a new register or pipeline stage
INVx1       3     inversion, the Q of a flop (SDFHx1 has only QN) and a select's inverse
INVx2       1     inversion with more drive
BUFx2       1     a short new wire
BUFx4       1     a long new wire or a larger load
NAND2x1     1     two-input functions, with the inverters
NOR2x1      1     two-input functions, and a synchronous reset
AOI22x1     2     and-or terms, and the hold multiplexer of a register with an enable
OAI22x1     1     or-and terms
XOR2x1      1     comparison and parity
AO22x1      1     a two-way multiplexer, with an inverter on the select
TIEHIx1     1     a constant one
TIELOx1     3     ties every input low, ten loads each
=========== ===== ====================================================================

The mix follows the clipping-flag ECO of release 1.2, which took 10 flops, 11 NAND2 and NOR2 gates, 9 and-or gates (AO21, AO32, AO331, OAI22), 5 AND and OR gates, 2 buffers and 19 inverters, and the gates that such fixes usually need. Most registers of the design have a synchronous reset and an enable, and one such bit takes a spare flop, two inverters (Q from QN, and the enable's inverse), an AOI22 as the hold multiplexer and a NOR2 with the reset. A cluster can therefore build one such bit and a plain register beside it, or two such bits with gates from a neighbouring cluster. The kit's 7.5-track library has no two-input multiplexer, so AO22x1 and AOI22x1 stand in for it. Only cells of whole drive are used, because the fractional ones are barred (Cells kept out). A cluster holds 16 spares and three tie cells, so ``dpd`` carries 896 spares (1.5% of the placed cells, more than the 1% first aimed at, for the enabled register bit) and 168 tie cells, 1,064 cells in all and 122 um^2.

The spares are placed after global placement, before the chains are stitched. Each cluster row goes on a core row, with its cells on the site grid in the row's orientation and clear of taps, and every spare is fixed in place there (FIRM), so that each legalization moves the other cells around the clusters. Their instances are named ``spare_N_KIND_I`` (``spare_17_nand2_0``, say) and the tie cells ``spare_N_tie_I``, whose nets are ``spare_N_tied_I``. Every input is tied low and every gate output is left open. Gates, tie cells and tie nets are held from sizing and removal. The flops are not held from sizing, because the tree builder stops on such a flop, and the spare-cell check holds their cell instead.

A spare flop has its D tied low, its SE on ``scan_en`` and its SI and QN in a scan chain. Its clock comes from the 16 registers nearest to its cluster, taken above any fine-grained clock gate: the output of a root gate, or the ungated clock. Both flops of a cluster take the domain that most of those registers are in, unless the next domain has at most three fewer, in which case each flop takes one of the two. A cluster beside both the control unit (ungated) and the forward path (forward gate) then offers a flop on each, because a fix of the parser needs edges while transmit is off, when the forward gate is closed. A flop that a fix takes runs whenever the registers around it can, and the fix adds its own enable where it needs one. Putting a spare flop to use changes only metal, its D and the gates in front of it.

On trial C the 108 spare flops hang on the adapter gate (49), the forward gate (47), the ungated clock (8) and the capture gate (4). A spare flop with D low costs about 0.9 fJ a cycle at TT (clock pin and its share of the leaf wire), about 1.1 uW at 1228.8 MHz. In the sustained run, with every gate open, the 108 flops cost about 0.12 mW. In the idle run only the 8 on the ungated clock run, about 9 uW, 0.03 points of the 15% limit.

The spares take no part in the function. Sign-off's testbench on the netlists, its equivalence check and its comparison with the RTL run with them in place. The project's own equivalence step in continuous integration pairs registers one to one, which a spare flop cannot be, so it leaves the unused spares out of the placed netlist (a gate whose output is open, a flop whose D is still on a tie net) and gives each spare flop's scan output its value, 1. A spare in use stays and is compared. The spare-cell check counts each cluster's cells, checks that every spare input is tied, that no spare gate output is on a net and that each spare flop's output reaches only scan inputs, and measures the distance from every register to its nearest cluster. A report of every spare (name, cell, place, clock net, chain and position) goes with the hand-off views.

Costs of release 2.0
--------------------

The list and the spares cost area and power. The table gives release 1.2 against release 2.0's record run (run record Release 2.0); the trials before it are in the run record Release 2.0 attempts.

===================================== ============== ================
figure                                release 1.2    release 2.0
===================================== ============== ================
placed cells                          59,093         59,993
spare cells and their tie cells       0              1,026
cells of fractional drive             15,271         0
hold buffers                          796            847
standard-cell area                    9,157 um^2     9,519 um^2
wire length                           290,607 um     296,688 um
standard-cell power, sustained, TT    25.513 mW      26.173 mW
idle against sustained power          5.8%           5.8%
setup slack at sign-off, SS           +23.5 ps       +23.9 ps
longest scan chain                    669            669
===================================== ============== ================

The spares add 1,026 cells, 118 um^2 and the clock power of 108 flops, 100 on root gates and 8 on the ungated clock. The list costs more than the spares. Where the repairs took INVxp33 and NOR2xp33 they now take INVx1 and NOR2x1, whose inputs load their drivers 2.3 and 3.0 times as much (0.64 against 0.28 fF and 1.04 against 0.35 fF at TT), and NOR2x1 is 1.5 times as wide. The target for standard-cell power in the sustained run is release 1.2's 25.51 mW plus 5%, 26.8 mW.

Release 2.1's change
--------------------

Release 2.1 added one function: STICKY bit 7, ``WRO``, which every data word of a WRITE to ID, PARAMS or STATE sets, and ID's bits 31:16 became 0x0001 (Luganville-DPD interface specification, Registers). In the RTL, ``dpd_registers`` gets an eighth sticky bit and its set term (``write_en`` with an address of 0x0000 to 0x0002), ID returns the revision in bits 31:16, and the READ engine's three queued copies of STICKY grow to eight bits. The model gives ID as 0x0001_4450 and predicts bit 7. The testbench checks WRO for each of the three addresses, for STICKY's own address and for unlisted ones, its clear, its reset alone and in mid-traffic with an access in the first cycle after it, a WRITE from 0x0000 of length 4 and one that wraps from 0xFFFF, a READ queued behind another while the bit changes, and the revision in every READ of ID.

The sources in ``rtl/``, ``model/`` and ``tests/`` stay release 2.0's where the change touches them, and the change is the patch ``eco/wro.patch``. Make applies it to a copy of the RTL, the reference model, the testbench and the unit testbenches (``make dpd-source``), and that copy is what the flow, the own checks and sign-off of ``dpd`` read. From release 3.1 ``dpd`` is laid out whole from the copy. Release 2.1 itself was a metal-only change on release 2.0's routed layout, made through 29 spare cells with M1 to M4 and V1 to V3 alone. Its scripts (``eco/``, ``tools/eco.mk``) and sign-off configuration (``signoff/dpd_wro.toml``) stay in the tree but outside the build: they run in a checkout of commit 9d80069, whose sources are release 2.0's, and the run record Release 2.1 describes them.

Derivative at three terms
-------------------------

Release 3.0 added a second macro, ``dpd_t3``, for a radio that needs a stronger predistorter. It is ``dpd``'s function at ``TERMS`` = 3: six 64 x 28 term tables, the capture and adapter SRAMs (eight SRAMs in all), and N = 18 complex coefficients in the adapter. Both macros have the same ports, pin edges, clock, modes, corners, budgets, layers and supply limits.

Sources
~~~~~~~

The derivative has no sources of its own in ``rtl/``. Make builds them as a copy (``make t3-source``): the RTL, model, testbench and unit testbenches, release 2.1's patch ``eco/wro.patch``, then ``TERMS`` = 3 in the RTL and model packages, the top module renamed ``dpd_t3`` (``rtl/dpd_t3.sv``), the metal revision set to zero, and last the derivative's own patch ``derivative/dpd_t3.patch``. Every edit must match as often as written or the copy stops. The patch holds each change at three terms beyond the sizing parameter, the name and the revision, and each change in it names the failing test or report that called for it (Luganville-DPD design review, Derivative at three terms).

Function at three terms
~~~~~~~~~~~~~~~~~~~~~~~

Everything in the sections above holds with ``TERMS`` = 3. The main consequences:

- The leading term t2 (m 1, k 0) reads its table at the current index, as t0 does, and multiplies the previous drive, as t1 does. Both already exist in the pipeline, so the forward latency stays 16 cycles. Every burst starts from zero history for every term, t2 included, because every word that is not a burst sample enters F1 as zero and the forward gate stays open through the drain, so every delay register holds values made from zeros when the gate closes.
- The branch sum has three 31-bit products, so it needs 33 bits, and the rounded sum r has 21 bits. r clips exactly when its bits 20 to 15 are not all equal.
- The index register F3 keeps one copy per table and per split, now eight copies, so no copy drives more than one table's address register.
- The adapter solves for 18 coefficients. Coefficient j = (b x 3 + t) x 3 + p, and table tb is filled from coefficients 3 tb to 3 tb + 2.
- t1 and t2 both take the previous drive, so their order-0 regressors, 2 u_b(n - 1), are equal in every row, and the least-squares problem would be singular in the difference of c_b,1,0 and c_b,2,0. Left in, that difference drifts by rounding from one SOLVE to the next until both coefficients saturate at 2.0 (design review R31). The regressor therefore gives t2's order-0 element as exactly zero, in the RTL and the model. The rotation unit's exact bypass of a zero element then keeps that column's pivot at sqrt(delta) and its update at zero, so c_b,2,0 keeps the value that CLEAR (zero) or a coefficient packet gave it, and the adapter fits the constant of the previous drive through c_b,1,0 alone. The columns of order 1 and 2, u_b(n - 1) v(n - 2)^p and u_b(n - 1) v(n)^p, differ wherever the envelope moves.

The adapter SRAM map of the section above gives, at N = 18, R in words 0 to 170, z in words 171 to 188 and the 36 coefficient parts in words 189 to 224, 225 of the 256 words. The rotation sequence is unchanged. Each row is rotated into R column by column, and a column costs a phase vectoring, an angle vectoring and one rotation before the next can start, about 83 cycles. A row therefore costs about 83 N cycles, which is 996 at N = 12 (995.6 measured at release 2.1) and about 1,500 at N = 18. The architecture plan meant to interleave two rows at three terms, but at 1,500 cycles a pair the adapter already keeps within the 2,000 cycles that the statement of work sets at plan size, so no interleaving is built. The sustained run measures the rate (``adapt_cycles_per_pair``), and the sign-off limits record it without a bound.

The regressor, R and z keep their 24-bit Q8.16 format. A row at three terms has six more elements, each bounded as before (a drive of magnitude at most 1.0 times v^p with v below 1.0), so every element of a row keeps its range. The diagonal of R grows with the energy of its own column only, not with N. The off-diagonal entries and z are bounded by the same Cauchy-Schwarz argument, so six more columns add no growth to any one entry.

FILL evaluates two Horner steps for each part of each bin, table by table, so its time grows with the number of tables. A FILL must fit into the shortest transmit-off slot in which the host refills the tables, which we take as one OFDM symbol at 30 kHz subcarrier spacing with the normal cyclic prefix: 35.68 us, or 43,840 cycles at 1228.8 MHz. TX_ON is refused while a FILL runs, as at two terms, so the host sends FILL, waits for its completion and then TX_ON.

Identification
~~~~~~~~~~~~~~

ID's bits 31:16 hold each macro's own revision, so ``dpd`` reads 0x0001_4450 from release 2.1 on and ``dpd_t3`` reads 0x0000_4450. PARAMS gives ``TERMS`` in bits 7:0 and ``FWD_LATENCY`` in 15:8, 0x1003 on ``dpd_t3`` and 0x1002 on ``dpd``. Driver software tells the two macros apart by PARAMS, never by ID, because a later revision of ``dpd_t3`` could read the same ID as ``dpd`` (Luganville-DPD interface specification, Registers). A WRITE to PARAMS sets ``WRO`` on both.

Outline
~~~~~~~

The outline of ``dpd_t3`` comes from its own first synthesis, by the same rule as ``dpd``'s: (synthesized cell area with scan flops, plus macro area) / 0.53, at 1.4 : 1, with the core's height a whole number of 2.16 um steps and its width of 0.216 um steps. The committed outline script (``flow/outline.tcl``) computes it, and the flow settings fix it. It was fixed before the first placement and is never changed.

================================================== ===================================
quantity                                           value
================================================== ===================================
synthesized cells                                  66,057, of them 12,175 registers
standard cells with scan flops                     10,528 um2
macros (six 64 x 28, one 256 x 64, one 256 x 128)  2,633 um2
core at 53%                                        (10,528 + 2,633) / 0.53 = 24,832 um2
core at 1.4 : 1, on the row and track grid         187.488 x 133.920 um, 52.4% used
die                                                191.808 x 138.240 um, 26,516 um2
================================================== ===================================

The cell count was estimated at about 70,000 placed cells, 10,000 more than ``dpd``'s 60,000. The first synthesis gave 66,057 against ``dpd``'s 55,853, 10,200 more, so the estimate stands. The RTL of release 3.1, with the regressor change of design review R31 and the control repair, synthesizes to 66,792 cells (52.9% at the fixed outline), the measured adapter rate is 1,499.6 cycles a pair, and FILL takes 1,625 cycles, 3.7% of the transmit-off slot.

Floorplan
~~~~~~~~~

The floorplan script is ``dpd``'s, which finds the tables by query and stacks as many as the netlist holds. The six tables form one column at the middle of the die, east of the capture SRAM, with main's three above peak's three, each mirrored so that its pins face east to its multiplier. The adapter and capture SRAMs, the pins and the clock entry are placed as in ``dpd``, scaled to the larger outline.

The known risk grows with the term count. Every sample and its index fan out to six tables and six complex multipliers, and FILL's write data reaches all six tables. A single column keeps these fan-outs short. The tables stand on the 2.16 um macro grid, 10.8 um apart within a branch (4.80 um gaps) with 9.12 um between the branches, so the column is 64.32 um tall and the farthest table lies about 32 um from the column's middle, where the index copies arrive from the envelope in the west. Two columns side by side would halve that distance but put the western column's multipliers between the two, in the path of the other column's index and drive. The fixed latency leaves no stage to pipeline the broadcast away, so the index copies must reach every table's address register within one cycle. F3 already keeps one index copy per table, and placement puts each copy near its table.

The power grid, the tables' own grid, the spare-cell grid of 10 x 6 clusters and the 16 scan chains come from the same scripts as ``dpd``'s and scale with the core. Over the larger core a spare cluster stands about every 19 um across and 22 um up, so every register stays within about 20 um of one.

Budgets
-------

Port budgets count from the mean clock arrival at the registers, so the clock's insertion delay is not charged against them. Every port but ``sts_ready`` has a register at the pin, which leaves most of each budget to the wire.

==================================================== ============================== =====================================================================
path                                                 budget inside the block        derivation
==================================================== ============================== =====================================================================
register to register                                 about 700 ps of logic and wire 813.8 less 25 uncertainty, clock to output and setup, with 5% derates
``smp_*`` pin to F0                                  458.8 ps                       813.8 less 330 outside and 25 uncertainty
``sts_ready`` to FIFO pop and load                   458.8 ps                       as above, through one gate level
``obs_*`` pin to its register                        418.8 ps                       813.8 less 370 and 25
output register to ``main_*``, ``peak_*``, ``tx_en`` 378.8 ps                       813.8 less 410 and 25
output register to ``sts_*``                         458.8 ps                       813.8 less 330 and 25
SRAM clock to read data register                     about 510 ps                   813.8 less 25, 240 (218 with 10% derate) and setup, plus the SRAM's early clock
register to SRAM input                               about 600 ps                   813.8 less 25, 55 setup (50 with 10% derate), clock to output and the SRAM's early clock
hold, every register and SRAM input                  8 ps and 5 ps in the flow      uncertainty, and the flow's own margin (below)
clock insertion, mean at SS                          250 ps                         from the north middle to the far corner, through a root gate
port registers around the mean                       40.7 ps                        5% of the period
==================================================== ============================== =====================================================================

The flow repairs hold to 5 ps beyond the 8 ps uncertainty, after the clock tree, on the global routes and in the ECO after detailed routing. The margin comes from the flow's hold slack set against sign-off's, endpoint by endpoint at FF, on the layout of release 1.0 (43,880 endpoints in both modes, run record Hold and power of release 1.0). On the routed wires sign-off's slack was on average 0.15 ps below the flow's, with a standard deviation of 2.04 ps, and never more than 4.05 ps below it, so 5 ps leaves about 1 ps at the worst endpoint. The estimate after the tree is looser (standard deviation 3.65 ps and up to 13.4 ps below sign-off among the endpoints under 30 ps), so an endpoint that it leaves under 5 ps on the routed wires is mended by the ECO, which repairs to the same margin on extracted parasitics. Release 1.0 kept 10 ps, which no measurement supported.

The outline at the frozen RTL (``TERMS`` = 2, commit e8b561b) is worked out below. The die adds a 2.16 um margin around the core. The supply stripes, the M9 power pins among them, end at the core's edge, so only the signal pins reach the die edge.

================================================== ===================================
quantity                                           value
================================================== ===================================
standard cells with scan flops                     8,788 um2
macros (four 64 x 28, one 256 x 64, one 256 x 128) 2,458 um2
core at 53%                                        (8,788 + 2,458) / 0.53 = 21,218 um2
core at 1.4 : 1, on the row and track grid         172.37 x 123.12 um
die                                                176.69 x 127.44 um
================================================== ===================================
