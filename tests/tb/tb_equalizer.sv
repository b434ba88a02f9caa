// Equalizer model for the testbench

module tb_equalizer #(
  parameter int LANES = 3
) (
  input  logic                  clk,
  input  logic                  restart,
  input  logic [32*LANES-1:0]   out_data,
  input  logic                  out_valid,
  input  int                    delay_cycles,
  input  logic                  odd_symbols,
  output logic [63:0]           eq_data,
  output logic                  eq_valid
);

  localparam int DEPTH = 2048;

  logic [31:0] first_symbol [0:DEPTH-1];
  logic [31:0] second_symbol [0:DEPTH-1];
  logic [31:0] last_symbol [0:DEPTH-1];
  logic        symbol_valid [0:DEPTH-1];
  int          cycle = 0;
  logic        phase = 1'b0;
  logic        output_defined = 1'b0;

  function automatic logic [7:0] decide(input logic [7:0] component);
    logic signed [7:0] value;
    value = component;

    // Decide an output that was never loaded as 0, as the model does
    if ($isunknown(component))
      return 8'd32;
    if (value >= 8'sd64)
      return 8'd96;
    if (value >= 8'sd0)
      return 8'd32;
    if (value >= -8'sd64)
      return 8'hE0;
    return 8'hA0;
  endfunction

  function automatic logic [31:0] decide_symbol(input logic [31:0] symbol);
    return {decide(symbol[31:24]), decide(symbol[23:16]), decide(symbol[15:8]), decide(symbol[7:0])};
  endfunction

  initial begin
    for (int index = 0; index < DEPTH; index++) begin
      first_symbol[index] = '0;
      second_symbol[index] = '0;
      last_symbol[index] = '0;
      symbol_valid[index] = 1'b0;
    end
    eq_data = '0;
    eq_valid = 1'b0;
  end

  // Store the decisions of this cycle's on-time samples, then return the
  // word of the cycle delay_cycles back. A sample is on time when its index,
  // counted over valid cycles since core reset, is even. The block's outputs
  // change on the rising edge, so they are read and driven on the falling one.
  always @(negedge clk) begin
    int now;
    int back;
    int previous;
    int found;
    logic [31:0] decisions [2];
    logic [31:0] last;
    if (restart) begin
      for (int index = 0; index < DEPTH; index++)
        symbol_valid[index] = 1'b0;
      phase = 1'b0;
      output_defined = 1'b0;
    end

    // Decide out_data as 0 until its first valid sample, as the model does
    // The data registers have no reset, so before that sample a netlist started
    // from random values shows random data, which only the unused slot can carry.
    if (out_valid === 1'b1 && !restart)
      output_defined = 1'b1;
    now = cycle % DEPTH;
    found = 0;
    decisions[0] = '0;
    decisions[1] = '0;
    last = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if ((LANES * int'(phase) + lane) % 2 == 0) begin
        if (found < 2)
          decisions[found] = decide_symbol(output_defined ? out_data[32*lane +: 32] : 32'd0);
        last = decide_symbol(output_defined ? out_data[32*lane +: 32] : 32'd0);
        found++;
      end
    end
    first_symbol[now] = decisions[0];
    second_symbol[now] = decisions[1];
    last_symbol[now] = last;
    symbol_valid[now] = out_valid === 1'b1 && !restart;
    if (out_valid === 1'b1 && LANES % 2 == 1)
      phase = ~phase;
    back = (cycle - delay_cycles + DEPTH) % DEPTH;
    previous = (back + DEPTH - 1) % DEPTH;
    if (odd_symbols)
      eq_data <= {first_symbol[back], last_symbol[previous]};
    else
      eq_data <= {second_symbol[back], first_symbol[back]};
    eq_valid <= symbol_valid[back];
    cycle <= cycle + 1;
  end

endmodule
