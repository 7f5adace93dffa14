Release 3.2
===========

Release 3.2 repairs one fault of the control unit that ``dpd`` and ``dpd_t3`` both had, and lays both macros out afresh with three changes of the flow: synthesis at high effort, spare cells fixed on legal sites, and the cell list set before the floorplan repair. Pins, outlines, macro places, the supply grid, the registers, the ID values, the forward path, the adapter and the fill are those of release 3.1.

The fault
---------

Cycles follow the interface specification: h is a header's cycle, c the cycle of a TX_ON's data word and L its burst length. ``sts_ready`` is high and the status FIFO holds nothing else.

================================================== =========================================== ==================================================
failing case                                       cause                                       repair
================================================== =========================================== ==================================================
READ of 4 table entries at h, TX_ON header at      the READ engine's table hold was high in    the hold starts only in the cycle in which the
h + 2, its data word after 12 idle cycles          every cycle in which the parser waited for  burst is accepted (``burst_accept``: the data
(c = h + 15) with L = 300: the READ was shown in   an allowed TX_ON's data word, and in the    word present, L nonzero, the TX_ON allowed)
c + L + 11 instead of by h + 11. With L = 0 it     data word's cycle whatever L was
was shown in h + 12 (data word in h + 3) or
c + 9 (after 15 idle cycles)
================================================== =========================================== ==================================================

The repair is one line of ``dpd_control`` (commit b92ba06), shared by both macros at every ``TERMS``. The testbench got the case ``read_before_tx_on`` inside the ``order`` run, called three times (gap 12 with L = 300, gap 0 with L = 0, gap 15 with L = 0), so the bench keeps its twelve runs. On the RTL before the repair the ``order`` run failed with::

   READ before a TX_ON of 300 with 12 idle cycles before its data word: READ of 4 at 1000 (request in cycle 4053) shown in cycle 4379, not by cycle 4064
   READ before a TX_ON of 0 with 0 idle cycles before its data word: READ of 4 at 1000 (request in cycle 4389) shown in cycle 4401, not by cycle 4400
   READ before a TX_ON of 0 with 15 idle cycles before its data word: READ of 4 at 1000 (request in cycle 4411) shown in cycle 4438, not by cycle 4422

and two lines for the BAD replies behind them, each one cycle late. The four-state simulator gave the same five lines. With the repair all twelve runs pass on the sources, on both copies and in four-state simulation, and each READ is shown in h + 11.

Weaknesses found while writing the case: the scoreboard sets no deadline on the parser's replies, so only directed cases catch a late READ and the random runs could not have found this fault; the specification does not say in which cycle a READ's first address is read, so for a TX_ON whose data word comes within a few cycles of the READ's header it does not say which entries wait for the burst, and no case covers that; and no case drops a TX_ON that waits for its data word behind a table READ.

First layouts
-------------

The first layouts, at b92ba06 with release 3.1's flow, were built at six threads in the working build and then in the record run of f9df270 in a clean clone, with the same routed DEFs. Both sign-off runs ended SIGNOFF PASS, 28 checks each, and every own check passed but one: ``FAIL  utilization 54.27% against 53%`` at ``dpd``'s floorplan. The derivative's hold buffers (852) and spare flops (4.0 um) met their limits on this layout, and ``dpd``'s standard cells drew 25.65 mW in the sustained run.

The outline stays as frozen at RTL freeze, and the RTL changes since then lie inside it. Synthesis at high effort gives the same RTL and constraints 54,186 cells and 8,885.8 um^2 with scan flops, against 56,286 and 9,053.7 um^2 at the default effort, and the floorplan check then reads 53.48% on ``dpd`` and 52.22% on ``dpd_t3``. The estimate's worst slack stays positive on both, and synthesis takes about 30 s instead of 10.

Its layouts brought two faults to light:

- ``dpd``'s spare flops were carried off by legalization, three of them 5.3 to 9.9 um from their clusters' centres against the spare check's 5.0 um, and two registers in the channel between the term tables stood 20.1 um from any cluster against 20 um. The clusters now go on legal sites and are fixed in place (FIRM) when they are made, so legalization moves the other cells around them. The farthest flop then stood 0.8 um from its centre on both macros. The two grid points beside the term tables had found no clear place within half a pitch of their centre; they now may move as far as their cluster's edge stays within half a pitch, which puts them just east of the tables, and ``dpd``'s worst register came to 15.8 um.
- Continuous integration on a clean clone of 889e0e4 stopped at the barred-cell check: ``cells FAIL build/flow/orfs/results/asap7/dpd/base/3_place.v: 8070 barred cells among 60311``. The flow's floorplan step repairs setup without setting the cell list, as its later steps do. At the default effort ``dpd`` met its estimate there and the repair did nothing, but at high effort it came 7 ps short on three endpoints and the repair resized 16,802 cells, many to fractional drives. The floorplan script now sets the list, and the same repair resizes 6,395 cells, all allowed. The record run that had started at 889e0e4 was stopped. Every ``dpd`` layout between these two commits carries the barred cells, so their figures below are only of use for the choice of tree.

The tree builder's choice between root gates held at the centre and left to it was made again on each new placement, for each macro, by the shallower tree:

=========================================== ================ ================ ================ ================
layout                                      ``dpd`` free     ``dpd`` held     ``dpd_t3`` free  ``dpd_t3`` held
=========================================== ================ ================ ================ ================
high effort, spares movable                 343 buffers      -                -                303 buffers
spares fixed                                265 buffers      -                -                560, 9 levels
spares fixed, with the new reach            483, 9 levels,   508, 8 levels,   312, 7 levels,   560, 9 levels,
                                            236.9 ps         223.5 ps         214.0 ps         239.6 ps
cell list at the floorplan (release 3.2)    340, 8 levels,   456, 8 levels,   as above         as above
                                            206.2 ps         215.8 ps
=========================================== ================ ================ ================ ================

Each cell gives the clock buffers, the tree's levels and the own clock check's mean arrival where they were read. Sign-off's clocks check on the pair chosen at the third row (``dpd`` held, ``dpd_t3`` free) gave a mean insertion of 248.7 and 235.8 ps. On release 3.2's placements both macros leave the gates to the builder.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` built commit 2fbafcf in a clean clone with an empty build folder, at six flow threads and four jobs for each sign-off run, from 23:12 to 00:35 UTC. Both routed DEFs equal those of the layouts at six threads in the working build (``runs/release-3.2.sha256``). Each copy's twelve bench runs and five unit testbenches passed, every own check passed on both macros, and so did the floorplan check on both routed layouts; ``make signoff`` ended without an error. Continuous integration passed on a clean clone of 2fbafcf in 10 minutes 12 seconds. The two sign-off runs ended::

   PASS  rtl          7 of 7 items passed, 1551 s
           note: not a full proof: 1553 of 32796 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 2487 s
           note: the deck ran on 47 of the die's 234 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 2673 s
   PASS  mutants      2 of 2 items passed, 2910 s
   SIGNOFF PASS dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

   PASS  rtl          7 of 7 items passed, 2826 s
           note: not a full proof: 1942 of 37641 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 3743 s
           note: the deck ran on 56 of the die's 280 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 3885 s
   PASS  mutants      2 of 2 items passed, 4121 s
   SIGNOFF PASS dpd_t3: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The size check read "54033 cells (at most 75000), buffers and ties aside; 50000 planned" and "64521 cells (at most 1.05e+05) ... 70000 planned". The own checks gave::

   hold PASS 874 hold buffers among 58806 cells, limit 1100
   spares pass flop places: farthest 0.8 um from its cluster's centre, bar 5.0 um
   spares pass register distance: worst 16.8 um (u_control.burst_count[20]$_SDFFE_PP0P_), 99% within 12.6 um, of 10749 registers, bar 20 um
   hold PASS 960 hold buffers among 69665 cells, limit 1100
   spares pass flop places: farthest 0.8 um from its cluster's centre, bar 5.0 um
   spares pass register distance: worst 17.1 um (u_envelope.power_high[1]$_SDFF_PP0_), 99% within 13.5 um, of 12334 registers, bar 20 um

and the floorplan check, run on the record run's floorplans, ``pass  utilization 53.49% against 53%`` on ``dpd`` and ``pass  utilization 52.22% against 53%`` on ``dpd_t3``.

=================================== ============== ============== ============== ==============
figure                              ``dpd`` 3.1    ``dpd`` 3.2    ``dpd_t3`` 3.1 ``dpd_t3`` 3.2
=================================== ============== ============== ============== ==============
synthesized cells, no buffers       56,135         54,033         66,563         64,521
utilization at the floorplan        54.35%         53.49%         52.9%          52.22%
placed cells                        60,443         58,800         71,580         69,657
setup WNS, SS, ``func``             +22.7 ps       +15.4 ps       +22.4 ps       +14.1 ps
hold WNS, FF                        +6.9 ps        +8.6 ps        +6.4 ps        +8.8 ps
setup WNS, ``shift``                +3,655 ps      +3,668 ps      +3,663 ps      +3,668 ps
mean clock insertion, SS            228.9 ps       225.2 ps       235.7 ps       235.8 ps
port registers around the mean      14.0 ps        5.3 ps         7.6 ps         18.6 ps
clock slew, TT                      37.4 ps        42.2 ps        41.6 ps        39.2 ps
mean arrival, own check             204.6 ps       206.2 ps       211.5 ps       214.0 ps
hold buffers, own check             776            874            1,106          960
SLVT share                          11.6%          14.9%          12.6%          11.2%
standard-cell power, sustained      26.93 mW       26.50 mW       30.72 mW       31.31 mW
idle power, standard cells          1.630 mW       1.684 mW       1.673 mW       1.680 mW
power, sustained, SRAMs' stated in  76.15 mW       75.75 mW       94.95 mW       95.56 mW
static drop, VDD and VSS            1.83%, 1.41%   1.83%, 1.41%   1.48%, 1.59%   1.48%, 1.59%
utilization, routed                 57.4%          56.8%          55.4%          55.1%
wire length                         298,062 um     301,315 um     351,788 um     349,406 um
line and branch coverage            99.52%, 99.16% 99.52%, 99.16% 99.52%, 99.16% 99.52%, 99.16%
mutants caught                      29/30, 19/20   29/30, 19/20   29/30, 19/20   29/30, 19/20
=================================== ============== ============== ============== ==============

Setup slack is 7 to 8 ps lower on both macros, ``dpd``'s clock slew, hold buffers and SLVT share rose, and ``dpd_t3``'s port registers stand further from the mean and its standard cells draw 0.59 mW more; the other figures held or improved. The worst setup paths were not traced against release 3.1's. Forward latency, rates, adapter cycles per pair and the bench figures did not move. The survivors are 23 and 102 on both, as before.

What was not run, or rests on something weaker: the SRAMs' typical-only views make every figure through them, the power and the drop estimates; the DRC deck ran on a sample of windows; the rtl check rests the compare points above on random cycles; the change was not given a separate review of the kind that release 3.1's repair had, beyond the cases above.

Release run
-----------

``make release`` built commit a4f97d8, whose sources, flow and sign-off configuration are those of 2fbafcf, with ``runs/signoff.csv`` renewed, in a clean clone with an empty build folder at six flow threads and four jobs for each sign-off run, from 00:35 to 01:52 UTC. Both routed DEFs came out at the checksums of ``runs/release-3.2.sha256``. The two sign-off runs ended::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dpd: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

   SIGNOFF PASS dpd_t3: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
