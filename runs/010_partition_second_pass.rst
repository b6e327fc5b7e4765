Run 010: partition second pass, strips for the top and a second ECO
=====================================================================

The partition was built again from the frozen RTL on a new machine with
``make part-final`` (four threads a stage, eight for detailed routing), with
three changes to the flow of run 007:

* four horizontal strips of Metal5, 40 um each, are kept free of the
  partition's signals for the top (``top_strips`` in
  ``flow/rake_part/settings.tcl``, routing obstructions made before global
  routing);
* the ECO balances the clock gates' branches, limits every SRAM pin as the
  kit's Liberty does, and fixes clock edges by their slew;
* the ECO repairs hold with a margin of 0.1 ns (second ECO, below).

Synthesis, floorplan, placement and the clock tree came out as in run 007
(the same cell count, 53.2% at the floorplan, +0.581 ns of setup slack at
the clock stage), so the machine change moved nothing before routing.

Routing with the strips
-----------------------

From ``build/flow/rake_part/5_1_grt.log``::

    global_route: 4 strips of Metal5 kept for the top
    Metal2  61.08%   Metal3  53.10%   Metal4  18.81%   Metal5  20.89%   overflow 0
    slow  setup WNS   0.051 ns  hold WNS 0.124 ns
    fast  setup WNS   3.617 ns  hold WNS 0.050 ns

Metal5 went from 15% to 21% of its resources, and global routing still
ended without overflow. Detailed routing went from 10,060 violations in
its first iteration to 0 in its fifth (24 minutes); the antenna stage found
9 nets, inserted 15 diodes and ended with none (11 minutes).

The abstract written for the top (``flow/rake_top/part_abstract.tcl``)
closes Metal1 to Metal4 over the outline and Metal5 outside the strips.
In the strips it closes only the grid's via pads, 2,640 shapes read from
the database: ``write_abstract_lef`` merged the pads of each TopMetal1
strap into a bar across the whole strip, which would have closed every
strip.

First ECO
---------

From ``build/flow/rake_part/5_4_eco.log`` (the lines are the same in both
ECOs)::

    eco: 6346 register clock pins from 2.379 to 3.117 ns, median 2.697
    eco: u_dsp/u_combine_gate/u_gate, 938 registers 0.166 ns early, buffer 1 ahead of its clock pin
    eco: 1 clock delay buffers; registers now from 2.500 to 3.117 ns
    eco: 320 SRAM outputs limited to 0.060 pF
    eco: 8 SRAM inputs buffered for their 0.45 ns edge

Arrivals are at the slow corner on the routed wires scaled by 1.12. At the
clock stage the 938 registers behind the combiner's clock gate arrived
about 0.2 ns before the rest, which alone spread the insertion over the
0.7 ns target; one ``sg13g2_buf_4`` ahead of the gate took them to the
median. The other branches were within 0.1 ns.

The first ECO's final database had +0.565 ns of setup slack at slow and
-0.013 ns of hold at fast on one scan path (``6_final.rpt``, the flow's own
extraction, ``flow`` mode). A partial sign-off run on it reported:

* ``clocks``: 3 of 6,340 clock pins over 150 ps at typical, worst
  ``u_dsp/u_chest/s4_odd$_DFFE_PP_/CLK`` at 218.6 ps. That flop hangs on a
  branch net of the despreader's tree (``clknet_5_11_0_u_dsp/despread_clk``,
  81 fF, 320 um across) whose driver is already an ``sg13g2_buf_16``, so
  upsizing could not reach it.
* ``lvs``, ``macros``, ``bench``, ``coverage``, ``equiv``, ``placement``,
  ``grid``, ``antenna``, ``structure`` and the constraint checks passed.

The run was stopped there, before drc, slack and gatesim, to make room
for the second ECO.

Second ECO
----------

Two changes, both in ``flow/rake_part/eco.tcl``:

* A clock net whose driver is already the strongest buffer is split: the
  loads farther from the driver than the median go to a copy of it at
  their centre, fed from the same net, so the tree keeps its depth
  (2 nets).
* Hold repair takes a margin of 0.1 ns (``eco_hold_margin``), since the
  whole partition is routed again after it: 568 endpoints, 556 buffers
  (80 at 0.05 ns in the first ECO).

Detailed routing after the ECO went from 9,041 violations to 0 in seven
iterations; 42 antenna nets after it, none after one round. The ECO took
about 40 minutes. From ``build/flow/rake_part/6_final.rpt`` (flow's own
extraction, ``flow`` mode)::

    slow  setup WNS   0.751 ns TNS 0.000 ns  hold WNS 0.157 ns
    fast  setup WNS   3.843 ns TNS 0.000 ns  hold WNS 0.021 ns

A whole sign-off run on the second ECO's database was stopped after
``slack`` (42 of 42 passed) and ``bench``: ``clocks`` still had 4 pins over
150 ps (worst ``s4_odd`` again, 272 ps at typical, now alone on its branch
net 329 um from the driver), and ``electrical`` had the sample buffer's
``B_DOUT[27]`` at 80.1 fF at slow (14 read data pins over 64 fF): the
ECO's repair had met 60 fF on the old wires, and the full reroute
lengthened them.

