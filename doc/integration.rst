Luganville-DPD integration notes
================================

``dpd`` is a flat ASAP7 hard macro of 176.688 x 127.440 um with one clock, ``clk``, at 813.8 ps (1228.8 MHz). The chip carries one copy for each transmit chain. These notes give what the chip team needs to place, route and time it. What the ports carry is in the Luganville-DPD interface specification, and the floorplan and clocking in the Luganville-DPD specification (Floorplan, Clocking).

The figures below come from the routed layout of release 1.2, built by ``make release`` at commit cdb5679 (run record Release 1.2). Release 1.2 is release 1.1 with the clipping flags added by an ECO on its routed layout: no cell of release 1.1 moved or went, and 63 cells were added. Release 1.1 has the same RTL, pins, outline and grid as release 1.0, and a new placement, clock tree and routing.

What changes for the chip from release 1.1 to 1.2
--------------------------------------------------

===================================== ================================================================================
view or property                      change
===================================== ================================================================================
pins, outline, supply pins, grid      none
``dpd.lef``                           none, byte for byte
``dpd_ss.lib``, ``dpd_ff.lib``        the same pins and arcs; no value moved by more than 2.8 ps (a setup arc of
                                      ``scan_en`` at SS), and ``main_i[0]``'s clock to output by 0.2 ps
``dpd_func.sdc``, ``dpd_shift.sdc``   the same budgets, counted from another register's clock pin, the one nearest the
                                      mean arrival now
``dpd.v``, SPEF, ``dpd.gds``          63 more cells (10 flops) and their nets; 151 nets routed again
scan chains                           chain 6 has 669 flops and chain 15 has 663, the others 661, so the chip's scan
                                      patterns must be generated again from the chain report
                                      (``build/flow/orfs/reports/asap7/dpd/eco/scan_chains.txt``)
registers                             STICKY bits 5 and 6 (``CLIP_MAIN``, ``CLIP_PEAK``); see the interface
                                      specification
===================================== ================================================================================

The Liberty comparison is of the release 1.1 run's models against those of the record run of release 1.2, which built the same layout as the release run.

Views
-----

``make eco-handoff`` writes the views of release 1.2 from the ECO's finished results into ``build/eco/handoff``, and ``make handoff`` those of release 1.1 into ``build/flow/handoff`` (``HANDOFF_DIR`` moves them). Neither rebuilds the layout, and each fails if its layout is not finished. ``make signoff`` builds release 1.1's layout and the ECO first and then writes the views of release 1.2, and ``make release`` does so from a clean checkout.

==================== ===================================================================
file                 contents
==================== ===================================================================
``dpd.gds``          the merged layout, standard cells included
``dpd.lef``          abstract: pins, supply pins and blockages
``dpd_ss.lib``       timing model at SS, 0.63 V, 100 C
``dpd_ff.lib``       timing model at FF, 0.77 V, 0 C
``dpd.v``            routed netlist, without taps, fill and decaps
``dpd_ss.spef``      extracted parasitics of the routed netlist, SS
``dpd_ff.spef``      extracted parasitics of the routed netlist, FF
``dpd_func.sdc``     the block's constraints in mode ``func`` (813.8 ps)
``dpd_shift.sdc``    the block's constraints in mode ``shift`` (5 ns)
==================== ===================================================================

Each timing model is written in a session that has only its own corner's libraries loaded, because a session with both corners gives the fast model the slow clock-to-output delays. ASAP7 has one set of extraction rules, so both SPEF files hold the same parasitics. They match the flow's own extraction net for net. The netlist leaves out cells without logic, as a netlist for timing and simulation usually does. The GDS holds them for LVS.

``make handoff`` then reads the views back: the port list of the netlist, the LEF and both models against the interface specification (Ports), the pin edges, the supply pins and blockages of the LEF, and both SPEF files against the flow's extraction. In the release run every check passed, and the whole target took about a minute.

Pins
----

The 186 signal pins sit on the die edge, 24 nm wide and 84 nm deep, on M4 on the west and east edges and on M5 on the south and north edges.

=========================================================== ====== ===== ==============================
pins                                                        edge   layer span along the edge (um)
=========================================================== ====== ===== ==============================
``smp_valid``, ``smp_i``, ``smp_q``                         west   M4    y 102.6 to 123.3
``sts_ready``, ``sts_valid``, ``sts_data``                  west   M4    y 91.0 to 102.0
``rst_n``                                                   west   M4    y 90.3
``main_valid``, ``main_i``, ``main_q``                      east   M4    y 65.2 to 123.8
``tx_en``                                                   east   M4    y 63.7
``peak_valid``, ``peak_i``, ``peak_q``                      east   M4    y 3.6 to 62.2
``obs_valid``, ``obs_i``, ``obs_q``                         south  M5    x 28.0 to 61.0
``scan_in``, ``scan_en``                                    north  M5    x 71.3 to 87.3
``clk``                                                     north  M5    x 88.3
``scan_out``                                                north  M5    x 89.3 to 104.4
=========================================================== ====== ===== ==============================

