Closure at the frozen outline
=============================

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` rebuilt the layout from synthesis at commit f7b842f, from an empty build folder, wrote and checked the hand-off views, ran the own checks and then the whole sign-off. It took 99 minutes: 3 for the flow, 1 for the views, 13 for the own checks and 82 for sign-off on four jobs, of which 23 shared the machine with a run of continuous integration. It ended::

   SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The record check is not applicable in a run with ``--record``, which writes ``runs/signoff.csv`` rather than comparing with it. The goals check now includes the frozen outline (``die_area_um2`` 22,517, at least 22,517.0 and at most 22,517.2).

Solve fix
---------

After CLEAR, a SOLVE with nothing captured moved every coefficient part by 8 LSB at ``MU_SHIFT`` 0, because linear vectoring of a zero numerator ended at q = +2^3. Repeated 1,000 times that is 8,000 LSB, and the peak coefficients walked the same way in every low-load round (design review R16). The same vectoring also truncated the divisor in its x >>> i steps, so quotients at small pivots were far off and one-signed.

Commit 04446ae makes linear vectoring an exact non-restoring division: the remainder doubles at each step instead of the divisor shifting, and a last step rounds the quotient to the nearest multiple of 2^3 (ties to a multiple of 2^4, saturating at the top). The specification (Solve), the model and the RTL changed together. The new tests were first run on the RTL and model before the fix:

=================================================== ===================================== ========================
test                                                before the fix                        after
=================================================== ===================================== ========================
``pivot``: SOLVE after CLEAR, then 20 at MU_SHIFT 0 c moved 4, then 164 LSB               0 LSB
``pivot``: low-load rounds, peak parts              moved 4 and 8 LSB                     0 LSB
``pivot``: small numerators, quotient - n / pivot   up to 531 LSB, 100 errors             within 3.3 LSB
``adapter_tb``: 1,000 SOLVEs at MU_SHIFT 0          every part 8,000 LSB off identity     identity
``givens_tb``: numerators -40 to 40 at six pivots   quotient 8 for zero, up to 82,233 LSB within 4 LSB, both signs
=================================================== ===================================== ========================

The model's self-check replaced its three expectations of 2^3 with exact zero. ``make unit`` runs the unit testbenches and the model check, and continuous integration runs it.

Its cost, from two flow runs on the same machine before (commit 33e24bb) and after the change (04446ae), both at six threads: synthesis went from 54,871 to 55,862 cells (8,799 to 8,953 um2 with scan flops, 53.04% to 53.77% of the frozen core), because each of the 20 iteration stages gained a multiplexer on the y operand and on its result. The flow's final setup slack went from 17.6 to 16.5 ps and hold from 8.4 to 9.0 ps, and the rotation unit's latency did not change.

Clock leaves
------------

A check of the first layout of the new RTL (``signoff run --only slack,electrical,clocks``) passed setup (+23.1 ps) and hold (+8.8 ps) but failed the clock slew limit: 69.0 ps at the typical corner against 60, at ``g_branch[0].g_term[0].u_term.address[3]``, with 36 register pins over. The tree builder had put two table SRAMs nearest to the same BUFx12f leaf, which also drove 36 registers. The clock script now gives each SRAM the nearest leaf that no other SRAM has taken (commit c55e7b7). ``--only clocks`` on the rebuilt layout passed with 48.9 ps.

Results
-------

================================ ====================== ======================
figure                           whole sign-off         this run
                                 (b189354)              (f7b842f)
================================ ====================== ======================
setup WNS, func, SS              +24.0 ps               +18.7 ps
hold WNS, func, FF               +7.6 ps                +7.4 ps
setup WNS, shift, SS             +3,673 ps              +3,669 ps
mean clock arrival, SS           222.6 ps               226.6 ps
port register skew, SS           10.2 ps                8.8 ps
clock slew at registers, TT      41.4 ps                48.9 ps
static drop, VDD / VSS           1.83 / 1.41%           1.83 / 1.41%
DRC markers outside stock rules  0                      0 (47 of 234 windows)
synthesized cells                54,871                 55,862
placed cells                     60,379                 61,262
cell area                        9,402 um2              9,606 um2
utilization, sign-off            56%                    57.2%
signal wire                      278 mm                 286 mm
power on the sustained run, TT   74.7 mW                75.4 mW
lines, branches covered          99.51%, 99.13%         99.52%, 99.14%
mutants caught, all / control    28 of 30, 18 of 20     29 of 30, 19 of 20
================================ ====================== ======================

The ECO stage after routing found no timing miss (``ECO routed: setup 12.0 ps, hold 8.2 ps``), global routing ended with no overflow, and the router with no violation.

The own checks in the same run::

   scan PASS 16 chains
   xprop outputs known from cycle 6, promised 6; cycles 6 to 84: 0 with an unknown output (first -1), 0 not quiet
   slvt 6771 of 61262 standard cells (LVT 54491, RVT 0), 11.1%, limit 35% PASS
   idle 1.752 mW against sustained 26.150 mW, standard cells, 6.7%, limit 15% PASS
   clock insertion mean 201.2 ps, limit 250 ps PASS
   clock port registers 151 at 150 ports, farthest +7.1 ps from the mean (smp_valid at u_input.word_valid$_SDFF_PP0_/CLK), limit 40.7 ps PASS

The hand-off checks passed, with ``main_i[0]`` clock to output 305.7 ps at SS and 177.8 ps at FF. The layout was built again later by ``make layout-image`` at commit f20d124, whose flow settings changed only in comments and in what the outline script prints. Its DEF and GDS had the same SHA-256 sums as the ones this run read.

The check lines, in the order they finished::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 67 s
   PASS  grid         7 of 7 items passed, 83 s
   PASS  design       14 of 14 items passed, 85 s
   PASS  size         2 of 2 items passed, 88 s
   PASS  structure    6 of 6 items passed, 97 s
   PASS  lvs          7 of 7 items passed, 354 s
   PASS  crossings    3 of 3 items passed, 926 s
   PASS  equiv        6 of 6 items passed, 1056 s
   PASS  parasitics   3 of 3 items passed, 1089 s
   PASS  electrical   13 of 13 items passed, 1089 s
   PASS  slack        36 of 36 items passed, 1092 s
   PASS  corners      11 of 11 items passed, 1092 s
   PASS  exceptions   3 of 3 items passed, 1803 s
   PASS  constrained  19 of 19 items passed, 1804 s
   PASS  clocks       10 of 10 items passed, 1804 s
   PASS  sdc          20 of 20 items passed, 1805 s
   PASS  coverage     3 of 3 items passed, 1805 s
   PASS  routing      6 of 6 items passed, 2028 s
   PASS  bench        15 of 15 items passed, 2028 s
   PASS  rtl          7 of 7 items passed, 2225 s
   PASS  power        3 of 3 items passed, 2429 s
   PASS  macros       15 of 15 items passed, 2798 s
   PASS  ir           2 of 2 items passed, 2799 s
   PASS  drc          3 of 3 items passed, 4225 s
   PASS  gatesim      24 of 24 items passed, 4316 s
   PASS  mutants      2 of 2 items passed, 4693 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 99 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared

Mutants
-------

The bench gained checks of the clock gates and SRAM enables (commit 7faa85a). The reset-time clock-gate force stuck on and the capture SRAM's enable stuck on, which survived before, are now caught. Two survive:

- 23, the reset value of the adapter split's ``sample_i``. The split's sample delay line has no enable, so every edge of the adapter clock overwrites it, and a drive leaves the split with its valid bit six edges after the sample that made it, with the valid pipeline reset together with the line. The regressor loads a drive only with that valid bit, so the reset value never reaches a drive that is used. A copy with the reset value 16'h0800 passed all twelve bench runs.
- 102, a stray valid bit in the rotation unit's pipeline (``step_valid[4]`` kept through a one-cycle reset). The stray result leaves the sequencer's count of operations in flight one low until the next reset, so every later wait for the unit to drain ends with one result still on its way. In a scratch run of ``reset_burst`` with the fault, 258 results arrived with that count at zero, and all twelve bench runs still passed: the last result follows the one before it closely, and no test was found in which a command reaches the adapter SRAM before it lands. The bench may not reach inside the design, so the check that every result belongs to an operation issued exactly one latency earlier is in the rotation unit's testbench (``make unit``), which now also resets for one cycle in mid-traffic and fails on this fault. Sign-off's mutant check runs only the top-level bench.

To see that the new bench checks can fail, faults were made by hand in scratch copies of the RTL: the clock-gate force stuck on (12 of 12 runs failed), the capture enable stuck on (9 of 12), capture reads turned into writes, extra capture writes, repeated capture reads, the adapter enable held high, adapter reads turned into writes, one CLEAR write too many, FILL reads turned into writes, and table writes that ignore the table select. Each failed at least 8 of the 12 runs with the new checks' messages. These were one-off runs and are not part of the sign-off configuration.

What the pass leaves out
------------------------

- DRC ran on 47 of the die's 234 windows, as sign-off draws them. 22,174 markers lie in 15 rules that stock blocks break too, and were not judged.
- The rtl check passed with 1,560 of 32,213 compare points resting on 20,000 random cycles, not a proof. ``make equiv`` proves the placed netlist equal to the RTL, with the settings given in the tools notes (Equivalence).
- The SRAMs have typical-only timing views and no layout. Every path through them, the power and the drop are estimates, and the GDS holds them as empty cells.
- The drop check feeds the 16 M9 pin shapes of each net as ideal supplies, so the chip's own grid drop comes on top.
