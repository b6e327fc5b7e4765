Vaslui-RAKE specification
=========================

Vaslui-RAKE receives the uplink dedicated channels of 16 users on two
antennas. Four identical partitions (``rake_part``, instances ``u_part0`` to
``u_part3``) each serve four users. The top (``rake_top``) broadcasts the
samples, decodes the TFCI, sets the TPC bit of every user, merges the soft
symbols and holds the APB registers. The core clock ``clk`` runs at
99.84 MHz (10.016 ns, 26 cycles a chip). The APB clock ``pclk`` runs at
50 MHz and is asynchronous to ``clk``.

We support DPCCH slot format 0 (6 pilot, 2 TFCI and 2 TPC bits at SF256)
and one DPDCH with code C(4,1), despread at SF4. Users are numbered 0 to
15. User ``u`` is served by partition ``u / 4`` as its local user
``u % 4``. Ports, registers and the order of colliding requests are given
in :doc:`interface`. The floorplan and clocking are in :doc:`floorplan`.

Timing reference
----------------

The top counts accepted samples modulo 76,800 from reset. Sample 0 of this
reference frame is broadcast with ``samp_frame`` set. Two samples make a
chip, so sample ``2r`` and ``2r+1`` belong to reference chip ``r``
(0 to 38,399). A partition ignores samples until it has seen
``samp_frame`` after its own reset, restarts its count at every
``samp_frame``, and writes sample ``s`` into word
``s mod 512`` of its sample buffer. Because 76,800 is 150 times 512, the
buffer address wraps with the reference frame.

Each user has a frame offset ``offset_u`` in chips. In the round of
reference chip ``r`` the user's chip index is

    c_u(r) = (r - 254 - offset_u) mod 38400

so the user's frame boundary falls in the round in which ``c_u`` is 0, and
its slot ``s = c_u / 2560`` runs over chips ``2560 s`` to
``2560 s + 2559``. The lag of 254 chips lets the path delay window reach
back over the sample buffer.

Rounds
------

A round starts when a partition writes an odd sample ``2r+1``. In the
round, the despreader visits the fingers in index order, one a cycle, and
each finger reads one sample word at

    address = (2r - 508 + delay_f) mod 512

where ``delay_f`` is the finger's delay in half chips (0 to 509). The
sample written during the round (``2r+2``) lands on word
``(2r - 510) mod 512``, which no finger reads, so reads and writes never
meet on one address. Samples arrive at most one every 13 cycles, so a round
has 26 cycles for at most 16 fingers.

We count cycles from edge ``e0``, the ``clk`` edge at which the top's
``samp_`` input register takes the odd sample ``2r+1``. The sample passes
the broadcast register (``e0+1``), the transport register (``e0+2``) and
the partition's input register (``e0+3``), and is written at ``e0+4``.
Finger ``f`` of the round is despread at edge ``e0 + 8 + f``. This is the
edge at which its chip enters the DPCCH and DPDCH accumulators, and the
TPC latency counts from it.

Fingers and code generators
---------------------------

A partition has ``F = 4 * PATHS_PER_USER`` fingers. The package sets
``PATHS_PER_USER = 2`` (8 fingers), the allowed value that came nearest
the size estimate at the first synthesis (run 001 in the runs folder); 3
and 4 build and pass the unit benches as well. Each finger has configured fields (enable, user,
delay), written over the register bus, and active copies that the
despreader uses. At the start of every round each finger applies these
rules in order:

1. In the round in which its configured user's chip index is 0, the finger
   copies all three configured fields into its active copies and reloads
   its code generator for that user. If the active fields changed, its
   channel estimate is cleared.
2. Otherwise, if it is active and its active user's chip index is a
   multiple of 2,560 (a slot boundary), it copies the configured delay.
   If the delay changed, its estimate is cleared.

So a finger starts, stops or changes user only at its configured user's
frame boundary, and a new delay takes effect at the next slot boundary. A
finger whose estimate is cleared has a combining weight of zero until its
own estimate is ready at the end of that slot's pilot field.

