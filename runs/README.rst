Runs
====

Each run that decided something has a record here. Figures are at the slow
corner (1.08 V, 125 C) with 5% OCV and 0.30 ns setup uncertainty unless a
record says otherwise. Clocks are ideal until the clock tree is built.

.. table:: Run table

   ===== ============ ========= ================== ======== ======== ======= ========= ===== ==================
   run   level        commit    stage reached      WNS ns   TNS ns   hold    overflow  DRC   area
   ===== ============ ========= ================== ======== ======== ======= ========= ===== ==================
   001   rake_part    ca4e1f6   synthesis          n/a      n/a      n/a     n/a       n/a   33,362 cells (P=2)
   002   rake_part    3bfc55e   detailed placement +1.184   0.000    not run not run   n/a   0.554 utilisation
   003   both         59f032b   RTL bench          n/a      n/a      n/a     n/a       n/a   bench 79 s
   004   rake_top     9de503e   detailed placement -0.012   -0.012   not run 208k (GR  n/a   die 11.88 mm2
                                                                             trial)
   005   both         c968a52   RTL bench          n/a      n/a      n/a     n/a       n/a   bench 94 s
   006   both         43f3d31   sky130 synthesis   n/a      n/a      n/a     n/a       n/a   134,955 cells
   007   rake_part    a57a0bc   GDS, sign-off      -0.427   -0.427   -0.006  0         0     0.600 utilisation
   008   rake_top     f79685b   clock tree         -0.503   -0.503   +0.040  28,751    n/a   die 12.98 mm2
                                (estimates),                                 (5 GR
                                routing                                      passes)
   009   both         f79685b   own checks         n/a      n/a      n/a     n/a       n/a   n/a
   010   rake_part    b1bbdc2   GDS, sign-off      +0.513   0.000    met     0         see   0.612 utilisation
                                                                                       010
   011   rake_top     b1bbdc2   GDS (router        -0.759   -49.622  -0.047  4,075     70    die 12.98 mm2
                                violations left)
   012   rake_top     c8c1796   GDS, patch,        +0.145   0.000    +0.043  3,086     1     die 12.98 mm2
                                sign-off
   013   rake_part    346d9da   GDS, sign-off      +0.076   0.000    +0.041  0         0     0.612 utilisation
   014   rake_top     74df540   global routing     -0.260   -0.621   -0.010  2,332     n/a   die 12.98 mm2
   015   rake_part    4798790   GDS, part of a     +0.459   0.000    +0.023  0         0     n/a
                                sign-off run
   016   rake_top     6281c99   global routing     -0.280   n/a      +0.052  411       n/a   die 12.98 mm2
   017   rake_part    3eb645e   GDS, sign-off      +0.559   0.000    +0.042  0         0     0.614 utilisation
   018   rake_top     8960ee9   GDS, sign-off      +0.042   0.000    +0.013  0         0     die 12.98 mm2
   019   rake_part    9ab6b79   sign-off of 017    +0.559   0.000    +0.042  0         0     0.614 utilisation
   020   rake_part    c0c7270   GDS, sign-off      +0.653   0.000    +0.041  0         0     0.614 utilisation
                                (PASS)
   021   rake_top     7d98e2c   GDS, own checks    +0.003   0.000    +0.059  3         0     die 12.98 mm2
   022   rake_top     6999bd5   sign-off of 021    +0.003   0.000    +0.059  3         0     die 12.98 mm2
                                (PASS)
   023   rake_top     f272dec   patch, GDS,        +0.048   0.000    +0.073  3         0     die 12.98 mm2
                                sign-off (PASS)
   024   rake_part    50a1ec8   clean chain: GDS,  +0.599   0.000    +0.046  0         0     0.617 utilisation
                                sign-off (PASS)
   024   rake_top     50a1ec8   clean chain:       +0.096   0.000    +0.049  0         0     die 12.98 mm2
                                detailed routing
   025   rake_part    f52db91   patch, clock       +0.488   0.000    +0.053  0         0     spread 0.504 ns
                                stage, final
   026   rake_part    2a1f43e   clean chain: GDS,  +0.595   0.000    +0.085  0         0     0.617 utilisation
                                sign-off (PASS
                                after 5_6 fix)
   026   rake_top     2a1f43e   trial: GDS, own    -0.056   -0.056   +0.052  0         0     skew 0.524 ns
                                checks (views of
                                first build)
   027   rake_part    2c27b70   clock stage trial, n/a      n/a      +0.050  0         n/a   spread 0.413 ns
                                global routing                                                (estimate)
   028   rake_part    2a1f43e   clean chain: GDS,  +0.595   0.000    +0.085  0         0     0.617 utilisation
                                sign-off, release
                                (PASS)
   028   rake_top     17b4de8   clean chain: ECO,  +0.346   0.000    +0.072  0         0     skew 0.498 ns
                                sign-off (PASS;
                                before the ECO:
                                FAIL)
   029   rake_top     d2209d6   ECO again, GDS,    +0.342   0.000    +0.072  0         0     skew 0.498 ns
                                sign-off, release
                                (PASS)
   030   rake_part    d2209d6   clean chain: GDS,  +0.595   0.000    +0.085  0         0     0.617 utilisation
                                sign-off, release
                                (PASS)
   030   rake_top     d2209d6   clean chain: GDS   n/a      n/a      n/a     0         n/a   same layout as 029
                                (sign-off not
                                ended)
   031   rake_part    cfce0e7   GDS, sign-off      +0.595   0.000    +0.085  0         0     0.617 utilisation
                                (PASS)
   031   rake_top     cfce0e7   GDS, sign-off      +0.361   0.000    +0.079  0         0     skew 0.518 ns
                                (PASS)
   032   rake_part    c44289c   sign-off of 031    +0.595   0.000    +0.085  0         0     0.617 utilisation
                                (PASS)
   032   rake_top     c44289c   GDS, sign-off      +0.205   0.000    +0.064  0         0     skew 0.498 ns
                                (PASS)
   033   rake_part    7c7ca0f   GDS, sign-off      +0.621   0.000    +0.079  0         0     0.620 utilisation
                                (PASS)
   033   rake_top     43fd4b8   GDS, sign-off      +0.409   0.000    +0.084  0         0     skew 0.681 ns
                                (PASS)
   ===== ============ ========= ================== ======== ======== ======= ========= ===== ==================

