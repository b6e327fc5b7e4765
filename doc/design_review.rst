Design review
=============

The plan was reviewed against the requirements before design work began,
and a second reading of the plan later added R7 and R8. R9 to R11 come
from a reading of the first three changes made after the RTL freeze
(:doc:`spec`, section 'Changes after the freeze'). R12 onward come from a
reading of three flow changes made after run 014 (section 'Flow changes
after run 014' below), and R16 from a reading of the fix of R13 (section
'Partition crossings' below). R17 to R19 come from the misses of runs 017
to 019 (section 'Clock spread and register names' below), and R20 from
run 021's flat timing (section 'Liberty revision' below). R21 to R23 come
from the partitions of runs 024 to 026 (section 'Clock balance on routed
wires' below), R24 from run 028's flat timing (section 'Port budgets
in two views' below), R25 from a reading of the APB handshake's resets
and R26 from a simulation of R25's fix with short ``rst_n`` pulses
(section 'Reset-domain crossings' below). R27 comes from a stricter
antenna check of run 032's GDS (section 'Antennas at block edges' below). Each finding below was shown with a concrete failing
case. The fixes of R1 to R11 are part of :doc:`spec` and :doc:`floorplan`,
and each of those findings has a run that covers it. From R12 on, a fix
that has not been made is our request, and the last column says 'open'
until a run covers it. Bench runs are named by their ``+test=`` argument.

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
   * - R12
     - The partition's timing view was written with ``test_mode`` free, so
       ``rst_n`` reached every clock gate's enable through the reset bypass
       and the slow view asked for it 5.56 ns ahead of ``clk``. At the
       top's global routing every partition's ``rst_n``, driven from the
       top's reset synchroniser, then missed setup by about 2.6 ns against
       a requirement that only ``shift`` has.
     - medium
     - The views are written in a mode of their own (``view``), with
       ``test_mode`` held at 0 and ``scan_en`` free. In run 015's slow view
       ``rst_n`` has a setup of -1.299 ns and a hold of 1.335 ns, and
       ``test_mode`` has no arcs. The top's sign-off then no longer times
       ``rst_n`` through the bypass in ``shift``, and flat timing does
       (below).
     - sign-off's ``slack`` check of ``rake_top`` (run 018: 42 of 42), and
       ``check-flat-timing`` in ``shift`` at slow and fast on run 018's final
       netlists for the reset paths that the views leave out (run 018: no
       reset path among the misses; shift hold fails by 0.034 ns at the
       sample port, open)
   * - R13
     - With the new floorplan, ``cfg_addr[1]`` runs from its driver in the
       south band (x = 1,008 um) straight up over ``u_part0`` to a repair
       buffer in the horizontal channel (x = 897 um), and a planned
       repeater net does the same over ``u_part1`` at x = 2,855 um. Each
       lies in one 7.2 um column where global routing finds no TopMetal1
       capacity, and together they make 386 of the 398 overflow.
       ``cfg_wdata[14]`` crossed ``u_part1`` in the same way in run 012 and
       shorted its VSS strap at 2,085.22 um.
     - high
     - Every net that crosses a partition upright is planned, also when a
       repair after the clock stage makes it. It gets a repeater at each
       edge of the partition on an x midway between two of the partition's
       TopMetal1 supply straps, or it goes up the vertical channel. The
       global route is checked for TopMetal1 overflow over the partitions.
     - sign-off's ``routing`` and ``lvs`` checks of ``rake_top``
       (run 018: both pass, no net on TopMetal1 over a partition)
   * - R14
     - The north band gave eight rows to the south band. In run 016's
       global placement its cells needed 73% of its free area, so the
       placer raised the 0.6 target density to a uniform 0.73 there
       (GPL-0302) and had no room to draw the TFCI and TPC logic together.
       After repair the band holds 74.5% of its rows, before the clock
       stage, hold repair, the repair on global routes and the patch add
       their cells. Apart from one scan path between partitions, the least
       ``clk`` setup slack at that placement is ``u_tpc/input_target[1]``
       in this band (+0.03 ns with ideal clocks).
     - medium
     - The north band keeps its 219.24 um, and the die grows by the south
       band's extra 30.24 um to 3,479.70 um (aspect ratio 1.08). The flow's
       settings and :doc:`floorplan` give the band's measured figures.
     - sign-off's ``slack`` and ``routing`` checks of ``rake_top``
       (run 018: both pass; the die kept its locked outline, so the band
       stayed at 189.0 um)
   * - R15
     - The ECO balances the port registers' clocks before it routes the
       whole partition again, on a tree whose newest clock nets have no
       wires yet, and no later step measures them again. In run 015 the
       step moved no register, and sign-off's timing of the same layout
       spreads the registers on port paths twice as wide as the step
       measured them (below).
     - medium
     - The patch stage measures the port registers again on its extracted
       wires at every corner, with sign-off's set (the ends of timed paths
       from and to ports, the two stages of ``u_reset/u_sync`` included),
       and moves or delays them before its incremental route. A late
       register that no net above its leaf can serve stops the stage.
     - sign-off's ``clocks`` check of ``rake_part`` (run 017: 10 of 10,
       with the patch's clock balance)
   * - R16
     - The first fix of R13 (commit ``45800cd``) sent upright crossings
       round the partitions only after the last repair of the route repair
       stage. On run 018's placement the detour of ``net22356`` took its
       far load from -0.397 to -1.465 ns of setup on placement estimates,
       and nothing repaired it before the patch. The patch stage could
       still make crossings and never looked for them, and the guide check
       tested only each guide's centre.
     - high
     - Detour before the repair of each stage (clock stage and route
       repair), sizing repair after the second detour, a detour in the
       patch, the detour buffers kept from unbuffering, and the guide check
       by overlap (commit ``89eca0f``, below).
     - global routing of run 018 (no overflow on any layer, the guide
       check names no net), sign-off's ``slack``, ``routing`` and ``lvs``
       checks of ``rake_top`` (run 018: all pass)
   * - R17
     - The top's tree builder served each band from one root at the band's
       middle. In run 018 it left nets of up to 3 mm with its buffers at
       the far end from their loads: ``clknet_3_7_2_clknet_flops_north``
       ran from x = 591 um to leaves at 2,400 to 3,528 um (0.79 pF, 0.76
       ns of wire at slow), and flat timing missed setup by 0.186 ns inside
       the TFCI unit, whose launching register sat on that net.
     - high
     - Each band's loads split into segments of at most 900 um along the
       band, each with its own roots at its centre, fed by trunk buffers
       from the band's middle (section 'Clock spread and register names').
     - flat timing of run 021: skew 0.571 ns over the four partitions at
       slow, every port flop group within 0.3 ns, hold met at both
       corners; sign-off's ``clocks`` 16 of 16 and ``slack`` 42 of 42 in
       run 021's partial run (its whole run, with ``drc``, is to come)
   * - R18
     - The partition's ECO copies a clock leaf driver to the centre of its
       far loads, and the patch put a buffer beside a register with a slow
       edge on the same leaf. Both made registers late: run 017's latest
       register arrived 0.62 ns after the median, and the partition's own
       spread (0.76 ns) exceeded the 0.7 ns allowed for all four
       partitions.
     - high
     - The patch feeds each late or slow register, in groups of at most 8
       within 40 um, from a buffer beside them on an earlier net of the
       same tree that has room for a load.
     - run 020: the partition's spread 0.582 ns at slow, sign-off's
       ``clocks`` 10 of 10 and SIGNOFF PASS; run 021's flat skew 0.571 ns
   * - R19
     - Sign-off's ``rtl`` check pairs registers by name. Yosys folds the
       eight entries of each of the three finger rings into two memory
       words of four, so the netlist's ``ring[0]`` and ``ring[1]`` hold
       other bits than the RTL's, and the check failed on 836 registers
       (run 017) and then on 380 more (run 019).
     - medium
     - The three rings are listed as moved registers (``[[retimed]]``),
       compared by the check's random runs.
     - run 020: ``rtl`` 7 of 7 in the partition's SIGNOFF PASS
   * - R20
     - The flow and sign-off read the flow platform's copy of the kit's
       standard-cell Liberty (revision 0.1.3); the kit ships revision
       0.1.4, whose input capacitance ranges make some paths slower. Flat
       timing, which reads the kit's revision, failed setup at slow by
       -0.191 ns on three top paths of buffer chains at fanout 8 that the
       flow had seen as met (run 021).
     - high
     - The flow platform takes the kit's standard-cell Liberty
       (``scripts/ihp_setup.sh``, commit ``cc7b431``), so that every stage
       times and repairs against revision 0.1.4.
     - run 023: the top's patch with revision 0.1.4, flat timing met in
       both modes at slow and fast, top SIGNOFF PASS; the partition and
       the top's earlier stages only in a build from scratch (open)
   * - R21
     - The partition's patch balanced its registers' clocks by timing in
       which every new buffer's net had no wire. Three buffers that it hung
       on ``clknet_4_5_0`` of ``despread_clk`` slowed that net's other
       branches after routing, and a delay buffer ahead of a net that fed
       a lower leaf delayed that leaf twice: run 024's partition spread its
       registers over 0.743 ns at slow, more than the 0.7 ns allowed for
       all four partitions.
     - high
     - The patch first makes the late registers' tree buffers stronger
       (sizes keep the extracted wires), takes the tree builder's delay
       buffers out of a late gate's path, delays only a net's registers,
       and puts a pulled register's buffer beside its feed's driver. A new
       stage measures the spread on the patched partition's extracted
       wires and resizes again over 0.55 ns (commit ``b506fed``).
     - run 025: 0.504 ns in the partition's slow view; the clean chain's
       top skew (open); a tree planned in the clock stage tried to global
       routing in run 027
   * - R22
     - A diode is a load in Liberty's fanout limit of 8. Antenna repair in
       the partition's patch put one on a net that repair had left at 8
       loads (run 025: the scan enable net from ``fanout20240``, 9 loads),
       which sign-off's ``electrical`` check would fail.
     - medium
     - The new stage after the patch splits every net over 8 loads, its
       far loads behind a new buffer (commit ``f52db91``).
     - run 025: no fanout violator in the final report; run 026's
       partition sign-off, electrical 19 of 19
   * - R23
     - R21's patch feeds a late register from an earlier net through a
       buffer beside that net's driver. The registers that the ECO had
       buffered for a slow edge were late for that reason, were pulled,
       and ended on a long wire again: run 026's partition sign-off failed
       ``clocks`` on six of them, up to 225 ps at typical against 150 ps.
     - high
     - Stage ``5_6_clock`` gives each register over the ECO's 0.15 ns edge
       at slow, on the patched and extracted wires, its own buffer again
       (commit ``a0c3a8e``), and repairs their hold with 0.25 ns of
       uncertainty, since the buffer's input wire is not extracted in that
       session (commit ``2a1f43e``; the first rebuild ended at -0.056 ns
       hold at fast).
     - run 026: final report hold +0.053 ns at fast, 8 registers buffered;
       partition sign-off after the fix (see run 026)
   * - R24
     - The top's port budgets count from the mean clock arrival over the
       registers that a session sees. The flow's view, with each partition
       as its timing view, sees the top's 7,051 registers (mean 1.900 ns
       at fast); flat timing sees the partitions' 25,360 too (1.755 ns).
       A path from an input port starts 0.145 ns earlier in flat timing:
       run 028's ``scan_in[4]`` to ``u_apb_core/link_rdata[10]`` had
       -0.004 ns of hold at fast there and +0.158 ns in the ECO's view,
       over its 0.06 ns margin.
     - medium
     - The top's ECO holds paths from input ports to ``clk`` registers to
       0.21 ns in its view (0.06 ns and 0.15 ns for the offset), and prints
       the mean that it reads (commit ``d2209d6``).
     - run 029: flat hold +0.053 ns at fast in both modes
   * - R25
     - Each reset, asserted between two edges of the other clock, changed
       a signal that several of that clock's registers sampled. ``rst_n``
       dropped ``core_ready`` between ``pclk`` edges, and a capture of
       ``link_req`` from ``start`` with ``state`` from ``refuse`` left the
       request high, the core side in ARM and the next access without
       ``pready``. ``presetn`` cleared the core side's state between
       ``clk`` edges, so a SIR target, ``SCRATCH`` or a broadcast
       partition write could be applied in part.
     - high
     - ``core_ready`` leaves a ``pclk`` synchroniser
       (``u_core_ready_sync``), so it changes only at ``pclk`` edges, and
       ``presetn`` reaches the core side as a synchronous clear through a
       second ``clk`` synchroniser (``u_link_sync``). The first ``clk``
       synchroniser holds a ``presetn`` pulse of any length for a whole
       ``clk`` period, and ``link_up`` holds the core's reset until the APB
       side has seen it (R26).
     - bench ``tests/unit/reset_cross`` (two copies of the top, every
       capture that differs between a reset just before and just after
       the edge, short pulses) passes, and fails on the RTL before the fix
       (``tests/cases/reset_cross``); sign-off bench ``resets``
   * - R26
     - After an ``rst_n`` pulse of a few ns on R25's RTL, the APB side
       started a write of ``SCRATCH`` on its old view of ``core_ready`` and
       aborted it with ``pslverr`` one ``pclk`` edge later, but the core
       side had already left reset and carried it out. Its late
       acknowledge answered the next access, and each access that followed
       at once then took its predecessor's answer.
     - high
     - After ``rst_n`` the core side takes no request until it sees the
       APB side's idle flag (``link_idle``, raised one ``pclk`` edge after
       ``core_ready`` was low) with the request low, and no sooner than the
       seventh ``clk`` edge after its reset ends. Only then does it set
       ``link_up``, from which ``core_ready`` comes. ``presetn`` leaves
       ``link_up`` set.
     - bench ``tests/unit/reset_pulse`` passes, and fails on R25's RTL
       (``tests/cases/reset_pulse``); bench ``tests/unit/reset_cross``;
       sign-off bench ``resets``
   * - R27
     - Run 032's GDS broke the antenna rule where a wire meets a hardened
       block: three address inputs of a symbol-buffer SRAM in the
       partition (up to 262 against 200 on Metal4, the SRAM's own wire
       included) and two partition scan inputs at the top (2,463 on
       Metal4 and 364 on Metal3). ``check_antennas`` and sign-off's
       ``antenna`` check passed, since they see neither the metal nor the
       gates inside a macro.
     - medium
     - Every SRAM input, every gate behind a partition input port and, at
       the top, every partition input and every gate that a partition
       drives keeps a diode or a driver within 25 um on its net. Each
       stage that adds cells after routing begins adds the missing ones.
       The partition's abstract gives each input a gate area of
       0.06 um2.
     - own check ``antenna_gds`` on both levels' GDS of run 033 (a
       stricter copy of the kit's antenna deck), which fails on run 033's
       partition without its diodes, and its case
       (``tests/cases/antenna_gds``)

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

