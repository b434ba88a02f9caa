// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic test_mode,
  output logic reset_n_sync
);

  logic first_stage;
  logic second_stage;

  // Both edges of the pin are taken on the clock, so every port gate behind
  // this synchronizer switches only on clock edges.
  always_ff @(posedge clk) begin
    first_stage <= reset_n_pin;
  end

  always_ff @(posedge clk) begin
    second_stage <= first_stage;
  end

  // Hand the reset to the pin in test mode
  // The bypass is built from kit cells because synthesis adds a consensus
  // term to a plain mux, and that term lets the pin reach the logic past the
  // synchronizer even with test_mode low.
  logic functional_mode;

  INVx1_ASAP7_75t_L u_mode_inverter (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (reset_n_pin),
    .B1 (functional_mode),
    .B2 (second_stage),
    .Y  (reset_n_sync)
  );

endmodule
