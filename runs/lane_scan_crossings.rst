Lane: scan chains seen by the crossing check
============================================

The first stitched lane was read by ``signoff run --only crossings,structure`` on its globally routed database,
through a trial configuration in the build folder that differed from ``signoff/rxeq_lane.toml`` only in the database
it named. Three faults of the back end showed, none of them in the RTL.

A chain into a synchronizer
---------------------------

.. code-block:: text

   fail unlisted/func_a: ... u_endpoint.held_request[11] (core_clk) to u_rate_sync.stage1 (rx_clk_a)
   fail synchroniser/rate_sel: logic ahead of u_rate_sync.stage1 joins rate_sel, u_endpoint.held_request[11]
        and can glitch

The placement order had put a core_clk flip-flop of the endpoint ahead of the rate synchronizer's first stage, and the
check counts the scan input of a first stage as a second source. The stitching now takes every second stage of an
``rxeq_sync`` out of the placement order, moves each first stage behind the nearest flip-flop of its own clock, and
puts its second stage right after it. A first stage then takes its scan input from its own clock and drives only its
own second stage, and no chain can end on it.

A tie shared with scan_out
--------------------------

The ``glitch`` line above also named the functional path: ``u_rate_sync/_8_`` took the chain's output. In the
synthesized netlist one TIELO held scan_out low and also the synchronizer's reset input, which is tied to 0 in the
RTL. The stitching script gave scan_out its buffer on that shared net, so the last flip-flop of chain 0 drove the rate
synchronizer's reset. The script now gives each output port a net of its own and leaves the tie on the old one
(``scan_out_0_tied``). The equivalence check on the restitched database passed (5 of 5 items, scan_en and test_mode
held at 0).

A net named like a port
-----------------------

.. code-block:: text

   fail loop: 1 combinational loops ... (clkbuf_0_rx_clk_out_regs, clkbuf_2_3_0_rx_clk_out_regs, ...)
   fail drivers: 1 nets with drivers that can fight ...: rx_clk_out

The global placement stage moved the rx_clk_out port to a net of its own behind its buffer, but the switch output
kept the name ``rx_clk_out``. In the written netlist the two became one, from the AO222 through the tree and the
buffer back to the AO222. The database was right, the netlist was not. The switch output is now named ``rx_clk``, as
in the RTL.

Crossing entries
----------------

The lane's configuration now lists every crossing with its reason: both reset pins into their catch flip-flops,
rate_sel into its synchronizer, the endpoint's reset handshake flags, the FIFOs' Gray pointers (with the binary top
bit that synthesis shares with the Gray top bit, and the FIFO resets that clear the pointer synchronizers under
``gated_by``), the FIFO entries as qualified data, and scan_out in the functional modes as ``other``, since only the
tester reads it, in shift. The scan_out entry comes first, so that a chain ending on a FIFO entry is not judged as
qualified data.

================================ ====================== ======================
check (trial, global route)      first stitching        after the fixes
================================ ====================== ======================
crossings                        2 of 4 items           11 of 11 items
structure                        4 of 6 items           6 of 6 items
equiv                            not run                5 of 5 items
================================ ====================== ======================

Not checked here: the shift mode, which the crossing check does not search, and the chains themselves, which only the
shift simulation reading ``scan_chains.txt`` exercises.
