Release 1.2
===========

Release 1.2 is release 1.1 with the clipping flags, made as an ECO on release 1.1's routed database (Clipping-flag ECO). Both runs below started from a clean clone with an empty build folder, at six threads: make rebuilt release 1.1 from synthesis, checked its routed DEF against the checksum of release 1.1's run, applied the ECO, wrote and read back the ECO'd block's hand-off views, ran the patched copy's unit testbenches, the own checks and the floorplan check, and then the whole sign-off with ``signoff/dpd_eco.toml``.

Record run
----------

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` ran in a clean clone of aca729b from 22:44 to 00:18 UTC (94 minutes: 5 for release 1.1's flow and the ECO, 4 for the views and the unit testbenches, 10 for the own checks and the floorplan check, and 75 for sign-off on four jobs; a run of continuous integration shared the machine from the views to the third minute of sign-off). It ended::

   PASS  frozen       5 of 5 items passed, 265 s
   PASS  slack        36 of 36 items passed, 686 s
   PASS  gatesim      24 of 24 items passed, 3828 s
   PASS  mutants      2 of 2 items passed, 4162 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       2 of 2 items passed, 325 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dpd_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

and its goals::

   cells_moved pass 0 (at most 0)
   cells_removed pass 0 (at most 0)
   cells_added pass 63 (at most 120)
   nets_rerouted pass 151 (at most 260)

The frozen check kept the ports, the placement of every start cell, the pin shapes, the pin order and the outline (0 changes each), and found no start cell resized. The ECO step printed the same figures as in attempt B (run record Clipping-flag ECO, plan review and attempts), and its routed DEF had the same checksum. The own checks on the ECO'd block::

   scan PASS 16 chains
   xprop PASS
   slvt 5703 of 59093 standard cells (LVT 53390, RVT 0), 9.7%, limit 35% PASS
   idle 1.490 mW against sustained 25.513 mW, standard cells, 5.8%, limit 15% PASS
   clock PASS
   hold PASS 796 hold buffers among 59099 cells, limit 1100
   pass  chain 6 is the start's chain 6 with 8 flops added, 669 flops
   pass  chain 15 is the start's chain 15 with 2 flops added, 663 flops
   pass  chains hold every flop that the start lacks: 10

On the same build, ``make eco-checks-faults`` failed every bad input as expected: chain 5 cut at flop 300 (known after 360), the reset check without the status FIFO's reset, SLVT at 60%, the idle run with the forward gate open (34.3%), ``tx_en`` clocked 100 ps late (+93.3 ps), four hold buffers against a limit of three, and release 1.1's chain report with two flops of chain 6 swapped. The reset check's bad input first failed to apply to the patched copy, whose RTL lies under ``build/eco/src``; make now applies it there (commit 80fd86f).

The rows of ``dpd_eco`` in ``runs/signoff.csv`` come from this run (commit cdb5679). The rows of ``dpd``, release 1.1's, are unchanged.

Release 1.1 against release 1.2
-------------------------------

================================================ ================ ================
figure (sign-off, unless said)                   release 1.1      release 1.2
================================================ ================ ================
cells added, moved, removed, resized (frozen)    -                63, 0, 0, 0
nets routed again (frozen)                       -                151
placed cells                                     59,030           59,093
cell area                                        9,149 um2        9,157 um2
registers                                        10,576           10,586
hold buffers (own count)                         796              796
setup WNS, SS, mode ``func``                     +23.5 ps         +23.5 ps
hold WNS, FF                                     +6.9 ps          +6.9 ps
setup WNS, SS, mode ``shift``                    +3,659 ps        +3,656 ps
power, sustained run (SRAMs' stated power in)    74.73 mW         74.76 mW
standard-cell power, sustained, TT (own check)   25.483 mW        25.513 mW
standard-cell power, idle, TT (own check)        1.486 mW         1.490 mW
wire length                                      289,216 um       290,607 um
mean clock arrival, SS                           230.0 ps         230.1 ps
port registers around the mean                   12.8 ps          12.8 ps
clock slew, TT                                   40.1 ps          40.1 ps
static drop, VDD                                 1.83%            1.83%
longest scan chain                               661              669
================================================ ================ ================

Release 1.1's figures are those of its release run at f51cf04 (run record Release 1.1). The wire length grew by 1,391 um (0.5%), of which the two flags' wires across the die take about 235 um; the rest is the 151 nets that the router connected again, the clock leaves and scan enable nets among them. Line and branch coverage of the patched RTL were 99.5% and 99.0%, and the bench caught 29 of 30 general mutants and 19 of 20 in control logic; the two survivors are release 1.1's.

Release run
-----------

``make release`` ran in a clean clone of cdb5679, the record run's commit with the new rows of ``runs/signoff.csv``, from 00:19 to 01:49 UTC (89 minutes: 5 for release 1.1's flow and the ECO, 15 for the views, the unit testbenches, the own checks and the floorplan check, and 69 for sign-off on four jobs; a run of continuous integration shared the machine for its first 19 minutes). It ended::

   PASS  frozen       5 of 5 items passed, 261 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       2 of 2 items passed, 330 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dpd_eco: 31 passed; not applicable: antenna, rebuilt, levels
   release run of commit cdb5679, ended 2026-12-21 01:49 UTC

Release 1.1's routed DEF came out with the checksum of its own release run (c1a606b3...), and the ECO'd DEF with that of the record run (046a2137...). The hand-off LEF, netlist, Liberty models, SPEF and SDC files are byte-identical to the record run's. The two GDS files have the same size and differ in 2,120 bytes, and KLayout's layout comparison finds their cells and shapes identical. The two sign-off reports give the same value for every figure but the bench's simulation time, and the own checks printed the same lines as in the record run. Release 1.2 is commit cdb5679.
