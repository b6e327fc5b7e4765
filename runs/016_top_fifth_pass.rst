Run 016: top fifth pass, floorplan C to global routing
======================================================

The top was placed with floorplan C (``6281c99``): eight rows moved from
the north band to the south band (south 105.84 um, north 189.0 um, the die
unchanged at 3,763.36 x 3,449.46 um), and the south pins at six tracks
instead of three. Placement read the views of run 013's partition,
written in the ``view`` mode (R12). The clock stage, the repair on global
routes and global routing read run 015's views. Detailed routing was
started and stopped with its machine, so this pass ends at global
routing. The build folder was lost with the machine before the pictures
and reports were copied; the figures below were read from the logs while
the run was on the machine.

Global routing
--------------

===================================== ========= ============ =============
floorplan                             overflow  on TopMetal1 slow setup ns
===================================== ========= ============ =============
B (run 014), south band 75.6 um       2,332     0            -0.260
C, placement only (views of run 013)  398       386          n/a
C, after clock stage (views of 015)   411       386          -0.280
===================================== ========= ============ =============

The south band's middle no longer overflows. 386 units are two nets that
run straight up over a partition on TopMetal1 in a column where global
routing sees no capacity: ``cfg_addr[1]`` over ``u_part0`` at about
x = 943 um, from its driver in the south band to a repair buffer in the
horizontal channel, and a planned repeater net over ``u_part1`` at about
x = 2,830 um (R13 in :doc:`../doc/design_review`). The worst setup path
at global routing was a hold delay cell on ``sym_tready`` into
``u_merger``'s clock gate enable (-0.280 ns at slow); fast hold was
+0.052 ns.

North band
----------

The north band's cells filled 60.5% of its free area at the floorplan
and about 75% after repair. The placer raised the 0.6 target density to
0.73 in the band (GPL-0302) (R14).

Clock stage
-----------

The clock stage's report: insertion 4.294 ns and skew 0.675 ns over the
four partitions at slow, against 5.1 and 0.7 ns. The skew is nearly all
the partition's own spread (run 015's views: 2.323 to 2.997 ns). The
top's registers stood between -0.171 and +0.293 ns of the partitions'
mean.

Not done in this pass
---------------------

Detailed routing, antennas, the patch, GDS and sign-off of this state,
and every own check that needs the routed top.
