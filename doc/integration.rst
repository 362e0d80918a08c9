Whanganui-RXEQ integration notes
================================

``rxeq_top`` is handed to the die top as a hard macro. It sits between the eight AFE lanes of one receive direction,
which face its south edge, and the transmit side and the management block, which face its north edge. It contains
eight hardened lanes (``rxeq_lane``) in a row along its south edge, the management interface, the configuration links
to the lanes and eight eye-map engines, each with one ``fakeram_256x128``. The die is 1,385.59 by 104.49 um
(144,780 um²) and the lane 139.27 by 87.21 um.

The block is signed off. Run 45's lane and the top built on it pass their sign-off runs and every check of the
project's own, as the sign-off record gives them. Figures in these notes that name no run are read
from run 45's lane and top. A figure that names an earlier run was not read again on run 45, whose lane RTL, shift
constraints, top floorplan, ``core_clk`` tree and ECO stages differ from that run's.

Views
-----

``make views`` copies the hand-off views of both levels from the build into ``build/views/`` and writes a README
there that names each file's stage, database and date and the commit of the checkout. Nothing in that folder is
committed.

====================== ============================ ========================= ====================================
view                   lane                         top                       rests on
====================== ============================ ========================= ====================================
GDS                    ``rxeq_lane.gds``            ``rxeq_top.gds``          the kit's cell layouts. The top's
                                                                              GDS draws the lane once and leaves
                                                                              the SRAM cell empty, since the kit
                                                                              has no layout for it.
abstract (LEF)         ``rxeq_lane.lef``            not written               pins, with M1 to M6 obstructed but
                                                                              for the pin rows, straps and M6
                                                                              bands
timing model (Liberty) ``rxeq_lane_ss.lib``,        not written               one session a corner, on the
                       ``_tt.lib``, ``_ff.lib``                               extracted wires
netlist (Verilog)      ``rxeq_lane.v``,             ``rxeq_top.v``,           the final database. The ``_pg``
                       ``rxeq_lane_pg.v``           ``rxeq_top_pg.v``         netlists carry VDD and VSS.
parasitics (SPEF)      ``rxeq_lane.spef``           ``rxeq_top.spef``         the kit's one set of RC rules, so
                                                                              one SPEF serves SS, TT and FF
constraints (SDC)      ``func_a``, ``func_b``,      ``func_a``, ``func_b``,   the sign-off command's procedure for
                       ``shift``                    ``shift``                 port budgets (``at_mean_arrival``)
====================== ============================ ========================= ====================================

Setup is timed at SS (0.63 V, 100 C) and hold at FF (0.77 V, 0 C), with 5% derates on cells and wires. Power and
static drop are taken at TT (0.70 V, 25 C). The lane's Liberty models are written in one OpenROAD session for each
corner, because with several corners in one session the fast model takes the slow corner's delays. Each model joins
the lane's functional arcs with the ``scan_clk`` arcs of its shift model, and ``rx_clk_out`` is one positive unate arc
from each of ``rx_clk_a``, ``rx_clk_b`` and ``scan_clk``. Top timing through the lanes rests on these models. Top timing
through the SRAM rests on its typical-only model with a 10% derate each way and is an estimate.

Pin map
-------

The top is placed unrotated (R0) with its south edge toward the AFE. Every signal pin lies on the south or north edge
and is 0.096 um deep. Lane N's origin is at (107.568 + 147.312 N, 4.0) um, and each of its pins at the top stands on
the x of the lane pin that it feeds, so lane N's pins are those of lane 0 moved east by 147.312 N um. The figures are
read from run 45's final database.

=========== ========================= ===== ===== ============================================== =====================
edge        interface                 pins  layer order, west to east                          x of lane 0, um
=========== ========================= ===== ===== ============================================== =====================
south       AFE samples, lane N       224   M5    32 columns. Column k holds ``afe_sample[6k]``  110.028 to 169.980,
                                                  to ``[6k+5]`` and then ``afe_margin[k]``,      184.428 to 244.380
                                                  0.192 um apart. Columns stand 3.92 um apart,
                                                  0 to 15 west of the centre group and 16 to 31
                                                  east of it.
south       AFE codes, clocks, lane N 20    M5    ``afe_interp_code[0]`` to ``[6]``,             175.740 to 179.388
                                                  ``rx_clk_a``, ``rx_clk_b``,
                                                  ``afe_margin_phase[0]`` to ``[5]``,
                                                  ``afe_margin_offset[0]`` to ``[4]``, 0.192 um
                                                  apart
north       decisions, lane N         64    M5    ``dec_data[2k]`` and ``dec_data[2k+1]`` over   110.508 to 169.500,
                                                  column k                                       184.908 to 243.900
north       lane N control            4     M5    ``rx_clk_out``, ``dec_valid``, ``rx_rst_n``,   177.180 to 177.948
                                                  ``rate_sel``
north       common                    177   M7    ``core_clk``, ``core_rst_n``,                  670.288 to 715.344
                                                  ``mgmt_in_data[0]`` to ``[31]``,               (one group for the
                                                  ``mgmt_in_ready``, ``mgmt_in_valid``,          whole die)
                                                  ``mgmt_out_data[0]`` to ``[31]``,
                                                  ``mgmt_out_ready``, ``mgmt_out_valid``,
                                                  ``scan_clk``, ``scan_en``, ``scan_in[0]`` to
                                                  ``[51]``, ``scan_out[0]`` to ``[51]``,
                                                  ``test_mode``, 0.256 um apart
