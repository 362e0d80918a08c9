core_clk trunk trials
=====================

The specification gives ``core_clk`` 600 ps of insertion from the top's root and 100 ps of skew, flat across the top
and its lanes. The top's trees (``flow/top_cts.tcl``) run as binary trees in x along the strip north of the lanes,
from the port at the north centre to one leaf on each lane's pin and one on each stretch of about 89 um of the top's
registers. The registers' tree passes the AO22 test mux first. Delay chains then bring every leaf to the latest one,
and the lanes' leaves to that arrival less the lane's own 121.5 ps. The figures below are OpenSTA's at SS without
derates, on global-route parasitics unless the tree stage is named. They rest on the lane's timing model and are
estimates.

Trials
------

=== ================================================ ============ ============ ============ ====================
no. trunk                                            registers,   insertion,   SRAM clock   source
                                                     tree stage   global route pins, least
=== ================================================ ============ ============ ============ ====================
1   BUFx12 every 100 um, BUFx4 port buffer, AO22x1   760-888 ps   832.7 ps     613.3 ps     run 18
2   BUFx12 every 200 um                              801-929 ps   not routed   not read     trial, run 18's tree
3   BUFx12f every 100 um, no port buffer, AO22x2     734-759 ps   695.3 ps     487.0 ps     trial on run 18's
                                                                                            placement
=== ================================================ ============ ============ ============ ====================

Insertion is the latest lane pin plus the lane's internal latency, which report_clock_latency gives as the latest
sink. Skew over every sink, the SRAM clock pins included, was 219.4 ps in trial 1 and 208.3 ps in trial 3.

In trial 1 each trunk stage took 45 to 60 ps on 100 um of M6 with 17 fF of wire. With 200 um between repeaters
(trial 2) each stage took more than two, so the wire's resistance counts as well. The kit's BUFx12f is faster than
the BUFx12 into that load (29 against 37 ps at 23 fF in the SS table) for twice the input capacitance. In trial 3
its stages took 36 to 42 ps, the AO22x2 took 44 ps against 52 ps for the AO22x1 with its 85 ps slew, and the
port buffer ahead of the mux, 33 ps, was left out, since the registers set the latest arrival and their chain never
needs a start of its own:

.. code-block:: text

   core_clk (in)                                   20.4   2020.4
   u_core_clock_mux/u_mux/Y (AO22x2_ASAP7_75t_L)   43.8   2064.2
   clk_tree/Y (BUFx12f_ASAP7_75t_L)                37.0   2101.3
   clk_tree_west_repeater1/Y (BUFx12f_ASAP7_75t_L) 41.1   2142.3
   clk_tree_west_repeater2/Y (BUFx12f_ASAP7_75t_L) 36.3   2178.6

Trial 3 gained 137 ps and still misses 600 ps by 95 ps. Its global route was read before repair; the stage's hold
repair had not finished after 30 minutes and was stopped, so its timing after repair is not known. It was not routed.

Where the rest lies
-------------------

