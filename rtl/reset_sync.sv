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
  assign reset_n_sync = test_mode ? reset_n_pin : second_stage;

endmodule
