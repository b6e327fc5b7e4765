Run 033: antenna diodes where wires meet a hardened block
=========================================================

A stricter copy of the kit's antenna deck on run 032's GDS found five nets
over the rule where a wire meets a hardened block (R27 in
:doc:`../doc/design_review`), with both levels' sign-off passing:

.. table:: Run 032's GDS, strict antenna deck

   ========== ===================================================== ======= ======
   level      pin (net)                                             layer   ratio
   ========== ===================================================== ======= ======
   rake_part  ``g_buffer[2].u_buffer/u_sram/u_mem/A_ADDR[9]``       Metal4  262
   rake_part  ``g_buffer[2].u_buffer/u_sram/u_mem/A_ADDR[4]``       Metal4  261
   rake_part  ``g_buffer[2].u_buffer/u_sram/u_mem/A_ADDR[0]``       Metal4  237
   rake_top   ``u_part2/scan_in[1]`` (``channel_steer_45_net``)     Metal4  2,463
   rake_top   ``u_part2/scan_in[2]`` (``channel_steer_34_net``)     Metal3  364
   ========== ===================================================== ======= ======

The limit is 200. ``check_antennas`` counts neither the SRAMs' own wires
to their gates (up to 82 of the 200 in the kit's LEF) nor any gate behind
a partition pin, since the partition's abstract carried no antenna values.

Both levels were built again from an empty build folder on a new
checkout: ``make part-synth top-synth`` and then, from 06:56 UTC, ``make
part-final``, on the working tree that commit ``47d04a8`` (the
flow change) then committed, and ``make signoff`` from 07:52 at commit
``7c7ca0f`` (with the register sweep below). The
partition's sign-off finished in that step. The top was stopped in its
patch stage for the fix below and built again with ``make top-final`` from
its route repair (commits ``c9d93fa`` and ``eb7f642``, 08:39 to 09:47),
and ``make signoff`` at commit ``43fd4b8`` then went on from the top's
GDS. A later commit only rewords the comment in
``flow/rake_top/diodes.tcl``, so make would build the top again from its
route repair in this build folder.

Fix
---

A proc in ``flow/common/load.tcl`` keeps a diode, or a driver, within
25 um of every SRAM input, every gate behind a partition input port and,
at the top, every partition input and every gate that a partition
drives. It adds only the missing ones, in every stage that adds cells once
routing has begun. The partition's abstract now gives each input a gate
area of 0.06 um2, so that ``check_antennas`` and the top's sign-off count
a gate behind it. The final reports list the pins left without a diode
within reach.

At the top's first route repair ``check_antennas``, now counting the
partition's inputs, still found ``u_part2/scan_in[1]`` at a ratio of 1,013
on Metal3 at global routing, with ``scan_in[0]`` and ``[3]`` beside it.
Their diodes stood 1.16 mm from their pins::

    channel_steer_45_net: partition_antenna_630 A sg13g2_antennanp at 231.0 1691.7
    channel_steer_45_net: channel_steer_45_far X sg13g2_buf_8 at 195.4 1672.5
    channel_steer_45_net: u_part2 scan_in[1] rake_part at 202.1 2856.0

``join_bands`` puts a cell without a group in its driver's band, so it had
moved each diode to the channel lane of the steer buffer that drives the
net. Run 032's route repair ran the same code, and its faulty nets at the
top were these steer nets. ``flow/rake_top/diodes.tcl`` now puts each new diode in the band
nearest its own pin, and at the top a diode counts from within 50 um,
since the bands' rows stand about 30 um from the partitions' edges. After
the fix the same diodes stand at x = 167.7 to 172.5 um, 30 to 35 um from
their pins::

    add_pin_diodes: 878 diodes added for 1040 pins
    add_pin_diodes: 47 diodes added for 1040 pins     (after repair)

Partition
---------

Stage times, four threads a stage and eight for routing::

    1_synth.v 46 s          3_1_global_place.odb 136 s   4_cts.odb 64 s
    2_1 to 2_4 22 s         3_2 to 3_place 42 s          5_1_grt.odb 106 s
    5_2_route.odb 543 s     5_3_antennas.odb 262 s       5_4_eco.odb 836 s
    5_5_patch.odb 579 s     5_6_clock.odb 455 s          6_final.odb 41 s
    6_final.gds 17 s

The ECO added 379 diodes for 1,530 pins, the patch 91 and the clock stage
85, and ``repair_antennas`` left 162 of its own: 717 in all. A diode that
the legaliser puts beyond 25 um makes the next stage add another, so 84
pins still have none within 25 um in the final report, at 26 to 72 um:
SRAM pins at the macros' corners and port buffers crowded at the west
edge. The strict deck passes them.

.. table:: Partition, the flow's own reports

   ============= ============= ============ ==========================
   stage         slow setup    fast hold    antenna nets (check)
   ============= ============= ============ ==========================
   5_1_grt       +0.016 ns     +0.050 ns    0
   6_final       +0.561 ns     +0.052 ns    0
   ============= ============= ============ ==========================

Partition sign-off, ``signoff run signoff/rake_part.toml -j 6 --record``
(``make signoff``)::

    PASS  antenna      1 of 1 items passed, 64 s
    PASS  electrical   19 of 19 items passed, 130 s
            note: antenna diodes count as capacitance, and not as fanout
    PASS  slack        42 of 42 items passed, 130 s
    PASS  lvs          11 of 11 items passed, 426 s
    PASS  drc          3 of 3 items passed, 1451 s
    PASS  mutants      2 of 2 items passed, 1668 s
    figures: ... cell_area_um2=8.1192e+05 wire_length_um=2.2412e+06 power_mw=24.066
      period_ns=10.016 setup_slack_ns=0.62066 hold_slack_ns=0.079302 timed_endpoints=29764
    SIGNOFF PASS rake_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

IR drop 0.077% (limit 2%).

Strict antenna check
--------------------

``scripts/antenna_gds.sh`` on the partition's GDS, three threads::

    PASS antenna: no gate over 220 in build/flow/rake_part/6_final.gds, 0 between 200 and 220 (427 s)

The same GDS with its 717 diodes taken out
(``tests/cases/antenna_gds/strip_diodes.py``) fails on 350 items, from
Metal3 to TopMetal2, 26 of them at gates inside the symbol-buffer SRAMs::

    FAIL antenna: 350 items over the rules in .../stripped.gds (412 s)

The small case, an inverter with a 900 um2 Metal2 plate on its input,
fails bare (12 items, a ratio of 3,748) and passes with a diode joined on
Metal1.

Top
---

Stage times of the build that was kept (from the route repair on, after
the fix), four threads a stage and eight for routing::

    1_synth.v 38 s          3_1_global_place.odb 477 s   4_cts.odb 356 s
    2_1 to 2_4 21 s         3_2 to 3_place 314 s         5_0_repair.odb 206 s
    5_1_grt.odb 93 s        5_2_route.odb 1398 s         5_3_antennas.odb 18 s
    5_4_patch.odb 1291 s    5_5_eco.odb 944 s            6_final.odb 73 s
    6_final.gds 31 s

Detailed routing took 1,398 s against run 032's 938 s, with 120 overflow
on TopMetal1 at global routing (run 032: none), which the router cleared.

.. table:: Top stages, the flow's own reports

   ============= ============= ============ ============ ========================
   stage         slow setup    fast hold    overflow     router violations
   ============= ============= ============ ============ ========================
   4_cts         -0.568 ns     +0.046 ns    n/a          n/a
   5_1_grt       +0.100 ns     +0.050 ns    120          n/a
   6_final       +0.294 ns     +0.061 ns    0            0
   ============= ============= ============ ============ ========================

Diodes at the top: 878 at the route repair and 47 after its repairs, 191
from the patch's antenna report and 35 for pins that its buffers took
over, 8 in its antenna rounds, and 35 and 34 in the ECO and its first
antenna round, 1,228 in all. The ECO resized 14 cells and added 28 delay
cells and no antenna buffer. About 35 partition inputs on the west and
east edges have their nearest free site in the band more than 50 um
away, so each stage adds another diode for them (up to five a pin), and
the final report lists 35 pins without one within 50 um, at 50.3 to
77.3 um. One of them, ``u_part1/samp_data[21]``, has no diode at all, its
nearest driver 77 um away.

Top sign-off, ``signoff run signoff/rake_top.toml -j 6 --record``
(``make signoff``), beside the own checks::

    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  lvs          10 of 10 items passed, 1123 s
    PASS  ir           2 of 2 items passed, 1228 s
    PASS  drc          3 of 3 items passed, 1311 s
    PASS  mutants      2 of 2 items passed, 1961 s
    figures: ... synth_cells=29079 ... cell_area_um2=8.2087e+05 wire_length_um=4.5665e+06 power_mw=106.57
      period_ns=10.016 setup_slack_ns=0.40858 hold_slack_ns=0.084075 timed_endpoints=30576
    SIGNOFF PASS rake_top: 30 passed; not applicable: frozen, rebuilt, faults, record

IR drop at the top: 0.077% on VDD and 0.126% on VSS (limit 1%). The
bench's four runs took 49 s (sign-off's note).

