Review of the derivative's plan
===============================

Before the first placement of ``dpd_t3``, its plan (Luganville-DPD specification, Derivative at three terms) was read against the requirements and both specifications in a review separate from the derivative's work. The review worked eight given cases and others of its own on the derivative's copy of the sources before its patch had any content, its synthesized netlist and floorplan at commit a199ece, and release 2.1's routed layout with its sign-off parasitics. Five findings went into the design review table as R31 to R35, and the plan, the patch and the tests were changed as the table says. The cases below held.

========================================== ===================================================================
case                                       result
========================================== ===================================================================
F3 index copy to the farthest table, and   On release 2.1's routed layout at SS, with 5% OCV and the SRAMs'
the last table's read data into the sum    10% derate: F3 copy to the F4 address register +602.1 ps, F4 to the
                                           SRAM address +526.7 ps (SRAM clock 71.6 ps ahead of the register),
                                           SRAM clock to read-data register +517.4 ps, product to branch sum
                                           +36.5 ps. In the derivative's netlist each of the 36 table-index and
                                           12 split-index copy flops drives one gate. Its farthest table is
                                           about 12 um farther than in dpd, worth 10 to 20 ps. At ideal wires
                                           the three-operand sum has +93.1 ps against dpd's +94.0 ps.
TX-enable falling in a burst               The forward and table enables each drive one NAND2 into their root
                                           gate in both netlists, so their fan-out does not grow. The gated
                                           clock grows (4,722 forward sinks against 3,578). On dpd's layout the
                                           enable paths have +241.8 and +243.0 ps and the gating check at least
                                           +564.7 ps; at ideal clocks the derivative matches dpd (+489.6
                                           against +486.4 ps).
zero history for the leading term          Correct in the RTL and the model, the ``history`` run passes at
                                           three terms, but by another rule than the plan stated (R34).
FILL of six tables, TX_ON before its end   1,625 cycles (1.32 us) from acceptance to completion, against the
                                           43,840 cycles of the transmit-off slot. A TX_ON before completion is
                                           refused with its words consumed and ``tx_en`` low, as specified.
adapter SRAM map and counters at N = 18    R, z and c in words 0 to 224. The column counter and tag take 19
                                           columns, the coefficient address 36 parts. 1,499.6 cycles a pair.
24-bit range with six more coefficients    Each column of R has the norm of its own regressor column, whatever
                                           N, so no entry grows with N. The rank of the problem is R31.
static drop with eight SRAMs               Sign-off loads each SRAM with the limits' power plus its Liberty
                                           power (7.43 mW a table, 63.5 mW of macros). The grid's drop on the
                                           derivative's floorplan, computed the way sign-off does and first
                                           matched to release 2.1's sign-off figures (12.79 and 9.87 mV):
                                           10.4 mV on VDD and 11.1 mV on VSS, 1.65% and 1.77% of 0.63 V.
PARAMS and ID                              0x1003 and 0x0000_4450 in the RTL and the model, and a WRITE to
                                           PARAMS sets ``WRO``. The driver's view of the revision is R35.
idle power                                 Flops on the ungated clock 1,490 against dpd's 1,481, fine gates on
                                           it 143 against 142. Scaled from dpd's 5.8%, about 5.6%, and the
                                           ``idle`` run passes.
others                                     Branch sum of 33 bits, coefficient and table indexing, the register
                                           address ranges (0x1000 to 0x117F, 0x2000 to 0x2023), about 71,000
                                           placed cells against a ceiling of 140,000, 768 or 769 flops a chain,
                                           and west pins at 0.84 um pitch.
========================================== ===================================================================

The review's drop and timing figures are estimates on the floorplan and on release 2.1's layout. The derivative's own sign-off measures both on its routed layout.
