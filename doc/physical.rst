Whanganui-RXEQ physical design
==============================

The lane (``rxeq_lane``) is hardened once and placed eight times in a row along the south edge of the top
(``rxeq_top``). Each lane takes its AFE's samples at its south edge and delivers decisions at its north edge, and data
flows north through it. A strip north of the lanes holds the lane links, the packet decoder and the packet encoder. The
eight eye-map engines sit with their SRAMs in two groups of four at the ends of the row. The lane routes M1 to M6, the
top routes to M7, and M8 and M9 carry power.

The sizes in this document are estimates made before the first synthesis and are marked as such. Measured figures from
synthesis and from the placed and routed layouts replace them as they become available. No figure here is a result.

Lane outline
------------

The lane outline has an aspect ratio of 1.6 to 1 with the long edge south. It is sized for a starting utilization of 54%
of the first synthesis's cell area, scan flip-flops included. For a cell area A the height is sqrt(A / (0.54 x 1.6)) and
the width is 1.6 times the height.

========================== ================================= ================ ==========
figure                     arithmetic                        value            basis
========================== ================================= ================ ==========
cells                                                        28,000           estimate
outline                                                      105 x 66 um      estimate
aspect ratio               105 / 66                          1.59
core area                  105 x 66                          6,930 um²
cell area at 54%           0.54 x 6,930                      3,740 um²
average cell               3,740 / 28,000                    0.134 um²
scan flip-flops            4,300 x 0.36 um² (SDFHx1)         1,570 um²        estimate
rows                       66 / 0.27                         244
column pitch               105 / 32                          3.28 um
========================== ================================= ================ ==========

The outline is set again from the first synthesis's measured cell area by the same rule, and the figures below that
depend on it (pin steps, die width, lane positions) follow. The first synthesis with two FFE taps measured:

============== ============================================ ================== ============================
figure         arithmetic                                   value              run
============== ============================================ ================== ============================
cells                                                       49,025             lane_ffe_taps.rst
cell area                                                   5,914.5 um²        lane_ffe_taps.rst
scan twins                                                  +347.7 um²         lane_two_taps_placement.rst
core           (5,914.5 + 347.7) / 0.54, at 1.6 to 1        137.11 x 85.05 um  lane_two_taps_placement.rst
die            the core and its margin                      139.27 x 87.21 um  lane_two_taps_placement.rst
============== ============================================ ================== ============================

The planned sizes are now the measured ones: 49,025 cells for the lane and 23,051 for the top's own logic, both at
synthesis (runs/lane_ffe_taps.rst breaks the lane down by unit). The estimates of about 28,000 and 16,000 were low by
75% and 44%. The size ceiling that sign-off scales stays at twice the estimate, 56,000 cells for the lane and 32,000
for the top, because synthesis settings alone move the count by half.

The estimates below are kept as the plan's reasoning; the lane's floorplan scripts derive every position from the
measured outline.

Lane pins
---------

Symbol k of a word occupies column k of the lane, numbered west to east. Every signal pin is on M5 (vertical, 0.048 um
track pitch). The supply pins are the lane's M6 straps.

============ ======================================================== ====== ==========================================
edge         ports                                                    pins   position
============ ======================================================== ====== ==========================================
south        ``afe_sample[6k+5:6k]``, ``afe_margin[k]``               7 x 32 over column k, the seven together
south        ``afe_interp_code``, ``afe_margin_phase``,               18     centre
             ``afe_margin_offset``
south        ``rx_clk_a``, ``rx_clk_b``                               2      centre
north        ``dec_data[2k+1:2k]``                                    2 x 32 over column k
north        ``dec_valid``, ``rx_clk_out``                            2      centre of the decision row
north        ``cfg_in_*``, ``cfg_out_*``                              36     middle
north        ``core_clk``, ``core_rst_n``, ``rx_rst_n``, ``rate_sel`` 4      middle
north        ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in``,   15     middle
             ``scan_out``
============ ======================================================== ====== ==========================================

The south edge carries 244 pins on 105 um, or 0.43 um each. The largest pitch in whole M5 tracks at which they fit is
8 tracks (0.384 um). A column group then takes 7 x 0.384 = 2.69 um and the centre group of 20 pins 7.7 um, 93.7 um in
all, and the remaining 11.3 um is spread between the groups. The 16 groups on each side of the centre group step by
(52.5 - 3.84) / 16 = 3.04 um instead of 3.28 um, so a group lies at most 3.7 um from the centre of its column.

