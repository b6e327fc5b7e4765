Run 020: partition sixth pass, late clock sinks fed from earlier nets
=====================================================================

Run 017's partition spread its register insertion over 0.762 ns at slow,
over the 0.7 ns allowed for the skew over all four partitions. This run
changed only the patch (R18 in :doc:`../doc/design_review`) and built the
partition again from run 017's ECO database (``5_4_eco.odb`` of build C):
patch, final and GDS, eight threads for routing, in a second checkout of
the same commit with its own build folder, and ``make part-final`` with
``-o`` on the ECO database, whose scripts had not changed.

Cause
-----

A histogram of the register clock arrivals in run 017's final database
(slow, its slow SPEF, 0.08 ns edge at ``clk``)::

    count 6346   min 2.442   median 2.634   99.9% 2.920   max 3.254

Six registers stood out. ``act_user[0]`` of finger 2 (3.254 ns) hung on
the ECO's copied leaf driver ``eco_clock_clone_1`` (0.436 ns at slow, its
loads up to 300 um apart) and then on the patch's sink buffer (0.275 ns).
``write_count[1]``, ``[2]`` and ``[6]`` of ``u_samp`` (3.066 ns) had the
ECO's sink buffers on a slow leaf, and ``write_count[0]`` and ``[4]`` (2.95
ns) hung on the copied driver. Without these six the spread was 0.48 ns.

Change
------

The patch's clock section (``pull_sinks`` in
``flow/rake_part/clock_balance.tcl``) takes each register more than
``patch_clock_late`` (0.25 ns) after the median, and each with a clock edge
over 0.15 ns at slow on the extracted wires, leaf by leaf, in groups of at
most 8 within 40 um. Each group gets a buffer at its centre, fed from the
nearest net up its own tree (below its clock gate) that has room for one
more load and whose arrival, plus 0.3 ns for the new buffer and its wire,
stays within half the limit of the median. Leaf buffers left with no load
go. The sink buffer on the same leaf is gone.

Four builds of the patch were needed, each judged by its final report:

===== =========================================== ============ =============
build change                                      setup slow   hold fast
===== =========================================== ============ =============
A     one buffer a register                       +0.357       -0.049
B     groups by leaf (8 at most)                  +0.640       -0.104
C     groups within 40 um                         +0.792       +0.038
D     slow edges found by the database's names    +0.793       +0.041
===== =========================================== ============ =============

A hung 27 loads on one tree net; the port budgets' reference pin (the
register nearest the mean arrival) then moved to one of the new buffers'
registers, and an output port missed hold. B served three registers up
to 300 um apart from one buffer, and the hold repair, which sees the new
net without its wire, left ``act_user[0]`` 0.10 ns short. C missed the
registers with slow edges, whose names came from the timer without the
database's escaped brackets, and its sign-off run failed ``clocks`` on
``write_count[7]`` (215 ps at typical, 150 allowed) before it was
stopped. D is the result::

    clock balance: 13 buffers for late or slow registers; registers from 2.363 to 2.850 ns, median 2.633
    patch: 32 register clock pins fed from earlier nets, 2 with an edge over 0.15 ns
    [INFO RSZ-0032] Inserted 25 hold buffers.

Final report (``6_final.rpt``, one SPEF per corner at sign-off's
capacitance)::

    slow  setup WNS   0.793 ns TNS     0.000 ns  hold WNS   0.170 ns TNS     0.000 ns
    fast  setup WNS   3.752 ns TNS     0.000 ns  hold WNS   0.041 ns TNS     0.000 ns

The same histogram on build D::

    count 6346   min 2.441   median 2.632   99.9% 2.977   max 3.023 (write_count[7])

The spread went from 0.812 to 0.582 ns. The report lists two pins over
the fanout of 8, each at 9: ``clkbuf_4_1_0_u_dsp/despread_clk`` drives
three new buffers, two tree buffers and four antenna diodes that the
routing added, and ``u_dsp/u_combiner/place14331`` is a repair buffer.
Sign-off does not judge fanout; they were left.

Scan shift on build D (``make check-scan-part``)::

    scan_shift: 4 chains, 1633 flush and 1633 pattern cycles, 0 failures

Stage times: patch 1,623 s, final 94 s, GDS 34 s.

.. figure:: pictures/rake_part_final_020.png

   The routed partition of run 020 (build D), by unit.

Sign-off
--------

``signoff run signoff/rake_part.toml -j 6 --record`` on build D took
4,244 s, from the second checkout (with the same configuration as this
commit's ``signoff/rake_part.toml``, whose three rings are listed as
moved registers, record 019). It is the partition's first SIGNOFF PASS
since the RTL changes after the freeze::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 418 s
            note: antenna diodes count as capacitance, and not as fanout
    PASS  slack        42 of 42 items passed, 420 s
    PASS  clocks       10 of 10 items passed, 779 s
    PASS  lvs          11 of 11 items passed, 1322 s
    PASS  ir           2 of 2 items passed, 2605 s
    PASS  gatesim      8 of 8 items passed, 2990 s
    PASS  rtl          7 of 7 items passed, 3131 s
    PASS  drc          3 of 3 items passed, 3998 s
    PASS  mutants      2 of 2 items passed, 4234 s
    figures: ... power_mw=23.799 period_ns=10.016 setup_slack_ns=0.65346 hold_slack_ns=0.0407 timed_endpoints=29764 ...
    SIGNOFF PASS rake_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The 19 other checks passed as well (design, size, structure, antenna,
equiv, grid, crossings, placement, bench, parasitics, corners,
exceptions, constrained, sdc, coverage, routing, macros, power, goals).
The record rewrote the partition's rows of ``runs/signoff.csv``. The bench
note says its runs took 101 s in all, against 40 s. Mutant survivors: 0,
27, 30 (all) and 107, 110 (control), within the bars.

An earlier start of this run, on build C and with no lock to compare
beside the second checkout (``lock`` then read N/A), was stopped after
``clocks`` failed.
