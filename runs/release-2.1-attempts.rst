Release 2.1 attempts
====================

Release 2.1 puts the WRO sticky bit and the metal revision into release 2.0's routed layout in metal alone (Luganville-DPD specification, Metal-only change of release 2.1). This record covers the routing trials, the plan's review and the first layouts of the change in a working build. None of them was committed as a release. The trials ran on release 2.0's release-run database in a scratch folder, the builds in a working build at six threads whose release 2.0 layout came out with the DEF checksum of ``runs/release-2.0.sha256``.

Routing trials
--------------

The netlist step first reused the nearest net of release 2.0 for every signal, so four of the nets that gain a pin had wiring on M5 or M6: the STICKY write strobe, a copy of the reset and the enables of the two queued copies' clock gates. The routing session held every other net as fixed special wiring in all trials, and the router left 0 violations in each, in 9 to 17 seconds. The trials differed in what they did with those four nets:

======= =============================================== ===================================================
trial   routing of the changed nets                     result
======= =============================================== ===================================================
1       all 58 routed again whole on M2 to M4           the four nets lost their upper wiring: the GDS
                                                        comparison failed with 11 shapes gone from V4, 24
                                                        from M5, 3 from V5 and 4 from M6
2       nets that only gain pins keep their wiring,     the router routed the four nets anew, since they
        top routing layer M4                            had wire above the top layer
3       the same, every changed net given M2 to M4      the same four nets routed anew
4       only the nets routed whole given M2 to M4       the four kept their wiring, but the branches of 22
                                                        nets went up to M5, M6 and M7
======= =============================================== ===================================================

The fix went into the netlist step, not the router: no net whose wiring reaches above M4 is reused. The reset is taken from a copy on M1 and M2, the two enables are rebuilt from the inputs of their OR2 (a NOR2 and an inverter each, two gates more), and the write decode is built from its own terms instead of taking the strobe (one gate more), 25 gates in all. Every changed net then routes on M2 to M4 with its own wiring kept. Design review R26 reported the same fault from the plan and release 2.0's DEF alone, and the mask comparison failed on trial 1's GDS, which is the check's bad input from a real run besides its planted one.

First layouts in the build
--------------------------

The first layout of the change after the review's fixes passed the mask comparison and the equivalence proof, but the flow's timing of the whole block at SS fell from +20.1 ps to +16.0 ps. The worst path now ran from the sample port register ``u_input.word_q[7]`` through its own QN net, which the WRO clear had taken as data bit 7, into the envelope's squaring:

.. code-block:: text

   Startpoint: u_input.word_q[7]$_SDFF_PP0_
   Endpoint: u_envelope.cross_product[1][15]$_SDFF_PP0_
                                        _001271_ (net)
                              16.0   slack (MET)

The netlist step now prefers, among the nets that carry a signal, a copy behind a repeater, since a register's own output or a gate's may start a critical path. It took ``net712``, the end of the port register's repeater chain that feeds only a control gate, and the whole block's worst setup came back to +20.1 ps, release 2.0's figure on the same extraction. Hold at FF stayed at +9.1 ps.

The reset check failed on the first layout because its testbench expected ID's high word to read 0. It now takes the revision as an argument, 0 for release 2.0 and 0x0001 for the change:

.. code-block:: text

   xprop FAIL READ of ID after release answered with '{'h2002, 'h1, 'h4450}

The first version of the mask comparison took every shape of both GDS files flat and ran 15.5 minutes. It now compares the top cell's own shapes and its instances of cells and vias, and takes 42 seconds for the same answer.

Last working build
------------------

On the last working build before the record run, with the routing script using only the flow's own layer settings:

============================================= ==========================================
figure                                        result
============================================= ==========================================
nets routed again (sign-off's frozen check)   63 (41 whole, 22 with a branch), bound 80
cells added, removed, moved, resized          0, 0, 0, 0
frozen layers V4 to M9, base layers, pins     15 of 15 items unchanged
routing check of the whole layout             0 violations
equivalence with the changed RTL's netlist    EQUIVALENT, register by register
the same with two copies swapped in the map   NOT-EQUIVALENT, as expected
worst setup and hold, whole block, flow STA   +20.1 ps at SS, +9.1 ps at FF (release 2.0
                                              the same)
new D paths, SS setup and FF hold             at least +26.4 ps (``reg_word[16]``) and
                                              +30.2 ps (``spare_28_flop_0``)
slew on the changed nets                      267 ps at SS, at ``spare_26_nor2_0/A``,
                                              no limit broken
wire capacitance of the block                 48.2460 pF before, 48.4324 pF after
============================================= ==========================================

The slowest new net is the head copy's STICKY input to the last copy's NOR2, which took a spare 50 um west of the sticky bits because the nearer NOR2 cells were in use. It meets its limits, so it was left as it is. The ``reg_word[16]`` path reuses the existing test of address 0x0000, an OR2 in the read multiplexer, and keeps 26.4 ps at SS.
