Runs
====

Each row is one run of the flow on the RTL of its time. Timing is func_a at SS with 5% derates and the
specification's uncertainties. Up to run 9 clocks are ideal and parasitics come from placement. Runs 10 to 14 follow
the two-tap lane through its trees and routing. Run 10 has ideal clocks, runs 11 and 12 are read after repair with
propagated clocks, their hold figure the worse of SS and FF, and runs 13 and 14 are whole sign-off runs, whose figures
are the worst over every mode and corner, as are those of runs 17, 19, 20, 22, 24 and 36. Run 18's figures are the flow's, at SS
for setup and FF for hold on global-route estimates, as are run 21's, run 23's (before its repairs on the
global routes, which were stopped) and run 25's (after its last session). Runs 26, 29, 30 and 31 give the
global-route figures after the last session, and run 26 the
router's violation count at its last pass read. Run 28's and run 33's figures are the final stage's on their
extracted wires in func_a (hold at FF), with the router's count after the ECO stage, run 32 was stopped in its
second global-route session, run 34's are its global route's with the router's count after its route stage, run 35's are its final stage's on
extracted wires in func_a (hold at FF) with the router's count after its ECO stage, and run 30's DRC count is the router's after its
route stage. Run 19's DRC count is the router's, which sign-off's routing check repeats. Run 37 stopped at the tree stage, and run 38's figures are its global-route stage's, as run 18's are, and those of runs 39 to 43 and 45 are their sign-off runs'. Run 44 had only the electrical check, so its row gives the router's count and the route stage's design area. Top figures rest on the lane's views and the SRAM's typical-only Liberty and are
estimates.