Each finger has its own generator for the long scrambling code of TS 25.213,
section 4.3.2.2. The x register is loaded with the user's 24-bit code number
``n`` in x(0) to x(23) and 1 in x(24), the y register with all ones. They
step once per round while the finger is active:

    x(i+25) = x(i+3) + x(i) mod 2
    y(i+25) = y(i+3) + y(i+2) + y(i+1) + y(i) mod 2

The first code bit is ``z1(i) = x(i) + y(i)``. The second, shifted by
16,777,232 chips, is the parity of the x state under taps 4, 7 and 18 plus
the parity of the y state under taps 4, 6 and 17 (the state holds x(i) to
x(i+24) in bits 0 to 24). The generator reloads at every frame boundary
of its active user, also while it waits for a move to another user, so
chip ``c`` of the frame uses code chip ``c``. The code number is read at
each reload. With
``w(c) = (-1)^c * Z2(2 * floor(c/2))`` and ``c1 = Z1(c)``, where ``Z`` is
+1 for a bit of 0 and -1 for a 1, the scrambling chip is
``c1 * (1 + j w)``.

Despreader
----------

Each sample word holds two antennas (``a = 0, 1``), each with 8-bit I and Q.
The chip is descrambled by the conjugate code:

    zI = c1 * (yI + w yQ)
    zQ = c1 * (yQ - w yI)

both saturated to 9 bits, which only clips +256 (two samples of -128).
For each active finger and antenna we accumulate:

* DPDCH: ``d = sum of zI, zQ over the four chips of an SF4 symbol``, with
  the C(4,1) signs +1, +1, -1, -1 (11-bit I and Q).
* DPCCH: ``acc = sum of zI, zQ over the 256 chips of an SF256 symbol``
  (17-bit I and Q). The DPCCH lies on the Q branch, so the symbol value is
  ``-j acc``, reduced to 12 bits:
  ``qI = sat12(accQ >>> 5)``, ``qQ = sat12((-accI) >>> 5)``.

``>>>`` is an arithmetic shift (floor), and ``satN`` clips to the N-bit
two's complement range. SF4 symbol ``j`` of a slot covers chips ``4j`` to
``4j+3`` and SF256 symbol ``k`` covers chips ``256k`` to ``256k+255``.

Channel estimation
------------------

The pilot bits of slot ``s`` come from register ``PILOT[s]`` (bit ``k`` is
pilot bit ``k``). Software loads the pattern of TS 25.211, table 3, for
six pilot bits. Pilot symbol ``k`` (0 to 5) has sign ``p_k = +1`` for a bit
of 0 and -1 for a 1, and its derotated value is ``v_k = p_k q_k``
(13-bit). Per finger and antenna:

    e = v_0 + v_1 + ... + v_5                 (15-bit)
    h = sat10(e >>> 3)                        (10-bit I and Q)

The estimate ``h`` is updated in the round in which pilot symbol 5 ends
(slot chip 1,535) and is used from then on: SF4 symbols that end at chips
1,535 of slot ``s`` to 1,531 of slot ``s+1`` and the TFCI symbols of slot
``s`` use the estimate of slot ``s``. A cleared estimate is zero.

Combiner
--------

For every SF4 symbol of user ``u`` the combiner sums over the user's
active fingers and both antennas:

    y = sum of (hI dI + hQ dQ)                (26-bit)
    soft = sat6(y >>> DATA_SHIFT_u)

The TFCI soft value of DPCCH symbols 6 and 7 is formed the same way from
``q``: ``sat6((sum of hI qI + hQ qQ) >>> TFCI_SHIFT_u)``, with a 28-bit sum, and it goes to
the top with index ``2 s + (k - 6)`` (0 to 29). A positive soft value
means bit 0.

SIR statistics
--------------

Per finger and antenna, after pilot symbols 1, 3 and 5:

    D = v_(k-1) - v_k
    I_fa += (DI >>> 3)^2 + (DQ >>> 3)^2

