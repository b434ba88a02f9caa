// Stokes vector

module stokes_vector (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               product_enable,
  input  logic               sum_enable,
  input  logic [31:0]        sample,
  output logic signed [11:0] s1,
  output logic signed [11:0] s2,
  output logic signed [11:0] s3
);

  // Round half to even by 6 bits
  function automatic logic signed [11:0] round_6(input logic signed [18:0] value);
    logic signed [18:0] biased;
    biased = value + 19'sd31 + 19'(value[6]);
    round_6 = biased[17:6];
  endfunction

  logic signed [7:0] xr;
  logic signed [7:0] xi;
  logic signed [7:0] yr;
  logic signed [7:0] yi;

  assign xr = sample[7:0];
  assign xi = sample[15:8];
  assign yr = sample[23:16];
  assign yi = sample[31:24];

  // Products
  logic               product_clk;
  logic signed [15:0] xr_xr;
  logic signed [15:0] xi_xi;
  logic signed [15:0] yr_yr;
  logic signed [15:0] yi_yi;
  logic signed [15:0] xr_yr;
  logic signed [15:0] xi_yi;
  logic signed [15:0] xi_yr;
  logic signed [15:0] xr_yi;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    xr_xr <= xr * xr;
    xi_xi <= xi * xi;
    yr_yr <= yr * yr;
    yi_yi <= yi * yi;
    xr_yr <= xr * yr;
    xi_yi <= xi * yi;
    xi_yr <= xi * yr;
    xr_yi <= xr * yi;
  end

  // Sums, rounded to 12 bits
  logic sum_clk;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    s1 <= round_6(19'(xr_xr) + 19'(xi_xi) - 19'(yr_yr) - 19'(yi_yi));
    s2 <= round_6((19'(xr_yr) + 19'(xi_yi)) <<< 1);
    s3 <= round_6((19'(xi_yr) - 19'(xr_yi)) <<< 1);
  end

endmodule
