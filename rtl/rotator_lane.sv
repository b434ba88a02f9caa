// Rotator lane

module rotator_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [27:0]  sample,
  input  logic         sample_valid,
  input  logic [127:0] coef,
  output logic [31:0]  result,
  output logic         result_valid
);

  // Round half to even by 7 bits and saturate to 8 bits
  function automatic logic signed [7:0] round_saturate(input logic signed [19:0] value);
    logic signed [20:0] biased;
    logic signed [13:0] rounded;
    biased = 21'(value) + 21'sd63 + 21'(value[7]);
    rounded = biased[20:7];
    if (rounded > 14'sd127) begin
      round_saturate = 8'sd127;
    end else if (rounded < -14'sd128) begin
      round_saturate = -8'sd128;
    end else begin
      round_saturate = rounded[7:0];
    end
  endfunction

  // Shift the valid bits
  logic valid_clk;
  logic input_valid;
  logic preadd_valid;
  logic product_valid;
  logic sum_valid;

  clock_gate valid_gate (
    .clk        (clk),
    .enable     (1'b1),
    .test_enable(scan_en),
    .gated_clk  (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      preadd_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      input_valid <= sample_valid;
      preadd_valid <= input_valid;
      product_valid <= preadd_valid;
      sum_valid <= product_valid;
      result_valid <= sum_valid;
    end
  end

  // Register the input sample
  logic input_clk;
  logic signed [6:0] x_re;
  logic signed [6:0] x_im;
  logic signed [6:0] y_re;
  logic signed [6:0] y_im;

  clock_gate input_gate (
    .clk        (clk),
    .enable     (sample_valid),
    .test_enable(scan_en),
    .gated_clk  (input_clk)
  );

  always_ff @(posedge input_clk) begin
    x_re <= sample[6:0];
    x_im <= sample[13:7];
    y_re <= sample[20:14];
    y_im <= sample[27:21];
  end

  // Pre-add the components
  logic preadd_clk;
  logic signed [7:0] x_sum;
  logic signed [7:0] y_sum;
  logic signed [6:0] x_re_carry;
  logic signed [6:0] x_im_carry;
  logic signed [6:0] y_re_carry;
  logic signed [6:0] y_im_carry;

  clock_gate preadd_gate (
    .clk        (clk),
    .enable     (input_valid),
    .test_enable(scan_en),
    .gated_clk  (preadd_clk)
  );

  always_ff @(posedge preadd_clk) begin
    x_sum <= 8'(x_re) + 8'(x_im);
    y_sum <= 8'(y_re) + 8'(y_im);
    x_re_carry <= x_re;
    x_im_carry <= x_im;
    y_re_carry <= y_re;
    y_im_carry <= y_im;
  end

  // Unpack the coefficients as {g, m, p}
  logic signed [9:0] p_a;
  logic signed [10:0] m_a;
  logic signed [10:0] g_a;
  logic signed [9:0] p_b;
  logic signed [10:0] m_b;
  logic signed [10:0] g_b;
  logic signed [9:0] p_c;
  logic signed [10:0] m_c;
  logic signed [10:0] g_c;
  logic signed [9:0] p_d;
  logic signed [10:0] m_d;
  logic signed [10:0] g_d;

  assign p_a = coef[9:0];
  assign m_a = coef[20:10];
  assign g_a = coef[31:21];
  assign p_b = coef[41:32];
  assign m_b = coef[52:42];
  assign g_b = coef[63:53];
  assign p_c = coef[73:64];
  assign m_c = coef[84:74];
  assign g_c = coef[95:85];
  assign p_d = coef[105:96];
  assign m_d = coef[116:106];
  assign g_d = coef[127:117];

  // Multiply, three products per coefficient
  logic product_clk;
  logic signed [17:0] k1_a;
  logic signed [17:0] k2_a;
  logic signed [17:0] k3_a;
  logic signed [17:0] k1_b;
  logic signed [17:0] k2_b;
  logic signed [17:0] k3_b;
  logic signed [17:0] k1_c;
  logic signed [17:0] k2_c;
  logic signed [17:0] k3_c;
  logic signed [17:0] k1_d;
  logic signed [17:0] k2_d;
  logic signed [17:0] k3_d;

  clock_gate product_gate (
    .clk        (clk),
    .enable     (preadd_valid),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk) begin
    k1_a <= 18'(p_a) * 18'(x_sum);
    k2_a <= 18'(m_a) * 18'(x_re_carry);
    k3_a <= 18'(g_a) * 18'(x_im_carry);
    k1_b <= 18'(p_b) * 18'(y_sum);
    k2_b <= 18'(m_b) * 18'(y_re_carry);
    k3_b <= 18'(g_b) * 18'(y_im_carry);
    k1_c <= 18'(p_c) * 18'(x_sum);
    k2_c <= 18'(m_c) * 18'(x_re_carry);
    k3_c <= 18'(g_c) * 18'(x_im_carry);
    k1_d <= 18'(p_d) * 18'(y_sum);
    k2_d <= 18'(m_d) * 18'(y_re_carry);
    k3_d <= 18'(g_d) * 18'(y_im_carry);
  end

  // Sum the products
  logic sum_clk;
  logic signed [19:0] x_out_re;
  logic signed [19:0] x_out_im;
  logic signed [19:0] y_out_re;
  logic signed [19:0] y_out_im;

  clock_gate sum_gate (
    .clk        (clk),
    .enable     (product_valid),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    x_out_re <= 20'(k1_a) - 20'(k3_a) + 20'(k1_b) - 20'(k3_b);
    x_out_im <= 20'(k1_a) + 20'(k2_a) + 20'(k1_b) + 20'(k2_b);
    y_out_re <= 20'(k1_c) - 20'(k3_c) + 20'(k1_d) - 20'(k3_d);
    y_out_im <= 20'(k1_c) + 20'(k2_c) + 20'(k1_d) + 20'(k2_d);
  end

  // Round and saturate into the output register
  logic output_clk;

  clock_gate output_gate (
    .clk        (clk),
    .enable     (sum_valid),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    result[7:0] <= round_saturate(x_out_re);
    result[15:8] <= round_saturate(x_out_im);
    result[23:16] <= round_saturate(y_out_re);
    result[31:24] <= round_saturate(y_out_im);
  end

endmodule
