Run 009: own physical and netlist checks
========================================

The sign-off command judges each level on its own. We keep four checks of
our own for what it does not see: shifting through the scan chains of a
netlist, unknown control outputs of the netlists after reset, clock
insertion and skew across the four partitions in one flat timing session,
and the partitions' utilisation with the top's channels. Static IR drop is
sign-off's own ``ir`` check, against the locked 2.0% and 1.0%, and has no
script here. Each check is a script
under ``scripts``, prints one ``PASS`` or ``FAIL`` line per figure and
exits non-zero on any miss. The targets are in ``flow/checks.mk``.

.. table:: Checks and targets

   ======================== =============================== ==============================================
   target                   script                          input
   ======================== =============================== ==============================================
   ``check-scan-part``      ``scripts/scan_shift.sh``       partition netlist
   ``check-scan-top``       ``scripts/scan_shift.sh``       top netlist and partition netlist
   ``check-xprop``          ``scripts/xprop_sim.sh``        top netlist and partition netlist
   ``check-flat-timing``    ``scripts/flat_timing.tcl``     both netlists and SPEF files, four sessions
   ``check-utilisation``    ``scripts/utilisation.tcl``     partition and top databases
   ======================== =============================== ==============================================

Every path is a make variable (``CHECK_PART_FINAL``, ``CHECK_TOP_FINAL``,
``CHECK_PART_DB`` and so on), so a stage's database can stand in for the
final one. ``build/checks/rake_part_3_place.v`` is written from
``build/flow/rake_part/3_place.odb`` by a pattern rule. Each check has a
``-cases`` target that runs its bad inputs from ``tests/cases`` and passes
only if every case fails on the figure the case is named after.

The routed databases did not exist yet, so every figure below comes from
the placed partition (chains stitched), the placed top, the synthesised
netlists and a partition after global routing.

Scan shift
----------

``tests/gate/scan/chains.py`` traces every chain of the netlist from
``scan_in[i]`` through buffers and inverters to ``scan_out[i]`` and counts
the flops on the chains. The bench then holds ``scan_en`` and ``test_mode`` at 1, flushes
every chain with ones, and shifts a zero marker, a 32-bit alternating burst
and ones again, for the longest chain plus 48 cycles at 40 ns. Each chain
must return the marker after exactly its traced length and every later bit
in order. The burst walks through the chain instead of filling it, so few
cells switch in a cycle. This cut the partition's run from 150 s to 55 s.

The kit's flop models update Q in zero time, and a flop whose clock passes
more tree buffers than its neighbour's would then take the new value at the
same edge. The script therefore compiles a copy of the kit's cell models in
the build folder in which the flops' outputs have a 1 ns delay.

On the stitched partition::

    PASS chain 0: 1585 flops from scan_in[0] to scan_out[0], 0 inversions
    PASS coverage: 6340 of 6340 flops on the chains, 0 without scan
    PASS shift 0: the pattern came out after exactly 1585 cycles, 1633 bits checked
    scan_shift: 4 chains, 1633 flush and 1633 pattern cycles, 0 failures

Chains 1 to 3 hold 1,585 flops each as well. An earlier placement of the
partition (6,323 flops in chains of 1,580 and 1,581) passed in the same
way.

The placed top, run with that earlier partition, passes chains 0 to 3
(6,320 and three times 6,324 flops) and fails chains 4 and 5, which are not stitched
yet. 6,783 of the top's flops have no scan twin. This run took 11 min 47 s
in Icarus, and the routed top will take about as long.

X propagation
-------------

The bench drives both resets low with both clocks running, releases them
and then runs 8,000 ``clk`` cycles with a sample every 13 cycles and twelve
APB accesses. It samples ``sym_tvalid``, ``tpc_valid``, ``tfci_valid``,
``pready``, ``pslverr`` and, while ``pready`` is high, ``prdata`` in the
middle of every cycle of their own clock from the release on. It runs on
netlists with the kit's cell models (flop outputs delayed by 1 ns, as for
the scan shift), because Icarus 13 cannot build the RTL top:

.. table:: Constructs Icarus 13 rejects in the RTL

   ============================== ==================================================================
   place                          construct
   ============================== ==================================================================
   ``rake_tfci.sv`` line 38       ``MASK_ROW``, a localparam unpacked array with an assignment
                                  pattern (a packed two-dimensional one is refused as well)
   ``rake_fht.sv`` line 40        a bit select of ``load_value[index]``, a packed two-dimensional
                                  port indexed by the loop variable, inside a replication
   ``rake_chest.sv`` line 86      a part select of ``dpcch[2*antenna+1]``, same form
   ``rake_combiner.sv`` line 197  a bit select of ``round_symbol[u]``, same form
   ============================== ==================================================================

``sym_tlast`` and ``sym_tdata`` are data, qualified by ``sym_tvalid``, and
``scan_out`` shows the last flop of a chain in functional use, a data
register without reset, so none of them is watched. On both levels'
synthesised netlists every watched output was known in all samples after
reset (2 min 54 s). With the routed partition after its ECO (``6_final.v``)
in place of the synthesised one, the same::

    PASS sym_tvalid: known in all 8000 samples after reset
    PASS tpc_valid: known in all 8000 samples after reset
    PASS pready: known in all 4006 samples after reset
    PASS prdata: known in all 12 samples after reset
    xprop: 8000 clk cycles after reset

The top's routed netlist was not ready, so the check has not run on both
final netlists.

Flat timing and clock skew
--------------------------

