Run 030: the fourth clean chain, at commit d2209d6
==================================================

``make signoff`` was started at 03:13 UTC on a clean checkout of commit
``d2209d6`` (``git worktree add``), with an empty build folder of its own
and the lock beside the checkout, and ran without a stop and without a
change to its checkout. Beside it ran run 029's tail, that run's top
release run and, from the partition's sign-off on, the partition's
release run below.

Partition
---------

Stage times from ``build/flow/rake_part/runtimes.txt``, four threads a
stage and eight for routing::

    1_synth.v 81 s         3_1_global_place.odb 306 s   5_2_route.odb 1171 s
    2_1 to 2_4 40 s        3_2 to 3_place 72 s          5_3_antennas.odb 704 s
    4_cts.odb 123 s        5_1_grt.odb 199 s            5_4_eco.odb 2027 s
    5_5_patch.odb 1510 s   5_6_clock.odb 1421 s         6_final.odb 89 s

The final netlist has the MD5 of run 028's (and of run 026's fixed
build), and so do the LEF abstract, the three Liberty views and both
insertion files.

Partition sign-off, ``signoff run signoff/rake_part.toml -j 6 --record``
(``make build/signoff_part.log``), with the lock beside the checkout,
3,529 s beside the top's flow::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 277 s
    PASS  clocks       10 of 10 items passed, 508 s
    PASS  lvs          11 of 11 items passed, 924 s
    PASS  gatesim      8 of 8 items passed, 2398 s
    PASS  drc          3 of 3 items passed, 3110 s
    PASS  mutants      2 of 2 items passed, 3529 s
    figures: ... cell_area_um2=8.0823e+05 wire_length_um=2.2361e+06 power_mw=24.012 period_ns=10.016
      setup_slack_ns=0.59489 hold_slack_ns=0.085358
    SIGNOFF PASS rake_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures that it wrote to ``runs/signoff.csv`` are those already
committed from run 028.

Partition release run, ``signoff run signoff/rake_part.toml -j 6
--release --out build/signoff/rake_part.release``, in the chain's
checkout after its ``--record`` run, beside the top's flow, 2,864 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 2864 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rake_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top flow
--------

Stage times, four threads a stage and eight for routing, beside the
partition's sign-off and release runs and run 029's tail::

    1_synth.v 79 s          3_1_global_place.odb 1240 s  4_cts.odb 750 s
    2_1 to 2_4 41 s         3_2 to 3_place 714 s         5_0_repair.odb 312 s
    5_1_grt.odb 129 s       5_2_route.odb 2403 s         5_3_antennas.odb 31 s
    5_4_patch.odb 3703 s    5_5_eco.odb 1668 s           6_final.odb 92 s
    6_final.gds 33 s

The stage logs equal run 028's line for line, leaving out times, memory
and progress lines, with one exception in the clock stage's detailed
placement (``Mirrored 18214 instances`` against 18213, and HPWL 6 um
shorter: 4,005,151 against 4,005,157 um), which the next stage's starting
HPWL repeats. Global and detailed routing, the antenna check and the patch
logged the same as run 028's.

The ECO stage, the final stage and the GDS followed. The top's final
netlist has the MD5 of run 029's; its three SPEF files differ from run
029's only in the ``*DATE`` line; and ``scripts/gds_same.py``, which reads
two GDS files record by record and leaves out only the date records
(BGNLIB, BGNSTR), finds its GDS the same as run 029's::

    gds_same: 11588077 and 11588077 records, the same apart from dates: clean_build/flow/rake_top/6_final.gds chain_build/flow/rake_top/6_final.gds
    gds_same: 5128541 and 5128541 records, the same apart from dates: clean_build/flow/rake_part/6_final.gds chain_build/flow/rake_part/6_final.gds
    gds_same: 11588077 and 11567199 records, DIFFERENT: clean_build/flow/rake_top/6_final.gds rel_build/flow/rake_top/6_final.gds

The second line is the partition against run 028's, and the last is the
script on run 026's trial top, a different layout, where it fails as it
should. Run 029's sign-off, release run, own checks and TPC comparison
therefore read the same netlists, wires and layout as this chain's.

State when it was recorded
--------------------------

At 08:40 UTC the chain was in its last part: the top's sign-off run with
``--record``, the own checks, the sky130 synthesis, the TPC comparison
and the hand-off views, side by side. These were stopped before they
ended; the chain goes on from the top's GDS in the same checkout
(``make signoff``), since each sign-off log and each check is a target
of its own. Its top sign-off, own checks, TPC comparison and hand-off
views are therefore not recorded here, and no top release run has read
this chain's build.
