Run 018: top sixth pass, no net over a partition, to GDS
=========================================================

The top was built from synthesis with floorplan C (run 016) on a new
machine, four threads a stage and eight for detailed routing, beside the
partition's run 017. Two things differ from a clean ``make top-final``:

* Placement (``3_place.odb``) read timing views written from run 017's
  placed partition (``PART_VIEW_SOURCE=build/flow/rake_part/3_place.odb``,
  placement estimates, ideal clocks inside the partition), so that the top
  could be placed while the partition was routed. The LEF is the same as
  the routed partition's. The clock stage and all later stages read the
  views of run 017's final partition (first build), and the stages were
  run with make's ``-o`` on ``3_place.odb``, whose scripts had not changed.
* The clock stage ran with the first form of the crossing detour, which
  left its 14 buffers without supply connections; the route repair
  stage's detour joined them (``51611cc``). That stage and every later one
  ran with ``-o`` on ``4_cts.odb``.

The flow changes of this pass are R13's fix and its review R16 in
:doc:`../doc/design_review` (commits ``45800cd``, ``89eca0f`` and
``51611cc``): ``plan_repeaters`` weighs an upright run over a partition
like a level one, ``detour_crossings`` sends any crossing that repair makes
round the partition through the band or channel beside it, in the clock
stage, the route repair stage and the patch, and the global route reports
every net on TopMetal1 over a partition.

Stage times
-----------

================= ======== ================ ========
stage             seconds  stage            seconds
================= ======== ================ ========
synthesis         61       clock tree       944
floorplan to grid 35       route repair     399
global place      1,207    global route     176
stitch            17       detailed route   3,065
repair            882      antennas         50
detailed place    166      patch            4,677
final             112      GDS merge        43
================= ======== ================ ========

The patch took 78 minutes, most of it in three incremental detailed
routes for its antenna rounds.

Global placement and repair spend most of their time in single-threaded
repair. Detailed routing went 19,478, 5,019, 4,225, 139 and 0 violations
in five iterations (run 012: 19,390, 4,556, 4,071 and on to 8).

Crossings and global routing
----------------------------

On the placed top, before the change, one net crossed ``u_part0``
upright and made 193 overflow on TopMetal1. With the change::

    plan_repeaters: 1246 repeaters on 522 nets of over 900 um
    detour_crossings: 7 partition crossings go round, 14 buffers      (clock stage)
    detour_crossings: 0 partition crossings go round, 0 buffers       (route repair, twice)
    detour_crossings: 0 partition crossings go round, 0 buffers       (patch)

.. table:: Global routing overflow

   ========================= ======== ======== ======== ======== ========= =====
   run                       Metal2   Metal3   Metal4   Metal5   TopMetal1 total
   ========================= ======== ======== ======== ======== ========= =====
   014, floorplan B          160      1,280    n/a      779      0         2,332
   016, floorplan C          n/a      n/a      n/a      n/a      386       411
   018, C with the detours   0        0        0        0        0         0
   ========================= ======== ======== ======== ======== ========= =====

``5_1_grt.rpt``::

    slow  setup WNS  -0.458 ns TNS    -0.458 ns  hold WNS   0.139 ns TNS     0.000 ns
    fast  setup WNS   2.418 ns TNS     0.000 ns  hold WNS  -0.016 ns TNS    -0.016 ns
    upright crossings: 0 nets on TopMetal1 over a partition outside the strips

The one setup miss at global routing is a recovery path: the core reset
synchroniser in the south band drives ``u_tpc/sir_target[130]`` in the
north band through a chain of ``sg13g2_buf_1`` fanout buffers (up to
1.22 ns a stage). The patch repaired setup on the extracted wires to
+0.090 ns against its margin.

Clock stage
-----------

``4_cts.rpt`` (placement estimates)::

    partition registers: insertion up to 4.266, skew 0.598, mean 3.864
    top clk registers: min 3.684 mean 3.841 max 4.174, off the partitions' mean by -0.180 to +0.310

