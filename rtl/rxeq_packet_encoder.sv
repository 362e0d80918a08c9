module rxeq_packet_encoder #(
  parameter int SOURCES = 17
) (
  input  logic                        clk,
  input  logic                        port_rst,
  input  logic                        rst,

  input  logic [SOURCES-1:0]          source_valid,
  input  logic [SOURCES-1:0][31:0]    source_data,
  input  logic [SOURCES-1:0]          source_last,
  output logic [SOURCES-1:0]          source_ready,

  output logic [31:0]                 mgmt_out_data,
  output logic                        mgmt_out_valid,
  input  logic                        mgmt_out_ready
);

  logic [SOURCES-1:0] priority_mask;
  logic [SOURCES-1:0] locked_grant;
  logic               locked;
  logic [SOURCES-1:0] masked;
  logic [SOURCES-1:0] first_masked;
  logic [SOURCES-1:0] first_any;
  logic [SOURCES-1:0] grant;
  logic [SOURCES-1:0] after_grant;
  logic [31:0]        word;
  logic               word_last;
  logic               push;

  logic               skid_valid;
  logic [31:0]        skid_data;
  logic               pop;

  // round robin, held on one source until its last word
  assign masked = source_valid & priority_mask;
  assign first_masked = masked & (~masked + 1'b1);
  assign first_any = source_valid & (~source_valid + 1'b1);

  always_comb begin
    if (locked)
      grant = locked_grant;
    else if (masked != '0)
      grant = first_masked;
    else
      grant = first_any;
  end

  always_comb begin
    word = 32'h00000000;
    word_last = 1'b0;
    for (int i = 0; i < SOURCES; i++) begin
      if (grant[i]) begin
        word = word | source_data[i];
        word_last = word_last | source_last[i];
      end
    end
  end

  // sources above the one granted
  assign after_grant = ~(grant | (grant - 1'b1));

  assign push = !skid_valid && ((grant & source_valid) != '0);
  assign source_ready = skid_valid ? '0 : grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      locked <= 1'b0;
      locked_grant <= '0;
      priority_mask <= '1;
    end else if (push && word_last) begin
      locked <= 1'b0;
      priority_mask <= after_grant;
    end else if (push) begin
      locked <= 1'b1;
      locked_grant <= grant;
    end
  end

  // output register and skid register, so that mgmt_out_ready only steers registers
  assign pop = mgmt_out_valid && mgmt_out_ready;

  always_ff @(posedge clk) begin
    if (port_rst || rst) begin
      mgmt_out_valid <= 1'b0;
      mgmt_out_data <= 32'h00000000;
    end else if (!mgmt_out_valid || pop) begin
      if (skid_valid) begin
        mgmt_out_valid <= 1'b1;
        mgmt_out_data <= skid_data;
      end else if (push) begin
        mgmt_out_valid <= 1'b1;
        mgmt_out_data <= word;
      end else begin
        mgmt_out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      skid_valid <= 1'b0;
    else if (push && mgmt_out_valid && !pop)
      skid_valid <= 1'b1;
    else if (!mgmt_out_valid || pop)
      skid_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (push && mgmt_out_valid && !pop)
      skid_data <= word;
  end

endmodule
