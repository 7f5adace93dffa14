Clipping-flag ECO, plan review and attempts
===========================================

The clipping flags of release 1.2 were made as an ECO on the routed database of release 1.1 (Clipping-flag ECO). Every attempt below started from that database, checked against the checksum of its routed DEF (``runs/release-1.1.sha256``), and ran at six threads. The ECO is deterministic at a fixed thread count: the routed DEF of attempt B came out byte for byte the same in two runs (sha256 046a2137...).

Plan review
-----------

The plan, the requirements and the interface specification's new text went to a review separate from the ECO's work. The review worked the cycle cases through the patched RTL and found them sound: the bit reads 1 from cycle c + n + 16, a READ at header h reports STICKY as in cycle h + 1, a clip in the last sample is seen by the first header allowed after the burst, a clear and a clip cannot meet, and ``rst_fwd`` and ``rst_ctrl`` change in the same cycle. It also checked that every new flop sits under a gate with the enable that the patched netlist gives it, and that every new scan link is direct, on one clock net and never behind a synchronizer's first stage. It found four faults, which are rows R17 to R20 of the design review:

======= ========================================================================= ========
row     fault                                                                     severity
======= ========================================================================= ========
R17     the patch changed only the RTL, and the bench compared STICKY bits 4:0    high
R18     seven slew violations on a start cell's net, which the ECO may not resize high
R19     chain 6 grew by 7 flops, and the check that replaced the balance item     medium
        was circular and never seen to fail
R20     continuous integration did not run the patched copy                       low
======= ========================================================================= ========

Attempt A
---------

Commit 92124ca. The branch's flag was ``valid_pipe[4]`` ANDed with a registered clip after the register. The netlist step added 10 flops and 48 gates and proved 204 nets equal; no start cell went, moved or changed size, and 148 nets were routed again. The flow's ECO stage found every endpoint within its margins (setup +15.4 ps, hold +7.6 ps on its own extraction, as on release 1.1), so it changed nothing. Sign-off's layout, logic and timing checks on this layout passed but one::

   PASS  frozen       5 of 5 items passed, 171 s
   PASS  equiv        6 of 6 items passed, 194 s
   FAIL  electrical   11 of 13 items passed, 497 s
           fail slew/func/SS: 7 pins over; worst eco_clip_094694/A2 0.4148 ns (at most 0.32), eco_clip_094694/A3 0.4148 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 500 s

The copied cone of ``sticky[6]`` held an OA332 that took the peak branch's flag and valid bit from the east and control nets from the west. The router placed it mid-die, 48 um from ``rebuffer2208``, a start INVxp33 whose net then drove the OA332 and its four old loads. The ECO may not resize that cell, and the flow's ECO stage repairs only timing. Chain 6 took seven of the new flops (668) and chains 8, 14 and 15 one each.

Attempt B
---------

Commits fa5cfc8 to aca729b, after the review. The clip is registered together with its valid bit (``result_clip`` takes ``valid_pipe[3]`` and the two clips), so one new flop drives each wire that crosses the die. New gates are placed beside the register that they feed, and the new nets are repaired for slew and capacitance with every other net and every start cell held; that put two BUFx2 on the two flags' long nets. make now stops if the final report has more slew, capacitance or fanout violations than release 1.1's. The sibling search for a new flop now looks first near the other bits of the same register, so ``sticky[6]`` sits beside ``sticky[0]`` to ``[4]`` instead of 30 um east of them.

====================================== =============== ===============
figure                                 A               B
====================================== =============== ===============
cells added (flops, gates, buffers)    58 (10, 48, 0)  63 (10, 51, 2)
start cells moved, resized, removed    0, 0, 0         0, 0, 0
nets routed again (frozen check)       148             151
slew, capacitance, fanout violations   7, 0, 0         0, 0, 0
chain lengths                          668, 3 x 662    669, 663
worst new path, setup, SS              +75.7 ps        +48.9 ps
worst new path, hold, FF               +14.7 ps        +12.7 ps
====================================== =============== ===============

The new paths of B on the extracted layout, as the layout step prints them::

   g_branch[1].u_branch.result_clip$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1012.1  963.2   48.9 (MET)
   g_branch[0].u_branch.result_clip$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1009.9  903.1  106.8 (MET)
   u_control.u_reader.job_sticky[1][6]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  982.2  757.7  224.4 (MET)
   u_control.u_registers.sticky[6]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  976.1  513.7  462.4 (MET)
   u_control.u_reader.reg_word[5]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  998.6  396.7  601.9 (MET)

   u_control.u_reader.job_sticky[1][5]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  146.3  159.0   12.7 (MET)
   u_control.u_registers.sticky[5]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)  134.3  150.9   16.6 (MET)
   g_branch[0].u_branch.result_clip$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)  139.4  161.5   22.1 (MET)

The first group is setup at SS, the second hold at FF. The worst new path is the peak branch's clip cone, which reuses the saturation logic of release 1.1 and adds five gates behind it. The flags' wires across the die have over 460 ps to spare, and no new path needed hold repair.

On attempt B, sign-off's equivalence check passed in 77 s, and its fault check passed with both planted faults: the ECO's netlist step joining each branch's flag to the other branch's net failed equivalence, and the framing fault of R15 in the patched copy failed the bench. The chain check against release 1.1's chains passed, and failed as expected on a chain report with two flops of chain 6 swapped::

   FAIL  chain 6 is the start's chain 6 with 8 flops added, 669 flops

The hand-off views of attempt B, against those of the release 1.1 run: the LEF is byte-identical, both timing models have the same pins and arcs with no value more than 2.8 ps apart (a setup arc of ``scan_en`` at SS; ``main_i[0]`` clock to output 323.09 against 323.29 ps), and the SDC files differ only in the register that each port budget takes its reference clock arrival from, which is the one nearest the mean.

A trial with the repair margins raised to 20 ps of setup and 12 ps of hold checked that the held start cells stay put: the flow's ECO stage inserted 774 hold buffers and resized and moved none of the start's cells.

What was not done: the chains were not rebalanced, since that would rewire release 1.1's chains at nine boundaries; chain 6 grows by eight flops.
