Release 2.0 attempts
====================

Release 2.0 lays the block out afresh with release 1.2's function in the RTL, the barred-cell list in force and spare cells (Luganville-DPD specification, Cells kept out, Spare cells). Each trial below is a whole flow run from synthesis to GDS at six threads, judged at placement by the paths and the picture, then at the flow's routed figures and the own idle check, and A and C also at selected sign-off checks. The plan was reviewed between B and C (design review R21 to R25).

===== ================================================= ======== ======== ======= ========= ========= ======= ========= =========
trial change                                            clusters placed   hold    design    wire      flow    sustained farthest
                                                        (spares  cells    buffers area      length    setup   power, TT register
                                                        + ties)                   (um2)     (um)      (ps)    (mW)      (um)
===== ================================================= ======== ======== ======= ========= ========= ======= ========= =========
1.2   release 1.2 (ECO on release 1.1)                  -        59,093   796     11,690    290,607   +15.2   25.513    -
A     list in force, 12 spares a cluster, blocked grid  48       59,641   886     12,019    294,968   +19.8   26.533    27.5
      points left out                                   (672)
B     A, blocked points moved to the nearest clear      54       59,658   808     12,008    294,293   +12.1   26.094    20.1
      place within half a pitch                         (756)
C     B, 16 spares a cluster, close votes split         54       59,993   847     12,052    296,688   +20.2   26.173    19.6
      between two clocks (review)                       (1,026)
===== ================================================= ======== ======== ======= ========= ========= ======= ========= =========

