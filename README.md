# Whanganui-RXEQ

Whanganui-RXEQ is the PAM4 receive equalization and margining block of one direction of an x8 PCIe 6.0/CXL retimer, on
ASAP7 at a 1.0 GHz lane clock. Each of the eight lanes (`rxeq_lane`, hardened once and placed eight times) takes 32
six-bit ADC samples per rx clock cycle and returns 32 decisions. It contains a two-tap FFE, a loop-unrolled one-tap DFE
resolved across the word by a parallel prefix, sign-sign LMS adaptation with a blind start-up, Mueller and Mueller timing
recovery driving the AFE's interpolator, and eye margining with the AFE's second sampler. The top (`rxeq_top`) holds the
management interface, the configuration links to the lanes and eight eye-map engines with one 256x128 SRAM each. The
block runs in mode A (64 GT/s PAM4, rx clock 1.0 GHz), mode B (16 GT/s NRZ, 500 MHz) and scan shift, on one layout.

![Routed lane, signal metal M2 to M6](runs/lane_layout.png)

The routed lane of run 45 (139.27 x 87.21 um), M2 to M6, drawn by `make lane-layout-picture` from its GDS. The
horizontal bars are the M6 power straps between the bands left to the top's routes.

## Targets and results

Figures come from run 45 (runs/lane_scan_enable_slew.rst). Run 44 built the lane from an empty build folder with
`make lane` at commit 8a2d8f6. The lane's ECO stage of commit b406ebb then split three scan enable leaves on that
layout's extracted wires, and `make signoff` at commit b406ebb (NUM_CORES = 8, ROUTE_CORES = 12) built the top from
synthesis on that lane, judged both levels and ran every own check on that build. The lane's stages up to its route
have the same sources at both commits. The top's figures rest on the lane's Liberty views and
the SRAM's typical-only Liberty, and are estimates where they depend on either.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 32 symbols/cycle, 64 Gb/s (A), 16 Gb/s (B) | 32, 64.0, 16.0 at both levels | lane and top workload runs |
| latency, sample to decision | at most 10 rx cycles | 8 | lane and top workload runs |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (run 45) | runs/signoff.csv, lane_scan_enable_slew.rst |
| lane setup and hold slack | at least 0 | setup +28.9 ps (func_a, SS), hold +7.6 ps (shift, FF), worst over every mode and corner, the hops of the registers behind the clock gates included | runs/signoff.csv |
| shift scan hops of the lane's gated registers | at least 0 | into and out of the 112 registers behind the clock gates: setup +9,422.8 ps (SS), hold +7.5 ps (FF), on the routed lane without derates (run 45) | lane_scan_enable_slew.rst |
| rx insertion, lane pin through the switch | at most 350 ps | 279.6 ps (func_a), 276.7 ps (func_b), 295.5 ps (shift), SS with derates (run 45) | check-clock-tree |
| rx skew, each mode | at most 80 ps | 16.1 ps in each mode (run 45) | check-clock-tree |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (run 45) | lane_scan_enable_slew.rst, runs/signoff.csv |
| top setup and hold slack | at least 0 | setup +47.6 ps, hold +19.1 ps, worst over every mode and corner (run 45) | runs/signoff.csv |
| flat timing, top with eight lanes | at least 0 | every mode passes at SS and FF: setup at least +27.1 ps (func_a, SS), hold at least +4.2 ps (FF, every mode) (run 45) | lane_scan_enable_slew.rst |
| core_clk insertion and skew, flat | 600 ps, 100 ps | at SS with derates: 580.9 ps and 63.2 ps (func_a and func_b), 597.9 ps and 88.8 ps (shift) (run 45); the latest sinks are lane registers in every mode | lane_scan_enable_slew.rst, top_core_clock_tree.rst |
| lane size | about 28,000 cells | 49,194 cells at synthesis (two FFE taps), 52,591 routed (run 45) | lane_ffe_taps.rst, runs/signoff.csv |
| top size | about 16,000 cells | 23,126 at synthesis, 36,331 routed (4,431.3 um2) (run 45) | runs/signoff.csv |
| lane outline | 1.6:1, long edge south, 54% start | 139.27 x 87.21 um (12,145 um2), 53.9% start | lane_outline_fixed.rst |
| top die, channels | channels at most 10 um | 1,385.59 x 104.49 um (144,780 um2); 9.936 um between SRAMs, 9.800 and 9.774 um from each SRAM group to its end lane, 8.046 um between lanes | doc/physical.rst, check_floorplan_bad_input.rst |
| SLVT share | at most 28% of cells | 0% at both levels (LVT only) | check-slvt |
| static IR drop | 0.5% lane, 2.5% top | lane 0.210% (VDD) and 0.282% (VSS) (run 45); top 1.57% (VDD) and 1.52% (VSS) with the lanes' power counted, 196.0 mW in all (run 45) | runs/signoff.csv |
| rate switch, narrowest pulse | at least 450 ps | at the switch's output in each lane inside the top, with each lane's delays from the flat design, 490 ps (SS) and 495 ps (FF) (run 45), and the lane bench passes in u_lane0 and u_lane7; 488 ps (SS) and 494 ps (FF) in the lane bench on run 45's routed netlist | checks_rate_switch.rst, checks_rate_switch_top.rst |
| rate switch, decisions match again | within 2,000 cycles | from word 0 of the new mode, by edge F+15, in u_lane0 and u_lane7 inside the top at SS and FF (run 45) | checks_rate_switch_top.rst |
| coverage, lines and branches | at least 90% | lane 97.4% and 97.1%; top's own modules 100% (commit b406ebb) | signoff coverage |
| scan chains | lane six, top four, at most 1,000 each | lane 796 to 804 (run 45), each through one lockup latch from its rx to its core_clk flip-flops; the die's 52 chains shift through in 1,093 cycles (run 45) | check-scan-shift |
| DRC, LVS | no error beyond a stock block's | lane and top (run 45): sign-off's DRC and LVS pass, the router's count 0 | runs/signoff.csv |

