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

Figures come from the build of commit 5ef7df6 and the runs that its records name, from run 39 (commit 8200b61) and from run 40 (commit ba99614) where a row names them: the lane from run 24, which runs
27 and 35 rebuilt with the same figures and passing sign-off runs, and the top from run 36, built on run 35's lane,
with its whole sign-off run (runs/signoff.csv) and the flat checks of runs/top_eco_route_sessions.rst. The top's
figures rest on the lane's Liberty views and the SRAM's typical-only Liberty, and are estimates where they depend on
either.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 32 symbols/cycle, 64 Gb/s (A), 16 Gb/s (B) | 32, 64.0, 16.0 at both levels | lane and top workload runs |
| latency, sample to decision | at most 10 rx cycles | 8 | lane and top workload runs |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (run 24), again on runs 27 and 35; with --release, 28 checks (release 1.0) | runs/signoff.csv, lane_outline_fixed.rst, top_eco_route_sessions.rst |
| lane setup and hold slack | at least 0 | setup +44.1 ps (func_a, SS), hold +9.2 ps, worst over every mode and corner | runs/signoff.csv |
| shift scan hops of the lane's gated registers | at least 0 | hops into and out of the 112 registers behind the clock gates: setup +9,466.9 ps (SS), hold +5.8 ps (FF), after the tree of the CI lane on placement estimates; untimed by the flow and flat timing up to run 40 | lane_shift_gated_hops.rst |
| rx insertion, lane pin through the switch | at most 350 ps | 266.0 ps (func_a), 265.8 ps (func_b), 288.8 ps (shift), SS with derates (run 24) | lane_outline_fixed.rst |
| rx skew, each mode | at most 80 ps | 14.3 ps in each mode (run 24) | lane_outline_fixed.rst |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (run 36, run 39 from a clean checkout, and run 40); with --release, 30 checks (release 1.0) | top_eco_route_sessions.rst, scan_clock_balance.rst, runs/signoff.csv |
| top setup and hold slack | at least 0 | setup +52.3 ps, hold +6.2 ps, worst over every mode and corner (run 40); run 36: +52.3 ps and +6.5 ps | runs/signoff.csv |
| flat timing, top with eight lanes | at least 0 | run 40: every mode passes at SS, and func_a and func_b at FF (setup at least +40.9 ps, hold at least +7.8 ps); shift at FF misses hold by 0.1 ps on one path; run 36: every mode passes at SS and FF | scan_clock_balance.rst, top_eco_route_sessions.rst |
| core_clk insertion and skew, flat | 600 ps, 100 ps | run 40 at SS with derates: 580.5 ps and 80.4 ps (func_a and func_b), 596.9 ps and 84.8 ps (shift); run 39: 585.6 and 83.1 ps, 664.6 and 121.8 ps (shift, missed) | scan_clock_balance.rst, make_signoff_clean.rst |
| lane size | about 28,000 cells | 49,216 cells at synthesis (FFE_TAPS = 2), 52,598 routed (runs 24 and 27) | lane_ffe_taps.rst, runs/signoff.csv |
| top size | about 16,000 cells | 23,126 at synthesis, 37,220 routed (4,573.0 um2) (run 40); run 36: 39,539 routed | runs/signoff.csv, scan_clock_balance.rst |
| lane outline | 1.6:1, long edge south, 54% start | 139.27 x 87.21 um (12,145 um2), 53.9% start (run 24) | lane_outline_fixed.rst |
| top die, channels | channels at most 10 um | 1,419.28 x 104.49 um (148,301 um2), 8.04 um channels | doc/physical.rst |
| SLVT share | at most 28% of cells | 0% at both levels (LVT only) | check-slvt |
| static IR drop | 0.5% lane, 2.5% top | lane 0.235% (VDD) and 0.217% (VSS) (run 24); top 1.84% (VDD) and 1.67% (VSS) with the lanes' power counted, 196.1 mW in all (run 40, as run 36) | runs/signoff.csv, top_eco_route_sessions.rst |
| rate switch, narrowest pulse | at least 450 ps | 487 ps (SS) and 494 ps (FF) at the switch's output in the lane bench on run 27's routed netlist with its SDF; inside the top of release 1.0, with each lane's delays from the flat design, 487 ps (SS) and 494 ps (FF) in u_lane0 and u_lane7, and every lane's switch bench passes, again on run 40 | checks_rate_switch.rst, checks_rate_switch_top.rst |
| rate switch, decisions match again | within 2,000 cycles | from word 0 of the new mode, 19 edges after rate_sel changes, on run 27's routed netlist with its SS and FF delays (A to B to A at two phases and a switch in a margin dwell), and the same in u_lane0 and u_lane7 inside the top of release 1.0 | checks_rate_switch.rst, checks_rate_switch_top.rst |
| coverage, lines and branches | at least 90% | lane 96.7% and 96.3%; top's own modules 100% | signoff coverage |
| scan chains | lane six, top four, at most 1,000 each | lane 792 to 798 (run 24), each through one lockup latch from its rx to its core_clk flip-flops; the die's 52 chains shift through in 1,093 cycles (runs 36 and 40) | lane_outline_fixed.rst, top_eco_route_sessions.rst |
| DRC, LVS | no error beyond a stock block's | lane clean (run 24); top of runs 36 and 40: sign-off's DRC and LVS pass, the router's count 0 | top_eco_route_sessions.rst, scan_clock_balance.rst |