Every leaf of the binary tree sits behind the same nine stages, yet the leaves at both ends of the die arrive about
100 ps after those in the middle. Their local trees serve the eye-map engines and are deeper: in run 18's netlist the
two end leaves clock 1,041 and 998 flip-flops and their neighbours 432 and 470, against 3 to 243 on each of the other
twelve. The middle leaves take four or five delay buffers to wait for them, and the lanes eight or nine. The next
trial should split the heavy end leaves into narrower ones, feed the leaves from one repeated spine east and west of
the mux (eight stages to the die's ends against nine), and give the trunk nets a wider rule on M6 or M7. The SRAM
clock pins, which take the clock ahead of the local trees to spare hold buffers on their inputs, also set the skew;
moving them onto the local trees costs hold buffers at every SRAM input.

None of the three trials has been through detailed routing, so the flat check (``make check-clock-tree-top``) reads
the trunk of trial 1 on the routed top.

One spine
---------

From trial 4 on, ``core_clk`` runs on one spine of repeaters along the strip north of the lanes, east and west of the
test mux (``flow/top_cts.tcl``). The port drives the AO22x2 mux alone and the mux drives the spine's root, so the
lanes now take ``core_clk`` behind the mux as the top's registers do. Each lane's pin and each group of the top's
registers taps the spine stage nearest it in x. The groups come from halving the mux's sinks at the middle of their
width until a group is at most 100 um wide, then at the median across its longer side until it holds at most 250
sinks. The eye-map engines at the ends, which trial 3 served with one leaf of about 1,000 flip-flops each, now get ten
leaves in the west and six in the east. A group's tap stands on the sink nearest the group's centre, and the tree
builder makes the local tree below it. Each SRAM's clock buffer takes the clock of its nearest register tap and is
padded to 30 ps ahead of the registers. The lane taps are balanced to the lane's ``core_clk`` latency from its SS view,
121.5 ps, the middle of its 112.8 ps early and 130.1 ps late clock tree paths. The spine nets carry a rule of double
width and spacing (``create_ndr``, ``assign_ndr``). M7 runs north-south in this kit, so the spine's east-west wire
can only take M6 or M4.

======================= ======= ======= ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
leaf                    0-7     8       9       10      11      12      13      14      15      16      17      18
======================= ======= ======= ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
flip-flops              130-131 217     217     94      64      29      73      9       241     114     67      65
x, um                   20-85   107-113 113-191 192-269 292-363 365-443 462-526 547-628 629-710 710-794 796-879 884-944
======================= ======= ======= ======= ======= ======= ======= ======= ======= ======= ======= ======= =======

======================= ========= ========= ========= ========= ========= ========= ========= ========= =========
leaf                    19        20        21        22        23        24        25        26        27
======================= ========= ========= ========= ========= ========= ========= ========= ========= =========
flip-flops              17        112       14        235       236       249       250       249       250
x, um                   1004-1052 1056-1103 1143-1190 1235-1305 1305-1316 1334-1366 1366-1399 1332-1365 1365-1399
======================= ========= ========= ========= ========= ========= ========= ========= ========= =========

The trials ran on a copy of run 19's placed database through the tree, both repair stages and a global route with the
stage's settings but without its repairs. The figures at global route are the top's ``report_clock_latency`` at SS
with the constraints' derates, and the flat check on the written netlist and the global route's SPEF with run 17's
lane, at SS with derates, over all 5,995 sinks.

=== ================================ ============== ============ ============= ======= ==============
no. spine                            tree stage,    global route flat at       delay   hold buffers,
                                     target (taps)  top latest   global route  buffers tree + shift
=== ================================ ============== ============ ============= ======= ==============
4   BUFx16f, 7 west + 6 east stages, 630.6 ps       640.3 ps     647.9 ps,     232     2,113 + 344
    96 and 102 um apart              (606.0-630.6)               skew 143.4 ps
5   BUFx24, 5 west + 4 east stages,  653.1 ps       665.4 ps     not run       259     1,716 + 260
    130 and 147 um apart, SRAMs      (625.2-653.1)
    50 ps ahead
6   INVx13, 7 west + 6 east stages,  731.3 ps       stopped      not run       371     3,033 + not run
    inverting taps on odd stages     (693.1-731.3)
7   as 4, balanced on global routes  not finished   not run      not run       not run not run
8   as 5, balanced on global routes  not finished   not run      not run       not run not run
=== ================================ ============== ============ ============= ======= ==============

The delay buffers include those of the ``scan_clk`` tree. Trial 4's flat check at global route read:

.. code-block:: text

   core_clk tree: 5995 registers, insertion 647.9 ps from core_clk (limit 600), skew 143.4 ps (limit 100)
     flip-flops       3843, latest 636.6 ps, earliest 504.6 ps, skew 132.0 ps
     SRAM clock pins     8, latest 552.2 ps, earliest 521.3 ps, skew 30.9 ps
     lane registers   2144, latest 647.9 ps, earliest 587.7 ps, skew 60.2 ps

The spine gained over trial 3, but the latest sinks in trial 4 are the padded leaves near the mux. Read on the global
route's parasitics, the end leaves' sinks arrived 538 to 573 ps and the middle leaves, each behind 10 to 15 BUFx4,
589 to 637 ps:

.. code-block:: text

   core_clk_leaf0     x    26.8 chain  1 tap  477.4 sinks  130  554.7 to  560.6
   core_clk_leaf8     x   109.8 chain  0 tap  443.4 sinks  217  538.5 to  544.2
   core_clk_leaf17    x   837.4 chain 15 tap  559.7 sinks   67  629.2 to  636.6
   core_clk_leaf22    x  1297.0 chain  1 tap  424.4 sinks  235  504.6 to  534.7
   core_clk_spine_west7       chain  0 tap  406.8

The placement estimate of the tree stage had read the long spine and the end trees about 70 ps slower than global
routing does, while the short chains near the mux barely change, so the chains overshot. Trials 7 and 8 therefore
routed the design globally inside the tree stage, with the settings of the global-route stage, to balance on those
parasitics and reroute incrementally after each pass of chains. That first global route, on the buffers before
legalization, had not ended after 40 minutes at two threads (run 19's whole global-route stage took 34 minutes at
eight), and both trials were stopped before their first pass. ``flow/top_cts.tcl`` balances on the placement estimate,
as trial 4 did. Run again as it stands on run 19's placed database, it built the same tree (target 630.6 ps, 216 and
16 delay buffers), and its hold repair inserted 1,776 buffers at 1,123 endpoints.