Flow changes after run 014
--------------------------

We read three flow changes made after run 014 against the scripts, the
partition's timing views, the logs that runs 015 and 016 have written so
far and sign-off's timing reports of run 015's partition.

**R12.** The change is needed, and it is right for ``func``. There the
partition's ``rst_n`` reaches only its synchroniser, so the old view's
requirement belonged to ``shift`` alone and was applied at the ``func``
period. Sign-off loads one Liberty per corner for both modes, so the top's
``shift`` timing now takes the same view. ``scan_en`` and ``test_mode``
are held by case analysis at the top in both modes, so their arcs are
never checked in either view, and the ``scan_in`` and ``scan_out`` arcs do
not depend on ``test_mode``.

What the top's sign-off loses is ``rst_n`` in ``shift``, from the top's
port through the bypass in ``u_reset``, the reset chains and each
partition's bypass (``rake_part_reset``) to the clear of every register,
and through the OR ahead of each gate (R9) to every gate's enable. In run
015's partition these are 1,705 register clears and 22 gate enables a
copy. Their recovery and setup keep more than 23 ns in the partition's own
``shift`` timing at slow. Removal is the close check, and the view now
carries a removal requirement for ``rst_n`` from the synchroniser only. In
the partition's ``shift`` timing at fast, the bypass's worst removal
(``u_dsp/u_combiner/g_sum[3].tfci_q[25]``) needs ``rst_n`` 0.857 ns after
the edge at the partition's ``clk`` pin, and the synchroniser 0.818 ns. On
this layout the top therefore checks a removal that falls 0.04 ns short of
the strictest one.

