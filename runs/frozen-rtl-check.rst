Checks on the frozen RTL
========================

The first whole sign-off run failed its register-by-register comparison with the RTL on 54 registers, all in the envelope's partial squares, while the flow's own equivalence proof passed. The kept bits of those squares (14:2 and 15:2) sat in unpacked arrays with an offset range. The RTL reader numbers such bits from zero, and synthesis keeps the declared index, so ``high_square[0][12]`` of one side met ``high_square[0][14]`` of the other and the pairs disagreed. Commit e8b561b numbers the registers from zero, with the same arithmetic, and freezes the RTL.

We rebuilt the layout at e8b561b in a build folder of its own (``make gds BUILD=build/frz``) and ran the checks that the change or the earlier fixes touch, with ``-D flow=build/frz/flow``::

   signoff run signoff/dpd.toml --only rtl,structure,equiv,electrical,clocks,slack

======================= ============================ ==============================
check                   first whole run (fc2cdcc)    frozen RTL (e8b561b)
======================= ============================ ==============================
rtl, registers          54 of 10,563 differ          pass
equiv, structure        pass                         pass
electrical              13 scan outputs unbuffered   pass
clocks, slew at TT      62.7 ps                      pass
setup WNS, SS           +25.7 ps                     +22.0 ps
hold WNS, FF            +8.6 ps                      +7.9 ps
======================= ============================ ==============================

A second run on the same layout, ``--only slack,clocks,goals,placement --record``, wrote ``runs/signoff.csv``. Its figures: 60,673 placed cells, 56.8% utilization with taps and macros, mean clock arrival 247 ps at SS (182 ps at TT, 146 ps at FF), port registers within 11.7 ps of the mean, and 55.1 ps of clock slew at TT. Its goals check failed only because that run had no bench to measure the bench figures.

The three checks failed only on their own rows in ``signoff/pending``, which sign-off asks to remove once nothing fails under them, and they are gone. The rtl check still rests on random runs for 1,555 of its 32,153 compare points (the split's rebuilt partial products), as sign-off's note says. The drop, the grid's DRC markers and the record were not run again here.
