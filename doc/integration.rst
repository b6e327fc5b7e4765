Integration notes
=================

Vaslui-RAKE is handed to the chip as one hard block, ``rake_top``. It
contains four copies of the hardened partition ``rake_part``, the top's
logic in four bands around them, and 20 SRAM macros inside the partitions.
The block has one core clock ``clk`` (99.84 MHz), one APB clock ``pclk``
(50 MHz, asynchronous to ``clk``), two active-low resets and one supply
pair, ``VDD`` and ``VSS``. Ports and registers are specified in
:doc:`interface`, and the floorplan and clock tree are derived in
:doc:`floorplan`.

Each figure below names the run that produced it (records in
``runs/``). The current state is run 033, which built both levels again
with antenna diodes where wires meet the SRAMs and the partitions (design
review R27).
Each level has a SIGNOFF PASS from its own whole run, and every own check
passes on them. The README gives the verdicts. Figures from runs 018 to
023 are of earlier states. Pins and outline did not change since run 018
(the pin orders written from run 033 are the same), and the scan chains
gained the four synchroniser flops of commit ``f23850f`` and the flags and
count of commit ``ff773d1``. A figure that
misses its limit or has not been measured on this state is marked open.

Outline
-------

The block is designed to be placed unrotated (R0). Its pin edges then face
the sample source (west), the channel decoder (east), the downlink (north)
and the APB and clock generator (south). All pins lie on the outline.

.. table:: Outline of ``rake_top``

   ============================== ================================================ =========================
   item                           value                                            source
   ============================== ================================================ =========================
   block outline                  3,763.36 x 3,449.46 um (aspect ratio 1.09)       run 008, fixed at freeze
   block area                     12,981,560 um2 (goal 12,981,000 to 12,982,000)   width times height
   core margins                   10.08 um west and east, 7.56 um south and north  top settings
   partition outline              1,650 x 1,542.24 um                              run 007, fixed at freeze
   channels between partitions    40.00 um vertical, 39.90 um horizontal           run 018 (own check)
   bands (rows only)              west 181.44, east 201.6, north 189.0,            top settings
                                  south 105.84 um
   partition halo in the top      10.08 um beside, 7.56 um above and below         top settings
   ============================== ================================================ =========================

The partitions are placed as below. The lower-left corners follow from the
margins, bands, halos and channels above.

.. table:: Partition placement in the block's frame

   ========= =========== ============= ========================
   instance  orientation position      lower-left corner (um)
   ========= =========== ============= ========================
   u_part0   R0          southwest     201.6, 120.96
   u_part1   MY          southeast     1,891.6, 120.96
   u_part2   MX          northwest     201.6, 1,703.1
   u_part3   R180        northeast     1,891.6, 1,703.1
   ========= =========== ============= ========================

Routing layers
~~~~~~~~~~~~~~

The block uses all routing layers of the kit over its outline. The only
layer above the top's signals is TopMetal2, which carries the block's
supply straps and no signal.

.. list-table:: Routing layers
   :header-rows: 1
   :widths: 14 43 43

   * - layer
     - partition
     - top
   * - Metal1
     - cell pins and rails
     - cell pins and rails in the bands and channels
   * - Metal2 to Metal4
     - signals, closed in the partition's abstract
     - signals in the bands and channels, with the pins of the west and
       east edges on Metal3 and those of the north and south edges on Metal4
   * - Metal5
     - signals, and stripes of 2 um at a 30 um pitch over each SRAM's
       Metal4 supply pins, closed in the abstract except for four strips
       left to the top
     - horizontal signals in the bands, the channels and the strips
   * - TopMetal1
     - supply straps of 2.2 um at a 75.6 um pitch, which are its supply pins
     - signals (running over the partitions between their straps), and
       supply straps of 2.2 um at a 30.24 um pitch over the bands only
   * - TopMetal2
     - not used
     - supply straps of 5.0 um at a 75.6 um pitch, which are the block's
       supply pins

Keep-outs and strips
~~~~~~~~~~~~~~~~~~~~