A BUFx16f stage took 42 to 46 ps on the global routes and reached the west end in 406.8 ps. Trial 5's BUFx24 stages,
54 to 62 ps each, reached it in 377.1 ps after five stages, although the tree stage had read trial 5 23 ps slower
than trial 4. Trial 6 replaced the spine's buffers with inverters, which the SS tables give about 19 ps into 22 fF
against 32 ps for the BUFx16f. The tree stage read it 20 ps later than trial 4 before any chain, its padding diverged
(98 more buffers in the second pass) and hold repair needed 3,033 buffers, so it was stopped in repair.

Costs
-----

With the SRAM clocks 30 ps ahead of the registers, where trial 3 had them about 100 ps ahead, hold repair at the tree
stage found 1,141 endpoints and inserted 2,113 buffers (run 19: 177 and 1,353), most of them on the SRAMs' inputs. A
50 ps lead (trial 5) took 1,716. The spine brings the leaves near the mux in five or six stages ahead of the ends, so
those leaves and the lanes wait behind 2 to 15 BUFx4 each, 216 delay buffers for ``core_clk`` in trial 4 against 121
in trial 3, although the stage count to the far end fell from nine to seven.

None of the trials meets the specification's 600 ps. The best, trial 4, reads 647.9 ps and 143.4 ps flat at global
route, against 915.6 ps and 202.7 ps for run 19's routed trunk in the same check (runs/checks_clock_tree.rst). Balanced
on global-route parasitics, with the end leaves' chains removed, its latest leaves would sit near 545 ps and, with the
spread inside them, its latest sinks near 570 ps with derates. That is an estimate from the figures above, not a run,
and it would meet 600 ps but not 560 ps, the aim that leaves margin for routing.

Floorplan
---------

The latest registers sit in the eye-map engines, 662 um (east) and 717 um (west) from the test mux, which stands
28 um east of the die's centre at x = 737.2 um. On trial 4's global routes the path to the west end takes the mux and
the spine's root (76 ps), seven spine stages of 42 to 46 ps (406.8 ps at the last), then 40 to 70 ps of tap and
wire into the engine channels and 80 to 110 ps of local tree. The spine alone costs about 44 ps for every 100 um
between the root and the heaviest leaves, and neither buffer tried took a stage below 40 ps.

=========================================== ================== ================================================
change                                      saves, estimated   cost
=========================================== ================== ================================================
port and test mux at the die's centre       about 12 ps at the the west end's 28 um, with the north edge's pin
                                            west end           order changed
