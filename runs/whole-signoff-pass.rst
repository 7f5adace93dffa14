Whole sign-off at b189354
=========================

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` rebuilt the layout from synthesis at commit b189354 (the RTL with the reset framing fix of 5260dc4, the ECO stage of 6ff4b8f and the power grid of 107e2e0), wrote and checked the hand-off views, ran the own checks and then the whole sign-off. It took 79 minutes: 3 for the flow, under 1 for the views, 8 for the own checks and 67 for sign-off on four jobs. It ended::

   SIGNOFF PASS dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The check lines of the run, in the order they finished::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 48 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  grid         7 of 7 items passed, 68 s
   PASS  structure    6 of 6 items passed, 70 s
   PASS  design       14 of 14 items passed, 99 s
   PASS  lvs          7 of 7 items passed, 306 s
   PASS  crossings    3 of 3 items passed, 739 s
   PASS  equiv        6 of 6 items passed, 794 s
   PASS  macros       15 of 15 items passed, 1222 s
   PASS  electrical   13 of 13 items passed, 1309 s
   PASS  parasitics   3 of 3 items passed, 1311 s
   PASS  slack        36 of 36 items passed, 1314 s
   PASS  corners      11 of 11 items passed, 1314 s
   PASS  rtl          7 of 7 items passed, 1384 s
   PASS  power        3 of 3 items passed, 1646 s
   PASS  exceptions   3 of 3 items passed, 1979 s
   PASS  clocks       10 of 10 items passed, 1980 s
   PASS  constrained  19 of 19 items passed, 1980 s
   PASS  sdc          20 of 20 items passed, 1980 s
   PASS  routing      6 of 6 items passed, 1992 s
   PASS  bench        15 of 15 items passed, 2020 s
   PASS  ir           2 of 2 items passed, 2369 s
   PASS  coverage     3 of 3 items passed, 2953 s
   PASS  gatesim      24 of 24 items passed, 3623 s
   PASS  drc          3 of 3 items passed, 3650 s
   PASS  mutants      2 of 2 items passed, 4022 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared

The ECO stage found nothing to repair (``ECO routed: setup 17.7 ps, hold 8.4 ps``), and the router ended with no violation.

================================ ====================== ======================
figure                           first whole sign-off   this run
                                 (fc2cdcc)              (b189354)
================================ ====================== ======================
setup WNS, func, SS              +25.7 ps               +24.0 ps
hold WNS, func, FF               +8.6 ps                +7.6 ps
setup WNS, shift, SS             +3,672 ps              +3,673 ps
mean clock arrival, SS           223 ps                 222.6 ps
port register skew, SS           9.7 ps                 10.2 ps
clock slew at registers, TT      62.7 ps (failed)       41.4 ps
static drop, VDD / VSS           3.84 / 3.44% (failed)  1.83 / 1.41%
DRC markers outside stock rules  1,561 (failed)         0
cells (sign-off's count)         -                      54,730
cell area                        9,461 um2              9,402 um2
signal wire                      281 mm                 278 mm
power on the sustained run, TT   75.1 mW                74.7 mW
================================ ====================== ======================

The own checks in the same run::

   scan PASS 16 chains
   xprop outputs known from cycle 6, promised 6; cycles 6 to 84: 0 with an unknown output (first -1), 0 not quiet
   slvt 5168 of 60379 standard cells (LVT 55211, RVT 0), 8.6%, limit 35% PASS
   idle 1.441 mW against sustained 25.470 mW, standard cells, 5.7%, limit 15% PASS
   clock insertion mean 202.8 ps, limit 250 ps PASS
   clock port registers 151 at 150 ports, farthest +7.6 ps from the mean (smp_q[8] at u_input.word_q[8]$_SDFF_PP0_/CLK), limit 40.7 ps PASS

The clock check reads the flow's extraction and gives 202.8 ps, where sign-off's own timing gives a mean arrival of 222.6 ps at SS. Both are under the specification's 250 ps. The tree has 731 buffers and gates, against 849 in the layout before the grid change.

What the passes leave out
-------------------------

- DRC ran on 47 of the die's 234 windows, as sign-off draws them. 22,081 markers lie in 14 rules that stock blocks break too, and were not judged.
- The rtl check passed with a note: 1,561 of 32,204 compare points rest on 20,000 random cycles, not a proof. The equivalence proofs of ``make equiv`` (in continuous integration) prove the placed netlist equal to the RTL.
- The SRAMs have typical-only timing views and no layout. Every path through them, the power and the drop are estimates, and the GDS holds them as empty cells.
- Four mutants survive (the same as before). The bench's directed tests and the reasons are in the review-cases record and the README.
- The drop check feeds the 16 M9 pin shapes of each net as ideal supplies, so the chip's own grid drop comes on top.
- The faults check was not applicable in this run, since no project fault was listed. The framing fault of design review R15 was listed afterwards (``tests/cases/framing_after_reset.patch``), and ``signoff run --only faults`` passed on it in 3.5 minutes: the bench failed on the patched copy, as it must.

Repeat at 18f496a
-----------------

``make signoff THREADS=6``, without ``--record``, ran again at commit 18f496a, which adds the planted fault and shares the Liberty loading of the hand-off and the own checks, with the design unchanged. No stage was rebuilt. It took 85 minutes and ended::

   PASS  faults       1 of 1 items passed, 166 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dpd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure equalled the first run's (setup +24.0 ps, hold +7.6 ps, drop 1.83%, 74.7 mW), the record check passed its 23 items against the 21 recorded figures, and the own and hand-off checks passed again with the same figures.
