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
hold buffers. The routed lane holds 2,130 HB4xp67, 1,355 of them on the AFE inputs (six an input, as the physical
design description plans).

Buffers ahead of the switch
---------------------------

The builder also buffered the rx_clk_a and rx_clk_b port nets, whose only loads are the AO222 beside the pins and the
switch's own synchronizers: 2 and 6 buffers (20 and 6 once it added delay buffers for the synchronizers), about 40 ps
before the switch. They are taken out after the tree. Sign-off wants a buffer between a port and the registers it
clocks, so one BUFx4 now drives the two synchronizers of each side, and the AO222 stays on the pin's net. A BUFx4
ahead of the AO222 as well was tried through global route and cost 40 ps (349.1 ps in func_b).

================================= ============== ============== ==============
func_b, global route, SS          builder's      none           BUFx4 to the
                                  buffers                       synchronizers
================================= ============== ============== ==============
rx insertion, latest register     344.9 ps       305.0 ps       308.7 ps
rx skew                           21.0 ps        20.6 ps        17.3 ps
hold buffers after the tree       1,895          1,657          1,658
================================= ============== ============== ==============

rx_clk_out
----------

The builder leaves the forwarded clock's buffer on the switch output. The tree stage moves its input to the tree net,
of those within 40 ps of the mean arrival at the 65 registers behind dec_data and dec_valid, that comes nearest after
trying the eight closest. The pin then leads the decision registers by 6.5 ps after the tree and by 5.2 ps in the routed lane.

Insertion and skew
------------------

Insertion is the latest clock arrival at a register from the lane's pin, with derates, and skew the spread of the
arrivals over the tree's registers (``make lane-clocks``). The constraints are read before parasitics are estimated,
so that the clock nets take the clock wire model. In shift the clock gates' SE is held at 1, and OpenSTA passes no
edge through such a gate, so 112 registers behind the gates have no arrival there and are not counted. The routed
figures use the extracted SPEF of the final database.

=================== ============ ============== ============ ============ ==================
mode                stage        rx insertion   rx skew      core_clk     rx_clk_out against
                                 (limit 350)    (limit 80)   insertion    decisions
=================== ============ ============== ============ ============ ==================
func_a              tree         301.8 ps       15.7 ps      144.8 ps     -6.5 ps
func_b              tree         300.2 ps       15.7 ps      144.8 ps     -6.5 ps
shift               tree         307.3 ps       11.5 ps      191.6 ps     -6.5 ps
func_a              global route 310.5 ps       17.3 ps      152.2 ps     -7.9 ps
func_b              global route 308.7 ps       17.3 ps      152.2 ps     -7.9 ps
shift               global route 316.5 ps       12.3 ps      199.9 ps     -7.9 ps
func_a              routed       269.4 ps       10.5 ps      141.9 ps     -5.2 ps
func_b              routed       269.4 ps       10.5 ps      141.9 ps     -5.2 ps
shift               routed       285.9 ps       10.3 ps      186.1 ps     -5.2 ps
=================== ============ ============== ============ ============ ==================

At FF the routed rx insertion is 162.1 ps (171.5 ps in shift), with 12.2 ps of skew. The core_clk tree spreads by
9.3 ps at SS. Its latency at the pin, 135.8 ps on average at SS and 78.3 ps at FF, is what the top's trunk balances
to. The estimates before routing were 30 to 40 ps pessimistic against the extracted wires.

Repair
------

================================ ===================== ===================== ==========================
session                          setup WNS (SS)        hold WNS (SS and FF)  added
================================ ===================== ===================== ==========================
tree and func_a                  +10.9 ps              +5.0 ps               1,658 hold buffers
shift                            +359.6 ps             +5.0 ps               139 hold buffers
func_b                           +94.6 ps              +5.0 ps               3 hold buffers
func_a again                     +10.9 ps              +5.0 ps               none
================================ ===================== ===================== ==========================

Setup in the shift session is read against scan_clk and says little. The shift session's hold misses were at scan
inputs, the worst -101.3 ps at ``u_endpoint/request_valid``, where a chain passes from the core_clk tree to the rx
tree.