and after symbol 5, with the new estimate, ``S_fa = hI^2 + hQ^2``. Each finger starts its
interference sum afresh at pilot symbol 1, and only the fingers that serve
the user when symbol 5 ends add to its word, so a finger that moves away
during the pilot field adds nothing. The sums
over the user's active fingers and both antennas, each saturated at
2^24 - 1, leave on ``sir_`` as ``sir_signal`` and ``sir_interf``. With a
pilot amplitude ``mu`` and noise variance ``sigma^2`` per despread pilot,
``S`` has the mean ``(36 mu^2 + 6 sigma^2) / 64`` and ``I`` the mean
``6 sigma^2 / 64`` for each path, so ``S / I`` estimates
``6 mu^2 / sigma^2 + 1``.

The word of user ``u`` leaves 5 cycles after the despread edge of the
highest-numbered active finger of ``u`` in the round of slot chip 1,535, or
after finger ``F - 1``'s edge if ``u`` has no active finger. Every active
user sends one word a slot.

TPC
---

The top compares each word with the user's target ``T_u`` (register
``SIR_TARGET``, unsigned with 8 fraction bits):

    tpc_bit = 1 (up) if 256 * S < T_u * I, else 0

One pipeline serves all 16 users. Without contention, ``tpc_valid`` rises
at most 13 cycles after the despread edge of the user's last pilot chip.
Words from partitions that arrive in the same cycle are taken in partition
order, and each word ahead of a user's adds one cycle to its latency.

TFCI
----

The top stores the 30 soft values of each user's frame. Once value 29 has
arrived, the frame joins the decode queue (users that arrive together in
user order). A frame whose value 29 comes with ``tfs_drop`` set is decoded
but gives no word and no release (see `TFCI words and dropped frames`_).
The decoder tries the 16 hypotheses of the four mask bits ``a6`` to
``a9``. For each it removes the mask from the soft values, places
value ``i`` at Walsh position ``pos(i)`` (``i + 1`` for ``i`` below 15,
``i + 2`` for 15 to 29, zero at positions 0 and 16, which carry the
punctured bits ``b30`` and ``b31``) and takes the 32-point fast Hadamard
transform. The largest magnitude (the first in hypothesis, then position
order, on a tie) gives ``a0`` to ``a4`` from its position, ``a5`` from its
sign (negative means 1) and ``a6`` to ``a9`` from its hypothesis. The mask
columns ``M(i,6)`` to ``M(i,9)`` are the table below.

Hypotheses are tried in the numeric order of ``tfci_data[9:6]`` (``a6``
is the lowest bit). The word leaves on ``tfci_`` and, one cycle later,
``rel_`` releases the
frame in the user's partition. A decode takes at most 700 cycles, so all
16 users are decoded well inside the 512 chips between a frame's last TFCI
symbol and its end.

.. table:: Mask columns of the (32,10) TFCI code, as rows i = 0 to 31 of M(i,6) M(i,7) M(i,8) M(i,9)

   ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
   0000 1000 0001 1011 0001 0010 0100 0110 1110 1011 0011 0110 0101 1001 1111 1100
   1101 1010 0111 0101 0011 0111 0100 1101 1010 1001 0010 1100 1110 1111 0000 1000
   ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

The first row holds ``i = 0`` to 15 and the second 16 to 31. The columns
were typed in from TS 25.212, section 4.3.3, and have not been compared with
a second copy of the standard. The decoder and the testbench read the same
table, so an error in it would not show in any test.

Symbol buffers and readout
--------------------------

Each user has one 1024x64 buffer of 16 slot regions of 64 words. Word ``w``
of a slot holds SF4 symbols ``10w`` to ``10w+9`` of the slot, symbol
``10w+v`` in bits ``6v+5`` to ``6v`` (bits 63 to 60 are zero). A user's
frame takes 15 consecutive regions; the region pointer advances by one
each slot, modulo 16.

