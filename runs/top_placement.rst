Top: first floorplan, power grid and placement
==============================================

The top was synthesized with the lane and the SRAM as macros (``make top-synth``) and placed by the project's stages
(``make top-timing``). The lane's views came from the placed lane: an abstract with M1 to M4 closed, M5 closed but
for the pin rows, M6 closed but for the top's bands and the straps, and a timing model for each corner. All timing
here rests on that pre-tree model and on the SRAM's typical-only Liberty, so every figure is an estimate.

Floorplan
---------

=============================== =======================================================
item                            value
=============================== =======================================================
die                             1,491.86 x 109.89 um
lanes                           u_lane0 to u_lane7, R0, 4.0 um from the south edge
lane channels                   8.26 um (pitch 156.384 um, 362 steps of 0.432 um)
SRAMs, west (maps 0 to 3)       MY, pins facing east, 12.1 um engine channel east of each
SRAMs, east (maps 4 to 7)       R0, pins facing west, 12.1 um engine channel west of each
strip north of the lanes        13.28 um
top cells after placement       3,400 um2 (utilization with the macros 77.5%)
=============================== =======================================================

The lane channels come out at 8.26 um and not 8.00, because lane origins step by 0.432 um, a whole number of M5
tracks and sites, so that the lanes' pins stay on the top's tracks. The die is 20 um taller than planned, since the
measured lane is 92.6 um high and the SRAM's 84 um no longer sets the height.

Power grid
----------

The first grid left six SRAMs unconnected:

.. code-block:: text

   [WARNING PDN-0195] Removing 3816 via(s) between M5 and M7 at (90.7180 um, 46.0320 um) for VDD
   [WARNING PSM-0039] Unconnected instance u_eyemap1/u_sram/u_macro/VDD at location (38.256um, 45.936um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The SRAM's macro grid had only M5 straps, and pdngen removed the stacked M5 to M7 vias. M6 straps over each SRAM,
with M5 to M6 and M6 to M7 connections, joined every SRAM; both nets then passed ``check_power_grid``. The grid is
M1 and M2 followpins, M7 straps over the whole die, M8 and M9 above, the lanes' M6 straps joined to M7 and the
SRAMs' M4 stripes joined through M5 and M6.

Timing
------

The first timing model was written with test_mode free. Its reset pins then carried the test bypass as a setup arc
of 815 ps against rx_clk_a, and every lane failed the reset bound:

.. code-block:: text

                   17.4    0.3   39.9 v u_lane7/rx_rst_n (rxeq_lane)
                                 39.9   data arrival time

                         600.0  600.0   max_delay
                        -814.6 -214.6   library setup time
   ...
                               -254.5   slack (VIOLATED)

The model is now written twice, functional (test_mode 0) and shift (test_mode 1), and the shift model's scan_clk
arcs are added to the functional one (``flow/merge_model.py``), since sign-off takes one view per corner.

================================ ================ ================
func_a, SS, ideal clocks         before           after
================================ ================ ================
setup WNS                        -254.5 ps        +31.7 ps
setup TNS                        -2,032.3 ps      0
hold WNS (not trusted)           -390.9 ps        -390.9 ps
================================ ================ ================

The worst setup path runs from ``u_eyemap3/initialized`` at the west SRAM group through an AND of all eight maps'
flags to ``u_decoder/mgmt_in_ready`` at the die centre, about 600 um and 1.9 ns of the 2 ns period. A register on
the joined flag next to each group would take it out of the cycle, which is an RTL change.

The hold figure is read at the lanes' link outputs, where the pre-tree model gives the clock-to-output of
``cfg_out_data`` as -396 ps at the top, while the model's own arc is +96 ps and its clock tree path 371 to 647 ps.
It is not a real figure and is not acted on. Views written after the lane's clock tree must replace these.

.. image:: top_placement_west.png

The west end: SRAMs grey (maps 0 to 3), eye-map engines blue in the channels beside the SRAMs' pin edges, lane links
orange in the channels and the strip, the M9 supply pins black, and lane 0 on the right.

Early check
-----------

``signoff run --early`` on the globally placed top, with a trial configuration in the build folder, first failed
three checks:

.. code-block:: text

   FAIL  constrained  fail input_delay/func_a: 48 inputs have no set_input_delay: scan_in[0], ...
   FAIL  exceptions   6 of 26 exceptions have no reason ... set_case_analysis at constraints/rxeq_top_func_a.sdc:16
   FAIL  sdc          fail derate/func_a: u_eyemap0/u_sram/u_macro ... derated 5%, with a typical view only
                      fail load/shift: lane0_afe_interp_code[0] ... 3 fF (above 0 and at least 5)

The constraints now give the scan ports the tester's delays on scan_clk in the functional modes, a reason to the
mode's case values, 10% derates to the SRAM's typical-only arcs, and the tester's 5 fF to every output in shift.
The scan delays in the functional modes need a budget, which the top's limits give only for shift, so the trial
configuration added one (``scan_*``, func_a and func_b, 0 to 3.0 ns each way), and the project's configuration
needs the same. The last run passed lock, placement, constrained, exceptions and sdc (SIGNOFF PARTIAL).

Not run
-------

Clock tree, routing, flat timing with the lanes' netlists, the func_b and shift modes' slack, the fast corner and IR
drop.
