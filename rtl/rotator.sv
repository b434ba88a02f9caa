// Rotator

module rotator #(
  parameter int LANES = 3
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [28*LANES-1:0]   in_data,
  input  logic                  in_valid,
  input  logic [128*LANES-1:0]  coef,
  output logic [32*LANES-1:0]   out_data,
  output logic                  out_valid_raw
);

  logic [LANES-1:0] lane_valid;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    rotator_lane lane_unit (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .sample      (in_data[28*lane +: 28]),
      .sample_valid(in_valid),
      .coef        (coef[128*lane +: 128]),
      .result      (out_data[32*lane +: 32]),
      .result_valid(lane_valid[lane])
    );
  end

  // Take the valid of lane 0, the others match it
  assign out_valid_raw = lane_valid[0];

endmodule
