First placement at 813.8 ps
===========================

This run took the full design at ``TERMS`` = 2 from synthesis through the floorplan, scan swap, global placement, scan stitching, repair and detailed placement, from a clean clone at commit e3801ee (``make ci``). It decided the outline and showed that the RTL's stages fit the clock before the clock tree.

Outline
-------

The outline follows the specification's formula, applied to the core: synthesized cell area with scan flops plus macro area, over 0.53, at 1.4 : 1.

=============================== =============================
cells after synthesis           57,327 (11,344 flops, 470 clock gates)
standard-cell area with scan    9,264 um2
macro area                      2,458 um2
core                            175.82 x 125.82 um (53.0%)
die                             180.14 x 130.14 um
placed cells                    59,419, plus 2,715 taps
utilization with taps           54.4%
SLVT share, placed              8.4%
scan                            16 chains of 709 or 710 flops
=============================== =============================

The plan's first outline of 163 x 116 um assumed 7,600 um2 of cells. The synthesized cells with scan flops take 9,264 um2, 22% more, so the outline grew to match.

Timing
------

Setup at SS with 5% derates (10% on the SRAMs), 25 ps uncertainty, ideal clocks and estimated wires. Global placement alone left the rotation unit's iteration stages and a term's product into the branch sum short. Repair after placement closed both.

=========================== ========== ========== ==============
point                       WNS (ps)   TNS (ps)   failing ends
=========================== ========== ========== ==============
after global placement      -32.3      -228       22
after repair and placement  +21.3      0          0
=========================== ========== ========== ==============

Worst path of each unit after repair:

========== ========== ===========================================================
unit       slack (ps) path
========== ========== ===========================================================
branch 0   21.3       ``u_term.entry_im_negated`` to ``partial``
adapter    22.1       ``u_givens.step_info`` to ``product_x_low``
branch 1   25.5       ``sum_im`` to ``product_im``
envelope   31.1       ``cross_product`` to ``power_high``
control    56.6       ``u_status.head_ptr`` to ``sts_data``
========== ========== ===========================================================

Before repair the worst miss was 32.3 ps on 17 endpoints in ``u_givens`` (``step_info[15]`` to ``step_y[16]``). An earlier working copy of the RTL missed by 111 ps there and by 55 ps in a term product, which the RTL then shortened.

A stock clock-tree trial on this placement gave 178 to 232 ps of insertion and 54.5 ps of skew. After reading the constraints again with the tree built, WNS was +13.7 ps, with 1,808 hold buffers.

Checked and not checked
-----------------------

The placed netlist was proved equal to the RTL in two chained proofs (RTL against synthesis, then synthesis against placement, with ``scan_en`` held at 0), and the floorplan check and the early sign-off on the placed DEF passed. Routing, the specification's own clock trunk, IR drop and the decks were not run here.
