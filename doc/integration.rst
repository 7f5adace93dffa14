Luganville-DPD integration notes
================================

``dpd`` is a flat ASAP7 hard macro of 176.688 x 127.440 um with one clock, ``clk``, at 813.8 ps (1228.8 MHz). The chip carries one copy for each transmit chain. These notes give what the chip team needs to place, route and time it. What the ports carry is in the Luganville-DPD interface specification, and the floorplan and clocking in the Luganville-DPD specification (Floorplan, Clocking).

The figures below come from the routed layouts of release 3.2, built by ``make signoff`` at commit 2fbafcf in the record run of release 3.2 (run record Release 3.2). Release 3.2 changes one behaviour of the control unit and lays both macros out afresh. Pins, outlines, macro places, the supply grid, the registers and the ID values are those of release 3.1. ``dpd`` is laid out whole from its sources with release 2.1's change, so none of its spare cells is in use. Both macros carry clusters of spare cells for metal-only changes, and their scan chains are balanced with the spare flops in them.

Sign-off passed on both macros in that run, with 28 checks each, and so did the project's checks, among them the scan shift simulation through all 16 chains of each macro.

The derivative dpd_t3
---------------------

``dpd_t3`` is ``dpd`` at three terms per branch, for a radio that needs a stronger predistorter (Luganville-DPD specification, Derivative at three terms). It has the same 186 signal pins, in the same order and on the same edges, the same clock, modes, port budgets and supply pins, and the same interface and registers. Only PARAMS (0x1003 against 0x1002) and ID's revision differ at the registers. Driver software tells the two macros apart by PARAMS bits 7:0, which also give the number of tables and coefficients, never by ID (Luganville-DPD interface specification, Registers). ``dpd_t3`` reads ID 0x0000_4450 and has STICKY bits 5 to 7 at every revision.

The figures in this section come from the same record run of release 3.2 as ``dpd``'s. The views of ``dpd_t3`` have the same form as ``dpd``'s below, named ``dpd_t3.*``, and ``make t3-handoff`` writes them into ``build/t3/flow/handoff``.

=================================== ========================== ==========================
property                            ``dpd``                    ``dpd_t3``
=================================== ========================== ==========================
die                                 176.688 x 127.440 um       191.808 x 138.240 um
term tables (``fakeram7_64x28``)    4                          6
SRAMs in all                        6                          8
M9 supply stripes, each net         16                         17
mean clock arrival, SS and FF       206.3 and 124.3 ps         214.0 and 130.8 ps
clock tree, earliest to latest, SS  30.4 to 225.2 ps           32.3 to 233.7 ps
clock to output ``main_i[0]``       306.2 ps SS, 177.8 ps FF   322.2 ps SS, 191.1 ps FF
setup and hold ``smp_i[0]``, SS     -41.6 and 103.5 ps         -41.8 and 107.5 ps
setup and hold ``smp_i[0]``, FF     -39.1 and 71.3 ps          -38.9 and 75.6 ps
minimum period, SS                  802.5 ps                   804.5 ps
spare cells                         896 in 56 clusters         912 in 57 clusters
=================================== ========================== ==========================

The clock rows come from the models and the sessions that write them, as for ``dpd`` below. The mean arrival of ``dpd_t3`` is 7.8 ps later than that of ``dpd`` at SS and 6.4 ps later at FF, so the chip's tree should reach ``dpd_t3``'s ``clk`` that much earlier than ``dpd``'s. Both macros leave their four root gates to the tree builder, which moves them from the centre of the die towards their loads, about 18 to 49 um in ``dpd`` and 14 to 57 um in ``dpd_t3``.

The pins keep their order, spread over the longer edges:

=========================================================== ====== ===== ==============================
pins                                                        edge   layer span along the edge (um)
=========================================================== ====== ===== ==============================
``smp_valid``, ``smp_i``, ``smp_q``                         west   M4    y 106.6 to 134.1
``sts_ready``, ``sts_valid``, ``sts_data``                  west   M4    y 91.2 to 105.8
``rst_n``                                                   west   M4    y 90.3
``main_valid``, ``main_i``, ``main_q``                      east   M4    y 70.6 to 134.6
``tx_en``                                                   east   M4    y 69.1
``peak_valid``, ``peak_i``, ``peak_q``                      east   M4    y 3.7 to 67.6
``obs_valid``, ``obs_i``, ``obs_q``                         south  M5    x 33.4 to 66.4
``scan_in``, ``scan_en``                                    north  M5    x 78.9 to 94.9
``clk``                                                     north  M5    x 95.9
``scan_out``                                                north  M5    x 96.9 to 111.9
=========================================================== ====== ===== ==============================

``VDD`` and ``VSS`` are M9 stripes as in ``dpd``, 17 each, 1.5 um wide at a pitch of 10.8 um, ``VSS`` from x = 5.41 um and ``VDD`` from x = 8.01 um, from y = 2.151 to 136.089 um. With each net fed at its 17 M9 pin shapes, the block's own static drop is 1.48% on ``VDD`` and 1.59% on ``VSS`` (10.4 and 11.1 mV) against the specification's 3%, an estimate that rests on the SRAMs' power figures. The chip's share of the limit is therefore about 1.5% on ``VDD`` and 1.4% on ``VSS``. The sustained workload draws 95.56 mW, 63.50 mW of it in the eight SRAMs as their Liberty views and the limits' stated power give it.

The spare cells form a grid of 10 x 6 clusters as in ``dpd``, of which 57 stand clear of the macros, and none is in use.

What changes for the chip from release 3.1 to 3.2
--------------------------------------------------

Release 3.2 places and routes both macros afresh on the changed sources. Synthesis now runs at high effort, every spare cell stands on a legal site and is fixed there, and ``dpd_t3`` now leaves its root clock gates to the tree builder, as ``dpd`` does (Luganville-DPD specification, Floorplan, Clocking and Spare cells). Every pin, the outlines, the SRAMs' places and the supply grid stay as they were, and both LEF files are those of release 3.1 byte for byte, but every other view is new and replaces release 3.1's. Release 3.1's figures in the table come from its views, rebuilt at commit 0dd5583 with both routed DEFs at release 3.1's checksums. The GDS files were not compared, and the netlists and parasitics only by their counts. The changes of earlier releases are in the integration notes of commit 0dd5583.

========================================= ============================================================================
view or property                          change
========================================= ============================================================================
pins, outline, supply pins, grid          none (``scripts/compare_views.tcl`` against release 3.1's views and routed
                                          DEFs: every pin, the pin order, the SRAMs' places and all wires and vias
                                          of the grid equal, 58,531 in ``dpd`` and 70,169 in ``dpd_t3``)
``dpd.lef``, ``dpd_t3.lef``               none, byte for byte
``dpd_ss.lib``, ``dpd_ff.lib``            the same pins and arcs, new values: ``main_i[0]``'s clock to output 306.2
                                          ps at SS (308.3 before) and 177.8 ps at FF (179.4), setup and hold of
                                          ``smp_i[0]`` -41.6 and 103.5 ps at SS (-32.6 and 94.2), the latest clock
                                          pin 225.2 ps at SS (218.8), the mean arrival 206.3 ps at SS (204.6) and
                                          the minimum period 802.5 ps at SS (802.0)
``dpd_t3_ss.lib``, ``dpd_t3_ff.lib``      the same pins and arcs, new values: ``main_i[0]``'s clock to output 322.2
                                          ps at SS (314.3 before) and 191.1 ps at FF (181.2), setup and hold of
                                          ``smp_i[0]`` -41.8 and 107.5 ps at SS (-74.3 and 131.1), the latest clock
                                          pin 233.7 ps at SS (242.7), the mean arrival 214.0 ps at SS (211.5) and
                                          the minimum period 804.5 ps at SS (798.1)
SDC files of both macros                  the same budgets, and 370 commands in each file name another register
                                          as their reference pin
``dpd.v``, SPEF, ``dpd.gds``              a new placement and routing: 58,806 cells in the netlist (60,449
                                          before), and 63,531 nets with 49.31 pF in the parasitics (65,171
                                          nets, 48.01 pF)
