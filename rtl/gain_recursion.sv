// Kalman gain recursion

module gain_recursion (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        start,
  input  logic        counted,
  input  logic        restart,
  input  logic [19:0] noise_q,
  input  logic [19:0] noise_r,
  input  logic [10:0] path_length,
  input  logic [1:0]  length_code,
  output logic [19:0] gain_k2,
  output logic [19:0] gain_ka,
  output logic        gains_pending
);

  `include "fixed_point.svh"

  localparam logic [19:0] ONE = 20'd65536;
  localparam logic [19:0] LIMIT = 20'hfffff;
  localparam logic [19:0] START_P11 = ONE;
  localparam logic [19:0] START_P12 = 20'd0;
  localparam logic [19:0] START_P22 = 20'd64;

  localparam logic [3:0] STEP_GAIN_PRODUCTS = 4'd10;
  localparam logic [3:0] STEP_GAINS = 4'd11;
  localparam logic [3:0] STEP_COVARIANCE_PRODUCTS = 4'd12;
  localparam logic [3:0] STEP_COVARIANCE = 4'd13;
  localparam logic [3:0] STEP_WRITE = 4'd14;

  logic work_clk;
  logic hold_clk;
  logic busy;
  logic [3:0] step;
  logic dividing;
  logic write_step;

  logic [19:0] p11;
  logic [19:0] p12;
  logic [19:0] p22;
  logic [19:0] p11_predicted;
  logic [19:0] p12_predicted;
  logic [19:0] p22_predicted;
  logic [19:0] innovation_variance;
  logic [10:0] step_length;
  logic [1:0]  step_code;
  logic        divisor_at_one;
  logic [19:0] remainder;
  logic [19:0] quotient;
  logic [19:0] inverse;
  logic [19:0] gain_k1_work;
  logic [19:0] gain_k2_work;
  logic [19:0] p11_updated;
  logic [19:0] p12_updated;
  logic [19:0] p22_updated;
  logic [19:0] p11_updated_hold;
  logic [19:0] p12_updated_hold;
  logic [19:0] p22_updated_hold;
  logic [19:0] p11_predicted_hold;
  logic [19:0] p12_predicted_hold;
  logic [19:0] p22_predicted_hold;

  logic [19:0] factor_a [3];
  logic [19:0] factor_b [3];
  logic [39:0] product [3];

  // Gate the working and the held registers
  clock_gate u_work_gate (
    .clk         (clk),
    .enable      (busy | start | restart),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (write_step | restart),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // Count the schedule
  assign dividing = busy & (step < STEP_GAIN_PRODUCTS);
  assign write_step = busy & (step == STEP_WRITE);

  always_ff @(posedge work_clk) begin
    if (restart | start) begin
      busy <= 1'b1;
      step <= 4'd0;
    end else if (busy) begin
      busy <= ~write_step;
      step <= step + 4'd1;
    end
  end

  // Track a step started by a window close
  always_ff @(posedge work_clk) begin
    if (restart)
      gains_pending <= 1'b0;
    else if (start)
      gains_pending <= 1'b1;
    else if (write_step)
      gains_pending <= 1'b0;
  end

  // Select the covariance the step starts from
  always_comb begin
    if (restart) begin
      p11 = START_P11;
      p12 = START_P12;
      p22 = START_P22;
    end else if (counted) begin
      p11 = p11_updated_hold;
      p12 = p12_updated_hold;
      p22 = p22_updated_hold;
    end else begin
      p11 = p11_predicted_hold;
      p12 = p12_predicted_hold;
      p22 = p22_predicted_hold;
    end
  end

  // Predict and form the innovation variance, with r already at least 1.0
  logic [19:0] p11_next;
  logic [19:0] p12_next;
  logic [19:0] p22_next;
  logic [19:0] variance_next;

  assign p11_next = 20'(saturate_unsigned(64'(p11) + 64'(p12) + 64'(p12) + 64'(p22) + 64'(noise_q >> 2), 20));
  assign p12_next = 20'(saturate_unsigned(64'(p12) + 64'(p22) + 64'(noise_q >> 1), 20));
  assign p22_next = 20'(saturate_unsigned(64'(p22) + 64'(noise_q), 20));
  assign variance_next = 20'(saturate_unsigned(64'(p11_next) + 64'(noise_r), 20));

  always_ff @(posedge work_clk) begin
    if (restart | start) begin
      p11_predicted <= p11_next;
      p12_predicted <= p12_next;
      p22_predicted <= p22_next;
      innovation_variance <= variance_next;
      divisor_at_one <= (variance_next == ONE);
      step_length <= path_length;
      step_code <= length_code;
    end
  end

  // Divide 2**36 by the innovation variance, two quotient bits a cycle
  logic [21:0] shifted;
  logic [22:0] less_one;
  logic [22:0] less_two;
  logic [22:0] less_three;
  logic [1:0]  digit;
  logic [19:0] remainder_next;

  assign shifted = {remainder, 2'b00};
  assign less_one = {1'b0, shifted} - {3'b000, innovation_variance};
  assign less_two = {1'b0, shifted} - {2'b00, innovation_variance, 1'b0};
  assign less_three = {1'b0, shifted} - {3'b000, innovation_variance} - {2'b00, innovation_variance, 1'b0};

  always_comb begin
    if (!less_three[22]) begin
      digit = 2'd3;
      remainder_next = less_three[19:0];
    end else if (!less_two[22]) begin
      digit = 2'd2;
      remainder_next = less_two[19:0];
    end else if (!less_one[22]) begin
      digit = 2'd1;
      remainder_next = less_one[19:0];
    end else begin
      digit = 2'd0;
      remainder_next = shifted[19:0];
    end
  end

  always_ff @(posedge work_clk) begin
    if (restart | start) begin
      remainder <= 20'd65536;
      quotient <= 20'd0;
    end else if (dividing) begin
      remainder <= remainder_next;
      quotient <= {quotient[17:0], digit};
    end
  end

  assign inverse = divisor_at_one ? LIMIT : quotient;

  // Decode the multiplier operands one cycle ahead, to keep the decode off the product paths
  logic select_gain_products;
  logic select_covariance_products;
  logic load_products;

  always_ff @(posedge work_clk) begin
    if (restart | start) begin
      select_gain_products <= 1'b0;
      select_covariance_products <= 1'b0;
      load_products <= 1'b0;
    end else begin
      select_gain_products <= busy & (step == STEP_GAIN_PRODUCTS - 4'd1);
      select_covariance_products <= busy & (step == STEP_COVARIANCE_PRODUCTS - 4'd1);
      load_products <= busy & (step == STEP_GAIN_PRODUCTS - 4'd1 || step == STEP_COVARIANCE_PRODUCTS - 4'd1
                               || step == STEP_COVARIANCE - 4'd1);
    end
  end

  // Share three multipliers over the gain, covariance and L K2 products
  always_comb begin
    factor_a[0] = gain_k2_work;
    factor_b[0] = 20'(step_length);
    factor_a[1] = gain_k1_work;
    factor_b[1] = p12_predicted;
    factor_a[2] = gain_k2_work;
    factor_b[2] = p12_predicted;
    if (select_gain_products) begin
      factor_a[0] = p11_predicted;
      factor_b[0] = inverse;
      factor_a[1] = p12_predicted;
      factor_b[1] = inverse;
    end else if (select_covariance_products) begin
      factor_a[0] = gain_k1_work;
      factor_b[0] = p11_predicted;
    end
  end

  always_ff @(posedge work_clk) begin
    if (load_products) begin
      for (int i = 0; i < 3; i++)
        product[i] <= factor_a[i] * factor_b[i];
    end
  end

  // Round the gains
  always_ff @(posedge work_clk) begin
    if (busy && step == STEP_GAINS) begin
      gain_k1_work <= 20'(saturate_unsigned(round_even(64'(product[0]), 16), 20));
      gain_k2_work <= 20'(saturate_unsigned(round_even(64'(product[1]), 16), 20));
    end
  end

  // Update the covariance
  always_ff @(posedge work_clk) begin
    if (busy && step == STEP_COVARIANCE) begin
      p11_updated <= 20'(saturate_unsigned(64'(p11_predicted) - round_even(64'(product[0]), 20), 20));
      p12_updated <= 20'(saturate_unsigned(64'(p12_predicted) - round_even(64'(product[1]), 20), 20));
      p22_updated <= 20'(saturate_unsigned(64'(p22_predicted) - round_even(64'(product[2]), 20), 20));
    end
  end

  // Form the angle gain
  logic [63:0] lead_gain;

  always_comb begin
    case (step_code)
      2'd1:    lead_gain = round_even(64'(product[0]), 11);
      2'd2:    lead_gain = round_even(64'(product[0]), 12);
      default: lead_gain = round_even(64'(product[0]), 10);
    endcase
  end

  // Hold the results for the next close
  always_ff @(posedge hold_clk) begin
    if (restart) begin
      p11_updated_hold <= START_P11;
      p12_updated_hold <= START_P12;
      p22_updated_hold <= START_P22;
      p11_predicted_hold <= START_P11;
      p12_predicted_hold <= START_P12;
      p22_predicted_hold <= START_P22;
    end else begin
      p11_updated_hold <= p11_updated;
      p12_updated_hold <= p12_updated;
      p22_updated_hold <= p22_updated;
      p11_predicted_hold <= p11_predicted;
      p12_predicted_hold <= p12_predicted;
      p22_predicted_hold <= p22_predicted;
    end
  end

  always_ff @(posedge hold_clk) begin
    if (restart) begin
      gain_k2 <= 20'd0;
      gain_ka <= 20'd0;
    end else if (write_step) begin
      gain_k2 <= gain_k2_work;
      gain_ka <= 20'(saturate_unsigned(round_even(64'(gain_k1_work), 6) + lead_gain, 20));
    end
  end

endmodule