``check-flat-timing`` in ``shift`` reads the top's SDC with both netlists,
so ``test_mode`` opens both bypasses and ``rst_n`` keeps its port budgets.
The timer checks recovery and removal by default, so the sessions at slow
and fast time exactly these paths, and they cover the loss. Flat timing is
our own check, sign-off does not judge it, and it last ran on run 012,
where ``shift`` hold failed by 0.230 ns at fast on ``presetn``. The reset
paths into the partitions stay open until it passes on run 016. The view
needs no further change.

**R13.** None of the top flow's three steps for crossing nets covers a net
from the south band to the horizontal channel over a partition.

* ``steer_crossing_nets`` takes only nets whose pins all lie between the
  south and north bands and that cross the vertical channel's middle, and
  it runs once, before repair. A net with a pin in the south band is
  skipped, and the channel buffer of ``cfg_addr[1]`` is made by repair
  afterwards.
* ``join_bands`` moves a repair buffer with several loads into the nearest
  region by its own position. That put the buffer of ``cfg_addr[1]`` into
  the horizontal channel, and the step never looks at where the buffer's
  driver stands.
* ``plan_repeaters`` takes only the nets with one load that exist at the
  clock stage. Its cost weighs level runs over a partition and leaves
  upright ones at their length, so from the south band to the channel it
  chooses the straight run up the partition, with repeaters only at the
  partition's edges. The planned net over ``u_part1`` is such a plan.

