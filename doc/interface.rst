Luganville-DPD interface specification
======================================

Every port and register of ``dpd`` and of its derivative ``dpd_t3`` (three terms per branch) behaves as given below, cycle by cycle, fully enough to verify the block from its pins. The arithmetic behind the sample outputs and the adapter is in the Luganville-DPD specification. Cycles are counted on ``clk``; "cycle c" means the clock period whose rising edge at its end samples the inputs.

Ports
-----

======================= ===== ======= ======== ======================================================
port                    dir   width   edge     use
======================= ===== ======= ======== ======================================================
``clk``                 in    1       north    the only clock
``rst_n``               in    1       west     asynchronous reset, active low
``smp_valid``           in    1       west     sample or packet word present
``smp_i``, ``smp_q``    in    16, 16  west     sample (Q1.15) or packet word
``sts_valid``           out   1       west     status word present
``sts_data``            out   16      west     status word
``sts_ready``           in    1       west     the receiver takes the status word
``obs_valid``           in    1       south    observation word present
``obs_i``, ``obs_q``    in    16, 16  south    observed amplifier output (Q1.15)
``main_valid``          out   1       east     main branch sample present
``main_i``, ``main_q``  out   16, 16  east     main drive (Q1.15)
``peak_valid``          out   1       east     peak branch sample present
``peak_i``, ``peak_q``  out   16, 16  east     peak drive (Q1.15)
``tx_en``               out   1       east     forward path running
``scan_en``             in    1       north    scan shift; 0 in functional mode
``scan_in``             in    16      north    scan chain inputs
``scan_out``            out   16      north    scan chain outputs
======================= ===== ======= ======== ======================================================

Every input but ``sts_ready`` and ``rst_n`` goes straight to a register, and every output comes straight from one.

Sample input
------------

The sample input carries bursts of samples while transmit is on and packets while it is off. It has no ready, so the block takes every word it is given: a valid word (``smp_valid`` high) is a burst sample, part of a packet, or discarded.

While no burst is running the input is parsed into packets. A valid word is a packet header when the parser is between packets and ``smp_valid`` was low in the cycle before. A valid word that is between packets but follows a valid word is ignored, so the host must leave at least one idle cycle before every packet. That rule restores framing after a refused burst or after a packet that the host cut short. Inside a packet, idle cycles may fall between words.

Inside a burst or a packet, ``smp_valid`` is low for at most 15 consecutive cycles (``GAP_LIMIT``). Reset can cut a burst or a packet anywhere, and the source does not know it, so after reset one idle cycle proves nothing: the next valid word could be the rest of a burst after a short gap. After reset, therefore, the first header must follow at least 16 consecutive cycles with ``smp_valid`` low, and every valid word before such a run is ignored. Cycles in which reset was asserted count towards the run, so a host that keeps the input idle during reset can send its first packet at once. The flags that hold the run sample ``smp_valid`` in every cycle and are never reset. After power-up the first header must follow 16 clocked cycles with ``smp_valid`` low. Only a run that ends in cycle s + 4 or later counts, that is, a run that reaches at least the cycle before the first word that can be taken (see Reset below). From that run on, the one-cycle rule above applies again until the next reset. Valid words ignored before it do not set ``DISCARD``. A host that leaves longer gaps inside its bursts or packets still works normally; it only loses this protection.

Packet words
~~~~~~~~~~~~

A header carries the opcode in ``smp_i[15:12]``, a length in ``smp_i[11:0]`` and an address in ``smp_q[15:0]``. A data word carries the 32-bit value {``smp_i``, ``smp_q``}.

====== ======== ============================================================= ===================
opcode name     length field                                                  status reply
====== ======== ============================================================= ===================
1      WRITE    data words that follow, written to address, address + 1, ...  none
2      READ     addresses to read, 1 to 7; no data words follow               1 + 2 x length words
3      TX_ON    1; the data word holds the burst length L in bits 23:0        1 word
4      CAPTURE  0                                                             1 word
5      ADAPT    0                                                             1 word
6      SOLVE    0                                                             1 word
7      FILL     0                                                             1 word
8      CLEAR    0                                                             1 word
other  (bad)    data words that follow, ignored                               1 word
====== ======== ============================================================= ===================

