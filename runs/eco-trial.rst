Timing ECO trial
================

The routing stage ends with a timing ECO (``flow/eco.tcl``, run after detailed routing). It extracts the routed wires, times both corners, and repairs a setup or hold miss that the tree's repair left, routing again only the nets of cells that the repair added, resized or moved. On the frozen-RTL layout there is no miss, so the stage changes nothing there.

To see the repair path work before it is needed, we ran the routing stage once more on a copy of the frozen-RTL build (``build/frz``, commit e8b561b, with the script of commit 6ff4b8f), with the stage's condition and hold target raised from 0 and 10 ps to 15 ps in a scratch copy of the script. That copy was not committed. The stage took 39 s on four threads::

   ECO routed: setup 15.0 ps, hold 8.5 ps, setup TNS 0.0 ps
   [INFO RSZ-0046] Found 1227 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2411 hold buffers.
   ECO: 5486 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   ECO after the ECO: setup 15.0 ps, hold 15.0 ps, setup TNS 0.0 ps

=========================== ================ =================
figure (flow's extraction)  before           after
=========================== ================ =================
setup WNS, SS               +15.0 ps         +15.0 ps
hold WNS, FF                +8.5 ps          +15.0 ps
router violations           0                0
=========================== ================ =================

So a few ps of hold cost about two buffers an endpoint on this design. The trial layout was not carried further: its GDS, drop and DRC were not checked, and sign-off did not read it.