A region is held from the write of its first word until the readout has
read its last word. Before it writes word 0 of a slot, the writer checks
the region. If the region is held, the writer drops the rest of the frame,
frees the regions that the frame had written, sets the user's sticky
``OVERRUN`` bit, and writes nothing more until the user's next frame
boundary. A dropped frame is never read out, and the region pointer goes
back to the dropped frame's first region, so the next frame reuses the
regions just freed. A write has priority over a readout read in the same
cycle.

A frame is open from its start until the readout starts reading it or the
writer discards it, and a user can have four open frames. A frame that starts
while four are open is refused. Nothing of it is written, ``OVERRUN`` is
set and it is never read out.

A frame is ready when a release is available for it (see `TFCI words and
dropped frames`_) and its word 959 has been written, so an early release is
held. The readout serves ready frames
one at a time, in the order in which they became ready (users ready in the
same cycle in user order). It reads the 960 words in order and sends two
beats a word, values 0 to 4 then 5 to 9, each value ``i`` of a beat in
``tdata[6i+5:6i]``. ``tlast`` marks beat 1,919.

The merger takes the four partitions' streams round-robin, one beat at a
time, and drives ``sym_tid`` with the user number. ``sym_tready`` (and
``sym_ready`` in the partition) is the one input that is not registered at
its port. A registered ready could not give one beat a cycle under the
AXI4-Stream rule, so it drives only the output register's enables and a
one-beat skid buffer.

TFCI words and dropped frames
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each user's TFCI words on ``tfci_`` and its soft-symbol frames on ``sym_``
pair one to one and in order. A frame that will not be read out, because it
was dropped or refused, gets neither a TFCI word nor a ``rel_``, and its
word is not stored in ``TFCI_LAST``.

The partition sends ``tfs_drop`` with every TFCI soft value. It is 1 when
the user's writer is not writing a frame at that value, that is when the
frame was refused at its start or has been dropped. The top keeps the flag
that comes with value 29. When it is set, the frame is decoded as usual, but
no word, no release and no ``TFCI_LAST`` update follow.

The flag of value 29 is final because overruns are decided only at a
region entry. The last entry of a frame is word 0 of slot 14, which the
writer checks when SF4 symbol 9 (slot chip 39) arrives. Value 29 is DPCCH
symbol 7 of slot 14 and ends at slot chip 2,047. Both values leave the
combiner in its user scan after the round of their last chip, so value 29
leaves 2,008 rounds (52,208 cycles) after the last check, while the writer
acts on the check within two cycles (its input register and its state
update).

The writer marks a frame as announced when value 29 of its user passes
while the frame is being written. This is exactly the condition under which
the top sends a TFCI word and a release, so releases arrive only for
announced frames and in their order. The writer counts them as credits (at
most four), and its oldest open frame leaves as follows:

* dropped and not announced: discarded at once, without a release,
* dropped after it was announced: discarded when a credit is available, and
  the credit is used,
* written in full: ready when a credit is available, and the readout's take
  uses the credit.

A frame can still be cut short after value 29 if the user's next frame
starts while it is being written. Only a change of ``offset_u`` of a
running user can cause this. Such a frame has had its TFCI word, and its
release discards it, so the releases stay in step, but the channel decoder
sees a TFCI word without a frame. ``U_OFFSET`` writes are refused while the
user has ENABLE or ACTIVE set (see :doc:`interface`), so software can
change the offset only for a stopped user, and the case does not arise.

Longest stall
~~~~~~~~~~~~~

With all 16 users frame-aligned, a partition's fourth frame starts after
three frames of 1,920 beats at a quarter of the output rate (23,040
cycles) and reads its first region in 128 beats (512 cycles). The next
frame's writer enters that region with its slot-1 word 0, one slot and 40
chips after the frame's end (67,600 cycles). A stall of ``sym_tready``
that starts with the first beat after the release may therefore last
67,600 - 23,552 = 44,048 cycles. We state 44,000 cycles, which leaves
48 cycles for the pipelines. A longer stall drops frames and sets
``OVERRUN``.

Word lengths
------------

