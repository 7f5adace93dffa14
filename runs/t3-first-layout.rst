First layout of the derivative
==============================

The first layout of ``dpd_t3`` was built in the working build with the flow scripts of commit bf5c7e9, on the derivative's copy before its patch had any content. Its purpose was to see whether dpd's floorplan, grid, spare grid and repair settings, taken unchanged but for the sixth table's place in the column, serve three terms. The layout was not kept: design review R31 then changed the regressor, so the record run lays the derivative out again from its final RTL.

Synthesis gave 66,057 cells and 12,175 registers, 10,204 cells more than dpd's 55,853, and an estimated 11 ps to spare at SS. The outline script derived the core from this synthesis (187.488 x 133.920 um at 52.42%), and the flow settings fixed it before this first placement (Luganville-DPD specification, Derivative at three terms).

=============================== =================== ===================================================
stage                           figure              note
=============================== =================== ===================================================
synthesis                       66,057 cells        estimate +11 ps, worst path inside a term multiplier
placement, SS, ideal clocks     WNS +14.8 ps        worst in the peak branch's t1 multiplier
global route                    no overflow         busiest layer M4 at 27%
detailed route                  0 violations
flow's final report             WNS +13.9 ps        71,290 cells, 55% of the core with macros
sign-off, slack and electrical  setup +20.9 ps,     both passed, 13 of 13 electrical items
                                hold +7.8 ps (FF)
=============================== =================== ===================================================

The project's own checks passed on it: 16 chains of 768 or 769 flops shifted through, no output unknown after reset, SLVT 9.3% of the cells, idle standard-cell power 1.555 of 31.108 mW (5.0%), mean clock insertion 212.6 ps with the port registers within 16.5 ps of the mean, 918 hold buffers (limit 1,100), no barred cell, and 912 spares in 57 clusters with every register within 17.0 um of one. The hand-off views were written and read back with eight SRAMs. Nothing in the floorplan or the settings was changed after this run.

The sign-off figures above are from ``signoff run --only slack,electrical`` on that layout. The whole sign-off ran only in the record run.
