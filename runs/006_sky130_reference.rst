Run 006: sky130 reference synthesis and TPC stream comparison
=============================================================

We ran commit ``7a6bc74`` with one change, to the bank register of the
sky130 symbol buffer wrapper (below). ``make sky130-synth`` synthesises the RTL
of ``designs/rake_top.json`` for sky130hd, with the ``rtl/sky130``
wrappers in place of the IHP ones. The ORFS settings are those of the IHP
build (slang front end, ``SYNTH_HIERARCHICAL=1``, ``ABC_AREA=1``, a clock
of 10,016 ps, 4 threads), and ``rake_part`` is synthesised on its own and
left as a hardened block in the top, as on IHP. ABC maps against the slow
corner ``ss_100C_1v60``. The SRAM macro has a typical view only. The IHP
side is ``build/flow/rake_part/1_synth.v`` and
``build/flow/rake_top/1_synth.v`` of the same commit.

Cells per unit
--------------

Cells are counted as in ``flow/common/cell_count.py``, with ABC's buffers
left out (``buf`` and ``clkbuf`` cells on sky130). The IHP figures agree
with ``1_synth_cells.txt`` of both levels.

.. table:: Cells by unit, IHP SG13G2 against sky130hd

   ================================ ========= ========= ======
   unit                             IHP       sky130hd  ratio
   ================================ ========= ========= ======
   rake_part_dsp                    25,298    20,402    0.81
   rake_sym_writer                  3,173     3,326     1.05
   rake_readout                     2,297     1,473     0.64
   rake_part_regs                   1,987     2,160     1.09
   rake_sym_buffer x4               408       1,200     2.94
   rake_part (own logic and reset)  268       290       1.08
   **rake_part**                    33,431    28,851    0.86
   rake_tfci                        9,582     8,216     0.86
   rake_tpc                         9,256     6,760     0.73
   rake_part_port x4                3,124     1,452     0.46
   rake_merger                      2,285     1,275     0.56
   rake_apb_core                    1,590     1,519     0.96
   rake_samp_bcast                  149       131       0.88
   rake_apb_slave                   141       169       1.20
   rake_top (own logic and reset)   33        29        0.88
   **rake_top, partitions out**     26,160    19,551    0.75
   **chip, 4 x rake_part and top**  159,884   134,955   0.84
   ================================ ========= ========= ======

The sky130 netlists are 16% smaller. The hd library has full and half
adder cells, which the sky130hd platform maps the arithmetic onto (2,748 in
a partition, 971 in the top), while the IHP platform builds adders from
XOR and NAND gates. It also has an enable flop (``edfxtp``, 913 in a
partition and 2,060 in the top), where every IHP register with a hold needs
a multiplexer ahead of a reset flop. The band registers, the merger and the
TPC queues are mostly such registers, so they shrink most. The symbol
buffers go the other way, because each 1024x64 buffer is four 512x32
macros, two deep, and the 64-bit bank multiplexer and the chip selects add
about 200 cells a buffer.

.. table:: Counts over the chip

   ============================ ======= ========= =========
   count                        RTL     IHP       sky130hd
   ============================ ======= ========= =========
   clock gates                  120     120       120
   SRAM macros                  20      20        68
   flops and latches                    32,167    32,183
   buffers counted out                  9,955     5,744
   ============================ ======= ========= =========

Every ``rake_clock_gate`` of the elaborated RTL is one ``sg13g2_slgcp_1``
on IHP and one ``sky130_fd_sc_hd__sdlclkp_1`` on sky130. The 16 extra
sky130 flops are the bank registers of the symbol buffer wrappers.

Against the estimates of 17,000 cells a partition and 15,000 for the top
(83,000 in all), the IHP netlists hold 159,884 cells, as run 001 found for
the partition. The sky130 netlists show that the excess is in the RTL, not
in the IHP library.

Wrapper fix
-----------

The bank register of ``rtl/sky130/rake_sram_sp1024x64.sv`` loaded only
while ``en`` was high, a register with an enable and no clock gate. It now
loads in every cycle. The readout takes read data only in the cycle after
its read, when the register still holds that read's bank, and the
gate-level workload run below passes with it. The clock-gate count stays
the same on both kits.

Checks
------

``scripts/sky130_cells.py`` fails the target on any of these:

* a cell left unmapped (``$`` type) or a ``reg`` array in a netlist
* a module with 16,384 or more flops, the size of the smallest wrapper
* a memory wrapper without its macros (one on IHP, one or four on
  sky130) or with 32 or more flops beside them, a macro outside the
  wrappers, or wrapper counts that differ from the RTL
* a clock-gating cell outside ``rake_clock_gate``, a ``rake_clock_gate``
  that is not one kit clock-gate cell, or a count that differs from the
  RTL's instances

``make sky130-check-cases`` alters copies of the sky130 netlists, and each
copy is refused:

