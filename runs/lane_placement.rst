Lane: first synthesis, floorplan and placement
==============================================

The lane, with three FFE taps, was synthesized with hierarchy kept, LVT only, the slow corner, no adder map,
``-noabc`` and ABC's delay script (``make lane-synth``), then floorplanned, given its power grid and placed by the
project's stages (``make lane-timing``). Timing is read at SS with 5% derates, ideal clocks and placement parasitics, in func_a.

Synthesis and outline
---------------------

The lane is twice the size that the plan estimated, so the measured area sets the outline:

=========================== ================ ================
item                        plan             measured
=========================== ================ ================
cells after synthesis       28,000           55,551
cell area                                    6,724.5 um2
flip-flops (scan twins)     4,300            5,213 (+380.0 um2)
outline at 54% and 1.6:1    105 x 66 um      148.12 x 92.61 um
=========================== ================ ================

The datapath with its columns holds about 4,900 um2 of the cell area. With the outline fixed by the measured area, the top's die grows to
1,492 by 110 um.

Placement
---------

After placement the lane has 55,368 cells and 6,623 um2 (50% of the core, the synthesis buffers removed and repair
buffers added). The placed timing meets the target of -50 ps with margin:

======================= =========== =========== ==================
clock (func_a, SS)      WNS         TNS         failing endpoints
======================= =========== =========== ==================
rx_clk_a                +68.9 ps    0           0
core_clk                met         0           0
hold, ideal clocks      +11.5 ps
======================= =========== =========== ==================

Worst setup slack of each RTL unit, over the endpoints within 400 ps of failing:

=================================== =========== ==========================================================
unit                                worst slack pipeline stage
=================================== =========== ==========================================================
u_timing_recovery                   +68.9 ps    filter update at edge n+9 (``phase``, ``integrator``)
u_datapath/g_column.u_ffe           +135.1 ps   FFE sum into R4
u_margining                         +135.2 ps   mismatch count of the dwell
dec_data (port, 575 ps budget)      +166.6 ps   R8 to the north pins
u_adaptation                        +185.8 ps   gradient and accumulator update
u_datapath/g_slicer_group           +211.8 ps   speculative slicers into R5
u_datapath/u_resolve                +342.4 ps   prefix maps into R6 and R7
=================================== =========== ==========================================================

The worst path runs from ``u_timing_recovery/pd_negative[2]`` through the filter's product and 16-bit sum to
``phase[12]``, 18 gates in one cycle, so the PI filter's edge n+9 update is the stage to pipeline first if the
tree and routing take the 69 ps. The next group starts at ``u_sequencer/mode``, a broadcast net that feeds the phase
detector's error signs (edge n+8). The word select (R8) has more than 400 ps to spare.

.. image:: lane_placement.png

Colours: FFE columns blue, slicers orange, word select green, the rest of the datapath (R1, R2, prefix resolve) red,
adaptation purple, timing recovery brown, margining pink, register file cyan, configuration endpoint olive,
sequencer dark brown. The M6 bands left to the top are yellow, the M6 straps black.

Data flows north as planned through FFE, slicers and resolve, but the placer puts the control units and the
endpoint along the north edge, drawn by the link pins at the north centre, and not in the middle. The decision
registers therefore sit in the middle of the lane and their lines cross the control units for about 35 um. The
decision budget still has 167 ps, but a placement region for the control units is the fix if it shrinks.

Not run
-------

Clock tree, routing, scan replacement and stitching, the func_b and shift modes' slack, and the fast corner. Port
timing against the pins (AFE) is ideal here and changes once the tree adds its insertion.
