Whanganui-RXEQ integration notes
================================

``rxeq_top`` is a hard macro that sits between the eight AFE lanes of one receive direction, which face its south edge,
and the transmit side and the management block, which face its north edge. Its estimated outline is 1,130 by 92 um. It
contains eight hardened lanes (``rxeq_lane``), the management interface and eight eye maps, each with one
``fakeram_256x128``.

The design is not built yet. No view listed below exists, and the figures in these notes are targets and estimates
from the physical design, not results.

Deliverables
------------

Every view is to be built by the repository's Makefile from a clean checkout, and none is committed.

========================== ========================== ============================================ ==============
view                       lane                       top                                          status
========================== ========================== ============================================ ==============
routed database            yes                        yes                                          not built
abstract (LEF)             yes, M6 bands free         yes                                          not built
timing model (Liberty)     per corner                 per corner                                   not built
GDS                        yes                        yes                                          not built
netlist (Verilog)          yes                        yes                                          not built
parasitics (SPEF)          per corner                 per corner                                   not built
constraints (SDC)          ``func_a``, ``func_b``,    ``func_a``, ``func_b``, ``shift``            lane ``func_a``
                           ``shift``                                                               in progress
========================== ========================== ============================================ ==============

Setup is timed at SS (0.63 V, 100 C) and hold at FF (0.77 V, 0 C), with 5% on-chip variation. Power and static IR drop
are taken at the typical corner (0.70 V, 25 C). The SRAM has a timing view at the typical corner only, so top timing
through it at SS and FF carries a 10% derate and is an estimate.

Placing the top
---------------

The top is placed unrotated, with its south edge toward the AFE. Lane N's AFE pins lie under lane N, and its decision
pins, ``laneN_rx_clk_out`` and its control pins over it.

=================== ==================================================================================================
edge                ports
=================== ==================================================================================================
south, under lane N ``laneN_rx_clk_a``, ``laneN_rx_clk_b``, ``laneN_afe_sample``, ``laneN_afe_margin``,
                    ``laneN_afe_interp_code``, ``laneN_afe_margin_phase``, ``laneN_afe_margin_offset``
north, over lane N  ``laneN_dec_data``, ``laneN_dec_valid``, ``laneN_rx_clk_out``, ``laneN_rate_sel``,
                    ``laneN_rx_rst_n``
north, centre       ``mgmt_in_*``, ``mgmt_out_*``
north               ``core_clk``, ``core_rst_n``, ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
=================== ==================================================================================================

Lane N spans 105 um from x = 117 + 113 N um (estimate), so its AFE pins lie in symbol order, west to east, within that
span. The top uses M1 to M7 for signals and M8 and M9 for its power grid over the whole die, so chip routes do not cross
it. VDD and VSS are fed on M9 at a 50 um pitch for each rail. The static drop limit of 3% of the supply covers the path
from those feed points to every cell.

The top is closed against the following port environment. A heavier load or a weaker driver needs the top to be timed
again.

=================================== ==================================
ports                               environment
=================================== ==================================
every input                         driven by ``BUFx4_ASAP7_75t_L``
``laneN_afe_*`` outputs             3 fF
``laneN_dec_*`` outputs             8 fF
``mgmt_*`` outputs                  5 fF
other outputs                       5 fF
=================================== ==================================

The lane in the top
-------------------

Each lane is placed unrotated (R0), so that its columns run west to east, 4 um from the south edge of the die, with
8 um channels between lanes. Its supply pins are its M6 straps, which the top joins to its M8 and M9 grid through a
macro grid. The SRAMs are placed R0 or MY, never rotated, because their pins and supply stripes are on M4.

================================= =================================================================================
layer over a lane                 use by the top
================================= =================================================================================
M1 to M5                          none
M6                                signal routes inside the free bands only, 2 um high in every 6 um
M7                                signal routes anywhere
M8, M9                            power grid
================================= =================================================================================