face        supply                    56    M9    28 VDD and 28 VSS straps (Power)
=========== ========================= ===== ===== ============================================== =====================

Each lane thus has 244 pins on the south edge and 68 on the north edge. The M5 pins are 0.024 um wide and the M7 pins
0.032 um. The top's AFE pins lie 4 um south of the lane's, and its decision pins 13.28 um north of the lane's,
across the strip north of the lanes. Port directions, widths and functions are given in the interface description (Top ports).

Clocks
------

==================== ========= ============= ============= ====================================================
clock                period    uncertainty   source        relation
==================== ========= ============= ============= ====================================================
``laneN_rx_clk_a``   1.000 ns  30 ps, 10 ps  AFE divider   mode A, asynchronous to the other lanes and to
                                                           ``core_clk``
``laneN_rx_clk_b``   2.000 ns  60 ps, 10 ps  same divider  mode B, meets ``laneN_rx_clk_a`` only at the lane's
                                                           clock switch
``core_clk``         2.000 ns  60 ps, 10 ps  PLL           asynchronous to every lane
``scan_clk``         10.000 ns 300 ps, 10 ps tester        shift only, 100 MHz at most
``laneN_rx_clk_out`` as its    as its        lane N's      generated, ``-combinational`` through the lane's
                     master    master        switch        clock buffers
==================== ========= ============= ============= ====================================================

The uncertainties are for setup and hold. The top's constraints declare no clock groups. At the top the only paths
between clocks are those of the scan ports in the functional modes, which the exceptions below bound, and every other
crossing lies inside a lane, where the lane's constraints bound it. A die-level SDC must add no blanket exception
between these clocks either.

======== ============= =========== ================================== ======================================
mode     ``test_mode`` ``scan_en`` lane clock switch                  ``laneN_rx_clk_out`` carries
======== ============= =========== ================================== ======================================
func_a   0             0           on ``rx_clk_a``                    ``laneN_rx_clk_a``
func_b   0             0           on ``rx_clk_b``                    ``laneN_rx_clk_b``
shift    1             1           both rx enables cleared            ``scan_clk``
======== ============= =========== ================================== ======================================

The rx clocks go from the top's pins straight to the lane's pins, and the top has no rx register of its own. Inside
the lane they pass the switch's AO222 and one tree to every rx register. ``rx_clk_out`` leaves the lane on a branch of
that tree balanced to the 65 decision registers, so that its edge stands for their mean clock arrival. In run 36's
flat timing it runs 41.8 to 49.7 ps ahead of that mean at SS and 17.7 to 21.4 ps ahead at FF (lane 3 the least, the
others at least 48.7 and 21.1 ps), which the decision figures below include.

======================================================= ======= ==================== ================= ========
figure                                                  limit   SS, with derates     FF, with derates  run
======================================================= ======= ==================== ================= ========
rx insertion, lane pin through the switch               350 ps  266.0 ps (func_a),   not measured      24
                                                                265.8 ps (func_b),
                                                                288.8 ps (shift)
rx skew, each mode                                      80 ps   14.3 ps              not measured      24
``laneN_rx_clk_out`` after ``laneN_rx_clk_a``, func_a           280.0 to 287.4 ps    143.5 to 147.1 ps 36, flat
``laneN_rx_clk_out`` after ``laneN_rx_clk_b``, func_b           279.8 to 287.2 ps    142.8 to 146.4 ps 36, flat
``core_clk``, mean arrival at the management registers          602.6 ps             385.1 ps          28
``core_clk`` port skew at the management registers      100 ps  156.0 ps             55.6 ps           28
``core_clk`` insertion, flat                            600 ps  580.9 ps, and        not measured      45, flat
                                                                597.9 ps in shift
``core_clk`` skew, flat                                 100 ps  63.2 ps, and         not measured      45, flat
                                                                88.8 ps in shift
======================================================= ======= ==================== ================= ========

The rx figures are the clock tree check's on the routed lane of run 24. Run 27 rebuilt that lane with the same
sign-off figures, and the check was not run on it again. The forwarded clock's figures are taken at the top's pins
over all eight lanes, from the flat timing check's log of run 36, where lane 3's is the latest. The ``core_clk``
figures at the management registers are those of sign-off's clocks check on run 28, over the 149 registers at the
management ports. The mean arrival is the one that the management budgets count from, and the port skew is the latest
arrival less that mean. At SS the latest was ``u_encoder/source_ready[4]`` at 758.6 ps, so the check failed there,
and at TT the port skew was 93.0 ps, which passed. Run 33's sign-off run passes the port skew check, and its record
gives no figure for it.

The flat ``core_clk`` figures are the clock tree check's on run 45, at SS with derates, over the top's flip-flops,
its eight SRAM clock pins and the ``core_clk`` registers of each lane (6,020 sinks). In ``func_a`` and ``func_b``
(the same trees) the SRAM clock pins arrive from 517.7 to 536.9 ps, the top's 3,860 flip-flops from 528.8 to
569.6 ps and the lanes' 2,152 registers from 546.4 to 580.9 ps. In ``shift`` the SRAM clock pins take ``scan_clk``
from 509.1 to 528.3 ps, the top's flip-flops from 520.2 to 561.0 ps and the lanes' registers from 554.3 to 597.9 ps,
2.1 ps under the limit. In run 43 a lane's registers took their clock 15 to 23 ps later in the flat design than its
view's clock tree paths gave, and in run 45 too the lanes, which the tree is balanced on through their views, are the
latest sinks in every mode.

