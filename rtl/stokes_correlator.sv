// Stokes correlator

module stokes_correlator (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [63:0] eq_data,
  input  logic        eq_valid,
  input  logic        cfg_return_slot,
  input  logic [1:0]  cfg_window_code,
  input  logic [27:0] dl_sample,
  input  logic        dl_valid,
  input  logic [9:0]  dl_index,
  input  logic        dl_fill,
  input  logic        dl_restart,
  input  logic [47:0] grp_angles,
  input  logic [5:0]  grp_num,
  input  logic        grp_strobe,
  output logic        win_close,
  output logic [59:0] win_sum,
  output logic [6:0]  win_count,
  output logic [47:0] win_angles,
  output logic [1:0]  win_length,
  output logic        pairs_enabled
);

  // A group starts a window of this length code
  function automatic logic starts_window(input logic [1:0] group, input logic [1:0] code);
    case (code)
      2'd1: starts_window = group[0] == 1'b0;
      2'd2: starts_window = group[1:0] == 2'd0;
      default: starts_window = 1'b1;
    endcase
  endfunction

  // A group ends a window of this length code
  function automatic logic ends_window(input logic [1:0] group, input logic [1:0] code);
    case (code)
      2'd1: ends_window = group[0] == 1'b1;
      2'd2: ends_window = group[1:0] == 2'd3;
      default: ends_window = 1'b1;
    endcase
  endfunction

  // Round half to even by 8 bits and saturate to 20 bits
  function automatic logic [19:0] round_8_saturate(input logic signed [35:0] value);
    logic signed [36:0] biased;
    logic signed [28:0] rounded;
    biased = 37'(value) + 37'sd127 + 37'(value[8]);
    rounded = biased[36:8];
    if (rounded > 29'sd524287) begin
      round_8_saturate = 20'h7ffff;
    end else if (rounded < -29'sd524288) begin
      round_8_saturate = 20'h80000;
    end else begin
      round_8_saturate = rounded[19:0];
    end
  endfunction

  // Free-running registers
  logic free_clk;

  clock_gate u_free_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (free_clk)
  );

  // Window tags of the paired symbol, from the cycle after the delay line
  // output (-3) to the return register (1). The length code is taken in
  // cycle -3, the last cycle that can still switch the monitor's matrix.
  logic [4:0] first_tag;
  logic [4:0] last_tag;
  logic [1:0] group_tag [5];
  logic [1:0] code_tag [1:4];
  logic [5:0] group_number;
  logic [1:0] code_now;

  assign code_now = cfg_window_code == 2'd3 ? 2'd0 : cfg_window_code;

  always_ff @(posedge free_clk) begin
    group_number <= dl_index[9:4];
    group_tag[0] <= dl_index[5:4];
    code_tag[1] <= code_now;
    for (int stage = 1; stage < 5; stage++) begin
      group_tag[stage] <= group_tag[stage - 1];
    end
    for (int stage = 2; stage < 5; stage++) begin
      code_tag[stage] <= code_tag[stage - 1];
    end
    if (rst) begin
      first_tag <= 5'b0;
      last_tag <= 5'b0;
    end else begin
      first_tag <= {first_tag[3:0], dl_index[3:0] == 4'd0};
      last_tag <= {last_tag[3:0], dl_index[3:0] == 4'd15};
    end
  end

  // Window state at the return register
  logic       window_open;
  logic [1:0] window_code;
  logic       window_start;
  logic       in_window;
  logic [1:0] pair_code;
  logic       window_end;

  assign window_start = !dl_restart && !window_open && first_tag[4] && dl_fill && starts_window(group_tag[4], code_tag[4]);
  assign in_window = window_start || (window_open && !dl_restart);
  assign pair_code = window_start ? code_tag[4] : window_code;
  assign window_end = in_window && last_tag[4] && ends_window(group_tag[4], pair_code);

  always_ff @(posedge free_clk) begin
    if (rst) begin
      window_open <= 1'b0;
      window_code <= 2'd0;
      pairs_enabled <= 1'b0;
    end else begin
      window_open <= in_window && !window_end;
      window_code <= pair_code;
      if (dl_restart) begin
        pairs_enabled <= 1'b0;
      end else if (window_start) begin
        pairs_enabled <= 1'b1;
      end
    end
  end

  // Load the group's matrix in cycle -2 when the return register will open a
  // window with it. A restart can still cancel that window, and then the
  // matrix is never used.
  logic load_matrix;

  assign load_matrix = first_tag[0] && starts_window(group_tag[0], code_now) && (!window_open || ends_window(group_tag[0] - 2'd1, window_code));

  // Keep the angles of the group after the next boundary
  logic        next_clk;
  logic [47:0] next_angles;
  logic [5:0]  next_number;

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (grp_strobe),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_angles <= grp_angles;
    next_number <= grp_num;
  end

  // Convert the next group during this one
  logic [47:0]  converted_angles;
  logic [127:0] converted_coef;

  group_converter u_converter (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .start   (first_tag[0]),
    .angles  (next_angles),
    .group   (converted_angles),
    .coef    (converted_coef)
  );

  always_ff @(posedge free_clk) begin
    if (!rst && first_tag[0] && pairs_enabled) begin
      assert (next_number == group_number + 6'd1);
    end
  end

  // Matrix and angles of the window
  logic         matrix_clk;
  logic [127:0] monitor_coef;
  logic [47:0]  window_angles;

  clock_gate u_matrix_gate (
    .clk         (clk),
    .enable      (load_matrix),
    .test_enable (scan_en),
    .gated_clk   (matrix_clk)
  );

  always_ff @(posedge matrix_clk) begin
    monitor_coef <= converted_coef;
    window_angles <= converted_angles;
  end

  // Monitor lane
  logic [31:0] monitor_sample;
  logic        monitor_valid;

  rotator_lane u_monitor (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .sample       (dl_sample),
    .sample_valid (dl_valid),
    .coef         (monitor_coef),
    .result       (monitor_sample),
    .result_valid (monitor_valid)
  );

  // Return input register
  logic        return_clk;
  logic [31:0] return_sample;
  logic        return_valid;

  clock_gate u_return_gate (
    .clk         (clk),
    .enable      (eq_valid),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_sample <= cfg_return_slot ? eq_data[63:32] : eq_data[31:0];
  end

  always_ff @(posedge free_clk) begin
    if (rst) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= eq_valid;
    end
  end

  // Pair tags from the Stokes products (cycle 2) to the cross differences
  // (cycle 5)
  logic       counted;
  logic [4:1] counted_tag;
  logic [4:1] start_tag;
  logic [4:1] end_tag;

  assign counted = in_window && return_valid && monitor_valid;

  always_ff @(posedge free_clk) begin
    if (rst) begin
      counted_tag <= 4'b0;
      start_tag <= 4'b0;
      end_tag <= 4'b0;
    end else begin
      counted_tag <= {counted_tag[3:1], counted};
      start_tag <= {start_tag[3:1], window_start};
      end_tag <= {end_tag[3:1], window_end};
    end
  end

  // Stokes vectors
  logic signed [11:0] r1;
  logic signed [11:0] r2;
  logic signed [11:0] r3;
  logic signed [11:0] m1;
  logic signed [11:0] m2;
  logic signed [11:0] m3;

  stokes_vector u_return_stokes (
    .clk            (clk),
    .scan_en        (scan_en),
    .product_enable (counted),
    .sum_enable     (counted_tag[1]),
    .sample         (return_sample),
    .s1             (r1),
    .s2             (r2),
    .s3             (r3)
  );

  stokes_vector u_monitor_stokes (
    .clk            (clk),
    .scan_en        (scan_en),
    .product_enable (counted),
    .sum_enable     (counted_tag[1]),
    .sample         (monitor_sample),
    .s1             (m1),
    .s2             (m2),
    .s3             (m3)
  );

  // Cross products
  logic               cross_clk;
  logic signed [23:0] r2_m3;
  logic signed [23:0] r3_m2;
  logic signed [23:0] r3_m1;
  logic signed [23:0] r1_m3;
  logic signed [23:0] r1_m2;
  logic signed [23:0] r2_m1;

  clock_gate u_cross_gate (
    .clk         (clk),
    .enable      (counted_tag[2]),
    .test_enable (scan_en),
    .gated_clk   (cross_clk)
  );

  always_ff @(posedge cross_clk) begin
    r2_m3 <= r2 * m3;
    r3_m2 <= r3 * m2;
    r3_m1 <= r3 * m1;
    r1_m3 <= r1 * m3;
    r1_m2 <= r1 * m2;
    r2_m1 <= r2 * m1;
  end

  // Weighted cross differences. The weights are applied to each pair rather
  // than to the window sum to keep the close to one adder. Both give the same
  // result because the 32-bit sum of a window never wraps.
  logic               difference_clk;
  logic signed [29:0] e1;
  logic signed [29:0] e2;
  logic signed [29:0] e3;

  clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (counted_tag[3]),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    e1 <= 30'sd51 * (30'(r2_m3) - 30'(r3_m2));
    e2 <= 30'sd77 * (30'(r3_m1) - 30'(r1_m3));
    e3 <= 30'sd77 * (30'(r1_m2) - 30'(r2_m1));
  end

  // Accumulate the window
  logic               sum_clk;
  logic signed [35:0] sum1;
  logic signed [35:0] sum2;
  logic signed [35:0] sum3;
  logic [6:0]         count;
  logic signed [35:0] total1;
  logic signed [35:0] total2;
  logic signed [35:0] total3;
  logic [6:0]         count_total;

  assign total1 = (start_tag[4] ? 36'sd0 : sum1) + (counted_tag[4] ? 36'(e1) : 36'sd0);
  assign total2 = (start_tag[4] ? 36'sd0 : sum2) + (counted_tag[4] ? 36'(e2) : 36'sd0);
  assign total3 = (start_tag[4] ? 36'sd0 : sum3) + (counted_tag[4] ? 36'(e3) : 36'sd0);
  assign count_total = (start_tag[4] ? 7'd0 : count) + 7'(counted_tag[4]);

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (rst | start_tag[4] | counted_tag[4]),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (rst) begin
      sum1 <= 36'sd0;
      sum2 <= 36'sd0;
      sum3 <= 36'sd0;
      count <= 7'd0;
    end else begin
      sum1 <= total1;
      sum2 <= total2;
      sum3 <= total3;
      count <= count_total;
    end
  end

  // Close the window
  logic close_clk;

  clock_gate u_close_gate (
    .clk         (clk),
    .enable      (rst | end_tag[4]),
    .test_enable (scan_en),
    .gated_clk   (close_clk)
  );

  always_ff @(posedge close_clk) begin
    if (rst) begin
      win_sum <= 60'h0;
      win_count <= 7'd0;
    end else begin
      win_sum <= {round_8_saturate(total3), round_8_saturate(total2), round_8_saturate(total1)};
      win_count <= count_total;
    end
  end

  always_ff @(posedge free_clk) begin
    if (rst) begin
      win_close <= 1'b0;
    end else begin
      win_close <= end_tag[4];
    end
  end

  // Publish the window's angles and length after its first pair
  logic open_clk;

  clock_gate u_open_gate (
    .clk         (clk),
    .enable      (rst | start_tag[4]),
    .test_enable (scan_en),
    .gated_clk   (open_clk)
  );

  always_ff @(posedge open_clk) begin
    if (rst) begin
      win_angles <= 48'h0;
      win_length <= 2'd0;
    end else begin
      win_angles <= window_angles;
      win_length <= window_code;
    end
  end

endmodule
