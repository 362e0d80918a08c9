# Whanganui-RXEQ

Whanganui-RXEQ is the PAM4 receive equalization and margining block of one direction of an x8 PCIe 6.0/CXL retimer, on
ASAP7 at a 1.0 GHz lane clock. Each of the eight lanes (`rxeq_lane`, hardened once and placed eight times) takes 32
six-bit ADC samples per rx clock cycle and returns 32 decisions. It contains a two-tap FFE, a loop-unrolled one-tap DFE
resolved across the word by a parallel prefix, sign-sign LMS adaptation with a blind start-up, Mueller and Mueller timing
recovery driving the AFE's interpolator, and eye margining with the AFE's second sampler. The top (`rxeq_top`) holds the
management interface, the configuration links to the lanes and eight eye-map engines with one 256x128 SRAM each. The
block runs in mode A (64 GT/s PAM4, rx clock 1.0 GHz), mode B (16 GT/s NRZ, 500 MHz) and scan shift, on one layout.

![Placed lane, cells coloured by unit](runs/lane_two_taps_placement.png)

The placed two-tap lane (139.27 x 87.21 um). FFE columns are blue, slicers orange, word select green, the rest of the
datapath red and the control units in the north half.

## Targets and results

Figures come from commit a424521 and the runs that its records name. The lane's layout figures are from its first
routed database and whole sign-off run (runs/lane_route.rst), made with the flow as it stood just before that commit.
The top has not been routed with views of the routed lane, so its figures are placement estimates.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 32 symbols/cycle, 64 Gb/s (A), 16 Gb/s (B) | 32, 64.0, 16.0 at both levels | lane and top workload runs |
| latency, sample to decision | at most 10 rx cycles | 8 | lane and top workload runs |
| lane setup slack, every mode and corner | at least 0 | +44.7 ps (func_a, SS) | lane_route.rst |
| lane hold slack, every mode and corner | at least 0 | +1.6 ps (func_a, FF) | lane_route.rst |
| rx insertion, lane pin through the switch | at most 350 ps | 331 ps (sign-off, latest register, SS) | lane_route.rst |
| rx skew, each mode | at most 80 ps | 28.7 ps over the tree's registers (post-tree, SS); sign-off reads 233 ps because it counts the switch's synchronizers on the rx_clk_b pin | checks_clock_tree.rst, lane_route.rst |
| core_clk insertion and skew, flat | 600 ps, 100 ps | not measured (no routed top) | |
| lane size | about 28,000 cells | 49,025 cells at synthesis (FFE_TAPS = 2) | lane_ffe_taps.rst |
| lane outline | 1.6:1, long edge south, 54% start | 139.27 x 87.21 um, 53.8% start, 56.1% routed | lane_two_taps_placement.rst, lane_route.rst |
| top channels | at most 10 um | 8.26 um (three-tap lane) | top_placement.rst |
| SLVT share | at most 28% of cells | 0% (LVT only) | checks_slvt.rst |
| static IR drop | 1.0% lane, 2.0% top | not measured | |
| rate switch, narrowest pulse | at least 450 ps | 484 ps at SS and FF with cell delays (post-tree) | checks_rate_switch.rst |
| rate switch, decisions match again | within 2,000 cycles | from word 0 of the new mode, 15 cycles after dec_valid falls | lane bench, rate_switch |
| coverage, lines and branches | at least 90% | lane 96.7% and 96.3%; top's own modules 100% | signoff coverage |
| mutants caught | 26 of 30, 14 of 20 | lane 30 and 16; top 29 and 18 | signoff mutants |
| DRC, LVS (lane) | no error beyond a stock block's | 0 violations; LVS passes | lane_route.rst |


## Status

Closed:

* the specification, interface, physical plan, integration notes, verification plan and review table (`doc/`);
* the bit-exact reference model with its own checks, and the lane cases it generates;
* the RTL of both levels at full size, and both testbenches, with every run passing under `signoff` at both levels
  (`--only lock,design,bench,coverage,mutants`);
* constraints for func_a, func_b and shift at both levels, which pass sign-off's early check;
* the lane from synthesis to a routed, filled database and GDS, with scan chains and clock trees.

Open, each listed in `signoff/pending` where it is a sign-off item:

* The lane is not signed off. Its first whole run failed parasitics, power and ir (port buffers with brackets in
  their names), clocks and electrical (the switch's synchronizers on the rx_clk_b pin), constrained (scan inputs in the
  functional modes) and record. The flow now carries a fix for each, and the second routed run had not finished when
  these figures were taken.
* The top has no routed database with views of the routed lane, so none of its layout, timing, IR or deck checks has
  a figure, and neither has flat timing across the levels.
* RTL freeze has not been declared.
* The lane is 49,025 cells against the specification's estimate of about 28,000, and the top's own logic 23,149
  cells at synthesis against 16,000. The locked planned sizes (56,000 and 32,000) are twice the estimates.

The design is not signed off: no level has given SIGNOFF PASS.

## Building and testing

The test command, which CI runs, is

    bash .ci/run

It installs what it needs, runs the reference model's checks, `signoff run --only lock,design,bench,coverage,mutants` at
both levels, the lane's flow through global placement and scan stitching with its constraint, floorplan and chain
checks, the top's synthesis with the lane as a black box, and `signoff run --early` at both levels, and ends with a line `ci: N passed, N failed`.

| target | what it does |
|---|---|
| `make lane` | the lane from synthesis to a routed database, GDS and its views for the top |
| `make top` | the top from synthesis (lanes and SRAMs as macros) to a routed database and GDS (so far run through routing only on views of the earlier three-tap lane, with no figures recorded) |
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
Verilog 13, KLayout, `jq`, GNU make and Python 3 with NumPy and pytest. Only SIGNOFF PASS signs a level off.

## Documents

The specification, interface, physical design, integration notes, verification plan and design review are in `doc/`
(reStructuredText, index in `doc/index.rst`). Each run that decided something has a record in `runs/`, with the table of
runs in `runs/README.rst`.