A packet whose opcode is unknown, or whose length field is wrong for its opcode (a READ of 0 or more than 7, a TX_ON whose length is not 1, a command with a nonzero length), consumes as many data words as its length field says (none for READ) and is answered BAD. A TX_ON with L = 0 is answered BAD.

Bursts
~~~~~~

Let the TX_ON data word be on the pins in cycle c, and the command be accepted. Then:

- the words in cycles c + 1 to c + L are burst samples, valid or not;
- ``tx_en`` is high from cycle c + 2 to cycle c + L + 16;
- the output for the sample of cycle c + n is on ``main_*`` and ``peak_*`` in cycle c + n + 16 (``FWD_LATENCY`` = 16);
- the input is closed in cycles c + L + 1 to c + L + 17. Valid words there are discarded and set the sticky bit ``DISCARD``;
- the TX_ON status (DONE) enters the status FIFO in cycle c + L + 18, so with the FIFO empty and ``sts_ready`` high it is on ``sts_data`` in cycle c + L + 19. The next header may come in cycle c + L + 18, if the cycle before it was idle.

A refused or dropped TX_ON takes the same cycles: its L burst words are discarded without effect (they do not set ``DISCARD``), ``tx_en`` stays low, the input is closed alike, and the refusal (REFUSED) is written when it reopens. A burst word is never parsed, so a refused burst cannot be mistaken for packets. A TX_ON with L = 0 starts no burst and does not close the input, whether it is answered BAD or dropped.

A burst word with ``smp_valid`` low enters the forward path as zero, and its output cycle has ``main_valid`` and ``peak_valid`` low. Outputs with valid low are zero. Back-to-back bursts are sent as one TX_ON.

Branch outputs and TX-enable
----------------------------

``main_valid`` and ``peak_valid`` are high together, in exactly the cycles c + n + 16 for which the word in cycle c + n was a valid burst sample. ``main_i``, ``main_q``, ``peak_i`` and ``peak_q`` then carry y_main and y_peak of that sample, and are zero in every other cycle. The outputs depend on the tables and breakpoints as they stood when the TX_ON was accepted, since neither can change during a burst.

From release 1.2, two sticky bits tell the host that a branch clipped: ``CLIP_MAIN`` (STICKY bit 5) and ``CLIP_PEAK`` (bit 6). A bit is set by a valid output sample of its branch whose I or Q result was saturated, that is, whose rounded sum lay outside -32,768 to 32,767 (see the Luganville-DPD specification, Forward path). A result that rounds to exactly 32,767 or -32,768 is not a clip. The bit reads 1 from the cycle in which that sample is on ``main_*`` or ``peak_*`` (cycle c + n + 16 for the sample of cycle c + n). A READ therefore sees every clip shown up to the cycle after its header (Order of status packets), and a READ at the first header allowed after a burst (cycle c + L + 18) sees every clip of that burst.

For example, main's gains overdrive the sample of burst cycle c + 40 so that its rounded I result is 32,768, while every other result of the burst stays within range, including one of -32,768 on ``peak_q``. ``main_i`` shows 32,767 in cycle c + 56, ``CLIP_MAIN`` reads 1 from that cycle on, and ``CLIP_PEAK`` stays 0.

The clipping bits are cleared like the others, by a WRITE of 1 to their bit of STICKY or by reset. A clear and a clip never fall in one cycle, because a WRITE is taken only while the input is open and every output of a burst comes before the input reopens. If they did, the clip would win, as for the other bits.

Observation input
-----------------

``obs_*`` is sampled only by the capture. Its words are used in the y window of an armed capture and ignored otherwise.

Status output
-------------

Status words go out on ``sts_data`` with ``sts_valid``. A word is transferred in a cycle in which ``sts_valid`` and ``sts_ready`` are both high, and the next word, if any, is shown in the following cycle. A packet is shown only once all its words are in the FIFO, so its words leave back to back while ``sts_ready`` stays high. ``sts_data`` holds still while ``sts_valid`` is high and ``sts_ready`` low. Each word is shown until transferred, and never again. ``sts_ready`` may change in any cycle.

A status packet is a header word and its data words, never interleaved with another packet:

========== ================================================================
bits       header field
========== ================================================================
15:12      opcode of the request (1 to 8, or the unknown opcode)
11:8       result: 0 DONE, 1 REFUSED, 2 BAD, 3 BUSY
7:0        data words that follow
========== ================================================================