.. table:: Altered netlists

   ==================== ================================================ ===================================================
   case                 alteration                                       first message
   ==================== ================================================ ===================================================
   gate_off_sdlclkp     one top gate on ``dlclkp_1``, SCE dropped        clock gate sky130_fd_sc_hd__dlclkp_1 in ...u_gate_global
   gate_on_buffer       one top gate replaced by ``buf_1``               119 clock-gate cells, the RTL has 120
   ram_in_flops         sample buffer macro replaced by 512 x 32 flops   holds 16384 storage cells, a RAM's worth
   inferred_memory      a behavioural memory in the sample buffer        a reg array is left in the netlist
   ==================== ================================================ ===================================================

TPC stream comparison
---------------------

``tests/gate/tpc/tpc_bench.sv`` instantiates ``tb/rake_tb.sv`` unchanged,
with the netlists of ``rake_top`` and ``rake_part`` compiled in place of
the RTL. The workload run therefore drives each netlist with its own
stimulus and checks it against the model. The bench writes every TPC word
with its edge count, taken at the falling clock edge, and a digest of all
inputs. ``make tpc-compare`` (``scripts/tpc_compare.sh``) builds one
Verilator model a kit, runs both on seed 1 side by side and compares the
streams, the digests and both bench verdicts.

The kits' register cells cannot be simulated in Verilator as they are.
Verilator evaluates their sequential UDPs as blocking updates, so a flop
can take the value that its neighbour loads at the same edge. A chain of
three ``dfxtp_1`` read ``111`` after two edges instead of ``110``, and the
sky130 top never answered an APB write because ``link_req`` missed the
edge at which the request state was entered. The IHP register cells also
clock from ``delayed_`` nets that only ``$setuphold`` drives. The register
cells therefore come from own models with nonblocking updates
(``tests/gate/tpc/ihp_registers.sv``, ``sky130_registers.sv``), and
``tests/gate/tpc/kit_models.py`` copies the kit files without them and
stops on any register cell in a netlist that has no own model. All other
cells and both SRAM models are the kits' own, read with ``FUNCTIONAL`` and
an empty ``UNIT_DELAY``. The sky130 SRAM model prints every access, so the
script clears ``VERBOSE`` in its copy.

.. table:: Workload run at gate level

   ======================== ====================== ======================
   figure                   IHP 1_synth.v          sky130
   ======================== ====================== ======================
   TPC words                256                    256
   edge of the first word   48,940                 48,940
   last edge of the run     1,084,378              1,084,378
   bench verdict            BENCH PASS             BENCH PASS
   TPC latency              11 cycles              11 cycles
   build                    225 s                  202 s
   run, single-threaded     189 s                  256 s
   ======================== ====================== ======================

The two streams are identical word for word and cycle for cycle, over
15.6 slots from the first word. The input digests are equal. With
``TPC_START=random`` (random start values for all flops, different in the
two netlists) the streams are the same 256 words. The bench's APB check
then reports ``pslverr`` at edge 0, before the reset has cleared it, so
that mode leaves the bench verdicts out.

``make tpc-compare-bad`` swaps the gate that drives the TPC decision
register of the sky130 top for its dual and must fail. It does::

    alter_gate: _7336_ (sky130_fd_sc_hd__nand2_1, drives _0002_ into decision_up) is now sky130_fd_sc_hd__nor2_1
    tpc_compare: TPC STREAM 256 words from edge 48940 to 1084378, 0 bench errors
    tpc_compare: TPC STREAM 256 words from edge 48940 to 1084378, 148 bench errors
    tpc_compare: 148 IHP words have no match, the first is 'word 48940 12 1' against 'word 48940 12 0'
    tpc_compare: FAILED AS EXPECTED on the altered netlist

The first word that differs is the first word of the run, and the bench
fails the altered netlist on its own as well (``BENCH FAIL TPC bit of user
12``).

The routed partition (``build/flow/rake_part/6_final.v``, with scan flops,
clock tree, hold buffers and fillers) came out while this run was being
written. With it in place of the synthesised partition, and the top still
synthesised, a run stopped 70,000 cycles after the first word
(``TPC_WINDOW=70000``) gives the same 32 words as sky130, cycle for cycle,
with no bench error on either side. That run took 327 s for the IHP side,
12 times as long a cycle as the synthesised netlist. We did not profile it,
and the clock-tree buffers between ``clk`` and the flops are the likely
cause. A whole workload run on it would take about an hour, so it was not
made.

The synthesis target took 84 s for the partition, 52 s for the top and 7 s
for the table. A comparison takes about 7 minutes to build both models
(4 threads) and 4 to 5 minutes for the two runs side by side.

Not done or not checked
-----------------------

* The routed top (``build/flow/rake_top/6_final.v``) does not exist yet,
  and the routed partition was compared over one slot and a bit, not over
  the whole run.
* The sky130 netlists are synthesised only, with no timing, placement or
  equivalence check.
* One seed of the workload run was compared. The other bench runs were not
  run at gate level.