The north edge carries 121 pins, or 0.87 um each, at the same pitch. The middle group (36 + 4 + 15 pins with
``dec_valid`` and ``rx_clk_out`` at its centre) is 57 x 0.384 = 21.9 um wide. The 32 pairs of decision pins fill the
rest of the edge with a step of (105 - 21.9) / 32 = 2.6 um, so a decision pin lies at most 10.6 um from its column,
next to the middle group. Both offsets are small against the 22 um height of a placement region.

Placement
---------

The lane is divided into thirds from south to north, following the datapath pipeline.

============= ============ ===========================================================================================
region        height       contents
============= ============ ===========================================================================================
south third   0 to 22 um   R1 to R4 (sample register and FFE), the AFE input hold delay cells, the AFE code flip-flops
                           along the edge, the clock switch beside the clock pins
middle third  22 to 44 um  R5 to R7 (speculative slicers and resolve), and at the centre the adaptation, timing
                           recovery and margining units, where the taps of every fourth symbol and the coefficient
                           broadcast are shortest
north third   44 to 66 um  R8 (word select and decision registers) along the edge, one select-state copy for each
                           group of eight columns, the configuration endpoint and the ``core_clk`` test mux under the
                           middle pins
============= ============ ===========================================================================================

The heights follow the estimated outline.

Routing layers
--------------

The lane routes M1 to M6. Over the lane a third of the M6 tracks is left to the top as bands 2 um high in every 6 um,
which are routing blockages for the lane and free in its abstract. The lane's M6 straps lie outside the bands. M6 runs
east-west, so the bands carry the top's routes along the lane row. M7 is vertical and crosses the lane anywhere.

============================== ========================= ==============
figure                         arithmetic                value
============================== ========================= ==============
M6 track pitch                                           0.064 um
tracks in one band             2 / 0.064                 31
bands over the lane            87.21 / 6                 14
M6 tracks left to the top      14 x 31                   434
M6 tracks kept by the lane     14 x 4 / 0.064            about 875, less its straps
============================== ========================= ==============

Over lane 0, and likewise lane 7, the request and report interfaces of four eye-map engines pass, about 40 bits each
way per engine or 320 wires. They have 434 free M6 tracks over the lane and about 207 M6 tracks in the strip north of
it (104.49 - 91.21 = 13.28 um, / 0.064). The first plan counted 11 bands on the estimated lane height of 66 um.

Power grid
----------

============ ============== ==========================================================================================
level        layer          use
============ ============== ==========================================================================================
lane         M1, M2         followpins along every row
lane         M5             vertical straps
lane         M6             horizontal straps outside the free bands, which are also the lane's supply pins
top          M7             straps 0.544 um wide at a 10.8 um pitch over the whole die, crossing the lanes' M6 straps
top          M8             straps 1.6 um wide at a 6.4 um pitch, half of M8, which carries no signal
top          M9             straps 1.6 um wide at a 50 um pitch, fed at the bumps
top          M6 to M8       macro grid joining each lane's M6 straps to M8
top          M4 to M8       macro grid joining each SRAM's M4 stripes to M8
top          M1, M2         followpins in the top's own rows, joined to M7 by via stacks two cuts wide
============ ============== ==========================================================================================

Strap widths and pitches are set against the static IR budget below. Every via array from V6 up has a cut pitch
(78 nm on V6 and V7, 114 nm on V8), because pdngen's default arrays put the 32 nm cuts 34 nm apart against the
deck's 45 nm. The M8 pitch was 20 um up to run 19. On run 19's grid the lanes' M6 straps carried most of the drop
(1.8 of 2.78 points on VDD), and M8 the next 1.2 points, so M8 was packed from 20 um to 6.4 um, which cost no
signal track (runs/top_grid_ir.rst). The stacks from the followpins to M7 are two cuts wide. Across the whole
0.544 um strap, their pads on M3 and M5, which run north and south, closed 14 tracks under every strap on every row,
and the router's last faults of run 30 sat on them (runs/top_grid_stacks.rst).

Top floorplan
-------------

