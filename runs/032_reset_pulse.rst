Run 032: the top rebuilt for short ``rst_n`` pulses at the APB port
===================================================================

Commit ``ff773d1`` changes the top's RTL (:doc:`../doc/spec`, section
'Changes after the freeze', and R26 in :doc:`../doc/design_review`). After
an ``rst_n`` pulse of a few ns, R25's RTL let the APB side start a
transfer on its old view of ``core_ready`` and abort it one ``pclk`` edge
later, while the core side, already out of reset, took it. A write that
ended with ``pslverr`` took effect, and its late acknowledge answered the
next access. Now ``rst_n`` clears ``link_up`` in the core side of the
handshake, ``core_ready`` is ``link_up`` through one ``pclk``
synchroniser, and the core side sets ``link_up`` again only once it sees
the APB side's idle flag with the request low, and no sooner than the
seventh ``clk`` edge after its reset ends. The partition is unchanged.

The top was built by ``make top-final`` from 01:20 UTC on the working tree
that ``ff773d1`` then committed, in the build folder of run 031, so the
partition's flow and views were taken as they were. ``make signoff``
followed from 02:42 at ``c44289c`` (the sign-off bench's wait and the new
figure in the documents) with the new benches uncommitted beside it.
Neither step changed ``rtl/``, ``flow/`` or ``designs/`` after the top's
synthesis. Since the sign-off sources changed, make ran the partition's
sign-off again before the top's.

The fix and its benches
-----------------------

The new bench ``tests/unit/reset_pulse`` drives one copy of the top with
the partition stub and checks every APB answer at the ports against a
model of ``SCRATCH`` and one partition word (design review, section
'Reset-domain crossings'). On the handshake RTL of ``f23850f``
(``tests/cases/reset_pulse``)::

    FAIL refused_write: 4188 runs, for example
        ID set up at 936852, 3 cycles: reads 5eed0000 from the write set up at 777388 and refused,
        expected 52414b45 | +scenario=handshake_busy +edge=0 +fall=500 +pulse=500 +phase=0
    FAIL wrong_answer: 971 runs
    FAIL error_after_served: 24 runs
    reset_pulse case pre_mend: fails as it should

After the fix::

    pclk 80.000 ns: latest pslverr for an access seen 398.5 ns after rst_n rose ..., least margin to the bound 31.0 ns
    build 10 s, 27722 runs 64 s on 4 jobs
    PASS: 27722 runs

Mutants made by hand on scratch copies of the RTL: a count of 0, 1 or 2
edges fails 774 runs of the second-pulse sweep, and ignoring the idle flag
fails 206 runs at the slow ``pclk``; counts of 3 to 5 pass. A trial
second-pulse sweep with ``pclk`` at 40 ns failed 24 of 3,528 runs. That
clock lies outside the specification, and the sweep is not in the bench.

The reset crossing bench now lists the new registers and passes 5,430
runs (56 s), and its case on the RTL of ``4ce28af`` fails 4,065 of 10,335
as it should. ``link_up``, ``arm_count`` and ``link_idle`` never differ
between its two copies, so it does not test the count or the idle flag.

A scratch sweep of the access times (six ``clk`` phases, 40 offsets each,
not kept) gave ``core_ready`` falling 20.2 to 39.6 ns after ``rst_n``
falls and rising 101.2 to 129.4 ns after it rises (R25's RTL: 23 and
87 ns in run 031). Access times are as before, with 6 or 7 cycles to a
top register with the handshake idle, which the interface now states.
The specification gives 140 ns for the end, one ``clk`` cycle more than
zero-delay simulation can show, for an idle flag that a flop's delay
makes late after a pulse of a nanosecond or less. The sign-off bench
waits for it, and ``make check-function-top`` on the fixed RTL passed
lock, design, coverage, bench (runs 53 s) and mutants (1,209 s).

Top
---

Stage times, four threads a stage and eight for routing::

    1_synth.v 51 s          3_1_global_place.odb 699 s   4_cts.odb 392 s
    2_1 to 2_4 36 s         3_2 to 3_place 384 s         5_0_repair.odb 150 s
    5_1_grt.odb 67 s        5_2_route.odb 938 s          5_3_antennas.odb 15 s
    5_4_patch.odb 1116 s    5_5_eco.odb 839 s            6_final.odb 66 s
    6_final.gds 27 s

Synthesis gave 27,276 cells without ABC buffers (1,803 counted out). The
new RTL gives a new placement, and no stage or setting was changed for it.

.. table:: Top stages, the flow's own reports

   ============= ============= ============ ========= ========================
   stage         slow setup    fast hold    overflow  router violations
   ============= ============= ============ ========= ========================
   4_cts         -0.575 ns     +0.044 ns    n/a       n/a
   5_1_grt       +0.104 ns     +0.049 ns    0         n/a
   6_final       +0.089 ns     +0.054 ns    0         0
   ============= ============= ============ ========= ========================

