Whanganui-RXEQ interface
========================

This is what is seen at the ports of ``rxeq_lane`` and ``rxeq_top``. Timing budgets and the physical plan are in the
physical design description and the integration notes.

Lane ports
----------

=========================== ===== ===== ============ ===================================================================
port                         dir   bits  clock        function
=========================== ===== ===== ============ ===================================================================
rx_clk_a                     in    1                  mode A clock from the AFE divider, 1.0 GHz
rx_clk_b                     in    1                  mode B clock, the same divider divided by two, 500 MHz
afe_sample                   in    192   rx           32 samples, symbol k in bits 6k+5:6k, symbol 0 earliest
afe_margin                   in    32    rx           margin sampler bits, bit k for symbol k
afe_interp_code              out   7     rx           sampling phase code
afe_margin_phase             out   6     rx           margin sampler phase code
afe_margin_offset            out   5     rx           margin sampler voltage offset code
dec_data                     out   64    rx           32 decisions, symbol k in bits 2k+1:2k
dec_valid                    out   1     rx           ``dec_data`` holds a valid word
rx_clk_out                   out   1                  switched rx clock, matched to the decision registers
cfg_in_data                  in    16    core_clk     request flits
cfg_in_valid                 in    1     core_clk
cfg_in_ready                 out   1     core_clk
cfg_out_data                 out   16    core_clk     response and dwell report flits
cfg_out_valid                out   1     core_clk
cfg_out_ready                in    1     core_clk
core_clk                     in    1                  500 MHz
core_rst_n                   in    1     async        core side reset, active low
rx_rst_n                     in    1     async        rx side reset, active low
rate_sel                     in    1     async        0 for mode A, 1 for mode B
scan_clk                     in    1                  scan shift clock, 100 MHz
scan_en                      in    1     scan_clk     shift enable
test_mode                    in    1     static       selects ``scan_clk`` and bypasses reset flip-flops
scan_in                      in    6     scan_clk     chain inputs
scan_out                     out   6     scan_clk     chain outputs
=========================== ===== ===== ============ ===================================================================

Every valid/ready link transfers a flit at a rising ``core_clk`` edge at which both valid and ready are high. A sender holds
its flit and valid until the transfer.

Configuration link
------------------

A request is two flits on ``cfg_in``. A response is two flits on ``cfg_out``, and a dwell report is three. No flit of
another packet comes between the flits of one packet, and valid may be low between the flits of a request.

Request:

====== ========= ===================================================
flit   bits      field
====== ========= ===================================================
0      15        1 for a write, 0 for a read
0      14:8      0
0      7:0       register address
1      15:0      write data (0 for a read)
====== ========= ===================================================

Response and dwell report:

====== ========= ========================================================================================
flit   bits      field
====== ========= ========================================================================================
0      15:14     kind: 0 read data, 1 write done, 2 error (not executed), 3 dwell report
0      13:8      0, or the phase code for a dwell report
0      7:0       register address, or for a dwell report 0 in bits 7:5 and the offset code in bits 4:0
1      15:0      read data, 0 for a write or an error, the error count (saturated) for a dwell report
2      15:0      dwell report only: the dwell length in cycles (32 bits were checked per cycle)
====== ========= ========================================================================================

Each request gets exactly one response, in request order. A request to an unmapped address gets an error response. Dwell
reports join the stream between responses. Their order against responses is free.

Lane registers
--------------

All registers are 16 bits wide, in the rx domain. Unused bits read 0 and ignore writes. Signed fields are two's complement.

======= ===================== ===== ========= ==========================================================================
address name                  type  reset     content
======= ===================== ===== ========= ==========================================================================
0x00    ID                    RO    0x0201    bits 11:8 FFE tap count (2), bits 7:0 0x01
0x01    CONTROL               RW    0x0005    0 ``adapt_enable``, 1 ``adapt_freeze``, 2 ``tr_enable``, 3 ``adapt_restart``
                                              (writing 1 restarts adaptation from the presets, reads 0)
