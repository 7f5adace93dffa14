Changes after tape-out
======================

A change that comes after the layout is closed is made on the routed database, so that every cell that does not take part in it keeps its place. From release 2.0 the block carries spare cells for this (Luganville-DPD specification, Spare cells), so that most small fixes change only metal. Release 2.1 was the first such change: the WRO sticky bit and the revision in ID, on 25 spare gates and four spare flops (Luganville-DPD specification, Release 2.1's change). Release 1.2 made the last change of the other kind: it added new cells to the routed layout of release 1.1. Release 3.1 changed the RTL of the control unit and status FIFO beyond what the spares can take, so both macros were laid out afresh, and no change on a routed layout is in the build now.

Metal-only change with spare cells
----------------------------------

The spare-cell report that comes with the hand-off views (``spare_cells.tsv``) lists every spare with its cell, place, clock net, scan chain and position. A change goes as follows.

1. The RTL change, its reference model change and its tests are written first, as for any change of the design. The changed RTL is synthesized with the project's script, and its netlist is the reference of the equivalence check.
2. The new logic is taken from that netlist as the fan-in cones of the registers that differ, with the registers of the routed netlist that feed them joined by name. The cones are mapped again onto the spares' cells alone (INVx1, INVx2, BUFx2, BUFx4, NAND2x1, NOR2x1, AOI22x1, OAI22x1, XOR2x1, AO22x1 and SDFHx1), for example by synthesizing them with every other cell barred.
3. Each new register takes a spare flop from a cluster near the logic that it feeds, whose clock net in the report lies under the right root gate. Where the change needs an enable, the flop's D gets a spare AO22x1 as a hold multiplexer, because a spare flop runs on its root gate's clock and not on a fine gate. The flop stays where it is in its chain, so the chains keep their lengths and order, and only its D and the gates in front of it change.
4. Each gate takes the nearest spare of its cell. Its inputs are cut from the cluster's tie net and joined to the cone's nets, and its output joins the load's net. Cells are neither added, moved nor resized.
5. Only the nets whose pins changed are routed again: their wires are removed, global routing runs incrementally and the detailed router connects them, with every other net's wiring kept. Timing, slew and capacitance of the new paths are then reported at both corners, and the spare check and the equivalence check must pass.
6. Sign-off runs with a configuration of its own, whose ``[frozen]`` table starts from the release's routed DEF and keeps the ports, the pins, the pin order, the outline and the base layers (the same cells in the same places), so that only metal differs.

Release 2.1 scripts these steps for its change. They run in a checkout of commit 9d80069, whose sources are release 2.0's and whose Makefile includes ``tools/eco.mk``. There ``make eco-route`` checks release 2.0's routed DEF against ``runs/release-2.0.sha256`` and runs them in order:

================================ ==================================================================
script                           what it does
================================ ==================================================================
``eco/wro.patch``                the change of the RTL, the model, the testbench and the unit
                                 testbenches, which make applies to a copy (``make eco-source``)
``eco/wro_netlist.py``           finds the nets of release 2.0 that the new logic reuses (the bit-6
                                 twins of the new registers, and decodes found by simulating the
                                 routed netlist), leaves out any net with wiring above M4, takes
                                 the nearest free spares, simulates the result against the
                                 changed RTL's netlist and writes the list of connections and the
                                 map of spare flops to registers
``eco/wro_route.tcl``            makes the connections, holds every other net as fixed special
                                 wiring, and routes the changed nets on M2 to M4 (a net that loses
                                 a pin whole, a net that only gains pins by a branch)
``eco/wro_splice.py``            puts the changed nets' wiring into release 2.0's DEF, every other
                                 line unchanged, and checks that each held net kept its pins
``eco/wro_readback.tcl``         reads the DEF back, holds the spares again and checks the whole
                                 layout's routing
================================ ==================================================================

``make eco-gds`` then runs the flow's final report and GDS. ``make eco-equiv`` proves the routed netlist equal to the changed RTL's netlist register by register, ``make eco-layers`` compares the two GDS files layer by layer, and ``make eco-paths`` times the paths into the changed registers at both corners. A later change takes the same steps with its own patch, netlist step and map; the routing, splice and read-back scripts serve as they are.

Example: a fix that needs a new register in the control unit, on the ungated clock in the north-west, takes a spare flop of one of the clusters there, whose clock net in the report is the ungated tree's. A gate beside the branch outputs on the east edge takes a cell of the nearest cluster in the two east columns, which lie about 9 um inside the east edge of the core.

What release 1.2 left to reuse
------------------------------

The clipping-flag ECO of release 1.2 added cells rather than taking spares, because release 1.1 had none. Its scripts stay for a change that needs more cells than the clusters hold:

================================ ==================================================================
script                           what it does
================================ ==================================================================
``eco/clip_netlist.py``          target netlist: the routed netlist with the new registers' cones
                                 copied from the changed RTL's netlist by register name, new scan
                                 links behind a neighbour on the same clock leaf, and a chain
                                 report of the result
``tools/eco_netlist.tcl``        the router's own netlist step, which takes the routed database to
                                 the target netlist and proves which copied nets it already has
``eco/clip_layout.tcl``          new flops beside their chain neighbour, new gates beside the
                                 register that they feed, legalization with every start cell held,
                                 slew repair on new nets only, incremental routing of touched nets,
                                 the flow's ECO stage, and a report of the new paths and of any
                                 start cell moved
``scripts/check_floorplan.tcl``  with ``SCAN_CHAINS_BASE``, every chain must equal the start's with
                                 only new flops inserted (``tests/cases/chain_swap.tcl`` writes a
                                 start report with two flops swapped, which the check must refuse)
================================ ==================================================================

Release 1.2's run record (Release 1.2) and its ECO record (Clipping-flag ECO, plan review and attempts) give the figures. Two behaviours of the router's netlist step were met there and are worked round in these scripts: it moves new flops' clock pins to other leaves, and it turns an OR of an old input with a copied cone into the cone alone.

Rebuilding earlier releases
---------------------------

Each release is rebuilt exactly from its own commit, in a clone whose ``build/`` is an empty folder:

============ ======== ===================================================================
release      commit   what ``make release`` builds there
============ ======== ===================================================================
1.0          b769ca2  the first signed-off layout
1.1          f51cf04  the layout with the scan chains along the clock tree
1.2          cdb5679  release 1.1 rebuilt from synthesis, then the clipping-flag ECO on it
2.0          f41cb86  release 1.2's function laid out afresh with spare cells and the list
                      of barred cells
2.1          4571d44  release 2.0 rebuilt from synthesis, then the metal-only WRO change
                      on its spares
3.0          52e45b2  release 2.1 rebuilt and both its routed DEFs held to their checksums,
                      then the derivative ``dpd_t3`` laid out and signed off
============ ======== ===================================================================

Release 3.1 has no release run. Its record run (``make signoff SIGNOFF_FLAGS=--record``, run record Release 3.1) built both macros from synthesis at commit 63ec131, in a clean clone with an empty ``build/``, and ``runs/release-3.1.sha256`` holds the checksums of both routed DEFs, which ``sha256sum -c runs/release-3.1.sha256`` checks from the project's root.

For example, ``git clone`` the repository, ``git checkout cdb5679``, link ``build`` to an empty folder and run ``make release``. It takes about 90 minutes at six threads. ``runs/release-1.1.sha256`` holds the checksum of release 1.1's routed DEF, which the release 1.2 build compares before it applies the ECO. ``runs/release-2.0.sha256`` does the same for release 2.0's, which ``make release`` of release 2.1 rebuilds from synthesis before it applies the change. ``runs/release-2.1.sha256`` holds release 2.1's, and ``make release`` of release 3.0 checks both after it rebuilds them. ``runs/release-3.0.sha256`` holds the routed DEF of release 3.0's ``dpd_t3``, for a later change on its layout.
