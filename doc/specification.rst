Whanganui-RXEQ specification
============================

Whanganui-RXEQ equalizes and margins the eight PAM4 receivers of one direction of an x8 PCIe 6.0/CXL retimer. Each receiver
has one lane partition (``rxeq_lane``) that turns 32 six-bit ADC samples per rx clock cycle into 32 decisions, adapts its own
equalizer and sampling phase, and measures eye margins with the AFE's second sampler. The top level (``rxeq_top``) holds the
eight lanes, the management interface, the configuration links to the lanes and eight eye-map engines, each with one 256 by
128 SRAM. The kit is ASAP7.

Ports, packet formats and registers are given in the interface description, and the floorplan, budgets and clock tree in
the physical design description. This document gives the function that the reference model (``model/``) implements bit for
bit, the clocking and the resets.

Rates and throughput
--------------------

============ ============ ============ ============== =================
mode         line rate    rx clock     symbols/cycle  decision rate
============ ============ ============ ============== =================
A (PAM4)     64 GT/s      1.0 GHz      32             64 Gb/s
B (NRZ)      16 GT/s      500 MHz      32             16 Gb/s
============ ============ ============ ============== =================

Every rx cycle in which ``dec_valid`` is high delivers one word of 32 decisions. In normal operation ``dec_valid`` stays high
in every cycle, so the lane sustains 32 symbols per cycle.

Number formats
--------------

All arithmetic is two's complement and exact. ``>>>`` is an arithmetic shift right (rounding toward minus infinity).
``sgn(v)`` is +1 for ``v >= 0`` and -1 otherwise. Decisions are level indices:

===== ================ =================== ================================
index  PAM4 level       NRZ level            feedback level L (PAM4, NRZ)
===== ================ =================== ================================
0      -3               -1                   -3, -3
1      -1               not produced         -1, -3
2      +1               +1                   +1, +3
3      +3               not produced         +3, +3
===== ================ =================== ================================

``sn(d)`` is +1 for index 2 or 3 and -1 for index 0 or 1. In mode B the NRZ bit is the upper bit of the index and the lower
bit is always 0.

Quantities and their units:

=============== ======== ============================================= ==============
quantity        width    meaning                                        range
=============== ======== ============================================= ==============
x               6 s      ADC sample, one LSB                            -32 to 31
c_pre           5 s      FFE pre-cursor tap, units of 1/16              -16 to 15
dc              7 s      DC offset, units of y                          -64 to 63
y               10 s     FFE output, units of 1/4 sample LSB            -512 to 511
h1              7 s      DFE tap, y units per unit of L                 -64 to 63
level           8 u      amplitude of the +1 level, y units             0 to 255
threshold       11 s     slicer threshold, y units                      -1024 to 1023
=============== ======== ============================================= ==============

Nominal PAM4 signal levels at the ADC are -24, -8, +8 and +24 LSB, which is ``level`` = 32. NRZ levels are -24 and +24 LSB.

Datapath
--------

Word n is the word captured from ``afe_sample`` at rising edge n of the lane's rx clock. Symbol k (0 to 31) of a word lies in
bits 6k+5 to 6k, and symbol 0 is the earliest in time. ``x(n, k)`` is that sample, and ``x(n, 32)`` means ``x(n+1, 0)`` and
``x(n, -1)`` means ``x(n-1, 31)``.

