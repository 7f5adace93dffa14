Runs
====

One row per run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) in mode ``func`` unless the record says otherwise. A dash means the stage did not measure it.

=================== ======== ================ ========= ========= ========= ========== ===== ==================
run                 commit   stage reached    WNS (ps)  TNS (ps)  hold (ps) overflow   DRC   area (um2)
=================== ======== ================ ========= ========= ========= ========== ===== ==================
sizing              d481176  synthesis        -49       -7,494    -         -          -     10,783 with macros
first-placement     e3801ee  detailed place   +21.3     0         -         -          -     9,264 cells, 54.4%
first-route         e88d49b  detailed route   +11.0     0         +8.7      0          0     12,091 design, 57%
first-route         fc2cdcc  GDS              +16.8     0         +8.9      0          0     11,994 design, 57%
first-signoff       fc2cdcc  whole sign-off   +25.7     0         +8.6      0          0     9,461 cells, 56.5%
rebuild             e5dd59a  GDS              +14.9     0         +8.5      0          0     12,060 design, 57%
frozen-rtl-check    e8b561b  selected checks  +22.0     0         +7.9      -          -     -
eco-trial           6ff4b8f  detailed route   +15.0     0         +15.0     0          0     -
power-grid          107e2e0  ir and drc       +17.6     0         +8.4      0          0     -
whole-signoff-pass  b189354  whole sign-off   +24.0     0         +7.6      0          0     9,402 cells, 56%
whole-signoff-pass  18f496a  whole sign-off   +24.0     0         +7.6      0          0     9,402 cells, 56%
closure             33e24bb  GDS              +17.6     0         +8.4      0          0     11,936 design, 56%
closure             04446ae  GDS              +16.5     0         +9.0      0          0     12,150 design, 57%
closure             04446ae  selected checks  +23.1     0         +8.8      -          -     -
closure             f7b842f  whole sign-off   +18.7     0         +7.4      0          0     9,606 cells, 57.2%
release-1.0         c41ddcc  own checks       -         -         -         -          -     -
release-1.0         b769ca2  whole sign-off   +18.7     0         +7.4      0          0     9,606 cells, 57.2%
hold-and-power-1.0  ed6eb23  GDS, measured    +12.0     0         +8.2      0          0     9,606 cells
attempts, A         -        GDS              +19.7     0         +8.2      0          0     -
attempts, B         -        GDS              +16.3     0         +10.0     0          0     9,405 cells
attempts, C         -        GDS              +16.3     0         +9.3      0          0     9,137 cells
attempts, C         -        selected checks  +20.1     0         +8.7      -          -     9,137 cells
attempts, D         -        GDS              +8.9      0         +7.0      0          0     9,118 cells
attempts, E         -        GDS              +12.6     0         +7.3      0          0     9,132 cells
attempts, F         a6ef56d  GDS              +15.4     0         +7.6      0          0     9,149 cells
attempts, F         a6ef56d  selected checks  +23.5     0         +6.9      -          -     9,149 cells
release-1.1         76de6e8  whole sign-off   +23.5     0         +6.9      0          0     9,149 cells, 55.0%
release-1.1         f51cf04  whole sign-off   +23.5     0         +6.9      0          0     9,149 cells, 55.0%
eco-1.2, A          92124ca  ECO, GDS         +15.4     0         +7.6      0          0     -
eco-1.2, A          92124ca  selected checks  +23.5     0         +6.9      -          -     9,156 cells
eco-1.2, B          aca729b  ECO, GDS         +15.4     0         +7.6      0          0     -
release-1.2         aca729b  whole sign-off   +23.5     0         +6.9      0          0     9,157 cells, 55.1%
release-1.2         cdb5679  whole sign-off   +23.5     0         +6.9      0          0     9,157 cells, 55.1%
2.0 attempts, A     -        GDS              +19.8     0         +9.7      0          0     12,019 design, 57%
2.0 attempts, A     -        selected checks  +26.2     0         +9.6      -          -     9,486 cells, 56.6%
2.0 attempts, B     -        GDS              +12.1     0         +9.8      0          0     12,008 design, 57%
2.0 attempts, C     -        GDS              +20.2     0         +9.0      0          0     12,052 design, 57%
2.0 attempts, C     -        selected checks  +23.9     0         +8.8      -          -     9,519 cells, 56.8%
release-2.0         b197faa  whole sign-off   +23.9     0         +8.8      0          0     9,519 cells, 56.8%
release-2.0         f41cb86  whole sign-off   +23.9     0         +8.8      0          0     9,519 cells, 56.8%
2.1 attempts, 1-4   -        metal-only route -         -         -         -          0     -
2.1 attempts, build -        metal-only GDS   +20.1     0         +9.1      -          0     -
release-2.1         5f77c8a  whole sign-off   +23.9     0         +8.8      0          0     9,519 cells, 56.8%
release-2.1         bf8f4e1  whole sign-off   +23.9     0         +8.8      0          0     9,519 cells, 56.8%
release-2.1         4571d44  whole sign-off   +23.9     0         +8.8      0          0     9,519 cells, 56.8%
t3-first-layout     bf5c7e9  GDS              +13.9     0         -         0          0     13,827 design, 55%
t3-first-layout     bf5c7e9  selected checks  +20.9     0         +7.8      -          -     -
release-3.0         9ca1c4b  whole sign-off   +17.2     0         +5.4      0          0     11,092 cells, 55.0%
release-3.0         52e45b2  whole sign-off   +17.2     0         +5.4      0          0     11,092 cells, 55.0%
release-3.1 dpd     6f82570  selected checks  +22.7     0         +6.9      -          -     -
release-3.1 t3      6f82570  selected checks  +24.5     0         +8.1      -          -     -
release-3.1 t3      f365b1c  selected checks  +22.4     0         +6.4      -          -     -
release-3.1 dpd     63ec131  whole sign-off   +22.7     0         +6.9      0          0     9,654 cells, 57.4%
release-3.1 t3      63ec131  whole sign-off   +22.4     0         +6.4      0          0     11,196 cells, 55.4%
release-3.1 dpd     206927d  whole sign-off   +22.7     0         +6.9      0          0     9,654 cells, 57.4%
release-3.1 t3      206927d  whole sign-off   +22.4     0         +6.4      0          0     11,196 cells, 55.4%
release-3.1 t3      cd3e872  whole sign-off   +22.4     0         +6.4      0          0     11,196 cells, 55.4%
release-3.2 dpd     b92ba06  selected checks  +19.7     0         +10.0     -          -     -
release-3.2 t3      b92ba06  selected checks  +20.1     0         +10.6     -          -     -
release-3.2 dpd     f9df270  whole sign-off   +19.7     0         +10.0     0          0     9,523 cells, 56.8%
release-3.2 t3      f9df270  whole sign-off   +20.1     0         +10.6     0          0     11,346 cells, 56.0%
release-3.2 dpd     47bd6cc  selected checks  +19.7     0         +9.3      -          -     -
release-3.2 t3      47bd6cc  selected checks  +14.1     0         +8.8      -          -     -
release-3.2 dpd     2fbafcf  whole sign-off   +15.4     0         +8.6      0          0     9,521 cells, 56.8%
release-3.2 t3      2fbafcf  whole sign-off   +14.1     0         +8.8      0          0     11,123 cells, 55.1%
release-3.2 dpd     a4f97d8  whole sign-off   +15.4     0         +8.6      0          0     9,521 cells, 56.8%
release-3.2 t3      a4f97d8  whole sign-off   +14.1     0         +8.8      0          0     11,123 cells, 55.1%
=================== ======== ================ ========= ========= ========= ========== ===== ==================

