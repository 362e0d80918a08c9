scan_clk balance (run 40)
=========================

Run 39 met the ``core_clk`` limits in func_a and func_b (585.6 ps insertion, 83.1 ps skew) and missed both in shift
(664.6 ps and 121.8 ps). In shift the top's flip-flops took ``scan_clk`` from 542.8 to 625.9 ps and the lanes' core
registers from 628.0 to 664.6 ps. Run 40 removes the two causes found on run 39's databases and balances the lanes'
``scan_clk`` taps once more on the extracted wires. Both limits are now met in every mode.

Causes
------

The flat timing of run 39 (OpenSTA, SS, 5% derates) was read at the pins of both test muxes:

.. code-block:: text

   func_a  u_core_clock_mux/u_mux/A1   1.7    Y  33.8
   shift   u_core_clock_mux/u_mux/B1  43.0    Y  74.1

``scan_clk`` reached the top's test mux through the tap buffer ``scan_clk_mux_tap``, so every register behind the mux
took it 40 ps later than ``core_clk``. The lanes' taps were then balanced to that later arrival.

Inside the lane the ``scan_clk`` pin also feeds the switch's AO222 at the south edge, and its long net reaches the
core side's test mux later than the ``core_clk`` pin's net does. On run 40's global routes, in lane 0:

.. code-block:: text

   func_a  u_lane0/u_core_clock_mux/u_mux/A1  397.0   (tap core_clk_u_lane0/Y 395.8)
   shift   u_lane0/u_core_clock_mux/u_mux/B1  440.3   (tap scan_clk_tree_west_west_west/Y 396.8)

The balance counted the lanes' ``scan_clk`` latency as equal to their ``core_clk`` latency. The lane's shift view
gives ``scan_clk`` a shortest clock tree path of 145.4 ps against 112.0 ps for ``core_clk``, and that path is the
core side's, since every rx register takes ``scan_clk`` after about 260 ps.

Fixes
-----

* ``scan_clk`` goes from its port straight to the mux's B1 (``flow/top_cts.tcl``, commit 30d880a). The mux stays
  under the ``core_clk`` port, 18 um west of the ``scan_clk`` port, and on the global routes B1 reads 9.9 ps against
  1.7 ps at A1.
* The tree stage and the global-route balance count the lanes' core side from ``scan_clk`` as the ``core_clk``
  latency plus the difference of the two shortest paths of the lane's views (154.5 ps against 121.2 ps). With no tap
  ahead of the mux only the lanes' taps carry delay chains, and a lane later than the top's registers is reported.
* The ECO stage's shift session sets the lanes' chains once more on the extracted wires, centring the lanes on the
  middle of the top's flip-flops (``flow/top_eco_scan_balance.tcl``, commits cb9bf55 and ba99614). Its first run
  stopped with EST-0104 in ``repair_design``, which refuses the parasitics once the tree's nets are edited, so the
  extracted wires are now read again after the edit.

Run 40 ran ``make signoff`` at commit ba99614 in a checkout over run 39's build, whose lane and top stages through
placement have the same sources. The top was rebuilt from its tree stage.

Global routes
-------------

The global-route balance read the lanes on time, but the flat check on the same routes did not:

.. code-block:: text

   scan balance pass 2: registers at 531.9 ps, 0 chain buffers changed
   tap scan_clk_tree_east_east_east            2 delay buffers, 544.8 ps
   core_clk tree: 6012 registers, insertion 603.2 ps from scan_clk (limit 600), skew 84.8 ps (limit 100)
     flip-flops       3860, latest 600.7 ps, earliest 518.4 ps, skew 82.3 ps
     lane registers   2144, latest 603.2 ps, earliest 568.4 ps, skew 34.8 ps

The lanes stood about 37 ps later in shift than in func_a (531.0 to 565.0 ps), and the top's flip-flops 9 ps later.
The global-route balance reads the nets that it edits from placement estimates until the next route, which can
account for part of the difference. The rest was not traced.