The patch added or resized 306 cells, 83 of them hold buffers, and the
antenna rounds ended with no violation. The ECO resized 8 cells and added
36 delay cells and 4 antenna buffers.

Top sign-off, ``signoff run signoff/rake_top.toml -j 6 --record``
(``make signoff``), beside the own checks::

    PASS  slack        42 of 42 items passed, 202 s
    PASS  crossings    7 of 7 items passed, 220 s
    PASS  gatesim      8 of 8 items passed, 819 s
    PASS  ir           2 of 2 items passed, 1263 s
    PASS  lvs          10 of 10 items passed, 1270 s
    PASS  drc          3 of 3 items passed, 1382 s
    PASS  mutants      2 of 2 items passed, 2076 s
    figures: ... synth_cells=29079 ... cell_area_um2=8.2229e+05 wire_length_um=4.5908e+06 power_mw=106.38
      period_ns=10.016 setup_slack_ns=0.20524 hold_slack_ns=0.064344 timed_endpoints=30576
    SIGNOFF PASS rake_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``crossings`` has 7 items, one fewer than in run 031, because no ``pclk``
register is cleared by the core's reset now, and its entry is gone.
IR drop at the top: 0.077% on VDD and 0.144% on VSS (limit 1%).

The partition's sign-off ran again, since its sources in make's list had
changed, and gave run 031's figures::

    PASS  slack        42 of 42 items passed, 267 s
    PASS  drc          3 of 3 items passed, 1800 s
    PASS  mutants      2 of 2 items passed, 1952 s
    figures: ... power_mw=24.012 period_ns=10.016 setup_slack_ns=0.59489 hold_slack_ns=0.085358 ...
    SIGNOFF PASS rake_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks on the final netlists and databases
----------------------------------------------

.. table:: Run 032 against run 031

   ================================== ==================== ====================
   figure                             run 031              run 032
   ================================== ==================== ====================
   sign-off setup, top                +0.361 ns            +0.205 ns
   sign-off hold, top                 +0.079 ns            +0.064 ns
   power, top                         105.94 mW            106.38 mW
   flat func setup at slow            +0.272 ns            +0.089 ns
   flat func hold at fast             +0.038 ns            +0.053 ns
   flat shift hold at fast            +0.038 ns            +0.053 ns
   flat shift setup at slow           +20.375 ns           +20.865 ns
   insertion, slow / fast             4.339 / 2.023 ns     4.286 / 1.994 ns
   skew over 25,360 flops, slow/fast  0.518 / 0.281 ns     0.498 / 0.264 ns
   widest port flop group             0.242 ns             0.232 ns
   top scan chains                    6,340 x 4, 6,963, 88 6,340 x 4, 6,969, 87
   ================================== ==================== ====================

Flat setup at slow equals the flow's final report (+0.089 ns), and sign-off
reads +0.205 ns on its own extraction. Scan shift through every chain of
both levels (32,416 flops), the four-state run (no unknown control output
in 8,000 cycles after reset), utilisation 0.617 and the channels (40.00
and 39.90 um) pass, and each of their bad cases fails as it should. The
sky130 reference synthesis gives 135,656 cells against 161,176 on IHP,
with 32,416 flops on IHP and 32,432 on sky130. ``make handoff`` wrote and
read back every view.

The TPC stream comparison on the routed netlists of both levels against
the sky130 synthesis (runs 2,965 s beside the release runs)::

    tpc_compare: 256 TPC words identical, edges 48963 to 1084408
    tpc_compare: PASS
    tpc_compare: 148 IHP words have no match, the first is 'word 48963 12 1' against 'word 48963 12 0'
    tpc_compare: FAILED AS EXPECTED on the altered netlist

The stream ends 4 edges later than run 031's (1,084,404), because the
sign-off bench that drives it waits longer for the end of the core's reset
at the APB port.

Release runs
------------

After the two ``--record`` runs, in the same checkout, each with its own
folder (``--out build/signoff/rake_part.release`` and
``build/signoff/rake_top.release``, four jobs each, side by side)::

    rake_part:  PASS  record       16 of 16 items passed, 0 s
                SIGNOFF PASS rake_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    rake_top:   PASS  record       17 of 17 items passed, 0 s
                SIGNOFF PASS rake_top: 31 passed; not applicable: frozen, rebuilt, faults

``.ci/run`` on a clean checkout of ``ed5594c`` (``git worktree``, empty
HOME and build folder) passed in 21 min 22 s beside the sign-off runs.

Not done
--------

* The top was built in run 031's build folder with ``make top-final`` and
  then ``make signoff``, not as one ``make signoff`` on a clean checkout.
* Top setup at slow is lower than in run 031 (+0.205 ns at sign-off,
  +0.089 ns in flat timing, against +0.361 and +0.272 ns), from the new
  placement. Nothing was tuned for it.
* The limits of the fix that the design review lists (a second pulse at a
  ``pclk`` under about 33 MHz, counts of 3 to 5 edges not told apart,
  no gate delays in the bench) come from hand mutants and reasoning.
