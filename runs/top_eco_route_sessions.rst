ECO route in sessions of its own (run 36)
=========================================

Runs 34 and 35 stopped in the ECO stage's detailed route on a scan pin without an access point (DRT-1231), and run
35's fallback, every signal wire dropped in the same session, ended with 492 faults (``runs/top_eco_pin_access.rst``).
Run 36 takes the route out of the ECO stage's last session into a stage of its own, ``flow/top_eco_route.tcl``
(commit 5ef7df6):

* the three ECO sessions (shift, func_b, func_a) repair and place as before, and the last writes
  ``6_3_3_eco_func_a.odb`` with the global routes of every changed net, and routes nothing;
* each route attempt is an OpenROAD session of its own that reads that database. An attempt that stops with
  DRT-1231 lists the pins; the next attempt starts again from the same database and first drops the wires of those
  pins' nets and of the signal nets of every cell within 1 um of the pin's cell, the rows above and below included.
  Three attempts at most;
* a route that ends with faults gets one more detailed route in a new session, since run 35's second session
  repaired half of its faults in one pass. Run 36 did not need it.

Build
-----

Run 36 continued run 35's build folder (commit e277c16 up to the route stage). The stage change leaves the code
path of the shift and func_b sessions as it was (the route part was taken out and the last session's variable was
renamed), so their databases, ``6_3_1_eco_shift.odb`` and ``6_3_2_eco_func_b.odb``, were taken from run 35 rather
than made again, and their stamps were brought up to date by hand. A build from a clean checkout makes them again.
The func_a session ran again at eight threads, with run 35's figures: 8 hold buffers, 22 neighbouring nets, 38 nets
to route again. The route stage, the final stage and the GDS then ran through ``make top``, with the route at twelve
threads.

Pin access alone
----------------

Before the route, ``pin_access`` alone (four threads, outside the flow) on ``6_3_2_eco_func_b.odb`` listed the
preferred access points of the flip-flop ``u_eyemap5/work_word[119]`` (SDFHx1, at 1,337.202, 78.570 um, MX):

.. code-block:: text

   pin CLK net clknet_4_5_0_core_clk_leaf24_net: 1 preferred access points {99 81}
   pin SI net net20764: 1 preferred access points {495 153}

Its SI pin has an access point when the whole design's pin access is computed, so the error is not a pin that the
new buffer ``hold26342`` in the row above closes for good. It comes when the router reaches that pin again in its
third pass. What in the router's state then loses the point was not found.

Route attempts
--------------

=========================================== ======================== ========================
violations after pass                       attempt 1                attempt 2
=========================================== ======================== ========================
0                                           4,020                    4,130
1                                           536                      546
2                                           DRT-1231 on the SI pin   445
3                                                                    2
4                                                                    0
elapsed                                     about 46 minutes         47 minutes 51 s
=========================================== ======================== ========================

The first attempt stopped where run 35's had, on the same pin, with the same counts. Its list held the pin's net and
62 nets around it, 54 of them with wires. The second attempt ended with no fault after five passes, and found no
antenna violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   eco route: attempt from 6_3_3_eco_func_a.odb: routed 0
   eco route: 0 faults left
   [INFO ANT-0002] Found 0 net violations.

Final stage
-----------

On its extracted wires in func_a the final database has no setup violation (WNS 0.0 ps) and hold
+16.1 ps at FF, 39,539 cells, 4,747.0 um2, 78.2% of the core, and 621,805 um of signal wire.

Project checks on the final databases
-------------------------------------

The checks ran on the final netlists and SPEF of both levels (run 35's lane, unchanged):

=========================================== ======================== ========================
check                                       run 35 (492 faults)      run 36 (no fault)
=========================================== ======================== ========================
flat timing func_a, setup SS, hold FF       +40.4 ps, +7.5 ps        +40.4 ps, +7.5 ps
flat timing func_b, setup SS, hold FF       +203.8 ps, +7.5 ps       +204.0 ps, +7.5 ps
flat timing shift, hold SS and FF           +25.5 ps, +7.5 ps        +25.5 ps, +8.9 ps
core_clk insertion and skew, func_a         655.6 ps, 73.5 ps        657.2 ps, 72.1 ps
core_clk insertion and skew, shift          776.8 ps, 155.0 ps       773.4 ps, 148.7 ps
scan shift, 52 chains                       1,093 cycles, pass       1,093 cycles, pass
SLVT share                                  0% of 39,539 cells       0% of 39,539 cells
=========================================== ======================== ========================

Flat timing passes every mode at SS and FF on a database without router faults, so its row leaves
``signoff/pending``. The core_clk tree still misses its limits (``runs/top_clock_trunk.rst``).

Sign-off run
------------

``signoff run signoff/rxeq_top.toml --record -j 8`` on run 36's final database, with run 35's lane, from the
checkout of commit 5ef7df6, took 3,533 s (DRC the longest check) and passed:

.. code-block:: text

   SIGNOFF PASS rxeq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================================== ======================== ========================
figure                                      run 33                   run 36
=========================================== ======================== ========================
verdict                                     FAIL (7 stale pending    PASS, 29 checks
                                            rows)
setup, worst over modes and corners         +52.3 ps                 +52.3 ps (func_a, SS, at
                                                                     lane1_afe_interp_code[4])
hold, worst over modes and corners          +16.3 ps                 +6.5 ps (shift, FF,
                                                                     lane1_rx_rst_n to u_lane1)
router violations, opens, shorts            0                        0, 0 of 42,986 nets, 0
DRC                                         no judged marker         no judged marker (313 of
                                                                     1,562 windows)
LVS (traced to the cells' pins)             clean                    clean
static IR drop VDD, VSS (limit 2.5%)        1.84%, 1.67%             1.84%, 1.67% (u_lane3)
power, workload                             196.3 mW                 196.3 mW
cells, cell area                            39,129, 4,715.2 um2      39,539, 4,747.0 um2
wire length                                 620,653 um               621,805 um
=========================================== ======================== ========================

The worst hold is the input ``lane1_rx_rst_n`` into lane 1 in shift at FF, +6.5 ps, which sign-off times against the
lane's Liberty view; flat timing, which reads the lane's own netlist and SPEF, gives shift hold +8.9 ps at FF. The
17 figures went into ``runs/signoff.csv``. DRC ran, as sign-off draws them, on 313 windows; 217,027 markers lie in
the 19 rules that stock blocks also break and are not judged.

With the lane's passing run (run 35, equal to runs 24 and 27) both levels now pass their sign-off runs on databases
built by the current flow. The core_clk tree, the project's own check, still fails and stays in
``signoff/pending``. No ``make signoff`` from a clean checkout was made after this run: run 36's top continued run
35's build, as stated above.

Release runs
------------

Commit 61f260b, which holds this record, is release 1.0. From a checkout of it, over run 36's build (run 35's lane),
``signoff run --release`` ran at both levels side by side (``-j 6`` for the lane, ``-j 8`` for the top) and passed,
each with its record check passing against ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS rxeq_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxeq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lane's run took about 28 minutes and the top's about 63. ``make views`` had built the hand-off views from the
same databases. ``make signoff`` from a clean checkout was not run for the release, and the project's core_clk tree
check still fails, so the release is not signed off as a whole.