======== ======== ======================================================================================
register edge     content (for word n)
======== ======== ======================================================================================
R1       n        ``afe_sample`` and ``afe_margin`` as received, and the word's valid bit
R2       n+1      word n, and ``x(n-1, 31)`` when word n-1 was valid, else 0
R3       n+2      ``x(k)`` and ``pp_pre(k) = c_pre * x(k+1)``
R4       n+3      ``y(k) = (16*x(k) + pp_pre(k) + 4*dc) >>> 2``
R5       n+4      four candidate indices per symbol, one for each index of the previous symbol
R6       n+5      partial compositions of the symbol maps (the design's choice)
R7       n+6      prefix maps ``P(k)``: the index of symbol k for each index of word n-1's last symbol
R8       n+7      ``dec_data`` and ``dec_valid``, and the select state ``s``
======== ======== ======================================================================================

The FFE has the pre-cursor tap and the unity main tap, and the DFE tap takes the first post-cursor. ``x(n, 32)`` is read
from R1 while R2 holds word n. Each register uses the coefficients as they stand before its edge.

Speculative slicers
~~~~~~~~~~~~~~~~~~~

The thresholds are registered once per cycle for all symbols. At each edge the threshold register takes
``T(j, i) = t(j) + h1 * L(i)`` for j = 0, 1, 2 and i = 0 to 3, with ``t(0) = -2*level``, ``t(1) = 0``,
``t(2) = 2*level``, from ``h1``, ``level`` and the mode as they stand before that edge. R5 at edge n+4 uses the threshold
register as it stands before edge n+4. The DC offset loop keeps the centre of the signal at zero, which is why ``t(1)`` is 0.

The candidate index of symbol k for a previous index i is

* mode A: ``(y(k) >= T(0,i)) + (y(k) >= T(1,i)) + (y(k) >= T(2,i))``
* mode B: 2 if ``y(k) >= T(1,i)``, else 0.

Resolution and word select
~~~~~~~~~~~~~~~~~~~~~~~~~~

Candidate table ``f(k)`` maps a previous index to the index of symbol k. The prefix map of symbol k is
``P(k) = f(k) o f(k-1) o ... o f(0)``, so ``P(k)[i]`` is the decision of symbol k when the last symbol of word n-1 had
index i. R7 holds all 32 prefix maps (8 bits each). At edge n+7:

* ``dec_data`` symbol k takes ``P(k)[s]`` and ``s`` takes ``P(31)[s]``, when word n is valid;
* ``dec_data`` takes 0 and ``s`` takes 0 when word n is not valid.

``s`` is 0 after reset. The first valid word after a reset or a rate switch therefore resolves against index 0, and all of
its neighbours in the previous word count as index 0. The select register is kept in four copies, one per group of eight
columns, each computing the same next state.

Latency from ``afe_sample`` to ``dec_data`` is 8 cycles: the word captured at edge n is on ``dec_data`` after edge n+7.

Adaptation
----------

The adapted values are held in accumulators with 8 fractional bits. The value used by the datapath is the accumulator
shifted right by 8. An accumulator saturates at the limits of its value's range (for example ``c_pre`` between -16.0 and
15.996). The tapped symbols are k = 4j, j = 0 to 7, eight per word.

For each tapped symbol of valid word n, with ``d(k)`` the decision of symbol k (``d(-1)`` and ``d(-2)`` are symbols 31 and
30 of word n-1, or 0 when word n-1 was not valid), the error sign is

``e(k) = sgn(y(k) - h1*L(d(k-1)) - target(k))``

where ``target(k)`` is ``rca_target * sn(d(k))`` in the start-up phase and ``level * L(d(k))`` in the decision-directed
phase. Start-up is a reduced-constellation blind start: every symbol is compared with a single level on each side. The word's
gradients are the sums over its eight tapped symbols

============ ============================ ============================================ ============
value        gradient g                   update when g is not 0                        phases
============ ============================ ============================================ ============
c_pre        sum of e(k)*sn(d(k+1))       ``acc -= step_ffe * sgn(g)``                 both
h1           sum of e(k)*sn(d(k-1))       ``acc += step_dfe * sgn(g)``                 both
level        sum of e(k)*sn(d(k))         ``acc += step_level * sgn(g)``               decision-directed
dc           sum of e(k)                  ``acc -= step_dc * sgn(g)``                  both
============ ============================ ============================================ ============

The pre-cursor tap is driven to cancel the correlation with the next symbol and the DFE tap the first post-cursor.
``h1`` and ``level`` in the error are the values before edge n+8.

Word n's errors are registered at edge n+8, its gradients at edge n+9, and its update is applied at edge n+10. Only valid
words update, and only when the state was start-up or tracking before each of the edges n+8, n+9 and n+10 and no preset load
came between them. The adaptation clock can then be gated in the other states without leaving a stale update behind. The
phase of word n (start-up or decision-directed) is the phase before edge n+8. The start-up phase counts applied updates,
including those whose gradients are all zero and those that meet a write, and the phase changes to decision-directed at
the edge that applies update number ``startup_len`` (a length of 0 counts as 1). When the count has already reached a
newly written length, the phase changes at the next applied update.

Adaptation states:

============= ==============================================================================
state         meaning
============= ==============================================================================
idle          ``adapt_enable`` is 0; values hold, and the adaptation clock is gated
start-up      reduced-constellation updates, counting to ``startup_len``
tracking      decision-directed updates
frozen        ``adapt_freeze`` is 1; values hold, and the adaptation clock is gated
============= ==============================================================================

With ``adapt_enable`` 0 the state is idle, whatever ``adapt_freeze``. Setting ``adapt_enable`` again, or clearing
``adapt_freeze``, without a restart resumes the phase and the start-up count where they stopped.