The lane's abstract shows the free bands without obstruction and obstructs the rest of M1 to M6. At the top the lane
is timed by its Liberty model. The decision ports and the flat ``core_clk`` insertion and skew are checked by flat
timing of the top with all eight lanes. Sizes, pin positions and budgets are given in the physical design.

Clocks and modes
----------------

================== ========= ============= ===================================================================
clock              period    source        relation
================== ========= ============= ===================================================================
``laneN_rx_clk_a`` 1.000 ns  AFE divider   mode A, asynchronous to other lanes and to ``core_clk``
``laneN_rx_clk_b`` 2.000 ns  same divider  mode B, meets ``laneN_rx_clk_a`` only at the lane's clock switch
``core_clk``       2.000 ns  PLL           asynchronous to every lane
``scan_clk``       10.000 ns tester        shift only
================== ========= ============= ===================================================================

One SDC is delivered for each mode. Both rx clocks of every lane are defined in every mode, because the switch's own
flip-flops run on both. A chip-level SDC must keep each lane's rx clocks asynchronous to those of the other lanes and
to ``core_clk``. Setup uncertainty is 3% of each period and hold uncertainty 10 ps.

======== ============= =========== ===================================== =================================
mode     ``test_mode`` ``scan_en`` clock switch                          clocks that time registers
======== ============= =========== ===================================== =================================
func_a   0             0           on ``rx_clk_a``                       ``laneN_rx_clk_a``, ``core_clk``
func_b   0             0           on ``rx_clk_b``                       ``laneN_rx_clk_b``, ``core_clk``
shift    1             1           both rx enables cleared by test_mode  ``scan_clk``
======== ============= =========== ===================================== =================================

The clock select is a register inside each lane, so the ``func_a`` and ``func_b`` SDCs set the two enable inputs of
the switch's AO222 by case analysis.

Forwarded clock
---------------

``laneN_rx_clk_out`` is lane N's switched rx clock, driven out on a branch of its tree that is balanced to the
decision registers. The decision budget counts from the mean clock arrival at those registers, and ``laneN_rx_clk_out``
carries that phase to the boundary. At the die edge ``laneN_dec_data`` and ``laneN_dec_valid`` behave as follows
against a rising edge of ``laneN_rx_clk_out``.

====== ========== ================================= ======================================
mode   period     settled at the latest             changes at the earliest
====== ========== ================================= ======================================
A      1,000 ps   450 ps after the edge             at the edge
B      2,000 ps   900 ps after the edge             at the edge
====== ========== ================================= ======================================

The transmit side captures both on the rising edge of ``laneN_rx_clk_out`` that follows the launching edge. Its path
from the die edge to its capture register, with the register's setup time, must fit within 550 ps (mode A) or
1,100 ps (mode B) plus the delay that it adds to ``laneN_rx_clk_out``. For hold, its data path must be no shorter than
its clock path plus the register's hold time. Routing ``laneN_rx_clk_out`` beside the decision lines with the same
buffering meets both. ``laneN_rx_clk_out`` is asynchronous to every other clock, so the transmit side moves the
decisions into its own domain by its own means (an asynchronous FIFO, for example).

``laneN_rx_clk_out`` changes frequency with a rate switch and stays low while the switch hands over, and
``laneN_dec_valid`` is low across the change. In ``shift`` it carries ``scan_clk``.

Resets
------

================== ============ ===========================================================================
port               assertion    resets
================== ============ ===========================================================================
``core_rst_n``     low, async   the packet decoder and encoder, the lane links, the eye-map engines and the
                                core side of every lane
``laneN_rx_rst_n`` low, async   lane N's rx side alone, including its configuration registers
================== ============ ===========================================================================

A reset pin is caught asynchronously, but the reset takes effect on clock edges. The handshake registers are cleared at
the third edge after the pin falls and the logic at the fourth. After the pin rises, the logic leaves reset at the
eighth edge, and on the rx side the word captured at the ninth is the first valid word. Each domain's clock must therefore run for
these edges. A reset pulse shorter than a clock period still gives a full reset. In ``test_mode`` the reset pins drive
the resets directly.

The design needs no order between the resets. The usual power-up order is:

1. Start the clocks, and hold each ``laneN_rate_sel`` at the wanted mode.
2. Release ``core_rst_n``. The eye-map engines write zero to all 256 words of their SRAMs, and ``mgmt_in_ready`` stays
   low until they have finished (at least 256 ``core_clk`` cycles).
3. Release each ``laneN_rx_rst_n`` after its ``laneN_rate_sel`` has been stable for 16 cycles of ``laneN_rx_clk_b``,
   so that the lane starts in that mode with that mode's presets.
4. Write the presets and settings of each lane over the management interface, then restart adaptation (CONTROL bit 3)
   so that it starts from the written presets.

A request for a lane whose rx side is in reset is answered with an error response. An rx reset returns the lane's
configuration registers to their reset values, so software writes them again and restarts adaptation afterwards. A ``core_rst_n`` alone leaves
the rx sides running and their decisions valid, loses responses and dwell reports in flight, and clears every eye map.
The full effect of each reset alone is given in the specification (section Resets).

Rate switching
--------------

``laneN_rate_sel`` (0 for mode A, 1 for mode B) is asynchronous and may change at any time. The lane then runs a fixed
sequence on its switched clock. Seen from outside:

1. ``laneN_dec_valid`` falls (edge F), and a running margin scan is aborted without a report for its unfinished dwell.
2. The old clock gives two more rising edges on ``laneN_rx_clk_out``, which then stays low while the switch hands over.
   No pulse narrower than 450 ps appears.
3. The new clock runs. The word captured at its sixth rising edge (edge F+8) is the first word of the new mode, and
   ``laneN_dec_valid`` rises with its decisions at edge F+15.

The AFE must deliver samples of the new rate on the new clock by edge F+8, because earlier words are not used.
Configuration accesses wait while the clock is switched and complete on the new clock, and none is lost. A write to a
live value that completes before edge F+8 is overwritten by the new mode's presets. Adaptation and timing recovery
restart from the presets (``PRESET_A_*`` or ``PRESET_B_*``), so software writes both sets before the first switch.
After an aborted scan, STATUS bit 6 is set and the scan is started again by software. The eye map keeps the counts of
the dwells that completed.

Scan
----

================ ===== ==========================================================================================
port             bits  function
================ ===== ==========================================================================================
``test_mode``    1     1 for test: selects ``scan_clk`` on every tree and bypasses the reset flip-flops
``scan_en``      1     1 to shift
``scan_clk``     1     shift clock, 100 MHz at most
``scan_in``      52    chain inputs, lane N on bits 6N+5 to 6N, the top's four chains on bits 51 to 48
``scan_out``     52    chain outputs, in the same order
================ ===== ==========================================================================================

Shift runs with ``test_mode`` and ``scan_en`` at 1. The tester's budget is 3.0 ns for inputs and for outputs against
``scan_clk``. A lane chain holds about 720 flip-flops (4,300 / 6) and never more than 1,000. The length of the top's
chains follows from the top's first synthesis. Every flip-flop is a scan flip-flop except the clock switch's
synchronizers and the reset flip-flops. Only shift is timed. Capture with ``scan_en`` at 0 is not one of the signed-off
modes. Until the chains are stitched, the scan outputs are driven low.

Limits for the integrator
-------------------------

======================================= =========================================================================
item                                    limit
======================================= =========================================================================
routes over a lane                      M6 inside the free bands, 2 um high in every 6 um, and M7
power over a lane                       M8 and M9, joined to the lane's M6 straps
channels between lanes                  at most 10 um (8 um planned)
lane placement                          R0, 4 um from the south die edge
SRAM placement                          R0 or MY
routes over the top                     none (the top uses M1 to M7 for signals and M8 and M9 for power)
supply feed                             M9, 50 um pitch for each rail
static IR drop                          lane 1.0%, top 2.0%, 3.0% in all
port environment                        drivers and loads as above
``laneN_rate_sel`` before rx reset ends stable for 16 cycles of ``laneN_rx_clk_b``
``test_mode``                           0 in operation, static
======================================= =========================================================================
