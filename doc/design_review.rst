Whanganui-RXEQ design review
============================

The plan was reviewed before any design work, against the requirements and one kind of failure at a time: ordinary
operation, limits and mode changes, and budgets. Each fault below was shown with a concrete case worked through the
plan. A second reading of the fixed plan found five more faults (S1 to S5). Both readings were made on paper, and no
simulation or tool run was used to find these faults. Every fix is part of the specification. The status column gives
the state of the covering test or run.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 18 6

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - O1
     - The kit's model of ``fakeram_256x128`` stores the write data ORed into the old word, starts unknown and reads
       unknown after any cycle without a read. Two one-error reports to entry (0, 0) store 1 and then 2 OR 1 = 3, and a
       clear of an unknown word leaves it unknown.
     - high
     - The project's own model of the macro (the write replaces the word, the read is registered) is simulated and is
       named as the macro's model in sign-off. The engine registers the read data only in the cycle after a read, and
       clears the whole map after reset before it accepts anything.
     - top testbench with repeated reports to one entry, a map read and a clear, against the reference model
     - passes (top bench, eyemap)
   * - O2
     - A new margin code leaves at edge t, the AFE applies it at t+1, and its first compared bit reaches R8 at about
       t+9. A dwell counted from t+1 includes 8 cycles (256 bits) of the previous point, which moves every eye edge by
       one step.
     - medium
     - A settle time after each step (``MARGIN_SETTLE``, 12 cycles after reset) in the specification and the model.
     - lane testbench margining run with a 50% error point next to an error-free one
     - passes (lane bench, margin)
   * - O3
     - The Mueller and Mueller detector needs y and the decision of adjacent symbols, but only every fourth symbol was
       tapped. Pairing symbol k-4 with k gives a mean of h(4) - h(-4), close to zero, so the loop has almost no gain.
     - medium
     - The pairs (4j, 4j+1), 16 symbols a word, are tapped on the ungated rx clock.
     - lane testbench timing-recovery run from a phase offset, ``afe_interp_code`` converging as in the model
     - passes (lane bench, timing)
   * - L1
     - With both pointers of a depth-4 configuration FIFO at 6, ``rx_rst_n`` alone sets the read pointer to 0 and the
       rx side replays six stale flits. Requests in flight are lost without a response.
     - high
     - Each domain's reset is synchronized into the other and empties both FIFOs. The core side answers every accepted
       and unanswered request with an error response, in order, and answers a request that arrives during an rx reset
       the same way.
     - lane and top testbench runs with each reset alone in mid-traffic, and an access in the first cycle after it ends
     - passes (lane bench, reset_rx and reset_core; top bench, resets)
   * - L2
     - The number of words run at rate A before the clock stops depends on the phase of the asynchronous ``rate_sel``.
       The lane and the model then differ by one sign-LMS step that never cancels, and the decisions never match the
       model again.
     - high
     - The rate-switch sequence stops adaptation and timing-recovery updates, clears ``dec_valid``, flushes the pipeline
       and loads the new mode's presets and the start-up phase, so decisions match from the first valid word.
     - rate-switch run, A to B to A under live clocks, repeated with the ``rate_sel`` edge at several phases across an
       ``rx_clk_b`` period, checking the narrowest pulse (450 ps) and the match within 2,000 cycles
     - passes on RTL (lane bench, rate_switch) and with the routed lane's delays (check-rate-switch on run 24, narrowest pulse 488 ps at SS and 494 ps at FF)
   * - L3
     - With synchronous reset and the margining clock gate closed, an rx reset leaves the grid position, the counts,
       ``afe_margin_phase`` and ``afe_margin_offset`` at their old values.
     - medium
     - Each clock gate is forced open while its domain is in reset, and the logic reset lasts at least four cycles.
     - four-state reset run (Icarus), and a lane testbench run that resets in mid-scan
     - passes (lane bench, margin_reset; check-reset-x at both levels)
   * - L4
     - ``cfg_in_ready`` and ``mgmt_in_ready``, from flip-flops with synchronous reset, stay high until the next edge,
       while the input register takes its reset value on that edge. The word accepted on that edge is lost.
     - medium
     - The handshake registers are cleared one cycle before the logic behind them and are set again only after it
       leaves reset. The first fix, gating ready and valid with the synchronized reset, was replaced after S4.
     - testbench runs that assert each reset while valid and ready are high
     - passes (lane bench, reset_rx and reset_core; top bench, resets)
   * - B1
     - At the top the lane is a Liberty model, so its insertion (about 315 ps), clock to output (66 ps) and a route
       across an SRAM band north of the lanes (about 100 ps) add to about 500 ps against the 420 ps left in mode A.
     - high
     - The decision budget counts from the mean clock arrival at the decision registers, since pin timing is required
       only at the AFE. The SRAMs moved to the ends of the lane row, so decision lines are about 20 um long. The lane
       presents that clock phase on ``rx_clk_out`` (S1).
     - flat timing of the top with all eight lanes in ``func_a`` and ``func_b``, and the top's own run read against it
     - the top's constraints time the decisions against ``laneN_rx_clk_out``, and run 36's sign-off run meets them (SIGNOFF PASS; setup +52.3 ps, hold +6.5 ps, worst over every mode and corner); flat timing of run 36 with run 35's lane passes ``func_a`` and ``func_b`` at SS and FF (setup at least +40.4 ps, hold at least +7.5 ps), and in ``func_a`` the decisions arrive 65.3 to 251.8 ps after rx_clk_out over all eight lanes at SS and FF, against 10 and 420 ps
   * - B2
     - ASAP7 has no clock mux. Two AO22 levels take 86 to 101 ps at SS, so rx insertion with derate reaches 353 to
       368 ps against 350 ps.
     - medium
     - One AO222 combines both rx clocks and ``scan_clk``, and the tree with its clock gates gets 240 ps (315 ps in all
       with derate).
     - insertion and skew per mode with derates, after the first clock tree run
     - passes in the routed lane of run 24: rx insertion 266.0 ps (func_a), 265.8 ps (func_b) and 288.8 ps (shift) at SS, skew 14.3 ps (check-clock-tree)
   * - M1
     - AFE input hold at FF needs 5 or 6 delay cells on each of the 224 inputs, about 1,300 a lane instead of the
       1,000 counted.
     - low
     - The lane's size estimate counts 1,300 hold delay cells.
     - hold at FF in the lane's sign-off timing, and the lane's cell count after routing
     - 3,837 hold buffers in the routed lane of run 24, 1,347 of them on the AFE inputs, and hold +9.2 ps at FF in its passing sign-off run
   * - M2
     - The lane holds about 4,300 flip-flops, and a chain holds at most 1,000, so the lane needs at least five chains
       and the top's scan port count follows from the lane's.
     - low
     - Six chains a lane (about 720 flip-flops each), and 52 scan ports at the top (48 lane chains and four top
       chains).
     - scan shift simulation through every chain
     - passes for the lane: six chains of 792 to 798 flip-flops shift intact (check-scan-shift); the top's four chains and the lanes' 48, 42,009 flip-flops in all, shift intact in 1,093 cycles on the top's final netlist (check-scan-shift, run 36)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 18 6

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - The decision budget counts from the mean clock arrival at the decision registers, but no port carried a clock
       of that phase, so the transmit side had no clock to capture ``dec_data`` with.
     - high
     - ``rx_clk_out``, the switched clock on a branch balanced to the decision registers, with its pin beside the
       decision pins.
     - flat timing of the top (for the phase), and the lane testbench's rate-switch run (for the clock change)
     - rx_clk_out passes the rate-switch run; the top times the decisions against it, and flat timing of run 36 passes ``func_a`` and ``func_b`` at SS and FF (setup at least +40.4 ps, hold at least +7.5 ps)
   * - S2
     - The Mueller and Mueller detector works on y before the DFE correction. The mean of d(k-1)y(k) - d(k)y(k-1) is
       h1 times the symbol power, so at a correctly equalized point with h1 not zero the detector moves the phase away.
     - high
     - The detector subtracts a configured post-cursor target (``TR_POST_TARGET``). The adapted h1 is not used, because
       the phase would then have no fixed point.
     - the reference model's closed-loop test, and the lane testbench's timing-recovery run
     - passes (model closed-loop test; lane bench, timing)
   * - S3
     - The switch's own synchronizers stopped the rx clock a few edges after ``rate_sel`` changed, before the lane had
       an edge on which to clear ``dec_valid`` or freeze its updates.
     - high
     - ``rate_sel`` is synchronized on the switched clock, and a sequencer clears ``dec_valid`` and freezes updates on
       one edge and changes a registered clock select on the next.
     - lane testbench rate-switch run
     - passes (lane bench, rate_switch)
   * - S4
     - Reset assertion reached the ready and valid outputs and running logic between clock edges, because ready and
       valid were gated with a reset that asserts asynchronously.
     - medium
     - Each reset is caught asynchronously and its assertion is synchronized as well as its release. The handshake
       registers are cleared one cycle before the logic.
     - reset runs of the lane and top testbenches
     - passes (lane bench, reset_rx and reset_core; top bench, resets)
   * - S5
     - A rate switch during a dwell added the invalid and other-rate words around the switch to the point's error
       count, so the eye map showed false errors.
     - medium
     - A rate switch aborts the scan without a report for the unfinished dwell and sets the aborted status.
     - lane testbench rate-switch run with a scan running
     - passes (lane bench, rate_switch)