0x02    STATUS                RO              1:0 adaptation state (0 idle, 1 start-up, 2 tracking, 3 frozen),
                                              2 current mode, 3 rate switch in progress, 4 scan running, 5 scan done,
                                              6 scan aborted, 7 ``dec_valid``
0x03    STARTUP_LEN           RW    256       words of start-up updates
0x04    STEP_FFE              RW    16        bits 7:0, accumulator step of ``c_pre``
0x05    STEP_DFE              RW    16        bits 7:0, step of ``h1``
0x06    STEP_LEVEL            RW    16        bits 7:0, step of ``level``
0x07    STEP_DC               RW    16        bits 7:0, step of ``dc``
0x08    RCA_TARGET            RW    80        bits 9:0, start-up target in y units
0x10    PRESET_A_C_PRE        RW    0         bits 4:0, signed
0x11    PRESET_A_C_POST       RW    0         bits 4:0, read back and used by nothing (the lane has no post-cursor tap)
0x12    PRESET_A_H1           RW    0         bits 6:0, signed
0x13    PRESET_A_LEVEL        RW    32        bits 7:0
0x14    PRESET_A_DC           RW    0         bits 6:0, signed
0x15    PRESET_A_PHASE        RW    0         bits 6:0, interpolator code
0x18    PRESET_B_C_PRE        RW    0         as 0x10 to 0x15, for mode B
0x19    PRESET_B_C_POST       RW    0         as 0x11
0x1A    PRESET_B_H1           RW    0
0x1B    PRESET_B_LEVEL        RW    32
0x1C    PRESET_B_DC           RW    0
0x1D    PRESET_B_PHASE        RW    0
0x20    C_PRE                 RW              live value, bits 4:0
0x21    C_POST                RO    0         reads 0 (no post-cursor tap)
0x22    H1                    RW              live value, bits 6:0
0x23    LEVEL                 RW              live value, bits 7:0
0x24    DC                    RW              live value, bits 6:0
0x25    THRESHOLD_HIGH        RO              ``2*level``, bits 9:0 (the low threshold is its negative, the centre 0)
0x30    TR_KP                 RW    8         bits 5:0
0x31    TR_KI                 RW    1         bits 3:0
0x32    TR_POST_TARGET        RW    8         bits 6:0, signed, ``htgt``
0x33    TR_PHASE              RW              bits 6:0, ``afe_interp_code``; a write sets the phase to code*512
0x34    TR_INTEGRATOR         RO              bits 13:0, signed
0x40    MARGIN_CONTROL        W               0 start a scan, 1 abort the scan (both read 0)
0x41    MARGIN_PHASE_RANGE    RW    0x3F00    5:0 first phase, 13:8 last phase
0x42    MARGIN_OFFSET_RANGE   RW    0x1F00    4:0 first offset, 12:8 last offset
0x43    MARGIN_SETTLE         RW    12        bits 7:0, cycles
0x44    MARGIN_DWELL          RW    1024      bits 15:0, cycles (0 counts as 1)
0x45    MARGIN_STEP           RW    8         bits 7:0, y units per offset code
0x46    MARGIN_POINT          RO              5:0 phase, 12:8 offset of the point being measured
0x47    MARGIN_LAST_ERRORS    RO              errors of the last completed dwell, saturated
======= ===================== ===== ========= ==========================================================================

A live value reads the integer part of its accumulator. A start command while a scan runs is ignored, and an abort
command while no scan runs changes nothing. In each dimension a range whose last point is before its first visits the
first point only. ``RCA_TARGET`` is unsigned. A write to a read-only register is answered with write done and changes
nothing.

Where requests meet
-------------------

============================================== =============================================================================
case                                           outcome
============================================== =============================================================================
write to a live value and an adaptation update The written value takes the write and loses its update. The other values
at one edge                                    update, and the update counts toward start-up. Later updates start from the
                                               written value.
