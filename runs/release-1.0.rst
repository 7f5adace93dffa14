Release 1.0
===========

``make release`` ran in a clean clone of commit b769ca2 whose ``build/`` linked to a new, empty folder. It checks that the checkout has no changes and the build folder is empty, then runs ``make signoff`` at six threads with sign-off's release bars (``--release``). It rebuilt the layout from synthesis, wrote the hand-off views and read each back, ran the own checks and then the whole sign-off. It took 81 minutes: 3 for the flow, 1 for the views, 9 for the own checks and 68 for sign-off on four jobs. It ended::

   SIGNOFF PASS dpd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

A first attempt at commit c41ddcc asked for ``--release --record`` together. After the layout, the views and the own checks had passed, the sign-off command stopped with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``, because at a release it compares the run's figures with ``runs/signoff.csv`` rather than writing them. ``make release`` now passes ``--release`` alone (commit e482d12), and the record check of this run compared its figures with those of the closure run at f7b842f.

The check lines, in the order they finished::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 60 s
   PASS  size         2 of 2 items passed, 70 s
   PASS  grid         7 of 7 items passed, 76 s
   PASS  structure    6 of 6 items passed, 78 s
   PASS  design       14 of 14 items passed, 104 s
   PASS  crossings    3 of 3 items passed, 171 s
   PASS  equiv        6 of 6 items passed, 282 s
   PASS  lvs          7 of 7 items passed, 284 s
   PASS  electrical   13 of 13 items passed, 729 s
   PASS  parasitics   3 of 3 items passed, 730 s
   PASS  corners      11 of 11 items passed, 732 s
   PASS  slack        36 of 36 items passed, 733 s
   PASS  macros       15 of 15 items passed, 1524 s
   PASS  exceptions   3 of 3 items passed, 1947 s
   PASS  constrained  19 of 19 items passed, 1947 s
   PASS  clocks       10 of 10 items passed, 1948 s
   PASS  sdc          20 of 20 items passed, 1948 s
   PASS  routing      6 of 6 items passed, 1987 s
   PASS  coverage     3 of 3 items passed, 2114 s
   PASS  rtl          7 of 7 items passed, 2206 s
   PASS  power        3 of 3 items passed, 2239 s
   PASS  bench        15 of 15 items passed, 2407 s
   PASS  ir           2 of 2 items passed, 2610 s
   PASS  drc          3 of 3 items passed, 3609 s
   PASS  gatesim      24 of 24 items passed, 3642 s
   PASS  mutants      2 of 2 items passed, 4014 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 91 s
   PASS  record       23 of 23 items passed, 0 s

Against the closure run
-----------------------

The design and the flow settings are those of the closure run at f7b842f, apart from comments and the outline script's printout. The routed DEF and the synthesized netlist have the same SHA-256 sums as that run's, and so do the hand-off LEF, netlist, Liberty models, SPEF and SDC files. The two GDS files have the same size and differ in 1,194 bytes, and KLayout's layout comparison finds their cells and shapes identical. The two sign-off reports give the same value for every figure but the bench's simulation time.

================================ ==================
figure                           release run
================================ ==================
setup WNS, func, SS              +18.7 ps
hold WNS, func, FF               +7.4 ps
setup WNS, shift, SS             +3,669 ps
mean clock arrival, SS           226.6 ps
port register skew, SS           8.8 ps
clock slew at registers, TT      48.9 ps
static drop, VDD                 1.83%
DRC markers outside stock rules  0
synthesized, placed cells        55,862, 61,262
cell area                        9,606 um2
power on the sustained run, TT   75.4 mW
lines, branches covered          99.52%, 99.14%
mutants caught, all / control    96.7%, 95.0%
================================ ==================

The own checks and the hand-off checks gave the same lines as in the closure run.

What the release leaves out
---------------------------

- The SRAMs have typical-only timing views and no layout, so every figure through them, the power and the drop are estimates, and they are empty cells in the GDS.
- DRC ran on the 47 of 234 windows that sign-off draws. 22,174 markers in 15 rules that stock blocks break too were not judged.
- The rtl check rests 1,560 of 32,213 compare points on 20,000 random cycles. ``make equiv`` proves the placed netlist equal to the RTL, and sign-off's equiv check proves the routed netlist equal to the synthesized one.
- ``runs/signoff.csv`` holds the closure run's figures, which this run matched, since a release does not record.
