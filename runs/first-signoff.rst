First whole sign-off
====================

We ran the whole sign-off (``signoff run signoff/dpd.toml``, both modes, every corner) on the first routed layout, built by ``make gds`` at commit fc2cdcc with the clock tree of the first route record. It took 59 minutes on six cores and ended::

   SIGNOFF FAIL dpd (not signed off): 23 passed; failed: rtl, ir, drc, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Timing, the tree and the layout checks passed. Setup and hold are met in both modes at every corner, on extracted parasitics. The port registers lie within 10 ps of the mean clock arrival, and the mean arrival at SS is under the specification's 250 ps.

================================ ==================== ========================
figure                           mode func            mode shift
================================ ==================== ========================
setup WNS, SS / TT / FF (ps)     +25.7 / +238 / +287  +3,672 / +3,761 / +3,811
hold WNS, SS / TT / FF (ps)      +24.8 / +15.0 / +8.6 +24.8 / +15.0 / +8.6
mean clock arrival, SS / TT / FF 223 / 164 / 131 ps   the same
port register skew, SS           9.7 ps (limit 40.7)  9.7 ps (limit 250)
clock slew at the registers, TT  62.7 ps (limit 60)   the same
================================ ==================== ========================

The layout has 60,384 placed cells with 9,461 um2 of cell area, 56.5% utilization with taps and macros, 281 mm of signal wire and no router violation. Power on the sustained workload is 75.1 mW, of which 48.6 mW is the SRAMs' own Liberty power.

What failed
-----------

**electrical**, ``port_buffers``: 13 scan outputs met logic with no buffer between. Port buffering had skipped the scan outputs while they were tied low, and scan stitching then hung 13 of the 16 ports on the last flop's output, which also feeds logic. Scan stitching now puts a buffer beside the last flop of each such chain.

**clocks**, ``slew/func/TT`` and ``slew/shift/TT``: 62.7 ps against 60 at ``u_capture.y_run``, on the BUFx4 leaf that also took the capture SRAM's clock pin. The flow now upsizes such leaves to BUFx12f (see the first route record).

**ir**, ``drop/VDD`` 3.84% (26.9 mV) and ``drop/VSS`` 3.44% (24.1 mV) against 3%, fed over the 16 M9 pin shapes of each net. The worst points are the term table SRAMs in the middle of the die, which take their supply through M4 pins and the SRAM grid's M5 stripes. Their Liberty power is 48.6 mW for the six SRAMs, where the specification's drop budget takes 28 mW (4 mW for each table and 6 mW for each larger SRAM), so this figure is an estimate on the high side. A denser SRAM grid over the tables is the next change to try.

**drc**, on 47 of the die's 234 windows: 172 markers of ``M7.W.2`` (M7 wider than 0.64 um) and 1,389 of ``V6.S.1-2-3`` (V6 cuts closer than 45 nm). Both sit in the via stacks that join the M6 stripes to the M9 stripes. The stacks' M7 pads are as wide as the 1.5 um M9 stripes, and their V6 cuts stand 34 nm apart. The grid needs narrower landing pads on M7 and a wider V6 cut pitch, and the drop has to be checked again after that change.

**rtl**, ``registers``: 54 of 10,563 registers' next states differ from the RTL, all in the envelope's partial squares (``u_envelope.high_square`` and ``low_square``). Eight RTL registers have no partner and eight netlist registers have no partner in the RTL, so synthesis has moved bits between these registers. The equivalence proof of ``make equiv`` proves the placed netlist equal to the RTL. This is the synthesis's to settle, either by keeping these registers as written or by listing the module under ``[[retimed]]``.

**record**: ``runs/signoff.csv`` has no row yet, because this run was not made with ``--record``.

After the fixes
---------------

The scan output buffers and the SRAM leaf were rebuilt through ``make gds`` at commit fc97d64 and checked with ``signoff run --only electrical,clocks`` (its own output folder). Both checks then failed only on their stale rows in ``signoff/pending``, which are now gone. The slack figures below come from the clock check's own timing runs.

================================ =================== ======================================
figure                           first run           after the fixes
================================ =================== ======================================
scan outputs without a buffer    13                  0
clock slew at registers, TT      62.7 ps             55.7 ps
worst slew pin                   ``u_capture.y_run`` ``g_branch[0].g_term[0].u_term.write``
mean clock arrival, SS           223.3 ps            220.4 ps
port register skew, SS / TT / FF 9.7 / 7.9 / 6.3 ps  9.0 / 7.6 / 8.1 ps
================================ =================== ======================================

The grid, the drop, the register pairing and the record stay open in ``signoff/pending``. The other checks were not run again on the rebuilt layout. Its flow figures (setup +16.6 ps, hold +9.0 ps at the fast corner, no router violation) are in the first route record.
