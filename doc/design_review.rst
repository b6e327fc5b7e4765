Design review
=============

The plan was reviewed against the requirements before design work began,
and a second reading of the plan later added R7 and R8. Each finding below
was shown with a concrete failing case. The fixes are part of :doc:`spec`
and :doc:`floorplan`, and each finding has a run that covers it. Bench runs
are named by their ``+test=`` argument.

.. list-table:: Findings
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One user with ``sym_tready`` high: the release arrives near chip
       2,100 of slot 14, the readout reaches slot-14 word 54 before it is
       written, and about 100 values of the previous frame leave with a
       normal ``tlast``.
     - high
     - A frame's readout starts only when it is released and its word 959
       has been written. An early release is held.
     - bench ``workload`` (every SF4 value of every frame, and no beat
       offered before a frame is complete) and ``stall_over``
   * - R2
     - 16 aligned users and ``sym_tready`` low for 58,000 cycles: the next
       frame overwrites an unread region and stale words leave with a
       normal ``tid`` and ``tlast``.
     - high
     - The writer never enters a held region. It drops the rest of the
       frame, never releases it and sets the sticky OVERRUN bit. The
       longest safe stall is 44,000 cycles.
     - bench ``workload`` (16 users within 16 chips, a 43,000-cycle stall,
       nothing lost) and ``stall_over`` (OVERRUN, dropped frame, intact
       frame before it)
   * - R3
     - A: ``presetn`` during a partition read leaves the core busy, and the
       next write completes OKAY without effect. B: a short ``rst_n``
       pulse ends while ``req`` is high and the core performs a refused
       access.
     - high
     - The handshake is reset as one unit, ``presetn`` is synchronised
       into ``clk``, and each side waits for the other's signal low after
       its own reset.
     - bench ``resets`` (both cases, each with an access in the first
       cycle after the reset ends)
   * - R4
     - A 4.6 ns tree against the 5.5 ns output budget of ``sym_tdata`` is
       upheld only for half the 5% spread and the spread of one
       interface's port registers.
     - medium
     - Port budgets count from the mean arrival at the port registers.
       The tree is planned for about 4 ns, port registers of one interface
       sit within 300 ps, and output registers drive pins.
     - sign-off timing in ``func`` at every corner, and the clock
       insertion and skew script on flat timing after clock tree synthesis
   * - R5
     - A finger moved in mid-slot combines with the old path's estimate,
       and the slot's TFCI values, SIR sums and TPC bit are wrong.
     - high
     - Delay and user changes take effect at the slot or frame boundary.
       The moved finger's estimate is cleared and it has zero weight until
       its own estimate is ready.
     - bench ``workload`` (a finger moved by half a chip in slot 3, soft
       values, TFCI words and TPC bits against the model)
   * - R6
     - Two symbol buffers side by side take 1,569 um, leaving 10 um halos,
       and the die comes out at an aspect ratio of 1.31.
     - medium
     - The partition is about 1.65 mm wide with a 30 um gap and 20 um
       margins, and the bands are sized for an aspect ratio near 1.25.
     - outline derived from the synthesis in :doc:`floorplan`, and the CI
       floorplan check
   * - R7
     - A long stall drops frame N+1 of a user, but the TFCI unit still
       sends its word and release. Whether the channel decoder pairs TFCI
       words with frames in order or takes the latest word, it decodes a
       frame with another frame's transport format.
     - high
     - TFCI words and frames pair one to one and in order. The partition
       flags a frame that will not be read out with ``tfs_drop`` on its
       last TFCI value, and such a frame gets no word, no release and no
       ``TFCI_LAST`` update.
     - bench ``stall_over`` (each frame's first beat preceded by exactly
       its own TFCI word, none for the 12 dropped frames, ``TFCI_LAST`` of
       every user) and ``workload``
   * - R8
     - ``rst_n`` or ``presetn`` falls while the other side samples the
       handshake's payload, so a write could take a mixture of old and new
       address bits, or an answer a mixture of old and new response bits.
     - high
     - Request fields and the answer (data and error bit) are held in
       registers without reset, loaded only when a transfer starts or its
       answer is produced. The error bit had a reset and now has none.
     - bench ``resets`` (a refused write cut by ``rst_n`` at 16 points
       around its answer must end with ``pslverr``, and a ``SCRATCH``
       write cut by ``presetn`` at 16 points must take effect wholly or
       not at all)

The outline part of R6 is covered by the outlines derived in
:doc:`floorplan` from the frozen RTL (runs 007 and 008). R4 needs flat
timing across the routed top and the partitions. The top's clock stage
estimates 4.34 ns of insertion and 0.76 ns of skew over the partitions'
registers (run 008), but the flat check has not run on routed databases,
so R4 stands open in the README.

RTL simulation changes every bit of a register at once, so R8's bench
sequences show the error bit's reset but never a mixture of bits. The
payload's stability was also checked with assertions on the link signals,
bound into the top in a scratch build: they failed on the error bit before
the fix and on a request register loaded in the wrong state, and passed
after it. The sign-off bench admits no bound checker, so they are not part
of the testbench.
