Design review
=============

The architecture was reviewed against the statement of work before design started, apart from the design work and with only the requirements and the plan. Each finding below was shown with a failing case. The fix is now part of the specification, and the last column names the testbench run (``+test=NAME``), unit testbench (``make unit``) or flow run that covers it. R1 to R10 came from that review, and later findings from later readings, as the note after the table says.

===== ================================================================ ======== ============================================================== =====================================
id    failing case                                                     severity fix                                                            covered by
===== ================================================================ ======== ============================================================== =====================================
R1    Reset for 8 cycles in mid-burst while the source keeps sending:  high     A header is taken only after an idle cycle, tracked by an      ``reset_burst``, ``refuse``
      after release the rest of the burst is decoded as headers.                unreset flag. Every TX_ON is consumed for its burst length,
      The same after a TX_ON refused during a fill or dropped for a             even when refused or dropped. Each command reserves its
      full status FIFO.                                                         status word when accepted.
R2    A breakpoint write, table write or TX_ON one cycle after the     high     The input is closed until the pipeline has drained, with a     ``drain``
      last sample changes state that the last samples still use.                sticky bit for discarded words. The first header may come
                                                                                ``FWD_LATENCY`` + 2 cycles after the last sample.
R3    A low-load capture leaves the peak columns zero. With R cleared  high     CLEAR and SOLVE set R to sqrt(delta) I and z to zero.          ``pivot``
      to zero, vectoring of (0, 0) turns 99.9 degrees and SOLVE                 Vectoring of a zero vector bypasses its rotations. Solve
      divides by zero pivots.                                                   zeroes an out-of-range update and sets a sticky bit.
R4    The first outputs of a burst use gap or packet words as sample   high     A valid bit travels with the sample, and non-samples enter     ``history``
      history (about 1,000 LSB on the first main output).                       the forward path as zero. The adapter uses zero history for
                                                                                rows 0 and 1 when the capture starts with the burst, and
                                                                                skips them otherwise.
R5    After reset, one table write unlocks TX_ON with stale entries;   high     Only a completed FILL marks the tables valid. Reset clears     ``refuse``
      FILL evaluates a stale coefficient vector; ADAPT rotates into             the R, z and c flags, and ADAPT, SOLVE and FILL wait for
      stale R and z; a table write with TX off never clocks the gated           CLEAR or a full coefficient write. Every table access
      SRAM.                                                                     enables the tables' clock gate.
R6    The sample port register sits behind the TX-enable gate, so the  high     The sample port register, parser, registers and status run     ``reset_burst``, ``idle``
      block never parses TX_ON after reset.                                     on the ungated clock, and the forward gate starts at F1.
R7    With ``sts_ready`` registered, a word is shown twice. An ADAPT   medium   ``sts_ready`` drives the FIFO pop and the output load enable   ``status``
      that completes after reads filled the FIFO has no room, and the           through one gate level. Each reply reserves its words when
      host waits forever.                                                       its request is decoded.
R8    The clock entered mid-west on the adapter SRAM, 110 um from the  medium   ``clk`` enters at the north middle, 58 um from the root        ``make check-clock`` on the
      centre, with no insertion budget.                                         gates. Mean insertion at most 250 ps at SS, at most one gate   routed design, and the first
                                                                                level between a root gate and a port register.                 whole sign-off run
R9    The outline formula and its stated value disagree by 6 points    medium   The outline is (synthesized cell area with scan flops, plus    floorplan check in CI (utilization
      of utilization.                                                           macro area) / 0.53; the 15% growth is expected density.        at the floorplan against 53%)
R10   The adapter's cycle count left out one dependent pass per        medium   Each column costs a phase vectoring, an angle vectoring and    ``sustained``
      column: a row costs about 1,000 cycles at N = 12, not 700.                one rotation, about 80 cycles. The figure is measured.         (``adapt_cycles_per_pair``)
R11   ADAPT runs for about 256,000 cycles, and SOLVE, FILL and         high     Commands for the busy adapter are refused, never queued.       ``refuse``
      TX_ON arrive in one off slot. Queued behind the rotation unit,            CAPTURE is refused while ADAPT runs, and ADAPT while a
      FILL would start in the middle of the burst and write tables              capture is armed. TX_ON is refused while FILL runs, and
      that the forward path reads, and SOLVE would read a half-updated          coefficient and breakpoint writes while the adapter is busy.
      R. CAPTURE during ADAPT would overwrite pairs not yet read.               TX_ON during ADAPT is accepted, since ADAPT uses neither the
                                                                                input nor the tables.
