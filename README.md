# Vaslui-RAKE

Vaslui-RAKE is the uplink dedicated-channel receiver of a WCDMA small-cell
baseband: 16 users on two antennas, rake combining with per-path code
generators, per-slot pilot channel estimation, SIR-based inner-loop power
control and TFCI decoding. It is built on IHP SG13G2 at 99.84 MHz as four
identical hardened partitions (`rake_part`, four users each) under a top
(`rake_top`), with 20 SRAM macros, and it is kept synthesisable on sky130hd
as the reference.

<img src="runs/pictures/rake_top_final_018.png" alt="Routed top" width="320">

The routed top of run 018: the four partitions (grey), the TFCI and TPC
units in the north band, the sample and symbol ports' units in the west and
east bands, and the APB side and registers in the south band.

The design is **not signed off**, and release 1.0 has not been cut. The RTL
was frozen at commit `43f3d31` and changed after that for the failures of
the top's sign-off run 012 (listed with their reasons in the
specification's section on the freeze, reviewed as R9 to R11 in
doc/design_review.rst). On that RTL the partition (run 017, commit
`3eb645e`) and the top (run 018, commit `8960ee9`) were built to GDS on
one machine, and each had a whole sign-off run with `--record`:

- `rake_part`: **SIGNOFF FAIL**, 28 checks passed and one failed: `rtl`, which finds 836 registers of the channel estimator's ring whose next states do not match the RTL (equivalence of the synthesised and final netlists, the bench, gatesim and mutants pass). Slack 42 of 42, electrical, clocks, DRC, LVS, antennas and IR pass.
- `rake_top`: **no verdict**. The whole run passed every check that ended (slack 42 of 42, electrical, clocks, structure, routing, LVS, antennas, IR, gatesim 8 of 8, rtl, mutants and 15 more); `drc` had not ended after 2 h 20 min when the run was stopped, so it gave no verdict and wrote no record.

The project's own checks on the final netlists pass for scan shift through
all six chains, the four-state run, utilisation and channels, the sky130
cell table and the TPC comparison (256 TPC words identical, final routed netlists against sky130). Flat timing across both
levels misses by -0.186 ns of setup and -0.034 ns of hold, and the clock
skew over the four partitions is 0.781 ns against 0.7. These runs were
made stage by stage, with two shortcuts that a clean `make signoff` does
not take (run records 017 and 018); one `make signoff` on a clean checkout
has not been run on this state. Open items are in `signoff/pending` and
below.

## Targets and results

