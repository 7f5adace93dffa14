First synthesis and the choice of TERMS
=======================================

The full RTL was synthesized at the slow corner (SS, 0.63 V, 100 C) with the project's synthesis script, once for each supported value of ``TERMS``, at commit d481176. The value was changed only in a copy of ``dpd_pkg`` under build/. Cells count every mapped standard cell before scan insertion, the clock tree and repair. Area includes the SRAM macros.

======== ======== ========== ============ ======= =========================
TERMS    cells    registers  area (um2)   SRAMs   worst slack, synthesis
======== ======== ========== ============ ======= =========================
1        47,221   9,683      9,224        4       -68 ps
2        57,173   11,344     10,783       6       -49 ps
3        66,759   12,929     12,321       8       -80 ps
======== ======== ========== ============ ======= =========================

The slack is synthesis's own estimate with ideal clocks and wires by fan-out, before any repair. Each term per branch costs about 9,800 cells: two complex multipliers with their SRAMs and index and drive delays in the forward path, and six more coefficients in the adapter's row, R and solve.

The statement of work estimates about 50,000 placed cells with six SRAMs, and accepts 1 to 3 terms per branch. Placement of ``TERMS`` = 2 (first placement record) holds 58,889 standard cells besides 2,715 tap cells and the six macros, 18% above the estimate. ``TERMS`` = 1 would land nearer in count, at about 48,900, but it leaves each branch a single aligned term with no memory at all: the lagging term, the zero-history fix for burst starts (design review R4) and two of the six SRAMs all go. We keep ``TERMS`` = 2, the planned size, because an 18% overrun of an estimate still leaves the block the statement describes, with six SRAMs and memory terms, while ``TERMS`` = 1 would cut function to match a figure that the statement itself calls an estimate.

After this choice the rotation unit stopped carrying its two scale constants down its pipeline and selects them instead (commit 6f98363), which took synthesis to 54,880 cells and 10,556 registers at ``TERMS`` = 2, with results unchanged bit for bit.

Not checked here: timing after placement (see the first placement record), and ``TERMS`` = 1 and 3 beyond synthesis.