Run 016 had 4.294 ns and 0.675 ns. The skew is the partition's own spread
(run 017's views: 2.372 to 2.969 ns at slow) and now leaves 0.10 ns to the
0.7 ns limit.

Patch
-----

The patch delayed the three synchroniser clears and ``presetn``'s bypass
loads, added 184 antenna diodes, repaired 47 setup endpoints by sizing and
55 hold endpoints with delay cells, and routed 317 nets again, none of them
named by a router violation. The guide check named no net. Antenna rounds:
10 diodes, then 3.

Final database
--------------

The first final netlist failed sign-off's ``structure`` check: a loop
through each detour of ``scan_out[0]`` to ``scan_out[3]`` and two drivers
on each. ``detour_crossings`` had moved each port to the far buffer's new
net, and the port's old net kept the port's name, so the netlist writer
wrote both nets as one. The final stage now renames them
(``keep_port_net_names``, commit ``8960ee9``)::

    keep_port_net_names: 6 port nets renamed

No wire changed. The final stage and the GDS merge ran again, and the
sign-off run was started again on them. ``6_final.rpt``::

    slow  setup WNS   0.042 ns TNS     0.000 ns  hold WNS   0.185 ns TNS     0.000 ns
    fast  setup WNS   2.603 ns TNS     0.000 ns  hold WNS   0.013 ns TNS     0.000 ns

One pin is over the fanout limit of 8 (``u_tfci/fanout23771``, 9), which
sign-off's ``electrical`` check does not count.

.. figure:: pictures/rake_top_final_018.png

   The routed top of run 018, by unit.

Own checks
----------

On the final netlists of runs 017 (partition, build C) and 018:

============================= ===== ==============================================================
check                         state figures
============================= ===== ==============================================================
scan shift, top               pass  6 chains: 6,340 four times, 6,961 and 86 flops, each pattern
                                    back after exactly its length (1,279 s)
four-state run                pass  every control output known over 8,000 cycles after reset
flat timing, func slow        fail  setup -0.186 ns, hold +0.031 ns
flat timing, func fast        fail  setup +2.688 ns, hold -0.034 ns
flat timing, shift slow       pass  setup +18.649 ns, hold +0.031 ns (timing); clock checks below
flat timing, shift fast       fail  setup +25.411 ns, hold -0.034 ns
insertion over the partitions pass  4.667 ns at slow, 2.160 ns at fast (5.1)
skew over the partitions      fail  0.781 ns at slow (0.7), 0.409 ns at fast
port flop groups              fail  six groups of the top's port flops over 0.3 ns, up to 0.676 ns
utilisation and channels      pass  0.614, channels 40.00 and 39.90 um
sky130 cell table             pass  120 clock gates on sdlclkp, 68 sky130 SRAM macros, 20 IHP
TPC comparison                see below
============================= ===== ==============================================================

The setup miss lies inside the top: ``u_tfci/input_index[1][3]`` to
``u_tfci/u_queue/entry[8][2]``, whose launch clock passes a leaf buffer of
1.22 ns, and whose data passes two gates of 1.86 ns each that the patch
could not buffer (RSZ-0075 on ``u_tfci/_2001_`` and ``_2002_``). The
flow's final report gives the same netlist +0.042 ns and sign-off's
``slack`` passes, so flat timing and the flow disagree on this path by
0.23 ns; the cause was not found in this pass. The hold misses are
``samp_data[1:0]`` into ``u_samp/input_data`` and the scan input of
``u_port3/sir_valid``.

The skew comes from the partition (record 017): its two latest registers
sit 0.17 ns later since its patch buffered their slow clock edges. The
port flop groups over 0.3 ns are the top's flops that meet ``u_part3``'s
and ``u_part1``'s pins in the east band; the clock stage placed the top's
registers from -0.180 to +0.310 ns of the partitions' mean.

The sky130 cell table's check first failed on 60 clock-gate wrappers,
which since the change after the freeze hold the gate's enable logic
beside the kit cell; the check now allows that logic (commit ``ea24a20``).
Its bad cases still fail. The per-unit table reads the synthesised IHP
netlists, because the final ones are flat.

Hand-off
--------

``make handoff`` with the final databases (copies of them, so that make
did not rebuild the stages whose scripts changed after they ran) wrote 27
files and read them back in 667 s. ``make pin-orders`` wrote
``doc/pins/rake_part.txt`` and ``doc/pins/rake_top.txt`` from them.

Sign-off
--------

``signoff run signoff/rake_top.toml -j 8 --record`` on the renamed final
database passed every check that ended: lock, design, size, structure (7
of 7), placement, grid, crossings (8 of 8), antenna, equiv, parasitics,
electrical (19 of 19), slack (42 of 42), corners, macros, coverage,
constrained, clocks (16 of 16), exceptions, sdc, routing (6 of 6), lvs
(11 of 11), power, ir (2 of 2), gatesim (8 of 8), rtl (6 of 6) and mutants
(2 of 2). ``drc`` had not ended 2 h 20 min after the start, with two of its
decks still running, when the run was stopped. The run
therefore gave no verdict and wrote no figures; the top's rows in
``runs/signoff.csv`` are still run 012's. Run 012's ``drc`` passed on the
top's GDS in 6,939 s.

TPC comparison
--------------

``make tpc-compare`` on the final routed netlists (partition of run 017,
top of run 018) against the sky130 netlists::

    tpc_compare: 256 TPC words identical, edges 48963 to 1084400
    tpc_compare: PASS

The IHP side took about 80 minutes under the load of both sign-off runs.
Its bad case (``make tpc-compare-bad``, one gate of the sky130 netlist
altered) had built and not ended when it was stopped, so it is not
claimed for this state.

Second sign-off run
-------------------

A second whole run (``-j 8 --record``) started later on the same
database, at the same time as the partition's run of record 019. The
partition's run first empties ``build/signoff/rake_part``, where the top
reads the partition's verdict, and the top's ``lvs`` stopped on it::

    ERROR lvs          10 of 11 items passed, 2350 s
        error inside/rake_part: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The other checks that ended passed as before (rtl 6 of 6 and mutants 2 of
2 among them). Its ``drc`` ran one deck (``extra3``, the latch-up rule
``LU.d1``, flat, one thread) for over four hours without ending; the
``wells`` deck took 3,851 s and found nothing. The run was stopped with no
verdict and no record. The top's sign-off now has to follow the
partition's (``make signoff``, commit ``694bde1``), and a top run needs
more than four hours for ``drc`` alone.
