Release 2.1
===========

Release 2.1 is release 2.0 with the WRO sticky bit and the metal revision in ID, put in by one metal-only change through the spare cells (Luganville-DPD specification, Metal-only change of release 2.1). Each run below started from a clean clone at six threads. ``make signoff`` rebuilt release 2.0 from synthesis, checked its routed DEF against ``runs/release-2.0.sha256``, ran the metal-only stage, wrote and read back both layouts' hand-off views, compared the change's views with release 2.0's, ran the patched copy's bench and unit testbenches, the own checks, the floorplan check, the mask comparison, the equivalence proof and the path report, and then the whole sign-off with ``signoff/dpd_wro.toml``.

First record run
----------------

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` in a clean clone of 5f77c8a with an empty build folder, from 09:33 to 11:20 UTC, passed every step before sign-off, and sign-off passed 29 checks and failed one:

.. code-block:: text

   PASS  goals        11 of 11 items passed, 0 s
   FAIL  faults       2 of 3 items passed, 275 s
           fail wro_counts_sticky: no item of bench went from pass to fail
   SIGNOFF FAIL dpd_wro (not signed off): 29 passed; failed: faults; not applicable: antenna, rebuilt, levels, record

The fault's build patched the copy of the change's RTL in the sign-off command's own copy of the project, and the bench still passed. The patched copy's ``design.json`` named its files by absolute paths into the build folder, so the command's copy ran the bench on the build's unpatched sources. The framing fault passed only because its patch changes the sources, which makes ``make eco-source`` write the copy again with the copy's own paths. The file now names its files by relative paths from the project's root (commit bf8f4e1). On the same build, ``signoff run --only faults`` then passed all three, and the decode fault failed nine of the twelve bench runs, for example:

.. code-block:: text

   fail run/test=status: BENCH FAIL, after: ERROR cycle 1446: READ of 1 at 0003 word 2: expected 0000 (mask 00ff), seen 0080

Record run
----------

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` ran again on the same build at bf8f4e1, the fix's commit. make found both layouts up to date, and redid the patched copy, the hand-off views, every check after them and the whole sign-off. It ran from 11:27 to 13:07 UTC, beside a run of continuous integration for its first 14 minutes, and ended:

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 334 s
   PASS  equiv        6 of 6 items passed, 465 s
   PASS  slack        36 of 36 items passed, 1127 s
   PASS  rtl          7 of 7 items passed, 2635 s
   PASS  drc          3 of 3 items passed, 3933 s
   PASS  gatesim      24 of 24 items passed, 4172 s
   PASS  mutants      2 of 2 items passed, 4546 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       3 of 3 items passed, 388 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dpd_wro: 30 passed; not applicable: antenna, rebuilt, levels, record

Its goals and the frozen check:

.. code-block:: text

   goals pass cells_added | 0 (at most 0)
   goals pass cells_removed | 0 (at most 0)
   goals pass cells_moved | 0 (at most 0)
   goals pass cells_resized | 0 (at most 0)
   goals pass nets_rerouted | 63 (at most 80)
   frozen: ports, base_layers, pins, pin_order, outline and each layer V4 to M9, 0 changes

Release 2.0's routed DEF came out with the committed checksum (d85acb93...), and the change's routed DEF had the checksum 6ffa1843... in both record runs and in the working build of the attempts (run record Release 2.1 attempts). The ``dpd_wro`` rows of ``runs/signoff.csv`` come from this run. The ``dpd`` rows, release 2.0's, are unchanged.

The metal-only stage
--------------------

The netlist step mapped the change onto the spares and proved each changed register's next state by simulation against the patched RTL's netlist:

.. code-block:: text

   simulated u_control.u_registers.sticky[7]          on spare_21_flop_1      0 of 16384 patterns differ
   simulated u_control.u_reader.job_sticky[0][7]      on spare_28_flop_0      0 of 16384 patterns differ
   simulated u_control.u_reader.job_sticky[1][7]      on spare_27_flop_1      0 of 16384 patterns differ
   simulated u_control.u_reader.job_sticky[2][7]      on spare_27_flop_0      0 of 16384 patterns differ
   simulated u_control.u_reader.reg_word[7]           on u_control.u_reader.reg_word[7]$_SDFF_PP0_     0 of 16384 patterns differ
   simulated u_control.u_reader.reg_word[16]          on u_control.u_reader.reg_word[16]$_SDFF_PP0_     0 of 16384 patterns differ

The routing session held every other net as fixed wiring and routed the changed ones on M2 to M4:

.. code-block:: text

   ECO: 63 nets change their pins
   ECO: 65053 nets held as fixed wiring, 1101803 shapes
   ECO: 41 nets routed whole, 22 nets keep their wiring and gain a branch

