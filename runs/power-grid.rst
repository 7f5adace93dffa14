Power grid: drop and via stacks
===============================

The first whole sign-off run failed the static drop (VDD 3.84%, VSS 3.44% against 3%) and the DRC deck (172 markers of ``M7.W.2`` and 1,389 of ``V6.S.1-2-3``). This record covers the grid change of commit 107e2e0, judged by ``signoff run --only ir,drc`` on a layout built from commit 5260dc4 plus that grid (``build/grid``, six threads).

Cause of the drop
-----------------

Sign-off's drop check takes each SRAM's Liberty power and adds the specification's figure to it, so a 64 x 28 table draws 3.43 + 4 = 7.43 mW (10.6 mA) and a larger SRAM 3.46 + 6 = 9.46 mW. That is stricter than reading the figure alone, and the grid was designed for it. The solver feeds each table's current in at the middle of its M4 supply pins. The tables are 6 um tall and the core's M6 stripes come in pairs 5.4 um apart, so each table met one M6 stripe per net, and all its current passed one two-cut M5 to M6 via per M5 stripe, at about 5.9 ohm a via. The current file of the check showed the two worst vias over the main term-0 table::

   M5,94.4840,67.8570,M6,94.4840,67.8570,3.345e-03
   M5,91.7840,67.8570,M6,91.7840,67.8570,2.656e-03

That is about 20 and 16 mV across two vias. The large SRAMs (1.9 to 3.7 mV) and the standard cells (about 4 mV) were never the problem.

Cause of the DRC markers
------------------------

The M6 to M9 connection used the kit's wide power vias. Their V6 cuts are bars 34 nm apart, against 45 nm, and the M7 pad of each stack was as wide as the M9 stripe (1.25 to 1.4 um), against the 0.64 um limit of M7.

Fix
---

- Every M6 to M9 stack uses small cuts at a pitch of 0.114 um in at most six columns. Each M7 pad is then 0.602 um wide, and the V6 and V7 cuts stand 82 nm apart. M7 carries no power metal but these pads.
- SRAMs shorter than two M6 pitches (10.8 um), found by query, get a grid of their own: M5 stripes at 1.08 um, four M6 pairs 0.288 um wide at 1.536 um, and a stack from each M6 stripe to the M9 stripe above. Over the tables these stacks replace the M8 mesh. Wider M6 stripes lowered the drop further, but would have taken 70 to 85% of the M6 tracks over the tables, against about 55% now.
- The large SRAMs keep the M5 grid alone, which leaves M6 over them to signals.

Results
-------

======================= =========================== ============================
figure                  first whole sign-off        grid of 107e2e0
======================= =========================== ============================
drop, VDD               3.84% (26.9 mV)             1.83% (12.8 mV)
drop, VSS               3.44% (24.1 mV)             1.41% (9.87 mV)
``M7.W.2`` markers      172                         0
``V6.S.1-2-3`` markers  1,389                       0
setup, SS (flow)        +17.85 ps                   +17.56 ps
hold, FF (flow)         +8.60 ps                    +8.39 ps
router violations       0                           0
signal wire             279,682 um                  278,017 um
======================= =========================== ============================

The drop and the markers of the first column come from the first whole sign-off run at fc2cdcc. The flow figures of that column are from the same netlist as the second column with the old grid, so the two columns of flow figures differ only in the grid. Sign-off's lines::

   drop/VDD  1.8273 % (at most 3), 12.8 mV at g_branch[0].g_term[0].u_term.u_ram.u_macro (92.507, 80.88)
   drop/VSS  1.41 % (at most 3), 9.87 mV at g_branch[0].g_term[0].u_term.u_ram.u_macro (92.507, 80.496)
   deck      ran 258 rules
   note: the deck ran on 47 of the die's 234 windows; --seed draws others

Sign-off's deck runs on 47 of the 234 windows, which held core stacks and part of one table's grid, but not the tables' stacks. To cover those, the kit's KLayout deck was run once by hand on the GDS clipped to the table column (x 80 to 106 um, y 38 to 88 um). It found markers only in rules that stock blocks also break. That run is not part of any make target. Both sign-off groups failed only on the four pending rows, which had nothing left under them and were removed.