The keep-outs are internal to the block:

* Inside a partition, halos of 15 um beside and 10 um above and below each
  SRAM keep standard cells off its edges.
* In the top, no rows lie over the partitions or in their halos. The
  channels have rows for repeaters and the clock trunk, and hold no
  unit.
* The top's TopMetal1 band straps are held off the partitions, whose
  TopMetal1 is left to the top's signals between the partition straps.

Each partition leaves four horizontal strips of Metal5, 40 um high, free of
partition signals for the top's wires across the die. Only the partition
grid's via pads stand in them. They are symmetric about the middle of the
partition, so the mirrored copies in the upper row give the same set of
heights.

.. table:: Metal5 strips (y ranges in um)

   ===== ==================== ====================== ======================
   strip partition frame      u_part0 and u_part1    u_part2 and u_part3
   ===== ==================== ====================== ======================
   0     420 to 460           540.96 to 580.96       2,123.10 to 2,163.10
   1     560 to 600           680.96 to 720.96       2,263.10 to 2,303.10
   2     942.24 to 982.24     1,063.20 to 1,103.20   2,645.34 to 2,685.34
   3     1,082.24 to 1,122.24 1,203.20 to 1,243.20   2,785.34 to 2,825.34
   ===== ==================== ====================== ======================

The block-frame ranges add the partition's lower-left y to the strips, or
for the upper row the mirrored strips, which are the same set. A net
between the west and east sides takes the horizontal channel (up to 40
nets) or one of the eight strips (up to 20 nets each).

Pins
----

Pins are 1.0 um long, one every three tracks of the edge's layer on the
west, east and north edges (1.26 um on Metal3, 1.44 um on Metal4) and one
every six tracks on the south edge (2.88 um), with the space of ten pins
between groups. Within a group the ports follow the order of the table, and the
bits of a bus run from bit 0 upward. West and east groups run from south to north, and north
and south groups from west to east. The generated pin order is in
``doc/pins/rake_top.txt``.

.. list-table:: ``rake_top`` pins by edge
   :header-rows: 1
   :widths: 9 9 14 44 24

   * - edge
     - layer
     - interface
     - ports in order
     - centre of the groups
   * - west
     - Metal3
     - samples
     - ``samp_valid``, ``samp_data[31:0]``
     - horizontal channel, y = 1,683.15 um
   * - east
     - Metal3
     - soft symbols
     - ``sym_tvalid``, ``sym_tready``, ``sym_tlast``, ``sym_tid[3:0]``,
       ``sym_tdata[31:0]``
     - horizontal channel, y = 1,683.15 um
   * - north
     - Metal4
     - TFCI, then TPC
     - ``tfci_valid``, ``tfci_user[3:0]``, ``tfci_data[9:0]``, then
       ``tpc_valid``, ``tpc_user[3:0]``, ``tpc_bit``
     - vertical channel, x = 1,871.6 um
   * - south
     - Metal4
     - scan, then APB
     - ``scan_en``, ``test_mode``, ``scan_in[5:0]``, ``scan_out[5:0]``, then
       ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``,
       ``paddr[11:0]``, ``pwdata[31:0]``, ``pready``, ``pslverr``,
       ``prdata[31:0]``
     - x = 700 um, under ``u_part0``
   * - south
     - Metal4
     - clock and reset
     - ``clk``, ``rst_n``
     - the first two pins from the west end, from x = 20 um

The channel centres follow from the placement above. The south groups sit
under ``u_part0`` rather than at the vertical channel, because the APB side
and the register bus overflowed the south band there (run 014). The edges
hold 33 (west), 39 (east), 21 (north) and 99 (south, ``clk`` and ``rst_n``
included) pins (run 018).

Each switching port has an ``sg13g2_buf_4`` beside its pin, and each output
is driven by its port register through that buffer with no logic between.
Some ports need care at the chip:

* ``samp_valid`` may be high at most once in 13 ``clk`` cycles. The sample
  port has no ready.