write to a live value during a rate switch     Completes on the new clock. Before the preset load it is overwritten.
dwell report and a register response           Both are sent whole, in either order.
request while the rx side is in reset          Answered with an error response by the core side, never executed
                                               (edges in the specification, Resets).
request accepted before an rx reset            Answered with an error response, in order, if its response has not begun.
restart command during a sequence              Carried out by the first sequence whose edge F comes after the command.
start command during a scan                    Ignored.
rate switch during a scan                      The scan is aborted without a report for the unfinished dwell.
eye-map report against a map read or clear     Served in arrival order at the engine. In the same cycle the report is first.
two requests to different lanes or maps        Their responses may leave in either order.
============================================== =============================================================================

Top ports
---------

================================= ===== ===== ============ ===========================================================
port                               dir   bits  clock        function
================================= ===== ===== ============ ===========================================================
core_clk                           in    1                  500 MHz
core_rst_n                         in    1     async        resets the top and every lane's core side
mgmt_in_data                       in    32    core_clk     request words
mgmt_in_valid                      in    1     core_clk
mgmt_in_ready                      out   1     core_clk
mgmt_out_data                      out   32    core_clk     response words
mgmt_out_valid                     out   1     core_clk
mgmt_out_ready                     in    1     core_clk
laneN_rx_clk_a, laneN_rx_clk_b     in    1                  lane N's clocks, N = 0 to 7
laneN_afe_sample                   in    192   lane N rx    as the lane's ports
laneN_afe_margin                   in    32    lane N rx
laneN_afe_interp_code              out   7     lane N rx
laneN_afe_margin_phase             out   6     lane N rx
laneN_afe_margin_offset            out   5     lane N rx
laneN_dec_data                     out   64    lane N rx
laneN_dec_valid                    out   1     lane N rx
laneN_rx_clk_out                   out   1                  lane N's switched rx clock
laneN_rate_sel                     in    1     async
laneN_rx_rst_n                     in    1     async
scan_clk, scan_en, test_mode       in    1
scan_in                            in    52    scan_clk     48 lane chains (lane N on bits 6N+5:6N) and four top chains
scan_out                           out   52    scan_clk     the same chains' outputs
================================= ===== ===== ============ ===========================================================

Management packets
------------------

Every request is one word on ``mgmt_in``:

========= =============================================================================================
bits      field
========= =============================================================================================
31:28     opcode: 1 lane register write, 2 lane register read, 3 eye-map read, 4 eye-map clear
27        0
26:24     lane or map number N
23:16     register address, or the eye-map word address ``{phase, offset[4:3]}``
15:0      write data (lane register write), else 0
========= =============================================================================================

Every response starts with a header word:

========= =============================================================================================
bits      field
========= =============================================================================================
31:28     the request's opcode
27        1 for an error: the lane answered with an error, or the opcode is unknown
26:24     N
23:16     the request's address
15:0      read data for a lane register read, else 0
========= =============================================================================================

An eye-map read is followed by four data words. Data word w carries bits 32w+31 to 32w of the SRAM word, so that entry v
of the word is in bits 16*v[2:0]+15 to 16*v[2:0]. A clear is answered when all 256 words are zero.

Responses to requests for one lane, or for one map, leave in request order. An unknown opcode gets an error header with its
own opcode, N and address.

A response's first word is on ``mgmt_out`` two ``core_clk`` cycles after the lane link, eye-map engine or decoder that
answers offers it, at the earliest, because the encoder's grant to each of them is a register (specification, Top
level). The four data words of an eye-map read follow its header in consecutive cycles while ``mgmt_out_ready`` is high.

Eye map
-------

Map N holds one 16-bit error count for each of lane N's 2,048 margin points. Dwell reports add to it, saturating at 65535.
The dwell length is not stored: software knows it from ``MARGIN_DWELL``. After reset, and after a clear, every count is 0.
While an engine is clearing after reset, the decoder does not accept requests (``mgmt_in_ready`` is low).