R12   After reset the host restores c by packets without CLEAR. The    high     Separate flags for c and for R and z. A coefficient write      ``reset_burst``
      plan lifted the refusal of ADAPT and SOLVE on that write, so              marks only c valid. ADAPT and SOLVE need R and z valid, which
      ADAPT rotated new rows into R and z from before the reset.                only CLEAR sets. To restore c and go on adapting, the host
                                                                                sends CLEAR and then writes c.
R13   ``smp_valid`` low in burst cycle 100 of a capture. Storing only  medium   Both windows count pin cycles. A gap, or a cycle after the     ``history``
      accepted samples puts x(101) in pair 100 against y(100), and              burst's last sample, stores x = 0, so every pair stays
      the remaining 156 pairs are one cycle off.                                aligned.
R14   With lambda = 0.99, 512 rows at low load shrink an unexcited     high     The forgetting factor is part of the output scale of a         ``pivot``, model check
      peak pivot from sqrt(delta) to 0.006 sqrt(delta). Vectoring such          rotation, and a bypassed rotation (zero element) skips it,
      a short vector leaks residual into z, and SOLVE moves the peak            so an unexcited pivot stays exactly sqrt(delta).
      coefficients by up to 0.2.
R15   Reset in mid-burst while the source keeps sending. At the first  high     Gaps inside a burst or packet are at most 15 cycles. After     ``reset_burst``
      gap inside the rest of the burst, the next sample is parsed as a          reset the first header must follow 16 idle cycles, counted
      header, and its bits can write registers or start a TX_ON.                by unreset flags that include the reset cycles.
R16   CLEAR, then SOLVE 1,000 times at ``MU_SHIFT`` 0 with nothing     high     Linear vectoring doubles the remainder instead of shifting     ``pivot``, ``adapter_tb``,
      captured. Each zero numerator vectored to q = +2^3, so every              the divisor, and a last step rounds the quotient to the        ``givens_tb``, model check
      coefficient part grew by 8,000 LSB. At low load the peak                  nearest multiple of 2^3. A zero numerator gives zero, and the
      coefficients walk the same way in every round, unseen until               error lies within 4 LSB of y / x, of either sign.
      the first high-load burst.
R17   Clipping ECO: the patch changed only the RTL, and the bench      high     The model predicts each branch's clip and the STICKY bits. The ``limits``, ``reset_burst``,
      compared STICKY bits 4:0 only, so a clip in the spec's example            bench compares all seven bits of every STICKY read and has     ``sustained``, ``random``,
      (I rounds to 32,768 at c + 40) passed with the flag tied low, a           directed cases at exactly full scale and one LSB beyond, in I  ``registers_tb``, model check
      cycle early or from the other branch.                                     and Q, both signs and both branches, clears, a READ ahead of a (patched copy)
                                                                                clear, reset in mid-burst and long clipping bursts.
