# Vaslui-RAKE

Vaslui-RAKE is the uplink dedicated-channel receiver of a WCDMA small-cell
baseband: 16 users on two antennas, rake combining with per-path code
generators, per-slot pilot channel estimation, SIR-based inner-loop power
control and TFCI decoding. It is built on IHP SG13G2 at 99.84 MHz as four
identical hardened partitions (`rake_part`, four users each) under a top
(`rake_top`), with 20 SRAM macros, and it is kept synthesisable on sky130hd
as the reference.

<img src="runs/pictures/rake_top_final_029.png" alt="Routed top" width="320">

The routed top of run 029: the four partitions (grey), the TFCI and TPC
units in the north band, the sample and symbol ports' units in the west and
east bands, and the APB side and registers in the south band.

Both levels sign off: the partition of run 028 and the top of run 029,
each in a whole run with `--record`, and every own check passes on them,
flat timing in both modes at slow and fast included. Run 028 was the
third chain of `make signoff` from a clean checkout; run 029 ran its
top's last stages again (ECO, final stage, GDS, sign-off, own checks, TPC
comparison and hand-off views) in the same checkout at commit `d2209d6`,
after the ECO's hold rule was changed for paths from input ports. The
state has therefore not come out of one uninterrupted `make signoff`, and
release 1.0 has not been cut (see Open). A fourth chain (run 030), one
`make signoff` on a clean checkout of `d2209d6` without a stop or a
change, has signed off the partition (`--record` and `--release`) and
built the top to GDS: both levels' netlists, wires and layouts are those
of runs 028 and 029 (same netlists, SPEF apart from its date line, GDS
apart from its date records). Its top sign-off, own checks and TPC
comparison were stopped before they ended. The RTL was frozen at commit
`43f3d31` and changed after that for the failures of the top's sign-off
run 012 (listed with their reasons in the specification's section on the
freeze, reviewed as R9 to R11 in doc/design_review.rst).

