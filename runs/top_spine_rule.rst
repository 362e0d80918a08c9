Top rebuilt with the spine rule on M6 and M7 (runs 27 and 28)
=============================================================

The build folder of runs 24 and 26 was lost with the machine that held it, while run 26 was in its tenth pass of
detailed routing (361 violations, down from 17,026, 4,655, 3,970, 1,171, 776, 631, 491, 437 and 376). Both levels
were built again from synthesis, the top with two fixes found on run 26.

Lane (run 27)
-------------

``make lane`` at eight threads took 90 minutes from synthesis to the GDS and views, on the sources of commit f712af3.
The routed lane has the same 52,598 cells as run 24, and ``signoff run signoff/rxeq_lane.toml --record -j 4`` gave
SIGNOFF PASS with 27 checks in 33 minutes and wrote runs/signoff.csv without a change to any figure. Run 27 is
therefore a copy of run 24, and the lane's records of run 24 stand for it. Its own checks were not run again.

Causes and fixes
----------------

Run 26's router report after the fifth pass put 696 of its 776 violations in the class Rect Only, 105 on M4 and 564 on
M5, every one on a net of the core_clk spine (``runs/top_eco.rst``). The spine's rule doubled width and spacing on
every layer, and a double-width wire on M4 or M5 that meets a via is no longer a rectangle. The spine runs east to
west on M6 (1,799 um of its global-route guides there, against 37 um on M4, which are the drops to the buffers'
pins), so ``flow/top_cts.tcl`` now doubles the width on M6 and M7 only and keeps double spacing everywhere.

Run 26's slew misses at global route sat on repeaters of the long encoder nets in the channels between lanes, and
one such net ran 161 um on M2 along the die's south edge, under the lanes, from one channel to the next.
``flow/top_global_route.tcl`` now gives the strip under the lanes a fifth of its M2 and M4 tracks, which the AFE
ports' short nets need.

Run 28 at global route
----------------------

The figures are those after the second route of each of the four global-route sessions, setup at SS and hold at FF,
on the routes' parasitics.

================================ ============== ============== ============== ==============
session                          func_a         shift          func_b         func_a
================================ ============== ============== ============== ==============
slew nets repaired, buffers      439, 558       144, 165       67, 78         48, 51
hold buffers                     3,970          201            4              3
setup after the second route     -3.1 ps        met            met            met
hold after the second route      +19.4 ps       +20.2 ps       +19.9 ps       +20.2 ps
slew misses after the route      18             6              5              2
top cells after the session      38,006         38,373         38,455         38,510
================================ ============== ============== ============== ==============

Global routing ended with no overflow (M2 at 37% of its resources, M7 at 0.6%) and 652,520 um of wire. The two slew
misses left are 353.5 ps at ``u_link2/_781_/A1`` and 353.4 ps at ``u_link2/_703_/A1``, against 395.5 ps at the
encoder in run 26. The encoder's repeaters still stood in the lane channels at mid-height: after the first session
``u_encoder/net11176`` ran from a repeater at (1151.1, 44.0) um to one at (1002.4, 44.8) um with guides on M2 to M4
only, down to y = 1.7 um, so the adjustment under the lanes did not keep such nets off the south edge.

At SS the core_clk tree read 479.9 ps at the SRAM clock pins and 822.7 ps at the decoder's registers on the
global routes. Read per register, the top's 3,860 core_clk flip-flops spread from 550.9 ps (``u_eyemap0``, at the
west end of the die) to 817.2 ps (``u_decoder``, ``u_link2`` and ``u_link5``, at the centre). The tree stage balanced
every tap to 765.6 to 791.4 ps on placement estimates, so on the routes the spine came out faster and the long
delay chains at the centre slower than estimated. Run 26 was not read per register.

Run 28 in detailed routing
--------------------------

``make top-route`` at eight threads, from 14:46:

========== ============ ============== ============
pass       run 26       run 28         run 28 time
========== ============ ============== ============
0          17,026       14,196         45 min
1          4,655        2,957          44 min
2          3,970        2,472          11 min
3          1,171        211            7 min
4          776          55             2 min
5          631          32             2 min
6          491          31             2 min
7          437          31             1 min
========== ============ ============== ============

After the fourth pass the router's report held 55 faults: 36 on M3 (spacing and shorts against VSS and VDD beside
the grid's via stacks in the engine channels, on the nets of the clock trees there) and 19 on M6 (spacing and Rect
Only on the spine's wires next to its end buffers, where the double width still meets the buffers' vias). The
ninth pass (DRT-0195, "Start 8th stubborn tiles iteration") grew the session from 13.7 GB to 46.8 GB in 11 minutes,
and the kernel killed it (Out of memory: Killed process 3683 (openroad.bin)), so no routed database was written.
``flow/top_route.tcl`` and the ECO stage's route now stop after eight passes, and the faults left go to the ECO
stage, whose last session takes the non-default rule off every net that the route's report names. Run 28's detailed
route was started again with that limit.

Run 29: the lane row kept free, and the tree balanced on the global routes (trial)
----------------------------------------------------------------------------------