``flat_timing.tcl`` links the top netlist with the partition netlist as
four hierarchical instances, reads the top SPEF and the partition SPEF once
per instance with ``-path u_partN``, then the top SDC with
``SIGNOFF_MODE``. A session times one corner in one mode. It fails on a
missing file, a partition that does not link, a loaded net without
parasitics, a negative setup or hold slack, or a clock figure over its
target. ``clock_skew.tcl`` takes each flop's early clock arrival from its
setup check and its late arrival from its hold check, so the same code
serves ideal and propagated clocks.

.. table:: Clock figures

   ================================== ====================== =======
   figure                             taken from             limit
   ================================== ====================== =======
   insertion                          latest late arrival    5.1 ns
   skew over all partition flops      midway arrivals        0.7 ns
   port flops of one interface        distance from mean     0.3 ns
   ================================== ====================== =======

Port flops are found from each partition pin through wires, buffers and
inverters, on both sides of the pin, and grouped by interface (``samp``,
``sym``, ``sir``, ``tfs``, ``rel``, ``cfg``) and side.

On the synthesised netlists with ideal clocks all four partitions link and
all 6,340 flops of each have a timed arrival. Setup fails at -16.611 ns on
the unbuffered reset into the partitions (recovery at ``RESET_B``), and hold
at -0.793 ns at the sample buffer's ``A_DIN``. Both are expected before
placement.

To try the propagated clocks we wrote SPEF files with
``estimate_parasitics`` from the partition after global routing and from
the placed top, whose clock has no tree yet::

    FAIL parasitics: 10 loaded nets without parasitics after the top and four partition SPEF files
    FAIL insertion: 19.463 ns late arrival at the latest partition flop (limit 5.1)
    FAIL skew: 2.335 ns over 25292 partition flops, arrival min 15.967 max 18.302 mean 17.152 ns (limit 0.7)
    PASS spread u_part0 sir inside: 60 flops within 0.236 ns of their mean 16.116 ns (limit 0.3)

The ten nets are the partitions' ``sir_interf[4]``, which the netlist
merges with ``scan_out[1]`` by an assign, so the SPEF and the netlist name
the net differently. The insertion and skew come from the missing top tree.
The inside spreads all meet, and every outside group fails for the same
reason. A session took about 3 min on the shared machine.

Utilisation and channels
------------------------

The partition's standard cells (fillers and decaps left out) over the core
that the macros leave must lie in a range, 0.50 to 0.70 by default. Each
pair of neighbouring partitions in the top must leave 0 to 40 um of channel.
On the placed databases::

    PASS utilisation: 0.556, cells 727818 um2 over core 2515647 um2 less macros 1206435 um2 (range 0.50 to 0.70)
    PASS channel u_part0 u_part1: vertical channel 40.00 um wide (limit 40.0)
    FAIL channel u_part0 u_part2: horizontal channel 40.32 um wide (limit 40.0)
    FAIL channel u_part1 u_part3: horizontal channel 40.32 um wide (limit 40.0)

The horizontal channel was 0.32 um over the floorplan's 40 um, because
the partitions snap to the 0.42 um grid in y. The floorplan now asks for
39.9 um (run 008).

Bad inputs
----------

.. table:: Bad cases and the lines they fail on

   ========================================= ================================================================
   case                                      fails on
   ========================================= ================================================================
   ``scan_shift/unstitched.tcl``             ``FAIL chain 0: the chain stops at a net with no scan load``
   ``scan_shift/open_enable.tcl``            ``FAIL shift 2: the marker came out after -1 cycles``
   ``scan_shift/skipped_flop.tcl``           ``FAIL coverage: 4755 of 6340 flops on the chains``
   ``xprop/tpc_valid.py``                    ``FAIL tpc_valid: X or Z in 2000 of 2000 samples after reset``
   ``flat_timing/late_source.sdc``           ``FAIL insertion: 6.000 ns late arrival``
   ``flat_timing/late_partition.sdc``        ``FAIL skew: 1.000 ns over 25360 partition flops``
   missing partition SPEF                    ``FAIL files``
   ``utilisation/wide_channel.tcl``          ``FAIL channel u_part0 u_part1: vertical channel 70.00 um wide``
   ``utilisation/narrow_range.range``        ``FAIL utilisation: 0.556``
   ========================================= ================================================================

The unstitched case opens every scan data pin of a stitched database and
stands for the partition before stitching, on which the check was first
developed. The X-propagation case gives ``tpc_valid``'s flop in the top
netlist no reset and its own output as data.

On the final databases
----------------------

.. table:: Own checks on the partition after its ECO

   ============================== ========================================================== ======
   check                          result                                                     state
   ============================== ========================================================== ======
   scan shift, partition          4 chains of 1,585 flops, every pattern after exactly 1,585 pass
   four-state run                 top synthesised, partition routed: all watched outputs     pass
                                  known in 8,000 cycles
   four-state bad case            ``tpc_valid`` unknown in 2,000 of 2,000 samples            fails
                                                                                             as it
                                                                                             should
   utilisation                    0.604 of the core that the macros leave (790,460 um2)      pass
   channels                       40.00 um vertical, 39.90 um horizontal (top after its      pass
                                  clock stage, ``4_cts.odb``)
   ============================== ========================================================== ======

What this run left open:

* The routed top did not exist when the checks ran, so flat timing with
  the clock insertion and skew over the four partitions, the top's scan
  shift and the four-state run of both final netlists have not run. The
  channels were measured on the top after its clock stage. The clock figures in
  run 008 come from the top's clock stage on placement estimates.
* The propagated-clock path of the flat session was tried only on
  estimated parasitics. The ``late_partition`` case was not tried on
  propagated clocks.