The hold-and-power-1.0 row is release 1.0's layout rebuilt with one more database, on which the measurements were made, with the flow's slack after the routing ECO. The attempts rows are flow runs from changes to the layout scripts, A to E not committed and F committed as a6ef56d, with the flow's slack after the routing ECO and sign-off's slack, clocks, electrical and placement checks on C and F (see the record Hold repair at the frozen outline, attempts). The first release-1.1 row is the record run, which renewed ``runs/signoff.csv``, and the second the release run (``make release``), which compared its figures with it. The eco-1.2 rows are the clipping ECO on release 1.1's routed layout, with the flow's slack after its ECO stage and, for A, sign-off's selected checks, whose electrical check failed on seven slew violations (see the record Clipping-flag ECO, plan review and attempts). The first release-1.2 row is the ECO's record run, which added the ``dpd_eco`` rows to ``runs/signoff.csv``, and the second its release run, which compared its figures with them (see the record Release 1.2).

The 2.0 attempts rows are flow runs of release 2.0's layout with the list in force and spare cells, not committed as such; C's settings are those of commit b197faa and gave the record run's layout byte for byte. Their GDS rows give the flow's final report for setup and the routing ECO step's extraction for hold at FF; on A that step mended hold from +3.7 ps on 133 nets, on B and C it changed nothing (see the record Release 2.0 attempts). The release-2.0 rows are the record run, which renewed the ``dpd`` rows of ``runs/signoff.csv`` and removed the retired ``dpd_eco`` rows, and the release run, which compared its figures with them (see the record Release 2.0).

