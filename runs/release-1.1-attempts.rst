Hold repair at the frozen outline, attempts
===========================================

The measurements of release 1.0 (run record Hold and power of release 1.0) showed three causes of its 3,374 hold buffers: scan chains whose neighbours hang on different clock leaves, SRAM inputs that need 50 ps of hold from an SRAM clocked like its registers, and a 10 ps margin that no figure supported. Each attempt below is a flow run from the same RTL and outline at six threads, judged at the flow's own figures and, for two of them, at sign-off's timing, clock and electrical checks on the routed layout. The flow is deterministic, so each row is the layout that its settings give.

========= ================================================== ======= ============= ======== ========== ===========
attempt   change                                             hold    inserted by   placed   cell area  flow setup,
                                                             buffers tree, routes  cells    um2        hold (ps)
========= ================================================== ======= ============= ======== ========== ===========
1.0       release 1.0                                        3,374   2,537, 836    61,262   9,606      +12.0, +8.2
A         chains cut again along the tree                    1,780   1,298, 481    -        -          +19.7, +8.2
B         A, and each SRAM on its own clock buffer           909     580, 328      58,844   9,405      +16.3, +10.0
C         B, and HB1xp67 to HB4xp67 allowed                  745     456, 288      58,923   9,137      +16.3, +9.3
D         C, with a 5 ps hold margin                         716     414, 301      58,894   9,118      +8.9, +7.0
E         D, SRAM clock buffers beside the root gates, hold  819     4, 814        59,053   9,132      +12.6, +7.3
          repaired on the global routes only
F         E, hold repaired after the tree again              796     472, 323      59,030   9,149      +15.4, +7.6
========= ================================================== ======= ============= ======== ========== ===========

Placed cells leave out the 2,579 tap cells, and cell area leaves out the taps too, as sign-off counts them. The flow's slack is the ECO step's extraction of the routed design, with hold at the fast corner. A's layout was not kept, so its cells and area were not counted.

A: scan order
-------------

The chains were stitched after global placement by position, before the tree existed, and changed leaf 2,109 times. After the tree they are now cut again from one path that visits the leaves in turn, in sixteen stripes down and up as before, and cut into sixteen chains of 661 flops. The chains change leaf 561 times among 560 leaves::

   Scan: 10576 flops in 16 chains, 560 leaves, leaf changes along the chains 2109 before and 561 after, 1 buffers removed

From C on, with the kit's hold buffers allowed, placement and tree differ, and the chains as stitched change leaf 1,630 times, cut again 602 times among 602 leaves. Buffers ending on scan inputs fell from 1,854 to 242 in A. The 1,078 that led through an inverter to an SRAM input did not move, which made the SRAMs the next cause.

B: SRAM clocks
--------------

The first try hung each SRAM's clock pin on a net of its gate's tree two levels above the leaves. It stopped, because the tables' gate drives a tree of only two levels, so its four SRAMs had one net to share::

   Error: cts.tcl, 90 no clock net at depth 0 under u_clock_gates.u_table.u_cell for g_branch\[0\].g_term\[1\].u_term.u_ram.u_macro

Each SRAM now gets a BUFx12f of its own, driven from its root gate's output. Buffers leading to SRAM inputs fell from about 1,100 to about 200. The tree step inserted 580 buffers against 1,298.

C: hold cells
-------------

The kit's hold buffers give 1.1 to 1.75 times the delay per area of BUFx2 and BUFx4 at FF (HB4xp67 30 ps against BUFx4's 17 ps, in the same area), and their views are at every corner. With them allowed, the repair took HB1xp67 for most small misses and HB2xp67 to HB4xp67 for larger ones. Other repairs also took HB1xp67 as their smallest buffer (in F, on 135 ports and 329 other nets), and the cell area fell by 268 um2. Sign-off's slack, clocks, electrical and placement checks passed on this layout, with setup +20.1 ps at SS and hold +8.7 ps at FF.

D: hold margin
--------------

The margin went from 10 to 5 ps after the tree, on the global routes and in the ECO after routing, which now runs whenever an endpoint is under its margin rather than only on a miss. Hold buffers fell only from 745 to 716. The route step still added 301 of them, for the endpoints that its own estimate put under 5 ps.

E and F: where hold is repaired
-------------------------------

E moves each SRAM's clock buffer beside its root gate, so that the buffer rather than the gate drives the long wire. At the adapter gate that long wire had cost 10 ps on every register behind it (SS, 106 ps at the gate's output in D against 96 ps in E). E also repaired hold only on the global routes, whose wires are closer to the routed ones, to avoid paying twice for two estimates. That took 819 buffers, more than D, so F repairs hold at both steps again. F is the committed flow (a6ef56d). Sign-off's slack, clocks, electrical and placement checks passed on it: setup +23.5 ps at SS and hold +6.9 ps at FF, mean clock arrival 230.0 ps at SS, port registers within 12.8 ps of it, and clock slew 40.1 ps at TT. The own idle check gave 1.486 of 25.483 mW (5.8%), against 1.752 of 26.150 mW at release 1.0.

Tried and dropped
-----------------

- Power recovery in the flow's global-route step (``RECOVER_POWER``) stopped at its power report, which cannot name one of the two corners::

     [ERROR STA-0103] there are several scenes: name one with -scene.

  Run after the tree's repair instead, ``repair_timing -recover_power 100`` resized 3,916 cells for 0.1% of area and cost 2 ps of setup and hold, so it was left out. Leakage is 0.5% of the standard-cell power at TT, and the power by class gave no other target for sizing.
- Port buffers given as BUFx2 (``BUFFER_PORTS_ARGS``): the sizer took all 135 down to HB1xp67 again, so the setting did nothing and was left out.

Not run on these attempts: the bench on their netlists, power, drop, DRC and LVS. The whole sign-off run of F is the record run of release 1.1.
