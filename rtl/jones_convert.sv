// Angle to Jones conversion

module jones_convert #(
  parameter int LANES = 3
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [65:0]           angle,
  input  logic                  cfg_identity,
  output logic [128*LANES-1:0]  coef
);

  // Round half to even by 10 bits
  function automatic logic signed [11:0] round_10(input logic signed [23:0] value);
    logic signed [23:0] biased;
    biased = value + 24'sd511 + 24'(value[10]);
    round_10 = biased[21:10];
  endfunction

  // Round half to even by 12 bits and saturate to 10 bits
  function automatic logic signed [9:0] round_12_saturate(input logic signed [22:0] value);
    logic signed [22:0] biased;
    logic signed [10:0] rounded;
    biased = value + 23'sd2047 + 23'(value[12]);
    rounded = biased[22:12];
    round_12_saturate = saturate_10(rounded);
  endfunction

  function automatic logic signed [9:0] saturate_10(input logic signed [10:0] value);
    if (value > 11'sd511) begin
      saturate_10 = 10'sd511;
    end else if (value < -11'sd512) begin
      saturate_10 = -10'sd512;
    end else begin
      saturate_10 = value[9:0];
    end
  endfunction

  // Pack one complex coefficient as {g, m, p}
  function automatic logic [31:0] coefficient(input logic signed [9:0] re, input logic signed [9:0] im);
    logic signed [10:0] difference;
    logic signed [10:0] total;
    difference = 11'(im) - 11'(re);
    total = 11'(re) + 11'(im);
    coefficient = {total, difference, re};
  endfunction

  localparam logic [31:0] UNIT = {11'sd256, -11'sd256, 10'sd256};

  // Look up sine and cosine
  logic table_clk;
  logic signed [11:0] sine [3];
  logic signed [11:0] cosine [3];
  logic signed [11:0] c1;
  logic signed [11:0] s1;
  logic signed [11:0] c2;
  logic signed [11:0] s2;
  logic signed [11:0] c3;
  logic signed [11:0] s3;

  for (genvar k = 0; k < 3; k++) begin : tables
    logic [21:0] half_angle;
    logic [9:0] index;

    // Round the angle to the nearest table index
    assign half_angle = angle[22*k +: 22];
    assign index = half_angle[21:12] + 10'(half_angle[11]);

    sine_table lookup (
      .index (index),
      .sine  (sine[k]),
      .cosine(cosine[k])
    );
  end

  clock_gate table_gate (
    .clk        (clk),
    .enable     (1'b1),
    .test_enable(scan_en),
    .gated_clk  (table_clk)
  );

  always_ff @(posedge table_clk) begin
    c1 <= cosine[0];
    s1 <= sine[0];
    c2 <= cosine[1];
    s2 <= sine[1];
    c3 <= cosine[2];
    s3 <= sine[2];
  end

  // Form the J2 J1 products
  logic j21_clk;
  logic signed [11:0] p;
  logic signed [11:0] q;
  logic signed [11:0] u;
  logic signed [11:0] v;
  logic signed [11:0] c3_carry;
  logic signed [11:0] s3_carry;

  clock_gate j21_gate (
    .clk        (clk),
    .enable     (1'b1),
    .test_enable(scan_en),
    .gated_clk  (j21_clk)
  );

  always_ff @(posedge j21_clk) begin
    p <= round_10(24'(c2) * 24'(c1));
    q <= round_10(24'(c2) * 24'(s1));
    u <= round_10(24'(s2) * 24'(c1));
    v <= round_10(24'(s2) * 24'(s1));
    c3_carry <= c3;
    s3_carry <= s3;
  end

  // Form the J3 products
  logic j3_product_clk;
  logic signed [21:0] c3p;
  logic signed [21:0] s3v;
  logic signed [21:0] c3q;
  logic signed [21:0] s3u;
  logic signed [21:0] c3u;
  logic signed [21:0] s3q;
  logic signed [21:0] c3v;
  logic signed [21:0] s3p;

  clock_gate j3_product_gate (
    .clk        (clk),
    .enable     (1'b1),
    .test_enable(scan_en),
    .gated_clk  (j3_product_clk)
  );

  always_ff @(posedge j3_product_clk) begin
    c3p <= 22'(c3_carry) * 22'(p);
    s3v <= 22'(s3_carry) * 22'(v);
    c3q <= 22'(c3_carry) * 22'(q);
    s3u <= 22'(s3_carry) * 22'(u);
    c3u <= 22'(c3_carry) * 22'(u);
    s3q <= 22'(s3_carry) * 22'(q);
    c3v <= 22'(c3_carry) * 22'(v);
    s3p <= 22'(s3_carry) * 22'(p);
  end

  // Sum the J3 products of a and b
  logic j3_sum_clk;
  logic signed [9:0] a_re;
  logic signed [9:0] a_im;
  logic signed [9:0] b_re;
  logic signed [9:0] b_im;

  clock_gate j3_sum_gate (
    .clk        (clk),
    .enable     (1'b1),
    .test_enable(scan_en),
    .gated_clk  (j3_sum_clk)
  );

  always_ff @(posedge j3_sum_clk) begin
    a_re <= round_12_saturate(23'(c3p) - 23'(s3v));
    a_im <= round_12_saturate(-(23'(c3q) + 23'(s3u)));
    b_re <= round_12_saturate(23'(s3q) - 23'(c3u));
    b_im <= round_12_saturate(-(23'(c3v) + 23'(s3p)));
  end

  // Derive c and d from a and b
  logic signed [9:0] c_re;
  logic signed [9:0] d_im;

  assign c_re = saturate_10(-11'(b_re));
  assign d_im = saturate_10(-11'(a_im));

  // Hold the identity until the reset angles have reached this stage
  // The stages above have no reset, so after a short reset pulse they still
  // carry the old matrix. The identity is the matrix of the reset angles.
  logic [3:0] flush;
  logic       flushing;

  always_ff @(posedge j3_sum_clk) begin
    flush <= {flush[2:0], rst};
  end

  assign flushing = rst | (|flush);

  // Form the coefficient sums, or the identity under bypass
  logic coef_sum_clk;
  logic [127:0] coef_sum;

  clock_gate coef_sum_gate (
    .clk        (clk),
    .enable     (1'b1),
    .test_enable(scan_en),
    .gated_clk  (coef_sum_clk)
  );

  always_ff @(posedge coef_sum_clk) begin
    if (cfg_identity | flushing) begin
      coef_sum <= {UNIT, 32'd0, 32'd0, UNIT};
    end else begin
      coef_sum[31:0] <= coefficient(a_re, a_im);
      coef_sum[63:32] <= coefficient(b_re, b_im);
      coef_sum[95:64] <= coefficient(c_re, b_im);
      coef_sum[127:96] <= coefficient(a_re, d_im);
    end
  end

  // Broadcast one copy to each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : broadcast
    logic broadcast_clk;
    logic [127:0] copy;

    clock_gate broadcast_gate (
      .clk        (clk),
      .enable     (1'b1),
      .test_enable(scan_en),
      .gated_clk  (broadcast_clk)
    );

    always_ff @(posedge broadcast_clk) begin
      copy <= coef_sum;
    end

    assign coef[128*lane +: 128] = copy;
  end

endmodule
