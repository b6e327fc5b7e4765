Run 021: top seventh pass, band clock trees in segments
=======================================================

The top was built again from run 018's placement (``3_place.odb``, whose
scripts had not changed), with the clock stage of R17 in
:doc:`../doc/design_review` (commit ``da8f58d``) and the port hold margin
of the patch (commit ``7d98e2c``), against run 020's partition (build D).
It ran in a second checkout of the same commits with its own build folder,
four threads a stage and eight for detailed routing, with make's ``-o`` on
``3_place.odb``. Two things differ from a clean ``make top-final``:

* The clock stage ran twice: first on run 018's partition views, then,
  when the partition's link was moved to run 020, on views of run 020's
  build C. Route repair, global and detailed routing and the patch read
  build C's views. Build D changed only one more register's clock
  (``write_count[7]``); views written from build D before the final stage
  move every port arc of the slow view by 8.7 ps and leave the abstract as
  it was, and the final report and GDS read build D.
* The GDS merge took build D's GDS.

This run has had no whole sign-off run. The top's ``drc`` check took over
four hours on run 018's GDS without ending (record 018), and a whole run
of this top was left for later. A partial run of every check
but ``drc``, ``bench``, ``coverage`` and ``mutants`` passed (below).

Clock tree
----------

From ``4_cts.log`` and ``4_cts.rpt`` (placement estimates)::

    cts: west band, 3 gates and 123 flops in 3 segments
    cts: east band, 3 gates and 100 flops in 3 segments
    cts: north band, 22 gates and 350 flops in 4 segments
    cts: south band, 3 gates and 35 flops in 2 segments
    cts: balance pass 3, target 3.869 ns, 0 pads added, 0 removed
    slow corner: partition registers: insertion up to 4.187, skew 0.515, mean 3.869
      top clk registers: min 3.693 mean 3.830 max 4.005, off the partitions' mean by -0.176 to +0.136
    fast corner: top clk registers off the partitions' mean by -0.079 to +0.064

The longest net that the tree builder made fell from 3,021 um (run 018,
``clknet_3_7_2_clknet_flops_north``) to 585 um; the longest clock nets
left are the hand-built trunk, branches and arms (buffers of size 16). The
balance left 178 pads (run 018: 85), since the segments nearest the
band's middle wait for the farthest.

Routing
-------