``dpd_t3.v``, SPEF, ``dpd_t3.gds``        a new placement and routing: 69,665 cells in the netlist (71,588
                                          before), and 76,391 nets with 56.73 pF in the parasitics (78,149 nets,
                                          56.33 pF)
scan chains                               new chains and a new order: in ``dpd`` 16 chains of 678 or 679 flops,
                                          which now also hold the four spare flops of the two new clusters
                                          (10,861 flops against 10,857), and in ``dpd_t3`` the same 12,448 flops
                                          in 16 chains of 778. The chip's scan patterns must be generated again
                                          from the chain report
spare cells                               896 in 56 clusters in ``dpd`` (864 in 54 before), the two new clusters
                                          just east of the term tables, and the same 912 in 57 clusters in
                                          ``dpd_t3``. All are placed afresh, on legal sites and fixed there, and
                                          none is in use
registers and driver software             no change at the registers: the same map, fields, PARAMS values, and ID
                                          0x0001_4450 on ``dpd`` and 0x0000_4450 on ``dpd_t3``. One behaviour of
                                          the control unit changes (below)
========================================= ============================================================================

The Liberty figures compare the models of the two releases at the index points that both tables of an arc share, since the tables' slew and load ranges follow the layout. Up to 6 fF of load (the block's constraints take 5 fF), no clock to output moved by more than 28.0 ps at SS and 13.5 ps at FF in ``dpd`` (``scan_out[8]``, faster in release 3.2), and by more than 25.9 ps and 17.4 ps in ``dpd_t3`` (``main_i[13]`` at SS and ``main_i[15]`` at FF, slower). The largest moves of any delay or constraint lie at the largest load that both tables of an arc share. In both macros this is where a scan output's new tables end, and the delay is slower in release 3.2. In ``dpd`` the moves are 145.5 ps at SS and 87.9 ps at FF (``scan_out[15]`` at 92 fF), and in ``dpd_t3`` 159.0 ps and 63.6 ps (``scan_out[10]`` at 23 fF).

Driver software sees the same registers, but one behaviour of both macros changes (Luganville-DPD interface specification, Order of status packets and Where requests meet). A TX_ON now holds a READ's table reads only from the cycle in which its burst is accepted, which is the cycle of its data word when L is nonzero and the TX_ON is allowed. Before, the hold began at the TX_ON's header while the parser waited for the data word, and it also covered the data word's cycle when L = 0. Cycles are counted as there, with c the cycle of the TX_ON's data word on the pins, L its burst length and h a header's cycle. Take a READ of four table entries in h and a TX_ON header in h + 2. With the data word in c = h + 15 and L = 300, the READ was shown only in c + L + 11 (h + 326). With L = 0 and the data word in h + 3 it was shown in h + 12, and with L = 0 and 15 idle cycles ahead of the data word (c = h + 18) in c + 9. In all three cases it is now shown by h + 11.

Views
-----

``make handoff`` writes the views into ``build/flow/handoff`` (``HANDOFF_DIR`` moves them). It does not rebuild the layout, and it fails if the layout is not finished. ``make signoff`` builds the layout first and then writes the views, and ``make release`` does so from a clean checkout.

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
``spare_cells.tsv``  every spare cell: name, cell, place, cluster, clock net, scan chain
                     and position
==================== ===================================================================

Each timing model is written in a session that has only its own corner's libraries loaded, because a session with both corners gives the fast model the slow clock-to-output delays. ASAP7 has one set of extraction rules, so both SPEF files hold the same parasitics. They match the flow's own extraction net for net. The netlist leaves out cells without logic, as a netlist for timing and simulation usually does. The GDS holds them for LVS.

