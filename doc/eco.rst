Clipping-flag ECO
=================

Release 1.2 adds two sticky bits, ``CLIP_MAIN`` and ``CLIP_PEAK`` (interface specification, Branch outputs and TX-enable). They come after the layout of release 1.1 was closed, so they are made as an ECO on its routed database. The frozen design stays as it is: ``rtl/``, ``model/``, ``tb/``, ``sim/``, ``constraints/``, ``flow/`` and ``design.json`` still build release 1.1 byte for byte. The ECO is a patch, a netlist step, a layout step and a sign-off configuration of its own (``signoff/dpd_eco.toml``), all run by ``make signoff``.

The patch
---------

``eco/clip_flags.patch`` changes the RTL, the reference model and the testbench. make applies it to a copy of the frozen sources in ``build/eco/src`` and writes a ``design.json`` for the copy whose paths start at the project's root, as the sign-off command reads them. The RTL change is small:

============== ==================================================================================
module         change
============== ==================================================================================
dpd_branch     register ``result_clip`` at F14, set when the rounded I or Q sum lies outside
               -32,768 to 32,767; output ``clip`` = ``valid_pipe[4]`` and ``result_clip``, in the
               cycle before the sample reaches the output registers
dpd            ``branch_clip[1:0]`` from both branches to the control unit
dpd_control    STICKY set bits 5 and 6 from ``branch_clip``
dpd_registers  STICKY widened to 7 bits, write 1 to clear on bits 6:0
dpd_reader     the READ engine's copy of STICKY, taken at the header, widened to 7 bits
============== ==================================================================================

So a clip sets its bit at the clock edge that puts the clipped sample into the output registers, and the bit reads 1 from the cycle in which the sample is on the pins. The patched RTL is synthesized with the project's own synthesis script, and that netlist is the reference of sign-off's equivalence check. It has exactly ten registers that release 1.1 lacks, and every register of release 1.1 under the same name:

=============================================== ============= ==================================
registers                                       clock         data from
=============================================== ============= ==================================
``g_branch[b].u_branch.result_clip`` (2)        forward gate  ``sum_re``, ``sum_im`` of the
                                                              branch, ``rst_fwd``
``u_control.u_registers.sticky[5]``, ``[6]``    ungated       ``result_clip`` and ``valid_pipe[4]``
                                                              of the branch, the STICKY write
                                                              decode, ``rst_ctrl``
``u_control.u_reader.job_sticky[j][5]``, ``[6]`` READ engine's job j's queue update, ``sticky``
(6)                                             gates         and the next job's copy
=============================================== ============= ==================================

Two registers of release 1.1 change their function: bits 5 and 6 of the READ engine's register return, ``u_control.u_reader.reg_word``, which now carry ``job_sticky[0]`` at address 0x0003 instead of zero.

Netlist step
------------

``eco/clip_netlist.py`` writes a target netlist. It is the routed netlist of release 1.1 with:

- the ten new registers as SDFHx1 scan flops, each under the name that synthesis gives it, so that equivalence pairs them by name;
- the fan-in cone of each new register copied from the patched netlist, gate by gate, with its inputs joined to the routed netlist's registers of the same names;
- for ``reg_word[5]`` and ``[6]``, an OR of the old data input with the new term (address 0x0003, not in reset, and the job's copied bit). The new function only adds to the old one, so every gate of the old data path stays in service and no cell of the start goes.

The router's netlist step then takes the layout to the target netlist. It proves which nets of the copied cones equal nets that the layout already has, and adds only the gates that differ. On the layout of release 1.1 it proves about 200 nets equal and adds 48 gates and the 10 flops. The plan's estimate is 60 cells added, about 130 nets routed again, no cell moved or removed, and no start cell resized.

Placement, clock and scan
-------------------------

A new flop is clocked from the leaf of its own clock gate (as the patched RTL gives it) that drives a neighbouring flop under that gate, and it is stitched into that neighbour's chain right behind it. The generator picks, near the registers that feed the new flop, a chain link whose two flops share that leaf and are joined directly, with no hold buffer between them, and never a link behind a synchronizer's first stage. The new flop is placed beside the first flop of that link, takes its clock leaf and its scan enable net, and drives the second flop's scan input. Scan inputs then see almost no skew.

================================ ================================= =========== =======
flop                             leaf                              chain       length
================================ ================================= =========== =======
``result_clip`` (main)           forward gate, leaf 49             15          662
``result_clip`` (peak)           forward gate, leaf 39             14          662
``sticky[5]``                    ungated, leaf 27                  6           668
``sticky[6]``                    ungated, leaf 32                  8           662
``job_sticky`` (6)               READ engine's gates, no tree      6           668
================================ ================================= =========== =======

The other twelve chains keep 661 flops, since the READ engine's registers all lie in chain 6. The longest chain grows from 661 to 668 flops, so a full shift takes 7 more cycles of the 5 ns shift clock (35 ns).

The gates of the cones are placed by the router near their pins, and every new cell is then legalized into free sites with the start's cells held in place. Fillers are taken out for this and laid again afterwards. Only the nets of new cells are routed again: they lose their wires, global routing runs incrementally, and the detailed router connects them.

Timing of the new paths
-----------------------

=========================================== ============ =======================================================
path                                        length       budget
=========================================== ============ =======================================================
``sum_re``/``sum_im`` to ``result_clip``    in the east  the saturation logic of release 1.1 (about 480 ps at
                                                         SS) plus about four gates, inside the 813.8 ps period
``result_clip``, ``valid_pipe[4]`` to       about 80 um  clock to output, two gates and a buffered wire, about
``sticky[5]``/``[6]``                       east to west 250 ps at SS, so several hundred ps to spare
STICKY and the READ engine to ``job_sticky``  local        as bits 0 to 4 of the same registers
and ``reg_word``
new scan links                              on one leaf  hold of flop to flop on one leaf, about 15 ps at FF
                                                         before repair, against the 8 ps uncertainty
=========================================== ============ =======================================================

The path across the die runs from a flop on the forward gate's tree to a flop on the ungated tree. Both trees are balanced to the same insertion (230 ps mean at SS), so their difference stays well under the setup budget, and at the fast corner the 80 um of wire alone is longer than the hold requirement.

After routing, the flow's own ECO stage (flow/eco.tcl, unchanged) extracts the layout and repairs setup and hold to the flow's margins, 0 ps and 5 ps beyond the uncertainties, with the start's cells held in place and at their sizes, so it can only add buffers or size new cells.

Checks
------

The ECO is started only from release 1.1's routed layout: make compares ``6_final.def`` with the checksum in the run record of release 1.1 before it starts. Sign-off then judges the ECO'd block with ``signoff/dpd_eco.toml``: the same locked limits, the patched copy for the design, bench, coverage and mutants, the patched RTL's netlist as the reference of equivalence, and a ``[frozen]`` table that starts from release 1.1's routed DEF and keeps the ports, the placement, the pin shapes, the pin order and the outline, with goals of no cell moved or removed, at most 120 cells added and at most 260 nets routed again. The own checks run on the ECO'd layout and netlist, the scan shift with the ECO's chain lengths among them.
