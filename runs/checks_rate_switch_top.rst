Rate switch check in the top
============================

``make check-rate-switch-top`` runs the two benches of ``make check-rate-switch`` on the lane as the routed top
places it, with delays from the flat design instead of the lane alone with ideal drivers at its pins.

Method
------

For each of SS and FF one OpenSTA session (``scripts/rate_switch_top_timing.tcl``, two threads each, the two corners
side by side) loads the flat design through ``scripts/flat_top_load.tcl``: the top's ``6_final.v`` with every lane
linked from the lane's ``6_final.v``, the top's SPEF, and the lane's SPEF under each of ``u_lane0`` to ``u_lane7``.
It applies the func_a constraints of both levels and propagates the clocks. For each lane it then checks the
switch's cells and nets against the RTL and measures the figures of ``timing.txt`` with the procedures that the lane
check uses (``scripts/rate_switch_figures.tcl``). It lists the cell pins on each of the lane's pin nets, enables every
arc of each lane's switch and core clock mux, and writes the SDF of the whole design (486 MB at SS).

``scripts/top_lane_sdf.py`` reads that SDF once and writes one SDF for each lane, which ``scripts/switch_sdf.py``,
``scripts/lane_sdf.py`` and ``scripts/rate_switch_lane.sh`` read as they read the lane's own. A lane's cells and the
wires inside it lose the ``u_laneN/`` in front of their names. OpenSTA joins the levels with a plain ``/`` and
escapes a ``/``, ``[``, ``]``, ``.`` or ``$`` inside a name with a backslash (``u_lane0/u_clock_switch\/u_output``).
It writes a net that crosses the lane's boundary as wires from the driver in the top straight to the cell pins
inside the lane (``lane0_rx_clk_a u_lane0/u_clock_switch\/u_output/A1``, ``core_clk_u_lane0/Y
u_lane0/u_core_clock_mux\/u_mux/A1``). The filter gives such a wire the lane's pin as its start, so an edge that a
bench drives at a pin stands for the edge at the driver's output in the top. A wire from inside the lane to a load in
the top becomes one wire to the lane's pin, with the earliest and the latest delay of its loads. The filter fails on
any line it does not know, on a wire into the lane that no pin of the lane explains, on a pin whose cells get no wire,
and on lanes with different cell counts.

The figures follow the same rules as in the lane. The rx clock wires count from the edges at the top's
``laneN_rx_clk_a`` and ``laneN_rx_clk_b`` ports, which the session checks are wired straight to the lane's pins.
``rx_clk_out`` counts from the same edges. The link delay is the mean ``core_clk`` arrival at the lane's registers less
the arrival at the output of the top's buffer that drives the lane's ``core_clk`` pin.

Results on release 1.0
----------------------

The check read ``build/flow/rxeq_top/6_final.{v,spef}`` and ``build/flow/rxeq_lane/6_final.{v,spef}`` of release 1.0.
Each lane's SDF holds 52,410 cells and 131,798 wires, the same pin pairs and instance names as the lane's own SDF.
268 wires enter each lane from the top and 108 leave it.

===================================================== ============================== ==============================
figure (range over the eight lanes)                   SS                             FF
===================================================== ============================== ==============================
select delay after the switch output                  282.5 to 286.9 ps              140.6 ps
``rx_clk_a`` port to the side A synchronizers         63.8 to 63.9 / 65.8 ps         32.8 to 32.9 / 33.9 ps
(rise / fall)
``rx_clk_b`` port to the side B synchronizers         64.3 to 64.5 / 66.4 to 66.6 ps 33.3 to 33.4 / 34.4 to 34.5 ps
(rise / fall)
``rx_clk_out`` after ``rx_clk_a``                     228.2 to 232.1 ps              129.4 to 131.0 ps
``core_clk`` registers after the lane pin's driver    130.5 to 135.5 ps              70.6 to 70.7 ps
switch bench: switches with the specified edges       40 of 40                       40 of 40
switch bench: narrowest pulse, high and low           511, 489 ps                    506, 494 ps
enable A change after ``rx_clk_a`` fell, least        145 ps                         74 ps
enable A change before ``rx_clk_a`` rose, least       349 ps                         424 ps
===================================================== ============================== ==============================

