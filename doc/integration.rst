Luganville-DPD integration notes
================================

``dpd`` is a flat ASAP7 hard macro of 176.688 x 127.440 um with one clock, ``clk``, at 813.8 ps (1228.8 MHz). The chip carries one copy for each transmit chain. These notes give what the chip team needs to place, route and time it. What the ports carry is in the Luganville-DPD interface specification, and the floorplan and clocking in the Luganville-DPD specification (Floorplan, Clocking).

The figures below come from the routed layout of release 2.0, built by ``make release`` (run record Release 2.0), unless they name release 2.1. Release 2.0 has release 1.2's function, pins, outline, macro places and grid, laid out afresh: the list of barred cells is in force, 54 clusters of spare cells are built in for metal-only changes, and the scan chains are balanced again with the spare flops in them. Release 2.1 is release 2.0 with one metal-only change, made through 29 of those spares.

The derivative dpd_t3
---------------------

``dpd_t3`` is ``dpd`` at three terms per branch, for a radio that needs a stronger predistorter (Luganville-DPD specification, Derivative at three terms). It has the same 186 signal pins, in the same order and on the same edges, the same clock, modes, port budgets and supply pins, and the same interface and registers. Only PARAMS (0x1003 against 0x1002) and ID's revision differ at the registers. Driver software tells the two macros apart by PARAMS bits 7:0, which also give the number of tables and coefficients, never by ID (Luganville-DPD interface specification, Registers). ``dpd_t3`` reads ID 0x0000_4450 and has STICKY bits 5 to 7 at every revision.

The figures in this section come from the release run of release 3.0 (commit 52e45b2), whose views were byte-identical to the record run's, GDS header aside. Its views have the same form as ``dpd``'s below, named ``dpd_t3.*``, and ``make t3-handoff`` writes them into ``build/t3/flow/handoff``.

=================================== ========================== ==========================
property                            ``dpd`` (release 2.1)      ``dpd_t3``
=================================== ========================== ==========================
die                                 176.688 x 127.440 um       191.808 x 138.240 um
term tables (``fakeram7_64x28``)    4                          6
SRAMs in all                        6                          8
M9 supply stripes, each net         16                         17
mean clock arrival, SS and FF       199.9 and 120.7 ps         215.5 and 131.2 ps
clock tree, earliest to latest, SS  28.1 to 223.6 ps           35.1 to 234.9 ps
clock to output ``main_i[0]``       303.2 ps SS, 175.0 ps FF   332.8 ps SS, 195.0 ps FF
setup and hold ``smp_i[0]``, SS     -43.9 and 101.8 ps         -63.7 and 125.1 ps
setup and hold ``smp_i[0]``, FF     -36.0 and 66.2 ps          -49.2 and 81.2 ps
minimum period, SS                  793.7 ps                   802.1 ps
spare cells                         864 in 54 clusters         912 in 57 clusters
=================================== ========================== ==========================

The clock rows come from the models and the sessions that write them, as for ``dpd`` below. The larger die puts the mean arrival 15.6 ps later at SS, so the chip's tree should reach ``dpd_t3``'s ``clk`` that much earlier than ``dpd``'s. The setup and hold figures at the pins move with it.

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

``VDD`` and ``VSS`` are M9 stripes as in ``dpd``, 17 each, 1.5 um wide at a pitch of 10.8 um, ``VSS`` from x = 5.41 um and ``VDD`` from x = 8.01 um, from y = 2.151 to 136.089 um. With each net fed at its 17 M9 pin shapes, the block's own static drop is 1.48% on ``VDD`` and 1.59% on ``VSS`` (10.4 and 11.1 mV) against the specification's 3%, an estimate that rests on the SRAMs' power figures. The chip's share of the limit is therefore about 1.5% on ``VDD`` and 1.4% on ``VSS``. The sustained workload draws 94.95 mW, 63.50 mW of it in the eight SRAMs as their Liberty views and the limits' stated power give it.

The spare cells form a grid of 10 x 6 clusters as in ``dpd``, of which 57 stand clear of the macros, and none is in use.

