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
                error, every dwell report's phase, offset, errors and length, the settle window, report back-pressure,
                and a start command that reaches the lane as a scan ends while the scan's last report still waits, with
                the link let go 8 edges after the scan (settle 40) and 60 edges after it (settle 12)
reset_rx        rx reset alone in mid-traffic and in mid-access: error responses in order, no transfer on the entering
                edge, an access in the first cycle after the reset, decisions equal to the model again from word 0
reset_core      core reset alone in mid-traffic: decisions continue, the link recovers, an access in the first cycle
                after, and a write whose second flit is taken at E2 or E3 of the reset is never executed
margin_reset    rx reset in mid-scan with both clock gates closed: codes and status back to their reset values, no report
regs            every register's reset value, write and read-back, unmapped address, a write meeting adaptation updates,
                requests taken during a held rx reset while their error responses cannot leave (each answered with an
                error, none executed), and ``afe_interp_code`` at 0 from E4 of an rx reset after a preset phase was
                written
rate_switch     A to B to A under live clocks at several phases of ``rate_sel``: ``dec_valid`` low before the clock
                changes, narrowest pulse on ``rx_clk_out``, decisions equal to the model from word 0 of each mode, and a
                switch in mid-dwell that aborts the scan without a report
workload        sustained traffic in mode A then mode B at full rate, the figures of throughput and latency, and the
                activity for power
margin_commands a start command after a scan has ended by an abort, a rate switch, a restart or its last point while
                its last report waits: the new scan's first codes and reports, and ``STATUS`` done, aborted and
                running; ``MARGIN_SETTLE`` and ``MARGIN_DWELL`` written during a point below the cycles counted, which
                apply from the next point
=============== =========================================================================================================

Every run also holds the configuration link to a rate that the specification leaves open, the rate of the RTL at its
freeze. Outside a reset the lane takes the first flit of a request at once, and the second flit while fewer than four
earlier requests wait for their responses. The link counts as in reset from the fall of either reset pin until 100 ns
after the release of ``rx_rst_n`` and 48 core cycles after the release of ``core_rst_n``.

A request whose second flit is taken at E2 or E3 of a core reset, the edges at which the core side's handshake reset
asserts and its handshake register clears, enters the request FIFO no earlier than the reset starts to cross to the rx
side. The reset empties the FIFO before the rx side can take the request, so it is never executed.

Top testbench
-------------

=============== =========================================================================================================
run             checks
=============== =========================================================================================================
workload        all eight lanes running, one lane's decisions against the vectors, throughput and latency figures
mgmt            lane register access through the management stream, responses in order per lane, an unknown opcode,
                and the same in test mode with core_clk stopped high, every lane and map running on scan_clk
eyemap          repeated reports to one entry and one word, map reads, saturation, a clear, reports meeting reads and
                clears in arrival order, and the ranges of a two-row scan on every lane held from its start while a new
                first offset is written during the first row
resets          core reset alone in mid-traffic and in mid-clear, one lane's rx reset alone, an access in the first cycle
                after each, a reset while ``mgmt_in_valid`` and ``mgmt_in_ready`` are high
=============== =========================================================================================================

A run fails as soon as a lane's ``rx_clk_out`` has not risen for 200 ns, rather than at the watchdog.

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
check-rate-switch      the clock switch's cells with annotated delays: narrowest pulse at its output, edge counts; then
                       the lane testbench's rate_switch run on the routed netlist with the lane's SDF (Icarus, SS and FF)
check-rate-switch-top  the same two benches on the lane inside the routed top, with each lane's SDF cut from the flat
                       top's: the switch in all eight lanes, the rate_switch run in u_lane0 and u_lane7 (SS and FF)
check-slvt             SLVT share of a netlist's cells
check-clock-tree       rx insertion and skew per mode in the lane, core_clk insertion and skew flat across the top
check-flat-timing      flat timing of the top with all eight lanes, every mode and corner
check-floorplan        outline, utilization, pin sides, the M6 bands, macro orientation, every gap in the top's macro row
check-acquisition      the lane RTL in a closed loop from preset phase 64 (Verilator): no wrong symbol in the last
                       8,000 of 16,000 cycles after a restart, on each channel of ``tests/cases/acquisition_runs.txt``
====================== ===================================================================================================

