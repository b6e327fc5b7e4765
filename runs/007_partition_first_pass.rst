Run 007: partition to GDS and its first whole sign-off run
==========================================================

``make part-final`` from the synthesis of the frozen RTL (``c968a52``) to
``build/flow/rake_part/6_final.gds``, four threads a stage and eight for
detailed routing, with the flow of commit ``7a6bc74`` plus the antenna
stage and the final stage's write order of ``a57a0bc`` (the ECO stage of
``a57a0bc`` did not take part). Then ``signoff run
signoff/rake_part.toml`` whole, four jobs.

Flow
----

The synthesis gives 33,431 cells without ABC's buffers (696,018 um2 after
the scan swap, 53.2% of the core that the macros leave). Scan chains are
stitched after global placement: four chains of 1,585 flops in horizontal
bands, walked in 40 um strips (29 to 34 mm of links a chain), none ending
on a synchroniser's first stage. The clock tree takes clusters of eight,
and one gated net whose clusters the builder joined straight to its root
(``u_regs/pilot_clk``, 16 loads) got a balanced level of buffers.

.. table:: Timing by stage (flow's own estimates, ``flow`` mode)

   ================= ============= ============ ============ ============ =============
   stage             slow setup    fast setup   slow hold    fast hold    utilisation
   ================= ============= ============ ============ ============ =============
   3_place (ideal)   +1.105        +4.113       n/a          n/a          0.556
   4_cts             +0.581        +3.678       +0.067       +0.041       0.597
   5_1_grt           +0.172        +3.717       +0.109       +0.047       0.600
   ================= ============= ============ ============ ============ =============

Global routing left no overflow (Metal2 61%, Metal3 53%, Metal4 18%,
Metal5 15% of their resources after the adjustments). Detailed routing
went from 9,782 violations in the first iteration to 0 in the fifth (21
minutes). The antenna stage found 13 violations, inserted 14 diodes, then
3 more, and ended with none (20 minutes, three reroutes). The final stage
first wrote the database after extraction, which drops the router's
patches, and sign-off counted 8,134 Metal2, 1,236 Metal3 and 400 Metal4
min-area misses. The stage now writes the database first. The final
stage's reports first read the timer without the SPEF, which gave figures
without wire loads. It now reads its SPEF back.

.. image:: pictures/rake_part_final.png
   :width: 600

Sign-off
--------

The run below is on the database of the final stage with the fixed write
order. It took about 80 minutes, most of it in ``drc``.

.. table:: Sign-off checks

   ============ ====== ====================================================================
   check        result notes
   ============ ====== ====================================================================
   lock         pass
   design       pass   14 of 14
   size         pass
   structure    pass
   equiv        pass   with scan_en and test_mode at 0
   crossings    pass
   antenna      pass
   grid         pass
   placement    pass
   parasitics   pass
   corners      pass
   routing      pass   6 of 6
   exceptions   pass
   constrained  pass
   sdc          pass
   coverage     pass
   bench        pass   through the top's bench, each partition instance in turn
   lvs          pass   11 of 11
   macros       pass
   drc          pass   3 of 3
   electrical   FAIL   see below
   slack        FAIL   see below
   clocks       FAIL   see below
   gatesim      FAIL   see below
   ============ ====== ====================================================================

The misses, as sign-off reported them:

* ``electrical``: 9 pins over the 2.507 ns slew limit at the slow corner
  (worst ``u_dsp/u_sir/_5896_/B``, 3.105 ns); 20 sample-buffer read data
  pins over their 64 fF limit (worst ``B_DOUT[19]``, 106.4 fF at slow), a
  limit that the flow platform's copy of the Liberty does not state; 63
  ports that meet logic with no buffer (``cfg_ack``, ``cfg_rdata`` and
  others, driven straight by their port registers).
* ``slack``: setup -0.427 ns at slow in ``func``, one endpoint, from
  ``samp_frame_q`` to the despreader's clock-gate enable, through an
  ``inv_1`` and a ``nand2_1`` that drive 210 and 228 fF; hold -0.006 ns at
  fast in both modes, two endpoints at a symbol buffer's address pins.
  With the flow's nominal extraction the same setup path has +0.21 ns:
  sign-off's slow corner takes 12% more capacitance, and these weak gates
  on long wires feel it most.
* ``clocks``: 7 clock pins over 150 ps at the typical corner (worst
  ``u_dsp/u_combiner/tfs_data[4]``, 257 ps), behind one leaf buffer
  (``sg13g2_buf_8``) that drives a long net.
* ``gatesim``: every run fails from the random starts and from all ones
  with ``an output valid is high while rst_n is low`` at the first edge.
  The bench held ``rst_n`` and ``presetn`` low from time 0, so no
  asynchronous clear saw an edge and the registers kept their starting
  values until the first clock. The bench now drops both resets 1 ns in
  (``tb/rake_tb.sv``).

Clock insertion behind the partition's ``clk`` pin, from its routed
database and SPEF with an 80 ps edge at the pin, one corner a session:
2.056 / 2.437 / 2.815 ns (min, mean, max) at slow and 0.959 / 1.116 /
1.307 ns at fast. The spread of 0.759 ns inside the partition alone is over
the 0.7 ns skew target for all four partitions.

ECO
---

The ECO stage (``flow/rake_part/eco.tcl``, stage ``5_4_eco`` of
``a57a0bc``) works on the routed database of the antenna stage:

* buffers every port (20 inputs and 138 outputs),
* extracts the routed wires, scales their capacitance by 1.12 as sign-off
  does for the slow corner, reads them back through a SPEF, limits slow
  edges to 1.0 ns and the sample buffer's read data to 60 fF, and repairs
  (234 slew and 33 capacitance violations, 160 cells resized, 111
  buffers),
* upsizes the leaf buffers of the 10 clock nets that carry over 90 fF,
* repairs hold on wires scaled by 0.88 (79 endpoints, 78 buffers),
* reroutes the whole partition and repairs antennas (39 after the
  reroute, none after one round).

Its first version rerouted only the nets it touched and stopped in detailed
routing on wires whose ends no longer met their pins (DRT-1010), so it now
removes every signal wire and routes again (0 violations after the fifth
iteration). The stage took about 40 minutes.

``signoff run signoff/rake_part.toml --record`` on the database after the
ECO had reached these checks when this record was written; ``drc``,
``mutants`` and ``rtl`` were still running, and their results are not part
of this record.

.. table:: Sign-off after the ECO (partial)

   ============ ====== ====================================================================
   check        result notes
   ============ ====== ====================================================================
   slack        pass   42 of 42, every mode and corner
   routing      pass
   antenna      pass
   equiv        pass
   crossings    pass
   bench        pass
   lvs          pass   11 of 11
   ir           pass   2 of 2
   power        pass   3 of 3
   gatesim      FAIL   seed 3 only, ``prdata`` at the first edge (see below)
   electrical   FAIL   SRAM pins only: 2 inputs over 0.595 ns (worst A_DIN[32], 2.332 ns),
                       15 outputs over 64 fF (worst A_DOUT[17], 77.5 fF)
   clocks       FAIL   13 clock pins over 150 ps at typical (worst 250 ps)
   ============ ====== ====================================================================

``gatesim`` after the ECO failed in one start (seed 3) only, with ``prdata
is fe33b33a outside the last cycle of a read`` at the first edge: a
register cleared through a synchroniser whose output starts low sees no
reset edge in simulation until its own clock's first edge. The bench now
judges the APB outputs only after a ``pclk`` edge with ``presetn`` low, and
the valids only after a ``clk`` edge with ``rst_n`` low; the top's bench
passes with it (8 of 8). ``gatesim`` has not been run again since.

The ECO cleared the setup and hold misses, the port buffers and the slow
edges in the logic. The SRAM pins' limits come from the kit's Liberty,
which the flow platform's copy does not state, so repair cannot see them;
the ECO named only the sample buffer's read data. The reroute moved the
clock-slew misses to other leaves. Both stand in ``signoff/pending``.

Clock insertion behind the partition's ``clk`` pin before the ECO is given
above; the ECO changed only 10 leaf buffers of the tree.