The ``core_clk`` pin is at the north centre (x = 670.3 um) and feeds the AO22 test mux (``u_core_clock_mux/u_mux``)
alone. The flow places the mux in the middle of the span of the tree's taps, 21 um east of the pin, so that the spine
has six stages each way. The mux's output drives a spine of BUFx16f stages about 105 um apart, east and west of the
mux along the strip north of the lanes. Every leaf takes the spine stage nearest to it through a tap buffer of its own:
one on each lane's ``core_clk`` pin, one on each SRAM's clock pin and one on each group of the top's registers (at
most 150 registers within 80 um). Below a register tap, one BUFx8 drives each cluster of at most 24 nearby registers.
Delay chains of BUFx4 ahead of the taps bring every tap to the latest, the lanes counted with their own ``core_clk``
latency and the SRAMs 30 ps ahead of the registers. Every tap keeps at least one chain buffer, because the first
buffer also restores the slew of the feed from the spine. The chains are set at the tree stage on placement estimates
and set again on the global routes, whose parasitics are read again after every pass of the balance. There the
register and lane taps alone set the target, and ``scan_clk``'s lane taps are balanced again against the registers
behind the mux. The spine nets keep twice the default spacing at the default width. In ``shift`` the mux passes
``scan_clk``, which reaches its B1 straight from the port, to the same trees, and ``scan_clk`` reaches the lanes' pins
on a binary tree of its own along the strip. Each lane is counted there with its own latency from ``scan_clk`` to its
core side, which is 33 ps longer than from ``core_clk`` because the lane's ``scan_clk`` net also runs to the switch at
its south edge. The ECO stage sets the lanes' ``scan_clk`` chains once more on the extracted wires, centred on the
top's flip-flops.

Runs 43 and 45 were built with every one of these steps, and sign-off's routing and LVS checks find their layouts
clean. Run 28,
whose figures at the management registers are kept above because no later record gives them, was built with an earlier
form of the tree. Its mux stood where placement left it, at x = 750.6 um, 63.5 um east of the pin, and its spine had
seven stages west of the mux and six east of it, feeding 30 register taps. Its delay chains were set on placement
estimates alone, and its spine nets were drawn at twice the default width on M6 and M7, which the kit's rules forbid.
Three of them (``core_clk_spine_west3_net``, ``core_clk_spine_west7_net`` and ``core_clk_spine_east6_net``) are left
open in its layout, as sign-off's routing and LVS checks report, and its final SPEF holds only partial parasitics for
them.

Forwarded clock and decisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The transmit side captures ``laneN_dec_data`` and ``laneN_dec_valid`` on the rising edge of ``laneN_rx_clk_out`` that
follows the launching edge. The top's constraints put an output delay of 550 ps (mode A) or 1,100 ps (mode B) on
the decisions against ``laneN_rx_clk_out`` at the die edge, with 0 ps for hold, so at the top's pins the decisions
settle at most the period less that delay and the setup uncertainty after an edge, and change no earlier than the hold
uncertainty after it.

====== ======== ===================== ====================== ===================== ======================
mode   period   settled at the latest measured, SS, run 36   changes at the        measured, FF, run 36
                after the edge                               earliest
====== ======== ===================== ====================== ===================== ======================
A      1,000 ps 420 ps                246.4 to 251.8 ps      10 ps after the edge  65.3 to 68.5 ps
B      2,000 ps 840 ps                246.4 to 251.8 ps      10 ps after the edge  65.3 to 68.5 ps
====== ======== ===================== ====================== ===================== ======================

The measured figures are the flat timing check's over all eight lanes. The transmit side's path from the die edge to
its capture register, with the register's setup time, must fit in 550 ps (mode A) or 1,100 ps (mode B) plus the delay
that it adds to ``laneN_rx_clk_out`` on the way to that register. For hold, its data path must be no shorter than its
clock path plus the register's hold time. Routing ``laneN_rx_clk_out`` beside the decision lines with the same
buffering meets both. ``laneN_rx_clk_out`` is asynchronous to every other clock, so the transmit side moves the
decisions into its own domain by its own means (an asynchronous FIFO, for example).

Port budgets
------------

The AFE ports are timed from the rx clock at the top's pin. The management ports are timed from the mean ``core_clk``
arrival at their registers, and the decisions against the forwarded clock at the die edge. The lane's budgets were
derived from the top's, as the physical design description gives them (Port budgets).

======================= ===== ========================== ======================== ===================================
interface               mode  top                        lane                     split
======================= ===== ========================== ======================== ===================================
AFE inputs (224 a lane) A     valid 450 ps after the     the same                 the top's AFE pins lie 4 um south
                              edge, earliest change at                            of the lane's, and the top buffers
                              the edge                                            clock and data alike
AFE inputs              B     valid 900 ps after the     the same
                              edge
AFE outputs (18 a lane) A     400 ps before the          420 ps                   20 ps to the top's output buffer
                              capturing edge
AFE outputs             B     800 ps                     820 ps                   20 ps to the top's output buffer
decisions (65 a lane)   A     550 ps against             575 ps against the mean  25 ps to the top's 20 um of wire
                              ``laneN_rx_clk_out``       arrival at the decision
                                                         registers
