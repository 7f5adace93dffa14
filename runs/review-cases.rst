Cases from the second reading of the plan
=========================================

A second reading of the plan raised five cases (design review R11 to R15). Each got a directed test in an existing testbench run, since the bench keeps to twelve runs. The tests were run on the RTL of commit e7ecda7, before any change, and on commit 5260dc4.

============ ============================================ ============ ============
case         test                                         e7ecda7      5260dc4
============ ============================================ ============ ============
R11 commands ``refuse``, commands during a long ADAPT     pass         pass
R12 flags    ``reset_burst``, c written after reset       pass         pass
R13 capture  ``history``, a gap and a burst end in the    pass         pass
             x window
R14 pivots   ``pivot`` and the model check, four rounds   pass         pass
             at lambda = 0.96
R15 framing  ``reset_burst``, reset in mid-burst with     FAIL         pass
             gaps in the source
============ ============================================ ============ ============

R15 failed as the case said it would. After the reset the rest of the burst was parsed at its first gap, a burst word shaped as TX_ON was refused, a word shaped as a breakpoint WRITE changed a register, and a header that followed only 15 idle cycles was taken::

   ERROR cycle 2599: unexpected status header 3100 (TX_ON REFUSED, 0 words); waiting for:
   ERROR cycle 2795: READ of 2 at 0002 word 4: expected 0000 (mask 001f), seen 0002
   ERROR cycle 4816: READ of 7 at 0010 word 3: expected 0000 (mask ffff), seen 7fff
   ERROR cycle 43678: unexpected status header 2008 (READ DONE, 8 words)

The fix (commit 5260dc4) keeps an unreset history of 16 cycles of ``smp_valid`` and takes the first header after reset only after 16 idle cycles, reset cycles included. On that RTL the same run ignored 52 burst words, took the header that followed 16 idle cycles and ignored the one after 15.

The other four cases held for the plan but not for the specification, which already refused commands for the busy adapter, kept separate flags for c and for R and z, counted both capture windows in pin cycles, and skipped the forgetting factor with a bypassed rotation. For R14 the bench checked that every peak coefficient part moves by at most 8 LSB (since design review R16 it checks that they do not move at all), and the model check that each unexcited pivot still equals ``RLS_DELTA`` after 256 rows at lambda = 0.96 (32,508 checks, none failed). Since a zero numerator then gave 8 LSB whatever the pivot, the ``pivot`` run also follows the low-load round with a full-load round that excites the peak columns, checked exactly against the model.

To see that the new tests can fail, six one-line faults were made in scratch copies of the RTL, and each was caught: capture keeping an invalid word or taking drain words (``history``), the zero bypass taking the forgetting factor (``pivot``), a coefficient write marking R and z valid (``reset_burst``), coefficient and breakpoint writes allowed while the adapter runs, and CAPTURE allowed during ADAPT (``refuse``).

On 5260dc4 the bench passes all twelve runs in Verilator (about 8 s) and in four-state simulation. Sign-off's bench, coverage and mutant checks passed: lines 99.51% (2,042 of 2,052), branches 99.13% (798 of 805), mutants 28 of 30 and 18 of 20 in control logic, the same survivors as before.
