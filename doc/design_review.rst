Design review
=============

The plan was reviewed against the requirements before design work began,
and a second reading of the plan later added R7 and R8. R9 to R11 come
from a reading of the first three changes made after the RTL freeze
(:doc:`spec`, section 'Changes after the freeze'). Each finding below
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
   * - R9
     - In sign-off's gate-level runs of the top from random starts, the
       reset synchroniser inside ``u_part0`` started at 0, so its clear
       never fell. Registers behind closed clock gates kept their random
       start. ``user_enable`` stayed at 1011 through reset, and every
       write to a user's offset or code was refused with ``pslverr``.
     - medium
     - Every clock gate is held open while the reset of its own registers
       is asserted (``GATE`` is ``en || !rst_n`` in both kits' wrappers),
       so the first clock edges during reset clear every gated register
       from any start. The request registers of ``rake_apb_slave`` still
       need a load condition of their own (below).
     - sign-off's ``gatesim`` check of ``rake_top`` (gate-level bench
       from random starts) and bench ``resets``, and sign-off's ``slack``
       check of ``rake_top`` in ``func`` at slow for the reset's new paths
       into the gates
   * - R10
     - The path from ``u_tfci/done_user`` in the north band to
       ``u_apb_core/tfci_last_data`` in the south band, about 3.2 mm of
       wire, missed setup by 0.528 ns at slow in run 012's sign-off.
     - high
     - The decoder's result (``tfci_done``, ``tfci_done_user`` and
       ``tfci_done_data``) is registered once in ``rake_apb_core`` before
       the per-user decode and the ``TFCI_LAST`` clock gate. ``TFCI_LAST``
       of a user now changes one cycle after its word leaves on
       ``tfci_``, as :doc:`interface` states.
     - sign-off's ``slack`` check of ``rake_top`` in ``func`` at slow, and
       bench ``apb_regs``
   * - R11
     - The register bus wire ``cfg_wdata[14]`` left the crowded middle of
       the south band across ``u_part1`` and shorted a VSS strap on
       TopMetal1, so run 012 failed its routing and LVS checks. The south
       band's horizontal overflow in global routing was highest there,
       about 600 of 3,086 units between x = 2,000 and 2,200 um.
     - high
     - The register responses of ``u_part0`` and ``u_part2`` are ORed in
       the west band and those of ``u_part1`` and ``u_part3`` in the east
       band (``rake_bus_join``), so 64 read data wires reach the APB core
       instead of 128. Each error bit is still taken only with its own
       acknowledge. The partition's bench list must name the new file
       (below).
     - sign-off's ``routing`` and ``lvs`` checks of ``rake_top``, bench
       ``apb_regs``, and the ``bench`` check of ``rake_part`` once its
       list names ``rtl/top/rake_bus_join.sv``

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

Changes after the freeze
------------------------

We read each change against the RTL and ran the top's bench and the top's
unit bench on the changed RTL. All four bench runs and the unit bench
pass.

**R9.** Every gate takes the reset of the registers that it clocks. The
partitions' gates take the partition's ``core_rst_n`` and the top's gates
the top's ``core_rst_n``. The transfer gate of ``rake_apb_core`` takes
``link_rst_n`` and the request gate of ``rake_apb_slave`` the APB side's
reset. Scan shift is unaffected, because shift holds ``scan_en`` high on
every gate's ``SCE`` input and keeps ``rst_n`` high. In silicon the clear
is a level (run 012), so the change serves the two-state simulation of
the partitions' RTL. It has two costs.

* The request registers of ``rake_apb_slave`` have no load condition and
  rely on the gate alone. They now load ``paddr``, ``pwrite`` and
  ``pwdata`` on every ``pclk`` edge while the APB side is in reset, so
  R8's rule that request fields load only when a transfer starts no
  longer holds on that side. Nothing fails today, because ``presetn``
  resets the core side at the same time and ``link_req`` stays low until
  the next ``start``. We ask for a load on ``start`` in those registers.
  Gates whose registers have no reset, such as ``u_gate_request`` and
  ``u_gate_transfer``, gain nothing from opening in reset and can keep
  their old enable. The core's request and answer registers load only on
  conditions of ``state``, which the reset holds at ``ARM``, so R3 and R8
  still hold there.
* The synchronised reset's release now reaches every gate through the OR
  ahead of its ``GATE`` pin. This is a setup path timed at the gate's
  clock pin, which lies ahead of its registers in the tree. In run 012
  the reset tree to ``u_merger`` already missed recovery by 0.176 ns at
  slow, so the enable of ``u_merger``'s gate is the likely first miss.

**R10.** The change is complete. The word and the valid bit of
``TFCI_LAST`` both take the registered result, and a dropped frame still
gives no update (R7). The benches and the model accept a register read
on either side of an update, so the extra cycle breaks nothing in the
testbench or the model. One path of the same kind remains, and
``scripts/long_paths.tcl`` cannot list it. A read of a SIR target runs
from ``request_addr`` in the south band to the target multiplexer in
``u_tpc`` in the north band and back into ``response_rdata`` within one
cycle. Its ends lie side by side, so a search by the distance between
start and end misses it. It met timing after run 012's second patch. We
suggest that the script measures the distance along the path's cells.

**R11.** The joined word and error are the same OR as before. Each
partition drives zero read data outside its acknowledge, and the join
takes each error bit with its own acknowledge. The core ORs the joined
words into the answer in every cycle that brings an acknowledge, so a
broadcast write whose partitions answer in different cycles still
gathers every error bit. The change misses one file list, though.
``designs/rake_part.json`` names the top's RTL files one by one for the
partition's bench, and ``rtl/top/rake_bus_join.sv`` is not among them.
Verilator then stops at the two ``rake_bus_join`` instances in
``rake_top.sv``, so no check of the partition that runs its bench can
start. The partition needs a new sign-off in any case, because its RTL
and SDC changed after its recorded pass and the top's ``levels`` check
needs that pass. The fix is one line in the list.

The same commit dropped the routing guides that were meant to keep
``cfg_wdata[14]`` off ``u_part1``. The join removes read data wires, not
``cfg_wdata``, so only the next routing run shows whether the short is
gone.

Both requests were taken up. The APB slave's request registers now load
only on ``start``, and the partition's bench list names
``rtl/top/rake_bus_join.sv``. The same reading led to arrival registers in
the TPC unit for the SIR words and the target writes, whose paths ran
over 2 mm between bands into logic (:doc:`spec`, section 'Changes after
the freeze').
