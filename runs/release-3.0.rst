Release 3.0
===========

Release 3.0 is ``dpd`` as released in 2.1 and the derivative ``dpd_t3`` at three terms per branch (Luganville-DPD specification, Derivative at three terms). Its record run (``make signoff SIGNOFF_FLAGS=--record``) built commit 9ca1c4b in a clean clone with an empty build folder at six threads, from 16:47 to 19:03 UTC.

The run first rebuilt release 2.0's layout from synthesis and release 2.1's metal-only change on it, and held both routed DEFs to their committed checksums::

   cd build/flow/orfs/results/asap7/dpd/base && sha256sum -c runs/release-2.0.sha256
   6_final.def: OK
   cd build/flow/orfs/results/asap7/dpd/eco && sha256sum -c runs/release-2.1.sha256
   6_final.def: OK

Release 2.1's sign-off therefore stands as it was, and was not run again. The derivative's copy was then built from the committed patches, its twelve bench runs and five unit testbenches passed, and it was laid out from synthesis. Its first layout, on the copy before the patch (run record First layout of the derivative), had met timing with the same scripts and settings, and nothing in them changed after it. The layout of the final RTL came out as follows, in the flow's own figures:

=============================== ======================= =======================================
stage                           first layout (bf5c7e9)  record run (9ca1c4b)
=============================== ======================= =======================================
synthesized cells               66,057                  66,480 (the regressor change of R31)
utilization at the floorplan    52.4%                   52.6%
global route                    no overflow, M4 27%     no overflow, M4 26%
router violations               0                       0
flow's final report, setup      +13.9 ps                +11.7 ps
placed cells                    71,290                  71,140
=============================== ======================= =======================================

Sign-off of ``dpd_t3`` ended::

   PASS  slack        36 of 36 items passed, 1513 s
   PASS  ir           2 of 2 items passed, 3267 s
   PASS  rtl          7 of 7 items passed, 5078 s
           note: not a full proof: 1946 of 37176 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 5596 s
           note: the deck ran on 56 of the die's 280 windows; --seed draws others
           note: 27864 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 5659 s
   PASS  mutants      2 of 2 items passed, 6095 s
           note: survivor 23 (all): bit 11 of a constant inverted in 'memwr_v2', in the logic of u_adapter.u_regressor.u_split.sample_i
           note: survivor 102 (control): ../build/t3/src/rtl/dpd_givens.sv:224: 'step_valid[i+1] <= step_valid[i]' stuck at 1
   PASS  goals        3 of 3 items passed, 0 s
           note: bench_adapt_cycles_per_pair = 1499.6, with no bound
   PASS  faults       2 of 2 items passed, 220 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dpd_t3: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The lock check is not applicable in a clone, which has no locked copy beside it; ``signoff lock`` passes in the working checkout. Both planted faults failed the bench as they must: the framing fault of design review R15 and the leading term reading its table one sample late.

=================================== ============= =====================================
figure                              ``dpd_t3``    note
=================================== ============= =====================================
setup WNS, SS, ``func``             +17.2 ps      TNS 0
hold WNS, FF                        +5.4 ps
setup WNS, ``shift``                +3,651 ps
mean clock insertion, SS            239.8 ps      limit 250 ps
port registers around the mean      10.8 ps       limit 40.7 ps
clock slew, TT                      39.6 ps       limit 60 ps
static drop                         VDD 10.4 mV,  1.48% and 1.59%, limit 3%
                                    VSS 11.1 mV
power, sustained, stated SRAM power 94.95 mW      SRAMs 63.50 mW of it
wire length                         343,021 um    641,041 vias
line and branch coverage            99.52%,       2,058 of 2,068 lines, 812 of 819
                                    99.15%        branches
mutants caught                      29 of 30,     the survivors of ``dpd`` (23, 102)
                                    19 of 20
=================================== ============= =====================================

The hand-off views were written and read back (eight SRAMs in the netlist, 186 ports in every view, the LEF 191.808 x 138.24 um with 17 stripes a supply on M9). The own checks passed: 16 chains of 768 or 769 flops shifted through, no output unknown after reset, SLVT 9.0%, idle standard-cell power 1.447 of 30.753 mW (4.7%), mean insertion 215.5 ps with the port registers within 11.3 ps of it, 984 hold buffers, no barred cell, and 912 spares in 57 clusters with every register within 17.3 um of one. The floorplan check passed on the routed layout. The layout picture (``doc/layout_t3.png``) and the spare clusters (``runs/spare_clusters_t3.png``) are drawn from this run's routed DEF.

Commit 52e45b2 takes the run's ``dpd_t3`` rows into ``runs/signoff.csv``. Between 9ca1c4b and it only the tools notes, the make includes and the derivative's sign-off configuration changed: ``make signoff`` builds release 2.1's layouts beside the derivative's, the release run gives the derivative's sign-off six jobs, and the configuration holds the outline as a goal (26,515.4 to 26,515.7 um2).

Release run
-----------

``make release`` of 52e45b2, in a clean clone with an empty build folder at six threads and six sign-off jobs, ran from 19:03 to 20:47 UTC. Release 2.0's and 2.1's routed DEFs came out at their checksums, and the derivative's routed DEF equalled the record run's (``runs/release-3.0.sha256``). The run ended::

   PASS  rtl          7 of 7 items passed, 3265 s
   PASS  gatesim      24 of 24 items passed, 4243 s
   PASS  mutants      2 of 2 items passed, 4497 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 233 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dpd_t3: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The goals check now counts the outline among its items. Of the report's 105 figures, all but the rtl check's simulation time equal the record run's. The hand-off LEF, netlist, Liberty models, SPEF, SDC files and spare-cell reports are byte-identical to the record run's, and the GDS differs in its header bytes only. The own checks and the floorplan check printed the same figures as in the record run. Release 3.0 is commit 52e45b2. Continuous integration passed on a clean clone of 81bf3d7 in 21 minutes, at the lowest priority beside this run's sign-off.

Not run in either run: release 2.1's views, own checks, mask comparison and sign-off, which stand from its own release run, since both of its DEFs are unchanged.
