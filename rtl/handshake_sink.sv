// Handshake sink

module handshake_sink #(
  parameter int               WIDTH       = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] data_held,
  input  logic             request,
  output logic [WIDTH-1:0] data_out,
  output logic             acknowledge
);

  logic control_clk;
  logic data_clk;
  logic request_sync;
  logic request_seen;
  logic load;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load | rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  sync_2ff u_request_sync (
    .clk (control_clk),
    .d   (request),
    .q   (request_sync)
  );

  // Follow the request even in reset, so a reset of this side alone never
  // looks like a new request while the far side may be changing its data.
  always_ff @(posedge control_clk) begin
    request_seen <= request_sync;
  end

  assign load = (request_sync != request_seen) & ~rst;

  always_ff @(posedge data_clk) begin
    if (rst) begin
      data_out <= RESET_VALUE;
    end else begin
      data_out <= data_held;
    end
  end

  assign acknowledge = request_seen;

endmodule