decisions               B     1,100 ps                   1,125 ps                 25 ps to the top's 20 um of wire
link (36 a lane)        A, B  inside the top             1,000 ps in and out      each side takes half the
                                                                                  ``core_clk`` period
management (68)         A, B  900 ps in and out          none                     registered at the port
``laneN_rate_sel``      all   350 ps to the lane's       250 ps                   100 ps to the strip's route
                              synchronizer, no hold
``laneN_rx_rst_n``      A, B  600 ps, no removal check   500 ps                   100 ps to the strip's route
``core_rst_n``          A, B  1,100 ps, no removal check 500 ps                   600 ps of buffered route across
                                                                                  the die to all eight lanes
``scan_in``             A, B  5,000 ps from the port,    the same                 half a ``scan_clk`` period
                              hold checked
``scan_out``            A, B  no setup check, hold       the same
                              checked
every port              shift 3,000 ps in and out        3,500 ps                 the top's scan pins stand up to
                              against ``scan_clk``                                550 um from a lane
======================= ===== ========================== ======================== ===================================

Every input is driven by ``BUFx4_ASAP7_75t_L`` at both levels. The top's outputs carry 3 fF (AFE), 8 fF (decisions
and ``laneN_rx_clk_out``) and 5 fF (the rest, and the AFE outputs in ``shift``). The lane's loads add the top's wire to
the pin: 4 fF on the AFE outputs, 12 fF on the decisions and ``rx_clk_out``, and 5 fF on the link and scan outputs. A
heavier load or a weaker driver at the die top needs the top to be timed again.

Rate switch and resets
----------------------

Rate switch
~~~~~~~~~~~

``laneN_rate_sel`` (0 for mode A, 1 for mode B) is asynchronous and may change at any time. Two flip-flops on the
lane's switched clock synchronize it, and when the synchronized value differs from the current mode the lane runs a
fixed sequence, with edges counted at ``laneN_rx_clk_out`` (the specification, Rate switch):

1. At edge F ``laneN_dec_valid`` falls and ``laneN_dec_data`` reads 0. Adaptation and timing recovery stop, and a
   running margin scan is aborted without a report for its unfinished dwell.
2. Edges F+1 and F+2 are the old clock's last two. ``laneN_rx_clk_out`` then stays low while the switch hands over,
   with no pulse narrower than 450 ps (at ``rx_clk_out`` 479 ps at SS and 491 ps at FF on run 27's lane, the rate
   switch check).
3. The new clock runs. Edge F+8 is its sixth rising edge, at which the mode changes, the new mode's presets are loaded
   (``laneN_afe_interp_code`` takes the preset phase) and the word captured is word 0 of the new mode.
4. ``laneN_dec_valid`` rises with the decisions of word 0 at edge F+15.

The AFE must deliver samples of the new rate on the new clock by edge F+8, because earlier words are not used.
Configuration accesses wait while the clock is switched and complete on the new clock, and none is lost. A write to a
live value that completes before edge F+8 is overwritten by the preset, so software writes both preset sets before the
first switch. A change of ``laneN_rate_sel`` back before edge F+8 does not shorten the sequence, which starts again
once it has finished. After an aborted scan, STATUS bit 6 is set and software starts the scan again. The lane of run
33's top (run 27) passes the rate switch check at SS and FF with the layout's delays. Its switch alone makes 40 switches
from A to B and back with the specified edge sequence, and in the short form of the lane testbench's ``rate_switch``
run the decisions match the reference model from word 0 of the new mode after every switch.

Resets
~~~~~~

Both reset pins are asynchronous and active low. Each domain catches a pulse in a flip-flop with asynchronous clear
and synchronizes assertion and release through two more flip-flops, so a pulse shorter than a clock period still gives
a full reset (the specification, Resets). When the pin falls between edges E0 and E1 of the domain's clock, its
handshake registers are cleared at E3 and its logic at E4. After the pin rises, both resets are released at E8,
counting E1 as the first rising edge after the rise, and the clock must run for these edges. In ``test_mode`` the pins
drive the resets directly.

================== =============================================================================================
reset alone        effect at the pins
================== =============================================================================================
``core_rst_n``     The packet decoder and encoder, the lane links, the eye-map engines and the core side of every
                   lane are reset, and every lane's configuration FIFOs are emptied. Responses and dwell reports in
                   flight are lost, and every eye map is cleared. The rx sides keep their registers, adaptation and
                   decisions, so ``laneN_dec_valid`` stays high and ``laneN_rx_clk_out`` keeps running.
``laneN_rx_rst_n`` Lane N's rx side and its configuration registers return to their reset values and its FIFOs are
                   emptied. Its core side answers every request that it had accepted and not answered, in order, and
                   every request that arrives during the reset, with an error response. The other lanes and the
                   management interface run on. Software writes lane N's registers again and restarts adaptation
                   (CONTROL bit 3) afterwards.
================== =============================================================================================

The first cycle after a reset ends is the one that starts at E8. Each port follows the reset of its own domain, the
lane ports ``laneN_rx_rst_n`` and the management ports ``core_rst_n``, and behaves as follows (the specification,
Resets, Datapath and Margining, and the interface description, Top ports and Eye map).

============================== =============================================================================
port                           first cycle after the reset, and after
============================== =============================================================================
``laneN_dec_valid``            low, and ``laneN_dec_data`` 0. Word 0 is captured at E9, and
                               ``laneN_dec_valid`` rises with its decisions at E16.