Global routing: overflow 3 (two on Metal4, one on Metal5, all in the
north band's west end), WNS -0.359 ns at slow on a recovery path, as in
run 018 (-0.458 ns); the guide check names no net over a partition.
Detailed routing went 18,046, 4,177, 3,880, 115 and 0 violations in five
iterations.

The patch started from -0.082 ns of setup on the extracted wires (run 018:
-0.395 ns) and repaired it by sizing; the registers behind the input ports
got their hold uncertainty::

    patch: 38 registers behind input ports get 0.15 ns of hold uncertainty
    [INFO RSZ-0032] Inserted 10 hold buffers.
    patch: 170 antenna diodes
    patch: antenna round 1, 9 diodes ... round 3, 1 diodes

Final report (``6_final.rpt``)::

    slow  setup WNS   0.003 ns TNS     0.000 ns  hold WNS   0.225 ns TNS     0.000 ns
    fast  setup WNS   2.615 ns TNS     0.000 ns  hold WNS   0.059 ns TNS     0.000 ns

The worst setup path is R2's path between the bands, ``u_tfci/done_user[1]``
to ``u_apb_core/tfci_done_q`` (+0.003 ns, through two chains of
``sg13g2_buf_1`` fanout buffers that the repair did not size up). One pin
is over the fanout of 8 (``u_tfci/fanout23837``, 9).

Stage times (seconds): clock tree 993, route repair 398, global route 162,
detailed route 2,484, antennas 36, patch 4,224, final 87, GDS merge 45.

.. figure:: pictures/rake_top_final_021.png

   The routed top of run 021.

Own checks
----------

On run 021's final netlist and SPEF with run 020's (build D)::

    flat timing, func slow    setup -0.191 ns (FAIL), hold +0.128 ns
    flat timing, func fast    setup +2.650 ns, hold +0.010 ns
    flat timing, shift slow   setup +18.878 ns, hold +0.128 ns
    flat timing, shift fast   setup +25.519 ns, hold +0.010 ns
    insertion: 4.393 ns late arrival at the latest partition flop (limit 5.1)      slow
    skew: 0.571 ns over 25360 partition flops, arrival min 3.575 max 4.147 (limit 0.7)   slow
    skew: 0.262 ns over 25360 partition flops, arrival min 1.591 max 1.853             fast
    spread: every interface group of top port flops within 0.3 ns (run 018: six over, up to 0.676)
    scan_shift: 6 chains, 7009 flush and 7009 pattern cycles, 0 failures
    xprop: 8000 clk cycles after reset, every control output known
    utilisation: 0.614; channels 40.00 and 39.90 um

The clock skew over the four partitions passes with 0.129 ns to spare, the
insertion with 0.707 ns, and every port flop group is within 0.3 ns. Hold
passes in both modes at both corners.

Flat setup misses at slow on three endpoints::

    u_tpc/input_target[8]$_DFF_P_/D      -0.19
    u_apb_core/tfci_done_q$_DFF_PN0_/D   -0.17
    u_tpc/input_target[15]$_DFF_P_/D     -0.10

The cause of the difference between flat timing and the flow is the
Liberty. Flat timing reads the kit's standard cells
(``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``, revision 0.1.4 of
4 November 2025); the flow and sign-off's timing read the flow's platform
copy (``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3 of 13 June
2025). Their delay tables are equal, and revision 0.1.4 gives input pins
capacitance ranges (for example 0.00238 to 0.00269 pF where 0.1.3 has
0.00256), which the timer takes at their high end for late paths. A
diagnostic copy of the flat timing script that read the platform's
Liberty gave +0.003 ns for the same session, equal to the flow's final
report, with ``tfci_done_q`` worst. The same cause explains run 018's
difference (-0.186 ns flat against +0.042 ns in the flow).

The check was left reading the kit's files. Closing it needs the flow to
time and repair against the kit's revision (the platform's ``lib`` link in
``scripts/ihp_setup.sh``) and both levels rebuilt; that was not done in
this run.

Partial sign-off run
--------------------

``signoff run signoff/rake_top.toml -j 10 --out ... --only`` with every
check but ``drc``, ``bench``, ``coverage`` and ``mutants``, after the
partition's run 020 was in ``build/signoff/rake_part`` (1,420 s)::

    PASS  structure    7 of 7 items passed, 52 s
    PASS  electrical   19 of 19 items passed, 295 s
    PASS  equiv        6 of 6 items passed, 308 s
    PASS  slack        42 of 42 items passed, 313 s
    PASS  clocks       16 of 16 items passed, 426 s
    PASS  gatesim      8 of 8 items passed, 784 s
    PASS  routing      6 of 6 items passed, 1061 s
    PASS  rtl          6 of 6 items passed, 1113 s
    PASS  ir           2 of 2 items passed, 1121 s
    PASS  lvs          10 of 10 items passed, 1382 s
    PASS  levels       1 of 1 items passed, 0 s
    ERROR goals        2 of 4 items passed, 0 s
        error bench_sample_interval_cycles: this run measured no figure bench_sample_interval_cycles; ...
    figures: ... power_mw=104.77 period_ns=10.016 setup_slack_ns=0.002882 hold_slack_ns=0.058745 timed_endpoints=30520 ...
    SIGNOFF FAIL rake_top (not signed off): 25 passed; failed: goals; not run: bench, coverage, mutants, frozen, drc, rebuilt, faults, record

The other passes: lock, design, size, placement, grid, antenna,
parasitics, crossings, corners, macros, exceptions, constrained, sdc and
power. ``goals`` failed only for the two bench figures, since ``bench``
was left out. ``levels`` found run 020's verdict. Sign-off's setup slack
equals the flow's (+0.003 ns): one more repair step on the path between
the bands would give this top room.

Not done
--------

* No whole sign-off run of this top (``drc``, ``bench``, ``coverage`` and
  ``mutants`` not run on it).
* The hand-off views were not written again from run 020's and run 021's
  databases; those in ``build/handoff`` are of runs 017 and 018.
* The TPC comparison on run 020's and run 021's netlists was started
  (``make tpc-compare`` with both final netlists) and had not ended when
  this record was written; the comparison of record 018 is of the earlier
  netlists.
* The flat setup miss above (open, cause found).