=== ===== ============================== ================ ========= =========== ========= ======== ======= ===================
run level what                           stage reached    WNS       TNS         hold      overflow DRC     area
=== ===== ============================== ================ ========= =========== ========= ======== ======= ===================
1   lane  first synthesis, 56,204 cells  placement        +87.8 ps  0           not read  not run  not run 6,668 um2
2   lane  CI, synchronizers renamed      global placement not timed not timed   not timed not run  not run 6,724 um2 synthesis
3   lane  CI and placement, 55,551 cells placement        +68.9 ps  0           +11.5 ps  not run  not run 6,623 um2
4   lane  constraints, early check       global placement not timed not timed   not timed not run  not run
5   top   first placement, free model    placement        -254.5 ps -2,032.3 ps -390.9 ps not run  not run 3,400 um2 cells
6   top   joined timing model            placement        +31.7 ps  0           -390.9 ps not run  not run 3,400 um2 cells
7   lane  floorplan check, damaged copy  floorplan        not timed not timed   not timed not run  not run
8   top   constraints, early check       global placement not timed not timed   not timed not run  not run
9   lane  FFE tap count, 3 and 2 taps    synthesis        not timed not timed   not timed not run  not run 5,914.5 um2 (2 taps)
10  lane  two taps, scan, placement      placement        +49.2 ps  0           not read  not run  not run 6,167 um2
11  lane  clock trees and repair         clock tree       +10.9 ps  0           +5.0 ps   not run  not run
12  lane  global route with repair       global route     +21.1 ps  0           +5.0 ps   0        not run 6,537 um2
13  lane  detailed route, sign-off run   routed, GDS      +44.7 ps  0           +1.6 ps   0        0       6,495 um2 cells
14  lane  fixes of run 13, sign-off run  routed, GDS      +42.4 ps  0           +4.9 ps   0        0       6,530 um2 cells
15  top   stages after placement, 3 taps routed           met       0           -9.1 ps   0        not run 3,733 um2 cells
16  top   two-tap lane's routed views    placement        not read  not read    not read  not run  not run 3,385 um2 cells
17  lane  rebuilt, first SIGNOFF PASS    routed, GDS      +44.9 ps  0           +9.9 ps   0        0       6,741 um2 cells
18  top   rebuilt with scan              global route     met       0           +14.7 ps  0        not run 4,169 um2 cells
19  top   run 18 routed, sign-off run    routed, GDS      -29.9 ps  -105.4 ps   -7.6 ps   0        2       4,169 um2 cells
20  lane  switch kept from hold repair   routed, GDS      +39.8 ps  0           +9.4 ps   0        0       6,741 um2 cells
21  lane  chains by clock tree           routed, GDS      +18.3 ps  0           +9.7 ps   0        not run 6,770 um2
22  lane  margining fix, sign-off run    routed, GDS      +44.0 ps  0           +9.3 ps   0        0       6,754 um2 cells
23  top   grant register, spine trunk    global route     met       0           -26.4 ps  0        not run 112,796 um2 die
24  lane  measured outline, sign-off run routed, GDS      +44.1 ps  0           +9.2 ps   0        0       6,743 um2 cells
25  top   repairs from read-back SPEF    global route     met       0           +17.3 ps  0        not run 4,619 um2 cells
26  top   run 24's lane, repairs at GR   detailed route   -1.6 ps   -1.6 ps     +19.9 ps  0        361     4,687 um2 cells
27  lane  run 24 rebuilt, sign-off run   routed, GDS      +44.1 ps  0           +9.2 ps   0        0       6,743 um2 cells
28  top   spine rule on M6 and M7        routed, ECO, GDS met       0           -3.0 ps   0        21      4,729 um2 cells
29  top   trial: lane row, tree balanced global route     -13.4 ps  -13.4 ps    +20.3 ps  0        not run 4,684 um2 cells
30  top   encoder region, root at port   detailed route   +35.8 ps  0           +20.3 ps  0        39      4,762 um2 cells
31  top   decoder in the region          global route     met       0           +20.3 ps  0        not run 4,697 um2 cells
32  top   spine at the default width     global route     not read  not read    not read  not read not run
33  top   two-cut stacks, ECO margin     routed, ECO, GDS met       0           +16.3 ps  0        0       4,715 um2 cells
34  top   shift output margin, clean     ECO stage failed met       0           +19.9 ps  0        0       global route, 38,890 cells
35  top   ECO neighbours, clean rebuild  ECO route faults met       0           +16.7 ps  0        492     4,747 um2 cells
36  top   ECO route in own sessions      routed, ECO, GDS +52.3 ps  0           +6.5 ps   0        0       4,747 um2 cells
37  top   trial: eye-map block at centre clock tree       not read  not read    not read  not run  not run 148,176 um2 die
38  top   trial: balance without SRAMs   global route     met       0           +20.2 ps  0        not run 113,132 um2 design
39  top   make signoff, clean checkout   routed, ECO, GDS +52.3 ps  0           +14.2 ps  0        0       4,592.5 um2 cells
40  top   scan_clk balance, make signoff routed, ECO, GDS +52.3 ps  0           +6.2 ps   0        0       4,573.0 um2 cells
41  lane  RTL repairs, empty build       routed, GDS      +45.6 ps  0           +9.8 ps   0        0       6,765.7 um2 cells
41  top   channels at most 10 um         routed, ECO, GDS +47.7 ps  0           -10.2 ps  0        0       4,556.4 um2 cells
42  top   constraints after wires, hold  routed, ECO, GDS +47.7 ps  0           +19.0 ps  0        0       4,564.4 um2 cells
43  top   cluster buffers, balance fixes routed, ECO, GDS +47.7 ps  0           +18.0 ps  0        0       4,437.3 um2 cells
44  lane  present RTL, empty build       routed, GDS      not read  not read    not read  0        0       6,790 um2 design
45  lane  scan enable split, ECO stage   routed, ECO, GDS +28.9 ps  0           +7.6 ps   0        0       6,749.6 um2 cells
45  top   on run 45's lane, make signoff routed, ECO, GDS +47.6 ps  0           +19.1 ps  0        0       4,431.3 um2 cells
=== ===== ============================== ================ ========= =========== ========= ======== ======= ===================

Release 1.0 is commit 61f260b: run 35's lane and run 36's top, whose ``signoff run --release`` passed at both levels
(``top_eco_route_sessions.rst``).

Records:

* ``lane_placement.rst`` (runs 1 and 3): measured outline, placed timing by RTL unit, placement picture.
* ``lane_ci_sdc_names.rst`` (run 2): the CI's constraint check after an RTL change, and its fix.
* ``lane_constraints_early.rst`` (run 4): clock selection per mode and the early check.
* ``top_placement.rst`` (runs 5, 6 and 8): top floorplan, power grid fix, timing model fix, early check.
* ``check_floorplan_bad_input.rst`` (run 7): the floorplan check seen to fail, on the lane and on the top's macro row.
* ``lane_ffe_taps.rst`` (run 9): the tap count chosen at the first synthesis. Runs 1 to 8 are of the three-tap lane.
* ``lane_two_taps_placement.rst`` (run 10): outline of the two-tap lane, scan swap and stitching, placement.
* ``lane_scan_crossings.rst``: why no chain ends on a synchronizer's first stage.
* ``lane_clock_tree.rst`` (run 11): the trees, hold repair on the AFE inputs, insertion and skew per mode.
* ``lane_route.rst`` and ``lane_signoff_first.txt`` (runs 12 and 13): routing, the first whole sign-off run, its
  failures and their fixes.
