# Vaslui-RAKE

Vaslui-RAKE is the uplink dedicated-channel receiver of a WCDMA small-cell
baseband: 16 users on two antennas, rake combining with per-path code
generators, per-slot pilot channel estimation, SIR-based inner-loop power
control and TFCI decoding. It is built on IHP SG13G2 at 99.84 MHz as four
identical hardened partitions (`rake_part`, four users each) under a top
(`rake_top`), with 20 SRAM macros, and it is kept synthesisable on sky130hd
as the reference.

<img src="runs/pictures/rake_top_final_033.png" alt="Routed top" width="320">

The routed top of run 033: the four partitions (grey), the TFCI and TPC
units in the north band, the sample and symbol ports' units in the west and
east bands, and the APB side and registers in the south band.

Both levels sign off from run 033, each in a whole run with `--record`,
and every own check passes on its final netlists, databases and GDS, flat
timing in both modes at slow and fast included. Run 033 built both levels
from an empty build folder after the antenna fix of design review R27: a
diode, or a driver, beside every SRAM input, every gate behind a partition
input port and, at the top, every partition input, and a gate area on the
partition abstract's inputs. The top was stopped in its patch stage for a
fix to where its diodes are placed and built again from its route repair,
so the state has not come out of one uninterrupted `make signoff` (see
Open). The RTL was frozen at commit `43f3d31` and changed after that for
the failures of the top's sign-off run 012, for R25 and for R26 (listed
with their reasons in the specification's section on the freeze).

- `rake_part`: **SIGNOFF PASS** (run 033, commit `7c7ca0f`): 29 checks passed with `--record`, slack 42 of 42 (setup +0.621 ns, hold +0.079 ns), power 24.07 mW, IR 0.077% (limit 2%). The `--release` run after it passed 30 checks with the lock, the goals and the record compared.
- `rake_top`: **SIGNOFF PASS** (run 033, commit `43fd4b8`): 30 checks with `--record`, slack 42 of 42 (setup +0.409 ns, hold +0.084 ns), power 106.57 mW, IR 0.126% (limit 1%); `drc` on the kit's main rules without the extra ones (`[decks] extra_rules = false`, as a release run does at over 10,000 cells; on run 018's GDS the extra latch-up deck had not ended in four hours, record 018). The `--release` run after it passed 31 checks with the lock, the goals and the record compared.

The project's own checks on the final netlists of run 033: scan shift
through all six top chains and the four partition chains, the four-state
run, utilisation (0.620) and channels, clock insertion (4.432 ns) and skew
over the four partitions (0.681 ns against 0.7), the spread of every group
of the top's port flops (the widest 0.266 ns), flat timing (func setup
+0.294 ns at slow, hold +0.052 ns at fast in both modes), the strict
antenna check on both levels' GDS, the reset crossing bench and the reset
pulse bench, each with its case, which must fail.
`signoff/pending` is empty; what is open is listed below.

## Targets and results

