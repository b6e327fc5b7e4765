Run 014: top fourth pass, changed RTL, port buffers and the south band
=====================================================================

The top was built again from synthesis on the RTL changed after the freeze
(:doc:`../doc/spec`, section 'Changes after the freeze'), with these flow
changes:

* a buffer at every switching port (``buffer_ports`` before repair, and
  ``buffer_bare_ports`` after each later repair for any port that repair
  left bare; ``pclk``'s buffer stands ahead of its tree);
* the register responses joined in the side bands (``u_join_west`` and
  ``u_join_east``);
* wires at sign-off's capacitance for each corner (run 013);
* the patch's guides through the strips dropped, and antenna rounds
  repeated until the last route leaves no violation (at most four).

Every stage used the partition views of run 010. Run 013's views were
written but no top stage read them before detailed routing was
stopped.

Paths between bands
-------------------

``scripts/long_paths.tcl`` lists the register paths whose start and end
lie 2 mm apart or more. On run 012's routed top it found 1,247 endpoints,
most of them the reset synchroniser's recovery paths. The rest, by
source, with the flow's slack at slow on the nominal extraction:

============================================= ========= ========== ==========
source                                        endpoints worst slack longest um
============================================= ========= ========== ==========
``u_tfci/done_user``                          177       +0.343     3,513
``u_port0/sir_valid`` (SIR words to the TPC)  23        +0.777     2,642
``u_apb_core/request_addr`` (target writes)   257       +1.059     3,673
``u_samp/bcast_valid``                        68        +1.713     4,294
``u_merger`` skid ``in_ready``                138       +2.863     4,059
``u_apb_core/cfg_issue``                      126       +4.251     3,253
============================================= ========= ========== ==========

The first three got a register stage at the receiving unit (the TFCI
result in the APB core, the SIR words and the target writes in the TPC
unit), which moves the long wire between two registers. The broadcast
valid, the skid's ready and the register bus stay in one cycle with more
than 1.7 ns to spare, by design (:doc:`../doc/floorplan`). The script
measures only the distance between a path's ends, so a path that goes
out and comes back, such as a SIR target read (``request_addr`` to the
multiplexer in ``u_tpc`` and back into the answer register), is not in
the list. That read met timing in run 012.

The south band at global route
------------------------------

Two floorplans were taken to global routing side by side, each in a
folder of its own, from the same synthesis:

================================ ========= ========= ========= ========= ========= ==========
global route                     Metal2    Metal3    Metal5    TopMetal1 total     slow setup
================================ ========= ========= ========= ========= ========= ==========
run 012 (pins on the channel)    44        451       1,255     1,226     3,086     +0.191 ns
A: pins on the channel           412       2,799     986       1         4,325     -0.076 ns
B: south groups under u_part0    160       1,280     779       0         2,332     -0.260 ns
================================ ========= ========= ========= ========= ========= ==========

In A, the south band's horizontal overflow between x = 1,600 and
2,200 um rose to 2,516 (661 in run 012). The wires of the register bus,
the APB handshake and the 176 ``TFCI_LAST`` registers' outputs lead the
congestion report there (``cfg_wdata`` 638 cells, ``tfci_last_data``
396, ``link_wdata`` 306, ``link_rdata`` 174). TopMetal1 over the
partitions dropped from 1,226 to almost nothing in both, since the wires
now weigh the corner's capacitance and the strips' Metal5 took their
place. In B, the APB side and the core moved west with their pins, and the
hot spot moved with them to x = 400 to 800 um (1,630 in the band, 417 over
``u_part0``). B went on to detailed routing. Neither is free of overflow,
and the south band's share shows that the APB side and the register bus
need more room than a 75.6 um band gives them in one spot.

A's clock stage first stopped in legalisation (DPL-0036): a split clock
buffer stood over a partition, where no row lies. ``add_buffer`` now moves
such a point into the nearest band (5.9 um here). Both variants' clock
stages found 111 and 114 ports without a buffer after repair. The check
took hold repair's delay cells for bare ports, so those ports have two
buffers in a row in B's database. The check counts delay cells as buffers
now, and found none bare after the route repair.

.. figure:: pictures/rake_top_grt_014.png

   Floorplan B at global routing: the APB side (red) and the core stand
   under ``u_part0`` with their pins.

Gate-level runs from random starts
----------------------------------

A ``gatesim`` run on this synthesis (``signoff run signoff/rake_top.toml
--only gatesim``) passed every bench run from seeds 1 to 3 and from all
ones on the synthesised netlist::

    synth/test=apb_regs    passes from seed1, seed2, seed3, ones
    synth/test=resets      passes from seed1, seed2, seed3, ones
    synth/test=workload    passes from seed1, seed2, seed3, ones
    synth/test=stall_over  passes from seed1, seed2, seed3, ones
    final/build            error: there is no file build/flow/rake_top/6_final.odb

Run 012 failed the same runs from random starts (``u_part0``'s
``user_enable`` kept through reset), so the clock gates that open during
reset (R9) mend them. The final netlist's runs wait for a routed top.

Detailed routing, stopped
-------------------------

B's global route went on to detailed routing on 8 threads beside the
partition's ECO, its sign-off run and a CI run. It took 19 minutes an
iteration there, against 5 to 10 in run 012::

    [INFO DRT-0199]   Number of violations = 27135.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 8343.    (iteration 1)
    [INFO DRT-0199]   Number of violations = 7672.    (iteration 2)

Run 012 had 19,390, 4,556 and 4,071 after the same iterations and ended
with 8. The run was stopped in its fourth iteration, because the partition
of run 013 has to be built again (its scan chain fault) and the top's
patch needs that partition's views. The global route database of B is
the starting point of the next pass.

Not done in this pass
---------------------

* Detailed routing, the patch, GDS and a sign-off run of this state's top.
* Flat timing, clock insertion and skew, scan shift through the top, the
  four-state run and the TPC comparison on this state's netlists, which
  need the routed top.
* The south band's overflow is not solved. B halves A's, but keeps 1,630
  in one spot.
