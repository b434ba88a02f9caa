// Register ring interface

module ring_interface (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic [15:0] status,
  output logic [19:0] cfg_q,
  output logic [19:0] cfg_r,
  output logic [1:0]  cfg_window_code,
  output logic        cfg_track_enable,
  output logic [10:0] cfg_delay,
  output logic        cfg_return_slot,
  output logic        cfg_identity,
  output logic        cfg_hold,
  output logic        cfg_clear
);

  // Register map
  localparam logic [2:0] NOISE  = 3'd0;
  localparam logic [2:0] WINDOW = 3'd1;
  localparam logic [2:0] DELAY  = 3'd2;
  localparam logic [2:0] BYPASS = 3'd3;
  localparam logic [2:0] STATUS = 3'd4;

  // Reset values
  localparam logic [19:0] Q_RESET      = 20'h00001;
  localparam logic [19:0] R_RESET      = 20'h40000;
  localparam logic [2:0]  WINDOW_RESET = 3'b100;
  localparam logic [11:0] DELAY_RESET  = 12'd64;
  localparam logic [2:0]  BYPASS_RESET = 3'b000;
  localparam logic [57:0] CONFIG_RESET = {BYPASS_RESET, DELAY_RESET, WINDOW_RESET, R_RESET, Q_RESET};

  // Data bytes of each register
  function automatic logic [3:0] frame_length(input logic [2:0] address);
    case (address)
      NOISE:   frame_length = 4'd7;
      DELAY:   frame_length = 4'd4;
      STATUS:  frame_length = 4'd4;
      default: frame_length = 4'd3;
    endcase
  endfunction

  logic        ring_free_clk;
  logic        register_clk;
  logic [7:0]  in_data_q;
  logic        in_frame_q;
  logic        armed;
  logic        byte_valid;
  logic        frame_end;
  logic [3:0]  byte_count;
  logic        addressed;
  logic        write_bit;
  logic [2:0]  address;
  logic [39:0] write_buffer;
  logic [39:0] read_shift;
  logic [39:0] read_value;
  logic        substitute;
  logic        commit;
  logic [39:0] noise_register;
  logic [2:0]  window_register;
  logic [11:0] delay_register;
  logic [2:0]  bypass_register;
  logic [15:0] status_copy;
  logic [57:0] config_ring;
  logic [57:0] config_held;
  logic [57:0] config_shadow;
  logic        config_request;
  logic        config_acknowledge;
  logic [15:0] status_held;
  logic        status_request;
  logic        status_acknowledge;

  clock_gate u_ring_gate (
    .clk         (ring_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (ring_free_clk)
  );

  clock_gate u_register_gate (
    .clk         (ring_clk),
    .enable      (commit | ring_rst),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  // Register the ring pins
  always_ff @(posedge ring_free_clk) begin
    in_data_q <= ring_in_data;
  end

  // The strobe resets high, so only a low sampled after the reset arms the parser
  always_ff @(posedge ring_free_clk) begin
    if (ring_rst) begin
      in_frame_q <= 1'b1;
    end else begin
      in_frame_q <= ring_in_frame;
    end
  end

  always_ff @(posedge ring_free_clk) begin
    if (ring_rst) begin
      armed <= 1'b0;
    end else if (!in_frame_q) begin
      armed <= 1'b1;
    end
  end

  assign byte_valid = armed & in_frame_q;
  assign frame_end  = armed & ~in_frame_q & (byte_count != 4'd0);

  // Count the bytes of a frame, saturating past the longest frame
  always_ff @(posedge ring_free_clk) begin
    if (ring_rst) begin
      byte_count <= 4'd0;
    end else if (!in_frame_q) begin
      byte_count <= 4'd0;
    end else if (byte_valid && byte_count != 4'd15) begin
      byte_count <= byte_count + 4'd1;
    end
  end

  // Decode the hop and command bytes
  always_ff @(posedge ring_free_clk) begin
    if (ring_rst) begin
      addressed <= 1'b0;
    end else if (byte_valid && byte_count == 4'd0) begin
      addressed <= (in_data_q == 8'd0);
    end
  end

  always_ff @(posedge ring_free_clk) begin
    if (ring_rst) begin
      write_bit <= 1'b0;
    end else if (byte_valid && byte_count == 4'd1) begin
      write_bit <= in_data_q[7];
    end
  end

  always_ff @(posedge ring_free_clk) begin
    if (ring_rst) begin
      address <= 3'd0;
    end else if (byte_valid && byte_count == 4'd1) begin
      address <= in_data_q[2:0];
    end
  end

  // Collect the data bytes, least significant first
  always_ff @(posedge ring_free_clk) begin
    if (ring_rst) begin
      write_buffer <= 40'd0;
    end else if (byte_valid) begin
      case (byte_count)
        4'd2:    write_buffer[7:0]   <= in_data_q;
        4'd3:    write_buffer[15:8]  <= in_data_q;
        4'd4:    write_buffer[23:16] <= in_data_q;
        4'd5:    write_buffer[31:24] <= in_data_q;
        4'd6:    write_buffer[39:32] <= in_data_q;
        default: write_buffer <= write_buffer;
      endcase
    end
  end

  // Execute a write once the strobe falls after exactly the right length
  assign commit = frame_end & addressed & write_bit & (byte_count == frame_length(address));

  always_ff @(posedge register_clk) begin
    if (ring_rst) begin
      noise_register <= {R_RESET, Q_RESET};
    end else if (address == NOISE) begin
      noise_register <= write_buffer;
    end
  end

  always_ff @(posedge register_clk) begin
    if (ring_rst) begin
      window_register <= WINDOW_RESET;
    end else if (address == WINDOW) begin
      window_register <= write_buffer[2:0];
    end
  end

  always_ff @(posedge register_clk) begin
    if (ring_rst) begin
      delay_register <= DELAY_RESET;
    end else if (address == DELAY) begin
      delay_register <= write_buffer[11:0];
    end
  end

  always_ff @(posedge register_clk) begin
    if (ring_rst) begin
      bypass_register <= BYPASS_RESET;
    end else if (address == BYPASS) begin
      bypass_register <= write_buffer[2:0];
    end
  end

  // Select the register named by the command byte in stage one
  always_comb begin
    case (in_data_q[2:0])
      NOISE:   read_value = noise_register;
      WINDOW:  read_value = {37'd0, window_register};
      DELAY:   read_value = {28'd0, delay_register};
      BYPASS:  read_value = {37'd0, bypass_register};
      STATUS:  read_value = {24'd0, status_copy};
      default: read_value = 40'd0;
    endcase
  end

  // Snapshot the register at the command byte and shift it out byte by byte
  always_ff @(posedge ring_free_clk) begin
    if (ring_rst) begin
      read_shift <= 40'd0;
    end else if (byte_valid && byte_count == 4'd1) begin
      read_shift <= read_value;
    end else if (byte_valid) begin
      read_shift <= {8'd0, read_shift[39:8]};
    end
  end

  assign substitute = addressed & ~write_bit & (byte_count >= 4'd2) & (byte_count < frame_length(address));

  // Forward every byte two cycles after it was at the pins
  always_ff @(posedge ring_free_clk) begin
    if (ring_rst) begin
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_frame <= byte_valid;
    end
  end

  always_ff @(posedge ring_free_clk) begin
    if (ring_rst) begin
      ring_out_data <= 8'd0;
    end else if (!byte_valid) begin
      ring_out_data <= 8'd0;
    end else if (byte_count == 4'd0) begin
      ring_out_data <= in_data_q - 8'd1;
    end else if (substitute) begin
      ring_out_data <= read_shift[7:0];
    end else begin
      ring_out_data <= in_data_q;
    end
  end

  // Copy the registers to the core
  assign config_ring = {bypass_register, delay_register, window_register, noise_register};

  handshake_source #(
    .WIDTH       (58),
    .RESET_VALUE (CONFIG_RESET)
  ) u_config_source (
    .clk         (ring_clk),
    .rst         (ring_rst),
    .scan_en     (scan_en),
    .data_in     (config_ring),
    .data_held   (config_held),
    .request     (config_request),
    .acknowledge (config_acknowledge)
  );

  handshake_sink #(
    .WIDTH       (58),
    .RESET_VALUE (CONFIG_RESET)
  ) u_config_sink (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .data_held   (config_held),
    .request     (config_request),
    .data_out    (config_shadow),
    .acknowledge (config_acknowledge)
  );

  assign cfg_q            = config_shadow[19:0];
  assign cfg_r            = config_shadow[39:20];
  assign cfg_window_code  = config_shadow[41:40];
  assign cfg_track_enable = config_shadow[42];
  assign cfg_delay        = config_shadow[53:43];
  assign cfg_return_slot  = config_shadow[54];
  assign cfg_identity     = config_shadow[55];
  assign cfg_hold         = config_shadow[56];
  assign cfg_clear        = config_shadow[57];

  // Copy STATUS to the ring
  handshake_source #(
    .WIDTH (16)
  ) u_status_source (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .data_in     (status),
    .data_held   (status_held),
    .request     (status_request),
    .acknowledge (status_acknowledge)
  );

  handshake_sink #(
    .WIDTH (16)
  ) u_status_sink (
    .clk         (ring_clk),
    .rst         (ring_rst),
    .scan_en     (scan_en),
    .data_held   (status_held),
    .request     (status_request),
    .data_out    (status_copy),
    .acknowledge (status_acknowledge)
  );

endmodule