* ``sym_tready`` is the one input that is not registered at its port. It
  drives the output register's enables and a one-beat skid buffer.
* With all 16 users frame-aligned, ``sym_tready`` may be held low for at
  most 44,000 cycles without loss (:doc:`spec`, section 'Longest stall'). A
  longer stall drops frames and sets ``OVERRUN``.
* ``sym_tdata[31:30]`` are driven low, and ``paddr[1:0]`` and ``penable``
  are not read.
* ``scan_en`` and ``test_mode`` must be tied low in functional use.

Partition pins
~~~~~~~~~~~~~~

Inside the block, the signal pins of ``rake_part`` are on its west edge on
Metal3, 224 pins at a pitch of 2.94 um with the space of eight pins between
groups, from y = 1,191.96 um down to 371.70 um in the partition's frame.
They lie between the halos of the two SRAM rows. ``clk`` is at the middle of the
east edge (y = 771.12 um), also on Metal3, and the supply pins are the
TopMetal1 straps. In the block, the west edges of the four copies face the
die's west or east side and their clock pins face the vertical channel.
The generated pin order is in ``doc/pins/rake_part.txt``.

.. table:: ``rake_part`` pin groups, from the top of the west edge down

   ===== ====================================================================================
   group ports in order
   ===== ====================================================================================
   1     ``rst_n``
   2     ``samp_valid``, ``samp_frame``, ``samp_data[31:0]``
   3     ``cfg_req``, ``cfg_write``, ``cfg_addr[6:0]``, ``cfg_wdata[31:0]``, ``cfg_ack``,
         ``cfg_err``, ``cfg_rdata[31:0]``
   4     ``sir_valid``, ``sir_user[1:0]``, ``sir_signal[23:0]``, ``sir_interf[23:0]``
   5     ``tfs_valid``, ``tfs_user[1:0]``, ``tfs_index[4:0]``, ``tfs_data[5:0]``, ``tfs_drop``
   6     ``rel_valid``, ``rel_user[1:0]``
   7     ``sym_valid``, ``sym_ready``, ``sym_last``, ``sym_user[1:0]``, ``sym_data[29:0]``
   8     ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
   ===== ====================================================================================

Clocks
------

``clk`` enters at the southwest corner, as the first pin of the south edge.
A trunk of ``sg13g2_buf_16``, at most 800 um apart, runs up the west band
and along the horizontal channel to the centre of the channel cross, and
two equal branches reach the four partition clock pins. These stand at the
vertical channel, 791.07 um above and below the centre of the cross.
Inside each partition the tree starts at the middle of its east edge. The
top's registers hang on a tap at the cross, through one arm per band,
and are balanced to the partitions' mean register arrival. ``pclk`` serves
only the APB slave in the south band, with a local tree behind its port
buffer. Timing assumes an ``sg13g2_buf_4`` driving each clock pin, as for
all inputs.

Insertion is the latest late arrival at a partition register, and skew is
the spread of the midway arrivals over all registers of the four
partitions, both measured from the ``clk`` pin by the project's flat timing check
(``make check-flat-timing``).

.. list-table:: Clock figures
   :header-rows: 1
   :widths: 34 10 28 8 20

   * - figure
     - limit
     - measured
     - run
     - state
   * - insertion over the partitions' registers, slow
     - 5.1 ns
     - 4.432 ns
     - 033
     - met
   * - skew over the partitions' registers, slow
     - 0.7 ns
     - 0.681 ns (25,360 registers, arrivals 3.502 to 4.183 ns)
     - 033
     - met
   * - insertion and skew, fast
     - 5.1 ns, 0.7 ns
     - 2.031 ns and 0.316 ns
     - 033
     - met
   * - insertion and skew at the top's clock stage, slow (placement
       estimates)
     - 5.1 ns, 0.7 ns
     - 4.259 ns and 0.683 ns
     - 033
     - estimate
   * - top registers against the partitions' mean arrival at the clock
       stage
     - none
     - -0.129 to +0.114 ns at slow, -0.065 to +0.077 ns at fast
     - 033
     - estimate
   * - register clock pins of one partition behind its ``clk`` pin, slow
       (views)
     - none
     - 2.270 to 2.952 ns, mean 2.541 ns
     - 033
     - final partition
   * - top port flops of one interface against their mean, slow
     - 0.3 ns
     - every group, the widest 0.266 ns
     - 033
     - met

