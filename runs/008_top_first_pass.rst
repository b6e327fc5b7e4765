Run 008: top placement, clock tree and routing
==============================================

The top was rebuilt on the frozen RTL (``c968a52``) with the partition
views of run 007 (abstract LEF and one Liberty view a corner, each written
in a session of its own from the routed partition and its SPEF). Commands
are ``make top-place``, then the stages ``4_cts`` to ``6_final`` and the
GDS merge of ``flow/top.mk``, four threads a stage and eight for detailed
routing.

Floorplan and global-route trials
---------------------------------

Run 004 left the top unroutable. Three global-route trials on the placed
top (``global_route`` with IHP's layer adjustments, Metal2 to TopMetal1,
views that close Metal1 to Metal5 over the partitions) decided the
floorplan:

.. table:: Global-route trials

   ====================================================== ========== ==========
   floorplan                                              iterations overflow
   ====================================================== ========== ==========
   bands 40.32 / 60.48 / 37.8 um (west, east, south)      2          98,763
   bands 120.96 / 141.12 / 37.8 um                        30         48,226
   bands 181.44 / 201.6 / 75.6 um, channel steering       30         12,924
   ====================================================== ========== ==========

In the first two trials the overflow sat over the partitions with no
horizontal capacity at all, on nets between the west and east sides
(``sym_beat``, ``part_samp_data``, ``part_scan_out``) and on the register
bus in the south band. The global router detours only a little beyond a
net's bounding box, so such a net never found the horizontal channel. The
third floorplan puts a buffer at each mouth of the horizontal channel on
116 crossing nets before repair, and the remaining overflow is again
horizontal over the partitions (about 10,000 of the 12,924), now mostly
on the repeater chains that repair adds after the buffers. TopMetal1 over
the partitions carried 5% of its resources.

Other changes of the floorplan in this run:

* Rows in both channels, as placement regions with no unit, for repair's
  repeaters and the clock trunk. Global placement diverged on an empty
  region (GPL-0304), so the regions are made after it.
* Global placement without its routability mode: its estimate counted the
  partitions' closed layers as overflow over 86% of the die, inflated the
  bands' cells by half, stopped at an overflow of 0.19, and the legaliser
  then failed (DPL-0017).
* The horizontal channel is 39.9 um. At 40 um the partitions snapped to
  the 0.42 um grid and left 40.32 um, over the limit.
* The die is 3,763.36 x 3,449.46 um (aspect ratio 1.09).

Scan and clock tree
-------------------

All 6,807 flops of the top are scan flops. Chain 4 takes the 6,721 flops
on ``clk`` (109 mm of links) and chain 5 the 86 on ``pclk``; chains 0 to 3
run through the partitions as the RTL joins them.

The clock enters at the southwest corner. A trunk of ``sg13g2_buf_16``
(at most 800 um apart) runs up the west band and along the horizontal
channel to the cross, and two equal branches reach the four partition
clock pins. The top's own registers hang on a tap at the cross through one
arm per band, balanced with delay chains to the partitions' port
registers, with the partitions' measured insertion as the target. From
``build/flow/rake_top/4_cts.rpt`` (slow corner, placement estimates)::

    u_part0/clk ... u_part3/clk  1.520 to 1.521 ns
    partition registers: insertion up to 4.336, skew 0.760, mean 3.958
    top clk registers: min 3.782 mean 4.032 max 4.369, off the partitions' mean by -0.176 to +0.411
    slow  setup WNS  -0.503 ns TNS -0.503 ns  hold WNS 0.179 ns
    fast  setup WNS   2.651 ns              hold WNS 0.040 ns

The partitions' skew of 0.760 ns is their own tree's spread (0.759 ns in
run 007); the four clock pins differ by 1 ps. Some top registers sit up to
0.411 ns after the partitions' mean, over the 0.3 ns port-register rule.

Routing
-------

The routing stage first ran global route with 50 congestion iterations and
the repair loops of the partition's flow. It was stopped after 34
iterations in 40 minutes. A second run with five iterations reached the
repair loops, whose incremental reroute had not ended after 15 minutes. The
first pass therefore caps global routing at five congestion iterations,
skips the repair loops (the clock stage's repairs stand) and
detailed-routes for six iterations with no antenna round.

From ``build/flow/rake_top/5_1_grt.log`` and ``5_1_grt.rpt``::

    Metal2  48.18%  3,797    Metal3  45.24%  17,499    Metal4  34.19%  1,562
    Metal5  25.87%  5,535    TopMetal1  5.74%  13       total overflow 28,406
    slow  setup WNS  -0.349 ns TNS    -0.349 ns  hold WNS  -0.272 ns TNS    -5.402 ns
    fast  setup WNS   3.042 ns TNS     0.000 ns  hold WNS  -0.342 ns TNS   -37.804 ns

1,036 antenna diodes stand beside the partitions' inputs and the gates
that the partitions drive. Hold at the fast corner misses on global-route
parasitics because the repair loops were skipped.

.. image:: pictures/rake_top_cts.png
   :width: 600

The placed top after its clock stage: the bands with their units, the
partitions in grey, repeaters and trunk buffers in the channels.

What this run left open
-----------------------

* Detailed routing was still running when this record was written, so the
  top has no routed database, GDS or sign-off run yet.
* About 28,000 global-route overflow stays over the partitions, which
  offer no horizontal track. Moving the crossing nets' repeaters onto the
  steered legs, or giving the top horizontal tracks over the partitions
  (Metal5 left free in the partition), are the next steps.
* The partitions' skew (0.760 ns) is over 0.7 ns because of the
  partition's own tree, and top registers sit up to 0.411 ns after the
  partitions' mean.
