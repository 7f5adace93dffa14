Release 1.1
===========

Release 1.1 is release 1.0's block with the hold repair reworked at the frozen outline (run records Hold and power of release 1.0, and Hold repair at the frozen outline, attempts). Its RTL, constraints, outline and limits are those of release 1.0.

Record run
----------

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` ran in a clean clone of commit 76de6e8 whose ``build/`` linked to a new, empty folder. It rebuilt the layout from synthesis, wrote and read back the hand-off views, ran the own checks and the floorplan check on the routed layout, and then the whole sign-off, which renewed ``runs/signoff.csv``. It took 86 minutes, from 17:28 to 18:54 UTC: 3 for the flow, 1 for the views, 10 for the own checks and 72 for sign-off on four jobs, of which about 16 shared the machine with a run of continuous integration. It ended::

   SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The check lines, in the order they finished::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 59 s
   PASS  size         2 of 2 items passed, 71 s
   PASS  grid         7 of 7 items passed, 74 s
   PASS  structure    6 of 6 items passed, 80 s
   PASS  design       14 of 14 items passed, 101 s
   PASS  lvs          7 of 7 items passed, 277 s
   PASS  equiv        6 of 6 items passed, 411 s
   PASS  parasitics   3 of 3 items passed, 706 s
   PASS  electrical   13 of 13 items passed, 706 s
   PASS  slack        36 of 36 items passed, 709 s
   PASS  corners      11 of 11 items passed, 709 s
   PASS  crossings    3 of 3 items passed, 836 s
   PASS  exceptions   3 of 3 items passed, 1511 s
   PASS  clocks       10 of 10 items passed, 1512 s
   PASS  constrained  19 of 19 items passed, 1512 s
   PASS  sdc          20 of 20 items passed, 1512 s
   PASS  power        3 of 3 items passed, 1544 s
   PASS  ir           2 of 2 items passed, 1967 s
   PASS  rtl          7 of 7 items passed, 2016 s
   PASS  routing      6 of 6 items passed, 2028 s
   PASS  coverage     3 of 3 items passed, 2030 s
   PASS  macros       15 of 15 items passed, 2101 s
   PASS  bench        15 of 15 items passed, 2260 s
   PASS  drc          3 of 3 items passed, 3682 s
   PASS  gatesim      24 of 24 items passed, 3839 s
   PASS  mutants      2 of 2 items passed, 4218 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 90 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared

The routed DEF is byte-identical to that of attempt F (commit a6ef56d), which had passed sign-off's slack, clocks, electrical and placement checks before.

============================================ ================ ================
figure                                       release 1.0      record run
============================================ ================ ================
setup WNS, func, SS                          +18.7 ps         +23.5 ps
hold WNS, func, FF                           +7.4 ps          +6.9 ps
setup WNS, shift, SS                         +3,669 ps        +3,659 ps
mean clock arrival, SS                       226.6 ps         230.0 ps
port register skew, SS                       8.8 ps           12.8 ps
clock slew at registers, TT                  48.9 ps          40.1 ps
static drop, VDD and VSS                     1.83%, 1.41%     1.83%, 1.41%
DRC markers outside stock rules              0                0
synthesized, placed cells                    55,862, 61,262   55,862, 59,030
cell area                                    9,606 um2        9,149 um2
utilization, routed                          57.2%            55.0%
wire length                                  285,666 um       289,216 um
power on the sustained run, TT               75.4 mW          74.7 mW
lines, branches covered                      99.52%, 99.14%   99.52%, 99.14%
mutants caught, all / control                96.7%, 95.0%     96.7%, 95.0%
============================================ ================ ================

The own checks gave::

   scan PASS 16 chains
   xprop PASS
   slvt 5701 of 59030 standard cells (LVT 53329, RVT 0), 9.7%, limit 35% PASS
   idle 1.486 mW against sustained 25.483 mW, standard cells, 5.8%, limit 15% PASS
   clock insertion mean 208.2 ps, limit 250 ps PASS
   clock port registers 151 at 150 ports, farthest +13.5 ps from the mean (obs_valid at u_input.obs_valid_r$_SDFF_PP0_/CLK), limit 40.7 ps PASS
   hold PASS 796 hold buffers among 59036 cells, limit 1100

and the floorplan check on the routed layout passed every item, the chains among them (``chains balanced, 661 to 661 flops``). The hold count includes the six SRAMs among its cells. The wire length grew by 1.2%, mostly on the scan links, which now follow the tree's leaves rather than the shortest path through each stripe.

Release run
-----------

``make release`` ran in a clean clone of commit f51cf04, which holds the record run's ``runs/signoff.csv``, with ``build/`` linked to a new, empty folder. It rebuilt the layout from synthesis at six threads, wrote and read back the hand-off views, ran the own checks and the floorplan check on the routed layout, and then the whole sign-off with the release bars. It took 91 minutes, from 19:05 to 20:36 UTC, alone on the machine. It ended::

   SIGNOFF PASS dpd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The check lines, in the order they finished::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 51 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  grid         7 of 7 items passed, 66 s
   PASS  structure    6 of 6 items passed, 74 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  lvs          7 of 7 items passed, 299 s
   PASS  equiv        6 of 6 items passed, 490 s
   PASS  parasitics   3 of 3 items passed, 801 s
   PASS  electrical   13 of 13 items passed, 801 s
   PASS  slack        36 of 36 items passed, 804 s
   PASS  corners      11 of 11 items passed, 804 s
   PASS  crossings    3 of 3 items passed, 1266 s
   PASS  routing      6 of 6 items passed, 1712 s
   PASS  macros       15 of 15 items passed, 1719 s
   PASS  bench        15 of 15 items passed, 1719 s
   PASS  exceptions   3 of 3 items passed, 1787 s
   PASS  constrained  19 of 19 items passed, 1787 s
   PASS  clocks       10 of 10 items passed, 1787 s
   PASS  sdc          20 of 20 items passed, 1788 s
   PASS  coverage     3 of 3 items passed, 1933 s
   PASS  power        3 of 3 items passed, 2098 s
   PASS  rtl          7 of 7 items passed, 2673 s
   PASS  ir           2 of 2 items passed, 2735 s
   PASS  drc          3 of 3 items passed, 4027 s
   PASS  gatesim      24 of 24 items passed, 4077 s
   PASS  mutants      2 of 2 items passed, 4463 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 89 s
   PASS  record       23 of 23 items passed, 0 s

Between 76de6e8 and f51cf04 only the scan reorder's count of leaf changes, a print of the hand-off timing step, notes and records changed. The routed DEF of the release run (sha256 c1a606b3...f7320, kept in full in ``runs/release-1.1.sha256``, which the clipping ECO of release 1.2 checks before it starts) is byte-identical to the record run's, and so are the hand-off LEF, netlist, Liberty models, SPEF and SDC files. The two GDS files have the same size and differ in 1,584 bytes, and KLayout's layout comparison finds their cells and shapes identical. The record check compared 23 figures with ``runs/signoff.csv`` and passed, and the two sign-off reports give the same value for every figure but the bench's simulation time. The own checks printed the same lines as in the record run. The hand-off timing step now prints the clock arrival at the flops without derates, as the models' clock tree figures are::

   clock arrival at 10576 flops, SS: earliest 31.7 ps, latest 222.6 ps, mean 208.2 ps
   clock arrival at 10576 flops, FF: earliest 21.2 ps, latest 135.1 ps, mean 125.6 ps

Hold and power of the new layout
--------------------------------

``make hold-endpoints`` and ``make power-classes`` ran on the record run's layout, activity and sign-off tables. Before repair, at the 5 ps margin, 64 scan inputs, 38 D pins and 132 SRAM inputs were under the margin (1,232, 110 and 272 under 10 ps at release 1.0). Of the 40 scan inputs under 0 ps, 25 have their flops on different leaves and 15 come from the scan ports, and the worst (-91.8 ps) is fed by an enable register that hangs on the trunk. Sign-off's routed hold slack against the flow's, endpoint by endpoint at FF:

==================================== ======== ========= ======== ===================================================
flow view                            mean ps  deviation worst ps worst endpoint
==================================== ======== ========= ======== ===================================================
routed, extracted                    -0.26    2.11      -5.21    ``u_clock_gates.table_en`` D
  flow slack under 30 ps (23,892)    -0.49    0.43      -3.12    ``g_branch[0].g_term[0].u_term.write_data[9]`` D
==================================== ======== ========= ======== ===================================================

Among the endpoints that the margin governs the flow was at most 3.12 ps more hopeful than sign-off, inside the 5 ps margin. The worst case over all endpoints (5.21 ps) is an enable register beside the tables' gate, whose flow slack is far above 30 ps.

Power at TT with the testbench's activity, in mW:

============================================ ========= ========= =========
class                                        1.0       1.1       change
============================================ ========= ========= =========
clock, ungated                               1.055     0.876     -0.179
clock, adapter gate                          2.822     3.265     +0.443
clock, capture gate                          0.302     0.247     -0.055
clock, forward gate                          1.623     1.611     -0.012
clock, tables gate                           0.240     0.296     +0.056
registers                                    13.433    13.312    -0.121
hold buffers                                 0.309     0.070     -0.239
other logic                                  6.366     5.805     -0.561
standard cells, sustained run                26.150    25.483    -0.667
standard cells, idle run                     1.752     1.486     -0.266
============================================ ========= ========= =========

Sign-off's own table of the sustained run gives 26.768 and 26.103 mW for the standard cells. The tables' gate carries its four SRAM clock buffers now. The adapter gate's tree took 393 cells against 340 on the new placement, which the builder alone decides, and that is the one class that grew by more than a tenth of a milliwatt.

What the release leaves out
---------------------------

- The SRAMs have typical-only timing views and no layout, so every figure through them, the power and the drop are estimates.
- DRC ran on the 47 of 234 windows that sign-off draws. 22,426 markers in 15 rules that stock blocks break too were not judged.
- The rtl check rests 1,560 of 32,213 compare points on 20,000 random cycles. ``make equiv`` proves the placed netlist equal to the RTL.
