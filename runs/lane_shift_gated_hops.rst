Shift timing through the lane's clock gates
===========================================

Both levels' shift constraints held ``scan_en`` at 1 on its port. The port also drives SE of the lane's two clock
gates (``u_adaptation_gate`` and ``u_margining_gate``, ICGx1), and OpenSTA passes no rising edge through an ICG whose
SE is held at 1. The 112 registers behind the gates therefore had no clock in shift. A scan hop into one of them was
dropped without a message, and a hop out of one left its endpoint unconstrained, which the CI constraint check
waived in shift. The shift hold repair read the same constraints and never saw these hops.

The case value now goes on SE of every SDFH scan flip-flop, which gives the flip-flops the same value as before and
leaves the gates' SE free. ``scan_en`` joins the tester inputs in shift, so the gates' SE is timed against
``scan_clk`` with the 3,500 ps budget of the lane's other inputs. The top holds SE of its own scan flip-flops and the
lanes' ``scan_en`` pins, whose arcs in the lane's timing model are checks against the lane's flip-flops and gates.
Flat timing leaves that statement out, because a value on the hierarchical pin reaches the gates' SE again (in a
trial with one lane linked flat from its netlist, 112 of 4,784 register clock pins took no edge with it and none
without it). The flow's stages that lifted the case values for slew repair put ``scan_en`` back at 0 only in the
functional modes, and the clock tree check no longer releases it. The top's own logic has no clock gate.

The CI check (``flow/ci_checks.tcl``) lost its ``gated_register`` waiver. It now fails on a register clock pin
without an arrival, and in shift on a scan flip-flop whose SE does not read 1, since neither case gives a warning.

Figures
-------

The database is the CI lane (``make lane-ci``, scan stitched at global placement) taken through ``make lane-cts``
and the shift session of ``lane_repair.tcl``. Timing is read by ``make lane-gated-hops`` with the shift
constraints, propagated clocks and placement estimates (clock wires as M5), SS and FF loaded together as in the
repair sessions. A hop into a gated register ends at its SI pin, and a hop out of one starts at its clock pin and
ends at a scan input, a lockup latch or ``scan_out``.

================================= =========== =========== =========== ===========
hops of the 112 gated registers   setup SS    setup FF    hold SS     hold FF
================================= =========== =========== =========== ===========
old constraints, after the tree   no paths    no paths    no paths    no paths
into, after the tree (5_1_cts)    +9,487.1 ps +9,587.7 ps +17.6 ps    +5.8 ps
out of, after the tree            +9,466.9 ps +9,579.6 ps +24.1 ps    +5.9 ps
into, after shift repair          +9,487.1 ps +9,587.7 ps +17.6 ps    +5.8 ps
out of, after shift repair        +9,466.9 ps +9,579.6 ps +24.1 ps    +5.9 ps
``scan_en`` to the gates' SE      +5,788.6 ps +5,945.0 ps +181.5 ps   +118.8 ps
================================= =========== =========== =========== ===========

The worst hold hop at FF runs into ``u_margining/partial[13]`` (+5.8 ps) and out of the adaptation unit into
``u_adaptation/error_sign_previous[0]`` (+5.9 ps). Both lie above the shift session's 5 ps hold margin, so its repair
was the same with either set of constraints (55 endpoints, 113 hold buffers, hold WNS +5.0 ps at FF). To show that
the repair now sees the hops, the same session was run with a 10 ps margin and hold repair alone. With the old
constraints it found 385 endpoints and left the gated hops at +5.8 ps. With the new ones it found 408 and brought
them to +10.4 ps at FF (+24.6 ps at SS).

With the old constraints the shift clock report (``make lane-clocks`` at the tree stage) counted 4,400 rx registers
with 112 unclocked and 9.9 ps of skew. With the new ones it counts 4,512 with none unclocked and 18.2 ps of skew, the
same as in func_a, since the gated registers sit on the earliest branches. ``scripts/check_clock_tree.sh`` passes
in shift on the same database (243.2 ps insertion and 29.2 ps skew from ``scan_clk`` on placement estimates, 4,512
registers).

Checks
------

=================================================== ==================================
check                                               result
=================================================== ==================================
``make lane-ci``, new constraints, no waiver        every mode 0 failures
shift, old port value put back                      249 failures: 112 unclocked
                                                    registers, 137 unconstrained
                                                    endpoints
shift, SE pins' value left out                      4,769 scan enables not held at 1
``signoff run --early`` on the lane (4_2)           PARTIAL, lock, placement,
                                                    constrained, sdc, exceptions pass
``signoff run --early`` on the top's CI synthesis   PARTIAL, lock, constrained, sdc,
                                                    exceptions pass; the case value on
                                                    SE matches no pin before scan
                                                    replacement, as the run notes
=================================================== ==================================

Not run: the lane's repair sessions after shift, global route and routing with the new constraints, the lane's
timing model from them, and every stage of the top. Sign-off, flat timing and the top's clock tree check were
not run on a routed build since the change, so their figures elsewhere predate it.