Design area counts every placed cell and the SRAMs, as the flow's final report gives it. The flow's setup slack is the routed layout's at SS after the ECO stage. Sustained power is the own idle check's standard-cell power of the sustained run at TT (release 1.2's from its release run). The farthest register is the distance in a straight line from a register to the centre of its nearest cluster, from A and B's placed DEF by a short script and from C's routed DEF by ``make check-spares``. The flow is deterministic at a fixed thread count, so each row is the layout that its settings give. None of the trials left a cell of fractional drive, and no log reported a pattern of the list that matched nothing.

A: the list in force
--------------------

The list now names the fractional cells by first letter with ``*`` alone. At placement the design grew from 11,424 um^2 (release 1.1) to 11,785 um^2 with macros, and setup at placement was +26.9 ps (the rotation unit's scale to product path, as before). The repair of placement resized 8,283 cells where release 1.1's resized 10,119, and the timing-driven placement kept no fractional cell. Sign-off's selected checks (placement, structure, equiv, rtl, slack, clocks, electrical, power) all passed on the routed layout, with the 672 spare cells in place:

.. code-block:: text

   figures: cell_area_um2=9486.4 power_mw=75.722 setup_slack_ns=0.026201 hold_slack_ns=0.009612
   PASS  equiv        6 of 6 items passed, 320 s
   PASS  rtl          7 of 7 items passed, 1334 s

The routing ECO step found hold at +3.7 ps at FF on the routed wires and mended it to +9.7 ps on 133 nets, where B and C needed nothing (+9.8 and +9.0 ps). Clock insertion was 222.5 ps at SS, port registers within 10.9 ps of the mean and clock slew 36.9 ps at TT. Standard-cell power in the sustained run rose 4.0%, to 26.533 mW, against the 26.8 mW target.

The project's own equivalence step refused the placed netlist, since the spare flops have no partner among the synthesized registers::

   Verdict: INCONCLUSIVE (exit 2): unmatched-registers a port or a register's pin rests on a register that has no partner

It now leaves the unused spares out of the placed side and gives each spare flop's scan output its constant value (design review R24).

Twelve of the 60 grid points were left out beside macros, and 84 registers lay more than 20 um from a cluster, 74 of them between x 80 and 100 um and y 60 and 70 um, in and beside the channel between the two pairs of term tables, where the points of columns 4 and 5 had been dropped.

B: blocked points moved
-----------------------

A grid point whose cluster would come within 4.32 um of a macro now moves to the nearest clear place within half a pitch, in steps of one row. Six points moved (beside the capture SRAM and at the west end of the term tables) and six were left out (four over the adapter SRAM, two over the tables), which gave 54 clusters. The farthest register came to 20.1 um. The picture of the routed layout with a ring on each cluster showed the grid unbroken but for the adapter SRAM's column and the tables' east end. Power fell to 26.094 mW; the difference from A is the placement's, since B adds cells.

Review of the plan
------------------

The plan (Cells kept out, Spare cells, Costs of release 2.0) went with the requirements to a review separate from the layout work, together with the scripts and trial B's build. The review worked through a fix that needs a new flop near the control unit, a new gate beside the branch outputs, the idle run with clocked spare flops, hold on the spare flops' scan links, the tie cells' fanout and LVS, the spares through repair and the tree, the equivalence step, the list in the timing engine and the distances. Five faults came back (design review R21 to R25): the clock vote of a cluster beside the control unit (medium), a mix too small for one enabled register bit with reset (medium), a wrong statement of the spares' idle power (low), an equivalence step that removed spares by name and gave their outputs the wrong value (low), and distances and counts that did not reproduce (low).

The review found sound: the list bars every fractional cell and only those in the timing engine, and every pattern matches; 16 chains of 668 or 669 flops with 599 leaf changes; 171 scan links that touch a spare, 14 of them across leaves, with 6 hold buffers among them; spare clocks within -11 to +7 ps of their 8 nearest registers at SS; 108 tie nets of 12 loads and at most 4.0 um of wire, with no spare output on a net; every spare kept through repair, the tree, hold repair and the ECO after routing, no spare flop resized; every ``main_*`` and ``peak_*`` output register within 12.4 um of a cluster, with at least 221.6 ps of setup slack at its D. LVS and DRC were not run in the review, nor hold at FF.

C: after the review
-------------------

The review (design review R21 to R25) found that a cluster beside the control unit gave both its flops to the forward gate, which is closed while packets are parsed, and that one enabled register bit with reset used up a cluster's inverters and multiplexer. Each cluster now has 16 spares (three INVx1, two AOI22x1 and a TIEHIx1 more) and three tie cells with ten loads each, and where the second clock domain among the 16 nearest registers has at most three fewer votes the two flops take one domain each. The 108 spare flops hang on the adapter gate (49), the forward gate (47), the ungated clock (8) and the capture gate (4). The own checks of the new kind passed on C's routed layout:

.. code-block:: text

   spares pass cluster mix: 54 clusters of 19 cells each
   spares pass tied inputs: 1620 inputs on 162 tie nets of at most 12 loads
   spares pass open outputs: 756 gate outputs on no net
   spares pass flop outputs: each of 108 flops reaches one scan input or scan_out and nothing else
   spares pass register distance: worst 19.6 um (u_control.tbl_wdata[19]$_SDFFE_PP0P_), 99% within 13.0 um, of 10586 registers, bar 20 um
   cells PASS build/flowC/orfs/results/asap7/dpd/base/6_final.v: no barred cell among 59999, and 1319 hold buffers
   idle 1.527 mW against sustained 26.173 mW, standard cells, 5.8%, limit 15% PASS

The check of barred cells found three patterns of the list that match nothing in synthesis, which reads no SLVT sequential library:

.. code-block:: text

   cells FAIL build/flowC/synth/synth.log: 3 dont-use patterns matching no cell, in 1 log

so synthesis now takes the list without its SLVT sequential patterns, and the layout flow takes them all. Sign-off's placement, structure, slack, clocks, electrical and power checks passed on C, with setup +23.9 ps at SS, hold +8.8 ps at FF, clock insertion 220.9 ps at SS, port registers within 15.8 ps of the mean, clock slew 46.3 ps at TT, sign-off power 75.41 mW and 56.8% utilization. The record run, with the split list in synthesis, gave the same synthesized netlist and the same routed DEF, byte for byte.

Hold margin
-----------

The flow's routed hold slack was set against sign-off's at FF, endpoint by endpoint, on A's layout (``make hold-endpoints``, 44,112 endpoints in both modes):

======================================== ======== ======= ========= ==========
views                                    matched  mean    std dev   worst
======================================== ======== ======= ========= ==========
after the tree's repair                  44,112   -0.59   4.33      -32.40
  flow slack under 30 ps                 25,236   +0.02   2.89      -13.36
routed                                   44,112   -0.24   1.97      -6.75
  flow slack under 30 ps                 25,138   -0.45   0.47      -4.12
======================================== ======== ======= ========= ==========

Sign-off read at most 4.12 ps less than the flow among the endpoints near the margin, against 4.05 ps on release 1.0 and 3.12 ps on release 1.1, so the 5 ps margin stays. The one endpoint 6.75 ps worse (``u_control.u_registers.cap_offset[3]``) had far more slack than the margin in both.

What was not run
----------------

The trials ran no DRC, LVS, drop, mutant or coverage check; those are the record run's. B's layout had no sign-off check. The hold correlation was measured on A's layout only, before the mix changed.
