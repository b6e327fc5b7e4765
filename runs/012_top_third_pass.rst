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
  repeaters on 398 nets of over 900 um, among them every lane, whose two
  end buffers had 3.4 mm of wire between them.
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
