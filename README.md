# Whanganui-RXEQ

Whanganui-RXEQ is the PAM4 receive equalization and margining block of one direction of an x8 PCIe 6.0/CXL retimer, on
ASAP7 at a 1.0 GHz lane clock. Each of the eight lanes (`rxeq_lane`, hardened once and placed eight times) takes 32
six-bit ADC samples per rx clock cycle and returns 32 decisions. It contains a two-tap FFE, a loop-unrolled one-tap DFE
resolved across the word by a parallel prefix, sign-sign LMS adaptation with a blind start-up, Mueller and Mueller timing
recovery driving the AFE's interpolator, and eye margining with the AFE's second sampler. The top (`rxeq_top`) holds the
management interface, the configuration links to the lanes and eight eye-map engines with one 256x128 SRAM each. The
block runs in mode A (64 GT/s PAM4, rx clock 1.0 GHz), mode B (16 GT/s NRZ, 500 MHz) and scan shift, on one layout.

![Routed lane, signal metal M2 to M6](runs/lane_layout.png)

The routed lane of run 24 (139.27 x 87.21 um), M2 to M6, drawn by `make lane-layout-picture` from its GDS. The
horizontal bars are the M6 power straps between the bands left to the top's routes.

## Targets and results

Figures come from commit acd084e and the runs that its records name: the lane from run 24, which run 27 rebuilt
with the same figures and the same passing sign-off run (runs/signoff.csv), and the top from run 28, built on that
lane (routed, with the flow's timing on extracted wires in the ECO stage and the router's fault counts), and from run
30 at global route, the first top built with the current flow. Items that only a whole sign-off run of the top
measures still come from run 19, the last top with one, which is built on run 17's lane. The top's figures rest on
the lane's Liberty views and the SRAM's typical-only Liberty, and are estimates where they depend on either.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 32 symbols/cycle, 64 Gb/s (A), 16 Gb/s (B) | 32, 64.0, 16.0 at both levels | lane and top workload runs |
| latency, sample to decision | at most 10 rx cycles | 8 | lane and top workload runs |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (run 24) | runs/signoff.csv, lane_outline_fixed.rst |
| lane setup and hold slack | at least 0 | setup +44.1 ps (func_a, SS), hold +9.2 ps, worst over every mode and corner (run 24) | runs/signoff.csv |
| rx insertion, lane pin through the switch | at most 350 ps | 266.0 ps (func_a), 265.8 ps (func_b), 288.8 ps (shift), SS with derates (run 24) | lane_outline_fixed.rst |
| rx skew, each mode | at most 80 ps | 14.3 ps in each mode (run 24) | lane_outline_fixed.rst |
| core_clk insertion and skew, flat | 600 ps, 100 ps | at global route, SS, the top's sinks: 489.3 to 628.4 ps (skew 139.1 ps) in run 30 with the root under the core_clk port, 594.0 to 736.0 ps in the trial run 29; flat over every sink, run 19: 915.6 ps and 202.7 ps; three trunk designs have missed 600 ps | checks_clock_tree.rst, top_encoder_region.rst |
| top sign-off | SIGNOFF PASS | not run on run 28 or 30; run 19 fails (slack, electrical, ir, routing, drc) | top_route.rst |
| top setup and hold slack | at least 0 | run 28 on its extracted routed wires in the ECO stage: setup met and hold at least +12.8 ps in every mode; run 30 at global route: setup +35.8 ps (func_a, SS), hold +20.3 ps (FF); run 19 (whole sign-off run): setup -29.9 ps, hold -7.6 ps | top_spine_rule.rst, top_encoder_region.rst |
| flat timing, top with eight lanes | at least 0 | not yet run on runs 28 and 30; top of run 19 with run 21's lane: shift passes, func_a and func_b fail by -29.9 ps setup (the encoder path of run 19, a register since) and -49.4 ps hold (lane links into the lanes' core_clk registers) | lane_scan_order.rst, checks_flat_timing.rst |
| lane size | about 28,000 cells | 49,216 cells at synthesis (FFE_TAPS = 2), 52,598 routed (runs 24 and 27) | lane_ffe_taps.rst, runs/signoff.csv |
| lane outline | 1.6:1, long edge south, 54% start | 139.27 x 87.21 um (12,145 um2), 53.9% start (run 24) | lane_outline_fixed.rst |
| top die, channels | channels at most 10 um | 1,419.28 x 104.49 um (148,301 um2), 8.04 um channels | doc/physical.rst |
| SLVT share | at most 28% of cells | 0% at both levels (LVT only), lane of run 24 and top of run 19 | check-slvt |
| static IR drop | 0.5% lane, 2.5% top | lane 0.235% (VDD) and 0.217% (VSS) (run 24); top 2.78% (VDD) and 2.99% (VSS) in run 19, 1.84% and 1.68% on run 19's database with the grid now in the flow | runs/signoff.csv, top_grid_ir.rst |
| rate switch, narrowest pulse | at least 450 ps | 487 ps (SS) and 494 ps (FF) at the switch's output in the lane bench on run 27's routed netlist with its SDF; 488 and 494 ps in the switch alone, 40 switches each | checks_rate_switch.rst |
| rate switch, decisions match again | within 2,000 cycles | from word 0 of the new mode, 19 edges after rate_sel changes, on run 27's routed netlist with its SS and FF delays (short form of the run: A to B to A at two phases and a switch in a margin dwell) | checks_rate_switch.rst |
| coverage, lines and branches | at least 90% | lane 96.7% and 96.3%; top's own modules 100% | signoff coverage |
| scan chains | lane six, top four, at most 1,000 each | lane 792 to 798 (run 24), each through one lockup latch from its rx to its core_clk flip-flops; top four of 960 (run 19) | lane_outline_fixed.rst, checks_scan_shift.rst |
| DRC, LVS | no error beyond a stock block's | lane clean (run 24); top of run 19 fails DRC (V6 in the grid, fixed in the flow; M4 markers from the first GDS merge, fixed; 2 M3 faults), LVS passes on the GDS streamed again (`--only`); run 28 routed and streamed: 13 router faults after the route stage, 21 after the ECO stage (M1 to M3 spacing and shorts, Rect Only on spine nets), sign-off's DRC not yet ended on it | top_route.rst, top_grid_ir.rst, top_spine_rule.rst |