A READ reply has two data words per address, bits 31:16 of the register first, then bits 15:0.

The status words wait in a FIFO of 16 words. When a packet that needs a reply is decoded, the words of that reply are reserved: 1 + 2n for a READ of n addresses, 1 for every other packet that has a reply. If fewer words are free than needed (16 less the words held, the word on ``sts_data`` included, and the words reserved; a word transferred in cycle t is free for a header on the pins in cycle t), the packet is dropped: a READ is not answered, a command is not carried out, and the sticky bit ``DROPPED`` is set. So a command that was accepted always has room for its completion, however long the receiver holds ``sts_ready`` low.

Order of status packets
~~~~~~~~~~~~~~~~~~~~~~~

Each reply is written when its request completes:

- READ: when its last address has been read, in packet order, after every earlier WRITE has taken effect. Until then its words wait in the FIFO's reserved space, and replies of other sources written meanwhile may leave before it. The addresses are read one a cycle in order. A table entry waits only while a WRITE data word writes a table entry, and a coefficient only while a WRITE data word writes a coefficient part, so a WRITE that follows closely may be seen (see Where requests meet). Data words to any other address hold nothing. When nothing holds it, a READ of n addresses whose header is on the pins in cycle h is written by cycle h + n + 3 if it reads only registers, and by cycle h + n + 6 if it reads a table entry or a coefficient. With the FIFO empty and ``sts_ready`` high it is therefore shown by cycle h + n + 4 or h + n + 7. STATE and STICKY are read as they stood in cycle h + 1. Table entries that are not yet read when a TX_ON is accepted are read after its burst, so that reply comes after the burst but before the TX_ON reply;
- BAD replies, a TX_ON's included, and REFUSED replies of commands other than TX_ON: in the cycle after the packet's last word;
- TX_ON: when the input reopens after its burst;
- CAPTURE: enters the status FIFO within eight cycles after the last y word on ``obs_*``;
- CLEAR, ADAPT, SOLVE, FILL: when the adapter finishes.

