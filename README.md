# Vaslui-RAKE

Vaslui-RAKE is the uplink dedicated-channel receiver of a WCDMA small-cell
baseband: 16 users on two antennas, rake combining with per-path code
generators, per-slot pilot channel estimation, SIR-based inner-loop power
control and TFCI decoding. It is built on IHP SG13G2 at 99.84 MHz as four
identical hardened partitions (`rake_part`, four users each) under a top
(`rake_top`), with 20 SRAM macros, and it is kept synthesisable on sky130hd
as the reference.

<img src="runs/pictures/rake_top_final_031.png" alt="Routed top" width="320">

The routed top of run 031: the four partitions (grey), the TFCI and TPC
units in the north band, the sample and symbol ports' units in the west and
east bands, and the APB side and registers in the south band.

Both levels sign off from run 031, each in a whole run with `--record`,
and every own check passes on its final netlists and databases, flat
timing in both modes at slow and fast included. Run 031 built both levels
from an empty build folder after the top's RTL changed at commit
`f23850f` (the APB handshake's reset crossings, design review R25). It
ran as four make steps in one checkout (`make part-final`, `make
top-final`, the partition's sign-off, then `make signoff` from the top's
GDS on), so the state has not come out of one uninterrupted `make
signoff` (see Open). The RTL was frozen at commit `43f3d31` and changed
after that for the failures of the top's sign-off run 012 and for R25
(listed with their reasons in the specification's section on the
freeze).

- `rake_part`: **SIGNOFF PASS** (run 031, commit `cfce0e7`, partition inputs unchanged since run 028): 29 checks passed with `--record`, slack 42 of 42 (setup +0.595 ns, hold +0.085 ns), power 24.01 mW, IR 0.078% (limit 2%). The `--release` run after it passed 30 checks with the lock, the goals and the record compared.
- `rake_top`: **SIGNOFF PASS** (run 031, commit `cfce0e7`, RTL of `f23850f`): 30 checks with `--record` in 1,882 s, slack 42 of 42 (setup +0.361 ns, hold +0.079 ns), power 105.94 mW, IR 0.133% (limit 1%); `drc` on the kit's main rules without the extra ones (`[decks] extra_rules = false`, as a release run does at over 10,000 cells; on run 018's GDS the extra latch-up deck had not ended in four hours, record 018). The `--release` run after it passed 31 checks with the lock, the goals and the record compared.

The project's own checks on the final netlists of run 031: scan shift
through all six top chains and the four partition chains, the four-state
run, utilisation (0.617) and channels, clock insertion (4.339 ns) and skew
over the four partitions (0.518 ns against 0.7), the spread of every group
of the top's port flops (the widest 0.242 ns), flat timing (func setup
+0.272 ns at slow, hold +0.038 ns at fast in both modes), the reset
crossing bench (4,854 runs) and its case on the RTL before R25's fix.
`signoff/pending` is empty; what is open is listed below.

## Targets and results

Figures name the run record in `runs/` and its commit. Timing is sign-off's
unless a row says otherwise: slow corner (1.08 V, 125 C) for setup, fast
corner (1.32 V, -40 C) for hold, 5% OCV, 0.30 ns setup uncertainty.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| partition whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, whole run with `--record`; `--release`: SIGNOFF PASS, 30 checks, lock, goals and record compared | 031, `cfce0e7` | met |
| partition setup and hold | 10.016 ns, slack at least 0 | slack 42 of 42; setup +0.595 ns, hold +0.085 ns | 031, `cfce0e7` | met |
| partition electrical and clock pins | Liberty and SDC limits; clock edges 150 ps at typical; port registers within 500 ps of their mean | electrical 19 of 19, clocks 10 of 10 | 031, `cfce0e7` | met |
| partition DRC, LVS, antennas, IR | clean; 2.0% static drop | drc 3 of 3, lvs 11 of 11, routing 6 of 6, antenna 1 of 1, ir 2 of 2 (0.078%) | 031, `cfce0e7` | met |
| partition rtl against RTL | every register | rtl 7 of 7, the three finger rings compared by random runs (record 019) | 031, `cfce0e7` | met |
| top whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, whole run with `--record`, 1,882 s; `drc` without the kit's extra rules; `--release`: SIGNOFF PASS, 31 checks, lock, goals and record compared | 031, `cfce0e7` | met |
| both levels from one `make signoff` on a clean checkout | SIGNOFF PASS at both levels | both PASS from an empty build folder, but in four make steps in one checkout (record 031) | 031, `cfce0e7` | open |
| top setup and hold | 10.016 ns (`clk`), slack at least 0 | slack 42 of 42: setup +0.361 ns, hold +0.079 ns | 031, `cfce0e7` | met |
| top routing, electrical, clocks, crossings | clean, no short; Liberty and SDC limits | routing 6 of 6, electrical 19 of 19, clocks 16 of 16, crossings 8 of 8; 0 router violations | 031, `cfce0e7` | met |
| top gate-level bench, IR, LVS, DRC, rtl | as sign-off judges | gatesim 8 of 8, ir 2 of 2 (0.133%), lvs 10 of 10, drc 3 of 3 (main rules), rtl 6 of 6, levels 1 of 1 | 031, `cfce0e7` | met |
| clock insertion over the four partitions | 5.1 ns | 4.339 ns at slow, 2.023 ns at fast (flat timing) | 031, `cfce0e7` | met |
| clock skew over the four partitions | 0.7 ns | 0.518 ns at slow, 0.281 ns at fast (flat timing) | 031, `cfce0e7` | met |
| top port flops of one interface | within 0.3 ns of their mean | every group, the widest 0.242 ns | 031, `cfce0e7` | met |
| flat timing across the hierarchy | setup and hold at slow and fast, both modes | func: setup +0.272 ns at slow, hold +0.038 ns at fast; shift: setup +20.375 ns at slow, hold +0.038 ns at fast | 031, `cfce0e7` | met |
| scan shift | every chain | partition: 4 chains of 1,585; top: 6 chains (6,340 four times, 6,963 and 88), each pattern back after exactly its length | 031, `cfce0e7` | met |
| four-state run | no unknown control output after reset | all known over 8,000 cycles, final netlists | 031, `cfce0e7` | met |
| reset crossings of the APB handshake | a write whole or absent, the port answering, after a reset at any edge | 4,854 runs pass; 3,097 of 9,021 fail on the RTL before the fix, as they should | 031, `cfce0e7` | met |
| utilisation and channels | partition 50 to 70%, channels at most 40 um | partition 0.617 routed; channels 40.00 and 39.90 um | 031, `cfce0e7` | met |
| die and partition outlines | locked goals | die 3,763.36 x 3,449.46 um, partition 1,650 x 1,542.24 um (`goals` passes at both levels) | 031, `cfce0e7` | met |
| sample interval, TPC latency | 13 cycles, at most 13 | 13, 12 | 031, `cfce0e7` | met |
| bench runs | at most 12, under 40 s together | 4 runs; 42 s (partition), 45 s (top), sign-off's notes; a note, not a failed check | 031, `cfce0e7` | open |
| coverage | lines and branches 90% | coverage 3 of 3 at both levels | 031, `cfce0e7` | met |
| mutants | 85% of 30, 70% of 20 | mutants 2 of 2 at both levels | 031, `cfce0e7` | met |
| sky130 reference | same RTL, macros and clock-gate cell | checks pass: 120 clock gates on sdlclkp (each with its enable logic), 68 sky130 SRAM macros against 20 IHP, 32,411 flops on IHP; 135,642 sky130 cells against 160,996 IHP cells without counted-out buffers (IHP synthesis netlists: the routed netlists are flat and carry no units) | 031, `cfce0e7` | met |
| IHP against sky130 TPC stream | identical over one slot | 256 TPC words identical, edges 48,963 to 1,084,404, on run 031's routed netlists of both levels (2,643 s); the altered netlist fails as it should | 031, `cfce0e7` | met |