* ``lane_final.rst`` (run 14): the lane rebuilt with those fixes, its views for the top and its second whole
  sign-off run.
* ``top_route.rst`` (runs 15, 16, 18 and 19): the top's clock trees, routing, scan chains, the decisions' forwarded
  clock, and the first whole sign-off run of the top.
* ``top_clock_trunk.rst`` (run 37): trials of the top's core_clk trunk against the 600 ps insertion limit, and the
  floorplan with the eye-map block at the centre.
* ``lane_signoff_pass.rst`` and ``lane_signoff_pass.txt`` (run 17): the lane rebuilt from synthesis, its passing
  sign-off run and the mended forwarded clock in its views.
* ``checks_rate_switch.rst`` (run 20): the lane routed again with its switch kept from hold repair.
* ``make_signoff_clean.rst`` (run 39): the first make signoff of the present flow from a clean checkout.
* ``checks_rate_switch_top.rst`` (release 1.0): the rate-switch benches on the lane inside the routed top, with
  each lane's delays from the flat design.
* ``lane_scan_order.rst`` (runs 21 and 22): chains kept to one clock tree with lockup latches, the scan-input bound in the
  functional modes, hold buffers by cause.
* ``top_grid_ir.rst``: the grid's via spacing and the layer that carried the static drop, judged on run 19.
* ``top_global_route_trial.rst`` (run 23): the registered grant, the spine trunk and the new repair sessions at
  global route.
* ``lane_outline_fixed.rst`` (run 24): the lane on its measured outline, with its passing sign-off run.
* ``top_eco.rst`` (run 19 trial, run 26): the ECO stage on the routed top, and run 26's detailed route.
* ``top_spine_rule.rst`` (runs 27, 28 and 29): both levels rebuilt, the spine's rule on M6 and M7, the lane row kept
  free of cells, and the core_clk tree balanced again on the global routes.
* ``top_encoder_region.rst`` (run 30): the encoder's cells held at the centre in global placement and the core_clk
  tree rooted under its port.
* ``top_shift_outputs.rst`` (run 34): the clean rebuild, and shift hold at the outputs of the top's own registers.
* ``top_eco_pin_access.rst`` (run 35): the ECO route's scan pins without an access point, and the route from the
  guides that stopped at 492 faults.
* ``scan_clock_balance.rst`` (run 40): scan_clk straight into the top's test mux, the lanes' scan_clk latency counted,
  and the lanes' taps balanced again in the ECO stage; the core_clk tree passes in every mode.
* ``top_eco_route_sessions.rst`` (run 36): the ECO route in sessions of its own, routed with no fault in its second
  attempt, and the top's first passing sign-off run.
* ``top_grid_stacks.rst`` (runs 31 to 33): the decoder held at the centre too, the spine at the default width, the
  grid's stacks from the followpins cut to two columns, and the ECO stage's hold margin.
* ``top_global_route_spef.rst`` (runs 25 and 26): repairs at global route from the routes' parasitics read back from
  SPEF, and the scan-enable trees repaired with their case values lifted.
* ``lane_repairs_channels.rst`` (runs 41 and 42): four faults of the lane's RTL mended with their testbench cases,
  shift timed through the lane's clock gates, the top's channels beside the SRAMs at most 10 um, the ECO stage's
  constraints read after the extracted wires and a last hold round in shift.
* ``top_core_clock_tree.rst`` (run 43): the core_clk tree's balance traced on run 42, cluster buffers under the register
  taps, SRAM taps on the spine, the balance's parasitics read again after every pass, and the lanes' scan_clk taps in
  the ECO stage.
* ``lane_three_taps.rst``: the three-tap configuration, which ran away from its reset settings on mild channels,
  withdrawn from the RTL, and the layouts of runs 41 and 43 judged again with the two-tap RTL.
* ``lane_scan_enable_slew.rst`` (runs 44 and 45): the first layout of the present RTL over the slew limit at FF on
  one scan enable leaf, the lane's ECO stage that splits such leaves on the extracted wires, and the top built on it.
* ``lane_shift_gated_hops.rst``: shift timing through the lane's clock gates, with ``scan_en`` held at the scan
  flip-flops' SE pins, the hops of the gated registers at the tree stage of the CI lane, and the CI check without
  its waiver.
* ``checks_*.rst`` and ``check_*_bad_input.rst``: the project's own checks, each with its run on the design and its
  failure on a damaged input.

The lane's hold figures before run 11 and the top's in runs 5 to 8 are read with ideal clocks and say little, and the
top's in those runs come from the pre-tree timing model and are not trusted (``top_placement.rst``).