The repairs after the clock stage, on the global routes and in the patch,
add buffers that only ``join_bands`` places.

Over a partition only TopMetal1 runs upright, between the partition's
supply straps, which are 2.2 um wide and alternate VDD and VSS every
37.8 um. Under ``cfg_addr[1]`` the straps of ``u_part0`` lie at 899.78
(VSS), 937.58 (VDD), 975.38 (VSS) and 1,013.18 um (VDD). Where global
routing sees no capacity, detailed routing must find a track outside the
net's guide for about 1.5 mm beside these straps. In run 012 that ended in
the short of ``cfg_wdata[14]``, which lies on one of ``u_part1``'s VSS
straps. The crossing is therefore a real risk, and R11's short is not yet
shown to be gone. The floorplan notes give the new overflow as 12 on
Metal2 to Metal5 and leave out the TopMetal1 overflow. They also name run
015 for it, which is the partition's run, while the top's is run 016.

**R14.** The flow's settings still say that the north band holds its cells
at about 50% before repair and that no band passes 55% after it, and they
give about 58% for the new band, where run 016 measured 60.5% at the
floorplan. The global route given with the change found only 12 overflow
on Metal2 to Metal5, so tracks were not the limit there. The risk lies in
placement and timing. The band is spread evenly, the later stages add
cells to a band that is already full, and the TFCI and TPC units hold the
long paths for which R10 and the TPC unit's arrival registers were made.
Growing the die costs 0.9% of its area and keeps the outline within the
aspect limit.

