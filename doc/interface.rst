Interface
=========

All ``clk`` ports are sampled and driven on the rising edge of ``clk``, all
APB ports on the rising edge of ``pclk``. Resets are active low and are
asserted asynchronously. Multi-bit values are two's complement where the
table says signed, else unsigned.

Top ports
---------

.. table:: ``rake_top`` ports

   ==================== ===== ====== ===== ==================================================
   port                 dir   width  edge  meaning
   ==================== ===== ====== ===== ==================================================
   ``clk``              in    1      S     core clock, 99.84 MHz, at the southwest corner
   ``rst_n``            in    1      S     core reset, at the southwest corner
   ``samp_valid``       in    1      W     a sample is on ``samp_data``; at most one in 13 cycles
   ``samp_data``        in    32     W     {ant1 Q, ant1 I, ant0 Q, ant0 I}, 8-bit signed each
   ``sym_tvalid``       out   1      E     AXI4-Stream valid
   ``sym_tready``       in    1      E     AXI4-Stream ready
   ``sym_tdata``        out   32     E     five 6-bit soft values, value i in bits 6i+5 to 6i; bits 31, 30 are 0
   ``sym_tlast``        out   1      E     last beat (1,920th) of a user's frame
   ``sym_tid``          out   4      E     user number
   ``tpc_valid``        out   1      N     one cycle a word, one word per active user a slot
   ``tpc_user``         out   4      N     user number
   ``tpc_bit``          out   1      N     1 means power up
   ``tfci_valid``       out   1      N     one cycle a word, one word per frame that is read out on ``sym_``
   ``tfci_user``        out   4      N     user number
   ``tfci_data``        out   10     N     decoded TFCI, bit n is a_n
   ``pclk``             in    1      S     APB clock, 50 MHz
   ``presetn``          in    1      S     APB reset
   ``paddr``            in    12     S     byte address; bits 1 and 0 are ignored
   ``psel``             in    1      S     APB3
   ``penable``          in    1      S     APB3
   ``pwrite``           in    1      S     APB3
   ``pwdata``           in    32     S     APB3
   ``prdata``           out   32     S     APB3; 0 outside a read's last cycle
   ``pready``           out   1      S     APB3
   ``pslverr``          out   1      S     APB3; only with ``pready``
   ``scan_en``          in    1      S     scan shift enable; 0 in functional use
   ``test_mode``        in    1      S     bypasses reset synchronisers; 0 in functional use
   ``scan_in``          in    6      S     chains 0 to 3 run through the partitions, 4 is the top's ``clk`` chain, 5 its ``pclk`` chain
   ``scan_out``         out   6      S     chain outputs
   ==================== ===== ====== ===== ==================================================

``sym_tdata`` may change only when a beat is taken or while ``sym_tvalid``
is low, as AXI4-Stream requires. A frame's beats leave in order, but beats
of different users interleave.

Partition ports
---------------

Every signal pin of ``rake_part`` is on its west edge, and ``clk`` is at the
middle of its east edge. Users on these ports are local (0 to 3).

.. table:: ``rake_part`` ports

   ==================== ===== ====== ==================================================
   port                 dir   width  meaning
   ==================== ===== ====== ==================================================
   ``clk``              in    1      core clock
   ``rst_n``            in    1      reset from the top, resynchronised inside
   ``samp_valid``       in    1      sample broadcast
   ``samp_frame``       in    1      this sample is reference sample 0
   ``samp_data``        in    32     as at the top
   ``sym_valid``        out   1      soft-symbol beat
   ``sym_ready``        in    1      beat taken
   ``sym_data``         out   30     five soft values
   ``sym_last``         out   1      last beat of a frame
   ``sym_user``         out   2      local user
   ``sir_valid``        out   1      one word per active user a slot
   ``sir_user``         out   2      local user
   ``sir_signal``       out   24     signal sum S
   ``sir_interf``       out   24     interference sum I
   ``tfs_valid``        out   1      TFCI soft value
   ``tfs_user``         out   2      local user
   ``tfs_index``        out   5      position in the frame, 0 to 29
   ``tfs_data``         out   6      signed soft value
   ``tfs_drop``         out   1      the user's writer is not writing a frame, so it will not be read out
   ``rel_valid``        in    1      release for the user's oldest announced frame
   ``rel_user``         in    2      local user
   ``cfg_req``          in    1      one-cycle register request
   ``cfg_write``        in    1      1 for a write
   ``cfg_addr``         in    7      word address in the partition
   ``cfg_wdata``        in    32     write data
   ``cfg_ack``          out   1      response, exactly two cycles after ``cfg_req``
   ``cfg_rdata``        out   32     read data with ``cfg_ack``, else 0
   ``cfg_err``          out   1      the access was refused, with ``cfg_ack``
   ``scan_en``          in    1      scan shift enable
   ``test_mode``        in    1      reset synchroniser bypass
   ``scan_in``          in    4      chain inputs
   ``scan_out``         out   4      chain outputs
   ==================== ===== ====== ==================================================