Every lane passes the switch bench at both corners. Its pulses are those of the lane alone within a picosecond (512
and 488 ps at SS, 506 and 494 ps at FF). ``rx_clk_out`` leaves the lane about 9 ps earlier than in the lane alone
(240.7 ps at SS). The top loads ``rx_clk_out_buffer`` less than the lane's constraints do (12 fF), and its delay is
31.3 ps in the top against 46.7 ps alone.

The lane bench's short rate_switch run passed in ``u_lane0`` and ``u_lane7`` at both corners:

===================================================== ============= ============= ============= =============
figure                                                SS u_lane0    SS u_lane7    FF u_lane0    FF u_lane7
===================================================== ============= ============= ============= =============
decisions match the model after each of 4 switches    edge F+15     edge F+15     edge F+15     edge F+15
edges from the rate_sel change to that match          19            19            19            19
narrowest pulse at the AO222 output, high, low        513, 487 ps   513, 487 ps   506, 494 ps   506, 494 ps
narrowest pulse at ``rx_clk_out``, high, low          524, 476 ps   523, 477 ps   510, 490 ps   510, 490 ps
AFE inputs change after the clock at the pin          231 ps        228 ps        129 to 130 ps 129 to 130 ps
bench verdict                                         BENCH PASS    BENCH PASS    BENCH PASS    BENCH PASS
run time                                              1,259 s       1,310 s       1,277 s       1,260 s
===================================================== ============= ============= ============= =============

The timing sessions and the filter took 723 s together, the sixteen switch runs about a minute, and the four lane
bench runs, side by side on one thread each, 1,259 to 1,310 s. The whole check took 2,123 s. An earlier run, whose
summary lines the script has since reformatted, gave the same figures and verdicts in 2,181 s.

The lane check's timing session and switch runs now use the same procedures as this check. Its session wrote the
same ``timing.txt`` and ``lane.sdf`` as release 1.0's run at both corners, byte for byte. ``make check-rate-switch``
then passed again in 1,471 s and printed the lines of release 1.0's run but for the run times, and
``make check-rate-switch-fault`` failed as before.

Damaged input
-------------

``make check-rate-switch-top-fault`` applies ``tests/faults/rate_switch_one_stage.patch`` to a copy of the switch and
runs the check with it. The switch bench failed in every lane at both corners, on all twenty switches to mode B as in
the lane check, and no lane bench ran. The target passed in 737 s:

.. code-block:: text

   SS u_lane0: FAIL rate-switch: to mode B, rate_sel at 0.013 ns: edges F+1 to F+8 from rx_clk_a rx_clk_b rx_clk_b
       rx_clk_b rx_clk_b rx_clk_b rx_clk_b rx_clk_b, mode at F+8
   SS u_lane0: FAIL rate-switch: 20 failures
   FAIL rate-switch-top SS u_lane0: switch bench, .../work/SS/u_lane0/sim.log; switch pulses high 511.0 ps, low 489.0
       ps; lane bench not run
   FAIL rate-switch-top: 16 of 16 lanes and corners failed on build/flow/rxeq_top/6_final.v with
       build/flow/rxeq_lane/6_final.v

Not covered
-----------

The top's own cells are not simulated. The AFE, link, reset and ``rate_sel`` inputs keep the bench's timing at the
lane's pins, so the delays through the top's buffers between its ports and the lane are not part of the run, nor
those from the lane's outputs to the top's ports. The top's ``test_mode`` wire reaches the lanes 30 to 500 ps after
its driver at SS (500 ps in ``u_lane0``, against 24 ps from the lane's own pin), which its constant value does not
show. Six of the eight lanes run only the switch bench. The limits of the
lane check hold here as well: no timing checks in Icarus, one arc per cell path, the short form of the rate_switch
run, and the switch's select held at ``rate_sel`` until ``rx_rst_n`` rises.
