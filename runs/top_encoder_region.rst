Encoder region and core_clk root (run 30)
=========================================

Run 29's trial (``top_spine_rule.rst``) closed the slew misses at global route but missed setup by 13.4 ps at SS on
the encoder's grant, and run 28, on the same RTL, had met it. The path in run 29's last global-route session:

.. code-block:: text

   Startpoint: u_encoder/source_ready[0]$_SDFF_PP0_
   Endpoint: u_encoder/mgmt_out_data[8]$_SDFFE_PP0P_
                         697.3  697.3   clock network delay (propagated)
      9   11.1  143.4  122.0  819.4 ^ u_encoder/source_ready[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
      1   21.1   65.0  117.5  976.8 v place13213/Y (BUFx3_ASAP7_75t_L)
   ...
      1   18.8   95.8   87.9 1531.8 v u_encoder/_2014_/Y (AO22x2_ASAP7_75t_L)
   ...
      1   18.6  100.3  122.9 2274.9 v u_encoder/_2015_/Y (AO221x2_ASAP7_75t_L)
   ...
                              -13.4   slack (VIOLATED)

The select gates of the encoder's response mux were spread over the whole die. ``u_encoder/_2014_``, which selects
source 0 (lane link 0), stood at x = 163.7 um beside its source, ``_2015_`` (lane link 5) at 914.7 um, and the OR
gate that ends the tree at 710.6 um. The grant left the centre for lane 0, the selected word went on to lane 5 and
came back, about 1,500 um of wire in one core_clk cycle. Of the encoder's cells after global placement, 964 lay
between 700 and 750 um and the rest about 100 to every 50 um of the die's width. Placed by wire length alone, an AND
gate of the mux costs least beside its source, since the grant is one net that spans the die anyway. The RTL already
registers the grant at the centre so that each source's data crosses the die once, and placement undid that.

Fix
---

``flow/top_global_place.tcl`` puts every cell of ``u_encoder`` into a placement group inside a region 160 um wide
under the management pins, over the strip north of the lanes, for global placement only. Three details decided the
script:

* A region with its instances added directly was ignored by global placement (no ``Initialize Region`` line for it).
  The placer takes only the groups of a region, so the cells go into a group.
* Kept for legalization, the region made detailed placement fail (``DPL-0036``, 374 cells, 254 of them outside the
  encoder), because the legalizer keeps every cell outside the group out of the region, and the decoder and the port
  buffers had no room left nearby. The region is therefore removed after global placement.
* With the region removed after global placement, the first build placed the test mux ``u_core_clock_mux/u_mux`` at
  x = 1,011.4 um, 324 um east of the core_clk port, since nothing but its three nets pulls it. The spine, which
  starts at the mux, then had 10 stages west and 4 east, and the first balance on the global routes read taps from
  802.6 to 1,114.7 ps. That build was stopped after its first global-route session.

``flow/top_cts.tcl`` now moves the mux under the core_clk port before it builds the spine, so the root no longer
depends on placement. The design and the RTL are unchanged.

Result
------

Figures after the last global-route session, func_a, setup at SS and hold at FF, from the flow's own reports:

============================================ ======================== ========================
figure                                       run 29 trial             run 30
============================================ ======================== ========================
worst setup                                  -13.4 ps, encoder grant  +35.8 ps, decoder to u_eyemap1
worst hold                                   +20.3 ps                 +20.3 ps
overflow                                     0                        0
pins over the 320 ps slew limit              0                        2, worst 351.6 ps
spine stages west and east of the mux        7 and 6                  6 and 7
tree target at the tree stage                811.8 ps                 724.8 ps
core_clk at the top's sinks, SS              594.0 to 736.0 ps        489.3 to 628.4 ps
core_clk skew at the top's sinks, SS         142.0 ps                 139.1 ps
top cells                                    38,981, 4,684.3 um2      39,134, 4,761.6 um2
============================================ ======================== ========================

In run 30 both ends of the core_clk range are SRAM clock pins (``u_eyemap1`` at 489.3 ps and ``u_eyemap7`` at
628.4 ps), so the SRAMs' taps, not the registers, now set the skew. The insertion at the top's sinks is still 28 ps
over the 600 ps limit before the lanes' own core_clk latency is added, and the skew is 39 ps over 100 ps. The two
slew misses (``u_link6/_826_/A`` and ``u_encoder/place12099/A``) are left to the ECO stage.

Run 30 routed
-------------

Run 30's detailed route (``make top-route``, six threads, ending at iteration 7) read 16,738, 3,388, 2,533, 221, 70,
43, 42 and 39 violations by pass (run 28: 14,196, 2,957, 2,472, 211, 55, 32, 31, 31), 19 of the last 39 shorts on M3
and 6 Rect Only faults on M6 spine nets. Its peak was 13.0 GB.

The ECO stage then read hold -29.6 ps in shift on the extracted wires and added 178 hold and 7 slew buffers. In
func_b nothing was left to repair. In func_a setup read -58.9 ps (TNS -201.4 ps, 13 endpoints, the worst at
``u_eyemap1/request_older``), against +35.8 ps at global route, and the session stopped inside ``repair_timing``:

.. code-block:: text

   [INFO RSZ-0099] Repairing 13 out of 13 (100.00%) violating endpoints...
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: top_eco.tcl, 84 GRT-0703

The repair's unbuffer and clone moves change a net's pins, and the incremental global route that the stage keeps
open then has no segment to the new pin. Rerun by hand on the same database with both moves skipped
(``-skip_buffer_removal -skip_gate_cloning``, stopped before routing), the repair upsized four gates and read setup
met on its estimates, so the stage now repairs setup by sizing alone (commit fe97d04). Run 30's ECO stage has not been
run again with it.

The failing path runs from the decoder's register ``u_decoder/_767_`` to engine 1's request register, and the decoder
has the encoder's fault. After global placement only 31 of its 538 cells lay between x = 600 and 800 um, under the
management pins, against 340 between 400 and 600 um and 146 between 800 and 1,000 um, and the path runs through ``u_decoder/_415_`` at x = 844.9 um,
``_486_`` at 517.4 um, ``_492_`` at 930.2 um and ``_493_`` at 420.1 um before it heads west. A trial (run 31, four threads) puts
the decoder's cells into the management pins' placement group with the encoder's. After its first global-route
session setup is met with the worst core_clk path at +223.1 ps (``u_eyemap1/output_index[1]`` to the encoder), against
+3.3 ps from the decoder to ``u_eyemap3`` in run 30 at the same point, hold is +19.9 ps and the top has 38,099 cells
(run 30: 40,476). The trial's other sessions had not ended when this record was written, and its edit is not yet in
the flow. Not run on run 30: the ECO stage with the new repair, the final stage, the GDS and every
sign-off check.
