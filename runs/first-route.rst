First clock tree and route
==========================

These runs took the placed design through the clock tree, global and detailed routing, filler cells, the final report and the GDS merge for the first time (``make gds``). They fixed how the flow finds the root clock gates, the trunk's routing rule, and the SRAM clock leaves.

Clock structure
---------------

The clock enters at the middle of the north edge. Before the tree is built, the four root gates (forward, tables, capture, adapter) are moved into one row at the centre of the die, with the cells that make each enable in the rows below. The enable registers and the six SRAM clock pins are taken off the clock net. The tree builder then balances the register tree, gated branches included, under ``-max_skew 30`` and ``-max_slew 70`` at the slow corner. Afterwards each enable register joins the clock net of its own gate, so it is clocked at the gate's latency rather than at the leaves. Each SRAM clock pin joins the nearest leaf net of its gate's register tree that has the gate's polarity (and, since commit c55e7b7, no other SRAM). The nets from the port down to the root gates get a non-default rule, and the constraints are read again with the tree built before setup and hold are repaired at both corners.

What the runs decided
---------------------

The first try stopped before the tree was built, because it took every clock gate on ``clk`` as a root gate::

   expected four root clock gates on clk, found 142

Synthesis hangs its fine-grained gates for the ungated logic on ``clk`` as well, so the root gates are now found by the RTL's instance name (``CLOCK_ROOT_GATES``).

The first route gave the trunk double width and double spacing. The router wrote every one of those wires back at the least width::

   [WARNING DRT-9919] 440.1 um of wire of 11 nets could not keep their non-default rule away from pins and are written as taper.
   [INFO DRT-9922] 445 um of the wire of nets with a non-default rule are written as TAPER.

On this kit a wide wire needs cuts as wide as the metal, so the rule is now double spacing alone. The next route tapered 1 um.

The first whole sign-off (see the first sign-off record) failed the clock slew limit at one register, ``u_capture.y_run``, at 62.7 ps at the typical corner against 60. That register shares its leaf with the capture SRAM's clock pin, which the flow had hung on a BUFx4 leaf 12 to 14 um away. The flow now upsizes every leaf that takes an SRAM pin to BUFx12f. The worst register clock slew at the slow corner fell from 94.2 to 76.6 ps, which is about 51 ps at the typical corner by the ratio seen on that pin.

Results
-------

Slack is from the flow's final report on extracted parasitics. Global routing ended with no overflow in every run. Insertion delay and skew are the tree builder's figures at the slow corner. The mean arrival is from the timer on the final database.

======================== ============== ============== ===============
figure                   first route    at fc2cdcc     with both fixes
======================== ============== ============== ===============
RTL                      e88d49b        fc2cdcc        fc2cdcc
clock buffers            523            270            270
insertion (ps)           257 to 267     220 to 233     218 to 233
tree skew (ps)           10.1           12.6           14.9
mean arrival (ps)        264 (placed)   223            221
hold buffers, tree       2,745          2,920          2,578
setup WNS, slow (ps)     +11.0          +16.8          +16.6
hold WNS, slow (ps)      +24.3          +24.9          +19.5
hold WNS, fast (ps)      +8.7           +8.9           +9.0
TNS                      0              0              0
router violations        0              0              0
static drop VDD, VSS     not run        2.56%, 2.15%   2.56%, 2.15%
design area (um2)        12,091         11,994         11,916
======================== ============== ============== ===============

The last column is the build at fc97d64, with the scan output buffers and the upsized SRAM leaves. The first route's tree had 523 buffers and a depth of 7 to 9 levels. The rebuild from fc2cdcc, after the rotation unit's change and a new placement, had 270 buffers and a depth of 6 to 7 and was 35 ps earlier. We have not traced what in the placement made that difference.

The whole flow from synthesis to GDS took 3 minutes on eight threads. Detailed routing took 15 seconds.

Not checked here
----------------

The hold repair margin is 10 ps, and the fast corner ends with 7 to 9 ps, which the repair leaves after its last round. Clock slew at the typical corner after the leaf change rests on the ratio above until the next sign-off run. The equivalence proof of ``make equiv`` covers the placed netlist only. The routed netlist was proved by sign-off's own check.
