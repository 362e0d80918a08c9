module rxeq_rate_sequencer (
  input  logic clk,
  input  logic rst,
  input  logic rate_sync,
  input  logic restart,
  output logic clock_select,
  output logic mode,
  output logic load_mode,
  output logic flush,
  output logic capture_valid,
  output logic hold,
  output logic load,
  output logic switching,
  output logic abort_scan
);

  logic       busy;
  logic [2:0] step;
  logic       target;
  logic       restart_pending;
  logic       request;
  logic       start;

  // a restart that meets a running sequence waits for it to finish
  assign request = (rate_sync != mode) || restart || restart_pending;
  assign start = request && !flush && !busy;

  // presets are taken for the mode being entered
  assign load_mode = rst ? rate_sync : target;

  // sequence steps, edge f clears the pipeline, edge f+8 loads the presets
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= '0;
      target <= rate_sync;
      flush <= 1'b0;
      abort_scan <= 1'b0;
    end else begin
      flush <= start;
      abort_scan <= start;
      if (start) begin
        target <= rate_sync;
      end
      if (flush) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        step <= step + 3'd1;
        if (step == 3'd7) begin
          busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      restart_pending <= 1'b0;
    end else if (start) begin
      restart_pending <= 1'b0;
    end else if (restart) begin
      restart_pending <= 1'b1;
    end
  end

  // clock select at f+1, mode at f+8, and both follow rate_sel in reset
  always_ff @(posedge clk) begin
    if (rst) begin
      clock_select <= rate_sync;
    end else if (busy && step == 3'd0) begin
      clock_select <= target;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= rate_sync;
    end else if (busy && step == 3'd7) begin
      mode <= target;
    end
  end

  // capture_valid is high in reset so that the first word after reset is valid
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b1;
      hold <= 1'b0;
      load <= 1'b0;
      switching <= 1'b0;
    end else begin
      if (start) begin
        capture_valid <= 1'b0;
        hold <= 1'b1;
        switching <= rate_sync != mode;
      end else if (busy && step == 3'd6) begin
        capture_valid <= 1'b1;
        hold <= 1'b0;
      end
      load <= busy && step == 3'd6;
      if (busy && step == 3'd7) begin
        switching <= 1'b0;
      end
    end
  end

endmodule