**R15.** Rebuilt from sign-off's endpoint report in ``func``, the
registers on port paths are those that end a path from an input port or
start one to an output port. In run 015 there are 253 of them, as sign-off
counted in run 013, among them the scan chains' ends and the two stages of
``u_reset/u_sync``, whose recovery and removal paths start at ``rst_n``.
The ECO leaves ``rst_n`` out, which explains the difference between its
251 and sign-off's 253. The synchroniser stood 0.036 ns before the mean in
run 015. In ``shift`` every register that ``rst_n`` clears through the
bypass is on a port path, against a limit of 3% of the 40 ns period. The
farthest of them stood 0.41 ns from their mean at slow, so the ECO needs
only the ``func`` set.

A move never crosses a clock gate. The climb from a late register's leaf
net follows only drivers named ``sg13g2_buf_*`` and stops at a gate's
output, so the new buffer hangs from a net of the same gated branch. A
late register whose leaf net the gate drives itself has no net above it,
and the step then prints a line and goes on.

Nothing after the step reverses a move. The ECO then repairs hold, buffers
SRAM pins, legalises the new buffers and routes every net again, and the
patch repairs without touching clock nets. The step reads the tree before
that reroute, though, while the ECO's own new clock nets (five delay
buffers, three copied drivers and six sink buffers in run 015) have no
wires, and nothing measures the port registers afterwards. Run 015 shows
the effect at slow.

.. table:: Port register clocks in run 015 at slow

   ========================= =============== ===============
   figure                    ECO step        sign-off timing
   ========================= =============== ===============
   registers                 251             253
   earliest                  2.522 ns        2.377 ns
   latest                    2.774 ns        2.908 ns
   mean                      2.643 ns        2.636 ns
   farthest from the mean    0.131 ns        0.273 ns
   ========================= =============== ===============

The farthest registers are ``sir_interf`` after the mean and
``u_readout/skid_valid`` 0.258 ns before it. The ECO reads late arrivals
and sign-off the midpoint of early and late, which accounts for 5% of the
latencies but not for a spread that doubled. The extremes moved out by
about 0.14 ns, nearly all of the 0.15 ns that the step keeps below
sign-off's 0.5 ns, so a register that the step leaves just inside its
bound can fail sign-off. In run 015 the farthest register stays inside the
limit at every corner (0.248 ns at typical and 0.204 ns at fast).

