module rxeq_margining (
  input  logic        clk,
  input  logic        free_clk,
  input  logic        rst,
  input  logic        mode,
  input  logic [63:0] dec_data,
  input  logic        dec_valid,
  input  logic [31:0] margin_word,
  input  logic [7:0]  level,
  input  logic [9:0]  level_times_three,
  input  logic [7:0]  margin_step,
  input  logic [7:0]  settle,
  input  logic [15:0] dwell,
  input  logic [5:0]  phase_first,
  input  logic [5:0]  phase_last,
  input  logic [4:0]  offset_first,
  input  logic [4:0]  offset_last,
  input  logic        start,
  input  logic        abort,
  input  logic        abort_scan,
  output logic [5:0]  afe_margin_phase,
  output logic [4:0]  afe_margin_offset,
  output logic        report_valid,
  output logic [5:0]  report_phase,
  output logic [4:0]  report_offset,
  output logic [15:0] report_errors,
  output logic [15:0] report_cycles,
  input  logic        report_ready,
  output logic        running,
  output logic        done,
  output logic        aborted,
  output logic [15:0] last_errors,
  output logic        clock_enable
);

  typedef enum logic [2:0] {
    SCAN_IDLE,
    SCAN_START_FIRST,
    SCAN_START_SECOND,
    SCAN_POINT,
    SCAN_NEXT
  } scan_state_t;

  scan_state_t scan_state;
  logic        active;
  logic [16:0] elapsed;
  logic [16:0] window_end;
  logic [5:0]  range_phase_first;
  logic [5:0]  range_phase_last;
  logic [4:0]  range_offset_first;
  logic [4:0]  range_offset_last;
  logic [5:0]  next_phase;
  logic [4:0]  next_offset;
  logic        done_flag;
  logic        aborted_flag;
  logic        pending;
  logic        slot_open;
  logic        measure_count;
  logic        measure_last;
  logic        count_count;
  logic        count_last;
  logic        point_change;

  // a start command is taken while the ended scan's last report still waits in the error counter. the new scan's
  // first codes wait for a free report register, so that no dwell can finish while the register and the counter
  // are both taken.
  assign active = scan_state != SCAN_IDLE;
  assign running = active;
  assign done = done_flag && !active;
  assign aborted = aborted_flag && !active;

  // the report register can take a report at this edge
  assign slot_open = !report_valid || report_ready;

  // dwell window from the edge count since the codes changed
  logic [15:0] dwell_length;
  logic [7:0]  point_settle;
  logic [15:0] point_dwell;
  logic        in_window;
  logic        window_first;
  logic        window_last;
  logic        final_point;
  logic        row_end;

  assign dwell_length = (dwell == 16'd0) ? 16'd1 : dwell;

  // settle and dwell are taken when the codes change, so a write during a point applies from the next point
  always_ff @(posedge free_clk) begin
    if (point_change) begin
      point_settle <= settle;
      point_dwell <= dwell_length;
      window_end <= {9'd0, settle} + {1'b0, dwell_length} - 17'd1;
    end
  end

  assign in_window = scan_state == SCAN_POINT && elapsed >= {9'd0, point_settle} && elapsed <= window_end;
  assign window_first = elapsed == {9'd0, point_settle};
  assign window_last = elapsed == window_end;

  assign row_end = afe_margin_offset >= range_offset_last;
  assign final_point = row_end && afe_margin_phase >= range_phase_last;

  logic count_now;
  logic first_now;
  logic last_now;
  logic invalid_abort;
  logic command_abort;

  assign count_now = in_window && dec_valid;
  assign first_now = count_now && window_first;
  assign last_now = count_now && window_last;
  assign invalid_abort = in_window && !dec_valid;
  assign command_abort = abort || abort_scan;
  assign point_change = scan_state == SCAN_START_SECOND || (scan_state == SCAN_NEXT && slot_open);

  // scan sequence, where a start command at the edge that ends a scan begins the next one
  logic finish;
  logic abandon;
  logic start_accept;

  assign finish = last_now && final_point;
  assign abandon = invalid_abort || (command_abort && active && !finish);
  assign start_accept = start && (!active || finish || invalid_abort || (abort_scan && !abort));

  always_ff @(posedge free_clk) begin
    if (rst) begin
      scan_state <= SCAN_IDLE;
    end else if (start_accept) begin
      scan_state <= SCAN_START_FIRST;
    end else if (finish || abandon) begin
      scan_state <= SCAN_IDLE;
    end else begin
      case (scan_state)
        SCAN_START_FIRST: begin
          if (slot_open && !pending) begin
            scan_state <= SCAN_START_SECOND;
          end
        end
        SCAN_START_SECOND: begin
          scan_state <= SCAN_POINT;
        end
        SCAN_POINT: begin
          if (last_now) begin
            scan_state <= SCAN_NEXT;
          end
        end
        SCAN_NEXT: begin
          if (slot_open) begin
            scan_state <= SCAN_POINT;
          end
        end
        default: begin
          scan_state <= SCAN_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge free_clk) begin
    if (rst || start_accept) begin
      done_flag <= 1'b0;
      aborted_flag <= 1'b0;
    end else if (finish) begin
      done_flag <= 1'b1;
    end else if (abandon) begin
      aborted_flag <= 1'b1;
    end
  end

  always_ff @(posedge free_clk) begin
    if (point_change) begin
      elapsed <= '0;
    end else if (scan_state == SCAN_POINT) begin
      elapsed <= elapsed + 17'd1;
    end
  end

  // the ranges are taken when the scan starts
  always_ff @(posedge free_clk) begin
    if (rst) begin
      range_phase_first <= '0;
      range_phase_last <= '0;
      range_offset_first <= '0;
      range_offset_last <= '0;
    end else if (start_accept) begin
      range_phase_first <= phase_first;
      range_phase_last <= phase_last;
      range_offset_first <= offset_first;
      range_offset_last <= offset_last;
    end
  end

  always_ff @(posedge free_clk) begin
    if (row_end) begin
      next_phase <= afe_margin_phase + 6'd1;
      next_offset <= range_offset_first;
    end else begin
      next_phase <= afe_margin_phase;
      next_offset <= afe_margin_offset + 5'd1;
    end
  end

  // codes at the ports, held between scans
  logic [5:0] phase_following;
  logic [4:0] offset_following;

  always_comb begin
    if (scan_state == SCAN_START_SECOND) begin
      phase_following = range_phase_first;
      offset_following = range_offset_first;
    end else if (point_change) begin
      phase_following = next_phase;
      offset_following = next_offset;
    end else begin
      phase_following = afe_margin_phase;
      offset_following = afe_margin_offset;
    end
  end

  always_ff @(posedge free_clk) begin
    if (rst) begin
      afe_margin_phase <= '0;
      afe_margin_offset <= '0;
    end else begin
      afe_margin_phase <= phase_following;
      afe_margin_offset <= offset_following;
    end
  end

  // compare bound (v - 16) * margin_step, changed with the offset code
  logic signed [12:0] bound;

  always_ff @(posedge free_clk) begin
    bound <= 13'(signed'({~offset_following[4], offset_following[3:0]})) * 13'(signed'({1'b0, margin_step}));
  end

  // expected bit for each decision index
  logic signed [10:0] level_term [4];
  logic [3:0]         expected_by_index;

  assign level_term[0] = -11'(signed'({1'b0, level_times_three}));
  assign level_term[1] = mode ? level_term[0] : -11'(signed'({3'd0, level}));
  assign level_term[2] = mode ? level_term[3] : 11'(signed'({3'd0, level}));
  assign level_term[3] = 11'(signed'({1'b0, level_times_three}));

  for (genvar i = 0; i < 4; i++) begin : g_expected
    assign expected_by_index[i] = 13'(level_term[i]) >= bound;
  end

  logic [31:0] mismatch_next;

  for (genvar k = 0; k < 32; k++) begin : g_mismatch
    assign mismatch_next[k] = expected_by_index[dec_data[2*k+1:2*k]] ^ margin_word[k];
  end

  // mismatch vector of word n, edge n+8
  logic [31:0] mismatch;
  logic        measure_first;

  always_ff @(posedge clk) begin
    mismatch <= mismatch_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      measure_count <= 1'b0;
      measure_first <= 1'b0;
      measure_last <= 1'b0;
    end else begin
      measure_count <= count_now;
      measure_first <= first_now;
      measure_last <= last_now;
    end
  end

  // error count in two stages
  logic [15:0] partial;
  logic        count_first;

  for (genvar g = 0; g < 4; g++) begin : g_partial
    always_ff @(posedge clk) begin
      partial[4*g+3:4*g] <= 4'($countones(mismatch[8*g+7:8*g]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_count <= 1'b0;
      count_first <= 1'b0;
      count_last <= 1'b0;
    end else begin
      count_count <= measure_count;
      count_first <= measure_first;
      count_last <= measure_last;
    end
  end

  logic [15:0] errors;
  logic [5:0]  word_errors;
  logic [16:0] errors_sum;
  logic [15:0] errors_next;

  assign word_errors = 6'(partial[3:0]) + 6'(partial[7:4]) + 6'(partial[11:8]) + 6'(partial[15:12]);
  assign errors_sum = (count_first ? 17'd0 : {1'b0, errors}) + 17'(word_errors);
  assign errors_next = errors_sum[16] ? 16'hFFFF : errors_sum[15:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      errors <= '0;
    end else if (count_count) begin
      errors <= errors_next;
    end
  end

  // point and length of the dwell being reported
  logic [5:0]  dwell_phase;
  logic [4:0]  dwell_offset;
  logic [15:0] dwell_cycles;

  always_ff @(posedge free_clk) begin
    if (last_now) begin
      dwell_phase <= afe_margin_phase;
      dwell_offset <= afe_margin_offset;
      dwell_cycles <= point_dwell;
    end
  end

  // a finished count that finds the report register full waits in the error counter
  logic report_direct;
  logic report_waiting;

  assign report_direct = count_count && count_last && slot_open;
  assign report_waiting = pending && slot_open;

  always_ff @(posedge free_clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (count_count && count_last) begin
      pending <= !slot_open;
    end else if (slot_open) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge free_clk) begin
    if (rst) begin
      report_valid <= 1'b0;
    end else if (report_direct || report_waiting) begin
      report_valid <= 1'b1;
    end else if (report_ready) begin
      report_valid <= 1'b0;
    end
  end

  always_ff @(posedge free_clk) begin
    if (report_direct) begin
      report_errors <= errors_next;
    end else if (report_waiting) begin
      report_errors <= errors;
    end
  end

  always_ff @(posedge free_clk) begin
    if (report_direct || report_waiting) begin
      report_phase <= dwell_phase;
      report_offset <= dwell_offset;
      report_cycles <= dwell_cycles;
    end
  end

  always_ff @(posedge free_clk) begin
    if (rst) begin
      last_errors <= '0;
    end else if (count_count && count_last) begin
      last_errors <= errors_next;
    end
  end

  // the gate stays open until the last counted vector has left the pipeline
  assign clock_enable = rst || start || active || measure_count || count_count;

endmodule