The acquisition testbench generates its own channel for each rx word. Sample j of the stream is
``clip(round(7 * sum of a(i) * p(j - i + tau) + dc + n(j)), -32, 31)``, where a(i) is a uniformly random PAM4 or NRZ
symbol (levels -3 to +3), n(j) Gaussian noise of 0.5 LSB rms, and ``p(t) = r(t) + pre*r(t+1) + post1*r(t-1) +
post2*r(t-2)`` with r the raised-cosine pulse of roll-off 0.5. The sampling offset is ``tau = (u - 83.2) / 128`` UI.
u follows ``afe_interp_code`` the short way round, as the code stood in the cycle before the word is driven, and
starts at the code loaded by the restart, so a wrap of the code slips or repeats a symbol. Each word is compared
with the sent symbols at the best of seven alignments (-3 to +3 symbols), and its decisions are taken from the port 8
cycles after capture. The testbench fails a run unless ``dec_valid`` rises exactly 15 edges after it falls at the
restart. The run list covers every mode A channel with ``pre`` 0.05 or 0.10, ``post1`` 0.25, 0.30 or 0.35, ``post2``
0.08 and ``dc`` of 1.0, 1.5 or 2.0 LSB of either sign, four NRZ runs, and five further mode A starts from which the
three-tap lane, withdrawn from the RTL, ran away to ``c_pre`` -16 and ``c_post`` +15. ``check-acquisition-fault`` runs
the check on a copy of ``rtl/`` patched back to that lane (``tests/faults/acquisition_three_taps.patch``).

The gate-level rate_switch run of ``check-rate-switch`` takes its delays from the SDF that the check's timing session
writes at each corner. The testbench then changes the AFE inputs as ``rx_clk_out`` rises and fails any word that
changes outside its window after the rx clock at the pin (Whanganui-RXEQ physical design, Port budgets). It reads the
outputs 600 ps (mode A) or 1,200 ps (mode B) after ``rx_clk_out``, runs the link side on ``core_clk`` delayed by its
mean arrival at the lane's registers, and measures the pulses at the switch's AO222 output as well. Annotation alone
takes Icarus about 18 minutes a corner, so the run keeps the switches at the first two phases and the switch in
mid-dwell with its return, and leaves out the other six phases, the returned ``rate_sel`` and the switch in the settle
time. Icarus has no timing checks, so a setup or hold miss shows only as a wrong decision. Each cell path keeps its
default arc rather than its conditional ones, wire delays are carried on the arcs of the cells they drive except at
clock pins, and the switch's select is held at ``rate_sel`` until ``rx_rst_n`` rises, because the switch's flip-flops
have no reset and would stay unknown in simulation.

``check-rate-switch-top`` runs the same benches on the lane as the routed top places it. For each of SS and FF one
OpenSTA session loads the flat design as ``check-flat-timing`` does, that is the top's final netlist and SPEF with the
lane's netlist and SPEF under each of ``u_lane0`` to ``u_lane7``, and times it with propagated clocks under the func_a
constraints. The session measures each lane's figures for the benches and writes the SDF of the whole design, and
``scripts/top_lane_sdf.py`` cuts each lane's cells and wires out of it under their names in the lane. A wire into the
lane starts at the lane's pin, because the benches drive the lane's ports. An edge at a pin in the bench therefore
stands for the edge at the output of the net's driver in the top, which is the top's port for the rx clocks and the
last buffer of the top's tree for ``core_clk``. A wire out of the lane ends at the lane's pin with the earliest and
latest delays to its loads in the top. The switch bench runs in all eight lanes and the short rate_switch run in
``u_lane0`` and ``u_lane7``, at both corners. The top's own cells are not simulated, so the AFE, link, reset and
``rate_sel`` inputs keep the bench's timing at the lane's pins, and the delays through the top's buffers on either
side of the lane are left out. The six other lanes do not run the lane bench. On release 1.0's
``build/flow/rxeq_top/6_final.{v,spef}`` and ``build/flow/rxeq_lane/6_final.{v,spef}`` all sixteen switch runs and
the four lane bench runs pass (runs/checks_rate_switch_top.rst).

Mutants
-------

The sign-off mutants check draws its mutants from the RTL (default seed) and runs every run of the bench on each. A
mutant that survives gets a run that catches it, or a reason here that it changes no output in any reachable state.

===== ====== ======================================================= ====================================================
level draw   mutant                                                  caught by
===== ====== ======================================================= ====================================================
lane  7      bit 7 of the margining unit's per-point dwell length     margin_commands, the one-point scan of dwell 170
             stuck at 0
lane  94     ``read_valid`` of the request FIFO ignores ``read_rst``  reset_core, a write taken at E2 of a core reset
lane  96     ``cfg_in_ready`` low while a request is held             the link rate, in every run with back-to-back flits
top   11     ``rx_clk_out`` of lane 0 stops (it hung the run)         every run, 200 ns after the start
top   16     lane 0's core_clk test mux passes core_clk in test mode  mgmt, test mode with core_clk stopped high
top   97     lane 7's first offset follows the register in mid-scan   eyemap, the two-row scan on every lane
===== ====== ======================================================= ====================================================