Figures name the run record in `runs/` and its commit. Timing is sign-off's
unless a row says otherwise: slow corner (1.08 V, 125 C) for setup, fast
corner (1.32 V, -40 C) for hold, 5% OCV, 0.30 ns setup uncertainty.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| partition whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 28 passed, `rtl` failed (836 ring registers of the channel estimator do not match the RTL); whole run with `--record` | 017, `3eb645e` | open |
| partition setup and hold | 10.016 ns, slack at least 0 | slack 42 of 42 modes and corners; the flow's final report with sign-off's corner wires: setup +0.559 ns at slow, hold +0.042 ns at fast | 017 | met |
| partition electrical and clock pins | Liberty and SDC limits; clock edges 150 ps at typical; port registers within 500 ps of their mean | electrical 19 of 19, clocks 10 of 10 | 017 | met |
| partition DRC, LVS, antennas, IR | clean; 2.0% static drop | lvs 11 of 11, routing, antenna, ir 2 of 2 pass; drc 3 of 3 | 017 | met |
| top whole sign-off | SIGNOFF PASS | no verdict: 26 checks passed, `drc` had not ended when the run was stopped; no record written | 018, `8960ee9` | open |
| top setup and hold | 10.016 ns (`clk`), slack at least 0 | slack 42 of 42; the flow's final report: setup +0.042 ns at slow, hold +0.013 ns at fast | 018 | met |
| top routing, LVS, antennas, electrical | clean, no short | routing 6 of 6, lvs 11 of 11, antenna, electrical 19 of 19; no net on TopMetal1 over a partition; 0 router violations | 018 | met |
| top gate-level bench | passes from three random starts and all ones | gatesim 8 of 8 on the final netlist | 018 | met |
| top static IR drop | 1.0% | ir 2 of 2 | 018 | met |
| clock insertion over the four partitions | 5.1 ns | 4.667 ns at slow, 2.160 ns at fast (flat timing) | 018 | met |
| clock skew over the four partitions | 0.7 ns | 0.781 ns at slow, 0.409 ns at fast (flat timing); the partition's two latest registers got clock sink buffers in its patch | 018 | open |
| top port flops of one interface | within 0.3 ns of their mean | six groups over, up to 0.676 ns (`u_part3` sir, tfs, rel, cfg, sym; `u_part1` sir) | 018 | open |
| flat timing across the hierarchy | setup and hold at slow and fast, both modes | func setup -0.186 ns at slow (inside the top's TFCI unit), func and shift hold -0.034 ns at fast; shift setup passes | 018 | open |
| scan shift | every chain | partition: 4 chains of 1,585; top: 6 chains (6,340 four times, 6,961 and 86), each pattern back after exactly its length | 017, 018 | met |
| four-state run | no unknown control output after reset | all known over 8,000 cycles, final netlists | 018 | met |
| utilisation and channels | partition 50 to 70%, channels at most 40 um | partition 0.614 routed; channels 40.00 and 39.90 um | 018 | met |
| die and partition outlines | locked goals | die 3,763.36 x 3,449.46 um, partition 1,650 x 1,542.24 um (`goals` in both sign-off runs) | 017, 018 | met |
| sample interval, TPC latency | 13 cycles, at most 13 | 13, 12 | bench, 018 | met |
| bench runs | at most 12, under 40 s together | partition 4 runs in 85 s (sign-off's note) | 017 | open |
| coverage | lines and branches 90% | coverage 3 of 3 at both levels | 017, 018 | met |
| mutants | 85% of 30, 70% of 20 | mutants 2 of 2 at both levels (whole runs) | 017, 018 | met |
| sky130 reference | same RTL, macros and clock-gate cell | checks pass: 120 clock gates on sdlclkp (each with its enable logic), 68 sky130 SRAM macros against 20 IHP, 32,407 flops on IHP; 135,768 sky130 cells against 161,029 IHP cells without counted-out buffers (synthesised IHP netlists; the final ones are flat) | 018, `ea24a20` | met |
| IHP against sky130 TPC stream | identical over one slot | 256 TPC words identical over the workload, final routed IHP netlists (runs 017 and 018) against the sky130 netlists; the altered bad case had not ended | 018 | met |


### Closed in this state

- The partition and the top route with no router violation, and the top has
  no net over a partition on TopMetal1 (R13, R16); sign-off's routing, LVS
  and antenna checks pass at both levels.
- Gate-level runs from random starts pass at the top on the final netlist
  (the clock gates open during reset).
- Setup across the die, the port buffers, capacitance and slew, and the
  antennas: sign-off's slack and electrical checks pass at both levels.
- Scan shift through all six chains, the four-state run, utilisation and
  channels, the sky130 cell table.

### Open

- The top's whole sign-off run of this state: every check that ended
  passed, and `drc` had not ended when the run was stopped (run 018).
- The partition's `rtl` check (its ring registers do not match the RTL;
  cause not found).
- Flat timing across both levels: setup -0.186 ns and hold -0.034 ns.
- Clock skew over the four partitions, 0.781 ns against 0.7, and the top's
  port flop groups over 0.3 ns.
- Bench time: 85 s for the partition's four runs against 40 s.
- Folding the routine repairs into their stages (the partition's ECO still
  routes everything again).
- One `make signoff` on a clean checkout of this state, and release 1.0.


## Documents

- [doc/spec.rst](doc/spec.rst): the specification (processing, timing,
  word lengths, sizes and margins, resets, RTL freeze)
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome
  of colliding requests
- [doc/floorplan.rst](doc/floorplan.rst): floorplan, outlines, clocking and
  power
- [doc/design_review.rst](doc/design_review.rst): review findings R1 to R16
  and the runs that cover them
- [doc/integration.rst](doc/integration.rst): integration notes for chip
  integration (outline, pins, clocks, budgets, resets, scan, power, views);
  the pin orders are generated into `doc/pins/`
- [runs/](runs/): run table and run records

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/common`, `rtl/part`, `rtl/top` | SystemVerilog RTL, one module per file |
| `rtl/ihp`, `rtl/sky130` | memory and clock-gate wrappers for each kit |
| `model/` | reference model (SystemVerilog classes) |
| `tb/` | self-checking top-level testbench |
| `tests/unit/` | unit benches of the partition datapath and the top |
| `tests/cases/` | bad inputs of the project's own checks, the model's self-test |
| `tests/gate/`, `tests/xprop/` | benches of the scan shift, the TPC comparison and the four-state run |
| `flow/` | synthesis configurations, constraints (`flow/sdc`), Tcl stages of both levels, make fragments |
| `scripts/` | IHP platform set-up, the floorplan check, the own checks, pictures |
| `designs/`, `signoff/` | design descriptions, sign-off configurations and the open items (`signoff/pending`) |

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD with OpenSTA, Yosys with
read_slang, OpenROAD-flow-scripts at `$FLOW_HOME`, Verilator 5, Icarus
Verilog, KLayout and the IHP SG13G2 and sky130 kits at `$PDK_ROOT`.

## Commands

The test command that CI runs (`.ci/run`) is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the partition's flow through placement with its scan chains
stitched, the floorplan and scan check (with its four bad cases, which must
fail), and `signoff run --early` at both levels. It took 23 minutes (1,393 s) on a
clean checkout of commit `1bf67aa` with an empty HOME (15 cores, with no
other run beside it), and 25 minutes (1,529 s) on commit `6c98243` beside
both levels' sign-off runs, against an aim of 20. Other targets:

    make part-final                      # partition to GDS (build/flow/rake_part/6_final.gds)
    make top-views                       # the partition's abstract, timing views and clock insertion for the top
    make top-final                       # top to GDS, partition views from the routed partition
    make signoff                         # both levels to GDS, both sign-off runs, own checks, sky130 and TPC comparison
    make check-own check-own-cases       # own checks on the final netlists and databases, and their bad inputs
    make sky130-synth tpc-compare        # sky130 reference and the IHP against sky130 TPC streams
    make handoff                         # views of both levels under build/handoff/ with a manifest, read back once
    make pin-orders                      # doc/pins/*.txt from the final databases (generated, committed)

`make signoff` takes hours and runs outside CI. Its checks after the
sign-off runs are the project's own: the scan shift through every chain of
both final netlists, the four-state run of the final netlists, flat timing
across the hierarchy with clock insertion and skew over all four
partitions, utilisation and channel widths, the sky130 cell table and the
TPC stream comparison. Static IR drop is sign-off's own `ir` check, judged
against the locked 2.0% (partition) and 1.0% (top).

`build/` holds every result and is never committed.
