Clipping-flag ECO
=================

Release 1.2 adds two sticky bits, ``CLIP_MAIN`` and ``CLIP_PEAK`` (interface specification, Branch outputs and TX-enable). They come after the layout of release 1.1 was closed, so they are made as an ECO on its routed database. The frozen design stays as it is: ``rtl/``, ``model/``, ``tb/``, ``sim/``, ``constraints/``, ``flow/`` and ``design.json`` still build release 1.1 byte for byte. The ECO is a patch, a netlist step, a layout step and a sign-off configuration of its own (``signoff/dpd_eco.toml``), all run by ``make signoff``.

The patch
---------

``eco/clip_flags.patch`` changes the RTL, the reference model and the testbench. make applies it to a copy of the frozen sources in ``build/eco/src`` and writes a ``design.json`` for the copy whose paths start at the project's root, as the sign-off command reads them. The RTL change is small:

============== ==================================================================================
module         change
============== ==================================================================================
dpd_branch     register ``result_clip`` at F14, set by a valid sample (``valid_pipe[3]``) whose
               rounded I or Q sum lies outside -32,768 to 32,767; output ``clip`` straight from it
dpd            ``branch_clip[1:0]`` from both branches to the control unit
dpd_control    STICKY set bits 5 and 6 from ``branch_clip``
dpd_registers  STICKY widened to 7 bits, write 1 to clear on bits 6:0
dpd_reader     the READ engine's copy of STICKY, taken at the header, widened to 7 bits
============== ==================================================================================

So a clip sets its bit at the clock edge that puts the clipped sample into the output registers, and the bit reads 1 from the cycle in which the sample is on the pins. The patched RTL is synthesized with the project's own synthesis script, and that netlist is the reference of sign-off's equivalence check. It has exactly ten registers that release 1.1 lacks, and every register of release 1.1 under the same name:

============================================= ============= ========================================
registers                                     clock         data from
============================================= ============= ========================================
``g_branch[b].u_branch.result_clip`` (2)      forward gate  ``sum_re``, ``sum_im`` and
                                                            ``valid_pipe[3]`` of the branch,
                                                            ``rst_fwd``
``u_control.u_registers.sticky[5:6]`` (2)     ungated       ``result_clip`` of the branch, the
                                                            STICKY write decode, ``rst_ctrl``
``u_control.u_reader.job_sticky[j][5:6]`` (6) READ engine's job j's queue update, ``sticky`` and
                                              gates         the next job's copy
============================================= ============= ========================================

Two registers of release 1.1 change their function: bits 5 and 6 of the READ engine's register return, ``u_control.u_reader.reg_word``, which now carry ``job_sticky[0]`` at address 0x0003 instead of zero.

Netlist step
------------

``eco/clip_netlist.py`` writes a target netlist. It is the routed netlist of release 1.1 with:

- the ten new registers as SDFHx1 scan flops, each under the name that synthesis gives it, so that equivalence pairs them by name;
- the fan-in cone of each new register copied from the patched netlist, gate by gate, with its inputs joined to the routed netlist's registers of the same names;
- for ``reg_word[5]`` and ``[6]``, an OR of the old data input with the new term (address 0x0003, not in reset, and the job's copied bit). The new function only adds to the old one, so every gate of the old data path stays in service and no cell of the start goes.

The router's netlist step then takes the layout to the target netlist. It proves which nets of the copied cones equal nets that the layout already has, and adds only the gates that differ. On the layout of release 1.1 it proves about 200 nets equal and adds about 50 gates and the 10 flops. The plan's estimate is 60 cells added, about 130 nets routed again, no cell moved or removed, and no start cell resized.

The clip flag is registered together with its valid bit, so a single new flop drives each wire that crosses the die. If the valid bit were ANDed in after the register, as in a first draft, the gate that merges the flag into the STICKY update would take signals from both ends of the die, the placer would put it in the middle, and the start's control nets would grow long branches to it that their drivers, which the ECO may not resize, cannot drive (seven pins at 384 ps against the 320 ps slew limit in a trial).

Placement, clock and scan
-------------------------

A new flop is clocked from the leaf of its own clock gate (as the patched RTL gives it) that drives a neighbouring flop under that gate, and it is stitched into that neighbour's chain right behind it. The generator picks, near the registers that feed the new flop, a chain link whose two flops share that leaf and are joined directly, with no hold buffer between them, and never a link behind a synchronizer's first stage. The new flop is placed beside the first flop of that link, takes its clock leaf and its scan enable net, and drives the second flop's scan input. Scan inputs then see almost no skew.

================================ ================================= =========== =======
flop                             leaf                              chain       length
================================ ================================= =========== =======
``result_clip`` (main)           forward gate, leaf 49             15          663
``result_clip`` (peak)           forward gate, leaf 43             15          663
``sticky[5]``, ``[6]``           ungated, leaf 27                  6           669
``job_sticky`` (6)               READ engine's gates, no tree      6           669
================================ ================================= =========== =======

The other fourteen chains keep 661 flops. The READ engine and the STICKY register lie in the region of chain 6, so it takes eight of the ten flops, and the longest chain grows from 661 to 669 flops: a full shift takes 8 more cycles of the 5 ns shift clock (40 ns, 1.2%). The flow stitches chains to within 2 flops of one another, but the ECO keeps release 1.1's chains and only inserts, so the floorplan check holds the ECO's chains to release 1.1's chain report instead: every chain must be the start's chain of the same number with only new flops added, and every new flop must be on a chain. That check is seen to fail against a start report with two flops of chain 6 swapped.

Each new gate is placed beside the register that it feeds, new or old, so that the only long new wires are driven by new flops. Every new cell is then legalized into free sites with the start's cells held in place, and the nets of new cells are repaired for slew and capacitance, where only those nets may take buffers and no start cell is resized. Fillers are taken out for this and laid again afterwards. Only the nets of new cells are routed again: they lose their wires, global routing runs incrementally, and the detailed router connects them. make stops the ECO if its final report has more slew, capacitance or fanout violations than release 1.1's, which has none.

Timing of the new paths
-----------------------

=========================================== ============ =======================================================
path                                        length       budget
=========================================== ============ =======================================================
``sum_re``/``sum_im`` to ``result_clip``    in the east  the saturation logic of release 1.1 (about 480 ps at
                                                         SS) plus about five gates, inside the 813.8 ps period
``result_clip`` to ``sticky[5]``/``[6]``    105 and      clock to output, a buffered wire and the STICKY update
                                            130 um       gate, about 250 ps at SS, so several hundred ps to spare
STICKY and READ engine to ``job_sticky``,    local        as bits 0 to 4 of the same registers
``reg_word``
new scan links                              on one leaf  hold of flop to flop on one leaf, about 15 ps at FF
                                                         before repair, against the 8 ps uncertainty
=========================================== ============ =======================================================

The path across the die runs from a flop on the forward gate's tree to a flop on the ungated tree. Both trees are balanced to the same insertion (230 ps mean at SS), so their difference stays well under the setup budget, and at the fast corner the 105 um of wire alone is longer than the hold requirement.

After routing, the flow's own ECO stage (flow/eco.tcl, unchanged) extracts the layout and repairs setup and hold to the flow's margins, 0 ps and 5 ps beyond the uncertainties, with the start's cells held in place and at their sizes, so it can only add buffers or size new cells.

Checks
------

The ECO is started only from release 1.1's routed layout: make compares ``6_final.def`` with the checksum in the run record of release 1.1 before it starts. Sign-off then judges the ECO'd block with ``signoff/dpd_eco.toml``: the same locked limits, the patched copy for the design, bench, coverage and mutants, the patched RTL's netlist as the reference of equivalence, and a ``[frozen]`` table that starts from release 1.1's routed DEF and keeps the ports, the placement, the pin shapes, the pin order and the outline, with goals of no cell moved or removed, at most 120 cells added and at most 260 nets routed again. The own checks run on the ECO'd layout and netlist, the scan shift with the ECO's chain lengths among them.