The eight lanes stand in a row 4 um from the south edge of the die, unrotated, with 8 um channels between them. The
SRAMs (``fakeram_256x128``, 16.72 by 84 um) stand in two groups of four, lanes 0 to 3 at the west end and lanes 4 to 7
at the east end. They are not rotated (R0 or MY) because their pins and supply stripes are on M4, which is horizontal.
R0 puts the pins on the west edge and MY on the east edge, and each SRAM faces its engine across the channel on its pin
side. The engines of SRAMs 3 and 4 therefore stand in the channels between their groups and the end lanes. Every gap
between neighbouring macros in the row, lane channels and engine channels alike, is at most 10 um, which is the limit
for the top's channels. The floorplan cuts the rows 1.08 um from every macro, but the tap insertion cuts them again at
its default halo of 2 um, so an engine channel holds 5.7 to 5.9 um of rows beside its SRAM and each engine also takes
part of the strip north of its group. Each engine sits beside its SRAM, so the 266-bit SRAM interface stays local, and
only the engine's request, report and response interfaces cross the die. The packet encoder's grant, which is the ready
of every response source, is a register at the centre, so no path between an engine or a lane link and the encoder
crosses the die more than once in a cycle. Global placement keeps the encoder's and the decoder's cells in a region 160
um wide under the management pins, because placed by wire length alone each select gate of the encoder's response mux
stands beside its source, and the decoder's gates drift toward the engines and lane links that they serve. The lane row
from lane 0's west edge to lane 7's east edge has no placement rows, and the strip under the lanes holds only the AFE
ports' buffers, so repeaters of nets that cross the die stand in the strip north of the lanes.

The die height is set by the SRAM with a 4 um halo above and below it. The strip north of the lanes holds the lane links
over their lanes and the packet decoder and encoder at the centre under the management pins. Decision lines run about
20 um from the lanes' north pins to the die edge. A band of SRAMs between the lanes and the north edge would add about
100 um to every decision line and would be less than 20% used, so it is not used.

================================ ================================== =================== ==========
figure                           arithmetic                         value               basis
================================ ================================== =================== ==========
lane row                         8 x 105 + 7 x 8                    896 um              estimate
SRAMs of one group               4 x 16.72                          66.9 um
die width                                                           1,130 um            estimate
each end of the row              (1,130 - 896) / 2                  117 um
engines, channels and halos      117 - 66.9                         50 um per end
die height                       84 + 2 x 4                         92 um
north of the lanes               92 - 4 - 66                        22 um
strip of cells                   22 - 4 (keep-out along the lanes)  18 um
lane step                        105 + 8                            113 um
lane N, south-west corner        (117 + 113 N, 4)                                       estimate
die area                         1,130 x 92                         0.104 mm²           estimate
top's own cells                  16,000 x 0.134 um²                 2,140 um²           estimate
strip area                       896 x 18                           16,100 um²
================================ ================================== =================== ==========

The measured lane outline (139.266 by 87.21 um) replaced the estimates. The top floorplan (``flow/top_floorplan.tcl``)
builds the row from the west. Lane origins step by 0.432 um, so lane 0 stands at the last step that leaves at most
10 um after SRAM 3, and SRAM 4 at the last step that leaves at most 10 um after lane 7. Between two SRAMs the engine
channel is 9.936 um (23 steps).

================================ ============================================ ===================
figure                           arithmetic                                   value
================================ ============================================ ===================
SRAM step                        16.72 + 9.936                                26.656 um
SRAM 3, east edge                1.08 + 3 x 26.656 + 16.72                    97.768 um
lane 0, west edge                97.768 + 10, down to a 0.432 um step         107.568 um
lane pitch                       139.266 + 8, up to a 0.432 um step           147.312 um
lane 7, east edge                107.568 + 7 x 147.312 + 139.266              1,278.018 um
SRAM 4, west edge                1,278.018 + 10, down to a 0.432 um step      1,287.792 um
SRAM 7, east edge                1,287.792 + 3 x 26.656 + 16.72               1,384.48 um
die width                        core up to a whole site, 1.08 um margins     1,385.586 um
die height                       4 + 87.21 + 12 + margins, whole rows         104.49 um
strip north of the lanes         104.49 - 4 - 87.21                           13.28 um
die area                         1,385.586 x 104.49                           144,780 um² (core 141,566 um²)
================================ ============================================ ===================