Every input but ``sts_ready`` and ``rst_n`` goes straight to a flop, and every output comes straight from one. ``rst_n`` is asynchronous and enters a two-flop synchronizer.

Power
-----

``VDD`` and ``VSS`` are pins on M9 only. Each has 16 vertical stripes, 1.5 um wide at a pitch of 10.8 um, with ``VSS`` from x = 5.41 um and ``VDD`` from x = 8.01 um. They run from y = 2.151 to 125.289 um, inside the die, since the core keeps a margin of 2.16 um. The chip's grid joins them on M9. Inside the block the supply uses M1 and M2 rails, M5 and M6 stripes and a mesh on M8 and M9.

The block's own static drop adds to that of the chip's grid. With each net fed at its 16 M9 pin shapes it is 1.83% on ``VDD`` and 1.41% on ``VSS``, worst at the main term-0 table, against the specification's 3%. That figure is an estimate, since it rests on the SRAMs' power figures. The chip's share of the limit is therefore about 1.1% on ``VDD`` and 1.5% on ``VSS``.

Blockages and layers
--------------------

Signals inside the block use M1 to M7, and supply M8 and M9. The LEF blocks M1 to M8 over the whole outline, so the chip routes no signal across the block. M9 is left free between the supply stripes. The LEF also blocks the LVT and SLVT implant layers over the outline.

Clock
-----

The models count the block's own clock tree into every arc, from an ideal edge at ``clk`` and with no driver at the ports, so the chip's timing adds its own driver. They carry the block's 5% derates (10% on the SRAMs' arcs), so the chip should not derate the ``dpd`` cell again.

========================================================= ================= =================
figure (ideal edge at ``clk``, least load)                SS                FF
========================================================= ================= =================
clock tree, earliest clock pin                            30.4 ps           20.3 ps
clock tree, latest clock pin                              222.6 ps          135.1 ps
mean clock arrival at the flops                           208.3 ps          125.6 ps
clock to output, ``main_i[0]``                            323.3 ps          187.2 ps
setup and hold, ``smp_i[0]``, rising data                 -36.6 and 102.9   -36.1 and 70.1
minimum period                                            798.6 ps          464.5 ps
========================================================= ================= =================

The first two rows come from the models, and the mean from the session that writes each model, on the same parasitics and without derates, as the models' clock tree figures are. Sign-off's clocks check gives 230.1 ps at SS for the mean, because it also applies the 5% late derate to the clock path and drives ``clk`` through the BUFx4 that the block's constraints give every input, which the models leave to the chip.

Setup and hold are in ps, counted from the edge at ``clk``, at the least transition of the models' tables. The setup figure is negative because the block's tree delays the edge at its flops.

The earliest pins are the clock-enable flops beside the four root gates at the centre of the die. The chip's tree should reach ``clk`` about one mean arrival earlier than the flops that exchange data with the block, because the port budgets in the block's constraints count from that mean (Luganville-DPD specification, Budgets).

Each output has two clock-to-output arcs. The one with ``sdf_cond`` holds the early delays, for hold, and the other the late ones, for setup.

The models are written from the ``func`` constraints without their driver lines and with ``scan_en`` left free, so they also hold the arcs of the scan ports. In mode ``func`` the chip holds ``scan_en`` low by case analysis. Their arcs do not depend on the period, so they serve mode ``shift`` too.

The SDC files are the block's constraints for flat timing of the chip, with ``dpd.v`` and a SPEF read with ``read_spef -path``. Times are in ps and loads in fF. They are written out in full from the routed design, so they need no other file. The port delays count from the clock pin of the flop whose arrival lies nearest the mean (``-reference_pin``), which is how the block's own constraints place the budgets at the mean clock arrival.

Estimates
---------

The six SRAMs (four ``fakeram7_64x28``, one ``fakeram_256x64``, one ``fakeram_256x128``) have typical-only Liberty views, which serve both corners with a 10% derate. Every figure on a path through them, the models' minimum period included, is therefore an estimate. So are the power and the drop, which rest on the SRAMs' power figures. The kit has no layout for these memories, so they are empty cells in ``dpd.gds`` and the chip's merge must put real memories in their place.
