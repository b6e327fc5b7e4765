Floorplan and clocking
======================

Partition
---------

The partition holds five SRAMs and a logic band between them. The four
symbol buffers (RM_IHPSG13_1P_1024x64_c2_bm_bist, 784.48 x 336.46 um) sit
in two rows of two along the north and south edges, with their pins facing
the logic band. The sample buffer (RM_IHPSG13_2P_512x32_c2_bm_bist,
685.49 x 219.77 um) sits in the band near the west edge, where the samples
enter, with its pins facing the despreader. Every macro pin is on the
macro's bottom edge in Metal2, and the macros block Metal1 to Metal4, so
rows of standard cells run along each pin edge for pin access.

::

    own north (inner edge, faces the horizontal channel)
    +-------------------------------------------------------+
    | SYM0 1024x64 (pins down)  |  SYM1 1024x64 (pins down) |
    |  pin-access rows                                      |
    W  partition pins | SMP 512x32 | despreader  combiner   E <- clk pin
    |  pin-access rows                                      |
    | SYM2 1024x64 (pins up)    |  SYM3 1024x64 (pins up)   |
    +-------------------------------------------------------+
    own south (outer edge)

The north row keeps the macros' own orientation (R0), which puts their
pins at the bottom, and the south row is mirrored (MX), so both rows face
the band. The two macros of a row stand 30 um apart with 20 um at each
end, and the sample buffer stands 60 um from the core's west edge. Halos
of 15 um beside and 10 um above and below each macro keep standard cells
off the macros' edges.

Every signal pin is on the west edge, grouped by interface in data-flow
order (samples, register bus, SIR and TFCI values, release, soft symbols,
scan). ``clk`` is at the middle of the east edge. Signals route on Metal2
to Metal5, and Metal1 carries the cells' pins and rails. The grid uses
Metal1 rails and TopMetal1 straps (2.2 um wide at a 75.6 um pitch) over the
core, and Metal5 stripes (2 um at a 30 um pitch) across each SRAM's Metal4
supply pins, joined to the TopMetal1 straps. Metal5 straps over the whole
core blocked the via stacks from Metal1 to TopMetal1 (PDN-0179), so Metal5
is used over the SRAMs only. The partition's supply pins are on
TopMetal1.

Four horizontal strips of Metal5, 40 um each, are kept free of the
partition's signals for the top (y = 420-460, 560-600, 942.24-982.24 and
1,082.24-1,122.24 um, symmetric about the logic band's middle so that a
mirrored copy gives the same heights). They lie in the logic band, clear
of the symbol buffer rows, the sample buffer and their halos. Only the
grid's via pads stand in them. The top's horizontal layers are Metal3 and
Metal5, and without the strips nothing could cross a partition
horizontally (run 010).

Outline
~~~~~~~

The width is set by the two symbol buffers of a row: 2 x 784.48 um plus
the 30 um gap and the 20 um end margins, and the core margins of the
platform, give 1,650 um. The height follows from the cell area at 53%
starting utilisation. At the RTL freeze (run 007) the cells take
696,018 um2 after the scan swap, beside 1,206,435 um2 of macros. With a
core 1,639.44 um wide, 53% needs a die 1,544.7 um high. We keep the
partition at 1,650 x 1,542.24 um (408 rows of 3.78 um, aspect ratio 1.07),
which starts at 53.2%. Run 001 derived that height from 693,908 um2, and
the freeze's 0.3% more cells stay inside the floorplan check's tolerance
of three points.

Port budgets
~~~~~~~~~~~~

Every signal port of the partition has a transport register in the top's
west or east band at its other end. That register's clock-to-output
(0.5 ns at the slow corner), the buffered wire across the band and the
channel (up to 800 um, about 2.5 ns) and the skew between the two levels'
trees (0.7 ns) take about 40% of the period. The partition's ports
therefore get 4.0 ns outside in ``func`` and keep 6.0 ns inside, and 25% of
the period in ``shift``.

The same 0.7 ns bounds the minimum side. A partition's port register may
clock up to 0.7 ns after the top's register at the other end, so every
input and output has a minimum delay of -0.7 ns and the partition repairs
that much hold margin on its own side. The top's clock-to-output and wire
come on top of it. ``rst_n`` is asynchronous and ``test_mode`` and
``scan_en`` stand still, so they keep a minimum of zero.

Top
---

The four partitions form a 2 x 2 array with channels of at most 40 um:
``u_part0`` R0 (southwest), ``u_part1`` MY (southeast), ``u_part2`` MX
(northwest) and ``u_part3`` R180 (northeast). Each partition's pin edge
then faces the die's west or east side, and every clock pin faces the
vertical channel at the same distance from the centre of the channel
cross.

