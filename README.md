# Vaslui-RAKE

Vaslui-RAKE is the uplink dedicated-channel receiver of a WCDMA small-cell
baseband: 16 users on two antennas, rake combining with per-path code
generators, per-slot pilot channel estimation, SIR-based inner-loop power
control and TFCI decoding. It is built on IHP SG13G2 at 99.84 MHz as four
identical hardened partitions (`rake_part`, four users each) under a top
(`rake_top`), with 20 SRAM macros, and it is kept synthesisable on sky130hd
as the reference.

![Routed partition](runs/pictures/rake_part_final.png)

The routed partition (run 010): four symbol buffers in rows along the north
and south edges, the sample buffer beside the west pins, and the logic band
between them, which also holds the four Metal5 strips left to the top.

The design is **not signed off**, at either level. The RTL was frozen at
commit `43f3d31` and changed after that for the failures of the top's
sign-off run 012 (five changes, listed with their reasons in the
specification's section on the freeze and reviewed as R9 to R11 in
doc/design_review.rst). On the changed RTL, the partition's whole sign-off
run (run 013) ends in **SIGNOFF FAIL**. Its timing, electrical, LVS, IR,
gate-level and bench checks pass, but a scan chain that ended on an output
port register put two ports on one net, hold repair built a loop through
them (structure, equivalence with the synthesised netlist and the RTL),
and the port registers' clock spread is 0.518 ns against 0.5. The stitch
stage now buffers each `scan_out`, and the partition must be built again
from it. The top (run 014) was taken to global routing with port buffers,
the response joins and the south pins under `u_part0`; its last whole
sign-off run is run 012's (**SIGNOFF FAIL**). Open items are listed below,
in `signoff/pending` and in the run records.

## Targets and results