- `rake_part`: **SIGNOFF PASS** (run 028, clean chain from commit `2a1f43e`): 28 checks passed with `--record` in 2,891 s, slack 42 of 42 (setup +0.595 ns, hold +0.085 ns), power 24.01 mW; the `--release` run at commit `a6aea30` (the same partition inputs) passed 30 checks with the lock and the record compared.
- `rake_top`: **SIGNOFF PASS** (run 029, commit `d2209d6`: run 028's patched top through the changed ECO stage): 30 checks with `--record` in 2,967 s, slack 42 of 42 (setup +0.342 ns, hold +0.072 ns), power 105.68 mW; the `--release` run after it, in the same checkout, passed 31 checks with the lock and the record compared; `drc` on the kit's main rules without the extra ones (`[decks] extra_rules = false`, as a release run does at over 10,000 cells; on run 018's GDS the extra latch-up deck had not ended in four hours, record 018).

The project's own checks on the final netlists of runs 028 and 029
(record 029): scan shift through all six chains, the four-state run,
utilisation (0.617) and channels, clock insertion (4.318 ns) and skew
over the four partitions (0.498 ns against 0.7), the spread of every group
of the top's port flops (the widest 0.274 ns), and flat timing: func setup
+0.227 ns at slow, hold +0.053 ns at fast in both modes.
`signoff/pending` is empty; what is open is listed below.

## Targets and results

Figures name the run record in `runs/` and its commit. Timing is sign-off's
unless a row says otherwise: slow corner (1.08 V, 125 C) for setup, fast
corner (1.32 V, -40 C) for hold, 5% OCV, 0.30 ns setup uncertainty.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| partition whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, whole run with `--record` | 020, `c0c7270` | met |
| partition whole sign-off, clean chain | SIGNOFF PASS from one `make signoff` on a clean checkout | SIGNOFF PASS, 28 checks with `--record` (2,891 s); `--release`: SIGNOFF PASS, 30 checks, lock and record compared (2,142 s) | 028, `2a1f43e`; release run at `a6aea30`; run 030 at `d2209d6` (one uninterrupted chain): the same, 29 checks with `--record` (3,529 s), `--release` 30 checks (2,864 s) | met |
| partition setup and hold | 10.016 ns, slack at least 0 | slack 42 of 42; setup +0.653 ns, hold +0.041 ns (sign-off's figures) | 020 | met |
| partition electrical and clock pins | Liberty and SDC limits; clock edges 150 ps at typical; port registers within 500 ps of their mean | electrical 19 of 19, clocks 10 of 10 | 020 | met |
| partition DRC, LVS, antennas, IR | clean; 2.0% static drop | drc 3 of 3, lvs 11 of 11, routing, antenna, ir 2 of 2 | 020 | met |
| partition rtl against RTL | every register | rtl 7 of 7, the three finger rings compared by random runs (record 019) | 020 | met |
| top whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, whole run with `--record`, 2,272 s; `drc` without the kit's extra rules (run 022 on run 021's top: SIGNOFF PASS too) | 023, `f272dec` | met |
| top whole sign-off, clean chain | SIGNOFF PASS from one `make signoff` on a clean checkout | SIGNOFF PASS, 30 checks with `--record`, setup +0.342 ns, hold +0.072 ns, on run 028's chain with its ECO stage and what follows run again at `d2209d6`; `--release`: SIGNOFF PASS, 31 checks, lock and record compared (run 028 after its first ECO: SIGNOFF PASS, setup +0.346 ns; before it: FAIL on `antenna` and `electrical`) | 029, `d2209d6` | open (not one uninterrupted run) |
| top setup and hold | 10.016 ns (`clk`), slack at least 0 | slack 42 of 42: setup +0.048 ns, hold +0.073 ns (sign-off's figures) | 023 | met |
| top routing, electrical, clocks | clean, no short; Liberty and SDC limits | routing 6 of 6, electrical 19 of 19, clocks 16 of 16; 0 router violations | 023 | met |
| top gate-level bench, IR, LVS, DRC, rtl | as sign-off judges | gatesim 8 of 8, ir 2 of 2, lvs 10 of 10, drc 3 of 3 (main rules), rtl 6 of 6, levels 1 of 1 | 023 | met |
| clock insertion over the four partitions | 5.1 ns | 4.414 ns at slow, 1.984 ns at fast (flat timing) | 023 | met |
| clock skew over the four partitions | 0.7 ns | 0.571 ns at slow, 0.262 ns at fast (flat timing) | 023 | met |
| top port flops of one interface | within 0.3 ns of their mean | 48 groups, the widest 0.209 ns (run 018: six over, up to 0.676 ns) | 023 | met |
| flat timing across the hierarchy | setup and hold at slow and fast, both modes | func: setup +0.040 ns at slow, hold +0.010 ns at fast; shift: setup +18.898 ns, hold +0.010 ns (kit's Liberty 0.1.4; run 021: -0.191 ns setup) | 023 | met |
| flat timing, clean chain | setup and hold at slow and fast, both modes | func: setup +0.227 ns at slow, hold +0.053 ns at fast; shift: setup +20.049 ns at slow, hold +0.053 ns at fast; insertion 4.318 ns and skew 0.498 ns at slow, 2.012 and 0.264 ns at fast; every port flop group within 0.3 ns (the widest 0.274 ns). Run 028 after its first ECO: hold -0.004 ns at fast (`u_apb_core/link_rdata[10]`, from `scan_in[4]`) | 029, `d2209d6` | met |
| scan shift | every chain | partition: 4 chains of 1,585; top: 6 chains (6,340 four times, 6,961 and 86), each pattern back after exactly its length | 023 | met |
| four-state run | no unknown control output after reset | all known over 8,000 cycles, final netlists | 023 | met |
| utilisation and channels | partition 50 to 70%, channels at most 40 um | partition 0.614 routed; channels 40.00 and 39.90 um | 023 | met |
| die and partition outlines | locked goals | die 3,763.36 x 3,449.46 um, partition 1,650 x 1,542.24 um (`goals` passes at both levels) | 020, 023 | met |
| sample interval, TPC latency | 13 cycles, at most 13 | 13, 12 | 020 | met |
| bench runs | at most 12, under 40 s together | 4 runs; 101 s (partition run 020), 97 s (top run 022), sign-off's notes, under load; a note, not a failed check | 020, 022 | open |
| coverage | lines and branches 90% | coverage 3 of 3 | 020 | met |
| mutants | 85% of 30, 70% of 20 | mutants 2 of 2 at both levels | 020, 023 | met |
| sky130 reference | same RTL, macros and clock-gate cell | checks pass: 120 clock gates on sdlclkp (each with its enable logic), 68 sky130 SRAM macros against 20 IHP, 32,407 flops on IHP; 135,768 sky130 cells against 161,029 IHP cells without counted-out buffers (IHP synthesis netlists of the chain: the routed netlists are flat and carry no units) | 028, `2a1f43e` | met |
| IHP against sky130 TPC stream | identical over one slot | 256 TPC words identical, cycles 48,963 to 1,084,400, on the routed netlists of runs 028 (partition) and 029 (top); the altered netlist fails as it should | 029, `d2209d6` | met |


### Closed in this state

- Both levels sign off from the chain's databases: the partition of run
  028 (`--record` and `--release`) and the top of run 029 (`--record`),
  `drc` at the top on the kit's main rules.
- Flat timing in both modes at slow and fast on those netlists (run 029):
  the ECO now holds paths from input ports to 0.21 ns in the flow's view,
  since flat timing measures the port budgets from the mean arrival over
  all registers, partitions' included, 0.145 ns earlier at fast (record
  029).
- The clock skew over the four partitions (0.498 ns), the insertion
  (4.318 ns), and the spread of the top's port flop groups (the widest
  0.274 ns), measured by flat timing on the routed netlists (R17, R18).
- Scan shift through all six chains, the four-state run, utilisation and
  channels, the sky130 cell table, the TPC stream comparison and the
  hand-off views, on the final netlists and databases of runs 028 and 029
  (record 029).
- The partition's `rtl` check pairs every register but the three finger
  rings, which synthesis folds into wider memory words (R19).

### Open

- One uninterrupted `make signoff` on a clean checkout, and release 1.0:
  run 028's chain ran in two parts with a stop between them, its top's
  patch and ECO stages were changed while it ran, and run 029 ran the
  ECO and what follows again in that checkout. Run 030, one chain at
  `d2209d6` without a stop or a change, reached the top's GDS (the same
  layout as run 029's) in 5 h 22 min; its top sign-off, own checks, TPC
  comparison and hand-off views had not ended when this state was
  recorded, and no release run has read its top. It goes on from the
  top's GDS with `make signoff` in its checkout.
- The top's `drc` has run without the kit's extra rules since run 022.
- Bench time: 101 s and 97 s for the four runs against 40 s (a note of
  sign-off's, not a failed check). Verilator runs the bench at about
  320 us of chip time a second (partition run 020's logs), so one 10 ms
  radio frame takes about 31 s: the workload run covers a frame and a slot
  (11 ms, 37 s) and the overflow run two frames (20 ms, 65 s), which its
  checks of the second frame's TFCI words need. No cheap cut was found,
  and none was made.
- The top's patch inside OpenROAD's incremental global route (record
  028): with a routed database loaded the resizer works through the
  global router, which crashes without an incremental session and, with
  one, fails on nets whose stored guides miss a pin (GRT-0304) and stops
  `repair_design` (RSZ-0074). The patch prints that error and goes on.
  Its repairs time the nets that they change with no wire (EST-0027),
  and the 0.2 ns setup margin covers that only in part: the path into
  `u_apb_core/link_rdata[9]` went from +0.211 ns in the patch's view to
  -0.009 ns, which the ECO stage mends. The partition's ECO, patch and
  clock stage have the same bare-pin view (EST-0027 in their logs) and
  sign off with their margins.
- The top's clock trunk has no spacing rule: signal nets beside it moved
  its arrivals by 0.10 ns when the patch routed them again (record 028).
- The partition's clock tree is not planned in its clock stage: a long
  branch net of the despreader's gated clock stays, and the spread is
  still mended after routing (R21). Run 027 found the cause in the tree
  builder's balancing of the clock gates and SRAMs and brought the spread
  at global routing from 0.744 to 0.413 ns, but that change has not been
  routed and is not in the flow.
- Folding the routine repairs into their stages: the partition's ECO still
  routes everything again, and the patch, the clock stage and the top's
  ECO repair what routing moved (records 024, 025, 028). A chain from a
  clean checkout takes about seven hours.
- CI time: 1,407 s on commit `17a0363` (aim 1,200 s). Nearly all of it
  is sign-off's `mutants` at both levels, whose bench runs set its
  length; see bench time above.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification (processing, timing,
  word lengths, sizes and margins, resets, RTL freeze)
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome
  of colliding requests
- [doc/floorplan.rst](doc/floorplan.rst): floorplan, outlines, clocking and
  power
- [doc/design_review.rst](doc/design_review.rst): review findings R1 to R24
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
other run beside it), 25 minutes (1,529 s) on commit `6c98243` beside
both levels' sign-off runs, 27 minutes (1,630 s) on commit `c0c7270`
beside the top's patch and sign-off runs, and 27 minutes (1,649 s) on
commit `d722e50` beside a build of the partition, two TPC runs and the
hand-off views (load about 20 on 15 cores), against an aim of 20. Other
targets:

    make part-final                      # partition to GDS (build/flow/rake_part/6_final.gds)
    make top-views                       # the partition's abstract, timing views and clock insertion for the top
    make top-final                       # top to GDS, partition views from the routed partition
    make signoff                         # both levels to GDS, both sign-off runs, own checks, sky130 and TPC comparison
    make check-own check-own-cases       # own checks on the final netlists and databases, and their bad inputs
    make sky130-synth tpc-compare        # sky130 reference and the IHP against sky130 TPC streams
    make handoff                         # views of both levels under build/handoff/ with a manifest, read back once
    make pin-orders                      # doc/pins/*.txt from the final databases (generated, committed)

`make signoff` takes hours and runs outside CI. The partition's sign-off
runs while the top is built, and the top's follows it, since the top's
`lvs` and `levels` checks read the partition's run; both write their
figures to `runs/signoff.csv`. Its checks after the
sign-off runs are the project's own: the scan shift through every chain of
both final netlists, the four-state run of the final netlists, flat timing
across the hierarchy with clock insertion and skew over all four
partitions, utilisation and channel widths, the sky130 cell table and the
TPC stream comparison. Static IR drop is sign-off's own `ir` check, judged
against the locked 2.0% (partition) and 1.0% (top).

`build/` holds every result and is never committed. make judges a stage
by the content of its sources, not their dates: every make run first gives
each tracked file whose content is unchanged the date it had when the build
folder last saw it (`scripts/source_dates.py`, which keeps the list in
`build/source_dates.tsv`; `make check-source-dates` runs its cases). A kept
build folder therefore survives a checkout laid anew, and an interrupted
`make signoff` goes on from the last stage that ended. A partition view
(abstract, timing model or insertion) written again with the same content
keeps its old date, so a change inside the partition does not rebuild the
top.
