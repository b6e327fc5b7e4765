Run 013: partition third pass, after the RTL changes
=====================================================

The partition was built again with ``make part-final`` on the RTL changed
after the freeze (:doc:`../doc/spec`, section 'Changes after the freeze'),
with three flow changes:

* every clock gate is held open during reset, so each gate's enable now
  has the synchronised reset in its cone;
* the port budgets have a minimum side (``level_skew`` in
  ``flow/sdc/rake_part.sdc``), so the partition repairs hold at its own
  ports for the skew allowed between the two levels' trees;
* the flow's wires carry sign-off's capacitance at each corner (1.12 of
  the nominal extraction at slow, 0.88 at fast, nominal resistance), both
  in the placement estimates and in one SPEF per corner after routing. The
  ECO and the patch lose their scale factors.

Synthesis gave 33,475 cells without ABC's buffers (33,431 in run 006).

Where sign-off's 12% came from
------------------------------

Sign-off extracts with the same rules file as the flow
(``IHP_rcx_patterns.rules``, model 0) and then scales every capacitance by
1.12 for the slow corner and by 0.88 for the fast one, at nominal
resistance. Its SPEF files say so in their header (``*C_UNIT 1.12 PF`` at
slow). The flow's own SPEF of run 012's top matched sign-off's typical
one value for value, and its wire capacitance summed to 838.6 pF against
939.3 pF at sign-off's slow corner and 738.0 pF at fast (ratio 1.120 and
0.880, resistance sums equal). Two faults of the old flow came with it: a
SPEF read without ``-corner`` into a two-corner session gave the fast
corner the slow corner's pin capacitance, and the final reports read the
nominal SPEF for both corners (run 012's top: +0.343 ns of setup in the
flow against -0.284 ns at sign-off).

With one SPEF per corner, the flow's timer gave sign-off's figures on
run 012's databases: top setup -0.284 ns and fast hold +0.014 ns, and the
same 14 capacitance pins over 300 fF. The placement estimate now uses
layer values fitted to each block's routed extraction, and its total wire
capacitance came within 0.2% of sign-off's at both corners.

Minimum port delays
-------------------

The first try set -0.7 ns on every input and output, the setup budget's
skew between the trees. Two things failed.

* ``rst_n`` took four delay cells for hold at its synchroniser, and in the
  flow's mode, where ``test_mode`` is free, the same cells sat on every
  reset through the bypass. The clock stage missed recovery by 3.44 ns.
  ``rst_n``, ``test_mode`` and ``scan_en`` now keep a minimum of zero, and
  in the flow's mode their paths are bounded by the shift period as at the
  top (their transitions are never timed at sign-off).
* On the final database, the delay cells on ``sym_ready`` took the setup
  budget of the readout's clock gate, whose clock pin sees the edge about
  1.8 ns before the registers do::

      slow  setup WNS  -0.490 ns TNS    -0.490 ns  hold WNS   0.158 ns
      fast  setup WNS   3.264 ns TNS     0.000 ns  hold WNS  -0.119 ns

  and ``rel_user`` missed hold at fast after the ECO's full reroute.

The minimum side now follows the top's tree instead. The top balances
each of its registers to the partitions' mean arrival, and its clock stage
left them between -0.115 and +0.251 ns of that mean at fast, where hold
binds (between -0.234 and +0.302 ns at slow; run 014), so every port
keeps 0.3 ns. The
patch stage repairs setup and hold again on the final wires, since the
ECO's reroute moves port paths by about a tenth of a nanosecond.

The patch ran again from the ECO's database with both changes.

Clock spread
------------

The ECO measured the register clock pins at slow on the corner's wires::

    eco: 6346 register clock pins from 2.393 to 3.404 ns, median 2.801
    eco: u_port_gate/u_gate, 64 registers 0.149 ns early, buffer 1 ahead of its clock pin
    eco: u_dsp/u_combine_gate/u_gate, 938 registers 0.205 ns early, buffer 1 ahead of its clock pin
    eco: 3 clock delay buffers; registers now from 2.602 to 3.404 ns

The spread is 0.80 ns against 0.62 ns in run 010, where the ECO read the
wires at 1.12 in the same way. The tree was not planned again in this pass.

Final database
--------------

The stages up to antenna repair ran at ``8a17a4c`` (minimum port delays
of -0.7 ns, the platform's layer RC), the ECO at ``6acbfbf`` (corner
capacitance, the flow's shift-period bounds) and the patch and the final
stage at ``346d9da`` (minimum delays of -0.3 ns, setup and hold repair in
the patch). A build from the committed flow runs every stage at one
commit, so its result will differ. From ``build/flow/rake_part/6_final.rpt``,
with each corner's SPEF as sign-off reads it::

    slow  setup WNS   0.076 ns TNS     0.000 ns  hold WNS   0.224 ns
    fast  setup WNS   3.430 ns TNS     0.000 ns  hold WNS   0.041 ns

Sign-off
--------

A whole run with ``--record`` (``signoff run signoff/rake_part.toml -j 6
--record``, 65 minutes beside other runs) ended::

    FAIL  structure    4 of 6 items passed
            fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (hold18034, hold18038, hold18039, output19466)
            fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": tfs_data[4]
    FAIL  equiv        4 of 7 items passed
    FAIL  rtl          4 of 7 items passed
    FAIL  clocks       9 of 10 items passed
            fail port_skew/func/slow_1p08V_125C/clk: 0.5177 ns (at most 0.5), tfs_valid$_DFF_PN0_/CLK at 3.2, mean 2.682; 2 of 253 port registers over
    SIGNOFF FAIL rake_part (not signed off): 25 passed; failed: equiv, rtl, structure, clocks

Slack passed in every mode and corner (42 of 42; setup +0.080 ns at slow
and hold +0.041 ns at fast, against the flow's +0.076 and +0.041 ns), and
so did electrical (19 of 19), drc (3 of 3), lvs (11 of 11), antenna,
routing, grid, ir, power, gatesim (8 of 8), bench, coverage and mutants.

========================= ================ ==================
check                     run 010          run 013
========================= ================ ==================
setup at slow (sign-off)  +0.229 ns        +0.080 ns
hold at fast (sign-off)   +0.002 ns        +0.041 ns
flow against sign-off     +0.553 / +0.229  +0.076 / +0.080
port skew at slow         within 0.5 ns    0.518 ns
verdict                   SIGNOFF PASS     SIGNOFF FAIL
========================= ================ ==================

The loop and the fighting drivers have one cause. The scan stitch ended
chain 1 on the register of output ``tfs_data[4]`` and connected
``scan_out[1]`` to that register's output net, so both ports stood on
one net. Hold repair at the ports, new with the minimum delays, then put
delay cells between the two ports of that net (``hold18038``,
``hold18034``, ``hold18039``), which closed a loop through it. It was
already there after antenna repair (``5_3_antennas.odb``). The project's
scan shift simulation failed on the same chain::

    FAIL shift 1: the marker came out after -1 cycles against a length of 1585, 1633 of 1633 bits wrong from cycle 0

while the structural trace of all four chains passed. The stitch stage
now drives each ``scan_out`` through a buffer of its own (``96277be``).
That needs the partition built again from its stitch stage, which this
pass did not do.

.. figure:: pictures/rake_part_final_013.png

   The routed partition of run 013.