These are the figures of run 033's routed state, read by flat timing with
the kit's Liberty revision 0.1.4. The tree's estimates at the clock stage
are from ``build/flow/rake_top/4_cts.rpt`` of the same run.

Port budgets
------------

Port budgets count from the mean clock arrival at the block's port
registers (``at_mean_arrival`` in the SDC), not from the ``clk`` pin. A
chip register that exchanges data with the block therefore sees the
block's clock insertion (see the clock figures) as skew, unless the chip's
tree delivers the clock to that register that much later. The block's port
registers of one interface must lie within 300 ps of their mean.

Inputs are timed as driven by an ``sg13g2_buf_4`` and outputs into
10 fF, in both modes and at both levels. Clock uncertainty is 0.30 ns
for setup and 0.05 ns for hold on ``clk``, and 0.6 ns for both on ``pclk``,
with 5% early and late derates.

.. list-table:: ``rake_top`` budgets in ``func`` (ns outside the block)
   :header-rows: 1
   :widths: 18 40 8 12 12 10

   * - interface
     - ports
     - clock
     - input
     - output
     - minimum
   * - samples
     - ``samp_valid``, ``samp_data``
     - clk
     - 4.0
     -
     - 0.0
   * - soft symbols
     - ``sym_tready`` (in), ``sym_tvalid``, ``sym_tdata``, ``sym_tlast``,
       ``sym_tid`` (out)
     - clk
     - 5.5
     - 5.5
     - 0.0
   * - TPC and TFCI
     - ``tpc_*``, ``tfci_*``
     - clk
     -
     - 5.0
     - 0.0
   * - APB
     - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata`` (in),
       ``prdata``, ``pready``, ``pslverr`` (out)
     - pclk
     - 9.0
     - 9.0
     - 0.0
   * - scan chains 0 to 4
     - ``scan_in[4:0]``, ``scan_out[4:0]``
     - clk
     - 2.504
     - 2.504
     - 0.0
   * - scan chain 5
     - ``scan_in[5]``, ``scan_out[5]``
     - pclk
     - 5.0
     - 5.0
     - 0.0
   * - test controls
     - ``scan_en``, ``test_mode``
     - both
     - held at 0
     -
     -
   * - resets
     - ``rst_n``, ``presetn``
     - none
     - 10.016 max
     -
     - no check

The scan ports get 25% of their clock's period (10.016 and 20 ns). The
resets reach only synchroniser clears in ``func``, so each has a maximum
delay of one ``clk`` period and no hold check. Paths between ``clk`` and
``pclk`` pass synchronisers and have the same bound.

In ``shift`` both clocks run at 25 MHz (40 ns), ``scan_en`` and
``test_mode`` are held at 1, and all ports get 25% of the period
(10.0 ns) on its clock with a minimum of 0.0 ns. ``rst_n`` is timed
against ``clk`` and ``presetn`` against ``pclk``, because ``test_mode``
connects them straight to the registers' clears. ``scan_en`` and
``test_mode`` are timed against both clocks. The bound between the clocks
is one ``clk`` period (40 ns).

Partition budgets
~~~~~~~~~~~~~~~~~

The partition's ports face transport registers in the top's west and east
bands, not the chip. They are given here because the partition's
views carry them.

.. table:: ``rake_part`` budgets (ns outside the partition)

   ======= =========================== ========= =============================================
   mode    maximum, all signal ports   minimum   note
   ======= =========================== ========= =============================================
   func    4.006 (40% of 10.016)       -0.3      the partition keeps 6.0 ns inside
   shift   10.0 (25% of 40)            -0.3      ``scan_en`` and ``test_mode`` held at 1
   ======= =========================== ========= =============================================