The strict antenna check on the top's GDS, with the four partitions and
their SRAMs merged in, four threads beside the sign-off run::

    NOTE antenna: stands, Ant.b_TopMetal1 ratio 200.0 against 200 at gate (1402.08,3274.07;...)
    PASS antenna: no gate over 220 in .../rake_top/6_final.gds, 30 between 200 and 220 (1633 s)

The 30 items are the six gates of ``repeater_369`` (``sg13g2_buf_8``,
input net ``u_apb_core/net20672``) at exactly 200.0 from Metal3 to
TopMetal1, a net that ``check_antennas`` passes at its limit.

Own checks
----------

.. table:: Own checks on run 033's final netlists, databases and GDS

   ============================== ==================================== =====================
   check                          run 033                              run 032
   ============================== ==================================== =====================
   flat func, slow setup          +0.294 ns                            +0.089 ns
   flat func, fast hold           +0.052 ns                            +0.053 ns
   flat shift, slow setup         +20.617 ns                           +20.865 ns
   insertion, slow and fast       4.432 and 2.031 ns (limit 5.1)       4.286 and 1.994 ns
   skew, slow and fast            0.681 and 0.316 ns (limit 0.7)       0.498 and 0.264 ns
   widest port flop group         0.266 ns (limit 0.3)                 0.232 ns
   utilisation                    0.620                                0.617
   strict antenna, partition      pass, none over 200                  not run
   strict antenna, top            pass, 30 items at 200.0              not run
   ============================== ==================================== =====================