engines and SRAMs in one block at the       about 200 ps on    the lanes move out by the block's width, and the
centre, lanes 0 to 3 west and 4 to 7 east   the registers      engines' request, report and response wires to
                                                               lanes 0 and 7 cross half the die on the strip's
                                                               M6 (about 80 a lane), where today they stay at
                                                               the ends
=========================================== ================== ================================================

With the engines at the centre the farthest sinks would be the end lanes' registers, about six spine stages from the
root and 130 ps inside the lane, near 520 ps. The same move shortens the engines' path to the encoder at the centre,
which misses setup by 29.9 ps in run 19.

Eye-map block at the centre (run 37)
------------------------------------

Run 37 tried the floorplan change of the table above on run 35's lane views and run 35's top synthesis, through the
tree stage at four threads. Lanes 0 to 3 stood 2 um from the west edge and lanes 4 to 7 2 um from the east edge, with
the eight SRAMs between them at the centre, maps 0 to 3 facing west and 4 to 7 facing east, each with its 12.1 um
engine channel on its pin side and maps 3 and 4 back to back 2.16 um apart. The lane row's keep-out became one region
for each group of four lanes. The die came to 1,418.09 by 104.49 um (148,176 um2). The tree script ran unchanged.

.. code-block:: text

   u_lane0                  R0    3.456 to  142.722 um
   u_lane3                  R0  445.392 to  584.658 um
   u_eyemap0/u_sram/u_macro R0  604.800 to  621.520 um
   u_eyemap4/u_sram/u_macro MY  710.128 to  726.848 um
   u_lane4                  R0  833.760 to  973.026 um
   u_lane7                  R0 1275.696 to 1414.962 um

The global placement put every engine in its channel, and the tree stage read:

.. code-block:: text

   spine west: 6 stages 94.4 um apart, the last at 120.1 um
   spine east: 6 stages 101.3 um apart, the last at 1294.5 um
   pass 0: target 733.6 ps, taps 206.1 to 733.6 ps, SRAMs 188.2 to 332.9 ps
   pass 2: target 745.4 ps, taps 720.8 to 745.4 ps, SRAMs 713.9 to 727.5 ps
   tap core_clk_u_lane0                        2 delay buffers, 738.3 ps
   tap core_clk_u_lane7                        1 delay buffers, 736.8 ps
   tap core_clk_leaf13                        21 delay buffers, 744.7 ps

======================================= ================== ===================
tree stage, placement estimate          run 35 (release)   run 37 (block at
                                                           the centre)
======================================= ================== ===================
target after the last pass              727.3 ps           745.4 ps
core_clk delay buffers                  274                483
hold buffers inserted                   1,820              6,380
======================================= ================== ===================

The estimate in the table above was wrong. It took the lanes' registers as about six spine stages from the root, but
the end lanes' core_clk pins then lie 614 um (lane 0) and 659 um (lane 7) from the test mux at x = 686.5 um, where the
engines' registers stood 662 to 717 um from it before, and a lane adds 121.1 ps of its own tree to its pin. The end
lanes became the latest taps, with one or two delay buffers, and the engines at the centre waited behind 15 to 21
each. The change gained nothing at the tree stage and cost three times the hold buffers, so it was not taken further
and the flow keeps the SRAM groups at the ends. Whichever floorplan is used, the latest sinks lie 614 to 717 um from
the root, either the end lanes' pins with 121.1 ps of lane tree behind them or the end engines' registers with 80 to
110 ps of local tree, so the 600 ps limit depends on the spine's delay per 100 um and on the lane's own core_clk
latency, not on where the engines stand.

Balance on global routes (run 38)
---------------------------------

The routed figures of run 36 put every top flip-flop between 600.0 and 652.6 ps and every lane register between
619.2 and 643.4 ps, so the whole tree stood late, not only its ends. The clock paths of run 36 (OpenSTA, flat, at SS
with derates) showed why. Both end engines' leaves, which should have been the latest taps, still waited behind
delay buffers:

.. code-block:: text

   381.3 ^ core_clk_spine_west6/Y (BUFx16f_ASAP7_75t_L)
   426.5 ^ core_clk_leaf1_delay0/Y (BUFx4_ASAP7_75t_L)
   452.5 ^ core_clk_leaf1_delay1/Y (BUFx4_ASAP7_75t_L)
   478.1 ^ core_clk_leaf1_delay2/Y (BUFx4_ASAP7_75t_L)
   506.5 ^ core_clk_leaf1_delay3/Y (BUFx4_ASAP7_75t_L)
   525.5 ^ core_clk_leaf1/Y (BUFx12f_ASAP7_75t_L)
   622.9 ^ u_eyemap0/held_report_field[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

The global-route stage balances the taps again on the routes read back from SPEF (``flow/top_clock_balance.tcl``).
Its target was the latest arrival of any tap less its own chain, with 30 ps added for an SRAM. An SRAM's clock buffer
hangs below a register tap, so its arrival holds that tap's chain as well, and the SRAMs set the target. Run 36's
global-route log reads ``target 623.7 ps`` in its last pass, and the SRAM of ``u_eyemap3`` ended with no chain of its
own at 595.5 ps, close to that target less the 30 ps. The register and lane taps with the shortest chains held three
buffers each, about 80 ps that no tap needed. Because the tree stage had set scan_clk's lane taps against the same
late registers, the lanes then took scan_clk 81 ps after the top's latest register in shift.

The balance now takes its target from the register and lane taps alone and sets each SRAM 30 ps ahead of it after its
register tap's change. It runs up to four passes, since a chain cut to nothing saves more than the average buffer
delay that the passes use. scan_clk's lane taps are then balanced again on the same routes against the top's
registers, as the tree stage does. Run 38 ran the global-route stage with this balance on run 35's tree database at
six threads:

.. code-block:: text

   balance pass 0: 26.9 ps a chain buffer, taps 545.8 to 734.2 ps, target 560.9 ps
   balance pass 3: 27.4 ps a chain buffer, taps 486.3 to 545.4 ps, target 528.6 ps
   scan balance pass 0: target 563.0 ps, 32 chain buffers changed
   tap scan_clk_tree_east_east_east            3 delay buffers, 569.0 ps

The flat check (``scripts/check_clock_tree.sh``) on the global routes, at SS with derates over all 6,012 sinks:

================================== =============== ======================= =======================
figure                             run 36, routed  run 38, after balance   run 38, end of stage
================================== =============== ======================= =======================
balance target                     623.7 ps        528.6 ps                528.6 ps
core_clk chain buffers             288             160                     not counted
func_a insertion, skew             657.2, 72.1 ps  590.7, 81.2 ps          590.0, 79.8 ps
shift insertion, skew              773.4, 148.7 ps 633.3, 87.1 ps          not run
top flip-flops, func_a             600.0-652.6 ps  509.5-590.7 ps          510.2-590.0 ps
lane registers, func_a             619.2-643.4 ps  530.2-566.3 ps          530.7-564.9 ps
worst hold at global route, func_a +20.2 ps        +20.2 ps                +20.2 ps
hold buffers, func_b session       68              36                      36
================================== =============== ======================= =======================

func_a and func_b meet both limits on the global routes, with 10 ps of insertion margin for detailed routing. In shift
the skew meets 100 ps and the insertion misses 600 ps by 33.3 ps. scan_clk reaches the test mux's B1 through the tap
buffer ``scan_clk_mux_tap``, so every register behind the mux takes scan_clk about 37 ps after it takes core_clk, and
the lanes are balanced to that. The flip-flops spread over 80 ps although their taps spread over 28 ps (514.1 to 542.0
ps), because each tap is balanced on the middle of its sinks and the eye-map leaves' local trees spread over about 50
ps. The whole design with this balance is run 39.

Not run
-------

No trial was routed in detail. The global-route stage's own repairs (design, setup and hold on the global routes)
were not run on any trial, and neither was the flat check in func_b or shift; in func_a and func_b the clock trees are
the same. Trial 5's flat check did not run, because the script that ran it named a SPEF file that the global route
had written under another name, and the check failed on the missing file. Whether the global route's estimate counts
the spine's wider rule was not checked.
