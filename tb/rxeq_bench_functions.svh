// feedback level of a decision index
function automatic int feedback_level(input logic [1:0] index, input logic mode_b);
  if (mode_b)
    return index[1] ? 3 : -3;
  return 2 * int'(index) - 3;
endfunction

// decisions of one valid word with fixed coefficients
function automatic logic [63:0] reference_decisions(
    input logic [191:0] samples,
    input logic [5:0]   next_first,
    input logic [5:0]   previous_last,
    input logic [1:0]   select,
    input logic         mode_b,
    input int           c_pre,
    input int           h1,
    input int           level,
    input int           dc);
  int x [0:33];
  int y;
  int feedback;
  logic [1:0] previous;
  logic [1:0] candidate;
  logic [63:0] decisions;

  x[0] = int'($signed(previous_last));
  for (int k = 0; k < 32; k++)
    x[k + 1] = int'($signed(samples[6 * k +: 6]));
  x[33] = int'($signed(next_first));

  previous = select;
  for (int k = 0; k < 32; k++) begin
    y = (16 * x[k + 1] + c_pre * x[k + 2] + 4 * dc) >>> 2;
    feedback = h1 * feedback_level(previous, mode_b);
    if (mode_b)
      candidate = (y >= feedback) ? 2'd2 : 2'd0;
    else
      candidate = 2'(int'(y >= feedback - 2 * level) + int'(y >= feedback) + int'(y >= feedback + 2 * level));
    decisions[2 * k +: 2] = candidate;
    previous = candidate;
  end
  return decisions;
endfunction

// margin bits that a sampler at offset code v returns for a clean word
function automatic logic [31:0] margin_expected(
    input logic [63:0] decisions,
    input logic        mode_b,
    input int          level,
    input int          offset,
    input int          step);
  logic [31:0] bits;
  for (int k = 0; k < 32; k++)
    bits[k] = level * feedback_level(decisions[2 * k +: 2], mode_b) >= (offset - 16) * step;
  return bits;
endfunction

function automatic int count_ones(input logic [31:0] bits);
  int total;
  total = 0;
  for (int k = 0; k < 32; k++)
    total += int'(bits[k]);
  return total;
endfunction

// lane register map
localparam int REGISTER_UNMAPPED = 0;
localparam int REGISTER_ID = 1;
localparam int REGISTER_CONFIG = 2;
localparam int REGISTER_CONTROL = 3;
localparam int REGISTER_STATUS = 4;
localparam int REGISTER_LIVE = 5;
localparam int REGISTER_MEASURED = 6;
localparam int REGISTER_COMMAND = 7;

function automatic int register_kind(input logic [7:0] address);
  case (address)
    8'h00: return REGISTER_ID;
    8'h01: return REGISTER_CONTROL;
    8'h02: return REGISTER_STATUS;
    8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08: return REGISTER_CONFIG;
    8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15: return REGISTER_CONFIG;
    8'h18, 8'h19, 8'h1A, 8'h1B, 8'h1C, 8'h1D: return REGISTER_CONFIG;
    8'h20, 8'h21, 8'h22, 8'h23, 8'h24: return REGISTER_LIVE;
    8'h25: return REGISTER_MEASURED;
    8'h30, 8'h31, 8'h32: return REGISTER_CONFIG;
    8'h33: return REGISTER_LIVE;
    8'h34: return REGISTER_MEASURED;
    8'h40: return REGISTER_COMMAND;
    8'h41, 8'h42, 8'h43, 8'h44, 8'h45: return REGISTER_CONFIG;
    8'h46, 8'h47: return REGISTER_MEASURED;
    default: return REGISTER_UNMAPPED;
  endcase
endfunction

// bits that can read as 1
function automatic logic [15:0] register_mask(input logic [7:0] address);
  case (address)
    8'h00: return 16'h0201;
    8'h01: return 16'h0007;
    8'h02: return 16'h00FF;
    8'h03: return 16'hFFFF;
    8'h04, 8'h05, 8'h06, 8'h07: return 16'h00FF;
    8'h08: return 16'h03FF;
    8'h10, 8'h11, 8'h18, 8'h19: return 16'h001F;
    8'h12, 8'h14, 8'h15, 8'h1A, 8'h1C, 8'h1D: return 16'h007F;
    8'h13, 8'h1B: return 16'h00FF;
    8'h20: return 16'h001F;
    8'h21: return 16'h0000;
    8'h22, 8'h24: return 16'h007F;
    8'h23: return 16'h00FF;
    8'h25: return 16'h03FF;
    8'h30: return 16'h003F;
    8'h31: return 16'h000F;
    8'h32, 8'h33: return 16'h007F;
    8'h34: return 16'h3FFF;
    8'h40: return 16'h0000;
    8'h41: return 16'h3F3F;
    8'h42: return 16'h1F1F;
    8'h43, 8'h45: return 16'h00FF;
    8'h44, 8'h47: return 16'hFFFF;
    8'h46: return 16'h1F3F;
    default: return 16'h0000;
  endcase
endfunction

function automatic logic [15:0] register_reset(input logic [7:0] address);
  case (address)
    8'h00: return 16'h0201;
    8'h01: return 16'h0005;
    8'h03: return 16'd256;
    8'h04, 8'h05, 8'h06, 8'h07: return 16'd16;
    8'h08: return 16'd80;
    8'h13, 8'h1B: return 16'd32;
    8'h30: return 16'd8;
    8'h31: return 16'd1;
    8'h32: return 16'd8;
    8'h41: return 16'h3F00;
    8'h42: return 16'h1F00;
    8'h43: return 16'd12;
    8'h44: return 16'd1024;
    8'h45: return 16'd8;
    default: return 16'h0000;
  endcase
endfunction
