Run 024: make signoff from a clean checkout (partition)
========================================================

``make signoff`` was started on a clean checkout of commit ``c6bee3d``
(moved to ``d722e50`` and ``50a1ec8`` while it ran; each move changed only
documents, records, ``signoff/pending`` and the ``signoff`` rule of the
Makefile), with an empty build folder of its own. It is the first build of
the partition from RTL with the kit's standard-cell Liberty revision 0.1.4
in the flow (R20), and the first whole chain from one command.

Partition flow
--------------

Stage times from ``build/flow/rake_part/runtimes.txt``, four threads a
stage and eight for detailed routing, with other runs beside it (CI, the
TPC runs of record 023)::

    1_synth.v 88 s         3_1_global_place.odb 278 s   5_2_route.odb 1309 s
    2_1 to 2_4 38 s        3_2 to 3_place 60 s          5_3_antennas.odb 671 s
    4_cts.odb 101 s        5_1_grt.odb 195 s            5_4_eco.odb 1630 s
    5_5_patch.odb 1069 s   6_final.odb 67 s             6_final.gds 24 s

5,545 s in all. Synthesis gave the same 33,475 cells as before (2,048 ABC
buffers counted out). Global routing: no overflow. Detailed routing ended
with 0 violations, and antenna repair with 0 nets. From the ECO and patch
logs::

    eco: 6346 register clock pins from 2.311 to 2.945 ns, median 2.588
    eco: 251 port registers, clock from 2.383 to 2.740 ns, mean 2.573
    eco: 320 SRAM outputs limited to 0.060 pF
    patch: 18 register clock pins fed from earlier nets, 2 with an edge over 0.15 ns
    patch: 6 SRAM inputs buffered for their 0.45 ns edge
    patch: 208 cells added or resized

The final report (``6_final.rpt``, revision 0.1.4)::

    slow  setup WNS   0.340 ns TNS     0.000 ns  hold WNS   0.055 ns TNS     0.000 ns
    fast  setup WNS   3.777 ns TNS     0.000 ns  hold WNS   0.010 ns TNS     0.000 ns

.. image:: pictures/rake_part_final_024.png
   :width: 400

The chain then stopped: the rules of the two sign-off logs named
``$(PART_BUILD)/6_final.gds`` before ``flow/flow.mk``, which sets
``PART_BUILD``, was included, so make looked for ``/6_final.gds``. Commit
``50a1ec8`` writes the folders out, and ``make signoff`` went on from the
built partition, as the content dates let it (no stage was built again).

Partition sign-off
------------------

``signoff run signoff/rake_part.toml -j 6 --record``, started by the chain
beside the top's flow, 3,258 s::

    PASS  bench        7 of 7 items passed, 208 s
            note: the runs took 96 s in all; over 40 s makes gatesim and mutants slow
    PASS  electrical   19 of 19 items passed, 472 s
    PASS  slack        42 of 42 items passed, 476 s
    PASS  routing      6 of 6 items passed, 580 s
    PASS  lvs          11 of 11 items passed, 907 s
    PASS  clocks       10 of 10 items passed, 1175 s
    PASS  rtl          7 of 7 items passed, 1908 s
    PASS  gatesim      8 of 8 items passed, 2000 s
    PASS  power        3 of 3 items passed, 2108 s
    PASS  ir           2 of 2 items passed, 2221 s
    PASS  drc          3 of 3 items passed, 3014 s
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 3258 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_sample_interval_cycles=13 bench_tpc_latency_cycles=12 synth_cells=35518
      die_area_um2=2.5447e+06 core_area_um2=2.5156e+06 cell_area_um2=8.0785e+05 wire_length_um=2.2321e+06
      power_mw=23.951 period_ns=10.016 setup_slack_ns=0.59905 hold_slack_ns=0.046125
      timed_endpoints=29764 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS rake_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The partition's ``drc`` ran the kit's extra rules too. Static IR drop
0.078%; sign-off's utilisation, SRAMs counted in, 80.1% (run 020:
79.9%). Against run 020 (built stage by stage from run 017's ECO database with
revision 0.1.3): setup +0.599 ns (+0.653), hold +0.046 ns (+0.041), power
23.95 mW (23.80). The run wrote its figures to the chain's own copy of
``runs/signoff.csv``; the project's copy keeps runs 020 and 023 until the
chain's top has signed off.

