Run 011: top over the partition's strips
========================================

The top was built again on a new machine, first with views of the placed
partition of run 010 (for the floorplan trials below) and then, from the
repair stage on, with the views of its routed partition after the second
ECO: the abstract with the four Metal5 strips, one Liberty view a corner
and the registers' insertion behind ``clk`` (``make top-views``). Floorplan,
pins, scan swap, grid, global placement and stitching ran once, with the
placed partition's timing views; their abstract is the same as the routed
one's (2,640 via pads in the strips either way). Stages after that ran one
at a time with ``/var/cache`` scripts that call the committed stage scripts
(``flow/rake_top/*.tcl``), four threads a stage and eight for detailed
routing.

Legaliser failure at the clock stage
------------------------------------

The clock stage first stopped in its first legalisation::

    [ERROR DPL-0017] cannot place instance u_port1/sir_valid$_DFF_PN0_.

The flop itself sat legally in the east band. The tree builder's buffers,
and the buffers that split wide leaves, join the band that holds their
centre; four of them stood partly outside their band (the west edge of
the east band, the bottom of the north band). Moving every cell of a band
wholly inside it made the same database legalise. ``keep_in_bands``
(``flow/rake_top/load.tcl``) now does that before each legalisation of the
clock stage and after every ``join_bands``.

Lanes across the die
--------------------

Run 008 sent all 116 nets between the west and east sides through the
horizontal channel. With the strips, the channel overflowed instead: a
global-route trial (three congestion iterations) left 15,821 overflow, and
the worst nets were the channel's own, 2,400 um long, spilling over the
partitions. Each crossing net now takes a lane, the channel or one of the
eight strips (four in each row of partitions), the nearest to its pins
with room: 40 nets for the channel, 20 for a strip
(``steer_crossing_nets``). From ``build/flow/rake_top/3_3_repair.log``::

    steer_crossing_nets: 116 nets cross the die, by lane: channel 38 strip_0 4 strip_4 4
      strip_2 20 strip_1 6 strip_3 9 strip_6 20 strip_5 7 strip_7 8

The same trial then left 10,499 overflow. Most of what stays lies over the
partitions on edges whose capacity the global router counts as 2 or 3 a
tile, in the strips too, where Metal5 has 17 tracks a tile; TopMetal1 over
the partitions is counted the same way (116,727 of its resources are left
after the adjustments, against about 790,000 tracks over the die). A trial
session that deleted the via pads, and one that deleted every Metal5
obstruction of the partition's master, gave the same resource count, so
the router does not read those edits and the trials leave the cause
open.

Clock stage
-----------

From ``build/flow/rake_top/4_cts.rpt`` (slow corner, placement
estimates, with the routed partition's insertion)::

    u_part0/clk ... u_part3/clk  1.520 to 1.521 ns
    partition registers: insertion up to 4.471, skew 0.598, mean 4.170
    top clk registers: min 3.915 mean 4.126 max 4.349, off the partitions' mean by -0.255 to +0.179
    slow  setup WNS  -0.505 ns TNS -0.645 ns  hold WNS 0.173 ns
    fast  setup WNS   2.749 ns              hold WNS 0.036 ns

Insertion and skew over the four partitions are within 5.1 and 0.7 ns,
and every top register within 0.3 ns of the partitions' mean, on these
estimates. The failing path runs from the core reset synchroniser
(``u_reset/u_core_sync/stage[1]``) through the reset tree to
``u_part3/rst_n``: two ``sg13g2_buf_16`` in the tree take 2.14 and 1.06 ns,
and the partition's view asks 0.98 ns of setup at that pin.

Global and detailed routing
---------------------------

Global routing with 30 congestion iterations and the repair loops after
it was stopped: its first 30 iterations did not end the overflow, and the
incremental reroute after ``repair_design`` then ran 65 minutes without
ending. The stage now stops after 10 congestion iterations and skips the
repair loops (``route_repair 0``), so the repairs of the clock stage
stand. From ``build/flow/rake_top/5_1_grt.log`` and ``5_1_grt.rpt``
(23 minutes)::

    Metal2 42.58%  213   Metal3 40.51%  1,149   Metal4 34.96%  472
    Metal5 25.82%  952   TopMetal1 5.50%  1,289   total overflow 4,075
    slow  setup WNS -0.644 ns TNS -18.505 ns  hold WNS -0.107 ns TNS -0.427 ns
    fast  setup WNS  2.605 ns TNS   0.000 ns  hold WNS -0.109 ns TNS -2.086 ns

Overflow fell from 28,406 (run 008) to 4,075. The worst setup path runs
from ``u_tfci/done_user[2]`` in the north band to
``u_apb_core/tfci_last_data[16]`` in the south band, across the die; the
hold misses are the ones that the skipped repair would have mended.

Detailed routing (eight threads) went from 20,311 violations after its
first iteration to 2,373 after the second and 226 after the fourth, and
then stayed between 73 and 88 from the eleventh iteration on.
The router stopped after its 62nd iteration with 70 violations, all
shorts on TopMetal1 of about 2.2 x 1.6 um, on the partitions' TopMetal1
supply straps (for example at x = 1,896.22 um over ``u_part1``), which it
did not clear in the last 50 iterations. Its last iterations took about
10 minutes each, and an antenna round would repeat them, so this pass
makes no antenna round (``antenna_rounds 0``): 168 nets break the antenna
rule in ``5_2_antennas.rpt``. The final stage and the GDS merge with the
partition's GDS followed.

From ``build/flow/rake_top/6_final.rpt`` (flow's own extraction)::

    slow  setup WNS -0.759 ns TNS -49.622 ns  hold WNS  0.089 ns
    fast  setup WNS  2.697 ns TNS   0.000 ns  hold WNS -0.047 ns TNS -1.214 ns

.. image:: pictures/rake_top_final.png
   :width: 600

The routed top: the north band with the TFCI and TPC units, the port
registers along the west and east bands, the APB side in the south band,
and lane buffers and repeaters in the channels and at the bands' inner
edges.

Own checks on the routed top
----------------------------

Run on ``build/flow/rake_top/6_final.*`` and the patched partition's
``6_final.*`` (run 010) with the targets of ``flow/checks.mk``:

.. table:: Own checks (routed netlists)

   ====================== ======= ===============================================================
   target                 result  figures
   ====================== ======= ===============================================================
   check-utilisation      pass    partition 0.612; channels 40.00 and 39.90 um
   check-xprop            pass    every watched control output known over 8,000 cycles after
                                  reset; the run moved no TPC or TFCI word (NOTE line)
   check-scan-top         pass    six chains (4 x 6,340, 6,721 and 86 flops, 32,167 in all);
                                  each returned its pattern after exactly its length
   check-flat-timing      fail    see below
   ====================== ======= ===============================================================

Flat timing, one session a mode and corner, both netlists with their
SPEF files (``build/checks/flat/*.log``):

.. table:: Flat timing (ns)

   ============ ======== ======== ========= ========================
   session      setup    hold     insertion skew (25,360 flops)
   ============ ======== ======== ========= ========================
   func, slow   -1.012   -0.124   4.491     0.623
   func, fast   +2.773   -0.135   2.248     0.324
   shift, slow  -8.292   -0.753   4.491     0.623
   shift, fast  -3.740   -0.556   2.248     0.324
   ============ ======== ======== ========= ========================

Insertion and skew over the four partitions meet 5.1 and 0.7 ns at both
corners. Setup in ``func`` misses on the path from the TFCI unit in the
north band to ``u_apb_core/tfci_last_data`` in the south band (-1.01 ns);
in ``shift`` the worst paths are the reset synchronisers' constrained
paths (``u_reset/u_core_state_sync``, -8.29 ns), which in that mode take
``rst_n`` through the whole reset tree. Hold misses at the sample port
registers (``u_samp/input_data``, -0.12 ns at slow and -0.14 ns at fast)
and, in ``shift``, at the reset synchronisers (-0.75 ns). Port-register spreads over 0.3 ns stand in 14 of the
``func`` items (for example ``u_part0`` ``sir`` inside, 0.379 ns).

What this run left open
-----------------------

* No sign-off run of the top. Its detailed routing leaves 70 shorts on
  TopMetal1 at the partitions' supply straps and 168 antenna nets, and its
  timing misses setup by 0.759 ns and hold by 0.047 ns, since the repair
  after global routing was skipped.
* The global router counts a fraction of the strips' and TopMetal1's
  tracks over the partitions; the cause was not found.
* The reset tree from the core reset synchroniser misses the partitions'
  ``rst_n`` setup by 0.5 ns at the clock stage (two ``sg13g2_buf_16`` at 2.14
  and 1.06 ns); it wants a tree of its own.