* The west band holds the sample input, the broadcast registers and the
  port registers of ``u_part0`` and ``u_part2``.
* The east band holds the merger and the port registers of ``u_part1`` and
  ``u_part3``. Each side band also joins its two partitions' register
  responses (``u_join_west`` and ``u_join_east``), so half as many read
  data wires run along the south band.
* The north band holds the TFCI store and decoder and the TPC unit.
* The south band holds the APB slave, the clock-domain crossing, the
  registers, the ``cfg_`` bus master and the clock entry.

The die is 3,763.36 x 3,449.46 um (aspect ratio 1.09). The partitions
leave a vertical channel of 40 um and a horizontal one of 39.9 um, the
largest multiple of the 0.42 um grid on which the macros snap in y. The
bands are 181.44 um west, 201.6 um east, 189.0 um north and 105.84 um
south (rows only). The north band is sized by its cells (60% at the
floorplan and 75% after repair, run 016). The west, east and south bands are far wider than their cells
need, because the partitions hide Metal1 to Metal5 and all horizontal
signal traffic must run through the bands and the horizontal channel. At
40, 60 and 37.8 um they overflowed in global routing (run 008). The south
band was 75.6 um deep until run 016, and its middle overflowed by 2,280
around the APB side (run 014). Eight rows moved from the north band to the
south band, and the south pins spread at six tracks instead of three, over
about 300 um. Global routing then overflowed by 398, against 2,332 before
(run 016). Of that, 386 are two nets that run straight up over a partition
on TopMetal1, in a column between its supply straps where the global
router sees no capacity (:doc:`design_review`, R13).

Rows run through both channels, between the partitions' halos, and the
channels are placement regions with no unit of their own. Repair's
repeaters and the clock trunk's buffers are placed there. The global
router detours little beyond a net's bounding box, so a net between the
west and east sides that runs beside the partitions gets a lane before
repair: the horizontal channel (40 nets) or one of the eight strips over
the partitions (20 nets each), the nearest to its pins with room, with a
buffer at each end of the lane (run 011). Signals route on Metal2 to
TopMetal1, where TopMetal1 runs vertically over the partitions between
their supply straps. The top joins the partitions' TopMetal1 supply pins
with TopMetal2 straps.

Long nets with a single load get their repeaters after the clock tree
(run 012). Repair places repeaters on a net's straight path, and those
that land on a partition go back to the band where their chain starts,
which left wires of up to 3.4 mm with no repeater and input slews of up to
5.6 ns in run 011. Each net longer than 900 um now takes a path of one or
two bends through the bands, the channels and the strips, chosen by length,
where a level run over a partition outside a strip weighs ten times its
length. An ``sg13g2_buf_8`` stands every 700 um on free ground and where the
path leaves free ground and comes back to it (806 repeaters on 398 nets in
run 012).

Samples for ``u_part1`` and ``u_part3`` and soft symbols from ``u_part0``
and ``u_part2`` cross the horizontal channel with one register stage, and
the other branch gets an equal stage, so all four partitions see a sample
in the same cycle.

Clocking
--------

``clk`` enters at the southwest corner. The top builds one trunk from the
corner to the centre of the channel cross and a symmetric branch to the
four partition clock pins. Inside a partition the tree starts at the
middle of its east edge. We plan for about 4 ns of insertion at the slow
corner, against the limits of 5.1 ns insertion and 0.7 ns skew over the
registers of all four partitions. Port budgets count from the mean clock
arrival at the port registers, so the insertion delay itself does not
consume an output budget. The port registers of one interface must lie
within 300 ps of their mean, and output port registers drive their pins
through a port buffer and no logic. Every switching port of the top has
a buffer (``sg13g2_buf_4``) beside its pin, placed before repair, and
``pclk``'s buffer stands ahead of its tree.

``pclk`` serves only the APB slave in the south band. Its tree is local.

The partitions' ``rst_n`` pins have reset chains of their own, with an
``sg13g2_buf_8`` at most every 500 um from the reset driver in the south
band: one along the band and up the west band past ``u_part0`` and
``u_part2``, one up the east band past ``u_part1`` and ``u_part3``
(17 buffers). Repair's tree reached them through its last fanout buffers
and missed their recovery time by 0.5 ns (run 011).

Static IR drop
--------------

The limit of 3% per rail is shared as 2.0% inside the partition and 1.0%
in the top, because the drops of the two levels add.
