// Handshake source

module handshake_source #(
  parameter int               WIDTH       = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_held,
  output logic             request,
  input  logic             acknowledge
);

  logic control_clk;
  logic data_clk;
  logic acknowledge_sync;
  logic pending;
  logic capture;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (capture | rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  sync_2ff u_acknowledge_sync (
    .clk (control_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // Capture once the far side has taken the last copy
  assign capture = (acknowledge_sync == request) & ~pending;

  always_ff @(posedge data_clk) begin
    if (rst) begin
      data_held <= RESET_VALUE;
    end else begin
      data_held <= data_in;
    end
  end

  // Toggle one cycle after the capture, so the held data has settled a
  // whole cycle before the far side can see the request.
  always_ff @(posedge control_clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else begin
      pending <= capture;
    end
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      request <= 1'b0;
    end else begin
      request <= request ^ pending;
    end
  end

endmodule
