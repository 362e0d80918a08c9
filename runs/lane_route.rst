Lane: first routed lane and its sign-off run
============================================

The lane of ``lane_clock_tree.rst`` was routed and closed by the project's stages (``make lane``): global route with
repair (``flow/lane_global_route.tcl``), detailed route (``flow/lane_route.tcl``), fill, the final database, netlist,
DEF and SPEF (``flow/lane_final.tcl``), and the GDS by KLayout from the final DEF. Then the whole sign-off ran once
(``signoff run signoff/rxeq_lane.toml --out build/signoff/lane_full``).

Routing
-------

Signals route on M2 to M6 and the trees on M4 to M6. M1 carries the cells' pins and the rails, and the M6 bands of the
top are obstructions from the floorplan on. The global router reads the constraints first, so that it knows the
clock nets and routes them on their layers (695 clock nets). Repair at global route works at the slow and fast
corners with 20 ps of setup margin and 5 ps of hold margin.

=============================== =============== ===============
global route, func_a            before repair   after repair
=============================== =============== ===============
setup WNS (SS)                  -8.5 ps         +21.1 ps
setup TNS                       -14.2 ps        0
hold WNS (SS and FF)            +1.9 ps         +5.0 ps
overflow                        0               0
=============================== =============== ===============

Usage was 48% on M2, 32% on M3, 19% on M4 and 3% on M5 and M6, 289 mm of wire. The failing paths before repair were
the AFE code outputs (``afe_margin_phase``, ``afe_margin_offset``), whose registers in the margining unit stand in the
north half of the lane while their pins are at the south centre.

The detailed router needed 37 minutes on 8 threads (about 7 busy) and 15 GB. It reported 15,106 violations after its
first pass, 1,958 after the second and none after the last. The technology file has no antenna rules, so
``check_antennas`` had nothing to find. Fill (FILLER and FILLERxp5 only, since decap cells placed after routing can
break spacing to wires) placed 183,047 cells. The GDS holds the signal vias:

.. code-block:: text

   V1 (21/0): 1440555 cuts
   V2 (25/0): 313986 cuts
   V3 (35/0): 73667 cuts
   V4 (45/0): 21028 cuts
   V5 (55/0): 1924 cuts

Sign-off
--------

The run took 13.5 minutes. 21 checks passed, among them slack, crossings, equiv, rtl, gatesim, drc (0 violations,
11,916 stock markers), lvs, routing (0 router violations) and structure.

================ ==========================================================================================
check            result
================ ==========================================================================================
slack            57 of 57: setup +44.7 ps func_a SS, +98.6 ps func_b SS, +362.9 ps shift SS; hold +1.6 ps
                 (func_a FF), +1.6 ps (shift FF)
clocks           18 of 21: rx_clk_b drives 2 registers with no tree between, in every mode
electrical       18 of 19: rx_clk_b meets logic with no buffer between
parasitics       0 of 3: 24 nets with no or partial parasitics (``net2816``, ...)
power, ir        error: the parasitics do not fit the layout (``scan_in\[5\]_buffer:A not found``)
constrained      24 of 26: scan_clk to rx_clk_a and core_clk, no bound on the paths to the first scan inputs
record           error: ``runs/signoff.csv`` has no row for rxeq_lane
================ ==========================================================================================

Causes and fixes:

* The scan port buffers were named after their ports (``scan_in[5]_buffer``), and the brackets do not survive the
  SPEF. The 24 nets were those around the twelve buffers. They are now named ``scan_in_5_buffer`` and so on.
* Taking the builder's buffers off the rx clock port nets left the switch's synchronizers on the pin. A first fix put
  one BUFx4 at each pin ahead of the AO222 as well, which cost 40 ps of insertion (349.1 ps in func_b at global route,
  rejected). The AO222 now stays on the pin's net and one BUFx4 drives the synchronizers (308.7 ps).
* The functional modes had dropped setup from scan_in, which the check reads as an unbounded crossing. scan_in's paths
  are now bounded to half a scan_clk period by ``set_max_delay -ignore_clock_latency``, and their hold checks stay.
  ``signoff run --only constrained`` then passed 26 of 26.
* The hold margin at global route was raised from 5 to 10 ps, since 1.6 ps was left at FF after routing, and flat
  timing of the top reads a block's hold a few ps worse than alone. 10 ps left 4.9 ps, and the margin is now 15 ps
  (``lane_final.rst``).
* The flow's repair sessions after the tree estimated parasitics before reading the constraints, so clock nets took
  the signal wire model. They now read the constraints first.

Not run here: the record row, which a run with ``--record`` writes and the project commits.