The samples are 8-bit two's complement, as an AGC ahead of the block
provides. Every stage then keeps full precision until a sum must be
stored or multiplied, where we drop least significant bits by arithmetic
shift and saturate, following the overflow analysis of "Hardware
Acceleration of Matrix Computations for Wireless Communication
Applications", section 4 (Fixed-Point Arithmetic), and the word-length
trade of "Hardware Implementation and Assessment of a Soft MIMO Detector
Based On SUMIS", section 6.4.2.

.. table:: Word lengths

   ========================= ====== ==========================================
   quantity                  bits   reason
   ========================= ====== ==========================================
   sample I, Q               8      input format
   descrambled chip          9      sum of two samples
   DPDCH SF4 accumulator     11     4 chips, no loss
   DPCCH SF256 accumulator   17     256 chips, no loss
   DPCCH symbol q            12     5 bits dropped, noise still 20 LSB rms
   estimate sum e            15     6 pilots, no loss
   estimate h                10     3 bits dropped, saturating
   combiner sum              26     up to 32 terms of 21 bits, no loss
   soft value                6      channel decoder input
   SIR sums                  24     saturating
   SIR target                16     8 integer and 8 fraction bits
   ========================= ====== ==========================================

Main sizes and margins
----------------------

* Delay window: 0 to 509 half chips, the 512 words of the buffer less the
  word being written and one word of margin. Larger writes saturate to 509.
* Despreader load: at most 16 fingers in a 26-cycle round, so up to
  ``PATHS_PER_USER = 4`` fits.
* Symbol buffer: 640 SF4 values a slot, 64 words of ten, 16 regions for one
  frame and one slot.
* TPC latency budget (13 cycles):

  ================================================================ ======
  stage                                                            cycles
  ================================================================ ======
  partition: energy and estimate terms, user sums, ``sir_`` port   5
  transport register in the west or east band                      1
  top: arrival register in the north band                          1
  top: input register, target multiply (2), compare, ``tpc_`` port 5
  margin                                                           1
  ================================================================ ======

Resets
------

``rst_n`` clears every ``clk`` register of the top and the partitions,
including all configuration. The top synchronises it once and each
partition again, with asynchronous assertion. While it is low, the
outputs ``sym_tvalid``, ``tpc_valid`` and ``tfci_valid`` are 0, samples
are ignored, and an APB access completes with ``pslverr`` and no effect.
Samples at the first two ``clk`` edges after ``rst_n`` rises are ignored,
because the top's synchroniser still holds the core in reset, and the next
sample is reference sample 0. The partitions start with the first
``samp_frame``. The sample buffer is not cleared, so a finger reads
unwritten words until 254 chips after that sample. The
first frame of a user whose frame boundary falls before round 254 (an
offset of 38,146 or more) is therefore undefined. ``pclk`` and the APB
side run on unchanged.

The APB side learns of the core's reset from the core side of the
handshake. ``rst_n`` clears its ready flag (``link_up``) at once, and a
synchroniser passes the flag to ``pclk`` as ``core_ready``. At the
``pclk`` edge after one at which ``core_ready`` was low, the APB side has
answered or aborted any access in flight, and it raises its idle flag
(``link_idle``). The core side sets ``link_up`` again only when it sees
that flag through a ``clk`` synchroniser, with the request low, and no
sooner than the seventh ``clk`` edge after its reset synchroniser
releases. A request that the APB side starts on its old view of
``core_ready`` and then aborts is therefore never taken. The wait of seven
edges lets an idle flag left from an earlier, short reset fall first,
which holds for a ``pclk`` period under three ``clk`` periods.
The seventh edge after the release is the ninth after ``rst_n`` rises.
After a pulse of a nanosecond or less the idle flag can be one edge late
for it, and ``link_up`` is then set at the tenth. For
the APB port the core's reset begins up to 2 ``pclk`` cycles (40 ns)
after ``rst_n`` falls and ends up to 10 ``clk`` and 2 ``pclk`` cycles
(140 ns) after ``rst_n`` rises. An access in flight when
``rst_n`` falls completes with its answer if the APB side has seen the
core's acknowledge, and otherwise with ``pslverr`` and no effect. An access
that starts before the core's reset ends for the APB port completes with
``pslverr`` and no effect, and the first access after it is served
normally. The answer's data and error bit are held in registers without
reset, which load only while the core side works on an access, so the
reset cannot change them while the APB side takes them.

