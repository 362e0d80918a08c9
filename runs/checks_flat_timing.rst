Flat timing check
=================

``make check-flat-timing`` times the top with all eight lanes flat in OpenSTA (``sta``), in func_a, func_b and shift
at SS and FF, one session for each. It reads the kit's views of every Vt flavour at the corner and the SRAM's
typical view, each level's final netlist (``6_final.v``), links the top, and reads the top's SPEF and the lane's SPEF
once under each lane instance. The kit has one set of RC rules, so one SPEF per level serves both corners.

The top's constraints are read statement by statement. Their ``set_disable_timing`` statements on the ``u_lane*``
cells are written for the lane's timing model, and flat they would name hierarchical cells, so they are left out.
Instead the lane's own constraints for the mode are applied inside every lane (``current_instance``): the statements
that name no port (case settings on the switch, disabled arcs of the clock muxes, and the crossing bounds), with
``rx_clk_a`` and ``rx_clk_b`` renamed to the lane's clocks at the top. A combinational loop in the linked netlists
fails the run, because OpenSTA would otherwise search it without end.

Each session reports setup and hold WNS and TNS. In func_a and func_b it also reports, for each lane, the arrival of
the decision outputs at the top's pins against the mean clock arrival at the 65 decision registers and against
``laneN_rx_clk_out`` at its pin. The transmit side captures with ``rx_clk_out``, so the latest decision must arrive at
most the period less the top's output delay and the setup uncertainty after it (420 ps in mode A, 840 ps in mode B),
and the earliest at least the 10 ps hold uncertainty after it. A session passes when setup and hold slack are not
negative and every lane keeps that window.

Results
-------

No level was routed, so there were no final netlists or SPEF, and the check has not been run on the design. Two
runs on stand-in inputs tried the script:

* ``make check-flat-timing-fault`` names a SPEF that does not exist. With the final netlists missing as well, the
  script stopped at the first missing file: ``FAIL flat-timing: build/flow/rxeq_top/6_final.v missing``.
* func_a at SS on netlists written from both levels' ``5_cts.odb``, with no parasitics, so wires had no delay. The
  session linked 8 lanes, left out 2 top statements and applied 25 lane statements in each lane, and took 63 s:

.. code-block:: text

   func_a SS: setup WNS -2355.4 ps, TNS -51316.4 ps, hold WNS -616.5 ps
   ok   lane 0: decisions 336.8 to 387.4 ps, 65 registers at 251.3 ps mean, rx_clk_out 202.7 ps; latest 184.7 ps
        after rx_clk_out (at most 420.0), earliest 134.1 ps after it (at least 10)

The worst setup paths of that run start at ``scan_in`` (clocked by ``scan_clk`` at the top) and end at lane
registers on ``laneN_rx_clk_a`` and ``core_clk``. The lane's func_a constraints drop setup from its scan ports, and
since that is a port statement it is not carried into the flat run, and the top's func_a constraints have no
counterpart. These paths, and any others that the lane's timing model hides, will fail the check until the top's
constraints say how they are to be timed.

An earlier try on netlists written from the placed databases (``4_place.odb``) did not finish: the lane netlist
joined its internal clock net and the ``rx_clk_out`` port under one name, so ``rx_clk_out_buffer`` drove its own
input. The loop test was added after that, and the same inputs now fail in 19 s:

.. code-block:: text

   FAIL flat-timing func_a SS: combinational loops in the linked netlists:
   Warning: There are 8 combinational loops in the design.
     u_lane0/rx_clk_out_buffer/A
     u_lane0/rx_clk_out_buffer/Y

The netlist written from ``5_cts.odb`` drives the port from the tree and has no such loop.

Not covered
-----------

Exceptions that the lane's constraints attach to its ports (``rate_sel``, the resets, the scan ports) reach the flat
run only as far as the top's constraints repeat them. The SRAM's arcs keep the top's 10% derate on its typical view.