The top sends at most one ``cfg_`` request at a time and waits for its
response. An APB access takes 6 or 7 ``pclk`` cycles to a top register
and 8 or 9 to a partition register, depending on the phase of the clocks, and 2
while the core is in reset. It first waits for the previous access's
handshake to return to idle, which adds up to 3 cycles when it is set up
within 2 cycles of the previous access's end, and up to 5 for the first
access after ``presetn``. Cycles are counted from the setup cycle to the
cycle with ``pready``. A write to a read-only or unmapped word
is ignored without ``cfg_err``. A
``sym_`` beat is taken in a cycle in which both ``sym_valid`` and
``sym_ready`` are high.

Address map
-----------

``paddr[11:9]`` selects the space. Outside the table, reads return 0 and
writes are ignored, both with OKAY. Bits outside the listed fields read 0
and are ignored on writes. A saturating field saturates the value of its
own bits. All registers are ``clk`` registers, cleared by ``rst_n`` and
not by ``presetn``.

.. table:: Address spaces

   ============ ==================================================================
   paddr[11:9]  space
   ============ ==================================================================
   000          top registers, word ``paddr[8:2]``
   001          all partitions: a write goes to all four, a read returns partition 0's word
   100 to 111   partition ``paddr[10:9]``, word ``paddr[8:2]``
   ============ ==================================================================

.. table:: Top registers (byte offsets)

   ========== ============== ==== ========= =============================================
   offset     name           acc  reset     fields
   ========== ============== ==== ========= =============================================
   0x000      ID             RO   52414B45  constant
   0x004      SCRATCH        RW   0         [31:0] free
   0x008      INFO           RO   see text  [3:0] PATHS_PER_USER, [12:8] fingers per partition
   0x040+4u   SIR_TARGET[u]  RW   0         [15:0] target of S / I, 8 fraction bits
   0x080+4u   TFCI_LAST[u]   RO   0         [9:0] last word sent on ``tfci_``, [16] a word has been sent
   ========== ============== ==== ========= =============================================

.. table:: Partition registers (word addresses; byte offset is 4 times)

   ========== ============== ==== ====== ==================================================
   word       name           acc  reset  fields
   ========== ============== ==== ====== ==================================================
   0x00+4l    U_CTRL[l]      RW   0      [0] ENABLE, [12:8] DATA_SHIFT, [20:16] TFCI_SHIFT
   0x01+4l    U_OFFSET[l]    RW   0      [15:0] frame offset in chips, saturates at 38,399
   0x02+4l    U_CODE[l]      RW   0      [23:0] long scrambling code number
   0x03+4l    U_STATUS[l]    RW1C 0      [0] OVERRUN (write 1 to clear), [1] ACTIVE (RO)
   0x20+f     F_CTRL[f]      RW   0      [0] ENABLE, [2:1] USER, [16:8] DELAY, saturates at 509
   0x30+f     F_STATUS[f]    RO   0      [0] ACTIVE, [2:1] USER, [16:8] DELAY, [24] estimate valid
   0x40+s     PILOT[s]       RW   0      [5:0] pilot bits of slot s (0 to 14)
   0x7F       P_INFO         RO          [3:0] PATHS_PER_USER, [12:8] fingers
   ========== ============== ==== ====== ==================================================

A user becomes ACTIVE at its first frame boundary with ENABLE set and
stops at the first with ENABLE clear. Finger fields and ENABLE are read at
the start of each round, a code number at each reload of a code generator,
and a new offset takes effect within 5 cycles of the write. An active user sends soft symbols,
TFCI soft values and SIR words, and only active users do. Fields other
than ENABLE in ``U_CTRL`` apply from the next value formed. ``TFCI_LAST``
of a user changes one cycle after its word leaves on ``tfci_``.

Where requests meet
-------------------

.. table:: Outcome of colliding requests

   ==================================================== ===================================================================
   case                                                 outcome
   ==================================================== ===================================================================
   APB access against the ``cfg_`` bus                  one APB access is in flight at a time, and the top issues its ``cfg_`` request only after the previous response, so they never overlap
   APB access while ``rst_n`` is low                    completes with ``pslverr`` and no effect
   write to ``U_OFFSET`` or ``U_CODE`` while the user    refused with ``pslverr`` and no effect, because both set the frame timing; a broadcast write is taken by each partition that does not refuse it, and ``pslverr`` reports the refusal
   has ENABLE or ACTIVE set
   other configuration writes while a user is active    finger fields as in the specification's finger rules; shifts from the next value; targets from the next compare
   APB read of a register that the core updates in      returns the value before or after the update; the order is free
   the same cycle
   OVERRUN set and cleared in the same cycle            set wins
   symbol-buffer write against a readout read           the write goes first, the read one cycle later
   sample-buffer write against a despreader read        never on one address (see Rounds)
   users whose pilots end in the same round             in order of arrival at the top, partition order in one cycle and user order in a partition; each word ahead adds one cycle to the TPC latency
   frames whose value 29 ends in the same round         decoded in user order within a partition, in any order between partitions
   ``rel_`` and word 959 in the same cycle              the frame is ready in that cycle
   writer check against the readout freeing a region    the check sees the state at the start of the cycle
   the merger's four streams                            round-robin by beat, starting after the last partition served
   ==================================================== ===================================================================
