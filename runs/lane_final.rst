Lane: the routed lane with the fixes of its first sign-off run
==============================================================

The lane was rebuilt by ``make lane`` from global placement on, with the fixes listed in ``lane_route.rst``: scan port
buffers named without brackets, one BUFx4 to the switch's synchronizers, scan_in bounded in the functional modes,
10 ps of hold margin at global route and constraints read ahead of parasitics in the repair sessions. The scan chains
are now stitched inside the global placement stage (``lane_two_taps_placement.rst``). Then the views for the top were
written and the whole sign-off ran (``signoff run signoff/rxeq_lane.toml --out build/signoff/lane_full``).

Flow
----

================================ ================ ================ ================
func_a                           setup WNS (SS)   hold WNS         added
================================ ================ ================ ================
placement, ideal clocks          +49.2 ps         not read
tree and repair, four sessions   +10.9 ps         +5.0 ps          1,800 hold buffers
global route, before repair      -21.1 ps         +1.2 ps
global route, after repair       +20.4 ps         +10.0 ps         330 hold buffers
================================ ================ ================ ================

Global routing had no overflow (23% of the resources used) and detailed routing ended with no violation after
39 minutes on 8 threads, with a peak of 15.8 GB. Together the stages from global placement to the GDS took 53
minutes. The GDS holds 311,513 V2 cuts, 70,769 V3, 20,416 V4 and 1,782 V5.

=============================== =======================
routed lane                     value
=============================== =======================
cells (no fill)                 50,551, 1,422 of them taps
cell area                       6,530 um2 (56.4% of the core)
of which                        4,769 SDFHx1, 2,130 HB4xp67, 2,137 buffers
wire                            201.8 mm, 510,049 vias, M2 to M6
rx insertion, SS                269.4 ps (func_a, func_b), 285.9 ps (shift)
rx skew, SS                     10.5 ps (func_a, func_b), 10.3 ps (shift)
core_clk insertion, SS          141.9 ps, skew 9.3 ps
rx_clk_out against decisions    -5.2 ps
=============================== =======================

Sign-off
--------

The run took 13.8 minutes. Every check that judges the lane passed:

=========== ============================================================================================
check       figures
=========== ============================================================================================
slack       setup +42.4 ps func_a SS (``u_sequencer/mode`` to ``u_margining/mismatch[4]``), +96.1 ps func_b
            SS, +359.9 ps shift SS; hold +4.9 ps at FF in every mode (a scan input in
            ``u_margining``); AFE outputs +60.5 ps, decisions' hold +55.9 ps
clocks      trees in every mode, port registers within 4.4 ps of the mean rx arrival (limit 50 ps), clock
            slew 32.9 ps (limit 60)
electrical  no slew or capacitance over its limit, a buffer at every port
power       18.95 mW at TT on the workload run (clock 4.35 mW, leakage 0.05 mW), 100% of the pins annotated
ir          0.214% on VDD and 0.222% on VSS (limit 1%), fed at the M6 supply pins
drc, lvs    no violation (11,694 stock markers), layout and netlist agree
routing     no router violation, no open or short
others      crossings 11 of 11, equiv 5 of 5, rtl 6 of 6, gatesim 22 of 22, structure 6 of 6, every path
            between clocks timed or bounded in each mode
=========== ============================================================================================

The verdict was still ``SIGNOFF FAIL``: the pending list keeps rows for parasitics, power, ir, clocks, electrical and
constrained from the first run, and each fails with ``nothing fails under the pending row ... remove the row``. The
record check waits for a passing run with ``--record``, which those rows stop.

Views
-----

``make lane`` writes ``views/rxeq_lane.lef`` and ``views/rxeq_lane_ss.lib``, ``_tt.lib`` and ``_ff.lib`` from the
final database and its extracted SPEF, one openroad session a corner, with the trees propagated and no driving cell on
the clock ports. Each model joins the functional (test_mode 0) and the shift (test_mode 1) arcs
(``flow/merge_model.py``). The clock-to-output of ``dec_data[0]`` from rx_clk_a at the lightest load is 392 ps at SS,
284 ps at TT and 224 ps at FF, and ``afe_sample[0]`` asks 197 ps of setup and -140 ps of hold at SS (90 ps and -63 ps
at FF) against the clock at the pin. The abstract keeps M1 to M4 closed, M5 closed but for the pin rows, and M6 closed
but for the top's 14 bands and the straps.

Not run
-------

Flat timing of the top with this lane and the shift simulation on the final netlist (``6_final.v``, chain list
``scan_chains.txt``) were not run here. On the restructured stages ``make lane-ci`` passed (0 failures in each mode,
the floorplan check with all six chains) and so did the early check on ``4_1_global_place.odb`` (lock, placement,
constrained 26 of 26, exceptions, sdc).
