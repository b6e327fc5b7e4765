Run 005: review cases R7 and R8, SIR targets beside the TPC unit
================================================================

Two cases from the second reading of the plan (R7 and R8 in
:doc:`../doc/design_review`) were first written as bench checks and run on
the RTL of commit ``e8da997``, where both failed. The RTL was then changed
at the cause, and the top's routing trial of run 004 asked for a third
change. All three are in commit ``c968a52``.

R7, TFCI words and dropped frames
---------------------------------

``stall_over`` now runs to the end of the second frame and pairs each
user's TFCI words with its frames. On ``e8da997`` it failed 36 times, once
for each of the 12 dropped frames' words, once for each of their
``TFCI_LAST`` reads, and at the end::

    ERROR edge 1994421: TFCI word 17a of user 1 for frame 1, which the writer dropped (decoded 17a)
    ERROR edge 2016126: read of 084 returned 0001017a, model expects 000103fd
    BENCH FAIL TFCI word 17a of user 1 for frame 1, which the writer dropped (decoded 17a) (36 errors)

The partition now sends ``tfs_drop`` with its TFCI values, the TFCI unit
suppresses the word, the release and the ``TFCI_LAST`` update of a flagged
frame, and the symbol writer counts releases only for announced frames.
After the change the run gives 20 TFCI words for 38,400 beats (20 frames)
and no error.

R8, the APB answer across a reset
---------------------------------

``resets`` now cuts a refused write by ``rst_n`` at 16 points around its
answer, and a ``SCRATCH`` write by ``presetn`` at 16 points around the
core's capture. On ``e8da997`` four cuts failed::

    ERROR edge 53455: refused write to a24 returned OKAY with rst_n falling 40.0 ns before its answer

The core side's error bit was reset by the handshake's reset while the APB
side could be taking it. It now has no reset and loads only in DECODE and
WAIT, like the read data. The ``presetn`` cuts pass on both versions (3 of
16 took effect, so the points straddle the capture).

SIR targets
-----------

Run 004 left the top's one failing setup endpoint at ``u_tpc/input_target``
(-0.012 ns), whose path starts at the target registers in the APB core in
the south band and ends in the TPC unit in the north band, and a global
route trial with 256 target bits among the nets that cross the
partitions. The 16 targets now sit in the TPC unit, written and read
through a 4-bit user field and two 16-bit data buses (37 nets instead of
256). The TPC latency and the register map are unchanged.

Results
-------

``signoff run signoff/rake_top.toml --only lock,design,bench,coverage`` on
the working tree that became ``c968a52``:

.. table:: Function checks

   ========= ======================================================
   check     result
   ========= ======================================================
   design    14 of 14
   bench     8 of 8, the four runs took 94 s in all
   coverage  lines 1,186 of 1,186, branches 431 of 441 (97.7%)
   figures   sample interval 13 cycles, TPC latency 11 cycles
   ========= ======================================================

The top's unit bench (``tests/unit/top``) passes 78,905 checks, with new
sections for flagged frames and for a core reset between acknowledge and
answer.

What stays open:

* The bench takes 94 s against the 40 s budget. The dropped frame's TFCI
  word comes at the end of that frame, so ``stall_over`` cannot be
  shortened and still show R7.
* Assertions on the link signals were run in a scratch build only. They
  failed on the old error bit and on a request register loaded in the wrong
  state, and passed on the new RTL. The sign-off bench admits no bound
  checker, so they are not kept.
* The symbol writer's record flags have enables but run on the free
  clock, not through a clock gate. This was so before the change.