After reset, after a rate switch and after a restart command the values are loaded from the presets of the current mode
with zero fractional bits, and the state is start-up (or idle when ``adapt_enable`` is 0). A configuration write to a live
value sets its accumulator to the written value with zero fractional bits. When a write and an update meet at one edge, the
written value takes the write and loses its update, and the other values update.

Timing recovery
---------------

A baud-rate Mueller and Mueller detector uses the pairs (4j, 4j+1) of every valid word, 16 symbols per word. For each pair,
with ``a = y(4j)``, ``b = y(4j+1)`` and ``htgt`` the configured first post-cursor target,

``e0 = sgn(a - level*L(d(4j)) - htgt*L(d(4j-1)))``

``e1 = sgn(b - level*L(d(4j+1)) - htgt*L(d(4j)))``

``pe(j) = (sn(d(4j))*e1 - sn(d(4j+1))*e0) / 2``, which is -1, 0 or +1.

The detector output ``pd`` is the sum of ``pe(j)`` over the word (-8 to +8). Its mean is proportional to
``h(1) - htgt - h(-1)`` of the equalized pulse, so the loop settles where the first post-cursor equals the target and the
pre-cursor is zero. The target is a register and not the adapted ``h1``, because the phase would otherwise have no fixed
point. Positive ``pd`` means that the sampling instant is early.

The proportional-integral filter, with ``kp`` (6 bits unsigned), ``ki`` (4 bits unsigned), a 14-bit signed integrator and
a 16-bit phase:

* edge n+8: ``pd`` of word n is registered;
* edge n+9: ``integrator = saturate(integrator + ki*pd)`` and ``phase = (phase + kp*pd + (integrator >>> 4)) mod 65536``,
  with the integrator as it stood before the edge.

The filter updates at every edge while ``tr_enable`` is 1 and the rate sequencer does not hold it, with ``pd`` = 0 for a
word that is not valid, so the integrator term keeps turning the phase. A write to ``TR_PHASE`` wins over an update at the
same edge, and the integrator still takes its update at that edge. ``afe_interp_code`` is ``phase[15:9]``. A larger
code moves the AFE's sampling instant later by 1/128 UI per step, and the code wraps from 127 to 0. The AFE applies a new
code to the samples that it delivers from the following cycle. Timing recovery runs on the ungated rx clock when
``tr_enable`` is 1, and holds its state otherwise.

Margining
---------

The margin sampler returns ``afe_margin`` bit k for symbol k, at the phase and voltage offset given by ``afe_margin_phase``
and ``afe_margin_offset``. It travels with its word from R1 to R8. The bit expected for symbol k of a valid word is

``expected(k) = (level * L(d(k)) >= (v - 16) * margin_step)``

where v is the code on ``afe_margin_offset`` before the edge that registers the mismatch vector. A mismatch is counted as
an error. The mismatch vector of word n is registered at edge n+8.

A scan visits the points from (``phase_first``, ``offset_first``) to (``phase_last``, ``offset_last``), the offset in the
inner loop. At edge S the codes of a point appear at the ports. The dwell counts the mismatch vectors registered at edges
S+settle+1 to S+settle+dwell (errors, and 32 bits per vector), and the next point's codes appear at edge S+settle+dwell+1.
The codes of the first point appear at the second edge after the start command reaches the rx domain. With the reset settle
time of 12 cycles, the first counted word was captured four cycles after the AFE applied the new codes, which covers the
nine cycles from a code at the port to its first compared bit.

The phase and offset ranges are taken when a scan starts. ``MARGIN_SETTLE`` and ``MARGIN_DWELL`` written during a scan
apply from the next point, and ``MARGIN_STEP`` applies to the mismatch vectors registered from the second edge after the
write.

At the end of each dwell a dwell report (phase, offset, errors saturated to 16 bits, and the dwell length in cycles) joins the
response stream. When the previous report has not yet been taken by the configuration endpoint at the end of a dwell, the
next point's codes wait until it is taken, and the schedule above moves by the same number of cycles. A start command that
reaches the rx domain as a scan ends can meet that scan's last report still waiting. The new scan's first codes then
wait until the report register has taken that report and is free again, so that it is never lost, and the schedule
above counts from the edge at which they appear. A start that reaches the rx domain at the edge at which the last dwell
ends, or at the next edge, comes before that dwell's report, which reaches the report register at the second edge after
the dwell's end. If the register is free by then, the new scan's first codes do not wait for that report, and it counts
as the first point's previous report. A settle time below 9 cycles counts bits of the previous point. After the last
point the scan is done. The codes hold their last value between scans, and are 0 after reset. The margining clock is
gated when no scan runs.