Lane draw 7 is from the present RTL. The other rows are from the draws of the RTL before the repairs of the margining
unit, the configuration endpoint and the preset loads, whose numbers differ from the present draw's.

These survivors of the present draws change no output:

Lane draw 93, ``write_ready`` stuck at 1 in the request FIFO's ``write_enable``.
   The core side writes the FIFO only while its queue of unanswered requests has room, and a request leaves that queue
   only when its response is loaded into ``cfg_out``, which comes after the FIFO's read pointer has passed back to the
   write side. The write side therefore never sees four entries when it writes, and ``write_ready`` is low during a
   write only while the write side is in reset. Its pointer then stays at zero and the read side is in reset or empty,
   so the entry is written again by the first write after the reset before any read.

Lane draw 95, ``count_count`` stuck at 1 in the margining clock enable, so the gate stays open.
   The gate closes only when no scan is active and no counted vector is in the pipeline. The gated registers then
   load the same zeros that they hold (the measure and count flags) or hold anyway (the error count, which loads only
   with ``count_count``). Only the mismatch vector and the partial counts differ. The error count uses them only for
   a counted word, as they were loaded at the edge that ends its ``count_now`` cycle and at the edge after, and the
   gate is open at both of those edges in both designs.

Lane draw 104, ``dwell_offset`` loaded in every cycle but the one that ends a dwell.
   The register is read two edges after the end of a dwell, when the report goes straight to the report register, or
   later, when it waits in the error counter. The next point's codes change no earlier than the edge after the end
   of a dwell, so the value loaded then is still the old offset. A report waits only at the end of a scan, or at the
   end of the first dwell of a scan whose start reached the rx domain at the edge at which the scan before ended or at
   the next edge. Within a scan the codes move on only at an edge at which the report register is free, which is the
   edge at which a waiting report moves, and a later start's first codes wait until the waiting report has moved. So
   the codes never change under a waiting report. The margin run caught this mutant before the margining unit held a
   new scan for its predecessor's last report, since the next scan's codes then replaced the waiting report's offset.

Top draw 108, the reset value of ``access_state`` in lane 0's register block is ``ACCESS_EXECUTE``.
   During the rx logic reset ``access_write`` is 0, so no write executes, and the response registers load values that
   the next request's execute edge overwrites. After the release the block passes through respond to idle in two
   cycles, while the endpoint's rx side is still in reset (it waits for the reset to come back from the core side,
   several cycles later). The endpoint takes that response with ``response_ready`` and drops it, and it offers no
   request before its own reset ends.

What the checks leave out
-------------------------

The decisions with adaptation running are checked only against the model's vectors, so a misreading of the specification
that the model shares would pass. The reset runs do not check the ``core_clk`` edges at which the core side sees an rx
reset and its release (Whanganui-RXEQ specification, Resets). They accept either an error or a normal response for a
request that is outstanding when ``rx_rst_n`` falls or is taken in the 10 ns after the fall, and for one taken in the
100 ns after the rise (at the top, from 20 ns before the rise). The lane's bench requires an error within the first six
rx cycles after the rise of a reset of at least 10 ns. Acquisition from preset phases other than 64 was run in the model
alone (run records *Lane: FFE tap count at the first synthesis* and *Lane: the three-tap configuration withdrawn*), not
in a testbench. The lane's bench never drives an adaptation accumulator into its clamps (8 branches of
``rxeq_adaptation``),
and never reaches the register access state machine's default state, a
restart that the sequencer takes outside a rate switch, or the reset synchronizers' test_mode bypass. These are the
misses in the lane's coverage figure (``signoff run --only coverage``: 759 of 779 lines, 398 of 410 branches).

The rule for a request taken at E2 or E3 of a core reset rests on the request's FIFO pointer and the reset flag
passing their two-stage synchronizers in the same cycle, as they do in zero-delay simulation. In silicon either may
resolve one cycle later, so the rule holds for the RTL and its netlists, not for every device.

RTL freeze
----------

The RTL of both levels was frozen at commit ``a424521``, which brought the lanes' scan outputs to the top's ports. Scan flip-flops, chains, clock trees and buffers are added by the flow and change no RTL file. From the
freeze on, an RTL change needs a reason from a report, a review finding or a failing test, named in its commit and in
the run record that calls for it, and CI measures coverage at both levels (at least 90% of lines and branches).
