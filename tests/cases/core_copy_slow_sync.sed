# Add two flops to every synchronizer, so that the core copy arrives late
s/  assign q = second_stage;/  logic [WIDTH-1:0] third_stage;\n  logic [WIDTH-1:0] fourth_stage;\n\n  always_ff @(posedge clk) begin\n    third_stage <= second_stage;\n    fourth_stage <= third_stage;\n  end\n\n  assign q = fourth_stage;/
