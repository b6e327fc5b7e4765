Run 012: top sign-off runs, repeaters, reset chains and a patch stage
=====================================================================

The first whole sign-off run of the top read the layout of run 011. Its
findings, and those of run 011's reports, set the changes of this run,
which started again from the top's clock stage on run 011's placement
(``3_place.odb``). Stages ran one at a time with ``/var/cache`` scripts that
call the committed stage scripts, four threads a stage and eight for
detailed routing.

Sign-off of run 011
-------------------

``signoff run signoff/rake_top.toml -j 6`` on run 011's layout took
116 minutes (drc 6,939 s and mutants 4,813 s of it)::

    SIGNOFF FAIL rake_top (not signed off): 21 passed; failed: gatesim, structure,
      crossings, routing, antenna, lvs, slack, electrical, record; open: mutants

.. table:: Failed checks on run 011's layout

   =========== ==================================================================
   check       finding
   =========== ==================================================================
   structure   ``sym_tdata[31:30]`` constant, ``paddr[1:0]`` and ``penable``
               unread: all as specified, not yet listed
   crossings   the APB handshake's request, acknowledge, data and reset
               crossings not yet listed
   electrical  97 pins over the slew limit at slow, up to 5.6 ns at the far
               lane buffers; 34 pins over 300 fF
   slack       func setup -1.574 ns (TFCI unit to ``u_apb_core``), func hold
               -0.008 ns; shift recovery -8.919 ns (``rst_n`` to the core-state
               synchroniser on ``pclk``), shift removal -0.542 ns (``rst_n``
               and ``presetn`` to their synchronisers' clears)
   routing,    70 shorts on TopMetal1 at the partitions' supply straps; LVS
   lvs         sees one merged net
   antenna     168 nets
   gatesim     every run from a random start fails, every run from all ones
               passes (below)
   record      no row for the top in ``runs/signoff.csv`` yet
   =========== ==================================================================

drc, ir, power, equiv, rtl, clocks, sdc, exceptions, constrained,
placement, grid, macros, levels and goals passed.

Random starts at the top
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off simulates the partitions as their RTL inside the top's netlist,
two-state, from random starts. A trace of seed 1 (the synthesised netlist,
rebuilt with a dump of the first 15 us) shows the cause: the reset
synchroniser inside ``u_part0`` started at 0, so its clear output never
fell when ``rst_n`` was asserted, and the registers behind closed clock
gates kept their random start. ``u_part0``'s ``user_enable`` stayed at
``1011`` through reset, its ``timing_locked`` stayed high, and every write
to a user's offset or code was refused (``pslverr``). The three other
partitions started at 1 and were cleared. In silicon the clear is a level,
and sign-off's own netlist models give every register a power-on event, so
neither leaves a register uncleared while ``rst_n`` is low. The runs from
all ones pass. The item stays open as a ``tool:`` row, and the four-state
run of the final netlists (``make check-xprop``) stands in.

Changes
-------

* Crossing bound. The bound between ``clk`` and ``pclk`` is one ``clk``
  period in every mode, 40 ns in ``shift``, where ``rst_n`` and ``presetn``
  arrive a quarter period late by the port budgets and the fixed 10.016 ns
  could never be met.
* Reset chains. The partitions' ``rst_n`` pins get two chains of
  ``sg13g2_buf_8`` of their own (17 buffers, ``flow/rake_top/cts.tcl``).
* Repeaters. Long nets with one load get repeaters before the clock
  stage's repair (``plan_repeaters`` in ``flow/rake_top/load.tcl``): 806
  repeaters on 398 nets of over 900 um, among them the lanes, whose two
  end buffers had up to 3.4 mm of wire between them.
* Repair on global routes. Stage ``5_0_repair`` routes globally, repairs
  on the global routes and legalises; stage ``5_1_grt`` routes the
  repaired database afresh. Metal2 and Metal3 adjustments went from 0.65
  and 0.5 to 0.5 and 0.3.
* Patch stage ``5_4_patch`` on the routed database (``flow/rake_top/patch.tcl``):
  repair on the extracted wires, three delay cells ahead of each reset
  synchroniser's clears for removal in ``shift``, a diode beside every pin
  that ``check_antennas`` reports, and guides through a strip for the nets
  that the router left in shorts.
* Configuration. Allowances for the constant and unread ports and the
  crossing schemes of the APB handshake (``signoff/rake_top.toml``).

Results
-------

From ``build/flow/rake_top/4_cts.rpt``, ``5_1_grt.rpt`` and ``5_1_grt.log``:

.. table:: Run 011 against run 012 (flow's reports)

   ============================== ============ ============
   stage, figure                  run 011      run 012
   ============================== ============ ============
   clock stage, slow setup WNS    -0.505 ns    +0.105 ns
   global route, overflow         4,075        3,086
   global route, slow setup WNS   -0.644 ns    +0.191 ns
   global route, fast hold WNS    -0.109 ns    -0.017 ns
   global route, slew violations  not listed   8 (worst 2.76 ns)
   detailed route, violations     70           8
   detailed route, antenna nets   168          190
   ============================== ============ ============

Insertion and skew over the partitions' registers at the clock stage
(estimates) were 4.521 ns and 0.655 ns at slow. Detailed routing took
65 minutes over 12 iterations (19,390 violations after the first) and
stopped at 8 shorts on TopMetal1 over ``u_part1``'s lowest rows, on the
two nets ``cfg_wdata[14]`` and ``net25170``: both run from the south band's
crowded middle (x about 2,105 um) to repeaters in the vertical channel.

Patch stage
-----------

From the first patch's log (``build/flow/rake_top/5_4_patch.log``, since
replaced by the second patch's), the layout that the whole run judged::

    patch: 3 synchroniser clears delayed by 3 cells each
    patch: 224 antenna diodes
    patch: 265 cells added or resized
    patch: wires of 275 nets removed, 5 of them named by the router's violations
    patch: 2 nets guided through the strips

Repair on the extracted wires took slow setup from -0.257 ns to +0.130 ns
with five resized cells, and added 17 hold buffers. The incremental route
ended with one short (``cfg_wdata[14]`` on VSS at 2,085.22 um, 266 um up)
and four antenna nets. ``net25170`` followed its guide up TopMetal1 and
along the strip; ``cfg_wdata[14]`` still left the given boxes. The final
report (``6_final.rpt``) gives slow setup +0.145 ns and fast hold
+0.043 ns.

.. image:: pictures/rake_top_final_012.png
   :width: 600

Sign-off of run 012
-------------------

``signoff run signoff/rake_top.toml -j 8 --record`` on this layout
(commit ``c8c1796``) took 128 minutes, drc 7,651 s of it, and recorded the
top's figures in ``runs/signoff.csv``::

    SIGNOFF FAIL rake_top (not signed off): 23 passed; failed: gatesim, routing,
      antenna, lvs, slack, electrical; open: mutants
    figures: ... cell_area_um2=7.8372e+05 wire_length_um=4.7645e+06 power_mw=103.96
      setup_slack_ns=-0.52822 hold_slack_ns=-0.2312 timed_endpoints=29521

.. table:: Sign-off of run 011 against run 012

   =========== ============================= =============================
   check       run 011                       run 012
   =========== ============================= =============================
   structure   fail (unlisted ports)         pass
   crossings   fail (80 unlisted)            pass
   slack       33 of 42; func setup -1.574,  38 of 42; func setup -0.528,
               shift recovery -8.919, shift  func recovery -0.176, shift
               removal -0.542 ns             removal -0.231 ns
   electrical  6 of 19; slew up to 5.629 ns  12 of 19; slew up to 2.556 ns,
               and 97 pins, cap up to 471.7  21 pins, cap up to 359.1 fF,
               fF                            26 pins
   antenna     168 nets                      4 nets
   routing,    70 shorts, LVS one merged     1 short, LVS one merged net
   lvs         net
   gatesim     0 of 8 (random starts)        0 of 8 (random starts)
   mutants     open, 24 of 30                open, 24 of 30
   =========== ============================= =============================

Placement, grid, equiv, rtl, parasitics, corners, macros, coverage,
constrained, exceptions, clocks, sdc, power, ir, drc, levels and goals
passed in both.

The setup and recovery misses sit on long wires that the patch repaired
against its own extraction. On the same SPEF, sign-off loads
``u_tfci/_2666_`` with 224.5 fF where the flow's timer reports 200 fF, and
the flow reports +0.145 ns on the path that sign-off finds at -0.528 ns.
The patch now scales the extraction by 1.12 before repair, as the
partition's ECO does. The removal miss is ``presetn`` through the reset
bypass to ``u_apb_slave``'s registers, in ``shift`` only; the patch now
puts two delay cells ahead of the bypass gates as well.

Second patch
------------

The patch stage was then run again from the same routed database with
its extraction scaled by 1.12, two delay cells ahead of ``presetn``'s
bypass gates, a second antenna round and the guide of ``cfg_wdata[14]``
moved one supply strap east (commit ``f92bd77``). From
``build/flow/rake_top/5_4_patch.log``::

    patch: bypass loads of 1 ports delayed by 2 cells each
    patch: 233 antenna diodes
    patch: 309 cells added or resized
    patch: antenna round 1, 8 diodes

Repair on the scaled wires took slow setup from -1.082 ns to +0.070 ns;
the final report gives +0.343 ns at slow and +0.024 ns of hold at fast.
Routing again ended with ``cfg_wdata[14]`` on VSS at the same strap, and
two antenna nets. A partial sign-off run on this layout
(``--only parasitics,slack,electrical,antenna,routing,lvs``, out folder
``build/signoff/rake_top_patch2``) gave:

.. table:: Whole run against the partial run after the second patch

   =========== ===================================== =====================================
   check       whole run (first patch)               partial run (second patch)
   =========== ===================================== =====================================
   slack       38 of 42; setup -0.528, recovery      41 of 42; setup -0.284 ns (62
               -0.176, shift removal -0.231 ns       endpoints, the same path)
   electrical  12 of 19; 21 slew and 26 capacitance  14 of 19; no slew, 14 capacitance
               pins over; 58 ports without buffer    pins over (worst 372.4 fF); 57 ports
                                                     without buffer
   antenna     4 nets                                2 nets
   routing     1 short                               1 short
   lvs         1 merged net                          1 merged net (the same short)
   =========== ===================================== =====================================

The capacitance misses are at buffers that the patch adds and routes only
afterwards, on wires longer than its estimate. The ports without a buffer
are the output port registers, which drive their pins directly as the
architecture asks, the scan ports, which go straight to the partitions'
scan pins, and ``pclk`` at its clock gate: the top flow places no port
buffers yet. The whole run above stays the top's recorded sign-off.

Own checks
----------

Run on the final netlists and SPEF files of this layout and the patched
partition of run 010 (``make check-own``, 43 minutes with a sign-off run
beside it):

.. table:: Own checks (run 012)

   ====================== ======= ===============================================================
   target                 result  figures
   ====================== ======= ===============================================================
   check-scan-part        pass    4 chains of 1,585 flops
   check-scan-top         pass    6 chains, 32,167 flops, each pattern back after its length
   check-xprop            pass    every watched control output known over 8,000 cycles
   check-flat-timing      fail    func slow setup -0.066 ns (``u_apb_core/tfci_last_data``);
                                  func fast hold -0.046 ns (``u_samp/input_data``); shift fast
                                  hold -0.230 ns (``presetn`` to ``u_apb_slave``); insertion
                                  4.465 ns and skew 0.696 ns at slow (limits 5.1 and 0.7)
   check-utilisation      pass    partition 0.612, channels 40.00 and 39.90 um
   ====================== ======= ===============================================================

The TPC stream comparison ran on the routed netlists for the first time
(``make tpc-compare`` with this layout's ``6_final.v`` and the patched
partition's, against the sky130 synthesised netlists rebuilt by ``make
sky130-synth``): 256 TPC words identical from edge 48,940 to 1,084,378,
no bench error, 117 minutes.

Flat timing reads the flow's SPEF files as the flow's timer does, which
likely explains why its func setup miss is smaller than sign-off's. Its
hold miss at the sample port registers does not show in sign-off, which
passes hold in ``func``; flat timing counts the port budgets from the mean
arrival over the partitions' registers as well, which is the likely
difference, not checked further. The port registers inside the partitions (``sir``, ``tfs`` and
``cfg``) spread over 0.3 ns at slow in all four copies (up to 0.395 ns),
as in run 011: that is the partition's own tree, signed off at its level.