## Status

Closed:

* the specification, interface, physical plan, integration notes, verification plan and review table (`doc/`);
* the bit-exact reference model with its own checks, and the lane cases it generates;
* the RTL of both levels at full size, and both testbenches, with every run passing under `signoff` at both levels;
  since the RTL freeze the encoder's grant became a register and the margining unit holds a new scan until its
  predecessor's last report has a place (a fault found by the bench); every surviving mutant has a run that catches
  it or a written reason (doc/verification.rst);
* constraints for func_a, func_b and shift at both levels, with every exception's reason and the proof of the one
  false path inside a clock (`make check-reset-bypass`);
* the lane: run 24 passes its sign-off run (SIGNOFF PASS, recorded) and its own checks (scan shift through six
  chains, rx tree in every mode, SLVT), and runs 27 and 35 rebuilt it from the same sources with the same figures
  and result; the rate-switch check passes on it at SS and FF;
* the top's layout: run 36 is routed, repaired by its ECO stage, routed again with no router fault and streamed,
  and its whole sign-off run passes (SIGNOFF PASS, 29 checks, recorded in runs/signoff.csv); the ECO stage's route
  now runs each attempt in a session of its own and routes again around a pin that the router finds without an
  access point (runs/top_eco_route_sessions.rst);
* flat timing of the top with all eight lanes passes func_a, func_b and shift at SS and FF on run 36, as do the
  scan shift of the die's 52 chains and the SLVT share;
* the core_clk tree: on run 40 the flat insertion and skew meet 600 ps and 100 ps in every mode (580.5 ps and
  80.4 ps in func_a and func_b, 596.9 ps and 84.8 ps in shift), now that scan_clk reaches the top's test mux straight
  from its port and the lanes' scan_clk taps are balanced on their own latency, once more in the ECO stage
  (runs/scan_clock_balance.rst);
* the hand-off views (`make views`): GDS of both levels, the lane's LEF abstract and Liberty models at SS, TT and
  FF, netlists with and without supply pins, SPEF and each mode's SDC, built from run 35's lane and run 36's top.

Open, listed in `signoff/pending` with its figure:

* flat timing in shift at FF on run 40: one path, from `u_link4/cfg_in_data[7]` to the D pin of
  `u_lane4/u_endpoint/head_address[7]`, misses hold by 0.1 ps. The top's own timing with the lane's FF model reads it at +8.2 ps,
  below the ECO stage's 20 ps hold margin, and flat timing 8.3 ps lower. Run 39's worst hold in shift at FF was +9.2 ps, and in
  run 40 the top's registers take scan_clk about 30 ps earlier than there.

Run 40 (`make signoff` at commit ba99614, over run 39's build of the lane and of the top through placement, whose
sources are the same) gave SIGNOFF PASS at both levels and every own check but flat timing, `signoff: 15 passed, 1
failed` (runs/scan_clock_balance.rst). Run 39 (`make signoff` from a clean checkout, commit 8200b61) had passed flat
timing and missed the core_clk tree in shift (runs/make_signoff_clean.rst). No `--release` run was made of either,
so the release stays on run 36.

After run 40 the shift constraints of both levels hold `scan_en` at the scan flip-flops' SE pins instead of the port,
so that the lanes' clock gates pass `scan_clk` and the scan hops of the registers behind them are timed and repaired
(runs/lane_shift_gated_hops.rst). The flow's shift figures and flat timing of run 40 and earlier leave those hops out.
No routed build, sign-off run or flat timing check has been made with the new constraints.

![Routed top of run 40, signal metal](runs/top_layout.png)

The routed top of run 40 (1,419.28 x 104.49 um), M5 to M7, drawn by `make top-layout-picture` from its GDS.

Both levels pass their sign-off runs, but the design is not signed off as a whole: on run 40 the flat timing check,
one of the project's own checks, misses hold in shift at FF by 0.1 ps, and no single run has yet passed every own check.

## Release 1.0

Release 1.0 is commit 61f260b, with the layouts of run 35 (lane) and run 36 (top) and the figures above. From a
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
checks, the top's synthesis with the lane as a black box, and `signoff run --early` at both levels, and ends with a line `ci: N passed, N failed`.

| target | what it does |
|---|---|
| `make lane` | the lane from synthesis to a routed database, GDS and its views for the top |
| `make top` | the top from synthesis (lanes and SRAMs as macros) to a routed database, the ECO stage on it and GDS, with the top's four scan chains |
| `make lane-layout-picture`, `make top-layout-picture` | a picture of each level's routed signal metal, drawn from its GDS |
| `make lane-ci` | the lane through global placement and scan stitching, with the constraint and floorplan checks of CI |
| `make check-*` | the project's own checks (doc/verification.rst) |
| `make views` | copies the hand-off views of both levels (GDS, lane LEF and Liberty, netlists, SPEF, SDC of each mode) into build/views/, with a README.txt naming each file's source |
| `make signoff` | builds both levels to GDS and their views, runs `signoff` at the lane beside the top's layout and at the top beside every own check with its faults (in four streams), and prints one PASS or FAIL line for each, with each item's output in build/signoff_all/ |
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