Run 28 showed two more causes at global route, each tried in a scratch copy of the repository on run 28's synthesis
and lane views, at six threads (four for the first tries), through the first global-route session, and the last
form through all four.

The lane row. Placement and repair put cells into the lane channels at mid-height (``u_link2/_805_`` stood at
(119.6, 67.0) um, west of lane 0, for link 2 over lane 2), and repair placed repeaters of the long encoder nets on the
strip under the lanes along their Steiner trees, where the router then joined them on M2 (``u_encoder/net11714``
ran 179 um there between repeaters at y = 1.6 and 3.2 um). The floorplan now cuts the rows over the lane row and its
8 um channels (``flow/top_lane_row.tcl``, 2,916 rows cut), so that no cell is placed there, and before each
legalization every new cell over the row or on the strip under it moves to the strip north of the lanes, but for
cells on a net of a south-edge port or lane pin (the AFE ports' buffers), which go to the strip under the row. A
first form that sent cells within 15 um of the row's south edge to that strip left the encoder's repeaters there,
and one that looked at every pin of the supply nets took 15 minutes a call; both were replaced.

The tree. The tree stage balances core_clk on placement estimates, and on run 28's routes its registers spread over
266 ps. ``flow/top_clock_balance.tcl`` now runs in the first global-route session, on the routes' parasitics read
back from SPEF: it measures each tap's arrival (the midrange of its registers, a lane's pin plus the lane's own
latency, an SRAM's clock pin) and the delay of one chain buffer on the routes (27.2 ps), and cuts or lengthens each
tap's delay chain so that every tap meets the latest tap's arrival without its chain, the SRAMs 30 ps ahead. The
parasitics are then read again, because repair_design refused them once the tree's nets had been edited (EST-0104).

================================= ======================== ========================
first global-route session        run 28                   run 29 trial
================================= ======================== ========================
cells moved off the lane row      none                     305 at placement, 117
chain buffers removed, added      none                     55, 102 in two passes
tap arrivals at SS, before        not read                 556.9 to 830.8 ps
tap arrivals at SS, after         not read                 670.6 to 707.8 ps
core_clk at the top's registers   551 to 817 ps (fourth)   593.6 to 735.9 ps
slew nets repaired, buffers       439, 558                 274, 340
hold buffers                      3,970                    4,851
setup after the second route      -3.1 ps                  met
hold after the second route       +19.4 ps                 +19.9 ps
slew misses after the route       18, worst 422.4 ps       2, worst 368.8 ps
top cells after the session       38,006                   38,587
================================= ======================== ========================

Run 28's register spread was read per register after its fourth session (marked fourth), the trial's from
``report_clock_latency`` after its first. The two slew misses left are repeaters of encoder nets in the north strip, 166 um apart on M2
(``u_encoder/net11672``). The tree's spread fell from 266 to 142 ps but still misses 100 ps, and its latest
register reads 736 ps against the 600 ps insertion limit. Hold buffers rose by 881.

The trial was then taken through the other three global-route sessions at six threads:

================================ ============== ============== ============== ==============
session                          func_a         shift          func_b         func_a
================================ ============== ============== ============== ==============
slew nets repaired, buffers      274, 340       77, 80         39, 38         18, 17
hold buffers                     4,851          239            19             1
setup after the second route     met            met            met            -13.4 ps
hold after the second route      +19.9 ps       +20.4 ps       +20.4 ps       +20.3 ps
slew misses after the route      2              3              1              0
top cells after the session      38,587         38,906         38,963         38,981
================================ ============== ============== ============== ==============

Global routing ended with no overflow and 637,669 um of wire (run 28: 652,520 um), no slew miss and the registers
within 594.0 to 736.0 ps. Setup missed by 13.4 ps after the last route, from the encoder's grant register
``u_encoder/source_ready[0]`` to ``u_encoder/mgmt_out_data[8]``: 1,887 ps of data path through two repeater chains
of six buffers each, to a select gate placed by its source and back to the encoder, and a clock that arrives 63.7 ps
later at the launching register (697.3 ps) than at the capturing one (633.6 ps), on two leaves of the encoder's
registers. Run 28 met setup on the same logic. Detailed routing and every sign-off check were not run on this trial.
Both changes are in the flow for the next top build.

Run 28 routed
-------------

Run 28's detailed route was started again at 19:20 with ``-droute_end_iter 8`` and eight threads. It repeated the
first eight passes exactly (14,196 to 31 violations), and then ran a ninth pass as before, "Start 8th stubborn tiles
iteration", since the router runs the iteration that the option names. The session grew by about 3 GB a minute to
42 GB at 70% of that pass. A 40 GB swap file was added to the machine then, and the pass ended with 13 violations,
after 19 min 45 s and a peak of 47,756.64 MB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13.
   Viol/Layer          M3     M6
   Metal Spacing        5      5
   Short                3      0

Both route stages now end at iteration 7, the eighth pass (commit bf7f141), so that a machine without swap can build
the top. The five spine nets that the report named lost their double width in the ECO stage's last session.

The ECO stage (``make 6_final.gds`` on that database, eight threads, ending at iteration 7) read the extracted wires
in each mode:

=========== ============================================== ============================================
session     on the extracted wires, reduced                repair
=========== ============================================== ============================================
shift       setup met, hold +12.8 ps, 7 slew violations    7 buffers, 14 nets to route again
func_b      setup met, hold +12.8 ps                       none
func_a      setup met, hold +12.8 ps                       none; 5 spine nets lose the double width
=========== ============================================== ============================================

Its detailed route of the changed nets ran every tile again, as in a whole route. The first pass took 50 min and
the second about 50 min, and the counts by pass were 498, 198, 197, 49, 37, 37, 27 (the seventh, on stubborn tiles,
35.5 GB at its peak) and 21. The stage therefore left more faults than the route stage (13):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21.
   Viol/Layer          M1     M2     M3     M6     M7
   Metal Spacing        4      6      3      0      0
   Rect Only            0      0      0      3      3
   Short                0      0      2      0      0

The Rect Only faults on M6 and M7 are on spine nets that kept the double width. The final stage, on the final SPEF
read without reduction, gives setup met and hold -3.0 ps in func_a, 38,517 top cells and 4,729.0 um2, and core_clk
at SS from 504.1 ps (the clock pin of ``u_eyemap2``'s SRAM) to 808.3 ps (``u_decoder/error_data[25]``), a spread of
304.2 ps, since run 28's tree was balanced on placement estimates alone. The GDS was written and
``runs/top_layout.png`` is drawn from it. ``signoff run signoff/rxeq_top.toml --record -j 8`` was started on run 28
at 00:32.

Run 28 in sign-off and the flat checks
--------------------------------------

The run ended at 02:04 with ``SIGNOFF FAIL rxeq_top (not signed off): 20 passed; failed: ir, lvs, parasitics,
clocks, electrical, levels; open: routing, drc, slack``. The ir and electrical checks failed only because their
pending rows had nothing left under them, and those rows were removed. ``levels`` failed because no sign-off run of
the lane was found under build/signoff, although run 27's passed on the same GDS. ``make signoff`` runs the lane
before the top.
Its figures went into runs/signoff.csv (setup +51.3 ps, hold -3.0 ps, 4,729 um2 of cells, 585 mm of wire, 43.2 mW).
The results on run 28:

=========== ===================================================================================================
check       result
=========== ===================================================================================================
slack       setup met in every mode and corner; hold -3.0 ps at FF in every mode,
            ``u_eyemap6/output_word[8]`` QN to ``u_eyemap6/output_word[64]`` SI, 5 endpoints
electrical  passes; sign-off asks for the pending row to be removed
ir          passes: VDD 0.75% and VSS 0.80% against the top's 2.5% share (run 19: 2.78% and 2.99%)
clocks      core_clk port skew 156 ps in func_a and func_b at SS against 100 ps
            (``u_encoder/source_ready[4]`` at 758.6 ps, mean 602.6 ps)
parasitics  3 spine nets with partial parasitics: ``core_clk_spine_west3_net``, ``core_clk_spine_west7_net``,
            ``core_clk_spine_east6_net``
routing     the same 3 nets open, 3 M3 spacing faults against VSS, Min_Area on M6 and M7 on two of those nets,
            2 M3 shorts to VDD (``u_eyemap6/_1584_``, ``u_eyemap7/_1319_``)
lvs         the 3 opens, and one short from VDD to those two nets
drc         313 of the die's 1,562 windows: M6.W.3 (20) and M7.W.3 (24), "width may not be an even integer
            multiple of its minimum width", on the spine's wires; no V6 and no M4 marker
=========== ===================================================================================================

.. code-block:: text

   fail opens: 3 of 41950 signal nets open: core_clk_spine_west3_net (core_clk_spine_west4/A on M1 at
   360.963 94.905 um does not reach core_clk_u_lane2_delay0/A), ...

The three open nets are spine nets that kept the double width through the ECO stage, whose route left Rect Only and
Min_Area faults on them. Every spine net that lost the rule was routed closed. The kit's deck also forbids a width that is an even multiple of the
minimum on M6 and M7, so the double width itself is illegal there. It has caused router faults in runs 26 and 28,
opens in run 28 and these DRC markers, so the next trial is the spine with the default width, or three times it, with
the wider spacing.

``make check-flat-timing`` (two threads) on run 28's final netlists and SPEF, with run 27's lane: every mode passes at
SS (setup +39.4 ps in func_a, +65.1 ps in func_b and +242.9 ps in shift, hold at least +20.1 ps) and fails at FF on
the same hold path (-3.0 ps, 1 failure in each mode), and the decisions keep their window in every lane. ``make
check-clock-tree-top``: func_a and func_b insertion 816.4 ps and skew 240.8 ps, shift 829.3 ps and 232.6 ps, against
600 ps and 100 ps. In func_a the SRAM clock pins lie within 575.7 to 618.7 ps, the top's flip-flops within 583.1 to
808.3 ps and the lanes' registers within 674.5 to 816.4 ps.