The fifteen gaps of the row, west to east:

================================ ============ ============================================================
gap                              width        holds
================================ ============ ============================================================
SRAM 0 to 1, 1 to 2, 2 to 3      9.936 um     engines of maps 0 to 2
SRAM 3 to lane 0                 9.800 um     engine of map 3
lane to lane, seven              8.046 um     no rows over the lanes' height
lane 7 to SRAM 4                 9.774 um     engine of map 4
SRAM 4 to 5, 5 to 6, 6 to 7      9.936 um     engines of maps 5 to 7
================================ ============ ============================================================

The floorplan check measures every gap against 10 um, and the lane channels against 8 um as well.

The die is 256 um wider and 12.5 um taller than estimated, because the two-tap lane measured 139.27 by 87.21 um
against the planned 105 by 66 um.

Static IR drop
--------------

The drops of the two levels add, so the limit of 3% per rail is shared: 0.5% to the lane, from its M6 supply pins to its
cells, and 2.5% to the top, from the bumps to the lanes' pins and to its own cells. Drop is taken at the typical corner
(0.70 V). Each eye-map SRAM is counted at 3 mW.

The first split gave the lane 1.0% and the top 2.0%, before any layout. The routed lane (run 17) measured 0.226%, fed
over its M6 straps, so the lane's share became 0.5%, twice its measured drop, and the top took the other 2.5%. The top
of run 19 measured 2.78% on VDD and 2.99% on VSS, so the new split alone does not close it.

============= ====== =========== ==============================================================================
level         share  at 0.70 V   fed from
============= ====== =========== ==============================================================================
lane          0.5%   3.5 mV      its M6 straps
top           2.5%   17.5 mV     M9 bumps at a 50 um pitch for each rail
both          3.0%   21 mV
============= ====== =========== ==============================================================================

The eight SRAMs draw 24 mW, 4.3 mA each at 0.70 V. The power of the lanes and of the top's own cells comes from each
level's power run, which has not been made yet.

Clocks
------

``rx_clk_a`` and ``rx_clk_b`` enter at the centre of the south edge, and the clock switch's AO222 is placed beside their
pins. The rx tree is built from the AO222's output and serves ``func_a``, ``func_b`` and ``shift`` alike. The clock gates
of the adaptation and margining units stand at the roots of their branches. ``rx_clk_out`` leaves on a branch of the same
tree that is balanced to the decision registers, so its edge at the lane's pin stands for the mean clock arrival at those
registers. Its pin is in the middle of the decision row. In ``shift``, ``scan_clk`` reaches the same tree through the
AO222.

``core_clk`` enters in the middle of the north edge and passes the AO22 test mux, which the tree stage places in the
middle of the span of the tree's taps, next to the port. At the top, the ``core_clk`` trunk is a spine of BUFx16f
stages about 105 um apart along the strip north of the lanes, six each way, routed at the default width with twice the
default spacing. Each lane pin, each SRAM clock pin and each group of the top's registers taps the nearest stage, and
each group's tap drives one BUFx8 for every cluster of up to 24 registers. The trunk is balanced to the lanes'
``core_clk`` pin latency, which is measured after the lane's clock tree. The delay chains ahead of the taps are set on
placement estimates at the tree stage and set again on the global routes. In ``shift`` the AO22 passes ``scan_clk`` to
the same tree, which takes it at B1 straight from its port. ``scan_clk`` reaches the lanes' pins on a binary tree of
BUFx12 stages along the strip, and its lane taps carry delay chains set against the top's registers at the tree stage,
on the global routes and on the extracted wires of the ECO stage, each lane counted with its own latency from
``scan_clk`` to its core side. The ECO stage's shift session estimates the tap nets that it edits until they are
routed, so a last round repairs hold in ``shift`` once more on the ECO's routed wires.

====================================== ======== =========================================== ==================
item                                   limit    arithmetic                                  estimate
====================================== ======== =========================================== ==================
rx insertion, lane pin through switch  350 ps   (AO222 60 ps + tree and gates 240 ps)       315 ps
                                                x 1.05 derate
rx skew, each of func_a and func_b     80 ps    one tree for every case setting
``core_clk`` insertion, top root, flat 600 ps   top trunk + lane's ``core_clk`` pin latency
``core_clk`` skew, flat                100 ps
====================================== ======== =========================================== ==================

