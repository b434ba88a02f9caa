// Fixed-point rounding and saturation

// Divide by 2**shift, round to nearest, ties to even
// The half is added before the one carry-propagate add, and a tie is found from the low bits of
// that sum, so no second add follows the products.
function automatic logic signed [63:0] round_even(input logic signed [63:0] value, input int shift);
  logic signed [63:0] raised;
  logic signed [63:0] result;
  if (shift == 0)
    return value;
  raised = value + (64'sd1 <<< (shift - 1));
  result = raised >>> shift;
  if ((raised & ((64'sd1 <<< shift) - 64'sd1)) == 64'sd0)
    result[0] = 1'b0;
  return result;
endfunction

// Clamp to the signed range of width bits
function automatic logic signed [63:0] saturate(input logic signed [63:0] value, input int width);
  logic signed [63:0] high;
  logic signed [63:0] low;
  high = (64'sd1 <<< (width - 1)) - 64'sd1;
  low = -(64'sd1 <<< (width - 1));
  if (value > high)
    return high;
  if (value < low)
    return low;
  return value;
endfunction

// Clamp to the unsigned range of width bits
function automatic logic signed [63:0] saturate_unsigned(input logic signed [63:0] value, input int width);
  logic signed [63:0] high;
  high = (64'sd1 <<< width) - 64'sd1;
  if (value > high)
    return high;
  if (value < 0)
    return 64'sd0;
  return value;
endfunction
