Run 028: the third clean chain, and the top's patch
=====================================================

``make signoff`` was started on a clean checkout of commit ``2a1f43e``
with an empty build folder of its own (record 026, last section). It had
built the partition to ``6_final.gds`` when the machine stopped it, and
went on from its last finished stage in the same checkout:

* ``make -j 2 build/signoff_part.log top-views``: the partition's views
  and its sign-off run with ``--record``;
* ``make build/flow/rake_top/5_3_antennas.odb``: the top to its antenna
  check, beside the sign-off run;
* ``make signoff`` for the rest, after the top's patch stage had been
  changed (below). The checkout moved from ``2a1f43e`` to each later
  commit of this record before the stage ran; these commits change
  ``flow/rake_top/patch.tcl`` and the documents only, so every stage
  before the top's patch, and the whole partition, is the chain's.

Partition
---------

Stage times from ``build/flow/rake_part/runtimes.txt``, four threads a
stage and eight for routing::

    1_synth.v 101 s        3_1_global_place.odb 296 s   5_2_route.odb 1770 s
    2_1 to 2_4 46 s        3_2 to 3_place 84 s          5_3_antennas.odb 557 s
    4_cts.odb 135 s        5_1_grt.odb 207 s            5_4_eco.odb 1856 s
    5_5_patch.odb 1496 s   5_6_clock.odb 1381 s         6_final.odb 100 s

The final netlist equals the one that run 026 built from ``5_5_patch.odb``
after its fix (same MD5), and so do its LEF abstract and its slow, typical
and fast Liberty views (``cmp``): the fixed partition comes out of a build
from RTL unchanged.

Partition sign-off, ``signoff run signoff/rake_part.toml -j 6 --record``
(``make build/signoff_part.log``), 2,891 s::

    PASS  slack        42 of 42 items passed, 318 s
    PASS  clocks       10 of 10 items passed, 456 s
    PASS  lvs          11 of 11 items passed, 1762 s
    PASS  drc          3 of 3 items passed, 2764 s
    PASS  mutants      2 of 2 items passed, 2891 s
    figures: ... cell_area_um2=8.0823e+05 wire_length_um=2.2361e+06 power_mw=24.012
      period_ns=10.016 setup_slack_ns=0.59489 hold_slack_ns=0.085358
    SIGNOFF PASS rake_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The checkout had no lock beside it for that run. The release run below
compared the lock.