The routing check of the whole layout found 0 violations, and the maximum slew, fanout and capacitance violations stayed at release 2.0's count, 0. The equivalence proof of the routed netlist against the patched RTL's synthesized netlist, with the four spare flops renamed after their registers, ended ``Verdict: EQUIVALENT (exit 0)``, register by register.

Masks, views and paths
----------------------

``make eco-layers`` compared the two GDS files:

.. code-block:: text

   layer  purpose         added    removed   area moved um2
   M1     drawing           101         77           0.0705
   M2     drawing           432        292           1.3876
   V1     drawing           101         77           0.0577
   V2     drawing           173        118           0.0943
   M3     drawing           780        200           7.8967
   V3     drawing           347         16           0.1568
   M4     drawing           508         25          11.6770
   masks 42 layers and purposes compared, 7 differ (832 instances of cells or vias differ), allowed to differ: M1 M2 M3 M4 V1 V2 V3
   masks PASS every other layer is unchanged

``make eco-compare-views`` against release 2.0's views and routed DEF:

.. code-block:: text

   views pass lef: same lines in another order or spacing
   views pass def pins: 188 pins, missing {}, extra {}, 0 changed {}
   views pass def pin order: west 52, east 67, south 33, north 34 pins in the same order
   views pass def power grid: 58531 and 58531 wires and vias, 0 lines only in base (), 0 only in new ()
   views pass liberty ss: 197 pins and buses, ..., 373 arcs, arcs changed at {}, largest value change +2.62 ps (scan_en clk setup_rising #0 rise_constraint) over 33334 shared index points
   views pass liberty ff: 197 pins and buses, ..., 373 arcs, arcs changed at {}, largest value change +0.57 ps (smp_i[12] clk hold_rising #0 fall_constraint) over 33883 shared index points
   views pass sdc func: 658 commands, 370 differ only in a reference pin, 0 other commands differ {}, 0 port or clock commands differ {}
   views PASS (13 items)

``make eco-paths``, each corner in a session of its own on the change's extraction:

.. code-block:: text

   paths SS setup u_control.u_reader.reg_word[16]$_SDFF_PP0_/D     slack    26.4 ps
   paths SS slew of the changed nets: worst 267.1 ps at spare_26_nor2_0/A
   paths SS worst setup 20.1 ps, worst hold 26.5 ps over the whole block
   paths FF hold  spare_28_flop_0/D                                slack    30.2 ps
   paths FF slew of the changed nets: worst 144.7 ps at spare_26_nor2_0/A
   paths FF worst setup 257.3 ps, worst hold 9.1 ps over the whole block

The whole block's worst setup in the flow's timing stays release 2.0's +20.1 ps, and sign-off's stays +23.9 ps at SS and +8.8 ps of hold at FF, so no path of release 2.0 got slower where it decides the slack. The new D paths keep at least 26.4 ps of setup and 30.2 ps of hold with no hold buffer.

Own checks
----------

The own checks on the change's layout, with the patched sources:

.. code-block:: text

   scan PASS 16 chains
   xprop PASS
   slvt 5014 of 59993 standard cells (LVT 54979, RVT 0), 8.4%, limit 35% PASS
   idle 1.527 mW against sustained 26.175 mW, standard cells, 5.8%, limit 15% PASS
   clock insertion mean 200.0 ps over all 10694 flops, limit 250 ps PASS
   clock port registers 151 at 150 ports, farthest +13.1 ps from the mean (obs_i[12] at u_input.obs_i_r[12]$_SDFF_PP0_/CLK), limit 40.7 ps PASS
   hold PASS 847 hold buffers among 59999 cells, limit 1100
   spares used 29 of 864: 4 AO22x1_ASAP7_75t_L, 5 AOI22x1_ASAP7_75t_L, 6 INVx1_ASAP7_75t_L, 1 INVx2_ASAP7_75t_L, 1 NAND2x1_ASAP7_75t_L, 4 NOR2x1_ASAP7_75t_L, 4 OAI22x1_ASAP7_75t_L, 4 SDFHx1_ASAP7_75t_L
   spares pass gates in use: 25 gates, every input driven and off the ties, every output loaded
   spares pass flops in use: 4 flops with D on a driven net off the ties
   spares pass every check
   pass  chain 0 is the start's chain 0 with 0 flops added, 668 flops

and the same line for each of the 16 chains. The clock check's line now names what it averages: the rising-edge arrival at every flop at SS, without derate. Sign-off's 220.96 ps is its own mean clock latency at SS, with the 5% derate and the driving cell of the clock port. The patched copy's bench passed its twelve runs, and its five unit testbenches passed.

On the same build, ``make eco-checks-faults`` failed every bad input as expected: chain 5 cut at flop 300 (known after 368), the reset check without the status FIFO's reset, SLVT at 60%, the idle run with the forward gate open (34.1%), ``tx_en`` clocked 100 ps late (+102.5 ps), four hold buffers against three, three barred cells and a pattern that matched nothing, and the ten spare faults. Its passing case of the spare check failed at first: it took ``spare_28_flop_0``, which holds the change's head copy, so the check found the head copy's logic with no load:

.. code-block:: text

   spares FAIL gates in use: 1 fault: spare_28_aoi22_1/Y drives eco_job0_next, which has no load

The case now uses cluster 40, which neither release uses (commits 267c808 and 6305b89), and passes on both layouts. ``make eco-layers-fault`` failed the GDS with a box added on M5 and on V4 (``masks FAIL 2 layers outside the allowed ones differ``), and ``make eco-equiv-fault``, with the head copy's and the last copy's flops swapped in the map, ended ``Verdict: NOT-EQUIVALENT (exit 1)``.

Release 2.0 against release 2.1
-------------------------------

================================================ ================ ================
figure (sign-off, unless said)                   release 2.0      release 2.1
================================================ ================ ================
cells added, moved, removed, resized (frozen)    -                0, 0, 0, 0
nets routed again (frozen)                       -                63
placed cells                                     59,993           59,993
registers of the synthesized netlist             10,586           10,590
timed endpoints                                  44,138           44,146
setup WNS, SS, mode ``func``                     +23.9 ps         +23.9 ps
hold WNS, FF                                     +8.8 ps          +8.8 ps
setup WNS, SS, mode ``shift``                    +3,674 ps        +3,674 ps
power, sustained run (SRAMs' stated power in)    75.410 mW        75.414 mW
standard-cell power, sustained, TT (own check)   26.173 mW        26.175 mW
standard-cell power, idle, TT (own check)        1.527 mW         1.527 mW
wire length                                      296,689 um       297,451 um
wire capacitance (hand-off SPEF)                 48.246 pF        48.432 pF
mean clock latency, SS                           220.9 ps         220.96 ps
port registers around the mean                   15.8 ps          15.8 ps
clock slew, TT                                   46.3 ps          46.3 ps
static drop, VDD and VSS                         1.83%, 1.41%     1.83%, 1.41%
hold buffers (own count)                         847              847
================================================ ================ ================

Release 2.0's figures are those of its release run at f41cb86 (run record Release 2.0) and of ``runs/signoff.csv``. The wire grew by 762 um, the change's 63 nets. Line and branch coverage of the patched RTL were 99.5% and 99.1%, and the bench caught 29 of 30 general mutants and 19 of 20 in control logic; the two survivors are release 2.0's.

The picture ``runs/wro_change.png`` was made by ``make eco-image`` in the working build of the attempts, and the same command on this build drew the same pixels. It shows the middle of the die west of the term tables, with the 29 spares in use ringed and the wires that the change added in yellow.

.. image:: wro_change.png
   :width: 480

Release run
-----------

``make release`` ran in a clean clone of 4571d44, the record run's commit with the new rows of ``runs/signoff.csv``, with an empty build folder, from 13:07 to 14:51 UTC (104 minutes). It ended:

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 259 s
   PASS  rtl          7 of 7 items passed, 3390 s
   PASS  drc          3 of 3 items passed, 3960 s
   PASS  gatesim      24 of 24 items passed, 4016 s
   PASS  mutants      2 of 2 items passed, 4345 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       3 of 3 items passed, 321 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dpd_wro: 31 passed; not applicable: antenna, rebuilt, levels
   release run of commit 4571d44, ended 2026-12-21 14:51 UTC

Release 2.0's routed DEF came out with the committed checksum (d85acb93...), and the change's with the record run's (6ffa1843...). The change's hand-off LEF, netlist, Liberty models, SPEF, SDC files and spare-cell reports are byte-identical to the record run's. The two GDS files have the same size (74,359,656 bytes) and differ in 1,206 bytes, and KLayout's layout comparison finds their cells and shapes identical. The own checks, the mask comparison, the equivalence proof, the views comparison and the patched copy's testbenches printed the same lines as in the record run. Release 2.1 is commit 4571d44.

What was not run
----------------

The SRAMs have typical-only timing views and no layout, so every figure through them, the power and the drop are estimates. Sign-off's DRC deck ran on 47 of the 234 windows, and its rtl check rested 1,559 of 32,318 compare points on random cycles. The frozen check holds the DEF's layers from V4 up, and the GDS layers are held by the project's own mask comparison only. Release 2.0's scan patterns were not run on the change's netlist; scan shift through every chain was.
