// Sine and cosine lookup

module sine_table (
  input  logic        [9:0]  index,
  output logic signed [11:0] sine,
  output logic signed [11:0] cosine
);

  `include "trig_tables.svh"

  logic [1:0] quadrant;
  logic [8:0] rising;
  logic [8:0] falling;
  logic signed [11:0] rising_value;
  logic signed [11:0] falling_value;
  logic signed [11:0] sine_magnitude;
  logic signed [11:0] cosine_magnitude;

  // Fold the index into the first quarter
  assign quadrant = index[9:8];
  assign rising = {1'b0, index[7:0]};
  assign falling = 9'd256 - rising;

  // Look up both folds
  assign rising_value = sine_quarter(rising);
  assign falling_value = sine_quarter(falling);

  // Pick fold and sign per quadrant
  assign sine_magnitude = quadrant[0] ? falling_value : rising_value;
  assign cosine_magnitude = quadrant[0] ? rising_value : falling_value;
  assign sine = quadrant[1] ? -sine_magnitude : sine_magnitude;
  assign cosine = (quadrant[1] ^ quadrant[0]) ? -cosine_magnitude : cosine_magnitude;

endmodule
