// Equalizer model for the testbench

module tb_equalizer #(
  parameter int LANES = 4
) (
  input  logic                  clk,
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
  logic        symbol_valid [0:DEPTH-1];
  int          cycle = 0;

  function automatic logic [7:0] decide(input logic [7:0] component);
    logic signed [7:0] value;
    value = component;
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
      symbol_valid[index] = 1'b0;
    end
    eq_data = '0;
    eq_valid = 1'b0;
  end

  // Store the decisions of the on-time lanes 0 and 2 of this cycle, then
  // return the word of the cycle delay_cycles back. The block's outputs
  // change on the rising edge, so they are read and driven on the falling one.
  always @(negedge clk) begin
    int now;
    int back;
    int previous;
    now = cycle % DEPTH;
    first_symbol[now] = decide_symbol(out_data[31:0]);
    second_symbol[now] = decide_symbol(out_data[95:64]);
    symbol_valid[now] = out_valid === 1'b1;
    back = (cycle - delay_cycles + DEPTH) % DEPTH;
    previous = (back + DEPTH - 1) % DEPTH;
    if (odd_symbols)
      eq_data <= {first_symbol[back], second_symbol[previous]};
    else
      eq_data <= {second_symbol[back], first_symbol[back]};
    eq_valid <= symbol_valid[back];
    cycle <= cycle + 1;
  end

endmodule