``rst_n``, ``test_mode`` and ``scan_en`` keep a minimum of 0.0 ns. The
-0.3 ns minimum is the balance tolerance of the top's tree (run 013).

Resets
------

The block has two reset ports, both active low and asserted
asynchronously. ``rst_n`` is synchronised once in the top (two ``clk``
stages) and again in each partition (two stages), and ``presetn`` is
synchronised into ``pclk`` and, for the handshake, into ``clk``. The core
side of the APB handshake is held in reset by either of them. There is no
other reset. ``test_mode`` bypasses the synchronisers and connects the
ports straight to the clears.

.. list-table:: Each reset alone
   :header-rows: 1
   :widths: 12 44 44

   * - reset
     - while asserted
     - unchanged, and after release
   * - ``rst_n``
     - All ``clk`` registers of the top and the partitions are cleared,
       including all configuration. ``sym_tvalid``, ``tpc_valid`` and
       ``tfci_valid`` are 0 and samples are ignored. An APB access
       completes with ``pslverr`` and no effect.
     - ``pclk`` and the APB side run on. The sample buffer is not cleared.
       Samples at the first two ``clk`` edges after ``rst_n`` rises are
       ignored, because the top's synchroniser still holds the core in
       reset, and the next sample is reference sample 0. For the APB port
       the core's reset begins up to 2 ``pclk`` cycles (40 ns) after
       ``rst_n`` falls and ends up to 10 ``clk`` and 2 ``pclk`` cycles
       (140 ns) after ``rst_n`` rises, and an access that starts before
       then completes with ``pslverr``.
   * - ``presetn``
     - The APB side is cleared. In ``clk`` it clears the core side of the
       handshake at the third or fourth ``clk`` edge after ``presetn``
       falls and drops a register response in flight. A write that the
       core has decoded by then has taken effect in full, one that it has
       not is lost, and the APB side sees no response for either.
     - Samples, soft symbols, TPC and TFCI run on. After a reset
       each side of the handshake waits for the other side's signal to be
       low before it starts a transfer.

The block expects this sequence:

#. ``scan_en`` and ``test_mode`` are low whenever the block runs.
#. ``rst_n`` and ``presetn`` may be asserted in either order, with or
   without running clocks, because the clears are asynchronous. The first
   synchroniser of each crossing keeps a reset asserted while the other
   clock is stopped, and it acts at that clock's first edges, so
   ``presetn`` clears the core side of the handshake once ``clk`` runs.
#. Each release passes its synchronisers, so ``clk`` must run for the core
   to leave reset and ``pclk`` (and ``clk``) for the APB side.
#. The first APB access after ``rst_n`` starts once the core's reset has
   ended for the APB port (140 ns, see the table). An earlier access ends
   with ``pslverr`` and no effect.
#. Software writes the targets (``SIR_TARGET``), the pilot patterns
   (``PILOT``), the users' offsets and codes and the finger registers, and
   then sets the users' ``ENABLE`` bits. ``U_OFFSET`` and ``U_CODE`` are
   refused while a user has ``ENABLE`` or ``ACTIVE`` set.
#. Samples may flow from the release on. Samples at the first two ``clk``
   edges after ``rst_n`` rises are ignored, because the top's synchroniser
   still holds the core in reset, and the next sample is reference
   sample 0. The first frame of a user whose
   frame boundary falls before round 254 after the release (an offset of
   38,146 chips or more) is undefined, because the sample buffer is not
   cleared.

Either reset may later be applied alone, in mid-traffic, with the results
in the table above. While shifting, ``rst_n`` and ``presetn`` must be held
high, because ``test_mode`` connects them to the clears.

Scan
----

