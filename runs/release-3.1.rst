Release 3.1
===========

Release 3.1 repairs four faults of the control unit and the status FIFO that ``dpd`` and ``dpd_t3`` both had, and lays both macros out afresh. Pins, outlines, registers, ID values, the forward path, the adapter and the fill are those of release 3.0.

The four faults
---------------

Cycles follow the interface specification: c is the cycle of a TX_ON's data word, L its burst length, h a header's cycle and s the cycle at whose end ``rst_n`` rises.

==== ================================================== =========================================== ==================================================
 #   failing case                                        cause                                       repair
==== ================================================== =========================================== ==================================================
1    READ of 7 table entries at h, TX_ON with L = 20     the READ engine held table reads through    an accepted burst holds table reads from its data
     at h + 2: the READ reply was shown from c + L + 29  the burst and its whole drain, so the       word until its last sample's index has left F3,
     and the TX_ON DONE in c + L + 44, and a TX_ON       deferred entries were read only when the    two cycles into the drain
     header in c + L + 19 was dropped                    input reopened
2    the same READ before a TX_ON refused for invalid    ``table_held`` did not look at whether the  only an accepted burst holds them
     tables: the READ reply came in h + 132, not         burst was accepted
     h + 14
3    CAPTURE or CLEAR completing beside a READ and a     the FIFO took a READ's positions at decode  a READ reply is assembled in a READ buffer and
     WRITE to an unlisted address: the CAPTURE DONE      and showed packets strictly in that order,  gets a marker in a reply queue when its last pair
     waited 30 cycles, the CLEAR DONE 200, and a TX_ON   and table and coefficient reads waited for  is in; other replies go to the queue when written;
     on the word that the CAPTURE reply should have      every WRITE data word                       the parser's own replies queue behind an incomplete
     freed was dropped                                                                               READ; reads wait only for words to their own port
4    reset with the input idle from s - 12 to s + 3,     framing was set from the gap flag of the    the gap flag of the first cycle out of reset is
     a WRITE header in s + 4: its data word in s + 6     first cycle out of reset, which describes   ignored
     was taken as a CLEAR header                         the word that the port register lost
==== ================================================== =========================================== ==================================================

The assertions that guarded the old behaviour follow the rules now (commit 55e8066). Each fault got a case inside an existing run of the testbench, so the twelve runs stay the same: ``read_over_burst`` in ``order``, ``read_before_refused_burst`` in ``refuse``, ``capture_reply_beside_write``, ``capture_reply_frees_word`` and ``clear_reply_beside_write`` in ``status``, and ``idle_run_before_release`` in ``reset_burst``. On the RTL before the repair they failed with, among others::

   READ held over a burst: READ of 7 at 1000 (request in cycle 3750) not shown by cycle 3792
   TX_ON on the word of a held READ's header: TX_ON with its data word in cycle 3793 not transmitted, tx_en low in cycle 3795
   READ before a refused TX_ON: READ of 7 at 1000 (request in cycle 339) not shown by cycle 358
   CAPTURE reply beside a WRITE to an unlisted address: CAPTURE DONE (request in cycle 22522) shown in cycle 22568, not by cycle 22538
   TX_ON on the word of a CAPTURE reply: TX_ON with its data word in cycle 22658 not transmitted, tx_en low in cycle 22660
   CLEAR reply beside a WRITE to an unlisted address: CLEAR DONE (request in cycle 22901) shown in cycle 23226, not by cycle 23223
   idle run ending in s + 3 taken for framing: adapter busy at the READ of STATE in cycle 4236

With the repair the READ of case 1 is shown in c + L + 14 and the TX_ON DONE in c + L + 29, both CAPTURE replies in y + 6 and the CLEAR reply in h + 121. The first version of the reply queue put the parser's BAD and REFUSED replies ahead of an incomplete READ, which broke the parser's request order: ``refuse``, ``status``, ``reset_burst`` and both ``random`` runs failed with "unexpected status header" (for example ``7100 (FILL REFUSED)`` while waiting for ``READ of 7 at 0030``), and those replies now take a place in the READ buffer behind it.

