Runs
====

One row per run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) in mode ``func`` unless the record says otherwise. A dash means the stage did not measure it.

=================== ======== ================ ========= ========= ========= ========== ===== ==================
run                 commit   stage reached    WNS (ps)  TNS (ps)  hold (ps) overflow   DRC   area (um2)
=================== ======== ================ ========= ========= ========= ========== ===== ==================
sizing              d481176  synthesis        -49       -7,494    -         -          -     10,783 with macros
first-placement     e3801ee  detailed place   +21.3     0         -         -          -     9,264 cells, 54.4%
=================== ======== ================ ========= ========= ========= ========== ===== ==================

Synthesis slack is synthesis's own estimate, with ideal clocks and wires by fan-out. Placement slack has ideal clocks and estimated wires. Cell area counts scan flops, and the percentage is sign-off's utilization with taps and macros.