``make handoff`` then reads the views back: the port list of the netlist, the LEF and both models against the interface specification (Ports), the pin edges, the supply pins and blockages of the LEF, and both SPEF files against the flow's extraction. In the record run of release 3.2 every check passed for both macros, and the target took under a minute for each.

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
``peak_valid``, ``peak_i``, ``peak_q``                      east   M4    y 3.7 to 62.2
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
clock tree, earliest clock pin                            30.4 ps           21.0 ps
clock tree, latest clock pin                              225.2 ps          136.1 ps
mean clock arrival at the flops                           206.3 ps          124.3 ps
clock to output, ``main_i[0]``                            306.2 ps          177.8 ps
setup and hold, ``smp_i[0]``, rising data                 -41.6 and 103.5   -39.1 and 71.3
minimum period                                            802.5 ps          469.1 ps
========================================================= ================= =================

The first two rows come from the models, and the mean from the session that writes each model, on the same parasitics and without derates, as the models' clock tree figures are. Sign-off's clocks check gives 225.2 ps at SS for the mean, because it also applies the 5% late derate to the clock path and drives ``clk`` through the BUFx4 that the block's constraints give every input, which the models leave to the chip.

Setup and hold are in ps, counted from the edge at ``clk``, at the least transition of the models' tables. The setup figure is negative because the block's tree delays the edge at its flops.

The earliest pins are those of the five flops that drive the root gates' enables. They stand at the centre of the die and take the clock at the input of their gate, not at a leaf. The root gates themselves stand where the tree builder moved them, about 18 to 49 um from the centre. The chip's tree should reach ``clk`` about one mean arrival earlier than the flops that exchange data with the block, because the port budgets in the block's constraints count from that mean (Luganville-DPD specification, Budgets).

Each output has two clock-to-output arcs. The one with ``sdf_cond`` holds the early delays, for hold, and the other the late ones, for setup.

The models are written from the ``func`` constraints without their driver lines and with ``scan_en`` left free, so they also hold the arcs of the scan ports. In mode ``func`` the chip holds ``scan_en`` low by case analysis. Their arcs do not depend on the period, so they serve mode ``shift`` too.

The SDC files are the block's constraints for flat timing of the chip, with ``dpd.v`` and a SPEF read with ``read_spef -path``. Times are in ps and loads in fF. They are written out in full from the routed design, so they need no other file. The port delays count from the clock pin of the flop whose arrival lies nearest the mean (``-reference_pin``), which is how the block's own constraints place the budgets at the mean clock arrival.

Spare cells
-----------

The block carries 896 spare cells in 56 clusters on a grid over the core (Luganville-DPD specification, Spare cells): in each, two SDFHx1 scan flops, three INVx1, an INVx2, a BUFx2, a BUFx4, a NAND2x1, a NOR2x1, two AOI22x1, an OAI22x1, an XOR2x1, an AO22x1 and a TIEHIx1, with three TIELOx1 that tie every spare input low. Each cluster takes three core rows, and every spare stands on the rows' sites and is fixed in place. Every unused spare gate's output is open. An unused spare flop has its D tied low, is clocked from the tree under a root gate (or the ungated clock) of the registers around it, and stands in a scan chain, so the chain lengths and the scan patterns already count it. None is in use in release 3.2, since release 2.1's change is built from the sources.

``spare_cells.tsv`` lists each spare with its cell, place in um, cluster, clock net and, for a flop, its chain and position, and for a spare in use the net on each pin and a flop's loads besides its scan link. ``spare_left.tsv`` counts the unused spares of each cluster by kind. A metal-only change after tape-out takes spares from this report: a new register takes a spare flop whose clock net lies under the right gate, and keeps its place in its chain; each gate takes the nearest spare of its cell, whose inputs are cut from the tie net. Only metal changes, so the base layers of the GDS, the pins, the LEF and the chain lengths stay as they are. The steps are in Changes after tape-out.

Estimates
---------

The six SRAMs (four ``fakeram7_64x28``, one ``fakeram_256x64``, one ``fakeram_256x128``) have typical-only Liberty views, which serve both corners with a 10% derate. Every figure on a path through them, the models' minimum period included, is therefore an estimate. So are the power and the drop, which rest on the SRAMs' power figures. The kit has no layout for these memories, so they are empty cells in ``dpd.gds`` and the chip's merge must put real memories in their place.
