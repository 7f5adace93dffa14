Design review
=============

The architecture was reviewed against the statement of work before design started, by reviewers who took no part in it and had only the requirements and the plan. Each finding below was shown with a failing case. The fix is now part of the specification, and the last column names the testbench run (``+test=NAME``) or flow run that covers it.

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
===== ================================================================ ======== ============================================================== =====================================

The kit ships LEF and typical Liberty for fakeram7_64x28; only its Verilog is an empty stub, so the project writes simulation models for all three SRAMs.