The scan shift check on this partition's final netlist
(``scripts/scan_shift.sh``, run by hand ahead of the chain's own checks)
passes: 4 chains of 1,585 flops, each pattern back after exactly 1,585
cycles.

Partition clock spread
----------------------

The partition signs off, but its registers' clocks spread wider than run
020's. From the timing views that the chain wrote for the top
(``rake_part_insertion_*.txt``, min, mean and max arrival behind the
``clk`` pin)::

    slow  2.298 2.542 3.041   (run 020: 2.376 2.572 2.919)
    fast  1.041 1.137 1.396   (run 020: 1.050 1.143 1.332)

The spread at slow, 0.743 ns, exceeds alone the 0.7 ns allowed for the
skew over all four partitions, which the project's flat timing check
measures at the top. The top's clock stage of this chain estimates that
skew at 0.744 ns (``4_cts.rpt``; run 021: 0.515 ns). The chain's top will
therefore fail that own check; the partition must be rebuilt from its
clock stage with a tighter spread, and the top after it.

What the logs show: the ECO left the registers at 2.311 to 2.945 ns
(median 2.588, estimates before its full reroute). The patch then delayed
79 early leaf nets, which took the latest register to 3.133 ns by its own
estimate, and fed 18 late registers from nets further up their trees,
which left 2.282 to 2.932 ns by that estimate; 15 groups of
``u_regs/pilot`` registers at +0.28 ns found no earlier net with room.

A timing of the final partition with its slow SPEF and its SDC, in the
flow's own loader (a scratch script, not a project check), gives the
registers' arrivals at slow: min 2.367, 1% 2.384, median 2.608, 99% 2.970,
99.9% 3.150 and max 3.151 ns. The last 18 are ``u_dsp/u_despreader``'s
``read_addr``, ``base`` and ``issue_finger`` registers on three leaf nets
(``clknet_leaf_21`` to ``clknet_leaf_23`` of ``despread_clk``), at 3.14 to
3.15 ns, which the patch's estimate had not put among the late ones; next
come the ``u_regs/pilot`` groups, up to 2.978 ns. The earliest are
``u_dsp/u_sir/square[0][2]`` and ``u_dsp/u_combiner/scan_first`` on
``combine_clk`` leaves (2.37 to 2.38 ns). Without the 18 despreader
registers the spread would be 0.611 ns.

The three late leaves hang from ``clkbuf_5_10_0_u_dsp/despread_clk``
(``sg13g2_buf_16`` at 447, 646 um), 260 to 310 um from their leaf buffers
(391 to 408 um, 907 to 956 um), and that buffer hangs from
``clkbuf_4_5_0_u_dsp/despread_clk`` (``sg13g2_buf_8``, fanout 6). The patch
fed five late registers of other leaves from that same net through three
buffers (``clock balance: ... now fed from clknet_4_5_0_u_dsp/despread_clk``),
adding those buffers and the wires to them to its load. The patch times those new nets
without wires, so it did not see the net's delay grow for the leaves that
stayed under it. That the added load is what made the three leaves late is
read from the tree and the log, not measured.

Run 020's spread (0.543 ns) came from the same scripts on a database that
had been through several ECO and patch rounds (records 017 to 020). The
balancing by estimates in the ECO and patch does not carry over to a fresh
build: the spread has to be planned in the clock stage, and not mended
after routing.

Top, as far as the chain went
-----------------------------

The top was built from a fresh floorplan and placement with this
partition's views::

    3_1_global_place.odb 1197 s   3_3_repair.odb 539 s   4_cts.odb 712 s
    5_0_repair.odb 275 s          5_1_grt.odb 111 s      5_2_route.odb 2135 s

Global routing had no overflow (run 021: 3), with setup +0.096 ns and
hold +0.049 ns at fast on the global routes (``5_1_grt.rpt``). The clock
stage's estimates: top registers -0.149 to +0.161 ns from the partitions'
mean at slow. Detailed routing went 19,499, 4,909, 4,404, 143, 17, 1
and 0 violations in seven iterations. The antenna stage and the patch had
not ended when this record was written; ``make signoff`` goes on from the
last finished stage.