Replies from the same source (the parser's READ, BAD and REFUSED replies; bursts; the capture; the adapter) keep the order of their requests. Between sources, the order of replies whose requests complete within four cycles of one another is free.

Registers
---------

Addresses are 16 bits, and the addresses of a WRITE or READ run on from 0xFFFF to 0x0000. Registers hold up to 32 bits, and unused bits read zero. A WRITE to an address that is not writable is ignored. A READ of an address that is not listed returns zero.

=================== =========== ====== ========================================================================
address             name        bits   meaning
=================== =========== ====== ========================================================================
0x0000              ID          31:0   read only: 0x4450 in 15:0, the metal revision of the macro's own layout
                                       in 31:16, so ``dpd`` of release 2.1 reads 0x0001_4450 and ``dpd_t3``
                                       0x0000_4450
0x0001              PARAMS      15:0   ``FWD_LATENCY`` in 15:8, ``TERMS`` in 7:0, read only: 0x1002 on ``dpd``,
                                       0x1003 on ``dpd_t3``
0x0002              STATE       6:0    read only: 0 tables valid, 1 R and z valid, 2 c valid, 3 capture valid,
                                       4 capture armed, 5 adapter busy, 6 TX-enable
0x0003              STICKY      7:0    write 1 to clear (an event in the same cycle wins): 0 ``DROPPED``,
                                       1 ``DISCARD`` (a valid word while the input is closed after a
                                       TX_ON's burst), 2 ``BADPKT`` (a BAD reply written),
                                       3 ``RANGE`` (a solve's quotient out of range), 4 ``WREFUSED``,
                                       5 ``CLIP_MAIN``, 6 ``CLIP_PEAK`` (a branch output clipped; release
                                       1.2 on, bits 6:5 read zero before), 7 ``WRO`` (a write to a read-only
                                       register; release 2.1 on, bit 7 reads zero before)
0x0010 + 8b + k     BP_GS       31:0   breakpoint k of branch b: gain G_k in 31:16, slope S_k in 15:0
0x0020 + 8b + k     BP_IDX      5:0    breakpoint k of branch b: index I_k
0x0030              CAP_LEN     8:0    pairs to capture, even, 2 to 256
0x0031              CAP_DELAY   9:0    cycles from the x window to the y window
0x0032              CAP_OFFSET  15:0   burst sample at which the x window opens
0x0033              OBS_GAIN    15:0   g_obs, Q2.14
0x0034              RLS_SCALE   17:0   sqrt(lambda) / 1.646760, over 131072
0x0035              RLS_DELTA   23:0   sqrt(delta), Q8.16
0x0036              MU_SHIFT    2:0    coefficient step 2^-MU_SHIFT
0x1000 + 64 tb + i  TABLE       27:0   entry i of table tb (tb < 2 x ``TERMS``): real part in 27:14, imaginary
                                       part in 13:0
0x2000 + 2j         COEF_RE     31:0   real part of coefficient j (j < 6 x ``TERMS``), sign-extended from 24 bits
0x2001 + 2j         COEF_IM     31:0   imaginary part of coefficient j, alike
=================== =========== ====== ========================================================================

Reset clears every register. Until they are written, the breakpoint gains are zero and so are both branch outputs.

Driver software tells ``dpd`` and ``dpd_t3`` apart by PARAMS bits 7:0 (2 or 3 terms), which also give the number of tables (2 x ``TERMS``) and coefficients (6 x ``TERMS``) that the TABLE and COEF addresses hold. ID's bits 15:0 are the same on both, and bits 31:16 hold each macro's own revision, so ID alone cannot tell them apart. Nor does ID's revision tell which STICKY bits exist: ``dpd_t3`` has ``CLIP_MAIN``, ``CLIP_PEAK`` and ``WRO`` (bits 5 to 7) at every revision, revision 0 included, while ``dpd`` has ``WRO`` from revision 1.

From release 2.1, ``WRO`` (STICKY bit 7) tells the host that it wrote to a read-only register. Every data word of a WRITE whose address is ID, PARAMS or STATE (0x0000 to 0x0002) sets it, and the word itself is still ignored. A word to any other address does not set it, whether the address is listed or not, so a write to an address that is not listed stays silent. A data word on the pins in cycle w sets the bit from cycle w + 2, the same cycle in which a word to a writable register takes effect. It is cleared like the other bits, by a WRITE of 1 to bit 7 of STICKY (a word to 0x0003 never sets it, so a clear there always takes effect) or by reset, and a READ reports it like bits 6:0.

For example, one WRITE from 0x0000 of length 4 with data 0x0, 0x0, 0x0 and 0x80 sets ``WRO`` with each of its first three words and clears it with the fourth, so a READ of STICKY after it reads bit 7 as 0. The same WRITE with 0x0 as its fourth word leaves bit 7 at 1.

A write is refused, and sets ``WREFUSED``, where it would change what a running unit uses: a table entry while a FILL runs; a coefficient, a breakpoint, ``OBS_GAIN``, ``RLS_SCALE``, ``RLS_DELTA`` or ``MU_SHIFT`` while the adapter is busy; ``CAP_LEN``, ``CAP_DELAY`` or ``CAP_OFFSET`` while a capture is armed. A READ that includes a table entry while a FILL runs, or a coefficient while the adapter is busy, is answered BUSY with zero in those words and the other words read as usual.

Commands
--------

============ ====================================================== ===============================================
command      refused when                                           effect
============ ====================================================== ===============================================
TX_ON        tables not valid, or a FILL runs                       the burst described above
CAPTURE      a capture is armed, or an ADAPT runs. Otherwise a      clears capture valid and arms the capture; on
             ``CAP_LEN`` odd, below 2 or above 256 gives BAD        completion, capture valid
ADAPT        adapter busy, R and z not valid, capture not valid,    rotates every captured row into R and z;
             or a capture armed                                     capture valid stays set, so a second ADAPT
                                                                    rotates the same rows again
SOLVE        adapter busy, R and z not valid, or c not valid        updates c, then R = sqrt(delta) I, z = 0
FILL         adapter busy, or c not valid                           writes every table; tables valid stays as it
                                                                    is until completion, which sets it
CLEAR        adapter busy                                           R = sqrt(delta) I, z = 0, c = identity; on
                                                                    completion, R and z valid and c valid
============ ====================================================== ===============================================

CLEAR, ADAPT, SOLVE and FILL share the adapter, which is busy from acceptance to completion. A WRITE packet that starts at 0x2000 with at least 12 x ``TERMS`` data words writes every coefficient part and marks c valid. It leaves R and z, and their flag, as they are. Only CLEAR marks R and z valid, and SOLVE keeps them valid. Nothing else marks the tables, c, or R and z valid, so after reset TX_ON and FILL are refused until the host has run CLEAR or written c, and ADAPT and SOLVE until it has run CLEAR. Only reset clears tables valid.

For example, to restore saved coefficients after reset and go on adapting, the host sends CLEAR, then the WRITE of c, then FILL. Writing c alone allows FILL and TX_ON, but ADAPT and SOLVE stay refused, because R and z in the adapter SRAM come from before the reset.

ADAPT at ``TERMS`` = 2 takes at most 2,000 cycles per captured pair (about 1,000), and at ``TERMS`` = 3 about 1,500. It takes at least 2 N cycles per row, since the rotation unit takes one operation a cycle. An ADAPT or SOLVE may run during a burst, since it needs neither the input nor the tables.

Where requests meet
-------------------

======================================== ==================================================================
case                                     outcome
======================================== ==================================================================
packet write against a forward read      cannot meet: packets are not parsed during a burst or its drain
table write by packet against FILL       write refused (``WREFUSED``); READ of the table answered BUSY
FILL against TX_ON                       TX_ON refused while FILL runs; FILL cannot arrive during a burst
capture writes against adapter reads     cannot meet: ADAPT is refused while a capture is armed, CAPTURE
                                         while ADAPT runs
coefficient access against the adapter   write refused, READ answered BUSY while the adapter is busy
two commands for the adapter             the second is refused while the first runs, and is not queued
TX_ON while CLEAR, ADAPT or SOLVE runs   accepted: the adapter uses neither the input nor the tables
CAPTURE then ADAPT before it completes   ADAPT refused (capture armed); the host waits for the CAPTURE reply
status FIFO full                         the request is dropped (``DROPPED``); accepted commands keep their
                                         reserved word
completions in the same cycle            each packet whole; order between sources is free
READ followed closely by a WRITE         free for each WRITE data word that is on the pins before the READ's
                                         reply header is shown; with n + 2 idle cycles after a READ, where n
                                         counts its addresses and those of the READs still queued ahead of
                                         it, the READ sees none of the WRITE
READ followed by a command               the READ never sees the command's effect
READ of table entries followed by a      entries not yet read in the cycle of the TX_ON's data word are read
TX_ON                                    after its burst; the header, idle cycles before the data word, a
                                         data word with L = 0 and a refused or dropped TX_ON hold none
======================================== ==================================================================

Reset
-----

``rst_n`` may change at any time and passes a synchronizer, so the cycles below hold to within one cycle when it changes close to a rising edge. If it is low at the end of cycle r, every output is quiet from cycle r + 6 until release: ``sts_valid``, ``main_valid``, ``peak_valid`` and ``tx_en`` low, data outputs zero, ``scan_out`` aside. Words on the sample input from cycle r + 5 on are not taken, and a burst or packet in progress is abandoned. Its remaining words are ignored after release, because no header is taken before a run of 16 idle cycles (see Sample input). If ``rst_n`` is high at the end of cycle s after being low, the first word that can be taken is the one in cycle s + 5, and it is a header if ``smp_valid`` was low in every cycle from s - 11 to s + 4. A status word can be shown from cycle s + 6.

For example, reset is asserted in the middle of a burst whose source goes on sending, with gaps of up to 15 cycles. After release every word of the burst is ignored, whatever its bits. The first packet that is taken is the first one after the burst's last word that follows 16 idle cycles.

After reset the registers, the status FIFO and every validity flag are clear. The SRAM contents are kept but are never used before they are rewritten: TX_ON needs a FILL, ADAPT needs a capture and a CLEAR, and SOLVE and FILL need c.

There is one clock and one reset, so no part of the block is reset alone.

Scan
----

With ``scan_en`` high, every flop shifts from its chain's ``scan_in`` bit to its ``scan_out`` bit on each rising edge, in mode ``shift`` at 5 ns. With ``scan_en`` low the scan ports have no effect and ``scan_out`` is not specified.