## Status

Closed:

* the specification, interface, physical plan, integration notes, verification plan and review table (`doc/`);
* the bit-exact reference model with its own checks, and the lane cases it generates;
* the lane's FFE with two taps: the three-tap configuration, which ran away from its reset settings on some mild mode A
  channels, is withdrawn from the RTL, the model and the documents, and `make check-acquisition` (in CI) runs the
  lane's RTL in a closed loop from preset phase 64 on 45 channels and fails on the three-tap lane
  (runs/lane_three_taps.rst, runs/checks_acquisition.rst);
* the RTL of both levels at full size, and both testbenches, with every run passing under `signoff` at both levels;
  four faults of the lane found after the freeze are mended, each with a testbench case that fails on the RTL before
  the repair: a start command after a scan's end while its last report waits, settle and dwell written below the
  cycles counted, a request taken during an rx reset and executed after it, and the preset phase shown at E4 of an
  rx reset (runs/lane_repairs_channels.rst); every surviving mutant has a run that catches it or a written reason
  (doc/verification.rst);
* constraints for func_a, func_b and shift at both levels, with every exception's reason and the proof of the one
  false path inside a clock (`make check-reset-bypass`); shift holds `scan_en` at the scan flip-flops' SE pins, so the
  lanes' clock gates pass `scan_clk` and the scan hops of the registers behind them are timed and repaired;
* the top floorplan: every gap between macros in the row is at most 10 um, and the floorplan check measures all
  fifteen;
* the lane: run 45, the first layout of the present RTL, passes its sign-off run (SIGNOFF PASS, recorded) and its
  own checks (scan shift through six chains, rx tree in every mode, SLVT, the rate switch inside the top), after an
  ECO stage on its extracted wires split the three scan enable leaves that came within 10% of the slew limit
  (runs/lane_scan_enable_slew.rst);
* the top's layout: run 45 is routed, repaired by its ECO stage and a last hold round in shift, routed again with no
  router fault and streamed, and its sign-off run passes (SIGNOFF PASS, 29 checks, recorded); flat timing of the top
  with all eight lanes passes every mode at SS and FF, as do the core_clk tree in func_a, func_b and shift, the scan
  shift of the die's 52 chains, the rate switch in every lane, the four-state reset run and the SLVT share;
* the hand-off views (`make views`) of run 45's lane and top.

