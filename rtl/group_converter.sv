// Group angle converter

module group_converter (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic [47:0]  angles,
  output logic [47:0]  group,
  output logic [127:0] coef
);

  // Round half to even by 10 bits
  function automatic logic signed [11:0] round_10(input logic signed [23:0] value);
    logic signed [23:0] biased;
    biased = value + 24'sd511 + 24'(value[10]);
    round_10 = biased[21:10];
  endfunction

  // Round half to even by 12 bits and saturate to 10 bits
  function automatic logic signed [9:0] round_12_saturate(input logic signed [24:0] value);
    logic signed [24:0] biased;
    logic signed [12:0] rounded;
    biased = value + 25'sd2047 + 25'(value[12]);
    rounded = biased[24:12];
    round_12_saturate = saturate_10(rounded);
  endfunction

  function automatic logic signed [9:0] saturate_10(input logic signed [12:0] value);
    if (value > 13'sd511) begin
      saturate_10 = 10'sd511;
    end else if (value < -13'sd512) begin
      saturate_10 = -10'sd512;
    end else begin
      saturate_10 = value[9:0];
    end
  endfunction

  // Pack one complex coefficient as {g, m, p}
  function automatic logic [31:0] coefficient(input logic signed [9:0] re, input logic signed [9:0] im);
    logic signed [10:0] difference;
    logic signed [10:0] total;
    difference = 11'(im) - 11'(re);
    total = 11'(re) + 11'(im);
    coefficient = {total, difference, re};
  endfunction

  // Step counter, 1 to 10 while busy
  logic       control_clk;
  logic [3:0] step;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (rst | start | step != 4'd0),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      step <= 4'd0;
    end else if (start) begin
      step <= 4'd1;
    end else if (step == 4'd10) begin
      step <= 4'd0;
    end else begin
      step <= step + 4'd1;
    end
  end

  // Take the group's angles
  logic angle_clk;

  clock_gate u_angle_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (angle_clk)
  );

  always_ff @(posedge angle_clk) begin
    group <= angles;
  end

  // Look up one angle per step, rounding {G, 6'b0} to the table index
  logic [15:0]        table_angle;
  logic [9:0]         table_index;
  logic signed [11:0] table_sine;
  logic signed [11:0] table_cosine;

  always_comb begin
    case (step)
      4'd1: table_angle = group[15:0];
      4'd2: table_angle = group[31:16];
      default: table_angle = group[47:32];
    endcase
  end

  assign table_index = table_angle[15:6] + 10'(table_angle[5]);

  sine_table u_table (
    .index  (table_index),
    .sine   (table_sine),
    .cosine (table_cosine)
  );

  // Two multipliers shared by the J2 J1 and J3 products
  logic signed [11:0] left_a;
  logic signed [11:0] right_a;
  logic signed [11:0] left_b;
  logic signed [11:0] right_b;
  logic signed [11:0] c1;
  logic signed [11:0] s1;
  logic signed [11:0] c2;
  logic signed [11:0] s2;
  logic signed [11:0] c3;
  logic signed [11:0] s3;
  logic signed [11:0] p;
  logic signed [11:0] q;
  logic signed [11:0] u;
  logic signed [11:0] v;

  always_comb begin
    case (step)
      4'd3: begin
        left_a = c2;
        right_a = c1;
        left_b = c2;
        right_b = s1;
      end
      4'd4: begin
        left_a = s2;
        right_a = c1;
        left_b = s2;
        right_b = s1;
      end
      4'd6: begin
        left_a = c3;
        right_a = p;
        left_b = s3;
        right_b = v;
      end
      4'd7: begin
        left_a = c3;
        right_a = q;
        left_b = s3;
        right_b = u;
      end
      4'd8: begin
        left_a = c3;
        right_a = u;
        left_b = s3;
        right_b = q;
      end
      default: begin
        left_a = c3;
        right_a = v;
        left_b = s3;
        right_b = p;
      end
    endcase
  end

  // Work registers, loaded only while busy
  logic               work_clk;
  logic signed [23:0] product_a;
  logic signed [23:0] product_b;
  logic signed [24:0] product_sum;
  logic signed [24:0] product_difference;

  clock_gate u_work_gate (
    .clk         (clk),
    .enable      (step != 4'd0),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  assign product_sum = -(25'(product_a) + 25'(product_b));
  assign product_difference = 25'(product_a) - 25'(product_b);

  // Matrix entries a and b, held until the next group's step 7
  logic signed [9:0] a_re;
  logic signed [9:0] a_im;
  logic signed [9:0] b_re;
  logic signed [9:0] b_im;

  always_ff @(posedge work_clk) begin
    product_a <= left_a * right_a;
    product_b <= left_b * right_b;
    case (step)
      4'd1: begin
        c1 <= table_cosine;
        s1 <= table_sine;
      end
      4'd2: begin
        c2 <= table_cosine;
        s2 <= table_sine;
      end
      4'd3: begin
        c3 <= table_cosine;
        s3 <= table_sine;
      end
      4'd4: begin
        p <= round_10(product_a);
        q <= round_10(product_b);
      end
      4'd5: begin
        u <= round_10(product_a);
        v <= round_10(product_b);
      end
      4'd7: begin
        a_re <= round_12_saturate(product_difference);
      end
      4'd8: begin
        a_im <= round_12_saturate(product_sum);
      end
      4'd9: begin
        b_re <= round_12_saturate(-product_difference);
      end
      4'd10: begin
        b_im <= round_12_saturate(product_sum);
      end
      default: begin
      end
    endcase
  end

  // Coefficient sums, c and d follow from a and b
  logic signed [9:0] c_re;
  logic signed [9:0] d_im;

  assign c_re = saturate_10(-13'(b_re));
  assign d_im = saturate_10(-13'(a_im));
  assign coef = {coefficient(a_re, d_im), coefficient(c_re, b_im), coefficient(b_re, b_im), coefficient(a_re, a_im)};

endmodule
