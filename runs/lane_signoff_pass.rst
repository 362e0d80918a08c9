Lane: rebuilt from synthesis, first SIGNOFF PASS
================================================

Run 17 rebuilt the lane from synthesis with ``make lane`` on a new machine (8 threads), with the fixes of run 14 and
15 ps of hold margin at global route. The whole sign-off run then passed
(``signoff run signoff/rxeq_lane.toml --record``, output in ``lane_signoff_pass.txt``), and its figures are in
``signoff.csv``.

Flow
----

================================ ================ ================ ================
func_a                           setup WNS (SS)   hold WNS         added
================================ ================ ================ ================
tree and repair, four sessions   +10.9 ps         +5.0 ps          1,800 hold buffers
global route, before repair      -21.1 ps         +1.2 ps
global route, after repair       +20.1 ps         +14.5 ps         2,396 hold buffers
================================ ================ ================ ================

The stages up to global route gave the same figures as run 14. The hold margin of 15 ps at global route (10 ps in run
14) inserted 2,396 hold buffers where 10 ps inserted 330, and the routed lane holds 4,196 HB4xp67 against 2,130.
Utilization rose from 56.4% to 58%, and detailed routing took 62 minutes against 39, with 14,041 violations after
the first pass and none after the sixth. The next lane run should go back to 10 ps and take the few ps that flat
timing needs from the FF hold figure below.

Sign-off
--------

The run took 37 minutes on 4 threads, beside the top's flow. Every check passed or had nothing to judge:

=========== ============================================================================================
check       figures
=========== ============================================================================================
slack       setup +44.9 ps (func_a SS, ``u_sequencer/mode`` to ``u_margining/mismatch[4]``); hold +10.8 ps
            (func_a and func_b FF), +9.9 ps (shift FF); decisions' hold +55.9 ps (FF)
clocks      port registers within 4.2 ps of the mean rx arrival (limit 50 ps), clock slew 30.9 ps at TT
            (limit 60); mean rx arrival at the port registers 243.5 ps (SS), 146.3 ps (FF)
power       19.22 mW at TT on the workload run, 100% of the pins annotated
ir          0.222% on VDD and 0.226% on VSS (limit 1%)
drc, lvs    no violation beyond the stock markers (11,805 in 16 rules), layout and netlist agree
routing     no router violation, open or short, nothing above M6
others      equiv 5 of 5, rtl 6 of 6, gatesim 22 of 22, crossings 11 of 11, mutants 2 of 2,
            coverage 96.7% of lines and 96.3% of branches
=========== ============================================================================================

====================== ============
routed lane            value
====================== ============
cells                  52,617 (no taps or fill), 0% SLVT
cell area              6,740.9 um2
die                    139.27 x 87.21 um = 12,145 um2, core 11,661 um2
wire                   204.8 mm
====================== ============

The own checks on the routed lane: ``make check-scan-shift-lane`` passed six chains (798, 792, 792, 796, 798 and 793
flip-flops, 926 shift cycles) and ``make check-slvt-lane`` counted 0% SLVT.

Views
-----

The forwarded clock ``rx_clk_out`` came out of ``write_timing_model`` as a register output, with one arc for each
edge of each clock, and each arc also carried the opposite output edge: a rise 203.6 ps after the falling edge of
``rx_clk_b`` at FF, through the switch's enable registers, beside the 130.1 ps rise after its rising edge. A
generated clock on ``laneN_rx_clk_out`` at the top took the later arc for hold, so the decisions, now timed against
that clock, failed hold by 29 ps at FF with one corner loaded. The views now disable the switch's synchronizers
(their enables change only while their clock is low) and join the forwarded clock's arcs into one positive unate arc a
clock (``flow/merge_model.py``), and the top's constraints make the forwarded clocks ``-combinational``. With one
corner loaded, the decisions then kept 47.7 ps of hold at FF and 104.1 ps at SS, and 321.2 ps of setup at FF and
237.0 ps at SS, on the top's tree-stage estimate. The views were written again from the same routed lane.
