Lane CI: constraint names lost after an RTL change
==================================================

The second run of ``make lane-ci`` synthesized the lane from RTL in which the configuration endpoint's reset
crossings had been rebuilt. Global placement completed, and the constraint check of mode func_a failed:

.. code-block:: text

   FAIL sdc: [WARNING STA-0363] pin 'u_endpoint/u_core_reset_sync/stage1*/D' not found.
   FAIL sdc: [WARNING STA-0363] pin 'u_endpoint/u_rx_reset_sync/stage1*/D' not found.

The synchronizers had been renamed (``u_rx_down_sync``, ``u_rx_acknowledge_sync``, ``u_core_down_sync``) and a
second rx-to-core flag was added. The crossing bounds named each synchronizer, so the three new first stages were
not bounded at all.

The constraints now take every first stage of an ``rxeq_sync`` inside the endpoint and sort it by the clock of its
own flip-flop (``all_registers -clock core_clk -data_pins``). The bound runs from the other clock only, so the
synchronizer's own synchronous reset stays a timed path inside one clock.

========================== ================================ ==============================
item                       before                           after
========================== ================================ ==============================
func_a constraint check    2 failures                       0 failures
func_b, shift              not reached                      0 failures
first stages bounded       6 of 7 rx, 6 of 8 core (named)    7 rx, 8 core (by clock)
========================== ================================ ==============================

The same session also showed that the check itself catches an unconstrained input: with the AFE input delays
removed from a copy of the func_a constraints, it reported 224 unconstrained endpoints (``u_datapath/margin_r1``
and the sample register) and exited with status 1.