Partition crossings
-------------------

R13 assumed that global routing lacked TopMetal1 capacity in single
columns between the partition's straps. On run 018's placement it lacks it
everywhere over a partition outside the Metal5 strips: along x = 1,000 um
every gcell over ``u_part0`` showed its TopMetal1 capacity used up, and
inside the strips two of three tracks were free. A variant that put the
crossing between two straps kept its 193 overflow. The partition's
abstract leaves TopMetal1 open, and why the router blocks it there was not
found; the installed router's source was not read. The fix therefore keeps
top signals off TopMetal1 over the partitions: ``plan_repeaters`` weighs an
upright run over a partition like a level one, and ``detour_crossings``
sends a crossing round through the band or channel beside the partition,
with a buffer below and one above it.

We read commit ``45800cd`` against the scripts and ran short sessions on
run 018's placed top (placement estimates, ideal clocks):

* The detour of ``net22356`` adds about 1.4 mm of wire and a 1.55 mm side
  net, and took its far load from -0.397 to -1.465 ns, the worst setup of
  the design at that point. The second call came after the stage's last
  repair, so such a loss would reach routing unrepaired (R16).
* The patch adds buffers, and ``join_bands`` places them by their own
  position, the way ``cfg_addr[1]``'s buffer reached the channel in run
  016. The patch neither detoured nor checked.
* The guide check took a guide's centre. A long guide whose centre falls
  in a strip or the channel was not counted.
* ``detour_crossings`` leaves to the router a net whose far loads lie
  outside the partition's x range (44 nets on this placement) or whose
  driver does (19 nets and 4 ports). In every session the router took these
  round the partitions. The far buffer stands beside the partition, so a
  net that also crosses the partition above is left to the router there too.
* The planned repeaters in the vertical channel rose from 100 to 225, about
  9% of its rows.
* Gated clock nets are not typed as clocks, and the detour skipped only
  typed ones.

Commit ``89eca0f`` takes up the first three points and the last: the detour
runs before each stage's repair, the second one in the route repair stage is
followed by sizing only, the patch detours its own crossings and prints the
guide check, the buffers are do-not-touch, clock gate outputs are skipped,
and the check counts a TopMetal1 guide that reaches over 20 um into a
partition outside the strips. On the placement it names ``net22356``
without the detour and no net with it. Whether the loss is repaired, and
whether detailed routing leaves TopMetal1 over the partitions clean, is for
run 018's routed top and its sign-off.

Run 018 routed the top with the fix: no overflow on any layer at global
routing, no router violation after five iterations, and sign-off's
``routing``, ``lvs``, ``antenna`` and ``slack`` checks pass. The detour
also moved four ``scan_out`` ports to new nets, whose old nets kept the
ports' names, and the netlist writer merged each pair; sign-off's
``structure`` check found the loops, and the final stage now renames such
nets (commit ``8960ee9``, :doc:`../runs/018_top_sixth_pass`).


Clock spread and register names
-------------------------------

R17 to R19 were found by reading run 017's and run 018's misses: the
flat timing paths and clock arrivals of both levels, a histogram of the
partition's register arrivals, and the names that the ``rtl`` check could
not pair.

R17. Flat timing's worst setup path (run 018, -0.186 ns at slow) started
at ``u_tfci/input_index[1][3]``, whose clock arrived 0.76 ns late through
one net of the north band's flop tree: the tree builder had placed
``clkbuf_3_7_2_clknet_flops_north`` at x = 591 um and its five leaves at
2,400 to 3,528 um. Thirteen more nets of the band trees spanned over 700 um,
the longest 2,080 um (``gates_north``) and 2,001 um (``flops_east``); the
latter put ``u_port3/sir_valid`` 0.42 ns behind its neighbours and missed
hold at fast. The fix (``flow/rake_top/cts.tcl``, ARMS) splits each band's
clock gates and flops into segments of at most ``clock_band_segment``
(900 um) along the band. Each segment gets its own gate root and flop root
at the centre of their loads, fed by trunk buffers along the band's middle,
and each root is a group of the balance. On the top's placement the
longest net that the tree builder then made was 585 um, and the top's
registers came within -0.176 to +0.136 ns of the partitions' mean at slow
(run 018: -0.180 to +0.310).

