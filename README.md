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

Figures come from commit 0bdb9d9 and the runs that its records name: the lane from run 24, which run 27 rebuilt
with the same figures and the same passing sign-off run (runs/signoff.csv), the top from run 28, built on that lane,
with its whole sign-off run (runs/signoff.csv) and flat checks, and from run 30 (routed, its ECO stage stopped), the
first top built with the current flow. The top's figures rest on the lane's Liberty views and the SRAM's
typical-only Liberty, and are estimates where they depend on either.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 32 symbols/cycle, 64 Gb/s (A), 16 Gb/s (B) | 32, 64.0, 16.0 at both levels | lane and top workload runs |
| latency, sample to decision | at most 10 rx cycles | 8 | lane and top workload runs |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (run 24) | runs/signoff.csv, lane_outline_fixed.rst |
| lane setup and hold slack | at least 0 | setup +44.1 ps (func_a, SS), hold +9.2 ps, worst over every mode and corner (run 24) | runs/signoff.csv |
| rx insertion, lane pin through the switch | at most 350 ps | 266.0 ps (func_a), 265.8 ps (func_b), 288.8 ps (shift), SS with derates (run 24) | lane_outline_fixed.rst |
| rx skew, each mode | at most 80 ps | 14.3 ps in each mode (run 24) | lane_outline_fixed.rst |
| core_clk insertion and skew, flat | 600 ps, 100 ps | run 28, flat over every sink at SS: 816.4 ps and 240.8 ps (func_a and func_b), 829.3 ps and 232.6 ps (shift), its tree balanced on placement only; run 30 at global route, the top's sinks: 489.3 to 628.4 ps, skew 139.1 ps, with the root under the core_clk port; three trunk designs have missed 600 ps | top_spine_rule.rst, top_encoder_region.rst, checks_clock_tree.rst |
| top sign-off | SIGNOFF PASS | run 28: SIGNOFF FAIL, 20 checks passed; fails slack (hold -3.0 ps), parasitics, routing, lvs (3 open spine nets, one VDD short), drc (M6.W.3 and M7.W.3 on the spine's double width), clocks (core_clk port skew 156 ps) and levels (no lane run kept); electrical and IR pass | top_spine_rule.rst, runs/signoff.csv |
| top setup and hold slack | at least 0 | run 28, sign-off: setup +51.3 ps, hold -3.0 ps at FF on one eye-map scan path; run 30 in its ECO stage on extracted wires: setup -58.9 ps (decoder to engine 1) before the repair stopped | runs/signoff.csv, top_spine_rule.rst, top_encoder_region.rst |
| flat timing, top with eight lanes | at least 0 | run 28 with run 27's lane: every mode passes at SS (setup at least +39.4 ps, hold at least +20.1 ps) and fails at FF by 3.0 ps of hold on one eye-map scan path | top_spine_rule.rst, checks_flat_timing.rst |
| lane size | about 28,000 cells | 49,216 cells at synthesis (FFE_TAPS = 2), 52,598 routed (runs 24 and 27) | lane_ffe_taps.rst, runs/signoff.csv |
| lane outline | 1.6:1, long edge south, 54% start | 139.27 x 87.21 um (12,145 um2), 53.9% start (run 24) | lane_outline_fixed.rst |
| top die, channels | channels at most 10 um | 1,419.28 x 104.49 um (148,301 um2), 8.04 um channels | doc/physical.rst |
| SLVT share | at most 28% of cells | 0% at both levels (LVT only), lane of run 24 and top of run 19 | check-slvt |
| static IR drop | 0.5% lane, 2.5% top | lane 0.235% (VDD) and 0.217% (VSS) (run 24); top 0.75% (VDD) and 0.80% (VSS) in run 28's sign-off run, with the grid's M8 at 6.4 um (run 19: 2.78% and 2.99%) | runs/signoff.csv, top_spine_rule.rst, top_grid_ir.rst |
| rate switch, narrowest pulse | at least 450 ps | 487 ps (SS) and 494 ps (FF) at the switch's output in the lane bench on run 27's routed netlist with its SDF; 488 and 494 ps in the switch alone, 40 switches each | checks_rate_switch.rst |
| rate switch, decisions match again | within 2,000 cycles | from word 0 of the new mode, 19 edges after rate_sel changes, on run 27's routed netlist with its SS and FF delays (short form of the run: A to B to A at two phases and a switch in a margin dwell) | checks_rate_switch.rst |
| coverage, lines and branches | at least 90% | lane 96.7% and 96.3%; top's own modules 100% | signoff coverage |
| scan chains | lane six, top four, at most 1,000 each | lane 792 to 798 (run 24), each through one lockup latch from its rx to its core_clk flip-flops; top four of 960 (run 19) | lane_outline_fixed.rst, checks_scan_shift.rst |
| DRC, LVS | no error beyond a stock block's | lane clean (run 24); run 28: DRC on 313 of 1,562 windows fails M6.W.3 (20) and M7.W.3 (24) on the spine's double width, with none of run 19's V6 and M4 markers left; LVS fails on 3 open spine nets and one VDD short | top_spine_rule.rst, top_grid_ir.rst |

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
  whole sign-off run gives SIGNOFF FAIL with 20 checks passed. Setup is met in every mode and corner, and electrical
  and static IR drop pass (0.75% and 0.80%). It fails hold by 3.0 ps on one scan path, core_clk port skew (156 ps),
  routing, parasitics and LVS on three spine nets that kept the double width and were left open and on two M3
  shorts to VDD, DRC on that double width (M6.W.3, M7.W.3), and levels, since no lane run was kept beside it
  (runs/top_spine_rule.rst). Flat timing passes every mode at SS and fails at FF by the same 3.0 ps.
* Run 30 is the first top with the current flow (the lane row free of cells, the encoder's cells held at the centre
  during global placement, the core_clk root under its port, the tree balanced again on the global routes). It met
  setup (+35.8 ps) and hold at global route and routed to 39 faults, but on its extracted wires setup misses by
  58.9 ps from the decoder to engine 1, whose gates placement spread over the die as it had the encoder's, and its
  ECO stage stopped on a tool error in the repair, which the flow now avoids. A trial with the decoder held at the
  centre too (run 31) met setup with +223 ps on the worst core_clk path after its first global-route session
  (runs/top_encoder_region.rst).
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