## Status

Closed:

* the specification, interface, physical plan, integration notes, verification plan and review table (`doc/`);
* the bit-exact reference model with its own checks, and the lane cases it generates;
* the RTL of both levels at full size, and both testbenches, with every run passing under `signoff` at both levels;
  since the RTL freeze the encoder's grant became a register (run 19's setup miss) and the margining unit holds a
  new scan until its predecessor's last report has a place (a fault found by the bench); every surviving mutant has
  a run that catches it or a written reason (doc/verification.rst);
* constraints for func_a, func_b and shift at both levels, with every exception's reason and the proof of the one
  false path inside a clock (`make check-reset-bypass`);
* the lane: run 24 passes its sign-off run (SIGNOFF PASS, recorded) and its own checks (scan shift through six
  chains, rx tree in every mode, SLVT), and its views are written for the top; run 27 rebuilt it from the same
  sources with the same figures and sign-off result, and the rate-switch check passes on it at SS and FF, with the
  lane bench's decisions compared with the model on the routed netlist with its delays;
* hand-off views (`make views`) and integration notes (doc/integration.rst), built so far from runs 17 and 19.

Open, each listed in `signoff/pending` with its figure:

* Run 28 is the first top since run 19 to be routed, repaired by the ECO stage and streamed (picture below). Its
  route stage ended with 13 router faults and its ECO stage with 21, and on the final wires setup is met and hold
  is -3.0 ps in func_a. Its core_clk tree spreads over 304 ps, since it was balanced on placement only. A whole
  sign-off run of the top was started on it and had not ended at this commit, so slack, electrical, IR, routing and
  DRC stay listed with run 19's figures and run 28's own (runs/top_spine_rule.rst).
* Run 30 is the first top with the current flow: the lane row free of cells, the encoder's cells held at the centre
  during global placement, the core_clk root under its port and the tree balanced again on the global routes. At
  global route it meets setup (+35.8 ps) and hold (+20.3 ps) with no overflow and 2 slew misses, and the top's
  core_clk sinks lie within 489.3 to 628.4 ps. Its detailed route was running at this commit
  (runs/top_encoder_region.rst).
* Flat timing of the top with its eight lanes has not run on runs 28 or 30. On run 19 it failed in func_a and func_b.
* core_clk insertion and skew miss 600 ps and 100 ps. Three trunk designs have missed, and the trunk record sets
  out the floorplan change that would meet it (engines and SRAMs toward the centre).

![Routed top of run 28, signal metal](runs/top_layout.png)

The routed top of run 28 (1,419.28 x 104.49 um), drawn by `make top-layout-picture` from its GDS.

The design is not signed off: the top has no passing sign-off run.

## Building and testing

The test command, which CI runs, is

    bash .ci/run

It installs what it needs, runs the reference model's checks, `signoff run --only lock,design,bench,coverage,mutants` at
both levels, the lane's flow through global placement and scan stitching with its constraint, floorplan and chain
checks, the top's synthesis with the lane as a black box, and `signoff run --early` at both levels, and ends with a line `ci: N passed, N failed`.

| target | what it does |
|---|---|
| `make lane` | the lane from synthesis to a routed database, GDS and its views for the top |
| `make top` | the top from synthesis (lanes and SRAMs as macros) to a routed database, the ECO stage on it and GDS, with the top's four scan chains |
| `make lane-layout-picture`, `make top-layout-picture` | a picture of each level's routed signal metal, drawn from its GDS |
| `make lane-ci` | the lane through global placement and scan stitching, with the constraint and floorplan checks of CI |
| `make check-*` | the project's own checks (doc/verification.rst) |
| `make views` | copies the hand-off views of both levels (GDS, lane LEF and Liberty, netlists, SPEF, SDC of each mode) into build/views/, with a README.txt naming each file's source |
| `make signoff` | builds both levels to GDS and their views, runs `signoff` at the lane and then the top and every own check with its faults, and prints one PASS or FAIL line for each |
| `python3 model/gen_cases.py` | regenerates the lane cases in tests/cases/ from the reference model |

`make signoff` takes several hours and is not part of CI. It passes `--record` to `signoff`, so runs/signoff.csv
must be committed after it, and `SIGNOFF_RECORD=0` leaves that file alone. Flow stages are redone when the content of
a source changes, not its date, so a fresh checkout over a kept build/ redoes nothing.

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d was used), which judges every level, and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus
Verilog 13, KLayout, SymbiYosys with Yices (`make check-reset-bypass`), `jq`, GNU make and Python 3 with NumPy and
pytest. Only SIGNOFF PASS signs a level off.

## Documents

The specification, interface, physical design, integration notes, verification plan and design review are in `doc/`
(reStructuredText, index in `doc/index.rst`). Each run that decided something has a record in `runs/`, with the table of
runs in `runs/README.rst`.