What changes for the chip from release 2.0 to 2.1
--------------------------------------------------

Release 2.1 changes only metal: every cell of release 2.0, fill included, keeps its master, place and orientation, and the masks M1 to M4 and V1 to V3 are the only ones that differ (runs record Release 2.1). The driver software sees two register changes (Luganville-DPD interface specification, Registers): ID reads 0x0001_4450, whose high word 0x0001 is the metal revision and reads 0 in earlier releases, and STICKY bit 7 (``WRO``) records a WRITE to ID, PARAMS or STATE. Software that checks the ID should compare bits 15:0 with 0x4450 and read the revision from bits 31:16.

===================================== ================================================================================
view or property                      change
===================================== ================================================================================
pins, outline, supply pins, grid      none (``make compare-views`` against release 2.0's views and routed DEF: every
                                      pin, the pin order, the SRAMs' places and all 58,531 wires and vias of the grid
                                      equal)
``dpd.lef``                           the same lines; the two supply pins, ``VDD`` and ``VSS``, are written in the other
                                      order
``dpd_ss.lib``, ``dpd_ff.lib``        the same pins and arcs; no value moved by more than 2.62 ps at SS (the setup of
                                      ``scan_en``) or 0.57 ps at FF (the hold of ``smp_i[12]``), and ``main_i[0]``'s
                                      clock to output stays 303.2 ps at SS and 175.0 ps at FF
``dpd_func.sdc``, ``dpd_shift.sdc``   the same budgets; 370 commands name another register as their reference pin
``dpd.v``, SPEF, ``dpd.gds``          the same 59,999 cells; 29 spare cells are in use and 63 nets are routed again,
                                      so the netlist has 25 new nets and the parasitics 0.19 pF more wire
                                      capacitance (48.43 pF)
scan chains                           unchanged: the same 16 chains of 668 or 669 flops in the same order, so release
                                      2.0's scan patterns still serve, save for the bits that the four reused flops
                                      capture
spare cells                           ``spare_cells.tsv`` gives each used spare's nets, and ``spare_left.tsv`` what is
                                      left in each cluster
===================================== ================================================================================

The four spare flops that the change uses stay where they were in their chains, so shifting is unchanged. In capture, their D now comes from the new logic instead of a tie, so the expected capture values of those four bits differ from release 2.0's patterns. Patterns generated again from release 2.1's netlist take that in.

What changes for the chip from release 1.2 to 2.0
--------------------------------------------------

