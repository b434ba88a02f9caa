// Delay line

module delay_line #(
  parameter int LANES = 3,
  // The angle stream reads this many symbols ahead of the symbol stream.
  // It must stay within 38 to 54: below 38 a group's angles reach the
  // correlator less than 24 cycles before its first symbol, and above 54 the
  // angle read meets the write row at D = 64.
  parameter int ANGLE_LEAD = 40
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [28*LANES-1:0] in_data,
  input  logic                in_valid,
  input  logic [65:0]         angle,
  input  logic [10:0]         cfg_delay,
  input  logic                cfg_return_slot,
  output logic [27:0]         dl_sample,
  output logic                dl_valid,
  output logic [9:0]          dl_index,
  output logic                dl_fill,
  output logic                dl_restart,
  output logic [47:0]         grp_angles,
  output logic [5:0]          grp_num,
  output logic                grp_strobe
);

  localparam logic [63:0] FIRST_HALF_MASK = {6'h3f, 29'h0, {29{1'b1}}};
  localparam logic [63:0] SECOND_HALF_MASK = {6'h00, {29{1'b1}}, 29'h0};

  // Free-running registers
  logic free_clk;

  clock_gate u_free_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (free_clk)
  );

  // Write index and symbol phase
  logic [9:0] write_index;
  logic [9:0] write_index_next;
  logic       phase;

  assign write_index_next = rst ? 10'd0 : write_index + 10'd1;

  always_ff @(posedge free_clk) begin
    write_index <= write_index_next;
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= phase ^ (in_valid && LANES % 2 == 1);
    end
  end

  // Select the first on-time sample of the cycle
  logic [27:0] lane_sample;

  if (LANES % 2 == 1) begin : g_odd_lanes
    assign lane_sample = phase ? in_data[55:28] : in_data[27:0];
  end else begin : g_even_lanes
    assign lane_sample = in_data[27:0];
  end

  // Input register of the stored symbol
  logic        sample_clk;
  logic [27:0] stored_sample;
  logic        stored_valid;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    stored_sample <= lane_sample;
  end

  always_ff @(posedge free_clk) begin
    if (rst) begin
      stored_valid <= 1'b0;
    end else begin
      stored_valid <= in_valid;
    end
  end

  // Capture the group's angles in the cycle that write_index[3:0] is 11.
  // The angle register then holds the angles that rotate the symbol at the
  // pins four cycles later, which is the first symbol of the next group.
  logic        capture_clk;
  logic [47:0] angle_capture;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (write_index[3:0] == 4'd11),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    angle_capture <= {angle[65:50], angle[43:28], angle[21:6]};
  end

  // Hold them while the group's eight words are written
  logic        hold_clk;
  logic [47:0] angle_hold;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (write_index[3:0] == 4'd15),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    angle_hold <= angle_capture;
  end

  // Write stage
  logic [3:0]  write_bank;
  logic [6:0]  write_row;
  logic        write_half;
  logic [28:0] write_symbol;
  logic [5:0]  write_angle;

  always_ff @(posedge free_clk) begin
    write_bank <= 4'b0001 << write_index[9:8];
    write_row <= write_index[7:1];
    write_half <= write_index[0];
    write_symbol <= {stored_valid, stored_sample};
    write_angle <= angle_hold[6*write_index[3:1] +: 6];
  end

  // Delay and fill configuration
  logic [11:0] config_previous;
  logic        config_change;
  logic [10:0] delay_clamped;
  logic [9:0]  symbol_offset;
  logic [9:0]  angle_offset;
  logic [9:0]  index_offset;
  logic [10:0] fill_threshold;

  assign config_change = {cfg_return_slot, cfg_delay} != config_previous;

  always_ff @(posedge free_clk) begin
    config_previous <= {cfg_return_slot, cfg_delay};
    if (cfg_delay < 11'd64) begin
      delay_clamped <= 11'd64;
    end else if (cfg_delay > 11'd1024) begin
      delay_clamped <= 11'd1024;
    end else begin
      delay_clamped <= cfg_delay;
    end
    symbol_offset <= 10'd8 - delay_clamped[9:0];
    angle_offset <= 10'(8 + ANGLE_LEAD) - delay_clamped[9:0];
    index_offset <= 10'd5 - delay_clamped[9:0];
    fill_threshold <= delay_clamped + 11'd64;
  end

  // Fill count, in cycles since the last restart. dl_fill and dl_restart
  // are timed for the correlator's return register, one cycle after the pins.
  logic [10:0] fill_count;

  always_ff @(posedge free_clk) begin
    if (rst) begin
      fill_count <= 11'd0;
      dl_fill <= 1'b0;
      dl_restart <= 1'b1;
    end else begin
      if (config_change) begin
        fill_count <= 11'd1;
      end else if (fill_count != 11'h7ff) begin
        fill_count <= fill_count + 11'd1;
      end
      dl_fill <= !config_change && fill_count >= fill_threshold;
      dl_restart <= config_change;
    end
  end

  // Read address, symbols on even and angles on odd read indices
  logic [9:0] read_base;
  logic       angle_turn;
  logic [9:0] read_next;
  logic [9:0] read_index;
  logic [3:0] read_bank;
  logic       read_angle;

  assign read_base = write_index_next + symbol_offset;
  assign angle_turn = read_base[0];
  assign read_next = write_index_next + (angle_turn ? angle_offset : symbol_offset);

  always_ff @(posedge free_clk) begin
    read_index <= read_next;
    if (rst) begin
      read_bank <= 4'b0000;
      read_angle <= 1'b0;
    end else begin
      read_bank <= 4'b0001 << read_next[9:8];
      read_angle <= angle_turn;
    end
  end

  // Memory banks
  logic [63:0] read_data [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_2p_128x64 u_memory (
      .clk           (clk),
      .test_enable   (scan_en),
      .write_enable  (write_bank[bank]),
      .write_address (write_row),
      .write_data    ({write_angle, write_symbol, write_symbol}),
      .write_mask    (write_half ? SECOND_HALF_MASK : FIRST_HALF_MASK),
      .read_enable   (read_bank[bank]),
      .read_address  (read_index[7:1]),
      .read_data     (read_data[bank])
    );
  end

  // Read tags, one cycle behind the address
  logic [3:0] data_bank;
  logic       data_angle;
  logic [9:0] data_index;

  always_ff @(posedge free_clk) begin
    data_index <= read_index;
    if (rst) begin
      data_bank <= 4'b0000;
      data_angle <= 1'b0;
    end else begin
      data_bank <= read_bank;
      data_angle <= read_angle;
    end
  end

  // Select the bank that was read
  logic [63:0] data_word;

  always_comb begin
    data_word = 64'h0;
    for (int bank = 0; bank < 4; bank++) begin
      data_word = data_word | (read_data[bank] & {64{data_bank[bank]}});
    end
  end

  // Register the symbol word
  logic        word_clk;
  logic [57:0] symbol_word;
  logic        word_fresh;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (!data_angle),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    symbol_word <= data_word[57:0];
  end

  always_ff @(posedge free_clk) begin
    if (rst) begin
      word_fresh <= 1'b0;
    end else begin
      word_fresh <= !data_angle;
    end
  end

  // Shift in the angle bits of each group, word 0 lowest
  logic angle_clk;

  clock_gate u_angle_gate (
    .clk         (clk),
    .enable      (data_angle),
    .test_enable (scan_en),
    .gated_clk   (angle_clk)
  );

  always_ff @(posedge angle_clk) begin
    grp_angles <= {data_word[63:58], grp_angles[47:6]};
    grp_num <= data_index[9:4];
  end

  always_ff @(posedge free_clk) begin
    if (rst) begin
      grp_strobe <= 1'b0;
    end else begin
      grp_strobe <= data_angle && data_index[3:1] == 3'd7;
    end
  end

  // Output the paired symbol, first half after a fresh word. It leaves five
  // cycles before its return reaches the return register, which is the depth
  // of the monitor lane.
  always_ff @(posedge free_clk) begin
    {dl_valid, dl_sample} <= word_fresh ? symbol_word[28:0] : symbol_word[57:29];
    dl_index <= write_index_next + index_offset;
  end

endmodule