R18   Clipping ECO: the gate that merges the clip into STICKY took     high     The clip flag is registered with its valid bit, so one new     sign-off's electrical check, ``make
      signals from both ends of the die and was placed mid-die. A               flop drives each wire across the die. New gates are placed     eco-gds`` (violations against release
      start cell's net grew a 48 um branch to it: 7 pins at 384 ps              beside the register they feed, the new nets are repaired for   1.1)
      against the 320 ps slew limit, and the ECO may not resize that            slew and capacitance, and make stops on more violations than
      cell.                                                                     release 1.1 has.
R19   Clipping ECO: chain 6 grows by 7 flops against the flow's        medium   The ECO only inserts, so the floorplan check holds its chains  release 1.2's record and release
      balance of 2, and the check that replaced the balance item                to release 1.1's chain report (each chain the start's with     runs (the ECO's targets retired in
      compared the chains with the ECO's own report and was never seen          only new flops added). It fails on a report with two flops     release 2.0)
      to fail.                                                                  swapped. The growth (8 flops, 40 ns of shift) is stated.
R20   Clipping ECO: CI did not run the patched copy, so a change of    low      CI applies the patch and runs sign-off's design and bench      ``make ci`` at release 1.2 (retired
      ``tb/`` or ``model/`` that breaks the patch stays green.                  checks and the unit testbenches on the patched copy.           with the patch in release 2.0)
R21   Spare flops: a cluster beside the control unit voted 9 to 7 for  medium   Where the second domain among the 16 nearest registers has at  ``make check-spares``, the spare-cell
      the forward gate, so a parser fix taken from it gets no clock             most three fewer, each of the cluster's two flops takes one of report, run record Release 2.0
      edge while transmit is off, when packets are parsed.                      the two domains. The spare report gives each flop's clock net. attempts (trial C)
R22   Spare mix: an enabled register bit with a synchronous reset      medium   Two more INVx1, a second AOI22x1 and a TIEHIx1 in every        ``make check-spares`` (mix per
      takes two inverters, an AOI22 and a NOR2, which used up a                 cluster (16 spares and 3 tie cells). The specification states  cluster)
      cluster of 12, and there was no constant one.                             the cost, 1.4% of the cells.
R23   The specification said every spare flop sits on a root gate and  low      Stated with the estimate: about 9 uW in idle (0.03 points of   ``make check-idle``, run record
      adds no idle power, but 8 of them are on the ungated clock.               15%) and 0.12 mW in the sustained run.                         Release 2.0
R24   The project's equivalence step removed every spare_* cell by     low      Only unused spares go (open output, or D on a tie net), the    ``make equiv``, sign-off's equiv and
      name and tied the spare flops' outputs to 0 (they hold 1), so a           flops' outputs read 1, and a spare in use stays and is         rtl
      spare put to use would leave the check unseen.                            compared. Sign-off compares with every spare in place.
R25   Distances and counts in the specification did not reproduce: 84  low      Distances given in a straight line and along x and y, with the ``make check-spares`` (distance),
      registers lie beyond 13.4 um, 68 beyond 20 um along x and y, and          registers beyond 20 um and where they lie; the count includes  ``make check-cells``
      release 1.1 had 15,252 fractional cells, not 15,068.                      the 184 fractional clock gates.
R26   Metal-only change: four reused nets (the STICKY write strobe, a  high     A net whose wiring reaches above M4 is never reused: the       ``make eco-layers`` (GDS compared
      reset copy and two copies' clock gate enables) had wiring on M5           decode is built from its terms, the reset comes from a copy on layer by layer), sign-off's frozen
      and M6. Routed again on M2 to M4 they lost it, and with their             M1 and M2, and the two enables are rebuilt from their OR2      layers; the check failed on the first
      wiring kept the new branches went up to M7, so masks V4 to V6             inputs. A net that only gains pins keeps its wiring, and every trial (M5, M6, V4, V5 changed)
      and M5 to M7 changed.                                                     changed net is kept to M2 to M4.
R27   Metal-only change: the project's equivalence step pairs          high     The netlist step writes a map of spare flop to register, and   ``make eco-equiv`` (and its fault
      registers by name, and the new registers sit in spare flops with          the step renames the four flops from it before the proof,      with two copies swapped in the map),
      other names, on the ungated clock with a hold multiplexer where           which takes clock gates as enables. Each flop holds the        sign-off's equiv and rtl
      synthesis puts them under the copies' clock gates.                        register's true value, as every flop of the design does.
R28   Metal-only change: the plan did not say that the change is a     medium   Stated in the specification (Release 2.1's change): the        ``make eco-bench``, ``eco-unit``;
      patch applied to a copy with release 2.0's sources kept, nor              patch, the model, and the tests with reset alone and           release 2.0's DEF checksum in ``make
      name the model change and the tests.                                      in mid-traffic, WRITEs to 0x0000 to 0x0004 and from 0xFFFF,    eco-route``
                                                                                and a queued READ.
R29   Metal-only change: rerouted existing nets change the timing of   medium   The whole block is timed after extraction at both corners in   ``make eco-paths``, sign-off's slack
      existing paths too (a select net gains about 30 um of branch),            the final report and in sign-off, besides the report of the    and electrical checks
      and the plan read only the new paths.                                     paths into the changed registers.
R30   Metal-only change: the plan said the new flops' D paths start 10 low      Corrected, with the hold figures of the own loop and of the    ``make eco-paths`` at FF, sign-off's
      to 40 um away, but every hold multiplexer takes its own flop's            worst path between leaves, and release 2.0's 5 ps hold margin  hold slack
      QN, and no hold target was stated.                                        as the target.
R31   Derivative at three terms: t1 and t2 both take the previous      high     The regressor gives t2's order-0 element as exactly zero, in   ``make t3-unit`` (model check:
      drive, so their order-0 columns are equal in every row. In the            the RTL and the model (derivative patch). The exact bypass     recovery of all 18 coefficients, no
      model, 160 rounds of ADAPT and SOLVE moved c_b,1,0 and c_b,2,0            keeps its pivot at sqrt(delta) and its update at zero, so      two equal columns, repeated ADAPT and
      apart by about 0.017 a part a round until both saturated at 2.0,          c_b,2,0 keeps what CLEAR or a packet wrote. dpd has no such    SOLVE without drift), ``t3-bench``
      and the model self-check failed 3 of 38,954 checks.                       pair, since t0 and t1 take different drives.
R32   Derivative at three terms: ``sustained`` failed four times (clip high     The clip runs zero every other term table of the branch        ``make t3-bench`` (``sustained``),
      bits of a long burst), because the clip runs zeroed only the              (derivative patch). dpd passes with the same code, since its   sign-off's bench on ``dpd_t3``
      table after the aligned one and the leading table kept the                only other table is the one zeroed, and the patch's form is
      entries of the FILL before.                                               right for any term count.
R33   Derivative at three terms: the plan gave 4.32 and 8.64 um        low      The specification gives the snapped figures. Timing is not     ``make t3-check-floorplan``
      between tables and a 62 um column, but the floorplan snaps each           affected (the farthest table 32 um from the column's middle).
      table to the 2.16 um grid (4.80 and 9.12 um gaps, 64.32 um).
R34   Derivative at three terms: the plan said the drive delay line    low      The specification states the real rule. The behaviour was      ``make t3-bench`` (``history``)
      loads zero where the sample-valid bit is clear, but the RTL has           right, and the ``history`` run passes at three terms.
      no such gate. Zero history comes from non-samples entering F1 as
      zero and the drain.
R35   Derivative at three terms: ``dpd_t3`` reads ID revision 0 like   low      The interface specification says that ``dpd_t3`` has STICKY    ``make t3-unit`` (registers testbench
      dpd before release 2.1, so a driver that keys WRO on the                  bits 5 to 7 at every revision, and that the driver tells the   reads WRO at revision 0),
      revision would think it has none.                                         macros apart by PARAMS.                                        ``t3-bench``
R36   Repaired status FIFO: READ A of 6 registers at h, READ B of 1    low      The interface specification's n counts the addresses of the    ``make bench`` (``order`` and
      table entry at h + 2, three idle cycles, then a WRITE to that             READs still queued ahead too. The RTL has always behaved so,   ``random`` pass; the case itself was
      entry: B returns the new value, though the specification said             and the repair did not change it.                              run once, outside the bench)
      n + 2 idle cycles after a READ of n keep a WRITE from it.
R37   Repaired status FIFO: ``random`` at seed 29 with 1,500           low      None in the testbench: the twelve runs of the bench never      listed among the weaknesses
      operations fails: a coefficient WRITE that follows a READ of              reach it, and the design behaves as specified. The bench's     (README)
      coefficients closely holds its reads, so the READ returns new             window for a READ seeing a WRITE is narrower than the
      values, which the scoreboard allows only up to h + n + 3.                 specification's.
===== ================================================================ ======== ============================================================== =====================================

R11 to R15 came from a second reading of the plan, made later against the same requirements. R11, R12 and R14 were already handled by the specification and needed only their tests. R13 was handled by the RTL and is now stated in the specification. R15 was a fault of the specification and the RTL, fixed in both, and its test failed on the RTL before the fix. The figures in the failing cases of R1 to R14 were worked by hand from the plan. Those of R15 and R16 were measured by their tests on the RTL before the fix. R16 came from a later reading of the specification, whose Solve section had accepted the drift as rounding. It was fixed in the specification, the model and the RTL together, and its tests failed on the RTL and model before the fix.

R17 to R20 came from a review of the clipping-flag ECO plan (Clipping-flag ECO) against the requirements and the interface specification's new text, separate from the plan's work. R18's figures were measured on a first trial of the ECO, and R17's case was worked from the patch as it then stood. Each was fixed before the ECO's record run (run record Clipping-flag ECO, plan review and attempts).

R21 to R25 came from a review of the layout plan of release 2.0 (Cells kept out, Spare cells), against the requirements and the plan, separate from that work. The review worked the cases through the first placement with spares (trial B), and each was fixed before trial C.

R26 to R30 came from a review of the plan of release 2.1's metal-only change (Luganville-DPD specification, Release 2.1's change), against the requirements and the interface specification's new text, separate from that work. The review worked seven given cases and others of its own through the plan and release 2.0's routed netlist and DEF, and timed the hold cases on release 2.0's parasitics. R26 was also seen on a first routing trial of the change. Each was fixed before the change's record run. Their ``make eco-*`` tests run in a checkout of commit 9d80069, where the metal-only stage is part of the build.

R31 to R35 came from a review of the derivative's plan (Luganville-DPD specification, Derivative at three terms) against the requirements and both specifications, separate from that work, before the derivative's first placement. The review worked eight given cases and others of its own on the derivative's copy, synthesized netlist and floorplan, and on release 2.1's routed layout with its sign-off parasitics. R31's drift was measured in the model, which is bit-exact with the RTL, and R32's failure in the bench. The cases that held are in the run record Review of the derivative's plan.

R36 and R37 came from a review of the repaired control unit and status FIFO of release 3.1 against the requirements and the interface specification, separate from the repair's work. The review worked cases through the RTL and showed each finding with a directed test on a scratch copy of the testbench. Neither is a fault that the repair brought in: both fail the same way on the RTL before it. The cases that held are in the run record Release 3.1.

The kit ships LEF and typical Liberty for fakeram7_64x28, but its Verilog is an empty stub. The project writes simulation models for all three SRAMs, which share one body.