Figures name the run record in `runs/` and its commit. Timing is sign-off's
unless a row says otherwise: slow corner (1.08 V, 125 C) for setup, fast
corner (1.32 V, -40 C) for hold, 5% OCV, 0.30 ns setup uncertainty.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| partition whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, whole run with `--record`; `--release`: SIGNOFF PASS, 30 checks, lock, goals and record compared | 033, `7c7ca0f` | met |
| partition setup and hold | 10.016 ns, slack at least 0 | slack 42 of 42; setup +0.621 ns, hold +0.079 ns | 033, `7c7ca0f` | met |
| partition electrical and clock pins | Liberty and SDC limits; clock edges 150 ps at typical; port registers within 500 ps of their mean | electrical 19 of 19, clocks 10 of 10 | 033, `7c7ca0f` | met |
| partition DRC, LVS, antennas, IR | clean; 2.0% static drop | drc 3 of 3, lvs 11 of 11, routing 6 of 6, antenna 1 of 1, ir 2 of 2 (0.077%) | 033, `7c7ca0f` | met |
| partition rtl against RTL | every register | rtl 7 of 7, the three finger rings compared by random runs (record 019) | 033, `7c7ca0f` | met |
| top whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, whole run with `--record`, 1,961 s; `drc` without the kit's extra rules; `--release`: SIGNOFF PASS, 31 checks, lock, goals and record compared | 033, `43fd4b8` | met |
| both levels from one `make signoff` on a clean checkout | SIGNOFF PASS at both levels | both PASS from an empty build folder, but in five make steps, the top stopped and built again from its route repair after a flow change (record 033) | 033, `43fd4b8` | open |
| top setup and hold | 10.016 ns (`clk`), slack at least 0 | slack 42 of 42: setup +0.409 ns, hold +0.084 ns | 033, `43fd4b8` | met |
| top routing, electrical, clocks, crossings | clean, no short; Liberty and SDC limits | routing 6 of 6, electrical 19 of 19, clocks 16 of 16, crossings 7 of 7; 0 router violations | 033, `43fd4b8` | met |
| top gate-level bench, IR, LVS, DRC, rtl | as sign-off judges | gatesim 8 of 8, ir 2 of 2 (0.126%), lvs 10 of 10, drc 3 of 3 (main rules), rtl 6 of 6, levels 1 of 1 | 033, `43fd4b8` | met |
| antennas in the GDS, SRAMs and partitions merged in | no gate over the kit's ratio of 200 (220 stands with a note) in the strict copy of the kit's deck | partition: none over 200 (786 s); top: none over 220, 30 items at exactly 200.0 on the six gates of `repeater_369` (1,633 s); the partition's GDS without its diodes fails on 350 items, as it should | 033, `43fd4b8` | met |
| clock insertion over the four partitions | 5.1 ns | 4.432 ns at slow, 2.031 ns at fast (flat timing) | 033, `43fd4b8` | met |
| clock skew over the four partitions | 0.7 ns | 0.681 ns at slow, 0.316 ns at fast (flat timing) | 033, `43fd4b8` | met |
| top port flops of one interface | within 0.3 ns of their mean | every group, the widest 0.266 ns | 033, `43fd4b8` | met |
| flat timing across the hierarchy | setup and hold at slow and fast, both modes | func: setup +0.294 ns at slow, hold +0.052 ns at fast; shift: setup +20.617 ns at slow, hold +0.052 ns at fast | 033, `43fd4b8` | met |
| scan shift | every chain | partition: 4 chains of 1,585; top: 6 chains (6,340 four times, 6,969 and 87), each pattern back after exactly its length | 033, `43fd4b8` | met |
| four-state run | no unknown control output after reset | all known over 8,000 cycles, final netlists | 033, `43fd4b8` | met |
| reset crossings of the APB handshake | a write whole or absent, the port answering, after a reset at any edge | 5,430 runs pass; 4,065 of 10,335 fail on the RTL before R25's fix, as they should (`make ci`) | 033, `eb7f642` | met |
| short `rst_n` pulses at the APB port | a refused access has no effect and every answer is the access's own, for a pulse of any length at any phase | 27,722 runs pass (pulses 0.5 to 14 ns, a second pulse, `pclk` at 50 MHz, 12.5 and 8.3 MHz); 4,268 fail on the RTL before R26's fix, as they should (`make ci`) | 033, `eb7f642` | met |
| utilisation and channels | partition 50 to 70%, channels at most 40 um | partition 0.620 routed; channels 40.00 and 39.90 um | 033, `43fd4b8` | met |
| die and partition outlines | locked goals | die 3,763.36 x 3,449.46 um, partition 1,650 x 1,542.24 um (`goals` passes at both levels) | 033, `43fd4b8` | met |
| sample interval, TPC latency | 13 cycles, at most 13 | 13, 12 | 033, `43fd4b8` | met |
| bench runs | at most 12, under 40 s together | 4 runs; 49 s at the top (sign-off's note), no note at the partition in run 033's sign-off run; a note, not a failed check | 033, `43fd4b8` | open |
| coverage | lines and branches 90% | coverage 3 of 3 at both levels | 033, `43fd4b8` | met |
| mutants | 85% of 30, 70% of 20 | mutants 2 of 2 at both levels | 033, `43fd4b8` | met |
| sky130 reference | same RTL, macros and clock-gate cell | checks pass: 120 clock gates on sdlclkp (each with its enable logic), 68 sky130 SRAM macros against 20 IHP, 32,416 flops on IHP; 135,656 sky130 cells against 161,176 IHP cells without counted-out buffers (IHP synthesis netlists: the routed netlists are flat and carry no units) | 033, `43fd4b8` | met |
| IHP against sky130 TPC stream | identical over one slot | 256 TPC words identical, edges 48,963 to 1,084,408, on run 033's routed netlists of both levels (2,926 s); the altered netlist fails as it should | 033, `43fd4b8` | met |

### Closed in this state

- Both levels sign off from run 033's databases with `--record`, `drc` at
  the top on the kit's main rules, after the antenna fix of R27.
- Antennas where wires meet a hardened block (R27): every SRAM input,
  every gate behind a partition input port and, at the top, every
  partition input and every gate that a partition drives keeps a diode or
  a driver nearby, each stage adding the missing ones, and the partition's
  abstract gives each input a gate area. The strict antenna check
  (`scripts/antenna_gds.sh`, a stricter copy of the kit's deck made at run
  time) passes on both levels' GDS, and `make ci` runs its small case.
- The register sweep of the top's bench writes every unmapped partition
  word while a user is enabled, so a user decode that takes words 10 to
  1F fails it.
- Short `rst_n` pulses at the APB port (R26): the core side takes no
  request after `rst_n` until the APB side reports that it has seen the
  reset, so a refused access has no effect and no late acknowledge
  answers a later access. `make ci` runs the reset pulse bench
  (`tests/unit/reset_pulse`) and its case on R25's RTL, which must fail.
- Reset crossings of the APB handshake (R25): `core_ready` changes only
  at `pclk` edges and `presetn` clears the core side only at `clk`
  edges. `make ci` runs the reset crossing bench (`tests/unit/reset_cross`,
  every capture that differs between a reset just before and just after
  the edge, with short pulses) and its case on the RTL before that fix,
  which must fail.
- Flat timing in both modes at slow and fast, the clock skew over the four
  partitions (0.681 ns), the insertion (4.432 ns) and the spread of the
  top's port flop groups (the widest 0.266 ns), on run 033's routed
  netlists (R17, R18, R24).
- Scan shift through all six chains, the four-state run, utilisation and
  channels, the sky130 cell table, the TPC stream comparison and the
  hand-off views, on run 033's final netlists and databases.
- The partition's `rtl` check pairs every register but the three finger
  rings, which synthesis folds into wider memory words (R19).

### Open

- One uninterrupted `make signoff` on a clean checkout: run 033 built
  both levels from an empty build folder on a new checkout, but in five
  make steps (both syntheses, the partition to GDS, `make signoff`
  stopped in the top's patch stage for a change to the top's diode
  placement, the top again from its route repair, and `make signoff` to
  its end), with commits of the flow, the checks and the documents
  between them. On this machine the partition takes 52 minutes to GDS,
  the top about 90 more, and the top's sign-off run 33 minutes (run 033).
- Clock skew over the four partitions: 0.681 ns at slow against the
  limit of 0.7 (run 033; 0.498 ns in run 032), the least margin of the
  state. Its cause was not traced (the partition's own spread, sign-off's
  `clock_skew_ns`, is 0.673 ns), and nothing was tuned for it.
- Diodes (record 033): a diode that the legaliser puts beyond the reach
  makes the next stage add another, so some pins carry up to five. In
  the final reports 84 partition pins have none within 25 um (SRAM pins
  at the macros' corners and port buffers at the crowded west edge, at
  26 to 72 um) and 35 top pins none within 50 um (partition inputs on the
  west and east edges, up to 77 um, and `u_part1/samp_data[21]` with no
  diode, its nearest driver at 77 um). The strict check passes them all.
  It lets a ratio up to 220 stand, and 30 items at exactly 200.0 stand on
  the six gates of the top's `repeater_369`. The top's own abstract for
  hand-off carries no antenna values.
- Limits of R26's fix (design review, section 'Reset-domain crossings'):
  the count of seven `clk` edges that covers a second `rst_n` pulse rests
  on `pclk` at its specified 50 MHz (a period under three `clk` periods);
  a trial sweep with `pclk` at 25 MHz failed 24 of 3,528 second-pulse
  runs. The reset pulse bench cannot tell a count of 3 to 5 from 6, and
  it models no gate delays, so it checks the end of the core's reset at
  130 ns against the specification's 140 ns.
- Two weaknesses of the handshake after R25's fix, found by reasoning and
  not shown by a run (design review, section 'Reset-domain crossings'): a
  `presetn` that reaches `link_req` and the slave's state on either side
  of a `pclk` edge leaves a short request pulse with request fields loaded
  in part, which can be decoded only if two synchronisers resolve the
  wrong way at the same `clk` edge; and a late `cfg_ack` from an access
  that `presetn` abandoned, which the specified clocks rule out. The reset
  crossing bench cannot represent a caught short pulse.
- The top's `drc` has run without the kit's extra rules since run 022.
- Bench time: 49 s at the top for the four runs against 40 s in run 033
  on this machine (the partition's sign-off run gave no note; 48 s at the
  partition in run 032), 101 s and 97 s on the earlier one (a
  note of sign-off's, not a failed check). Verilator runs the bench at about
  320 us of chip time a second (partition run 020's logs), so one 10 ms
  radio frame takes about 31 s: the workload run covers a frame and a slot
  (11 ms, 37 s) and the overflow run two frames (20 ms, 65 s), which its
  checks of the second frame's TFCI words need. No cheap cut was found,
  and none was made.
- Mutants: sign-off's `mutants` passes at both levels (27 of 30), and its
  survivors have no better test yet, among them a stuck bit 11 of a
  user's `U_OFFSET` in `rake_part_regs.sv`. The top's unmapped words are
  still read back only at their own address, so a top decode that put one
  on `SIR_TARGET` would pass the bench.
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
- CI time: 1,233 s on a clean checkout of commit `26b5899` with no other run beside it, 1,180 s on commit `2d78958` beside the top's release run and the TPC comparison; 1,282 s on a clean checkout of commit `ed5594c` on this machine, beside both levels' sign-off runs and checks (aim 1,200 s); 1,161 s on commit `72c19ae` beside both release runs; 1,407 s on commit `17a0363` on the earlier machine. Nearly all of it
  is sign-off's `mutants` at both levels, whose bench runs set its
  length; see bench time above.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification (processing, timing,
  word lengths, sizes and margins, resets, RTL freeze)
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome
  of colliding requests
- [doc/floorplan.rst](doc/floorplan.rst): floorplan, outlines, clocking and
  power
- [doc/design_review.rst](doc/design_review.rst): review findings R1 to R26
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
| `tests/unit/` | unit benches of the partition datapath, the top, the reset crossings of the APB handshake and short `rst_n` pulses at the APB port |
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
fail), `signoff run --early` at both levels, the reset crossing bench
with its case on the RTL before R25's fix and the reset pulse bench with
its case on the RTL before R26's fix, each case of which must fail, and
the strict antenna check on a small inverter case with and without a
diode. It took 21 minutes (1,233 s) on a clean checkout of commit
`26b5899` with an empty HOME and no other run beside it, 20 minutes
(1,180 s) on commit `2d78958` beside the top's release run and the TPC
comparison, 21 minutes (1,282 s) on a clean checkout of commit `ed5594c` beside
both levels' sign-off runs and own checks (load about 23 on 15 cores),
19 minutes (1,161 s) on commit `72c19ae` beside both levels' release
runs, and 23 minutes (1,393 s) on a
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
partitions, utilisation and channel widths, the strict antenna check on
both levels' GDS (with the partition's GDS stripped of its diodes as its
bad case), the sky130 cell table and the TPC stream comparison. Static IR drop is sign-off's own `ir` check, judged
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