ECO stage
---------

On the extracted wires the shift session read the top's flip-flops from 511.1 to 592.4 ps and set the chains:

.. code-block:: text

   scan balance: scan_clk_tree_east_west_east         617.3 ps with 2 delay buffers, 0 wanted
   scan balance: scan_clk_tree_east_east_east         599.8 ps with 2 delay buffers, 1 wanted
   scan balance: flip-flops from 511.1 to 592.4 ps, lanes centred on 551.8 ps, 36.0 ps a buffer

Seven lanes lost every chain buffer and lane 7 kept one. The sessions added 218 (shift), 15 (func_b) and 1 (func_a)
hold buffers, and the ECO route ended with no fault in its first attempt. The top has 37,220 cells (4,573.0 um2).

Results
-------

``make check-clock-tree-top`` on the final databases, flat at SS with derates:

=================================== ==================== ==================== ====================
core_clk tree                       run 39               run 40, global route run 40, final
=================================== ==================== ==================== ====================
func_a and func_b insertion, skew   585.6 ps, 83.1 ps    590.5 ps, 81.2 ps    580.5 ps, 80.4 ps
shift insertion, skew               664.6 ps, 121.8 ps   603.2 ps, 84.8 ps    596.9 ps, 84.8 ps
shift, top's flip-flops             542.8 to 625.9 ps    518.4 to 600.7 ps    512.1 to 592.5 ps
shift, lanes' registers             628.0 to 664.6 ps    568.4 to 603.2 ps    563.9 to 596.9 ps
=================================== ==================== ==================== ====================

Shift passes with 3.1 ps of insertion margin. The middle of the lanes' registers (580.4 ps) stands 28.6 ps above
the centre that the ECO balance aimed at (551.8 ps), so the lanes, not the top's flip-flops, set the insertion, and
the margin rests on that error staying as it is.

``make signoff`` ended with ``signoff: 15 passed, 1 failed``. Both sign-off runs pass (the top's with setup +52.3 ps,
hold +6.2 ps and 196.1 mW), and so does every own check but flat timing, which misses hold in shift at FF:

.. code-block:: text

   PASS signoff-rxeq_top (SIGNOFF PASS rxeq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record)
   FAIL flat-timing shift FF: setup 290.0 ps, hold -0.1 ps, 1 failures

   Startpoint: u_link4/cfg_in_data[7]$_SDFFE_PP0P_
   Endpoint: u_lane4/u_endpoint/head_address[7]$_DFFE_PP_
    267.3  267.3   clock network delay (propagated)
           379.7   data arrival time
    364.4  364.4   clock network delay (propagated)
            -0.1   slack (VIOLATED)

The path runs from a lane link's register to the D pin of a lane's scan flip-flop, which flat timing checks in shift
as well. The top's own timing (OpenROAD, ``6_final.odb`` and its SPEF, the lane's FF model) reads the same path at
+8.2 ps, with the lane's pin taking ``scan_clk`` at 260.1 ps and the model's hold time of 38.8 ps, so the ECO stage's
hold repair, whose margin is 20 ps, left it short of that margin, and flat timing reads 8.3 ps less than the model. Run 39's worst hold in shift at FF was +9.2 ps, with the top's registers taking ``scan_clk`` about 30 ps
later than in run 40. func_a and func_b pass at FF (hold +7.8 ps) and every mode at SS. The miss is listed in
``signoff/pending``.

Not run
-------

The build folder was not emptied for run 40: the lane and the top's stages through placement are run 39's. A first
``make signoff`` at commit 30d880a, without the ECO balance, was stopped in the ECO stage, and the ECO balance's first
session stopped on EST-0104, so the top's ECO stage ran three times and only the last run is recorded. The
difference between the global-route balance's estimate and the flat figure was not traced to its nets.