### Closed in this state

- Both levels sign off from run 031's databases with `--record`, `drc` at
  the top on the kit's main rules, after the top's RTL change for R25.
- Reset crossings of the APB handshake (R25): `core_ready` changes only
  at `pclk` edges and `presetn` clears the core side only at `clk`
  edges. `make ci` runs the reset crossing bench (`tests/unit/reset_cross`,
  every capture that differs between a reset just before and just after
  the edge, with short pulses) and its case on the RTL before the fix,
  which must fail.
- Flat timing in both modes at slow and fast, the clock skew over the four
  partitions (0.518 ns), the insertion (4.339 ns) and the spread of the
  top's port flop groups (the widest 0.242 ns), on run 031's routed
  netlists (R17, R18, R24).
- Scan shift through all six chains, the four-state run, utilisation and
  channels, the sky130 cell table, the TPC stream comparison and the
  hand-off views, on run 031's final netlists and databases.
- The partition's `rtl` check pairs every register but the three finger
  rings, which synthesis folds into wider memory words (R19).

### Open

- One uninterrupted `make signoff` on a clean checkout: run 031 started
  from an empty build folder but ran as four make steps in one checkout,
  with commits of tests and documents between them (no change to the
  RTL, the flow or the constraints after the top's synthesis). Run 030
  had been one chain without a stop at `d2209d6`, but was stopped after
  the top's GDS. On this machine the partition took 65 minutes to GDS and
  the top 96 more, and the top's sign-off run 31 minutes (run 031).
- Two weaknesses of the handshake after R25's fix, found by reasoning and
  not shown by a run (design review, section 'Reset-domain crossings'): a
  `presetn` that reaches `link_req` and the slave's state on either side
  of a `pclk` edge leaves a short request pulse with request fields loaded
  in part, which can be decoded only if two synchronisers resolve the
  wrong way at the same `clk` edge; and a late `cfg_ack` from an access
  that `presetn` abandoned, which the specified clocks rule out. The reset
  crossing bench cannot represent a caught short pulse.
- The top's `drc` has run without the kit's extra rules since run 022.
- Bench time: 42 s (partition) and 45 s (top) for the four runs against
  40 s in run 031 on this machine, 101 s and 97 s on the earlier one (a
  note of sign-off's, not a failed check). Verilator runs the bench at about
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
  clean checkout took about seven hours on the earlier machine and about
  three on this one (run 031).
- CI time: 1,161 s on a clean checkout of commit `72c19ae` on this machine, beside both levels' release runs (aim 1,200 s); 1,407 s on commit `17a0363` on the earlier machine. Nearly all of it
  is sign-off's `mutants` at both levels, whose bench runs set its
  length; see bench time above.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification (processing, timing,
  word lengths, sizes and margins, resets, RTL freeze)
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome
  of colliding requests
- [doc/floorplan.rst](doc/floorplan.rst): floorplan, outlines, clocking and
  power
- [doc/design_review.rst](doc/design_review.rst): review findings R1 to R25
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
| `tests/unit/` | unit benches of the partition datapath, the top and the reset crossings of the APB handshake |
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
fail), `signoff run --early` at both levels, and the reset crossing bench
with its case on the RTL before R25's fix, which must fail. It took 19
minutes (1,161 s) on a clean checkout of commit `72c19ae` on a faster
machine beside both levels' release runs, and 23 minutes (1,393 s) on a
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