``presetn`` clears the APB side only. It is also synchronised into
``clk`` by two synchronisers in series. The first holds a pulse of any
length for at least one ``clk`` period, and the second clears the core
side of the request and acknowledge handshake at the third or fourth
``clk`` edge after ``presetn`` falls, and drops a register response in
flight. A write that the core has decoded by then has taken effect in
full, one that it has not is lost, and the APB side sees no response for
either. ``presetn`` leaves ``link_up`` set, so the first access after it
is not refused. Samples, soft symbols, TPC and TFCI run on unchanged.

The handshake is reset as one unit. After its own reset each side waits
until it sees the other side's handshake signal low before it starts a
transfer, so a reset of either side alone leaves no stray request or
acknowledge.

RTL freeze
----------

The RTL is frozen at commit ``43f3d31``. The IHP design last changed in
``c968a52`` (cases R7 and R8 of :doc:`design_review`, and the SIR targets
moved into the TPC unit), and ``43f3d31`` changed only a sky130 wrapper.
Both levels' layouts, sign-off runs and the reference synthesis are built
from this RTL. The outline that 53% starting utilisation gives is derived
in :doc:`floorplan`.

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

Five changes were made after the freeze, each for a failure in the top's
whole sign-off run of run 012 or for the review of those changes
(R9 to R11 in :doc:`design_review`). A sixth closes two reset-domain
crossings of the APB handshake (R25), and a seventh a case of a short
``rst_n`` pulse that the sixth opened (R26).

* Every clock gate is held open while its domain's reset is asserted
  (``rst_n`` of ``rake_clock_gate``, in both kits' wrappers). In the
  gate-level runs from random starts, a partition whose reset synchroniser
  started at 0 gave its registers no clear edge, so those behind a closed
  gate kept their random start (``u_part0`` kept ``user_enable`` at 1011
  and refused writes). With the gate open, the first clock edges during
  reset clear every gated register from any start.
* The TFCI decoder's result is registered once in the APB core before
  the per-user ``TFCI_LAST`` decode. The path from the decoder in the north
  band to those registers in the south band missed setup by 0.528 ns.
  ``TFCI_LAST`` now changes one cycle after the word leaves on ``tfci_``.
* The register responses of ``u_part0`` and ``u_part2`` are joined in the
  west band and those of ``u_part1`` and ``u_part3`` in the east band
  (``rake_bus_join``), so 64 read data wires reach the APB core instead
  of 128. The south band's middle was the most crowded spot of global
  routing, and a register bus wire that left it across ``u_part1`` shorted
  a supply strap. The joined word and error are the same OR as before.
* The TPC unit registers the SIR words from the side bands and the target
  writes from the south band as they arrive. Each of these paths ran over
  2 mm of wire into logic in one cycle. The TPC latency is one cycle
  longer (12 in the bench's workload, against 13).
* The APB slave's request registers load only when a transfer starts.
  Their clock gate is now open during reset, so without the condition
  they followed ``paddr`` and ``pwdata`` while ``presetn`` was low.
* The core's reset reaches the APB side only at ``pclk`` edges, and
  ``presetn`` reaches the core side of the handshake through a second
  ``clk`` synchroniser as a synchronous clear. Before, a
  reset asserted between two edges of the other clock changed a signal
  that several of that clock's registers sampled, which could hang the
  APB port after ``rst_n`` or apply a write in part after ``presetn``.
* After ``rst_n`` the core side takes no request until the APB side has
  seen the reset (``link_up``, ``link_idle``), because after a pulse of a
  few ns it carried out a write that the APB side had aborted with
  ``pslverr``, and its late acknowledge answered the next access.
