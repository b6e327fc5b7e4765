Run 022: whole sign-off run of run 021's top
=============================================

``signoff run signoff/rake_top.toml -j 8 --record`` from the project's
root, at commit ``6999bd5``, on run 021's final database and GDS
(``build/flow/rake_top``) with run 020's partition: its views, its GDS and
its passing sign-off report under ``build/signoff/rake_part``. The
database, GDS and netlists are those of record 021; nothing was built
again. The run took 2,759 s (``mutants`` the last to end).

The only change from the earlier whole runs of the top is in the
configuration: ``[decks] extra_rules = false``. The die holds over 10,000
cells, and a release run leaves the kit's extra rules out at that size
(``signoff help decks``). On run 018's GDS the extra rules' latch-up deck
``LU.d1`` ran flat on one thread for over four hours without ending
(record 018); on run 012's they ended after 6,939 s of ``drc``. The
partition's runs keep the extra rules, and passed them (record 020).

Verdict
-------

From the run's log (survivor notes of ``mutants`` left out)::

    PASS  bench        8 of 8 items passed, 304 s
            note: the runs took 97 s in all; over 40 s makes gatesim and mutants slow
    PASS  antenna      1 of 1 items passed, 304 s
            note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of rake_part
    PASS  electrical   19 of 19 items passed, 378 s
    PASS  slack        42 of 42 items passed, 382 s
            note: timed by the project's Liberty views as given, not flat: rake_part
    PASS  clocks       16 of 16 items passed, 508 s
    PASS  power        4 of 4 items passed, 906 s
    PASS  gatesim      8 of 8 items passed, 1022 s
    PASS  routing      6 of 6 items passed, 1589 s
    PASS  ir           2 of 2 items passed, 1658 s
    PASS  lvs          10 of 10 items passed, 2076 s
            note: black boxes, not checked inside: rake_part (passed in .../build/signoff/rake_part/report.json)
    PASS  rtl          6 of 6 items passed, 2235 s
    PASS  drc          3 of 3 items passed, 2424 s
            note: black boxes, not checked inside: rake_part (passed in .../build/signoff/rake_part/report.json)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 2759 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_sample_interval_cycles=13 bench_tpc_latency_cycles=12 synth_cells=28915
      die_area_um2=1.2982e+07 core_area_um2=1.2847e+07 cell_area_um2=8.166e+05 wire_length_um=4.575e+06
      power_mw=104.77 period_ns=10.016 setup_slack_ns=0.002882 hold_slack_ns=0.058745
      timed_endpoints=30520 exceptions=10 excepted_endpoints=374 max_delays_ns=50.016
    SIGNOFF PASS rake_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The figures went to ``runs/signoff.csv`` (``--record``), replacing run
012's top rows (setup -0.528 ns, hold -0.231 ns).

What this run does not cover
----------------------------

* Both levels now have a SIGNOFF PASS (partition: run 020; top: this
  run), each from its own run on databases that were built stage by
  stage, in two checkouts, with the shortcuts that records 020 and 021
  list. One ``make signoff`` on a clean checkout has not been run.
* Flat timing, the project's own check, still fails setup at slow by
  -0.191 ns on this netlist with the kit's Liberty (record 021). Sign-off
  times the partition through its Liberty views and reads the flow
  platform's standard-cell Liberty (revision 0.1.3). Run 023 takes the
  flow to the kit's revision.
* ``drc`` ran without the kit's extra rules and without density rules
  (above).