Run 033: sign-off's figures, with the skew from flat timing; the top's
overflow is 0 after detailed routing (120 on TopMetal1 at global routing).
Run 031: sign-off's figures, with the skew from flat timing.
Run 030: the partition's figures are sign-off's; the top's sign-off had
not ended (record 030).
Run 029: sign-off's figures, with the skew from flat timing.
Run 028: both rows are sign-off's figures, the top's after stage 5_5_eco,
with the skew from flat timing.
Run 026: the partition's figures are sign-off's; the top's are the flow's
final report, with the skew from flat timing (it had no sign-off run).
Run 027: the global route's report, with the spread from a scratch timing.
Run 025: the flow's final report (``6_final.rpt``), and the register spread of the partition's slow view. Runs 020, 022, 023 and 024's partition: WNS and hold are sign-off's own figures; 024's top row is its global route's, with detailed routing's violations (``setup_slack_ns``,
``hold_slack_ns``); run 019 rewrote run 017's figures. Run 021's are the
flow's final report, and its overflow is the global route's (it has had
no sign-off run). Run 015's figures are the flow's final report; its sign-off run was
stopped. Run 016's are the global route's. Runs 017 and 018: the flow's
final reports (``6_final.rpt``), with sign-off's ``slack`` passing 42 of
42 at both levels; run 017's row is its last build (C), and the DRC
column counts the router's violations. Runs 010 to 012: WNS, TNS and hold are the flow's own reports of the final
databases (``6_final.rpt``); for run 010 sign-off's ``slack`` passed every
mode and corner. From run 013 on, the flow reads one SPEF per corner at
sign-off's capacitance, so its final report gives sign-off's slack (run
013: +0.076 against +0.080 ns). Run 014's figures are the global route's
(``5_1_grt.rpt``). The DRC column of runs 011 and 012 counts the router's own
violations; sign-off's drc passed on the top's GDS of both runs (record
012).

* :doc:`001_first_synthesis`
* :doc:`002_partition_placement`
* :doc:`003_bench_time`
* :doc:`004_top_placement`
* :doc:`005_review_cases`
* :doc:`006_sky130_reference`
* :doc:`007_partition_first_pass`
* :doc:`008_top_first_pass`
* :doc:`009_own_checks`
* :doc:`010_partition_second_pass`
* :doc:`011_top_second_pass`
* :doc:`012_top_third_pass`
* :doc:`013_partition_third_pass`
* :doc:`014_top_fourth_pass`
* :doc:`015_partition_fourth_pass`
* :doc:`016_top_fifth_pass`
* :doc:`017_partition_fifth_pass`
* :doc:`018_top_sixth_pass`
* :doc:`019_partition_rtl_rings`
* :doc:`020_partition_sixth_pass`
* :doc:`021_top_seventh_pass`
* :doc:`022_top_signoff`
* :doc:`023_top_kit_liberty`
* :doc:`024_clean_chain`
* :doc:`025_partition_clock_balance`
* :doc:`026_clean_chain`
* :doc:`027_clock_stage_trial`
* :doc:`028_clean_chain`
* :doc:`029_eco_port_hold`
* :doc:`030_clean_chain`
* :doc:`031_reset_crossings`
* :doc:`032_reset_pulse`
* :doc:`033_block_antennas`
