// Kalman tracker

module kalman_tracker (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        win_close,
  input  logic [59:0] win_sum,
  input  logic [6:0]  win_count,
  input  logic [47:0] win_angles,
  input  logic [1:0]  win_length,
  input  logic [19:0] cfg_q,
  input  logic [19:0] cfg_r,
  input  logic [1:0]  cfg_window_code,
  input  logic        cfg_track_enable,
  input  logic [10:0] cfg_delay,
  input  logic        cfg_hold,
  input  logic        cfg_clear,
  output logic [65:0] angle,
  output logic        status_tracking,
  output logic [6:0]  status_count
);

  `include "fixed_point.svh"
  `include "trig_tables.svh"

  logic free_clk;
  logic close_clk;
  logic restart;

  logic [21:0] angle_state [3];
  logic signed [31:0] rate_state [3];
  logic [21:0] angle_correction [3];
  logic signed [31:0] rate_correction [3];

  assign restart = rst | cfg_clear | ~cfg_track_enable;

  // Gate the free-running and the close pipeline registers
  logic closed_7;
  logic closed_8;
  logic closed_9;
  logic closed_10;
  logic counted_7;
  logic counted_8;
  logic counted_9;
  logic counted_10;

  clock_gate u_free_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (free_clk)
  );

  clock_gate u_close_gate (
    .clk         (clk),
    .enable      (win_close | closed_7 | closed_8 | closed_9),
    .test_enable (scan_en),
    .gated_clk   (close_clk)
  );

  // Clamp the delay and form the back-prediction length
  logic [10:0] delay_clamped;
  logic [10:0] half_window;
  logic [10:0] path_length;

  always_comb begin
    if (cfg_delay < 11'd64)
      delay_clamped = 11'd64;
    else if (cfg_delay > 11'd1024)
      delay_clamped = 11'd1024;
    else
      delay_clamped = cfg_delay;
  end

  always_comb begin
    case (cfg_window_code)
      2'd1:    half_window = 11'd16;
      2'd2:    half_window = 11'd32;
      default: half_window = 11'd8;
    endcase
  end

  assign path_length = delay_clamped + half_window + 11'd10;

  // Predict the angles back over the loop, two stages
  logic signed [31:0] back_product [3];
  logic [21:0] back_angle [3];

  always_ff @(posedge free_clk) begin
    for (int k = 0; k < 3; k++) begin
      back_product[k] <= 32'($signed({1'b0, path_length}) * rate_state[k]);
      back_angle[k] <= 22'(round_even(64'(back_product[k]), 10));
    end
  end

  // Count the pipeline of a close, and of a counted close
  always_ff @(posedge free_clk) begin
    if (rst) begin
      closed_7 <= 1'b0;
      closed_8 <= 1'b0;
      closed_9 <= 1'b0;
      closed_10 <= 1'b0;
    end else begin
      closed_7 <= win_close;
      closed_8 <= closed_7;
      closed_9 <= closed_8;
      closed_10 <= closed_9;
    end
  end

  always_ff @(posedge free_clk) begin
    if (rst | cfg_clear) begin
      counted_7 <= 1'b0;
      counted_8 <= 1'b0;
      counted_9 <= 1'b0;
      counted_10 <= 1'b0;
    end else begin
      counted_7 <= win_close & (win_count != 7'd0);
      counted_8 <= counted_7;
      counted_9 <= counted_8;
      counted_10 <= counted_9;
    end
  end

  // Look up the window's tables
  logic signed [19:0] residual [3];
  logic [9:0]  turn_index;
  logic [9:0]  scale_index;
  logic signed [11:0] turn_sine;
  logic signed [11:0] turn_cosine;

  assign residual[0] = win_sum[19:0];
  assign residual[1] = win_sum[39:20];
  assign residual[2] = win_sum[59:40];

  assign turn_index = 10'(({1'b0, win_angles[47:32]} + 17'd16) >> 5);
  assign scale_index = 10'(({1'b0, win_angles[31:16]} + 17'd16) >> 5);

  logic signed [11:0] table_sine;
  logic signed [11:0] table_cosine;

  sine_table u_turn_table (
    .index  (turn_index),
    .sine   (table_sine),
    .cosine (table_cosine)
  );

  // Look the turn up a cycle ahead
  // The window's angles hold from its start to past its close, so the value taken a cycle early
  // is the same, and the lookup leaves the cycle of the turn's products.
  always_ff @(posedge free_clk) begin
    turn_sine <= table_sine;
    turn_cosine <= table_cosine;
  end

  // Fold the secant and tangent index into a quarter
  // Both tables are symmetric about a quarter turn and repeat each half turn with secant's sign
  // flipped, the poles included, so only indices 0 to 256 are looked up.
  logic [8:0]  scale_half;
  logic        scale_mirror;
  logic [8:0]  scale_folded;
  logic signed [13:0] secant_folded;
  logic signed [13:0] tangent_folded;
  logic        secant_signed;
  logic        tangent_signed;

  assign scale_half = scale_index[8:0];
  assign scale_mirror = scale_half > 9'd256;
  assign scale_folded = scale_mirror ? 9'(10'd512 - 10'(scale_half)) : scale_half;
  assign secant_folded = secant({1'b0, scale_folded});
  assign tangent_folded = tangent({1'b0, scale_folded});
  assign secant_signed = scale_mirror ^ scale_index[9];
  assign tangent_signed = scale_mirror;

  // Turn by R3 transposed (cycle 7)
  logic signed [31:0] cosine_first;
  logic signed [31:0] sine_third;
  logic signed [31:0] cosine_third;
  logic signed [31:0] sine_first;
  logic signed [32:0] turn_first;
  logic signed [32:0] turn_third;

  assign cosine_first = turn_cosine * residual[0];
  assign sine_third = turn_sine * residual[2];
  assign cosine_third = turn_cosine * residual[2];
  assign sine_first = turn_sine * residual[0];
  assign turn_first = 33'(cosine_first) + 33'(sine_third);
  assign turn_third = 33'(cosine_third) - 33'(sine_first);

  logic signed [19:0] turned [3];
  logic signed [21:0] offset [3];
  logic signed [13:0] secant_value;
  logic signed [13:0] tangent_value;
  logic [6:0]  count_7;
  logic [1:0]  code_7;

  always_ff @(posedge close_clk) begin
    turned[0] <= 20'(saturate(round_even(64'(turn_first), 10), 20));
    turned[1] <= residual[1];
    turned[2] <= 20'(saturate(round_even(64'(turn_third), 10), 20));
    secant_value <= secant_signed ? -secant_folded : secant_folded;
    tangent_value <= tangent_signed ? -tangent_folded : tangent_folded;
    count_7 <= win_count;
    code_7 <= win_length;
  end

  // Take the stored minus the predicted angle beside it
  always_ff @(posedge close_clk) begin
    for (int k = 0; k < 3; k++)
      offset[k] <= {win_angles[16 * k +: 16], 6'd0} - angle_state[k] + back_angle[k];
  end

  // Scale by secant and tangent, weight the offset by n (cycle 8)
  logic signed [33:0] secant_product;
  logic signed [33:0] tangent_product;
  logic signed [19:0] scaled [3];
  logic signed [29:0] weighted [3];
  logic [1:0]  code_8;
  logic [6:0]  count_8;

  assign secant_product = turned[0] * secant_value;
  assign tangent_product = turned[0] * tangent_value;

  always_ff @(posedge close_clk) begin
    scaled[0] <= 20'(saturate(round_even(64'(secant_product), 10), 20));
    scaled[1] <= 20'(saturate(-64'(turned[2]), 20));
    scaled[2] <= 20'(saturate(64'(turned[1]) - round_even(64'(tangent_product), 10), 20));
    code_8 <= code_7;
    count_8 <= count_7;
  end

  always_ff @(posedge close_clk) begin
    for (int k = 0; k < 3; k++)
      weighted[k] <= $signed({1'b0, count_7}) * offset[k];
  end

  // Sum the innovation (cycle 9)
  logic signed [63:0] scaled_rounded [3];
  logic signed [63:0] weighted_rounded [3];
  logic signed [19:0] innovation [3];
  logic [1:0]  code_9;
  logic [6:0]  count_9;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      case (code_8)
        2'd1: begin
          scaled_rounded[k] = round_even(64'(scaled[k]), 1);
          weighted_rounded[k] = round_even(64'(weighted[k]), 5);
        end
        2'd2: begin
          scaled_rounded[k] = round_even(64'(scaled[k]), 2);
          weighted_rounded[k] = round_even(64'(weighted[k]), 6);
        end
        default: begin
          scaled_rounded[k] = 64'(scaled[k]);
          weighted_rounded[k] = round_even(64'(weighted[k]), 4);
        end
      endcase
    end
  end

  always_ff @(posedge close_clk) begin
    for (int k = 0; k < 3; k++)
      innovation[k] <= 20'(saturate(scaled_rounded[k] + weighted_rounded[k], 20));
    code_9 <= code_8;
    count_9 <= count_8;
  end

  // Multiply by the gains (cycle 10)
  logic [19:0] gain_k2;
  logic [19:0] gain_ka;
  logic        gains_pending;
  logic signed [40:0] angle_product [3];
  logic signed [40:0] rate_product [3];
  logic [1:0]  code_10;
  logic [6:0]  count_10;

  always_ff @(posedge close_clk) begin
    for (int k = 0; k < 3; k++) begin
      angle_product[k] <= $signed({1'b0, gain_ka}) * innovation[k];
      rate_product[k] <= $signed({1'b0, gain_k2}) * innovation[k];
    end
    code_10 <= code_9;
    count_10 <= count_9;
  end

  // Round the corrections (cycle 11)
  logic take;
  logic signed [63:0] rate_rounded [3];

  assign take = counted_10 & cfg_track_enable & ~cfg_hold & ~cfg_clear;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      case (code_10)
        2'd1:    rate_rounded[k] = round_even(64'(rate_product[k]), 15);
        2'd2:    rate_rounded[k] = round_even(64'(rate_product[k]), 16);
        default: rate_rounded[k] = round_even(64'(rate_product[k]), 14);
      endcase
    end
  end

  always_ff @(posedge free_clk) begin
    for (int k = 0; k < 3; k++) begin
      if (rst | ~take) begin
        angle_correction[k] <= 22'd0;
        rate_correction[k] <= 32'sd0;
      end else begin
        angle_correction[k] <= 22'(round_even(64'(angle_product[k]), 14));
        rate_correction[k] <= 32'(rate_rounded[k]);
      end
    end
  end

  // Advance the angles and the rates (the one-cycle loop)
  // The three operands are reduced to two by carry-save, then added by a prefix adder, to keep
  // the loop short enough for the wires to the conversion tables.
  logic [21:0] rate_step [3];
  logic [21:0] partial_sum [3];
  logic [21:0] partial_carry [3];
  logic [21:0] angle_next [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      rate_step[k] = rate_state[k][31:10];
      partial_sum[k] = angle_state[k] ^ rate_step[k] ^ angle_correction[k];
      partial_carry[k] = {(angle_state[k][20:0] & rate_step[k][20:0])
                          | (angle_state[k][20:0] & angle_correction[k][20:0])
                          | (rate_step[k][20:0] & angle_correction[k][20:0]), 1'b0};
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_angle_adder
    prefix_adder #(
      .WIDTH (22)
    ) u_adder (
      .first  (partial_sum[k]),
      .second (partial_carry[k]),
      .sum    (angle_next[k])
    );
  end

  always_ff @(posedge free_clk) begin
    for (int k = 0; k < 3; k++) begin
      if (rst | cfg_clear) begin
        angle_state[k] <= 22'd0;
        rate_state[k] <= 32'sd0;
      end else if (!cfg_hold) begin
        angle_state[k] <= angle_next[k];
        rate_state[k] <= rate_state[k] + rate_correction[k];
      end
    end
  end

  assign angle = {angle_state[2], angle_state[1], angle_state[0]};

  // Register the recursion's configuration
  // This takes the shadow copy's wires off the predict step's timing path.
  logic [19:0] recursion_q;
  logic [19:0] recursion_r;
  logic [10:0] recursion_length;
  logic [1:0]  recursion_code;

  always_ff @(posedge free_clk) begin
    recursion_q <= cfg_q;
    recursion_r <= cfg_r < 20'd65536 ? 20'd65536 : cfg_r;
    recursion_length <= path_length;
    recursion_code <= cfg_window_code;
  end

  // Run the gain recursion once per window
  gain_recursion u_gains (
    .clk           (clk),
    .scan_en       (scan_en),
    .start         (win_close),
    .counted       (win_count != 7'd0),
    .restart       (restart),
    .noise_q       (recursion_q),
    .noise_r       (recursion_r),
    .path_length   (recursion_length),
    .length_code   (recursion_code),
    .gain_k2       (gain_k2),
    .gain_ka       (gain_ka),
    .gains_pending (gains_pending)
  );

  // Report tracking and the last window's count, beside its correction
  always_ff @(posedge free_clk) begin
    if (rst) begin
      status_tracking <= 1'b0;
      status_count <= 7'd0;
    end else begin
      status_tracking <= cfg_track_enable;
      if (closed_10)
        status_count <= count_10;
    end
  end

  // A 16-pair window needs its gains written before it closes
  gains_before_close : assert property (
    @(posedge clk) disable iff (rst)
    win_close && (win_length == 2'd0 || win_length == 2'd3) |-> !gains_pending
  );

endmodule