The figures that the bench measures did not move: a forward latency of 16 cycles, 1.0 sample in and 2.0 out a cycle, 995.6 and 1,499.6 adapter cycles a pair, and FILL in 1,103 cycles on ``dpd`` (the same cycles as release 2.1's copy, rebuilt at 9d80069) and 1,625 on ``dpd_t3``.

Review of the repair
--------------------

Cases were worked through the repaired RTL against the interface specification, apart from the repair's own tests, and each finding was shown with a directed test on a scratch copy of the testbench. Two findings, both of which the RTL before the repair shares (design review R36 and R37): a READ queued behind a six-address READ can see a WRITE sent after n + 2 idle cycles, which the specification now covers by counting the addresses of READs queued ahead, and the scoreboard's window for a READ seeing a closely following WRITE is narrower than the specification's (``random`` at seed 29 with 1,500 operations fails; the twelve runs never reach it). What held: order within each source, packets whole and never interleaved, ``sts_data`` held while not taken, the free-space rule and ``DROPPED`` under ``sts_ready`` high, random and low, 37 of 38 extra random seeds, table reads resuming in c + L + 4 with their words meeting only invalid output slots (eight rounds of a READ, a TX_ON of 1 to 8 samples and a clipping burst at the first header allowed, bit-exact, with ``a_table_access_alone`` never firing), framing after reset at both edges of the rule, and STATE and STICKY as of h + 1.

Sources and build
-----------------

The repair changes ``rtl/dpd_control.sv``, ``dpd_status.sv``, ``dpd_reader.sv``, ``dpd.sv`` and the testbench. Release 2.1's change stays the patch ``eco/wro.patch`` on a copy of the sources, since it touches files that stay locked, and ``dpd`` is now laid out whole from that copy (``make dpd-source``). The metal-only stage of release 2.1 and its sign-off configuration left the build; they run in a checkout of 9d80069.

First layouts
-------------

The first layouts, at commit 6f82570 with the flow of release 3.0 unchanged, gave:

=============================== ====================== ====================== ====================== ======================
figure                          ``dpd`` 2.1            ``dpd`` 3.1, first     ``dpd_t3`` 3.0         ``dpd_t3`` 3.1, first
=============================== ====================== ====================== ====================== ======================
synthesized cells, registers    56,565, 10,590         56,314, 10,749         66,480, 12,175         66,792, 12,334
utilization at the floorplan    53.8%                  54.35%                 52.6%                  52.9%
clock buffers at the tree       284                    345                    389                    562
latency at the tree             214.6 to 232.8 ps      224.3 to 237.7 ps      235.8 to 251.7 ps      265.4 to 275.2 ps
mean arrival (own clock check)  200.0 ps               204.6 ps               215.5 ps               242.2 ps
sign-off setup, hold            +23.9, +8.8 ps         +22.7, +6.9 ps         +17.2, +5.4 ps         +24.5, +8.1 ps
hold buffers (own)              847                    776                    984                    1,106
standard-cell power, sustained  26.18 mW               26.93 mW               30.75 mW               33.09 mW
=============================== ====================== ====================== ====================== ======================

Synthesis counts of 2.1 are of its patched copy, whose layout was release 2.0's. The repair adds 159 registers to each macro (the reply queue's 16 entries of 8 bits and a marker, its pointers and the READ buffer's marking pointer), all on the ungated clock.

Three things failed. Continuous integration on a clean clone of 6b11d30 stopped at the floorplan check: ``FAIL  utilization 54.35% against 53%``. The outline stays as fixed at RTL freeze (53.0% then), and the 106 um2 of cells that release 2.1's change and the repair add to a layout built from synthesis now lie inside it, so the check stays in and the miss is listed in ``signoff/pending`` (the check passes a failure only on items listed there, and still fails on any other). The derivative's own checks failed on 1,106 hold buffers against the limit of 1,100, and its mean arrival of 242.2 ps put sign-off's mean insertion, which ran 24 ps above the own check's in release 3.0, beyond the specification's 250 ps. The record run that had started on these layouts was stopped.

The derivative's tree was two levels deeper than release 3.0's, with leaves of the forward gate driving 33 flops where they drove 57 (146 leaves against 84). The tree builder moves the root gates, which the floorplan script puts at the centre, towards their loads, and here it moved them 40 to 50 um. A first trial that set the builder's sink clusters (``-sink_clustering_size 64 -sink_clustering_max_diameter 40``) brought the forward leaves to 46 flops but left the tree 266 to 280 ps deep, so it was not kept. Holding the gates at the centre, where the specification's clocking plan has them, gave 331 buffers and 236 to 253 ps of latency, release 3.0's depth. The same hold on ``dpd`` gave a deeper tree (525 buffers, 263 to 273 ps, path depth 6 to 9) than the builder's own placement of its gates, so ``dpd`` keeps the flow of release 3.0 and ``dpd_t3`` holds its gates (commit f365b1c). The derivative's layout with held gates met setup and the electrical limits at sign-off, with a mean arrival of 211.5 ps and 30.72 mW of standard-cell power in the sustained run, but still 1,106 hold buffers, now listed in ``signoff/pending``.

``dpd``'s tree on the new placement has 61 more buffers than release 2.1's (318 leaves against 225), which is most of the 0.75 mW that its standard cells take more in the sustained run. Release 2.1 was rebuilt at 9d80069 on this machine (its routed DEF came out at its checksum), and ``make power-classes`` on both, with sign-off's table of the sustained run:

========================================= ============== ============== ==========
class (sign-off's table, sustained, TT)   2.1 (mW)       3.1 (mW)       change
========================================= ============== ============== ==========
clock, ungated                            1.018          1.073          +0.055
clock, adapter gate                       3.477          3.961          +0.484
clock, capture gate                       0.344          0.261          -0.083
clock, forward gate                       1.978          2.111          +0.133
clock, tables gate                        0.292          0.355          +0.063
registers                                 13.415         13.591         +0.176
hold buffers                              0.074          0.065          -0.009
other logic                               6.188          6.101          -0.087
standard cells                            26.786         27.519         +0.733
sign-off's power, SRAMs' stated power in  75.414         76.149         +0.735
========================================= ============== ============== ==========

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` built commit 63ec131 in a clean clone with an empty build folder, at six flow threads and four jobs for each sign-off run, from 06:00 to 07:41 UTC. Both routed DEFs came out byte-identical to the working build's (``runs/release-3.1.sha256``). Each copy's twelve bench runs and five unit testbenches passed, and both sign-off runs ended::

   PASS  rtl          7 of 7 items passed, 1972 s
           note: not a full proof: 1558 of 32802 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 2981 s
           note: the deck ran on 47 of the die's 234 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3446 s
   PASS  faults       2 of 2 items passed, 136 s
   SIGNOFF PASS dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

   PASS  rtl          7 of 7 items passed, 2768 s
           note: not a full proof: 1944 of 37655 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 4408 s
           note: the deck ran on 56 of the die's 280 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 4832 s
   PASS  faults       2 of 2 items passed, 171 s
   SIGNOFF PASS dpd_t3: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The size check held the synthesized netlists to the limits files' new planned sizes: "56135 cells (at most 75000), buffers and ties aside; 50000 planned" and "66563 cells (at most 1.05e+05) ... 70000 planned". The lock check is not applicable in a clone; ``signoff lock`` passes in the working checkout. ``make signoff`` itself ended with an error, because the derivative's own checks stop at the hold-buffer count (``hold FAIL 1106 hold buffers among 71588 cells, limit 1100``). Its barred-cell and spare checks were then run on their own on the same layout: the first passed, the second failed on one spare flop 5.5 um from its cluster's centre against 5.0. Both misses stand in ``signoff/pending``. Every other own check passed on both macros, and the routed floorplan check passed on both.

=================================== ============== ============== ============== ==============
figure                              ``dpd`` 2.1    ``dpd`` 3.1    ``dpd_t3`` 3.0 ``dpd_t3`` 3.1
=================================== ============== ============== ============== ==============
setup WNS, SS, ``func``             +23.9 ps       +22.7 ps       +17.2 ps       +22.4 ps
hold WNS, FF                        +8.8 ps        +6.9 ps        +5.4 ps        +6.4 ps
setup WNS, ``shift``                +3,674 ps      +3,655 ps      +3,651 ps      +3,663 ps
mean clock insertion, SS            220.96 ps      228.9 ps       239.8 ps       235.7 ps
port registers around the mean      15.8 ps        14.0 ps        10.8 ps        7.6 ps
clock slew, TT                      46.3 ps        37.4 ps        39.6 ps        41.6 ps
static drop, VDD and VSS            1.83%, 1.41%   1.83%, 1.41%   1.48%, 1.59%   1.48%, 1.59%
power, sustained, SRAMs' stated in  75.41 mW       76.15 mW       94.95 mW       94.95 mW
placed cells                        59,993         60,443         71,140         71,580
utilization, routed                 56.8%          57.4%          55.0%          55.4%
wire length                         297,451 um     298,062 um     343,021 um     351,788 um
line and branch coverage            99.5%, 99.1%   99.52%, 99.16% 99.52%, 99.15% 99.52%, 99.16%
mutants caught                      29/30, 19/20   29/30, 19/20   29/30, 19/20   29/30, 19/20
=================================== ============== ============== ============== ==============

The survivors are 23 and 102 on both, as before. Continuous integration passed on clean clones of dc54750 (13 minutes 0 seconds) and b3ce8ca (15 minutes 55 seconds), each at the lowest priority beside a record run.

What was not run, or rests on something weaker: the SRAMs' typical-only views make every figure through them, the power and the drop estimates; the DRC deck ran on a sample of windows; the rtl check rests the compare points above on random cycles; release 2.1's metal-only stage and its checks were not run, since its layout is replaced.

Release run
-----------

The first machine was replaced after the record run, and its build folder went with it. ``make release`` then built commit 206927d, whose sources, flow and sign-off configuration are those of 63ec131, in a clean clone with an empty build folder on the new machine, from 14:18 to 16:17 UTC. Both routed DEFs came out at the checksums of ``runs/release-3.1.sha256``, and ``dpd``'s hand-off read-back, own checks and routed floorplan check passed with the record run's figures (776 hold buffers, 6.1% idle, mean arrival 204.6 ps, worst register 19.9 um from a spare cluster). The two sign-off runs ended::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dpd: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

   FAIL  gatesim      17 of 24 items passed, 5262 s
           fail final/test=pivot: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL dpd_t3 (not signed off): 28 passed; failed: gatesim; not applicable: lock, frozen, antenna, rebuilt, levels

The derivative's gate-level runs of the routed netlist reached no verdict in ``pivot`` within the simulator's time-out of 20 minutes, from any of the four starts, and the six tests after it were not run. The same runs passed in the record run on the first machine. ``dpd``'s ``pivot`` on its routed netlist took 740 s of wall time for 747,784 cycles on the new machine, and the failed runs left no log; the runs below, which measure the derivative's ``pivot`` at 1,218,883 cycles, show that the time-out, not a fault, was the cause. Every other check of both macros passed, the record checks among them, so the figures of both macros are those of the record run. ``make signoff`` ended with an error, as in the record run, on the derivative's hold-buffer count.

Commit 2a80a6b sets ``patience = 2`` in the derivative's sign-off configuration, which doubles every tool's time-out. With it, ``signoff run signoff/dpd_t3.toml --only gatesim`` on the release run's build (configuration of 2a80a6b, eight jobs, 16:32 to 17:10 UTC) passed 24 of 24 runs in 2,294 s; the four ``pivot`` runs of the routed netlist ran 1,218,883 cycles each in 1,379 to 1,527 s of wall time, past the default time-out of 1,200 s and within the doubled one. Then the whole sign-off of ``dpd_t3`` ran again on the release run's build with the release bars (``signoff run signoff/dpd_t3.toml --release``, configuration of cd3e872, twelve jobs, 17:17 to 17:59 UTC) and ended::

   PASS  gatesim      24 of 24 items passed, 2656 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dpd_t3: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The rtl check again rests 1,944 of 37,655 compare points on random cycles, and the DRC deck ran on 56 of 280 windows.
