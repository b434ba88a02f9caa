// Parallel-prefix adder

module prefix_adder #(
  parameter int WIDTH = 22
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_bits [LEVELS + 1];
  logic [WIDTH-1:0] propagate_bits [LEVELS + 1];

  // Form bit generate and propagate
  assign generate_bits[0] = first & second;
  assign propagate_bits[0] = first ^ second;

  // Combine spans of doubling width (Kogge-Stone)
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (1 << level)) begin : g_combine
        assign generate_bits[level + 1][i] = generate_bits[level][i]
                                             | (propagate_bits[level][i] & generate_bits[level][i - (1 << level)]);
        assign propagate_bits[level + 1][i] = propagate_bits[level][i] & propagate_bits[level][i - (1 << level)];
      end else begin : g_pass
        assign generate_bits[level + 1][i] = generate_bits[level][i];
        assign propagate_bits[level + 1][i] = propagate_bits[level][i];
      end
    end
  end

  // Add the carries into each bit
  assign sum = propagate_bits[0] ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
