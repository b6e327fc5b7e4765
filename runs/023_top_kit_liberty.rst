Run 023: top patch with the kit's standard-cell Liberty
=======================================================

Flat timing of run 021 failed setup at slow by -0.191 ns on three top
paths (``u_tpc/input_target[8]``, ``u_apb_core/tfci_done_q``,
``u_tpc/input_target[15]``), where the flow and sign-off had +0.003 ns
(record 021). The two read different revisions of the kit's standard-cell
Liberty: flat timing the kit's own (revision 0.1.4), the flow and sign-off
the flow platform's copy (0.1.3). The files differ most in input
capacitance: revision 0.1.4 gives each pin a range for rise and fall, and
the timer takes its upper end for setup. A comparison of the slow files
found besides that 24 changed pin capacitances and about 420 changed
table rows (delay, transition, constraint and power), none by more than
0.015 in its unit, and new SDF edge attributes. The paths are chains of
``sg13g2_buf_1`` at fanout 8 and a ``sg13g2_nor2_2`` driving 0.221 pF
(1.43 ns edge), which the flow had seen as met and left alone.

Commit ``cc7b431`` makes the flow platform take the kit's standard-cell
Liberty (``scripts/ihp_setup.sh``; every other view stays the platform's).
Sign-off is unchanged: it reads the platform's copy, as before.

What was run
------------

In a second checkout of commit ``cc7b431`` with its own build folder, the
platform was written again, and the top's patch stage
(``flow/rake_top/patch.tcl``) and the final stage and GDS merge ran from
run 021's ``5_3_antennas.odb``, with run 020's partition. Clock tree,
routing and every stage before the patch are run 021's, built with
revision 0.1.3. The patch took 2,872 s (run 021: 4,224 s, one antenna
round fewer).

From ``5_4_patch.log``::

    [INFO RSZ-0094] Found 10 endpoints with setup violations.
       0* | ... |   -0.270 | ... | u_apb_core/tfci_done_q$_DFF_PN0_/D
    final | ... |    0.062 | ... | u_tpc/input_target\[8\]$_DFF_P_/D
    [INFO RSZ-0051] Resized 7 instances: 7 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0046] Found 79 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 79 hold buffers.
    patch: 170 antenna diodes
    patch: 268 cells added or resized
    patch: antenna round 1, 11 diodes
    patch: antenna round 2, 2 diodes
    [INFO ANT-0002] Found 0 net violations.

The patch's setup repair started at -0.270 ns with its 0.05 ns margin (run
021: -0.082 ns) and sized seven cells up. Hold repair at fast, with the
lower ends of the capacitance ranges, found 79 endpoints (run 021: 10).
Detailed routing ended with 0 violations in each of the three routes.

The final report (``6_final.rpt``, one SPEF per corner, revision 0.1.4)::

    slow  setup WNS  -0.005 ns TNS    -0.005 ns  hold WNS   0.184 ns TNS     0.000 ns
    fast  setup WNS   2.534 ns TNS     0.000 ns  hold WNS   0.047 ns TNS     0.000 ns

The slow path of -0.005 ns runs from the ``sym_tready`` port (5.5 ns input
budget) through a hold delay cell that run 021 already had
(``hold24740``, 0.64 ns) to the clock gate of ``u_merger``. Sign-off (0.1.3)
gives +0.048 ns as the worst setup slack of the block, and flat timing
(0.1.4, with the partitions flat) +0.040 ns.

Sign-off
--------

``signoff run signoff/rake_top.toml -j 8 --record`` at commit ``f272dec``
(flow and configuration as ``cc7b431``), 2,272 s::

    PASS  slack        42 of 42 items passed, 295 s
    PASS  electrical   19 of 19 items passed, 288 s
    PASS  clocks       16 of 16 items passed, 399 s
    PASS  gatesim      8 of 8 items passed, 888 s
    PASS  routing      6 of 6 items passed, 1267 s
    PASS  ir           2 of 2 items passed, 1383 s
    PASS  lvs          10 of 10 items passed, 1674 s
    PASS  rtl          6 of 6 items passed, 1793 s
    PASS  drc          3 of 3 items passed, 1943 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 2272 s
    figures: ... cell_area_um2=8.1773e+05 wire_length_um=4.5785e+06 power_mw=104.77
      setup_slack_ns=0.048214 hold_slack_ns=0.072782 timed_endpoints=30520 ...
    SIGNOFF PASS rake_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Own checks
----------

``make -k check-own`` on run 023's and run 020's final netlists,
databases and SPEF files (``build/checks``), 0 failures:

.. table:: Own checks of run 023

   ============================== ==============================================================
   check                          result
   ============================== ==============================================================
   flat timing, func, slow        setup +0.040 ns, hold +0.128 ns; insertion 4.414 ns, skew 0.571 ns
   flat timing, func, fast        setup +2.651 ns, hold +0.010 ns; insertion 1.984 ns, skew 0.262 ns
   flat timing, shift, slow       setup +18.898 ns, hold +0.128 ns
   flat timing, shift, fast       setup +25.528 ns, hold +0.010 ns
   port flop groups (48)          each within 0.3 ns of its mean at slow, the widest 0.209 ns
   scan shift                     partition 4 chains of 1,585; top 6 chains; each pattern back
                                  after exactly its length
   four-state run                 every control output known for 8,000 cycles after reset
   utilisation and channels       0.614; channels 40.00 and 39.90 um
   ============================== ==============================================================

Flat hold at fast has +0.010 ns, at the data inputs of the partitions'
1024x64 SRAMs (``A_DIN[8]`` of ``g_buffer[1]``). It was +0.128 ns at slow
and is within the partition, whose own sign-off gives +0.041 ns of hold
with its views; flat timing reads the kit's 0.1.4 Liberty where the
partition was built and signed off with 0.1.3.

TPC comparison and hand-off views
---------------------------------

``make tpc-compare`` with ``TPC_IHP_PART`` and ``TPC_IHP_TOP`` naming run
020's and run 023's ``6_final.v`` (the sky130 netlists of run 018, whose
sources have not changed), under the load of the top's sign-off run::

    tpc_compare: runs took 4567 s
    tpc_compare: TPC STREAM 256 words from edge 48963 to 1084400, 0 bench errors
    tpc_compare: TPC STREAM 256 words from edge 48963 to 1084400, 0 bench errors
    tpc_compare: 256 TPC words identical, edges 48963 to 1084400
    tpc_compare: PASS

Its bad case (``make tpc-compare-bad``: one gate of the sky130 top that
drives the TPC decision, ``_7574_``, changed from ``nand2_1`` to
``nor2_1``) on the same IHP netlists::

    tpc_compare: 148 IHP words have no match, the first is 'word 48963 12 1' against 'word 48963 12 0'
    tpc_compare: FAILED AS EXPECTED on the altered netlist

``make handoff`` on copies of the same final databases, SPEF and views
(``HANDOFF_PART_FINAL``, ``HANDOFF_TOP_FINAL``, ``HANDOFF_PART_VIEWS``)
wrote 27 files in about ten minutes and read them back
(``PASS handoff: build/handoff reads back``). Its timing views were
written with the kit's Liberty revision 0.1.4. The pin orders that it
wrote equal ``doc/pins/`` but for their first line, which names the
database.

What this run does not cover
----------------------------

* The partition is run 020's, built with revision 0.1.3. Revision 0.1.4
  reaches it only in a build from scratch (``make signoff``), which has
  not ended on this state.
* The stages before the patch were not run again with revision 0.1.4.
