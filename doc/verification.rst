Whanganui-RXEQ verification
===========================

Each level has a self-checking testbench, written from the specification and the interface description separately from
the RTL. The lane's decisions and interpolator codes are compared word by word with vectors from the
reference model (``model/``), and everything else is checked against rules stated in the two documents. The installed
``signoff`` command builds the benches with Verilator, runs them on the RTL and on the netlists, and measures their
coverage and the share of mutants that they catch. Short scripts of the project's own cover what the command does not
measure.

Reference model and vectors
---------------------------

``model/rxeq_lane_model.py`` models the lane register by register, from the capture of a word to its decisions, adaptation,
timing recovery, margining and register map. ``model/channel.py`` generates PAM4 and NRZ streams through a channel with one
pre-cursor and two post-cursors, noise and a sampling phase, and closes the timing-recovery loop with the model's own
interpolator code. ``model/gen_cases.py`` writes the lane cases in ``tests/cases/``. ``tests/test_model.py`` checks the
model's arithmetic against hand-worked examples, a word-by-word restatement of the pipeline timing, and a closed-loop run
in which the phase settles where the equalized first post-cursor equals ``TR_POST_TARGET``.

Lane testbench
--------------

=============== =========================================================================================================
run             checks
=============== =========================================================================================================
traffic_a       mode A from reset: blind start-up, tracking, every decision and interpolator code against lane_a_traffic
traffic_b       mode B from reset against lane_b_traffic
timing          timing recovery from a 0.2 UI offset, closed loop, against lane_a_timing
presets         preset writes and a restart, register read-back, against lane_a_presets
margin          a scan with the testbench as the margin sampler: an error-free point beside one with half its bits in
                error, every dwell report's phase, offset, errors and length, the settle window, report back-pressure
reset_rx        rx reset alone in mid-traffic and in mid-access: error responses in order, no transfer on the entering
                edge, an access in the first cycle after the reset, decisions equal to the model again from word 0
reset_core      core reset alone in mid-traffic: decisions continue, the link recovers, an access in the first cycle after
margin_reset    rx reset in mid-scan with both clock gates closed: codes and status back to their reset values, no report
regs            every register's reset value, write and read-back, unmapped address, a write meeting adaptation updates
rate_switch     A to B to A under live clocks at several phases of ``rate_sel``: ``dec_valid`` low before the clock
                changes, narrowest pulse on ``rx_clk_out``, decisions equal to the model from word 0 of each mode, and a
                switch in mid-dwell that aborts the scan without a report
workload        sustained traffic in mode A then mode B at full rate, the figures of throughput and latency, and the
                activity for power
=============== =========================================================================================================

Top testbench
-------------

=============== =========================================================================================================
run             checks
=============== =========================================================================================================
workload        all eight lanes running, one lane's decisions against the vectors, throughput and latency figures
mgmt            lane register access through the management stream, responses in order per lane, an unknown opcode
eyemap          repeated reports to one entry and one word, map reads, saturation, a clear, reports meeting reads and
                clears in arrival order
resets          core reset alone in mid-traffic and in mid-clear, one lane's rx reset alone, an access in the first cycle
                after each, a reset while ``mgmt_in_valid`` and ``mgmt_in_ready`` are high
=============== =========================================================================================================

The eye-map engines use the project's model of ``fakeram_256x128`` (``tb/fakeram_256x128.sv``). The kit's behavioural
model ORs each write into the old word, so it cannot hold a count.

Figures
-------

Both workload runs print the figures that the specification's goals read:

===================== ======== ========
figure                goal     measured
===================== ======== ========
symbols_per_cycle     >= 32    32
mode_a_gbps           >= 64    64.000
mode_b_gbps           >= 16    16.000
latency_cycles        <= 10    8
===================== ======== ========

Own checks
----------

The project's own scripts are make targets (``make check-*``). Each one fails on a missing input and was seen to fail
once on a damaged input, as its record in ``runs/`` shows.

====================== ===================================================================================================
target                 check
====================== ===================================================================================================
check-reset-x          four-state simulation (Icarus) of each level's RTL: no control output unknown after reset
check-scan-shift       a pattern shifted through every chain of each level's stitched netlist
check-rate-switch      the clock switch's cells with annotated delays: narrowest pulse at its output, edge counts
check-slvt             SLVT share of a netlist's cells
check-clock-tree       rx insertion and skew per mode in the lane, core_clk insertion and skew flat across the top
check-flat-timing      flat timing of the top with all eight lanes, every mode and corner
check-floorplan        outline, utilization, pin sides, the M6 bands, macro orientation, channels
====================== ===================================================================================================

What the checks leave out
-------------------------

The decisions with adaptation running are checked only against the model's vectors, so a misreading of the specification
that the model shares would pass. The CDC latency of the configuration link is not fixed by the specification, so the
reset runs accept either an error or a normal response inside a window around each reset edge. The cases are generated
for ``FFE_TAPS`` = 2, the built value. Acquisition of timing recovery from other starting phases was run in the model
alone (runs/lane_ffe_taps.rst), not in a testbench. The lane's bench never drives an adaptation accumulator
into its clamps (10 branches of ``rxeq_adaptation``), and never reaches the interpolator integrator's lower clamp,
the register access state machine's default state, a restart that the sequencer takes outside a rate switch, or the
reset synchronizers' test_mode bypass. These are the misses in the lane's coverage figure (``signoff run --only
coverage``: 761 of 787 lines, 388 of 403 branches).

RTL freeze
----------

The RTL of both levels is frozen at commit ``a424521``, its last change, which brought the lanes' scan outputs to the
top's ports. Scan flip-flops, chains, clock trees and buffers are added by the flow and change no RTL file. From the
freeze on, an RTL change needs a reason from a report, a review finding or a failing test, named in its commit and in
the run record that calls for it, and CI measures coverage at both levels (at least 90% of lines and branches).
