Run 031: both levels rebuilt for the APB handshake's reset crossings
====================================================================

Commit ``f23850f`` changes the top's RTL (:doc:`../doc/spec`, section
'Changes after the freeze', and R25 in :doc:`../doc/design_review`).
``core_ready`` now passes a second ``pclk`` synchroniser, and ``presetn``
reaches the core side of the handshake as a synchronous clear through a
second ``clk`` synchroniser. The partition's RTL is unchanged. This run
builds both levels from an empty build folder, on a new machine with 15
cores, and signs both off.

The chain did not come from one ``make signoff``. It ran in four steps in
one checkout: ``make part-final`` (from 19:37 UTC, at ``4ce28af``, whose
partition inputs are those of ``f23850f``), ``make top-final`` (from
20:43, on the working tree that ``f23850f`` then committed without a
change to ``rtl/``, ``flow/`` or ``designs/``), ``make
build/signoff_part.log`` (at ``cfce0e7``) once the bench's figure was
fixed, and ``make signoff`` from the top's GDS on (at ``cfce0e7``). make
judged every stage by content, and the last step rebuilt nothing of
either level's flow.

The fix and its bench
---------------------

The new bench ``tests/unit/reset_cross`` runs two copies of the top with
the reset 50 ps before (copy A) and 50 ps after (copy B) a clock edge,
lists the registers that then differ, and deposits each mix of B's values
into A before it goes on. Its checks are that the port answers, that no
request or acknowledge is left, that the first access after the reset
reads ``ID``, and that a cut write is whole or absent. On the RTL before
the fix (``tests/cases/reset_cross``, the three files of ``4ce28af``)::

    FAIL core_reset_setup edge=2 ... mask=00100000000: link_req stray, core stuck in ARM, no pready
    FAIL core_reset_wait edge=3 phase=0 pulse=100000 mask=01000: pready outside an access phase
    FAIL apb_reset_scratch edge=4 ... mask=100: SCRATCH reads 592d592d
    FAIL: 3097 of 9021 runs
    reset_cross case pre_mend: fails as it should

After it::

    build 52 s, 330 capture lists and 4854 runs 51 s on 4 jobs
    PASS: 4854 runs

The sign-off bench waited for the old end of the core's reset at the APB
port (2 ``clk`` and 3 ``pclk`` cycles) and failed ``+test=resets`` on the
fixed RTL with ``read of 004 returned pslverr``. It now waits for 2
``clk`` and 5 ``pclk`` cycles, the figure of the specification. The
measured figures, with a small bench on the unit bench's stub (not kept):
``core_ready`` falls 23 ns after ``rst_n`` and rises 87 ns after it, from
0 and 47 ns before the fix. Access times to a top or partition register
are unchanged (6 and 9 cycles with an idle handshake, 8 and 11 set up in
the cycle after the previous access, 10 or 11 and 13 for the first access
after ``presetn``).

``make check-function-top`` on the fixed RTL: lock, design, bench (46 s
for the four runs), coverage and mutants pass (mutants 1,316 s).

Partition
---------

Stage times, four threads a stage and eight for routing::

    1_synth.v 51 s          3_1_global_place.odb 166 s   5_2_route.odb 601 s
    2_1 to 2_4 27 s         3_2 to 3_place 39 s          5_3_antennas.odb 252 s
    4_cts.odb 66 s          5_1_grt.odb 111 s            5_4_eco.odb 922 s
    5_5_patch.odb 596 s     5_6_clock.odb 514 s          6_final.odb 50 s

This machine routes in about half the time of the earlier one (run 030's
route took 1,171 s). The partition's sign-off figures equal run 030's
(cell area, wire length, setup and hold to the last digit). The power
differs by 0.0001 mW, because the bench's activity changed with its new
wait.

Partition sign-off, ``signoff run signoff/rake_part.toml -j 6 --record``::

    PASS  slack        42 of 42 items passed, 364 s
    PASS  lvs          11 of 11 items passed, 820 s
    PASS  gatesim      8 of 8 items passed, 1576 s
    PASS  drc          3 of 3 items passed, 1682 s
    figures: ... power_mw=24.012 period_ns=10.016 setup_slack_ns=0.59489 hold_sl...
    SIGNOFF PASS rake_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top
---

Stage times::

    1_synth.v 49 s          3_1_global_place.odb 766 s   4_cts.odb 487 s
    2_1 to 2_4 35 s         3_2 to 3_place 420 s         5_0_repair.odb 197 s
    5_1_grt.odb 77 s        5_2_route.odb 1084 s         5_3_antennas.odb 17 s
    5_4_patch.odb 967 s     5_5_eco.odb 941 s            6_final.odb 49 s
    6_final.gds 25 s

The new RTL gives a new placement, so nothing of run 030's layout
carries over. No stage or setting was changed for it.