Scan shift (4 x 1,585 and 6,340 x 4, 6,969, 87, 32,416 flops), the
four-state run, the channels (40.00 and 39.90 um), the sky130 cell table
(135,656 against 161,176 cells) and the hand-off views (27 files read
back) pass as in run 032, and every bad case fails as it should. The skew
over the partitions is 0.019 ns inside its limit, the least margin of the
state. Its cause was not traced (the partition's own spread, sign-off's
``clock_skew_ns``, is 0.673 ns), and nothing was tuned for it.

The TPC comparison on run 033's routed netlists of both levels against
the sky130 reference::

    tpc_compare: runs took 2926 s
    tpc_compare: 256 TPC words identical, edges 48963 to 1084408
    tpc_compare: FAILED AS EXPECTED on the altered netlist

The release runs followed the record runs in the same checkout, each with
its own ``--out``::

    SIGNOFF PASS rake_part: 30 passed; not applicable: frozen, rebuilt, levels, faults   (record 16 of 16)
    SIGNOFF PASS rake_top: 31 passed; not applicable: frozen, rebuilt, faults            (record 17 of 17)

``make ci`` on a clean checkout of commit ``2d78958`` with an empty HOME
passed in 1,180 s beside the top's release run and the TPC comparison.
On commit ``eb7f642`` it had failed at the antenna case, which opened its
report under a relative path (fixed in ``43fd4b8``).

Register sweep
--------------

A one-line fault in ``rake_part_regs.sv`` (the user decode on
``addr[6:5]`` rather than ``addr[6:4]``) maps partition words 10 to 1F
onto the user registers and passed every test. The sweep now writes all
ones to every unmapped partition word while a user is enabled, before it
reads every word against the model. With the fault the top's bench fails::

    fail run/test=apb_regs: BENCH FAIL write of ffffffff to 844: pslverr 1, expected 0 (24 errors)

Without it the run takes 42,272 cycles rather than 40,493, and ``signoff
run --only lock,design,bench,coverage,mutants`` passes at both levels
(lines 100%, branches 98.9%, mutants 27 of 30 at both).
