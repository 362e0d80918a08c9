Lane with two FFE taps: outline, scan and placement
===================================================

The two-tap lane was synthesized by the same settings as before (``make lane-synth``), floorplanned from its measured
area, given scan flip-flops and the power grid, globally placed, stitched into six scan chains and legalized
(``make lane``, stages up to ``4_place.odb``). Timing here is func_a with 5% derates, ideal clocks and placement
parasitics.

Outline
-------

The outline follows the rule of the physical design description: 54% of the cell area with every flip-flop counted
as its scan twin, 1.6 to 1, long edge south.

=============================== ===================== ======================
item                            three taps (run 3)    two taps
=============================== ===================== ======================
cells after synthesis           55,551                49,025
cell area                       6,724.5 um2           5,914.5 um2
scan twins                      +380.0 um2            +347.7 um2
core                            145.96 x 90.45 um     137.11 x 85.05 um
die                             148.12 x 92.61 um     139.27 x 87.21 um
M6 bands for the top            15                    14
=============================== ===================== ======================

The die is 8.85 um narrower and 5.40 um lower than the three-tap lane, and the pin columns, the bands and the strap
pitch follow from the same scripts. The top's floorplan must take the new size.

Scan
----

After the floorplan an odb script (``flow/lane_scan_replace.tcl``) rebuilds every ``DFFHQNx1`` as ``SDFHx1`` under
the same name. Both have only QN, so each link of a chain inverts. 4,769 flip-flops are swapped. The clock switch's
four falling-edge synchronizers and the two catch flip-flops with asynchronous clear are other cells and stay plain,
and so do the four synchronizer stages of the two reset blocks, which test_mode bypasses.

After global placement ``flow/lane_scan_stitch.tcl`` cuts the lane into six slices of equal flip-flop count from west
to east and runs each chain down the west half of its slice and up the east half, in bands of 2.7 um. scan_in and
scan_out get a BUFx4 at the pin, and scan_en reaches the scan enables and the two clock gates behind its own buffer.
Every synchronizer's first stage takes its scan input from a flip-flop of its own clock and feeds its own second stage
next, so no chain ends on a first stage (``lane_scan_crossings.rst`` says why). The chain list for the shift
simulation is ``build/flow/rxeq_lane/scan_chains.txt``: a line ``chain N scan_in[N] scan_out[N] LENGTH`` and then
the flip-flops from scan input to scan output, as named in the netlist. Each flip-flop inverts, and the port buffers
do not. The stitched database and netlist are ``4_2_scan_stitch.odb`` and ``.v``, and the CI checks the lane there,
since before the stitching every scan input and enable is open.

=============== ===== ===== ===== ===== ===== =====
chain           0     1     2     3     4     5
=============== ===== ===== ===== ===== ===== =====
flip-flops      798   792   792   796   798   793
=============== ===== ===== ===== ===== ===== =====

scan_en is held by case analysis in every mode, and repair_design leaves a constant net alone, so the first placement
left 4,771 enables on one BUFx4 (about 5 pF). The placement stage frees the case value for ``repair_design``, which
then built a tree of 70 buffers.

Placement
---------

=============================== ==================
item                            value
=============================== ==================
cells                           48,704
cell area                       6,167 um2
utilization                     53% (floorplan check 52.5%, at most 62%)
setup WNS, rx_clk_a, SS         +49.2 ps
setup TNS                       0
hold, ideal clocks, FF          +1.8 ps (not read)
=============================== ==================

The worst path starts at ``u_sequencer/mode`` and runs through the phase detector's error signs
(``u_timing_recovery/g_pair[4].u_error_first``) into ``pd_one`` at edge n+8, followed by ``pd_two`` and the
margining unit's mismatch count. An earlier placement of the same netlist, before the stitching moved into the global
placement stage, met this path with +80.5 ps, so placement alone moves it by about 30 ps. The floorplan check passes on
the placed lane, chains included.

.. image:: lane_two_taps_placement.png

Colours as in ``lane_placement.rst``. The control units and the endpoint again stand in the north half, and the code
registers of margining and timing recovery are far from the AFE code pins at the south centre (see
``lane_route.rst`` for what that costs).