Partition release run, ``signoff run signoff/rake_part.toml -j 6
--release --out build/signoff/rake_part.release``, at commit ``a6aea30``
(the partition's inputs are those of ``2a1f43e``), with the lock beside
the checkout, 2,142 s beside the top's flow::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 2142 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rake_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. image:: pictures/rake_part_final_028.png
   :width: 400

Top flow
--------

Stage times, four threads a stage and eight for routing, beside the
partition's sign-off runs::

    1_synth.v 76 s          3_1_global_place.odb 981 s   4_cts.odb 659 s
    2_1 to 2_4 36 s         3_2 to 3_place 592 s         5_0_repair.odb 240 s
    5_1_grt.odb 94 s        5_2_route.odb 1851 s         5_3_antennas.odb 26 s
    5_4_patch.odb 3193 s    6_final.odb 67 s             6_final.gds 27 s

Global routing ended with no overflow; its report gave -0.140 ns at slow
on ``u_tfci/u_queue/entry[10][2]``. Detailed routing ended with 0
violations, and the antenna check found 154 nets.

The top's patch
---------------

Run 026's trial top had ended at -0.056 ns on ``u_tpc/input_target[13]``
after a patch that reported +0.002 ns. Two causes were found on that
database (``5_3_antennas.odb`` of run 026, patch and final stage run again
by hand in its checkout):

* The patch times the nets that it changes with no wire at all
  (EST-0027): it had upsized the o21ai_1 in front of a 0.12 pF wire
  against bare pins.
* Routing the changed nets again moves their neighbours: the wire of
  ``u_tfci/_0536_`` gained 8 fF (+0.12 ns on its nand4_1), and two nets
  next to the clock trunk, routed again for their antenna diodes, moved
  away (0.10 ns less on both clock edges; ``clknet_trunk_0`` had 0.10 pF
  of coupling to them before the patch and none after).

.. table:: Patch trials on run 026's routed top (flat timing, slow)

   ============================================= ============ =================
   patch                                          its own view  after routing
   ============================================= ============ =================
   run 026 (no estimate, margin 0.05 ns)          +0.002        -0.056 ns
   estimate from placement, margin 0.05 ns        +0.074        -0.015 ns
   estimate from placement, margin 0.2 ns         +0.221        +0.230 ns
   ============================================= ============ =================

The last trial passed setup, and hold at fast (+0.040 ns), but one port
flop group (``u_part1`` TFCI symbol side, ``u_port1/tfs_valid`` 0.32 ns
behind the other 14) stood 0.302 ns from its mean against 0.3, where run
026 had stood at 0.298 ns.

On this chain's top the same patch stopped: after hold repair,
``repair_design`` stopped on a net that its global route did not reach
(RSZ-0074), and hold repair had warned that two scan nets could not be
restored from their guides (GRT-0304: a Metal1 pin straddling a
global-route cell boundary). Each of the following was tried on this
top and stopped as listed:

.. table:: Patch attempts on this chain's top

   ======== ============================================================ ===================================
   commit   change                                                        result
   ======== ============================================================ ===================================
   a6aea30  estimate from placement ahead of the SPEF, margin 0.2 ns      RSZ-0074 in repair_design
   3b010d5  margin 0.2 ns only                                            RSZ-0074 in repair_design
   6be0641  incremental global route started after the repairs            crash in a pin swap (addDirtyNet)
   2c95a86  nets with a pin outside their guides left alone               1,453 nets flagged; RSZ-0074
   e21c40c  whole global route again before the incremental session        GRT-0304 and RSZ-0074 as before
   a27635e  no global route during the repairs, whole route after them     crash in a pin swap
   f90ac1b  as above, no pin swaps                                        crash in a new buffer
   e020c04  as above, sizing only                                         crash in a sizing (swapMaster)
   7dd263d  guides added under every pin that reaches past them            32,769 guides; RSZ-0074
   a287d27  guides removed before the repairs                             crash in a pin swap
   e9a1b07  margin 0.2 ns; repair_design's error printed, the stage goes on  ran to the end
   ======== ============================================================ ===================================

With a routed database loaded, the resizer works through the global
router: without an incremental session it stops OpenROAD in it
(segmentation faults in ``GlobalRouter::addDirtyNet`` and
``getPinGridPositions``), and with one it fails on the nets above. The
last commit is the state of this run. Its patch, 3,193 s::

    patch: 38 registers behind input ports get 0.15 ns of hold uncertainty
    final |       0 |       5 |        0 |      0 |     5 |    +0.0% |    0.211 |  ... u_apb_core/link_rdata\[9\]$_DFFE_PP_/D
    [INFO RSZ-0046] Found 127 endpoints with hold violations.
    final |       0 |       1 |            0 |    +0.0% |   0.020 |   0.000 | u_tfci/g_store[14].values[0][28]$_DFF_P_/SCD
    [INFO RSZ-0032] Inserted 1 hold buffers.
    patch: repair_design after hold repair stopped: RSZ-0074
    patch: 169 antenna diodes
    patch: 310 cells added or resized
    patch: antenna round 1, 6 diodes
    patch: antenna round 2, 3 diodes
    patch: antenna round 3, 1 diodes
    patch: antenna violations remain after 4 rounds

Hold repair's own line counts one buffer, but the stage changed 310
cells, of which 169 diodes, 9 and 2 delay cells for the synchroniser
clears and the bypass, and 5 resized by setup repair; the final netlist
holds 227 hold buffers against 216 in run 026's top. Final report::

    slow  setup WNS  -0.009 ns TNS    -0.009 ns  hold WNS   0.181 ns TNS     0.000 ns
    fast  setup WNS   2.627 ns TNS     0.000 ns  hold WNS   0.038 ns TNS     0.000 ns

The endpoint is ``u_apb_core/link_rdata[9]``, which the patch had left at
+0.211 ns on its own view. Its path runs from ``u_apb_core`` in the south
band to ``u_tpc``'s target table in the north band and back, and a buf_1
(``u_tpc/fanout22427``) and an a221oi_1 (``u_apb_core/_2178_``) each take
about 1 ns of it.

.. image:: pictures/rake_top_final_028.png
   :width: 400

Own checks on the chain's final netlists
----------------------------------------

From ``make signoff``'s final checks (``build/checks``)::

    FAIL setup func slow: worst slack -0.009 ns
    FAIL hold func fast: worst slack -0.005 ns
    PASS setup shift slow: worst slack 20.049 ns
    PASS insertion: 4.318 ns late arrival at the latest partition flop (limit 5.1)
    PASS skew: 0.498 ns over 25360 partition flops, arrival min 3.574 max 4.072 mean 3.785 ns (limit 0.7)
    PASS skew: 0.264 ns over 25360 partition flops, arrival min 1.624 max 1.888 mean 1.715 ns (limit 0.7)

The hold miss is ``u_apb_core/link_rdata[10]`` on its scan input, which
the flow's final report, with the partitions as their timing views, has
within its +0.038 ns at fast. Every port flop group lies within 0.3 ns of
its mean.

Top sign-off after the patch
----------------------------

``signoff run signoff/rake_top.toml -j 6 --record`` (``make
build/signoff_top.log``), with the lock beside the checkout, 2,446 s
beside the final checks::

    FAIL  antenna      0 of 1 items passed, 180 s
            fail nets: 1 nets break an antenna rule: repeater_864_net on Metal2 at u_tfci/input_index[0][3]$_DFF_P_/D (ratio 224.63, at most 200.00)
    FAIL  electrical   17 of 19 items passed, 280 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_port2/tfs_data[0]$_DFF_P_/Q 302.1 fF (at most 300)
    PASS  slack        42 of 42 items passed, 283 s
    PASS  clocks       16 of 16 items passed, 868 s
    PASS  routing      6 of 6 items passed, 999 s
    PASS  gatesim      8 of 8 items passed, 1058 s
    PASS  lvs          10 of 10 items passed, 1519 s
    PASS  drc          3 of 3 items passed, 1680 s
    PASS  mutants      2 of 2 items passed, 2446 s
    figures: ... power_mw=105.68 period_ns=10.016 setup_slack_ns=0.08073 hold_slack_ns=0.065136
    SIGNOFF FAIL rake_top (not signed off): 28 passed; failed: antenna, electrical; not applicable: frozen, rebuilt, faults, record

Sign-off's slack, on its own extraction and the platform's Liberty, is
+0.081 ns of setup where flat timing, on the flow's extraction and the
kit's Liberty, has -0.009 ns.

Stage 5_5_eco
-------------

Commits ``dd7466f`` and ``17b4de8`` add a stage between the patch and the
final stage. On the patched top's extracted wires, before any change, it
decides by fixed rules: the next drive strength for a driver over its
pin's load limit, and for each cell that takes over 0.4 ns on a path with
under 0.2 ns of setup at slow; a delay cell before each endpoint with
under 0.06 ns of hold and over 1 ns of setup; and an sg13g2_buf_8 before
each pin that breaks the antenna rule, so that its larger gate (0.7254
um2 against a flop's 0.2262) carries the wire. It then routes again only
the nets that it touched, and buffers in the same way, for up to three
rounds, any pin that those nets break afresh. Paths are read from the
timer's reports: asking its path objects for their points stopped
OpenROAD (a segmentation fault in ``sta::Properties::getProperty``).

First run on this chain's top, without the antenna rounds (936 s)::

    eco: load on u_port2/tfs_data[0]$_DFF_P_/Q over its limit, sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2
    eco: setup path to u_apb_core/link_rdata[9]$_DFFE_PP_
    eco:   wire22432/X 0.432 ns, sg13g2_buf_8 -> sg13g2_buf_16
    eco:   u_tpc/fanout22427/X 0.510 ns, sg13g2_buf_1 -> sg13g2_buf_2
    eco:   u_tpc/fanout22426/X 0.419 ns, sg13g2_buf_1 -> sg13g2_buf_2
    eco:   u_tpc/fanout21381/X 0.475 ns, sg13g2_buf_1 -> sg13g2_buf_2
    eco:   u_tpc/_10084_/X 0.406 ns, sg13g2_and2_1 -> sg13g2_and2_2
    eco: 8 cells resized, 39 delay cells, 1 antenna buffers
    eco: 48 cells changed, wires of 99 nets removed
    eco: antenna violations remain

The antenna net of the patch was cured, and three nets that were routed
again broke the rule instead (``repeater_868_net`` at
``u_tfci/input_index[0][1]``, ratio 321.36 on Metal3 and 325.34 on
Metal4; ``tfs_data[6]`` at ``u_port2/tfs_data[1]``'s scan input; one at
``u_tfci/input_data[2][0]``). The flow's hold list at fast does not hold
``u_apb_core/link_rdata[10]``, whose scan input is short only in flat
timing.

Second run, with the antenna rounds (commit ``17b4de8``, 1,758 s, run by
hand in the chain's checkout from ``5_4_patch.odb``): the same first
decisions (8 cells resized, 39 delay cells, 1 antenna buffer, 48 cells
changed, wires of 99 nets removed), then one antenna round (2 buffers,
wires of 4 nets removed) and no violation left. The final stage and the
GDS were then built by ``make`` with ``5_5_eco.odb`` held as built
(``-o``). Final report::

    slow  setup WNS   0.231 ns TNS     0.000 ns  hold WNS   0.222 ns TNS     0.000 ns
    fast  setup WNS   2.627 ns TNS     0.000 ns  hold WNS   0.060 ns TNS     0.000 ns

Top sign-off after the ECO
--------------------------

``signoff run signoff/rake_top.toml -j 6 --record`` (``make
build/signoff_top.log``), with the lock beside the checkout::

    PASS  antenna      1 of 1 items passed, 285 s
    PASS  electrical   19 of 19 items passed, 348 s
    PASS  slack        42 of 42 items passed, 352 s
    PASS  gatesim      8 of 8 items passed, 1346 s
    PASS  drc          3 of 3 items passed, 2191 s
    PASS  lvs          10 of 10 items passed, 2313 s
    PASS  mutants      2 of 2 items passed, 2874 s
    figures: ... power_mw=105.68 ... setup_slack_ns=0.34649 hold_slack_ns=0.071774
    SIGNOFF PASS rake_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``runs/signoff.csv`` now holds this run's top figures and the partition's
of this chain.

Own checks after the ECO (``make check-own``)::

    PASS setup func slow: worst slack 0.232 ns
    FAIL hold func fast: worst slack -0.004 ns
    FAIL hold shift fast: worst slack -0.004 ns

The hold miss is at fast in flat timing only; the flow's list at fast did
not hold the endpoint (see above), so the ECO's rule did not reach it.

TPC stream comparison
---------------------

``make tpc-compare`` and ``tpc-compare-bad`` of this chain ran on the top
netlist before the ECO stage (the ECO resizes 8 cells and adds 42 buffers
and delay cells, and changes no logic; the comparison was not run again
on the netlist after it)::

    tpc_compare: 256 TPC words identical, edges 48963 to 1084400
    tpc_compare: PASS
    tpc_compare: FAILED AS EXPECTED on the altered netlist

What was not done
-----------------

* Flat hold at fast: -0.004 ns on ``u_apb_core/link_rdata[10]``'s scan
  input after the ECO; not fixed.
* The TPC comparison on the netlist after the ECO; the hand-off views of
  this chain were built before the ECO and were not built again.
* No release run of the top; the partition's release run passed.
* The chain was not one uninterrupted ``make signoff``: it ran in two parts,
  with a stop between them, its top's patch was changed while it ran, and the ECO stage
  was run by hand before ``make`` took it as built.
