// Reset pipeline and port gate

module reset_control #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_n_pin,
  input  logic              test_mode,
  input  logic              scan_en,
  output logic [COPIES-1:0] unit_rst,
  output logic              port_open
);

  logic free_clk;
  logic reset_n_sync;
  logic reset_stage;

  clock_gate u_free_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (free_clk)
  );

  reset_sync u_reset_sync (
    .clk          (free_clk),
    .reset_n_pin  (reset_n_pin),
    .test_mode    (test_mode),
    .reset_n_sync (reset_n_sync)
  );

  always_ff @(posedge free_clk) begin
    reset_stage <= ~reset_n_sync;
  end

  // Give each unit its own copy of the reset
  for (genvar unit = 0; unit < COPIES; unit++) begin : g_copy
    always_ff @(posedge free_clk) begin
      unit_rst[unit] <= reset_stage;
    end
  end

  // Open the port in the cycle the copies release, and close it from the
  // synchronizer one cycle before the copies assert.
  always_ff @(posedge free_clk) begin
    port_open <= reset_n_sync & ~reset_stage;
  end

endmodule