Figures name the run record in `runs/` and its commit. Timing is sign-off's
unless a row says otherwise: slow corner (1.08 V, 125 C) for setup, fast
corner (1.32 V, -40 C) for hold, 5% OCV, 0.30 ns setup uncertainty.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| partition setup and hold | 10.016 ns, slack at least 0 | every mode and corner met (42 of 42); the flow's report with sign-off's corner wires: setup +0.076 ns at slow, hold +0.041 ns at fast | 013, `346d9da` | met |
| partition electrical | Liberty and SDC limits | 19 of 19, SRAM pins included | 013, `346d9da` | met |
| partition clock pins | 150 ps at typical; port registers within 300 ps or 3% of the period (with macros 500 ps) of their mean | clocks 9 of 10: port skew 0.518 ns at slow (`tfs_valid` at 3.2 ns, mean 2.682 ns, 2 of 253 port registers over) | 013, `346d9da` | open |
| partition DRC, LVS, antennas | clean | lvs 11 of 11, antenna and routing pass; drc 3 of 3 | 013, `346d9da` | met |
| partition whole sign-off | SIGNOFF PASS | SIGNOFF FAIL (whole run with `--record`; runs/signoff.csv): 25 passed; failed structure (a loop and fighting drivers on `tfs_data[4]`), equiv and rtl (the same loop) and clocks (port skew 0.518 ns); slack 42 of 42 (setup +0.080 ns, hold +0.041 ns), drc, lvs, gatesim, mutants and ir pass | 013, `346d9da` | open |
| partition gate-level bench | passes from three random starts and all ones | gatesim 8 of 8 | 013, `346d9da` | met |
| partition static IR drop | 2.0% | ir 2 of 2 | 013, `346d9da` | met |
| clock insertion and skew over the four partitions | 5.1 ns, 0.7 ns | run 012: 4.465 ns and 0.696 ns over 25,360 partition flops (flat timing, slow); not measured on this state, whose top is not routed; the partition's own register clock pins spread from 2.602 to 3.404 ns in run 013's ECO | 012, 013 | open |
| top whole sign-off | SIGNOFF PASS | last whole run: SIGNOFF FAIL (run 012, setup -0.528 ns across the die, a short on TopMetal1, 4 antenna nets, slew and capacitance pins, 58 ports without a buffer, gatesim from random starts). This state: gatesim's runs from random starts pass on the synthesised netlist; the top reached global routing with 2,332 overflow and -0.260 ns of setup at slow | 012, 014 | open (signoff/pending) |
| die outline | aspect 1.0 to 1.3, channels at most 40 um | 3,763.36 x 3,449.46 um (1.09), channels 40 and 39.9 um | 008, `a57a0bc` | met |
| partition outline | 53% starting utilisation, aspect 1.0 to 1.3 | 1,650 x 1,542.24 um (1.07), 53.2% at the floorplan | 007, `a57a0bc` | derived |
| sample interval | 13 cycles | 13 | bench workload, 005 | met |
| TPC latency | at most 13 cycles | 12, with the TPC unit's arrival registers | bench workload, 014 | met |
| bench runs | at most 12, under 40 s together | 4 runs, 76 s (sign-off's bench in the whole run of run 010) | 010, `b1bbdc2` | open |
| coverage | lines and branches 90% | lines 100%, branches 97.7% | 005, `c968a52` | met |
| mutants, partition | 85% of 30, 70% of 20 | pass (lock, design, bench, coverage and mutants, 5 of 5) | partial run on `dc2fa2d` | met |
| mutants, top | 85% of 30, 70% of 20 | 27 of 30 and 16 of 20, with the register sweep, the TFCI decode near a tie and the reset pulse in test mode | partial run on `628c07c` with the bench of `f1b2c03` | met |
| size | estimates 17,000 a partition and 15,000 the top | 33,431 a partition, 26,160 the top, 159,884 in all | 006, `43f3d31` | reported |
| sky130 reference | same RTL, macros and clock-gate cell | 134,955 cells, 68 macros, 120 sdlclkp gates | 006, `43f3d31` | met |
| IHP against sky130 TPC stream | identical over one slot | 256 TPC words identical over the workload, routed IHP netlists (top of run 012, partition of run 010) against the sky130 synthesised netlists | 012, `c8c1796` | met |
| scan shift | every chain | partition of run 013: chains 0, 2 and 3 pass, chain 1 fails (its end shared a net with `tfs_data[4]`); top not routed in this state (run 012: 6 chains pass) | 013 | open |
| four-state run | no unknown control output after reset | all known over 8,000 cycles, routed top and partition netlists | 012, `c8c1796` | met |
| utilisation and channels | partition 53% at the floorplan (own check: 50 to 70% later), channels at most 40 um | 53.2% at the floorplan, 0.612 routed; channels 40.00 and 39.90 um | 012, `c8c1796` | met |
| flat timing across the hierarchy | setup and hold at slow and fast, both modes | run 012: func setup -0.066 ns at slow, func hold -0.046 ns and shift hold -0.230 ns at fast; not run on this state | 012 | open |

## Documents

- [doc/spec.rst](doc/spec.rst): the specification (processing, timing,
  word lengths, sizes and margins, resets, RTL freeze)
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome
  of colliding requests
- [doc/floorplan.rst](doc/floorplan.rst): floorplan, outlines, clocking and
  power
- [doc/design_review.rst](doc/design_review.rst): review findings R1 to R11
  and the runs that cover them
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
other run beside it), against an aim of 20. Other targets:

    make part-final                      # partition to GDS (build/flow/rake_part/6_final.gds)
    make top-views                       # the partition's abstract, timing views and clock insertion for the top
    make top-final                       # top to GDS, partition views from the routed partition
    make signoff                         # both levels to GDS, both sign-off runs, own checks, sky130 and TPC comparison
    make check-own check-own-cases       # own checks on the final netlists and databases, and their bad inputs
    make sky130-synth tpc-compare        # sky130 reference and the IHP against sky130 TPC streams

`make signoff` takes hours and runs outside CI. Its checks after the
sign-off runs are the project's own: the scan shift through every chain of
both final netlists, the four-state run of the final netlists, flat timing
across the hierarchy with clock insertion and skew over all four
partitions, utilisation and channel widths, the sky130 cell table and the
TPC stream comparison. Static IR drop is sign-off's own `ir` check, judged
against the locked 2.0% (partition) and 1.0% (top).

`build/` holds every result and is never committed.