===================================== ================================================================================
view or property                      change
===================================== ================================================================================
pins, outline, supply pins, grid      none (``make compare-views`` against release 1.2's views and routed DEF: every
                                      pin, the pin order, the SRAMs' places and every wire and via of the grid equal)
``dpd.lef``                           none, byte for byte
``dpd_ss.lib``, ``dpd_ff.lib``        the same pins and arcs, new values: ``main_i[0]``'s clock to output 303.2 ps at
                                      SS (323.3 before) and 175.0 ps at FF (187.2), the latest clock pin 223.6 ps at SS
                                      (222.6), the minimum period 793.7 ps at SS (798.6)
``dpd_func.sdc``, ``dpd_shift.sdc``   the same budgets, counted from another register's clock pin
``dpd.v``, SPEF, ``dpd.gds``          a new placement and routing, 59,993 cells (59,093 before), 1,026 of them spare
                                      cells and their ties, and no cell of fractional drive but the hold buffers
scan chains                           16 chains of 668 or 669 flops (the longest 669, as before), the 108 spare flops
                                      among them, in a new order; the chip's scan patterns must be generated again
                                      from the chain report
spare cells                           new: ``spare_cells.tsv`` with the views (Spare cells below)
===================================== ================================================================================

The Liberty figures compare the models of release 1.2's release run with those of release 2.0's record run. Their tables have eight by eight points at slightly different index values, so values were compared only at shared points. Up to 6 fF of load (the specification's 5 fF), no clock to output moved by more than 32 ps at SS and 15 ps at FF (``peak_q[6]``, faster in release 2.0). At the largest loads of the tables the outputs differ by up to 106 ps at SS (``scan_out[14]`` at 184 fF, faster), and the functional outputs by up to 77 ps (``sts_data[9]`` at 92 fF).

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
clock tree, earliest clock pin                            28.1 ps           19.8 ps
clock tree, latest clock pin                              223.6 ps          133.4 ps
mean clock arrival at the flops                           199.9 ps          120.7 ps
clock to output, ``main_i[0]``                            303.2 ps          175.0 ps
setup and hold, ``smp_i[0]``, rising data                 -43.9 and 101.8   -36.0 and 66.2
minimum period                                            793.7 ps          458.4 ps
========================================================= ================= =================

The first two rows come from the models, and the mean from the session that writes each model, on the same parasitics and without derates, as the models' clock tree figures are. Sign-off's clocks check gives 220.9 ps at SS for the mean, because it also applies the 5% late derate to the clock path and drives ``clk`` through the BUFx4 that the block's constraints give every input, which the models leave to the chip.

Setup and hold are in ps, counted from the edge at ``clk``, at the least transition of the models' tables. The setup figure is negative because the block's tree delays the edge at its flops.

The earliest pins are the clock-enable flops beside the four root gates at the centre of the die. The chip's tree should reach ``clk`` about one mean arrival earlier than the flops that exchange data with the block, because the port budgets in the block's constraints count from that mean (Luganville-DPD specification, Budgets).

Each output has two clock-to-output arcs. The one with ``sdf_cond`` holds the early delays, for hold, and the other the late ones, for setup.

The models are written from the ``func`` constraints without their driver lines and with ``scan_en`` left free, so they also hold the arcs of the scan ports. In mode ``func`` the chip holds ``scan_en`` low by case analysis. Their arcs do not depend on the period, so they serve mode ``shift`` too.

The SDC files are the block's constraints for flat timing of the chip, with ``dpd.v`` and a SPEF read with ``read_spef -path``. Times are in ps and loads in fF. They are written out in full from the routed design, so they need no other file. The port delays count from the clock pin of the flop whose arrival lies nearest the mean (``-reference_pin``), which is how the block's own constraints place the budgets at the mean clock arrival.

Spare cells
-----------

The block carries 864 spare cells in 54 clusters on a grid over the core (Luganville-DPD specification, Spare cells): in each, two SDFHx1 scan flops, three INVx1, an INVx2, a BUFx2, a BUFx4, a NAND2x1, a NOR2x1, two AOI22x1, an OAI22x1, an XOR2x1, an AO22x1 and a TIEHIx1, with three TIELOx1 that tie every spare input low. Every unused spare gate's output is open. An unused spare flop has its D tied low, is clocked from the tree under a root gate (or the ungated clock) of the registers around it, and stands in a scan chain, so the chain lengths and the scan patterns already count it. Release 2.1 uses 25 gates and four flops of clusters 21, 26, 27, 28 and 29, in the middle of the die west of the term tables, and leaves 835.

``spare_cells.tsv`` lists each spare with its cell, place in um, cluster, clock net and, for a flop, its chain and position, and for a spare in use the net on each pin and a flop's loads besides its scan link. ``spare_left.tsv`` counts the unused spares of each cluster by kind. A metal-only change after tape-out takes spares from this report: a new register takes a spare flop whose clock net lies under the right gate, and keeps its place in its chain; each gate takes the nearest spare of its cell, whose inputs are cut from the tie net. Only metal changes, so the base layers of the GDS, the pins, the LEF and the chain lengths stay as they are. The steps are in Changes after tape-out.

Estimates
---------

The six SRAMs (four ``fakeram7_64x28``, one ``fakeram_256x64``, one ``fakeram_256x128``) have typical-only Liberty views, which serve both corners with a 10% derate. Every figure on a path through them, the models' minimum period included, is therefore an estimate. So are the power and the drop, which rest on the SRAMs' power figures. The kit has no layout for these memories, so they are empty cells in ``dpd.gds`` and the chip's merge must put real memories in their place.