R18. Run 017's partition spread its registers over 0.81 ns at slow. Six
registers made the last 0.33 ns: behind the ECO's copy of a leaf driver,
placed at the centre of loads up to 300 um apart, and behind sink buffers
that the ECO and the patch put on the same slow leaf. The fix, in the
patch, feeds each late register and each one with a slow edge from an
earlier net of its own tree, through a buffer beside it (run 020).

R19. See :doc:`../runs/019_partition_rtl_rings`. Listing the rings as
moved registers leaves their contents to the check's 64 random runs; a
fault that only the rings' bits show could pass there. Equivalence between
the synthesised and the final netlist still pairs the rings' registers one
by one, so only the step from RTL to synthesis rests on the random runs.

Liberty revision
----------------

R20 was found by reading run 021's flat timing paths next to the flow's:
the same netlists and SPEF files gave -0.191 ns with the kit's Liberty
and +0.003 ns with the platform's. A comparison of the two files at slow
showed input capacitance ranges on every pin as the main change between
revisions 0.1.3 and 0.1.4, with 24 changed pin capacitances and about 420
table rows that moved by at most 0.015 in their unit.
Sign-off still reads the platform's copy; the flow now repairs against the
more pessimistic revision, so that sign-off's slack and flat timing's agree
within the ranges (run 023: sign-off +0.048 ns, flat timing +0.040 ns).


Clock balance on routed wires
-----------------------------

R21 and R22 were found by reading run 024's final partition and run 025's
first patch: the clock paths of the latest and earliest registers, with
arrival, edge and load at each buffer, the routed parasitics of the long
nets, and the final report's violators (:doc:`../runs/025_partition_clock_balance`).
R18's fix fed late registers from earlier nets through buffers beside them,
which moves the long wire onto the feeding net, where the patch's timing
did not see it. Balancing by sizes alone is judged on the routed wires, but
it cannot make a register earlier than its tree's strongest buffers allow,
and the long branch net under ``clkbuf_5_10_0`` of ``despread_clk`` that
the clock stage built is still there. A tree planned in the clock stage (a
balanced trunk to the logic band and both SRAM rows) has not been built.

R23 was found by the first whole sign-off run of that partition (run 026).
The ECO's sink buffers and the patch's pulls worked against each other:
the first made a register late to give it a sharp edge, and the second
took the lateness away together with the edge. Run 027 looked for the
spread in the clock stage itself and found it in the tree builder's
balancing of the clock gates and SRAMs (leaves across the whole core, and
some new nets timed with the signal wire RC). Its change brings the
spread at global routing from 0.744 to 0.413 ns, but has not been routed.


Port budgets in two views
-------------------------

R24 was found by reading run 028's flat timing path into
``u_apb_core/link_rdata[10]`` next to the ECO's hold list, and by printing
``mean_clock_arrival clk fast`` in an OpenROAD session on the final top and
in an OpenSTA session on both levels' netlists (:doc:`../runs/029_eco_port_hold`).
The same offset moves the required times of output ports earlier in flat
timing, which costs setup (0.145 ns at fast; the offset at slow was not
printed); run 029's worst flat setup path (+0.227 ns at slow) ends at a
register, ``u_apb_core/link_rdata[9]``, not at a port. The ECO's
offset is a figure of run 028's top, not computed in the stage: a top whose
tree moves the top's registers against the partitions' changes it, and the
stage's log prints the mean of its own view for that reason.


Reset-domain crossings
----------------------

R25 was found by reading the reset paths of the APB handshake against the
registers that sample them. Sign-off's ``crossings`` check does not judge
reset-domain crossings, and RTL simulation changes every register at
once, so neither could show it. The bench in ``tests/unit/reset_cross``
runs two copies of the top with the reset 50 ps before and 50 ps after a
clock edge, lists the registers whose values then differ, and runs every
mix of them (or a seeded sample when there are more than six items). On
the RTL before the fix 3,097 of 9,021 runs failed: a stuck ``link_req``
after ``rst_n``, ``SCRATCH`` with only its even bits written, and a
broadcast write taken by one partition of four. After it, only the first
stages of the synchronisers and gates that the reset itself opens differ,
and all 4,854 runs pass.

Two weaknesses remain, both found by reasoning and not shown by a run.