Nothing is open: `signoff/pending` is empty. `make signoff` at commit b406ebb built the top on run 45's lane and
gave `SIGNOFF PASS rxeq_lane: 27 passed` and `SIGNOFF PASS rxeq_top: 29 passed; not applicable: frozen, antenna,
rebuilt, faults, record`, and every own check passed (`signoff: 17 passed, 0 failed`). The design is signed off on
that run. Its closest margins are the core_clk insertion in shift, 597.9 ps against 600 ps, and flat hold at FF,
+4.2 ps in every mode. The core_clk tree's latest sinks in every mode are lane registers, which the tree balances
through the lane's view (runs/top_core_clock_tree.rst). The lane's ECO stage splits only leaves of the scan enable
and test mode trees. Functional nets are repaired on estimates alone, and on run 45's extracted wires the worst
functional pin reads 281.9 ps against the 320 ps limit (runs/lane_scan_enable_slew.rst). Commit cbbb90c
simplified the ECO stage's record of which cells may move, and on run 45's routed lane it gives the same placement
and the same nets to route as commit b406ebb; the stage was not run to its route with that commit.

![Routed top of run 45, signal metal](runs/top_layout.png)

The routed top of run 45 (1,385.59 x 104.49 um), M5 to M7, drawn by `make top-layout-picture` from its GDS.

## Release 1.0

Release 1.0 is commit 61f260b, with the layouts of run 35 (lane) and run 36 (top) and the figures of their run records. From a
checkout of that commit, over the same build, `signoff run --release` passed at both levels:

    SIGNOFF PASS rxeq_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxeq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and CI (`bash .ci/run` with an empty HOME, in a clean clone) ended with `ci: 7 passed, 0 failed`. The release is
not signed off as a whole: its core_clk tree misses the insertion limit in every mode and the skew limit in shift (run 36: 657.2 ps and 72.1 ps, 773.4 ps and 148.7 ps in shift), and `make signoff` was not run again from a
clean checkout for it. The rate-switch benches ran on the lane inside its top after the release, with the check
added since (`make check-rate-switch-top`), and pass.

## Building and testing

The test command, which CI runs, is

    bash .ci/run

It installs what it needs, runs the reference model's checks, `signoff run --only lock,design,bench,coverage,mutants` at
both levels, the lane's flow through global placement and scan stitching with its constraint, floorplan and chain
checks, the top's synthesis with the lane as a black box, `signoff run --early` at both levels and
`make check-acquisition`, and ends with a line `ci: N passed, N failed`.

| target | what it does |
|---|---|
| `make lane` | the lane from synthesis to a routed database, an ECO stage that splits scan enable leaves near the slew limit on the extracted wires, GDS and its views for the top |
| `make top` | the top from synthesis (lanes and SRAMs as macros) to a routed database, the ECO stage on it, a last hold round in shift and GDS, with the top's four scan chains |
| `make lane-layout-picture`, `make top-layout-picture` | a picture of each level's routed signal metal, drawn from its GDS |
| `make lane-ci` | the lane through global placement and scan stitching, with the constraint and floorplan checks of CI |
| `make check-*` | the project's own checks (doc/verification.rst) |
| `make views` | copies the hand-off views of both levels (GDS, lane LEF and Liberty, netlists, SPEF, SDC of each mode) into build/views/, with a README.txt naming each file's source |
| `make signoff` | builds both levels to GDS and their views, runs `signoff` at the lane beside the top's layout, every own check with its faults (in five streams) beside the lane's sign-off run, and `signoff` at the top last and alone, and prints one PASS or FAIL line for each, with each item's output in build/signoff_all/ |
| `python3 model/gen_cases.py` | regenerates the lane cases in tests/cases/ from the reference model |

`make signoff` takes several hours and is not part of CI. It passes `--record` to `signoff`, so runs/signoff.csv
must be committed after it, and `SIGNOFF_RECORD=0` leaves that file alone. Flow stages are redone when the content of
a source changes, not its date. `make signoff KEEP_SYNTH=1` builds nothing and judges the databases in build/ against
the checkout's RTL, for an RTL change that leaves the built logic as it is.

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d was used), which judges every level, and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus
Verilog 13, KLayout, SymbiYosys with Yices (`make check-reset-bypass`), `jq`, GNU make and Python 3 with NumPy and
pytest. Only SIGNOFF PASS signs a level off.

## Documents

The specification, interface, physical design, integration notes, verification plan and design review are in `doc/`
(reStructuredText, index in `doc/index.rst`). Each run that decided something has a record in `runs/`, with the table of
runs in `runs/README.rst`.