``laneN_afe_interp_code``      the preset phase of the lane's mode, which is 0 after an rx reset, until
                               timing recovery moves it
``laneN_afe_margin_*``         0, held until a margin scan starts
``laneN_rx_clk_out``           running on the clock that the synchronized ``laneN_rate_sel`` selects, which it
                               followed through the reset. With ``laneN_rate_sel`` stable for 16 cycles of
                               ``laneN_rx_clk_b`` before the pin rises, the lane starts in that mode.
``mgmt_in_ready``              low. E9 is the first edge at which it can be set, and it stays low until the
                               eight engines have written zero to all 256 words of their SRAMs (at least 256
                               ``core_clk`` cycles).
``mgmt_out_valid``             low, until a response is ready
``scan_out``                   the last flip-flop of each chain, which carries no data outside ``shift``
============================== =============================================================================

The design needs no order between the resets. The usual power-up order starts the clocks with each
``laneN_rate_sel`` at the wanted mode, releases ``core_rst_n``, releases each ``laneN_rx_rst_n`` after its rate has
been stable for 16 cycles of ``laneN_rx_clk_b``, and then writes each lane's presets and settings over the management
interface and restarts adaptation.

Power
-----

The supply pins are the top's M9 straps, 1.6 um wide and running the die's height (y = 1.071 to 103.419 um), 28 for
each rail at a 50 um pitch: VDD centred at x = 14.28 + 50 k um and VSS at x = 11.08 + 50 k um, k = 0 to 27 (run 45's
final database). The die top meets every strap of each rail with its bumps.

The static drop of runs 33, 36 and 45 was taken with each rail fed at the 174 points of the sign-off configuration, on every M9
strap in two bump rows centred at y = 27.245 and 77.245 um, each bump feeding its strap at three points 8 um apart for
a pad about 16 um across. Drop figures rest on that feed, and a die top that feeds fewer points needs the drop taken
again. The drops of the two levels add, and the limit of 3% of the supply for each rail covers the path from the bumps
to every cell. Drop ahead of the bumps is the die top's.

========= ====== =========== ======================================= ==============================================
level     share  at 0.70 V   path                                    measured
========= ====== =========== ======================================= ==============================================
lane      0.5%   3.5 mV      its M6 straps to its cells              0.210% (VDD), 0.282% (VSS), run 45
top       2.5%   17.5 mV     the bumps to the lanes' straps and to   1.57% (VDD), 1.52% (VSS), run 45, with the
                             the top's cells                         lanes' power counted (196.0 mW in all)
both      3.0%   21 mV
========= ====== =========== ======================================= ==============================================

Run 45's sign-off run was made after the lane's passing run on the same lane, so its power and drop figures count
the lanes' current. Its worst drop lies over lane 1, 11.0 mV (VDD) at (324.513, 45.184) um, and over lane 2, 10.6 mV
(VSS) at (471.825, 47.8) um. Run 36's sign-off run was made beside the lane's passing run on run 35's lane, and read
1.84% (VDD) and 1.67% (VSS) for 196.3 mW, worst over lane 3, 12.8 mV (VDD) at (635.985, 45.184) um and 11.7 mV (VSS)
at (635.985, 47.8) um. Run 33, on the same grid, read the same percentages as run 36. Run 28's sign-off run found no sign-off run
of the lane and took each lane at 0 W, so its 0.75% (VDD) and 0.80% (VSS), worst beside the east SRAMs at
x = 1,391.9 um, carry only the top's own cells and SRAMs (43.2 mW). Run 33's grid stacks from the followpins to M7
take two cuts instead of seven (the run record *Decoder region, spine spacing and grid stacks*). Run 19, on the
earlier grid with M8 straps every 20 um and the lanes counted (196.6 mW), read 2.78% (VDD) and 2.99% (VSS) in
sign-off. The run record *Top grid: via spacing and static drop* reads 1.84% and 1.68% for run 19's database with M8
straps every 6.4 um, by OpenROAD's analysis outside sign-off. The lanes' M6 straps meet the top's M7 straps only
where they cross.

Power is taken at TT on the sign-off command's workload run, with activity from a simulation without cell delays,
so glitch power is left out. The figures are the sign-off figures of each level (``power_mw``). The split of the
top's own figure is that of run 28's power check, by its instance table, since run 33's record gives its total only.

================================= ============= =====================================================
part                              power         basis
================================= ============= =====================================================
one lane                          19.15 mW      run 27
eight lanes                       153.2 mW      8 x 19.15 mW. Run 28's figure counts them at 0 W.
eight SRAMs                       35.8 mW       4.47 mW each, of which 1.47 mW comes from the
                                                macro's typical Liberty and 3 mW from the sign-off
                                                limits, so the total is an estimate
the top's own cells               7.4 mW        the rest of run 28's figure
``rxeq_top`` without its lanes    43.2 mW       run 28
``rxeq_top`` with its lanes       196.3 mW      run 36's sign-off figure, the lanes counted (run 28
                                                and eight lanes of run 27 added gave 196.4 mW,
                                                about 281 mA at 0.70 V)
================================= ============= =====================================================

Routing
-------

The block uses every metal layer over its whole outline, so the die top routes nothing over it. The die top's wires
reach the pins from outside the outline on the pins' own layers, M5 at the lanes' pins and M7 at the common pins,
both vertical, and its bumps land on the M9 straps.