* ``presetn`` clears ``link_req`` asynchronously in ``pclk``. If the
  reset reaches ``state`` just before the edge where a transfer starts and
  ``link_req`` just after it, a short pulse on ``link_req`` goes with
  request fields loaded in part. A mixed write then needs the core's
  request synchroniser to catch the pulse and ``u_link_sync`` to miss the
  reset at the same ``clk`` edge, since the synchronous clear otherwise
  takes the core side to ARM before it decodes. The bench cannot represent
  a caught short pulse.
* A partition's late ``cfg_ack`` for an access that ``presetn`` abandoned
  could reach the next access. The next request reaches the core at least
  four ``pclk`` cycles after ``presetn`` rises, well after the few ``clk``
  cycles of a partition's answer, so this cannot happen at the specified
  clocks.

R26 came from a simulation of R25's fix with ``rst_n`` pulses of a few ns
that fall just after the ``pclk`` edge at which the APB side starts an
access. The APB side aborts a transfer once it sees the core's reset, and
the core side, out of reset again, may already hold that request. That
breaks the four-phase handshake, and nothing on the APB side can tell
whether it happened. The core side therefore takes no request after
``rst_n`` until the APB side reports through ``link_idle`` that it has
seen the reset, after which it aborts nothing.

The count of seven ``clk`` edges covers a second pulse. If the APB side
sees the ``link_up`` of a first reset and starts a transfer while a
second reset has already cleared ``link_up``, the core side still sees the
first reset's ``link_idle`` for up to two ``pclk`` and two ``clk`` periods
(60 ns) after the second reset begins. Seven edges after the release take
at least 80 ns. The argument rests on the specified clocks (``pclk`` at
50 MHz). At the same clocks the count alone also outlasts the APB side's
reaction to a single pulse, so the idle flag decides only at a slower
``pclk``, which the bench in ``tests/unit/reset_pulse`` runs as well.

That bench drives one copy of the top with the partition stub. It sweeps
12 ``clk`` phases, the fall from 0.5 to 10 ns after the ``pclk`` edges
around an access's start, pulses of 0.5 to 14 ns, accesses that start at
once or wait for the previous handshake, cut writes, reads and partition
accesses, a second pulse 0 to 40 ns after ``link_up`` rises, and ``pclk``
at 80 and 120 ns. It checks every answer at the ports against a model of
``SCRATCH`` and one partition word. Its limits:

* A count of 3 to 5 edges passes it as well as 6. At 50 MHz ``pclk`` a
  count of 3 is the smallest that is safe, and 0 to 2 fail in the
  second-pulse sweep, so 6 leaves three edges of margin that no run
  measures.
* A second pulse with ``pclk`` at 40 ns (25 MHz) failed 24 of 3,528 runs
  in a trial sweep with a write refused and taken. The count's argument
  needs a ``pclk`` period under three ``clk`` periods, so the sweep is not
  part of the bench, and the specification's 50 MHz ``pclk`` is a
  condition of the fix.
* Gate delays are not modelled, so the bench checks the end of the reset
  against 9 ``clk`` and 2 ``pclk`` cycles, one ``clk`` cycle inside the
  specification's figure.

Antennas at block edges
-----------------------

The kit's antenna deck counts a net as protected once any diode is on it,
whatever metal joins the diode. We run a copy of it in which a layer's
metal counts until a diode, or a driver's diffusion, joins the gate's net
through that layer or a lower one, on each level's GDS with the SRAMs and
the partitions merged in. It found R27 in run 032. ``check_antennas``
reads the SRAMs' gate areas from their LEF, but not the SRAMs' own wire
to the gate, which takes up to 41% of the limit (``ANTENNAMAXAREACAR``
of 82.4 on the 512x32 macro's address pins in the kit's LEF), and the
partition's abstract carried no antenna values at all.

The fix protects each pin where it meets the block rather than waiting
for a report, because a rerouted net moves the faults to other nets. A
diode goes in only where no diode or driver of the net stands within
25 um of the pin, so the short wire between them lies on the lowest
metals. At the top the abstract's gate area of 0.06 um2 (below the
smallest input gate of the cell library, 0.0975 um2) lets
``check_antennas`` and the top's sign-off count the partition's inputs,
and it leaves out the partition's own diodes, so the top protects its
wires by itself. The check has one allowance: a metal ratio up to 220
against the limit of 200 stands, with a note.