All flops are scan flops, and each clock gate (``sg13g2_slgcp_1``) takes
``scan_en`` as its test enable, so all gates are open while shifting. Each
chain stays within one clock domain and needs no lockup latch, and no
chain ends on a synchroniser's first stage. The chains are stitched by
location after global placement.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 10 28 10 32 20

   * - chain
     - ports
     - clock
     - contents
     - length
   * - 0 to 3
     - ``scan_in[i]`` to ``scan_out[i]``
     - clk
     - chain ``i`` of ``u_part0``, ``u_part1``, ``u_part2`` and
       ``u_part3``, in that order
     - 6,340 flops each (4 x 1,585, run 033)
   * - 4
     - ``scan_in[4]`` to ``scan_out[4]``
     - clk
     - the top's flops on ``clk``, once round the bands
     - 6,969 flops (run 033)
   * - 5
     - ``scan_in[5]`` to ``scan_out[5]``
     - pclk
     - the APB side's flops
     - 87 flops (run 033)

Run 033 traced 32,416 flops on the six chains of the routed netlists, none
without scan (``make check-scan-top``). Run 012 had 32,167; the registers
added to the top after the freeze make the difference.

Shifting needs ``scan_en`` and ``test_mode`` at 1, ``rst_n`` and
``presetn`` at 1, and both clocks at 25 MHz. At 40 ns the longest chain of
run 033 (6,969 flops) takes 278.76 us to load.

.. list-table:: Scan shift results (``make check-scan-part``, ``check-scan-top``)
   :header-rows: 1
   :widths: 30 50 10 10

   * - netlist
     - result
     - run
     - state
   * - routed partition of run 033
     - 4 chains, each pattern back after exactly 1,585 cycles
     - 033
     - met
   * - routed top of run 033 with that partition
     - 6 chains, each pattern back after exactly its length (6,340 four
       times, 6,969 and 87 cycles), 7,017 bits checked a chain
     - 033
     - met

Note that only ``func`` and ``shift`` are constrained. Capture with
``test_mode`` high is not a mode of the constraints, so its timing has not
been checked. The SRAMs are not reachable for memory test, because their
BIST inputs are tied inactive inside the wrappers. We generate no test
patterns.

Power
-----

``VDD`` and ``VSS`` are the block's only supplies. The SRAMs' periphery
and array supplies are joined to ``VDD`` and ``VSS`` inside the partitions.

.. table:: Supply pins and grid

   ========== ========= ============================================ ===========================
   level      pin layer straps                                       below
   ========== ========= ============================================ ===========================
   rake_top   TopMetal2 5.0 um at a 75.6 um pitch, across the die    TopMetal1 straps over the
                                                                     bands, Metal1 rails
   rake_part  TopMetal1 2.2 um at a 75.6 um pitch                    Metal5 over the SRAMs,
                                                                     Metal1 rails
   ========== ========= ============================================ ===========================

The static IR limit of 3% per rail is shared between the levels, because
their drops add. Sign-off feeds each net at all of its level's supply pins
on their highest layer as ideal sources, at the typical corner (1.20 V).
The millivolt figures are the shares of 1.20 V.

.. list-table:: IR drop shares
   :header-rows: 1
   :widths: 14 10 12 44 20

   * - level
     - limit
     - at 1.20 V
     - result
     - run
   * - rake_part
     - 2.0%
     - 24 mV
     - pass: 0.075% on ``VDD``, 0.077% (0.93 mV) on ``VSS``
     - 033
   * - rake_top
     - 1.0%
     - 12 mV
     - pass: 0.077% on ``VDD``, 0.126% (1.5 mV) on ``VSS``
     - 033
   * - block
     - 3.0%
     - 36 mV
     - the sum of the two
     -

The block's 3% counts from its TopMetal2 pins. The chip grid must
therefore join every TopMetal2 strap of both nets and hold them at the
supply, and any drop in the chip's grid up to those straps is outside the
block's budget.

.. table:: Power at the bench's sustained workload, typical corner (estimates)

   ============== ========== ================= =====
   level          power      current at 1.20 V run
   ============== ========== ================= =====
   one partition  24.07 mW   20.1 mA           033
   whole block    106.57 mW  88.8 mA           033
   ============== ========== ================= =====

The currents are power over 1.20 V. Both powers are estimates, because the
SRAMs count by their Liberty tables and the top counts each partition by
the power of that partition's sign-off run.

