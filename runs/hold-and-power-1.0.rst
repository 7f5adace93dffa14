Hold and power of release 1.0
=============================

Release 1.0 (b769ca2) spends 3,374 hold buffers, 5.5% of its 61,262 placed cells, and 26.15 mW of standard-cell power in the sustained run. Before changing the flow we measured where both go. The layout was rebuilt at ed6eb23 with one more database saved when the clock tree is built, before any repair (``4_1_tree.odb``). Its DEF, netlist and SPEF are byte-identical to the release's, so the release run's activity (the SAIFs of ``check-idle``) and sign-off's tables were read as they stand. The scripts are ``power-classes``, ``hold-endpoints`` and ``check-hold-buffers`` (Own checks).

Power by class
--------------

Power at TT, in mW, with our activity and the routed layout, and the same classes over sign-off's own table of the sustained run by instance:

============================================ ========= ======= ==============================
class                                        sustained idle    sign-off's table, sustained
============================================ ========= ======= ==============================
clock, ungated (208 cells)                   1.055     1.039   1.188
clock, adapter gate (340)                    2.822     0.003   3.235
clock, capture gate (68)                     0.302     0.001   0.326
clock, forward gate (64)                     1.623     0.001   1.962
clock, tables gate (25)                      0.240     0.001   0.258
registers (10,576)                           13.433    0.470   13.295
hold buffers (3,374)                         0.309     0.068   0.305
other logic (taps included)                  6.366     0.169   6.200
standard cells                               26.150    1.752   26.768
SRAMs (typical-only views, estimates)        20.609    0.777   20.632
============================================ ========= ======= ==============================

Sign-off's power figure of 75.4 mW adds the 28 mW of SRAM power that the specification states for the drop (``macro_mw``) to the 47.4 mW of its table. The clock classes are traced from ``clk`` through buffers, inverters and clock gates, so a gate's class holds the fine-grained gates that synthesis put under it.

The registers take half of the standard-cell power, nearly all of it internal power at their clock pins, and the clock tree another 23%. The hold buffers take 1.2%, since most of them hang on scan inputs, which toggle only with the flop in front of them. Cutting them saves area and cells more than power. Every root gate is open for most of the sustained run, so finer gating could only come from the RTL, and no class shows a saving there worth an RTL change.

Hold endpoints before repair
----------------------------

The tree as built, timed as the flow's repair times it (both corners, functional constraints with ``scan_en`` free, placement estimates with clock wires on M5), at FF against the 10 ps margin then in use:

====== ====== ========== ======== =========== =========
mode   kind   endpoints  under 0  under 10 ps worst ps
====== ====== ========== ======== =========== =========
shift  SI     10,576     165      1,232       -74.3
func   D      10,563     38       110         -19.9
func   SRAM   272        272      272         -30.2
func   ENA    429        0        0           +20.4
func   port   100        0        0           +34.5
====== ====== ========== ======== =========== =========

Of the 165 scan inputs under 0 ps, 149 have their two flops on different leaves of the tree and none on the same leaf (16 come from the scan ports). The chains were stitched by position before the tree existed, and they changed leaf 2,109 times. Every SRAM input misses, because an SRAM needs 50 ps of hold and hung on a leaf like its registers. Among the worst hundred, 89 are SRAM inputs, with the launching flops at 137 ps and the SRAM clock pin at 168 ps on average::

   func   SRAM    -30.2   130.17   162.92  _011246_                 clknet_leaf_47__010883_  u_adapter.u_ram.u_macro/wd_in[39] <- u_adapter.mem_wdata_q[39]$_SDFFE_PP0P_/QN
   func   SRAM    -25.1   137.71   170.69  _011295_                 clknet_leaf_18__010884_  u_capture.u_ram.u_macro/wd_in[1] <- u_capture.mem_data[1]$_SDFFE_PP0P_/QN

The other eleven are scan inputs fed from the scan ports or from the enable and reset registers that hang on the trunk. Most of the 1,614 endpoints under the margin were scan inputs that met hold by less than 10 ps. The repair added 1 buffer at placement, 2,537 after the tree and 836 after global routing. In the routed netlist, 1,854 buffers lead to scan inputs, 1,072 to inverters in front of SRAM inputs, 395 to D pins and the rest to other gates.

Flow against sign-off
---------------------

Hold slack at FF, sign-off's less the flow's, endpoint by endpoint, over all 43,880 endpoints that sign-off times in both modes:

==================================== ======== ========= ======== ===================================================
flow view                            mean ps  deviation worst ps worst endpoint
==================================== ======== ========= ======== ===================================================
after the tree's repair, estimated   +0.25    4.55      -46.49   ``u_adapter.u_fill.c0_re[0][5]`` D
  flow slack under 30 ps (25,620)    +0.60    3.65      -13.37   ``u_control.u_registers.bp_index[71]`` SI
routed, extracted                    -0.15    2.04      -4.05    ``u_control.u_registers.bp_slope[45]`` D
  flow slack under 30 ps (25,269)    -0.38    1.13      -3.75    ``g_branch[0].g_term[1].u_term.write_data[0]`` D
==================================== ======== ========= ======== ===================================================

The view after the tree's repair has not yet the 836 buffers of the global-route step, so its spread is not all estimation error. On the routed wires the flow was never more than 4.05 ps more hopeful than sign-off, which sets the flow's hold margin at 5 ps in place of 10 (Luganville-DPD specification, Budgets). The global-route step's estimate was not measured.

What follows
------------

- Cut the chains again after the tree, so that neighbours share a leaf.
- Clock each SRAM ahead of its registers, which covers most of its 50 ps of hold.
- Repair hold to 5 ps, with the kit's hold buffers (HB1xp67 to HB4xp67) allowed.

Not run here: the global-route step's slack against sign-off's, and any power figure at SS. The SRAM figures rest on typical-only views.