The rx insertion estimate leaves 35 ps. The AO222 delay is an estimate at SS, and the insertion and skew of every mode
are measured with derates after the first clock tree run.

Port budgets
------------

Setup uncertainty is 3% of the period (30 ps for ``rx_clk_a``, 60 ps for ``rx_clk_b`` and ``core_clk``) and hold
uncertainty is 10 ps. The AFE ports are timed from the rx clock at the pin. The other ports are timed from the mean
clock arrival at their registers.

The lane's budgets are derived from the top's. The top's AFE pins lie 4 um south of the lane's and the top buffers clock
and data alike, so the AFE inputs keep the top's figures, and the AFE outputs leave 20 ps to the top's output buffer.
The decision lines cross about 20 um of the top, so the lane leaves 25 ps of the decision budget to the top.
``rx_clk_out`` crosses the top beside them and reaches the die edge with them. The configuration link is registered at
both ends and each side takes half of the ``core_clk`` period.

======================= ==== ===================== =================== ============================== ====================
interface               mode top budget            lane budget         left inside the lane           planned use
======================= ==== ===================== =================== ============================== ====================
AFE inputs (224)        A    valid 450 ps after    same                hold needs about 210 ps of     5 to 6 delay cells
                             the edge, earliest                        delay at FF                    per input, 1,300 a
                             change 0                                                                 lane
AFE inputs              B    valid 900 ps          same
AFE outputs (18)        A    400 ps before the     420 ps              1,000 - 420 - 315 - 30         140 ps of clock to
                             capturing edge                            = 235 ps                       output and buffer
AFE outputs             B    800 ps                820 ps              2,000 - 820 - 315 - 60
                                                                       = 805 ps
decisions (65)          A    550 ps output delay   575 ps              1,000 - 575 - 30 = 395 ps      R8 at the north
                                                                                                      edge, 66 ps clock
                                                                                                      to output
decisions               B    1,100 ps              1,125 ps            2,000 - 1,125 - 60 = 815 ps
configuration link (36) both                       1,000 ps in and out 2,000 - 1,000 - 60 = 940 ps    registered at both
                                                                                                      ends
management (68)         both 900 ps in and out                         top: 2,000 - 900 - 60          registered at the
                                                                       = 1,040 ps                     port
======================= ==== ===================== =================== ============================== ====================

The time left inside the lane for the AFE outputs is the period less the lane budget, the rx insertion (315 ps) and
the setup uncertainty. The hold figure of the AFE inputs is the capture clock's insertion at FF plus the register's hold
time and the hold uncertainty, because data may change at the clock edge at the pin. Counted from the clock pin instead of the mean arrival, the decision path would
carry the rx insertion as well and mode A would miss by about 50 ps. At the top the lane is timed by its Liberty model,
so the decision budget is checked by flat timing of the top with all eight lanes.

Latency and cells
-----------------

=========================================== ============ ========= ==============================================================
item                                        limit        plan      note
=========================================== ============ ========= ==============================================================
latency from ``afe_sample`` to ``dec_data`` 10 cycles    8 cycles  R1 to R8, 8 ns in mode A and 16 ns in mode B
SLVT share                                  28% of cells LVT first SLVT only where timing repair needs it, measured at each level
starting utilization                        54%          54%       lane core
gaps between macros in the row              10 um        8 um      8 um between lanes, 9.774 to 9.936 um beside the SRAMs
=========================================== ============ ========= ==============================================================

Estimates and what replaces them
--------------------------------

============================================== ===============================================================
estimate                                       replaced by
============================================== ===============================================================
lane cells, cell area, outline                 the first synthesis's measured cell area
pin steps, lane positions, die width           the floorplan built from the measured outline
top cell area                                  the top's first synthesis
AO222 delay, rx insertion 315 ps               insertion and skew measured after the first clock tree run
``core_clk`` trunk latency                     the lane's measured ``core_clk`` pin latency
decision path figures                          flat timing of the top with all eight lanes
hold delay cells                               the lane's hold repair at FF
IR drop                                        each level's power and IR runs
============================================== ===============================================================

The SRAM macro has a timing view at the typical corner only. Top timing through it at SS and FF carries a 10% derate
and is an estimate until a view for those corners exists.