Views
-----

``make handoff`` puts the views under ``build/handoff/``, with a manifest
that lists each file:

* GDS of the block, with the partitions and the SRAMs merged in,
* LEF abstract,
* Liberty at slow, typical and fast,
* netlists,
* SPEF for each corner,
* SDC for ``func`` and ``shift``.

The same is written for ``rake_part``, and the sky130 netlists and their
cell table come with them. In run 033 (``make signoff``, on the final
databases of both levels) the target wrote 27 files and read them back: the LEF and Liberty files load in OpenROAD and
OpenSTA, the GDS files stream in KLayout, and the IHP and sky130 netlists
link. The manifest names commit ``43fd4b8`` with ``-dirty``, because
``runs/signoff.csv`` had just been rewritten by the sign-off runs. Every timing
view of this state, and every one that the top's flow read, was written
with the kit's Liberty revision 0.1.4.

The pin orders are generated into ``doc/pins/rake_top.txt`` and
``doc/pins/rake_part.txt``, with each pin's edge, layer and centre and the
shapes of the supply pins. The constraints are one file,
``flow/sdc/rake_top.sdc``, which takes the mode from ``SIGNOFF_MODE`` and
sources the sign-off command's ``sdc.tcl`` for the mean clock arrival.

.. table:: Corners

   ======== =================== ================== ======================================
   corner   standard cells      SRAMs              wire capacitance
   ======== =================== ================== ======================================
   slow     1.08 V, 125 C       1.08 V, 125 C      1.12 of the nominal extraction
   typical  1.20 V, 25 C        1.20 V, 25 C       nominal
   fast     1.32 V, -40 C       1.32 V, -55 C      0.88 of the nominal extraction
   ======== =================== ================== ======================================

Resistance is nominal at all corners. The slow and fast SPEF files carry
sign-off's capacitance, so the flow's timer gives sign-off's figures (run
013).

Both SRAM macros have the kit's Liberty at all three corners, and no figure
rests on a typical-only SRAM model. For the 1024x64 macro the kit's
Liberty is named, because the flow platform's copy gives ``A_DOUT`` a
maximum capacitance a thousand times too small. Some figures still rest on
abstract models:

* In DRC and LVS the SRAMs are the kit's black boxes, so their pins and
  the spacing to their metal are checked and their insides are not. Our
  gate-level runs use the kit's behavioural models.
* Sign-off's ``antenna`` check reads the SRAMs' and the partitions'
  antenna values from their LEF, which leave out the SRAMs' own wires and
  which the partition's abstract gives as a gate area of 0.06 um2 on each
  input. Our strict antenna check runs on the GDS with both merged in.
  The top's own abstract carries no antenna values, so the wires that
  reach its inputs must be protected where it is placed.
* The SRAMs' fast view is characterised at -55 C and the cells' at -40 C,
  so hold at fast times the SRAM pins at a colder corner than the cells.
* The top's sign-off times each partition by its Liberty model, written
  from the partition's extraction, one corner a session. Paths inside
  the partitions are not in the top's slack, and only our flat timing
  across both netlists and their SPEF files times the whole.
* The top of run 033 was placed, clocked and routed with the views of
  the final partition of run 033, the views that its sign-off read too.
* Power and IR drop are computed at the typical corner and are estimates,
  as above.
* The sky130 reference synthesis uses an SRAM with a typical view only
  (run 006). It gives the cell table and the TPC stream comparison, and no
  timing figure.

Open items
----------

No figure of the current state misses its limit, and ``signoff/pending``
is empty. What is open:

* Run 033 built both levels from an empty build folder, but in five make
  steps, with the top built again from its route repair after a change
  of its flow, rather than in one ``make signoff`` (README).
* The clock skew over the four partitions leaves 0.019 ns (0.681 ns
  against 0.7 at slow), flat hold at fast +0.052 ns and flat setup at
  slow +0.294 ns (run 033), the least margins of the state.
* The top's ``drc`` runs the kit's main rules, not its extra ones (run
  022).
