Release 2.0
===========

Release 2.0 is release 1.2's function laid out afresh, with the list of barred cells in force, 54 clusters of spare cells and balanced chains (Luganville-DPD specification, Cells kept out, Spare cells). Both runs below started from a clean clone with an empty build folder, at six threads: make built the layout from synthesis, wrote and read back the hand-off views with the spare-cell report, ran the eight own checks and the floorplan check on the routed layout, and then the whole sign-off with ``signoff/dpd.toml``.

Record run
----------

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` ran in a clean clone of b197faa from 03:54 to 05:16 UTC (82 minutes, of which sign-off on four jobs took about 66; a run of continuous integration shared the machine for its first 16 minutes). It ended:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 213 s
   PASS  slack        36 of 36 items passed, 789 s
   PASS  rtl          7 of 7 items passed, 1571 s
   PASS  drc          3 of 3 items passed, 3601 s
   PASS  gatesim      24 of 24 items passed, 3642 s
   PASS  mutants      2 of 2 items passed, 3978 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 157 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its routed DEF was byte-identical to that of attempt C (run record Release 2.0 attempts). Equivalence and the comparison with the RTL ran with every spare in place. The own checks on the routed layout:

.. code-block:: text

   scan PASS 16 chains
   xprop PASS
   slvt 5014 of 59993 standard cells (LVT 54979, RVT 0), 8.4%, limit 35% PASS
   idle 1.527 mW against sustained 26.173 mW, standard cells, 5.8%, limit 15% PASS
   clock insertion mean 200.0 ps, limit 250 ps PASS
   clock port registers 151 at 150 ports, farthest +13.1 ps from the mean (obs_i[12] at u_input.obs_i_r[12]$_SDFF_PP0_/CLK), limit 40.7 ps PASS
   hold PASS 847 hold buffers among 59999 cells, limit 1100
   cells PASS build/flow/orfs/results/asap7/dpd/base/6_final.v: no barred cell among 59999, and 1319 hold buffers
   cells PASS build/flow/orfs/logs/asap7/dpd/base: every dont-use pattern matches, in 17 logs
   spares pass every check
   pass  chains balanced, 668 to 669 flops

On the same build, ``make checks-faults`` failed every bad input as expected: chain 5 cut at flop 300 (known after 368), the reset check without the status FIFO's reset, SLVT at 60%, the idle run with the forward gate open (34.1%), ``tx_en`` clocked 100 ps late (+102.2 ps), four hold buffers against three, three barred cells and a pattern that matched nothing, and the six spare faults (a cut tie, a driven spare output, a missing spare, a resized spare flop, a spare flop's open clock and open scan input). The ``dpd`` rows of ``runs/signoff.csv`` come from this run (commit f41cb86), and the retired ``dpd_eco`` rows went with them.

The pictures ``doc/layout.png`` and ``runs/spare_clusters.png`` were made from this build's routed DEF and spare-cell report by the commands of ``make layout-image`` and ``make spare-image``. The second marks each of the 54 clusters with a ring at the mean place of its cells.

.. image:: spare_clusters.png
   :width: 480

Floorplan and views against release 1.2
---------------------------------------

``make compare-views`` set the record run's views and routed DEF against those of release 1.2's release run (commit cdb5679):

.. code-block:: text

   views pass lef: byte-identical (29992 bytes)
   views pass def die area: dpd ( 0 0 ) ( 176688 127440 ) and dpd ( 0 0 ) ( 176688 127440 )
   views pass def rows: 750 lines, 0 missing (), 0 new ()
   views pass def pins: 188 pins, missing {}, extra {}, 0 changed {}
   views pass def pin order: west 52, east 67, south 33, north 34 pins in the same order
   views pass def macros: 6 SRAMs, missing {}, extra {}, 0 moved or turned {}
   views pass def power grid: 58531 and 58531 wires and vias, 0 lines only in base (), 0 only in new ()
   views pass liberty ss: 197 pins and buses, ..., 373 arcs, arcs changed at {}, largest value change -105.96 ps (scan_out[14] clk rising_edge #0 cell_fall) over 22971 shared index points
   views pass sdc func: 658 commands, 370 differ only in a reference pin, 0 other commands differ {}, 0 port or clock commands differ {}
   views pass netlist ports: 21 ports of dpd, missing {}, extra {}, same order
   views PASS (13 items)

The largest Liberty change lies at the table's highest load, 184 fF on ``scan_out[14]``; up to 6 fF no clock to output moved by more than 32 ps at SS (Luganville-DPD integration notes). ``make compare-views-fault`` on the same build, with ``clk`` moved one track and the first term table turned, failed both items as expected.

Hold margin
-----------

``make hold-endpoints`` on the record run's layout, against its sign-off timing:

======================================== ======== ======= ========= ==========
views                                    matched  mean    std dev   worst
======================================== ======== ======= ========= ==========
after the tree's repair                  44,136   -0.22   3.87      -35.34
  flow slack under 30 ps                 25,198   -0.05   2.86      -13.64
routed                                   44,136   -0.29   1.94      -7.32
  flow slack under 30 ps                 25,014   -0.46   0.45      -3.26
======================================== ======== ======= ========= ==========

With release 1.0's 4.05 ps and release 1.1's 3.12 ps, the worst case near the margin stays under 5 ps, so the margin stays. The one endpoint 7.32 ps worse, ``u_control.u_registers.obs_gain[14]``, had 158.6 ps of hold slack at sign-off. Before repair, 56 scan inputs, 59 register inputs and 121 SRAM inputs were under the margin at FF (worst -36.1, -16.6 and -7.3 ps).

Area and power by class
-----------------------

``make area-classes`` on the routed netlists and ``make power-classes`` on each release's own activity and sign-off table, standard cells only, at TT:

==================================== ============ ============ ============ ============
class                                area, 1.2    area, 2.0    power, 1.2   power, 2.0
                                     (um2)        (um2)        (mW)         (mW)
==================================== ============ ============ ============ ============
registers                            3,880.3      3,924.7      13.327       13.576
clock gates                          249.9        252.8        -            -
clock tree (power)                   -            -            6.297        6.174
buffers and inverters                608.2        637.1        -            -
NAND, NOR, AND, OR                   1,090.8      1,228.7      -            -
and-or gates                         1,897.5      1,971.6      -            -
XOR, XNOR                            240.9        294.5        -            -
adders                               1,104.1      1,115.3      -            -
other logic (power)                  -            -            5.819        6.347
hold buffers                         80.8         80.9         0.070        0.075
tie cells                            4.2          13.6         -            -
total                                9,156.7      9,519.3      25.513       26.173
==================================== ============ ============ ============ ============

The power classes count the clock tree's buffers and gates together and the rest of the logic as one, so area and power rows do not match one for one. The registers' power includes the 108 spare flops (about 0.12 mW by the plan's estimate). Release 1.2's power classes come from its release run's layout, activity and sign-off table, run again with this release's script.

Release run
-----------

``make release`` ran in a clean clone of f41cb86, the record run's commit with the new rows of ``runs/signoff.csv``, from 05:20 to 06:38 UTC (78 minutes; a run of continuous integration shared the machine for its first 17 minutes). It ended:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3715 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 63 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dpd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its routed DEF (sha256 d85acb93e742c222...) and every hand-off view, the spare-cell report included, were byte-identical to the record run's, so every figure above holds for the release. The own checks, the hand-off read-back and the floorplan check passed as in the record run. Line and branch coverage were 99.5% and 99.0%, and the bench caught 29 of 30 general mutants and 19 of 20 in control logic (survivors 23 and 102).

What was not run
----------------

The SRAMs have typical-only timing views and no layout, so every figure through them, the power and the drop are estimates. Sign-off's DRC deck ran on 47 of the 234 windows, and its rtl check rested 1,556 of 32,309 compare points on random cycles. No metal-only change was made with the spares.