A scan ends early, without a report for the unfinished dwell, when an abort command arrives, when a word is not valid during
the dwell, or when a rate switch starts. The status then shows the scan as aborted, so that software can tell a partial map.
A dwell whose last vector is registered at or before the edge at which an abort command or edge F ends the scan is
complete and is reported. The next point's codes still appear when they are due at that edge.

Rate switch
-----------

``rate_sel`` (0 for mode A, 1 for mode B) is asynchronous. It is synchronized by two flip-flops on the switched rx clock. When
the synchronized value differs from the current mode, the sequencer acts on consecutive edges of the switched clock.
Edge F is the second edge after the second flip-flop takes the new value.

================ ===========================================================================================
edge             action
================ ===========================================================================================
F                ``dec_valid`` is cleared, adaptation and timing recovery stop updating, a scan is aborted
F+1              the clock select register changes
F+1 to F+8       the switch hands over: the old clock gives one more rising edge, then the new clock runs
F+8              presets of the new mode are loaded (``c_pre``, ``h1``, ``level``, ``dc``,
                 ``phase`` with ``integrator`` 0), adaptation restarts, and the mode changes
================ ===========================================================================================

The edges are counted at the switch output (and at ``rx_clk_out``). Edges F+1 and F+2 are the old clock's last two, so
edge F+8 is the sixth rising edge of the new clock. The word captured at edge F+8 is word 0 of the new mode and is the first
valid word. From it on, the lane equals the reference model started in
the new mode from the presets, exactly as after a reset. ``dec_valid`` rises with that word's decisions at edge F+15.

During a sequence, ``STATUS`` bits 1:0 keep the adaptation state from before edge F until edge F+8. Bit 3 is set at
the edge before F of a rate switch and cleared at edge F+8. A restart leaves bit 3 at 0.

Configuration accesses wait while the clock is switched and complete on the new clock. None is lost. A write to a live value
that completes before edge F+8 is overwritten by the preset. The configuration FIFOs are not reset by a rate switch.

A restart command (``adapt_restart``) runs the same sequence without changing the clock, so that software can load new
presets and start again from a known word. Its edge F is the one at which ``dec_valid`` falls. A restart command is
carried out by the first sequence, a restart's or a rate switch's, whose edge F comes after the edge at which the command
is written.

A change of ``rate_sel`` back before edge F+8 does not shorten the sequence. When the synchronized value still differs
from the mode once the sequence has finished, the sequencer runs again, and its next edge F is edge F+10 of the one that
has finished.

Clocks
------

=========== =========== ========= =========================================
clock        period      source    registers
=========== =========== ========= =========================================
rx_clk_a     1.000 ns    AFE       the lane's datapath and control in mode A
rx_clk_b     2.000 ns    AFE       the same registers in mode B
core_clk     2.000 ns    PLL       the configuration endpoint's link side
scan_clk     10.000 ns   tester    every scan flip-flop in shift
=========== =========== ========= =========================================

The glitch-free switch (``rxeq_clock_switch``) combines both rx clocks and ``scan_clk`` in one AO222 cell:
``rx_clk = rx_clk_a & enable_a | rx_clk_b & enable_b | scan_clk & test_mode``. Each rx side has two falling-edge flip-flops
that synchronize the request for that side. A side's request is the select for it and the other side's enable being low. The
switch's flip-flops are not scan flip-flops. ``test_mode`` clears both enables. The switched clock is also driven out on
``rx_clk_out``, on a branch of the tree balanced to the decision registers, so that the transmit side captures ``dec_data``
with the clock phase that the decision budget assumes.

``core_clk`` passes a test mux of one AO22 cell: ``core_clk & !test_mode | scan_clk & test_mode``. Clock gates
(``rxeq_clock_gate``, ICGx1 with SE on ``scan_en``) feed the adaptation and margining registers. Each gate is forced open
while its domain is in reset.

Resets
------

``rx_rst_n`` and ``core_rst_n`` are asynchronous. Each domain catches a reset pulse in a flip-flop with asynchronous clear and
synchronizes both its assertion and its release through two more flip-flops, so a reset never reaches running logic between
edges. The port handshake registers (``cfg_in_ready``, ``cfg_out_valid``, and at the top ``mgmt_in_ready`` and
``mgmt_out_valid``) are cleared one cycle before the logic behind them, and are set again only after it leaves reset. No
port therefore accepts or offers a transfer while its logic is in reset or entering it. The logic reset lasts at least four
cycles. In ``test_mode`` the reset flip-flops are bypassed and the reset ports drive the resets directly.