.. table:: Top stages, the flow's own reports

   ============= ============= ============ ========= ========================
   stage         slow setup    fast hold    overflow  router violations
   ============= ============= ============ ========= ========================
   5_1_grt       +0.060 ns     +0.047 ns    0         n/a
   5_2_route     n/a           n/a          0         0
   6_final       +0.272 ns     +0.038 ns    0         0
   ============= ============= ============ ========= ========================

The patch added or resized 241 cells and 179 antenna diodes, plus 7 in its
first antenna round, and held 37 registers behind input ports with
0.15 ns of hold uncertainty. The ECO resized 34 cells and added 48 delay
cells and 1 antenna buffer; its setup repairs sat on the paths into
``u_apb_core/tfci_done_q`` and ``u_tpc/input_target``.

Top sign-off, ``signoff run signoff/rake_top.toml -j 6 --record``
(``make signoff``), 1,882 s beside the own checks::

    PASS  crossings    8 of 8 items passed, 186 s
    PASS  electrical   19 of 19 items passed, 218 s
    PASS  slack        42 of 42 items passed, 219 s
    PASS  clocks       16 of 16 items passed, 305 s
    PASS  gatesim      8 of 8 items passed, 828 s
    PASS  lvs          10 of 10 items passed, 1131 s
    PASS  ir           2 of 2 items passed, 1163 s
    PASS  drc          3 of 3 items passed, 1227 s
    PASS  mutants      2 of 2 items passed, 1882 s
    figures: ... synth_cells=28887 ... cell_area_um2=8.2148e+05 wire_length_um=4.5841e+06 power_mw=105.94
      period_ns=10.016 setup_slack_ns=0.36095 hold_slack_ns=0.078874 timed_endpoints=30544
    SIGNOFF PASS rake_top: 30 passed; not applicable: frozen, rebuilt, faults, record

IR drop at the top: 0.077% on VDD and 0.133% on VSS (limit 1%); at the
partition 0.076% and 0.078% (limit 2%).

Own checks on the final netlists and databases
----------------------------------------------

.. table:: Run 031 against run 029 (the previous signed-off top)

   ================================== ==================== ====================
   figure                             run 029              run 031
   ================================== ==================== ====================
   sign-off setup, top                +0.342 ns            +0.361 ns
   sign-off hold, top                 +0.072 ns            +0.079 ns
   power, top                         105.68 mW            105.94 mW
   flat func setup at slow            +0.227 ns            +0.272 ns
   flat func hold at fast             +0.053 ns            +0.038 ns
   flat shift hold at fast            +0.053 ns            +0.038 ns
   flat shift setup at slow           +20.049 ns           +20.375 ns
   insertion, slow / fast             4.318 / 2.012 ns     4.339 / 2.023 ns
   skew over 25,360 flops, slow/fast  0.498 / 0.264 ns     0.518 / 0.281 ns
   widest port flop group             0.274 ns             0.242 ns
   top scan chains                    6,340 x 4, 6,961, 86 6,340 x 4, 6,963, 88
   ================================== ==================== ====================

Scan shift through every chain of both levels, the four-state run (no
unknown control output in 8,000 cycles after reset), utilisation 0.617
and the channels (40.00 and 39.90 um) pass, and each of their bad cases
fails as it should. The sky130 reference synthesis gives 135,642 cells
against 160,996 on IHP, with 32,411 flops on IHP and 32,427 on sky130.
``make handoff`` wrote and read back every view.

The TPC stream comparison on the routed netlists of both levels against
the sky130 synthesis::

    tpc_compare: 256 TPC words identical, edges 48963 to 1084404
    tpc_compare: PASS
    tpc_compare: 148 IHP words have no match, the first is 'word 48963 12 1' against 'word 48963 12 0'
    tpc_compare: FAILED AS EXPECTED on the altered netlist

The stream ends 4 edges later than run 029's (1,084,400). The comparison
is driven by the sign-off bench, which now waits 40 ns (four ``clk``
periods) longer for the end of the core's reset at the APB port.

Release runs
------------

After the two ``--record`` runs, in the same checkout, each with its own
folder (``--out build/signoff/rake_part.release`` and
``build/signoff/rake_top.release``, four jobs each, side by side)::

    rake_part:  PASS  record       16 of 16 items passed, 0 s
                SIGNOFF PASS rake_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    rake_top:   PASS  record       17 of 17 items passed, 0 s
                SIGNOFF PASS rake_top: 31 passed; not applicable: frozen, rebuilt, faults

``.ci/run`` on a clean checkout of ``72c19ae`` (``git worktree``, empty
HOME and build folder) passed in 19 min 22 s beside the two release runs.

Not done
--------

* The chain ran in four make steps, not as one ``make signoff``.
* The two weaknesses of the fixed handshake that R25's section lists were
  found by reasoning, and no run shows or excludes them.
