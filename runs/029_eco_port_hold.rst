Run 029: the ECO's hold margin for input ports, on run 028's top
================================================================

Run 028's top signed off after stage ``5_5_eco``, and flat timing still
missed hold at fast by 0.004 ns in both modes, on the scan input of
``u_apb_core/link_rdata[10]`` (record 028). This run finds the cause,
changes the ECO's rule (commit ``d2209d6``) and runs the chain's tail again
in run 028's checkout: ``make signoff`` from ``5_4_patch.odb`` onwards,
with every earlier stage and the partition's whole build and sign-off
those of run 028.

The cause
---------

Flat timing, with a report of the path added (``sta``, the final netlists
and each level's fast SPEF)::

    Startpoint: scan_in[4] (input port clocked by clk)
    Endpoint: u_apb_core/link_rdata[10]$_DFFE_PP_
    ...
      0.000    1.641   ^ u_part2/u_dsp/g_finger[4].u_finger/u_code/y_state[0]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      0.000    1.641   v input external delay
      0.234    1.877   v hold24702/X (sg13g2_dlygate4sd3_1)
      0.048    1.925   v input20042/X (sg13g2_buf_4)
                1.926   data arrival time
      ...      1.973   ^ u_apb_core/link_rdata[10]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
               -0.004   slack (VIOLATED)

The port budgets are measured from the mean clock arrival over the
registers (sign-off's ``at_mean_arrival``, read by ``flow/sdc/rake_top.sdc``).
In flat timing the partitions' 25,360 registers count, and the reference is
a partition register's clock pin; in the flow's view each partition is a
timing view and only the top's 7,051 registers count. The mean at fast,
printed in each session on run 028's final top::

    flow's view (openroad, top with the partitions' views):  1.900 ns
    flat timing (sta, both levels' netlists):                1.755 ns

A path from an input port therefore starts 0.145 ns earlier in flat
timing, and has that much less hold. The flow's view put the same path at
+0.158 ns, above the ECO's 0.06 ns margin, so its rule did not take it.
Paths from ``pclk`` ports read the same in both views: no partition
register runs on ``pclk``.

The change
----------

Commit ``d2209d6``: in ``flow/rake_top/eco.tcl``, a path from an input port
(clocks left out) to a ``clk`` register is held to ``eco_port_hold_margin``,
0.06 + 0.15 ns, read from a second end report (``5_5_eco_port_hold.rpt``);
every other endpoint keeps 0.06 ns. The rule for setup (over 1 ns, so that
the delay cell cannot break it) is unchanged. The stage prints the mean
that it reads, so a later top that moves it shows in the log. A check of
the decisions alone on ``5_4_patch.odb`` (the stage cut before its changes)
gave 40 delay cells, the last of them ``u_apb_core/link_rdata[10]``; the
report on the other ports' paths listed one more endpoint under 0.21 ns, a
reset pin in the ``asynchronous`` group, which the group filter leaves
out.

Stage 5_5_eco again
-------------------

``make signoff`` in run 028's checkout at ``d2209d6`` rebuilt
``5_5_eco.odb`` (1,697 s), ``6_final`` (89 s) and the GDS (37 s)::

    eco: mean clock arrival over the top's registers at fast 1.901 ns
    eco: hold 0.158 ns at u_apb_core/link_rdata[10]$_DFFE_PP_/SCD, setup 5.394 ns
    eco: 8 cells resized, 40 delay cells, 1 antenna buffers
    eco: 49 cells changed, wires of 101 nets removed
    eco: antenna round 1, 2 buffers, wires of 4 nets removed
    [INFO ANT-0002] Found 0 net violations.

Final report (``6_final.rpt``)::

    slow  setup WNS   0.227 ns TNS     0.000 ns  hold WNS   0.222 ns TNS     0.000 ns
    fast  setup WNS   2.627 ns TNS     0.000 ns  hold WNS   0.060 ns TNS     0.000 ns

The report also lists one driver over the Liberty fanout limit of 8
(``wire22456``, 10 loads). Sign-off's ``electrical`` check counts 8 on
the same pin (``worst wire22456/X 8 (at most 8)``) and passes; where the
two counts part was not looked into, and the driver was left as it is.

Own checks
----------

``make check-own`` on the final netlists and databases::

    PASS setup func slow: worst slack 0.227 ns
    PASS hold func slow: worst slack 0.222 ns
    PASS setup func fast: worst slack 2.809 ns
    PASS hold func fast: worst slack 0.053 ns
    PASS setup shift slow: worst slack 20.049 ns
    PASS setup shift fast: worst slack 25.986 ns
    PASS hold shift fast: worst slack 0.053 ns
    PASS insertion: 4.318 ns late arrival at the latest partition flop (limit 5.1)
    PASS skew: 0.498 ns over 25360 partition flops, arrival min 3.574 max 4.072 mean 3.785 ns (limit 0.7)
    PASS insertion: 2.012 ns late arrival at the latest partition flop (limit 5.1)
    PASS skew: 0.264 ns over 25360 partition flops, arrival min 1.624 max 1.888 mean 1.715 ns (limit 0.7)
    PASS utilisation: 0.617, cells 808226 um2 over core 2515647 um2 less macros 1206435 um2 (range 0.50 to 0.70)
    scan_shift: 4 chains, 1633 flush and 1633 pattern cycles, 0 failures
    scan_shift: 6 chains, 7009 flush and 7009 pattern cycles, 0 failures
    PASS tpc_valid: known in all 8000 samples after reset

Every port flop group lies within 0.3 ns of its mean, and every channel
passes. Flat timing passes in both modes at slow and fast.

Top sign-off
------------

``signoff run signoff/rake_top.toml -j 6 --record`` (``make
build/signoff_top.log``), with the lock beside the checkout, 2,967 s
beside the final checks::

    PASS  antenna      1 of 1 items passed, 227 s
    PASS  electrical   19 of 19 items passed, 310 s
    PASS  slack        42 of 42 items passed, 319 s
    PASS  clocks       16 of 16 items passed, 473 s
    PASS  gatesim      8 of 8 items passed, 1393 s
    PASS  routing      6 of 6 items passed, 1420 s
    PASS  lvs          10 of 10 items passed, 1906 s
    PASS  drc          3 of 3 items passed, 2166 s
    PASS  ir           2 of 2 items passed, 2214 s
    PASS  mutants      2 of 2 items passed, 2967 s
    figures: ... cell_area_um2=8.2479e+05 wire_length_um=4.5793e+06 power_mw=105.68 period_ns=10.016
      setup_slack_ns=0.342 hold_slack_ns=0.071774
    SIGNOFF PASS rake_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``runs/signoff.csv`` now holds this run's top figures; the partition's are
run 028's, whose partition this top carries.

Top release run
---------------

``signoff run signoff/rake_top.toml -j 6 --release --out
build/signoff/rake_top.release``, in the same checkout after the run
above, with the lock beside it, 3,206 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 399 s
    PASS  gatesim      8 of 8 items passed, 1385 s
    PASS  drc          3 of 3 items passed, 2692 s
    PASS  mutants      2 of 2 items passed, 3206 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rake_top: 31 passed; not applicable: frozen, rebuilt, faults

TPC stream comparison, hand-off views
-------------------------------------

``make tpc-compare`` and ``tpc-compare-bad`` on the final netlists of
both levels (the top's after this ECO), against the sky130 netlists of
run 028's chain (same RTL)::

    tpc_compare: runs took 4906 s
    tpc_compare: 256 TPC words identical, edges 48963 to 1084400
    tpc_compare: PASS
    tpc_compare: ERROR edge 48964: TPC bit of user 12 (sample 3579) is 0, expected 1
    tpc_compare: FAILED AS EXPECTED on the altered netlist

``make handoff`` wrote the views of both levels from these databases and
read them back::

    PASS link rake_top: 175361 leaf instances from build/handoff/rake_top/rake_top.v
    PASS link rake_top: 141539 leaf instances from build/handoff/sky130/rake_part.v build/handoff/sky130/rake_top.v
    PASS handoff: build/handoff reads back
    handoff_manifest: build/handoff/MANIFEST.tsv, 27 files, commit d2209d6561c897130b56205c86981e6aed8ce133

The pin orders that it wrote (``doc/pins/``) list the same pins, layers
and positions as the committed ones of run 018; only their first line
changed.

The sky130 cell table is run 028's: ``make sky130-synth`` had nothing to
do, since the RTL did not change. Its IHP column counts the IHP synthesis
netlists of the same chain, because the routed netlists are flat (one
module each) and carry no units to count by; the routed netlists enter
the TPC comparison above.

.. image:: pictures/rake_top_final_029.png
   :width: 400

What was not done
-----------------

* The state has not come out of one uninterrupted ``make signoff`` on a
  clean checkout: the partition and the top's stages to the patch are run
  028's chain (two parts with a stop between them, the top's patch changed
  while it ran), and this run's stages ran in that checkout.