A reset pulse that ends before the next clock edge is still caught and gives a full reset.

Each reset block has a catch flip-flop (cleared asynchronously by the reset pin, otherwise set at every edge), two
synchronizer stages, a release counter and a registered logic reset. The handshake reset is the second stage's output or the
logic reset, so it asserts one cycle before the logic reset and releases with it. With E1 the first rising edge after the
pin rises, the second stage sets at E3, the counter runs from E4 to E7, and both resets are released at E8. The word
captured at E9 is word 0, the first valid word, and E9 is the first edge at which a handshake register (``cfg_in_ready``,
``mgmt_in_ready``) can be set. After a core reset ``cfg_in_ready`` is set at E9. When the pin falls between edges E0
and E1, the handshake registers are cleared at E3 and the logic at E4.

While the rx side is in reset, the clock select and the mode follow the synchronized ``rate_sel``. With ``rate_sel`` stable for
16 cycles of ``rx_clk_b`` before ``rx_rst_n`` rises, the lane starts in that mode, with adaptation and timing recovery loaded
from that mode's presets.

=================== ================================================================================================
reset alone         effect
=================== ================================================================================================
rx_rst_n            The rx registers take their reset values. The configuration registers return to reset values.
                    Both configuration FIFOs are emptied. The core side sees the logic reset two or three ``core_clk``
                    edges after E4 of the pin's fall, and its release two or three ``core_clk`` edges after E9 of its
                    rise. It answers with an error response, in order, every request whose response has not begun on
                    ``cfg_out`` by the edge at which it sees the reset, and every request whose second flit it takes
                    before the edge at which it sees the release. A request taken while the rx side is in reset never
                    reaches it.
core_rst_n          The core side and both FIFOs are emptied, and responses and dwell reports that the rx side produces
                    meanwhile are discarded. The rx side keeps its registers, adaptation and decisions.
=================== ================================================================================================

At the top, ``core_rst_n`` resets the packet decoder and encoder, the lane links, the eye-map engines and the core side of
every lane. ``laneN_rx_rst_n`` resets lane N's rx side alone.

Top level
---------

The packet decoder takes one request word per cycle from ``mgmt_in`` and passes it to lane link N (lane register accesses)
or eye-map engine N (map read and clear). A request with an unknown opcode is answered with an error response by the decoder.
The encoder merges the response words of the eight lane links, the eight engines and the decoder round-robin onto
``mgmt_out``. A multi-word response is sent without interruption.

The encoder's grant is a register, and it is each source's ready. At each edge the encoder grants one source, for the
following cycle, from the sources that offered a word before the edge, and keeps to one source until its last word is
taken. A source whose last word is taken at an edge is not granted at that edge. The granted word goes straight
into the output register, or into the skid register while ``mgmt_out`` is held, and no source is granted at an edge
after which the skid register is full. A source's valid, last and data thus cross the die once in a cycle, to the
arbiter and the output registers at the centre, and its ready leaves a flip-flop there. A word offered from edge t on
is granted at edge t+1 at the earliest, and is on ``mgmt_out`` after edge t+2 when the output register is free. The
words of one response follow at consecutive edges while ``mgmt_out_ready`` is high.

Lane link N sends each request as two flits on lane N's configuration link and turns the response into a response word.
Dwell reports from the lane go to eye-map engine N.

Eye-map engine N keeps an error count for every point of lane N's grid: entry (p, v) is bits 16*v[2:0]+15 to 16*v[2:0] of
SRAM word ``{p, v[4:3]}``. The SRAM has one port and no write mask, so a report is a read, an add that saturates at 65535, and
a write of the whole word, which takes two SRAM cycles. Reports, map reads and map clears are served in arrival order. When a
report and a request arrive in the same cycle, the report goes first. After reset the engine writes zero to all 256 words
before it accepts anything. A clear writes zero to all 256 words, then answers. The engine registers the SRAM's read data
only in the cycle after a read.

SRAM model
~~~~~~~~~~

The kit's behavioural model of ``fakeram_256x128`` ORs each write into the old word and gives unknown read data after any
cycle without a read. The project simulates its own model of the macro, with the same ports: a write replaces the word, and
a read returns the word on ``rd_out`` after the clock edge, held until the next read.

Design for test
---------------

Every flip-flop is a scan flip-flop except the switch's synchronizers and the reset flip-flops. The lane has six chains and
the top four, and the top brings the 48 lane chains and its own four out on ``scan_in[51:0]`` and ``scan_out[51:0]``. Until
the chains are stitched, the scan outputs are driven low.