====== ========== ==================================== =====================================================
layer  direction  lane                                 top, over its whole outline
====== ========== ==================================== =====================================================
M1, M2            cells, followpins, signals (M2)      cells, followpins, signals (M2)
M3, M4            signals, clock tree from M4          signals, clock trees from M4
M5     vertical   signals, straps every 5.4 um, pins   signals, the lanes' and its own AFE and decision pins
M6     horizontal signals and straps, 14 bands left    signals, over the lanes only in their free bands,
                  to the top                           the ``core_clk`` spine north of the lanes
M7     vertical   none                                 signals, VDD and VSS straps 0.544 um wide every 10.8 um,
                                                       the common pins
M8     horizontal none                                 grid, 1.6 um straps every 6.4 um
M9     vertical   none                                 grid, 1.6 um straps every 50 um, the supply pins
====== ========== ==================================== =====================================================

Over each lane the lane leaves 14 M6 bands to the top, 2 um high in every 6 um from 4 um above the lane's origin
(8 to 10 um above the die's south edge, then every 6 um to 86 to 88 um). Each band holds 31 of the top's M6 tracks, so
434 tracks cross each lane. The top's routes of run 28 use 5 to 20 of them over each lane (20 over lane 7), on the
DEF of its final database. None of them is left to the die top, because the top's M7 straps, its M8 and M9 grid and
its own routes close the outline above and around them.

The keep-outs inside the block are the top's, and the die top needs none of them beyond the outline. The lanes stand
4 um from the south edge with 8.04 um channels between them, the rows stop about 2 um from every macro, and the
lane's abstract obstructs M1 to M6 over the lane except the pin rows, its straps and the bands. The outline itself is
a placement and routing keep-out for the die top on M1 to M9.

Scan
----

================ ===== ==========================================================================================
port             bits  function
================ ===== ==========================================================================================
``test_mode``    1     1 for test: selects ``scan_clk`` on every tree and lets the reset pins drive the resets
``scan_en``      1     1 to shift
``scan_clk``     1     shift clock, 100 MHz at most
``scan_in``      52    chain inputs: lane N's six chains on bits 6N+5 to 6N, the top's four chains on bits 51 to 48
``scan_out``     52    chain outputs, in the same order
================ ===== ==========================================================================================

Every flip-flop is a scan flip-flop except the clock switch's synchronizers and the reset flip-flops. The scan shift
check, which traces them in the netlist, finds 42,009 scan flip-flops on the 52 chains of run 33; on run 36 the same
52 chains shift intact in 1,093 cycles, and their flip-flop count was not read again.

============ ====== =============================================================== ===========================
chains       count  order                                                           flip-flops per chain
============ ====== =============================================================== ===========================
lane N       6      chain c (0 to 5) takes sixth c of the lane from west to east,   792, 798, 792, 796, 798,
                    in a U of rows through the slice                                793 (run 27)
top          4      chain 48 + q takes quarter q of the die from west to east, in   964, 964, 964, 965 (run 28)
                    columns 2 um wide
============ ====== =============================================================== ===========================

The lane's chains keep to one clock tree each. A chain runs through its slice's rx flip-flops first and then, behind
a DLLx1 lockup latch on the rx tree, through the slice's ``core_clk`` flip-flops. In run 27's lane chains 1 to 5 carry
such a latch (``scan_lockup_1`` to ``scan_lockup_5``) with 26 to 92 ``core_clk`` flip-flops behind it, and chain 0
has none. The latch holds the rx side's bit for half a ``scan_clk`` period, so hold across the two trees does not rest
on their skew. A synchronizer's second stage follows its first, and no chain starts or ends on a first stage.

Only ``shift`` is timed. It runs with ``test_mode`` and ``scan_en`` at 1 and ``scan_clk`` at 100 MHz at most (300 ps
setup uncertainty), with the tester's budget of 3,000 ps in and out on every port against ``scan_clk``. The timer
holds ``scan_en`` at the scan flip-flops' SE pins, not at the port, so that the adaptation and margining clock gates
pass ``scan_clk`` and the scan hops of the 112 registers behind them in each lane are timed.
``laneN_rate_sel`` is held still through ``shift``, and the functional clocks may keep running. Capture with
``scan_en`` at 0 is not one of the signed-off modes. On run 36's final netlists the 52 chains shift intact in 1,093
cycles (the run record *ECO route in sessions of its own*), and on run 24's lane netlist the six chains of the
present stitching shifted intact in 926 cycles. The top's own sign-off run 36 meets hold in every mode and corner
(+6.5 ps, at ``lane1_rx_rst_n`` in ``shift`` at FF). Flat timing of ``shift`` passes on run 36 (hold +25.5 ps at SS
and +8.9 ps at FF). On run 33, before the flow's output margin below, it missed hold at the management outputs, by
42.9 ps at SS and 56.6 ps at FF at ``mgmt_out_data``. The outputs' minimum delay of 0 ps counts from the mean ``scan_clk`` arrival at the
registers (``at_mean_arrival``), which sign-off, with the lanes as timing models, takes over the top's own registers,
and the flat check over every register of the die, most of them in the lanes, whose ``scan_clk`` arrives about 70 ps
after the top's. The flat check's reference is later by that much, so an output launched by a top register misses
hold there. That cause is read from the two checks' settings and the tree figures, not from the flat reports, which
were not kept. The flow's repair margin for it is given under Constraints and exceptions, and run 36 was built
with it.

Constraints and exceptions
--------------------------

The SDC of each mode is delivered as the flow and sign-off read it, one file for each level and mode. Each sources the
sign-off command's procedure for port budgets counted from the mean clock arrival, and does not load without it.
The table lists every exception in them, by level, mode and clock. Statements that are the same in ``func_a`` and
``func_b`` name the rx clock of the mode (``rx_clk_a`` in ``func_a``, ``rx_clk_b`` in ``func_b``). No multicycle path
and no clock group is set at either level. A bound written as a ``set_max_delay`` is datapath only
(``-ignore_clock_latency``) and is timed by sign-off's slack check in every corner.

===== ============= ================ ==================================== ============================ ============================
level modes         clocks           exception                            reason                       covered by
===== ============= ================ ==================================== ============================ ============================
lane  func_a,       rx clock         ``set_case_analysis`` on             the clock select is a        each mode timed alone by
      func_b                         ``u_clock_switch/u_output`` A2 and   register, so no port         sign-off, the switch by the
                                     B2 (1 and 0 in func_a, 0 and 1 in    constant reaches the switch  rate switch check (run 27
                                     func_b)                              and its enables are held     passes)
lane  func_a,       deselected       ``set_disable_timing`` B1 (func_a)   OpenSTA's clock network      the cut clocks are timed in
      func_b        clocks           or A1 (func_b) and C1 to Y of the    ignores case values          the modes that select them
                                     switch's AO222, B1 to Y of
                                     ``u_core_clock_mux/u_mux``
lane  func_a,       ``scan_clk`` to  ``set_max_delay`` 5,000 ps from      nothing shifts with          shift times the same paths
      func_b        rx, ``core_clk`` ``scan_in``, hold kept               ``scan_en`` at 0, and the    against the tester, scan
                                                                          tester's budget has no       shift check
                                                                          capturing edge in these
                                                                          clocks
lane  func_a,       rx, ``core_clk`` ``set_false_path -setup`` to         the same                     shift times the same paths
      func_b        to ``scan_clk``  ``scan_out``, hold kept
lane  func_a,       rx clock to      ``set_max_delay`` 1,000 ps to the    the lockup latch is the one  the bound, shift times the
      func_b        ``core_clk``     SI pins of the ``core_clk``          path from the rx tree into   wire with the latch's half
                                     flip-flops, ``set_false_path         a ``core_clk`` scan input,   period, scan shift check
                                     -hold``                              and the kit's scan           (run 24)
                                                                          flip-flop checks SI in
                                                                          every mode
lane  func_a,       asynchronous     ``set_max_delay`` 250 ps from        one two-flop synchronizer    the bound, crossing check
      func_b,                        ``rate_sel``, ``set_false_path       on the switched clock        (synchroniser, 11 of 11 in
      shift                          -hold``                                                           run 27), rate switch check
lane  func_a,       asynchronous     ``set_max_delay`` 500 ps from        a catch flip-flop cleared    the bound, crossing check
      func_b                         ``rx_rst_n`` and ``core_rst_n``,     asynchronously, release      (reset), four-state reset
                                     ``set_false_path -hold``             through two flip-flops       check (both levels pass)
lane  func_a,       ``rx_clk_a``,    ``set_max_delay`` 500 ps from each   a side's request crosses     the bound, rate switch check
      func_b        ``rx_clk_b``     rx clock to the other side's         into that side's falling-    (run 27, 40 of 40 switches
                                     ``u_sync_*_first/D``,                edge synchronizer            at SS and FF)
                                     ``set_false_path -hold``
lane  func_a,       ``core_clk``,    ``set_max_delay`` 1,000 ps (func_a)  Gray pointers and reset      the bound, crossing check
      func_b        rx clock         or 2,000 ps (func_b) to the          flags cross only into        (synchroniser, with the
                                     endpoint's synchronizer first        two-flop synchronizers, and  FIFO resets as gating),
                                     stages, ``set_false_path -hold``     one period keeps a Gray      lane bench
                                                                          code from skewing by a
                                                                          cycle
lane  func_a,       ``core_clk``,    ``set_max_delay`` 1,000 ps (func_a)  an entry is read only after  the bound, crossing check
      func_b        rx clock         or 2,000 ps (func_b) from the FIFO   its write pointer has        (qualified), lane bench
                                     entries to the reading clock,        passed the synchronizer,
                                     ``set_false_path -hold``             two cycles of the reading
                                                                          clock
lane  shift         functional       ``set_disable_timing`` A1 and B1 to  OpenSTA's clock network      the functional modes
                    clocks           Y of the switch's AO222, A1 to Y of  ignores case values
                                     ``u_core_clock_mux/u_mux``
lane  shift         ``scan_clk``     ``set_case_analysis`` 1 on SE of     the port also drives SE of   the gates' SE, timed from
                                     every SDFH flip-flop, in place of    the two clock gates, and     the tester, and the CI
                                     ``scan_en`` at the port              OpenSTA passes no edge       check, which fails on an
                                                                          through a gate whose SE is   unclocked register or an SE
                                                                          held at 1                    not at 1
lane  shift         ``scan_clk`` to  ``set_max_delay`` 500 ps to the      the synchronizers stay on    the bound. The rate switch
                    rx clocks        switch's synchronizer first stages,  the rx clocks and take their check does not exercise
                                     ``set_false_path -hold``             requests from the select on  ``shift``.
                                                                          ``scan_clk``
top   func_a,       deselected       ``set_disable_timing`` from          the lane's model carries     the lane's own constraints,
      func_b        clocks           ``rx_clk_b`` (func_a) or             every clock's arcs           flat timing of the top with
                                     ``rx_clk_a`` (func_b) and from                                    its eight lanes
                                     ``scan_clk`` at every ``u_laneN``
top   func_a,       ``scan_clk``     ``set_disable_timing`` B1 to Y of    OpenSTA's clock network      shift
      func_b                         ``u_core_clock_mux/u_mux``           ignores case values
top   func_a,       asynchronous     ``set_max_delay`` 350 ps from        the lane's 250 ps and the    the bound, flat timing reads
      func_b,                        ``laneN_rate_sel``,                  strip's route                it to the lane's
      shift                          ``set_false_path -hold``                                          synchronizer (run 28:
                                                                                                       90.0 ps in shift at SS)
top   func_a,       asynchronous     ``set_max_delay`` 600 ps from        catch flip-flops in the top  the bound, crossing check
      func_b                         ``laneN_rx_rst_n`` and 1,100 ps      and the lanes, release       (reset at the top, listed
                                     from ``core_rst_n``,                 through synchronizers        at the lanes' pins),
                                     ``set_false_path -hold``                                          four-state reset check
top   func_a,       ``scan_clk`` to  ``set_max_delay`` 5,000 ps from      as at the lane               shift (run 36's sign-off
      func_b        the lanes' and   ``scan_in``, ``set_false_path                                     run passes), flat timing of
                    ``core_clk``     -setup`` to ``scan_out``                                          shift (run 36: hold +25.5 ps
                                                                                                       at SS and +8.9 ps at FF)
top   shift         functional       ``set_disable_timing`` from          the lanes run on             the functional modes
                    clocks           ``rx_clk_a``, ``rx_clk_b`` and       ``scan_clk``, and OpenSTA's
                                     ``core_clk`` at every ``u_laneN``,   clock network ignores case
                                     and A1 to Y of                       values at the mux
                                     ``u_core_clock_mux/u_mux``
top   shift         ``scan_clk``     ``set_case_analysis`` 1 on SE of the as at the lane, and the lane flat timing, which leaves
                                     top's SDFH flip-flops and on         pins hold the ``scan_en``    out the lane pins and holds
                                     ``u_laneN/scan_en``                  checks of the lane's model   each lane's flip-flops by
                                                                                                       the lane's statement
top   shift         ``scan_clk``     ``set_false_path -hold`` from        ``test_mode`` bypasses the   ``make check-reset-bypass``
                                     ``core_rst_n`` to                    core reset synchronizer, so  proves on the RTL that
                                     ``u_core_reset_sync/caught*/RESETN`` the removal check guards a   ``rst`` and ``port_rst``
                                                                          state that nothing reads     equal ``!rst_n`` with
                                                                                                       ``test_mode`` at 1 (passes).
                                                                                                       The routed netlist is not
                                                                                                       compared with the RTL.
===== ============= ================ ==================================== ============================ ============================

The entry that bounds rx into ``core_clk`` scan inputs belongs to the lockup-latch chains, which the lane of run 27
has. With that lane, flat timing of run 36 passes ``func_a`` and ``func_b`` at SS and FF, with setup slack of at
least +40.4 ps and hold slack of at least +7.5 ps. Both levels' ``shift`` constraints keep the functional bound on
``laneN_rate_sel`` without a hold check, so that the ``shift`` repair puts no delay on it, and runs 33 and 36 were
built with them.

The top's removal check from ``core_rst_n`` in ``shift`` is a false path inside one clock, since ``core_rst_n`` is
a tester input on ``scan_clk`` and the catch flip-flop takes ``scan_clk`` through the test mux. ``make
check-reset-bypass`` proves with SymbiYosys that, with ``test_mode`` at 1, the reset synchronizer drives ``rst`` and
``port_rst`` from ``!rst_n`` alone, whatever its registers hold (the run record *Reset bypass proof on a damaged
synchronizer*). The proof reads the RTL, and the routed netlist on whose pins the false path is set is not compared
with it.

Three statements outside the SDC also affect timing at the pins. The flow's sessions after the top's clock tree hold
SS and FF together and drop hold at the decision ports (``set_false_path -hold`` to ``laneN_dec_data`` and
``laneN_dec_valid``), because with both corners loaded the forwarded clocks take the slow corner's latency at the fast
one. Sign-off keeps that check one corner a session, and flat timing reads the earliest decision 65.3 ps after
``laneN_rx_clk_out`` at FF (run 36, limit 10 ps). In ``shift`` the same sessions (``read_constraints`` in
``flow/top_corners.tcl``) set a minimum output delay of -100 ps against the mean ``scan_clk`` arrival on the outputs
that the top's own registers drive (``mgmt_in_ready``, ``mgmt_out_data``, ``mgmt_out_valid`` and ``scan_out[51:48]``),
so that hold there is repaired 100 ps harder than the SDC asks. It is a margin of the flow for the flat check's later
reference (Scan), added after run 33. With it, flat timing of ``shift`` on run 36 passes (hold +25.5 ps at SS and
+8.9 ps at FF). The sign-off constraints are unchanged.
The lane's timing models disable the clock switch's synchronizers, whose enables change only while their clock is
low, so that ``rx_clk_out`` keeps one arc from each clock.