Third ECO
---------

Two more changes in ``flow/rake_part/eco.tcl``:

* each register clock pin whose edge stays over 0.15 ns at slow gets a
  ``sg13g2_buf_4`` beside it (8 pins);
* each SRAM output whose loads spread over 80 um gets a buffer just
  outside the macro's halo, so the pin drives only that short wire (134
  pins). The read paths take one buffer more; the slowest path of the
  partition still had +0.553 ns at slow after it.

From ``6_final.rpt`` of the third ECO (flow's own extraction, ``flow``
mode)::

    slow  setup WNS   0.553 ns TNS 0.000 ns  hold WNS  0.189 ns
    fast  setup WNS   3.816 ns TNS 0.000 ns  hold WNS -0.002 ns

The fast hold figure is a removal check on ``rst_n`` into the reset
synchroniser in the flow's own mode; sign-off's ``slack`` passed 42 of 42
on this database. Its whole run (``signoff run signoff/rake_part.toml -j 4
--record``) passed ``clocks`` (every pin within 150 ps) and everything up
to ``power``, and left ``electrical`` with three items:

* two SRAM data inputs over 0.595 ns at slow (worst
  ``u_dsp/u_samp/u_buffer/u_mem/A_DIN[31]``, 0.779 ns), which had been
  under the ECO's 0.45 ns before the full reroute;
* one hold buffer (``hold17617``, on ``rel_valid`` behind its port buffer)
  at 321 fF against 300, since the hold repair comes after the ECO's last
  ``repair_design``.

Patch on the routed partition
-----------------------------

``flow/rake_part/patch.tcl`` (stage ``5_5_patch``) mends what the ECO's
reroute leaves: on the routed wires scaled by 1.12 it runs the ECO's
``repair_design`` and buffers every SRAM input still over 0.45 ns, lets
only added and resized cells move, removes the wires of the nets on them
and routes those again, incrementally. Extraction runs in a session of
its own (``flow/rake_part/extract.tcl``): in the same session it had
shortened the router's wires, and detailed routing stopped with
``DRT-1010`` (non-orthogonal wires) on nets it had not touched.

From ``build/flow/rake_part/5_5_patch.log``::

    Found 112 slew violations.  Resized 83 instances.  Inserted 24 buffers in 80 nets.
    patch: 6 SRAM inputs buffered for their 0.45 ns edge
    patch: 113 cells added or resized
    patch: wires of 284 nets removed

Register insertion behind the ``clk`` pin, from
``build/flow/rake_part/views/rake_part_insertion_*.txt`` (routed database
and SPEF, 80 ps edge at the pin, one corner a session; SRAMs count):

.. table:: Partition insertion (ns)

   ====== ============== ============== ============== ======================
   corner run 007        second ECO     final (patch)  spread 007 / 2nd / fin
   ====== ============== ============== ============== ======================
   slow   2.056 - 2.815  2.421 - 2.932  2.345 - 2.999  0.759 / 0.511 / 0.654
   fast   0.959 - 1.307  1.083 - 1.380  1.055 - 1.395  0.348 / 0.297 / 0.340
   ====== ============== ============== ============== ======================

The third ECO's buffers beside eight far clock sinks cost 0.14 ns of the
spread that the clock balance had won; it stays under 0.7 ns.

From ``6_final.rpt`` after the patch (flow's own extraction, ``flow``
mode)::

    slow  setup WNS   0.513 ns TNS 0.000 ns  hold WNS  0.179 ns
    fast  setup WNS   3.593 ns TNS 0.000 ns  hold WNS -0.005 ns

Own checks on the patched partition: the scan shift through all four
chains of ``6_final.v`` passes (``make check-scan-part``: 1,585 cycles a
chain, 1,633 bits checked each), and ``make check-utilisation`` reads
0.612 (limits 0.50 to 0.70).

Sign-off
--------

``signoff run signoff/rake_part.toml -j 4 --record`` on the patched
partition, with the rows of ``signoff/pending`` for electrical, gatesim
and record taken out beforehand (a run on the same database that still
listed the electrical row failed on it: ``nothing fails under the pending
row rake_part:electrical: remove the row``). It ended in about 85 minutes with::

    SIGNOFF PASS rake_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

among them slack 42 of 42, electrical 19 of 19, clocks 10 of 10, lvs 11
of 11, drc 3 of 3, gatesim 8 of 8 (the bench's reset checks of
``49ddbc5``), ir 2 of 2, power 3 of 3 and mutants 2 of 2. Its figures are in
``runs/signoff.csv``: setup slack +0.229 ns, hold slack +0.002 ns, 35,474
cells after synthesis, 23.9 mW, 2.21 m of wire. The bench's four runs took
76 s in it, over the 40 s budget.
