Lane: clock trees and timing repair
===================================

The trees are built by ``flow/lane_cts.tcl`` from the placed lane under func_a's constraints, with clock wires
estimated as M5 and BUFx4, BUFx8 and BUFx12f. The case values and disabled arcs of func_a leave rx_clk_a alone on the
clock switch's AO222 and core_clk alone on its AO22, so the builder sees one rx tree from the AO222 output, with the
adaptation and margining gates at its head, and one core_clk tree. func_b and shift reach the same trees through the
other inputs of the same cells. After the tree the constraints are read again with ``clock_tree_built`` set, so that
the port budgets count from the registers' mean arrival, and timing is repaired at the slow and fast corners at once,
with margins of 10 ps for setup and 5 ps for hold. ``flow/lane_repair.tcl`` then repairs shift and func_b and func_a
again, one mode a session. Figures are at SS with 5% derates.

The tree was skipped at first
-----------------------------

.. code-block:: text

   [WARNING CTS-0105] Net "net347" already has clock buffer output347. Skipping...

``buffer_ports`` had put a repair buffer between the switch output and the rx_clk_out pin, contrary to what the
global placement script assumed, and the builder takes a net that drives a repair buffer of its own list as already
built. 4,395 registers stayed on the AO222 (arrivals up to 8.7 ns). The switch output is now kept out of
``buffer_ports`` and given only the forwarded clock's own buffer.

Hold on the AFE inputs
----------------------

The AFE inputs are timed from the clock at the pin with an earliest change of 0, so each needs about the tree's
insertion of delay before its register: about 300 ps at SS and 190 ps at FF. With the platform's cell list, repair had
only BUFx2 (19 ps at SS), and it stalled:

.. code-block:: text

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
        0 |       0 |       0 |            0 |    +0.0% | -305.853 | -76990.305 | u_datapath/sample_r1[164]$_DFF_P_/D
     1720 |       0 |    1945 |            0 |    +2.2% | -268.251 | -67113.828 | u_datapath/sample_r1[164]$_DFF_P_/D

The run was stopped. The kit's hold buffers HB1xp67 to HB4xp67 (HB4xp67 50 ps at SS), which the platform's list bars
with the other weak cells, are freed for repair from the tree on. Repair then finished in three minutes with 1,895
hold buffers, and with 1,657 once the insertion came down.

Buffers ahead of the switch
---------------------------

The builder also buffered the rx_clk_a and rx_clk_b port nets, whose only loads are the AO222 beside the pins and the
switch's own synchronizers: 2 and 6 buffers, about 40 ps before the switch. They are taken out after the tree.

================================= ============== ==============
func_b, global route, SS          before         after
================================= ============== ==============
rx insertion, latest register     344.9 ps       305.0 ps
rx skew                           21.0 ps        20.6 ps
hold buffers after the tree       1,895          1,657
================================= ============== ==============

rx_clk_out
----------

The builder leaves the forwarded clock's buffer on the switch output. The tree stage moves its input to the tree net,
of those within 40 ps of the mean arrival at the 65 registers behind dec_data and dec_valid, that comes nearest after
trying the eight closest. The pin then leads the decision registers by 7.5 ps after the tree and by 9.2 ps at global
route.

Insertion and skew
------------------

Insertion is the latest clock arrival at a register from the lane's pin, with derates, and skew the spread of the
arrivals over the tree's registers (``make lane-clocks``). In shift the clock gates' SE is held at 1, and OpenSTA
passes no edge through such a gate, so 112 registers behind the gates have no arrival there and are not counted.

=================== ========= ============== ============ ============ ==================
mode                stage     rx insertion   rx skew      core_clk     rx_clk_out against
                              (limit 350)    (limit 80)   insertion    decisions
=================== ========= ============== ============ ============ ==================
func_a              tree      291.9 ps       17.3 ps      151.3 ps     -7.5 ps
func_b              tree      304.2 ps       17.3 ps      151.3 ps     -7.5 ps
shift               tree      300.3 ps       12.3 ps      198.2 ps     -7.5 ps
func_a              global    301.3 ps       20.6 ps      155.9 ps     -9.2 ps
func_b              global    305.0 ps       20.6 ps      155.9 ps     -9.2 ps
shift               global    310.2 ps       14.3 ps      202.9 ps     -9.2 ps
=================== ========= ============== ============ ============ ==================

The core_clk tree spreads by 16.5 ps. Its latency at the pin is what the top's trunk balances to.

Repair
------

================================ ===================== ===================== ==========================
session                          setup WNS (SS)        hold WNS (SS and FF)  added
================================ ===================== ===================== ==========================
tree and func_a                  +7.8 ps               +5.0 ps               1,657 hold buffers
shift                            +362.4 ps             +5.0 ps               129 hold buffers
func_b                           +98.1 ps              +5.0 ps               25 hold buffers
func_a again                     +16.4 ps              +5.0 ps               none
================================ ===================== ===================== ==========================

Setup in the shift session is read against scan_clk and says little. The shift session's hold misses were at scan
inputs, the worst -93.4 ps at ``u_endpoint/request_data[15]``, where a chain passes from the core_clk tree to the rx
tree.