The 2.1 attempts rows are the routing trials of the metal-only change on a scratch copy of release 2.0's database, with the router's violation count, and the last working build before the record run, with the whole block's flow timing on the change's extraction (hold at FF), from ``make eco-paths`` (see the record Release 2.1 attempts). The release-2.1 rows are the first record run, whose faults check failed on the decode fault (see its record), the record run after the fix, which added the ``dpd_wro`` rows to ``runs/signoff.csv``, and the release run, which compared its figures with them (see the record Release 2.1).

The t3-first-layout rows are the derivative's first layout, on its copy before the patch, with the flow's final report and then sign-off's slack and electrical checks (see the record First layout of the derivative). The first release-3.0 row is the record run of release 3.0, which rebuilt release 2.0's and 2.1's routed DEFs at their checksums, signed off ``dpd_t3`` with sign-off's own figures and added the ``dpd_t3`` rows to ``runs/signoff.csv``, and the second its release run, which compared its figures with them (see the record Release 3.0).

The release-3.1 rows are the first layouts after the control repair, with sign-off's slack and electrical checks (the derivative's with its root gates free at 6f82570 and held at f365b1c), the record run of both macros, and the release run on a new machine, in which ``dpd`` passed and the derivative's gate-level runs timed out, and the derivative's whole sign-off again on the same build with doubled time-outs at cd3e872 (see the record Release 3.1). The first record run, at 6f82570, was stopped when the derivative's own checks failed, and has no row.

The release-3.2 rows are the first layouts after the READ-hold repair with release 3.1's flow, with sign-off's slack, electrical, clocks and power checks, and their record run at f9df270, which passed sign-off but missed the floorplan target on ``dpd``; the layouts with synthesis at high effort, fixed spares and the root-gate choice of 47bd6cc, with sign-off's slack, electrical and clocks checks, whose ``dpd`` carried cells of barred drives from the floorplan repair; the record run at 2fbafcf, and the release run at a4f97d8, which compared its figures with it (see the record Release 3.2). A record run started at 889e0e4 was stopped when continuous integration found those barred cells, and has no row.


Synthesis slack is synthesis's own estimate, with ideal clocks and wires by fan-out. Placement slack has ideal clocks and estimated wires. Cell area counts scan flops, and the percentage is sign-off's utilization with taps and macros.

Route slack is the flow's final report on extracted parasitics, with hold at the fast corner. Sign-off slack is sign-off's own extraction and timing, with hold at the fast corner. Its DRC column counts router violations, and the KLayout deck's 1,561 markers are in the record. Design area counts every placed cell but fill, taps included.

The rebuild at e5dd59a took the RTL freeze through ``make gds`` with both layout fixes. Its tree builder reported 246 to 261 ps of insertion at the slow corner, against 218 to 233 ps at fc2cdcc, so the mean arrival had to be checked against the specification's 250 ps at the next sign-off run (222.6 ps at b189354).

The first release-1.0 row stopped with SIGNOFF ERROR after the own checks, since ``--record`` is refused at a release (see its record). The closure rows are the flow before and after the solve change (the flow's own figures, on the same machine), the sign-off check that found the clock slew miss on the first layout of the new RTL, and the whole run after the clock leaf fix (see its record).

The eco-trial row is a scratch run with a raised hold target, and its slack is the flow's extraction (see its record). The power-grid row has the flow's slack and sign-off's drop and DRC. The whole-signoff-pass row is sign-off's own figures, and its DRC column counts both the router's violations and the deck's markers outside stock rules.
