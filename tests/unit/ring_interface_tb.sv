// Ring interface unit test

`timescale 1ps/1ps

module ring_interface_tb;

  // Run the ring slightly off 4 ns so its phase drifts against the core clock
  localparam int RING_HALF = 2006;
  localparam int CORE_HALF = 500;
  localparam int RING_PERIOD = 2 * RING_HALF;
  localparam int CORE_PERIOD = 2 * CORE_HALF;

  // Copy bound from a register change: 6 ring and 4 core cycles
  localparam longint SHADOW_BOUND = 6 * RING_PERIOD + 4 * CORE_PERIOD;

  localparam logic [57:0] CONFIG_RESET = {3'b000, 12'd64, 3'b100, 20'h40000, 20'h00001};

  logic        ring_clk = 1'b0;
  logic        clk = 1'b0;
  logic        ring_rst = 1'b1;
  logic        rst = 1'b1;
  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_in_frame = 1'b0;
  logic [15:0] status = 16'd0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [19:0] cfg_q;
  logic [19:0] cfg_r;
  logic [1:0]  cfg_window_code;
  logic        cfg_track_enable;
  logic [10:0] cfg_delay;
  logic        cfg_return_slot;
  logic        cfg_identity;
  logic        cfg_hold;
  logic        cfg_clear;
  logic [57:0] shadow;

  ring_interface dut (
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame),
    .status           (status),
    .cfg_q            (cfg_q),
    .cfg_r            (cfg_r),
    .cfg_window_code  (cfg_window_code),
    .cfg_track_enable (cfg_track_enable),
    .cfg_delay        (cfg_delay),
    .cfg_return_slot  (cfg_return_slot),
    .cfg_identity     (cfg_identity),
    .cfg_hold         (cfg_hold),
    .cfg_clear        (cfg_clear)
  );

  assign shadow = {cfg_clear, cfg_hold, cfg_identity, cfg_return_slot, cfg_delay,
                   cfg_track_enable, cfg_window_code, cfg_r, cfg_q};

  always #(RING_HALF) ring_clk = ~ring_clk;

  initial begin
    #137;
    forever #(CORE_HALF) clk = ~clk;
  end

  int errors = 0;
  int ring_cycle = 0;

  always @(posedge ring_clk) ring_cycle++;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t ps: %s", $time, message);
    end
  endtask

  // Record the forwarded frames
  logic [127:0] out_bytes [256];
  int           out_length [256];
  int           out_start [256];
  int           out_frames = 0;
  logic         out_previous = 1'b0;

  always @(negedge ring_clk) begin
    if (ring_out_frame) begin
      if (!out_previous) begin
        out_start[out_frames] = ring_cycle;
        out_length[out_frames] = 0;
        out_bytes[out_frames] = '0;
      end
      out_bytes[out_frames][8 * out_length[out_frames] +: 8] = ring_out_data;
      out_length[out_frames]++;
    end else if (out_previous) begin
      out_frames++;
    end
    out_previous = ring_out_frame;
  end

  // Expected registers
  logic [39:0] model_noise = {20'h40000, 20'h00001};
  logic [2:0]  model_window = 3'b100;
  logic [11:0] model_delay = 12'd64;
  logic [2:0]  model_bypass = 3'b000;

  function automatic int data_length(input logic [2:0] address);
    case (address)
      3'd0:    return 5;
      3'd2:    return 2;
      3'd4:    return 2;
      default: return 1;
    endcase
  endfunction

  function automatic logic [39:0] model_read(input logic [2:0] address);
    case (address)
      3'd0:    return model_noise;
      3'd1:    return {37'd0, model_window};
      3'd2:    return {28'd0, model_delay};
      3'd3:    return {37'd0, model_bypass};
      3'd4:    return {24'd0, status};
      default: return 40'd0;
    endcase
  endfunction

  function automatic logic [57:0] model_config();
    return {model_bypass, model_delay, model_window, model_noise};
  endfunction

  task automatic model_reset();
    model_noise = {20'h40000, 20'h00001};
    model_window = 3'b100;
    model_delay = 12'd64;
    model_bypass = 3'b000;
  endtask

  // Watch the core copy against the ring registers
  longint last_event = 0;
  longint worst_delay = 0;
  bit waiting = 1'b0;

  logic [57:0] config_previous = '0;
  longint      ring_edge = 0;

  always @(posedge ring_clk) ring_edge = $time;

  // Date a reset release, which the driving code calls
  task automatic mark_release();
    last_event = $time;
    waiting = 1'b1;
  endtask

  always @(negedge clk) begin
    if (dut.config_ring != config_previous) begin
      last_event = ring_edge;
      waiting = 1'b1;
      config_previous = dut.config_ring;
    end
    if (!rst && !ring_rst) begin
      if (waiting && shadow == dut.config_ring) begin
        if ($time - last_event > worst_delay) worst_delay = $time - last_event;
        waiting = 1'b0;
      end else if (waiting && $time - last_event > SHADOW_BOUND) begin
        check(1'b0, $sformatf("core copy %h still differs from %h", shadow, dut.config_ring));
        waiting = 1'b0;
      end else if (!waiting) begin
        check(shadow == dut.config_ring, "core copy changed on its own");
      end
    end
  end

  // Drive a frame, optionally with the ring reset high for some of its bytes
  task automatic drive_frame(input logic [127:0] frame, input int length,
                             input int reset_from, input int reset_to,
                             output int start_cycle);
    @(negedge ring_clk);
    start_cycle = ring_cycle;
    for (int index = 0; index < length; index++) begin
      ring_in_frame = 1'b1;
      ring_in_data = frame[8 * index +: 8];
      if (ring_rst && index == reset_to) mark_release();
      ring_rst = (index >= reset_from) && (index < reset_to);
      @(negedge ring_clk);
    end
    ring_in_frame = 1'b0;
    ring_in_data = 8'd0;
    if (ring_rst) mark_release();
    ring_rst = 1'b0;
    @(negedge ring_clk);
  endtask

  // Send a frame and compare what is forwarded
  task automatic transact(input logic [127:0] frame, input int length,
                          input logic [127:0] expected, input string name);
    int first;
    int start_cycle;
    first = out_frames;
    drive_frame(frame, length, -1, -1, start_cycle);
    repeat (3) @(negedge ring_clk);
    check(out_frames == first + 1, $sformatf("%s: %0d frames forwarded", name, out_frames - first));
    check(out_length[first] == length, $sformatf("%s: forwarded length %0d, expected %0d", name, out_length[first], length));
    check(out_start[first] == start_cycle + 2, $sformatf("%s: forwarding latency %0d", name, out_start[first] - start_cycle));
    for (int index = 0; index < length; index++) begin
      check(out_bytes[first][8 * index +: 8] == expected[8 * index +: 8],
            $sformatf("%s: byte %0d is %02h, expected %02h", name, index,
                      out_bytes[first][8 * index +: 8], expected[8 * index +: 8]));
    end
  endtask

  task automatic write_register(input logic [7:0] hop, input logic [2:0] address,
                                input logic [39:0] value);
    logic [127:0] frame;
    int length;
    length = 2 + data_length(address);
    frame = '0;
    frame[7:0] = hop;
    frame[15:8] = {1'b1, 4'd0, address};
    frame[16 +: 40] = value;
    for (int index = length; index < 16; index++) frame[8 * index +: 8] = 8'd0;
    transact(frame, length, {frame[127:8], hop - 8'd1},
             $sformatf("write hop %0d address %0d", hop, address));
    if (hop == 8'd0) begin
      case (address)
        3'd0: model_noise = value;
        3'd1: model_window = value[2:0];
        3'd2: model_delay = value[11:0];
        3'd3: model_bypass = value[2:0];
        default: ;
      endcase
    end
  endtask

  task automatic read_register(input logic [7:0] hop, input logic [2:0] address);
    logic [127:0] frame;
    logic [127:0] expected;
    int length;
    length = 2 + data_length(address);
    frame = '0;
    frame[7:0] = hop;
    frame[15:8] = {5'd0, address};
    for (int index = 2; index < length; index++) frame[8 * index +: 8] = 8'hA5;
    expected = {frame[127:8], hop - 8'd1};
    if (hop == 8'd0) begin
      expected[16 +: 40] = model_read(address);
      for (int index = length; index < 16; index++) expected[8 * index +: 8] = 8'd0;
    end
    transact(frame, length, expected, $sformatf("read hop %0d address %0d", hop, address));
  endtask

  task automatic read_all();
    for (int address = 0; address < 8; address++) begin
      read_register(8'd0, address[2:0]);
    end
  endtask

  task automatic settle();
    repeat (12) @(negedge ring_clk);
    check(shadow == model_config(), $sformatf("core copy %h, expected %h", shadow, model_config()));
  endtask

  int start_cycle;
  int first;
  logic [127:0] frame;

  initial begin
    $display("ring_interface_tb: reset");
    repeat (4) @(negedge ring_clk);
    @(negedge clk);
    rst = 1'b0;
    mark_release();
    @(negedge ring_clk);
    ring_rst = 1'b0;
    mark_release();
    repeat (2) @(negedge ring_clk);
    settle();
    check(shadow == CONFIG_RESET, "core copy after reset");

    $display("ring_interface_tb: read every register after reset");
    status = 16'hBEEF;
    repeat (12) @(negedge ring_clk);
    read_all();

    $display("ring_interface_tb: write and read every register");
    write_register(8'd0, 3'd0, 40'h12345_6789A);
    write_register(8'd0, 3'd1, 40'hFF);
    write_register(8'd0, 3'd2, 40'hFFFF);
    write_register(8'd0, 3'd3, 40'h05);
    write_register(8'd0, 3'd4, 40'h1234);
    write_register(8'd0, 3'd5, 40'h77);
    write_register(8'd0, 3'd6, 40'h77);
    write_register(8'd0, 3'd7, 40'h77);
    read_all();
    settle();
    write_register(8'd0, 3'd1, 40'h02);
    write_register(8'd0, 3'd2, 40'h0C01);
    write_register(8'd0, 3'd3, 40'h02);
    read_all();
    settle();

    $display("ring_interface_tb: forward frames for other blocks");
    write_register(8'd1, 3'd2, 40'h0123);
    write_register(8'd255, 3'd0, 40'hFFFFFFFFFF);
    read_register(8'd3, 3'd4);
    read_register(8'd1, 3'd0);
    read_all();
    settle();

    $display("ring_interface_tb: drop short and long frames");
    frame = 128'h05_82_00;
    transact(frame, 3, 128'h05_82_FF, "short write of DELAY");
    frame = 128'h01_02_81_00;
    transact(frame, 4, 128'h01_02_81_FF, "long write of WINDOW");
    frame = 128'h00;
    transact(frame, 1, 128'hFF, "hop byte alone");
    read_all();

    $display("ring_interface_tb: back to back frames");
    fork
      begin
        frame = 128'h00_05_82_00;
        drive_frame(frame, 4, -1, -1, start_cycle);
        frame = 128'hA5_A5_02_00;
        drive_frame(frame, 4, -1, -1, start_cycle);
      end
    join
    model_delay = 12'h005;
    repeat (4) @(negedge ring_clk);
    check(out_bytes[out_frames - 1][31:16] == 16'h0005, "read right after a write");
    read_all();
    settle();

    $display("ring_interface_tb: STATUS from the core");
    @(negedge clk);
    status = 16'h5A3C;
    repeat (12) @(negedge ring_clk);
    read_register(8'd0, 3'd4);

    $display("ring_interface_tb: core reset alone");
    write_register(8'd0, 3'd0, 40'hABCDE_01234);
    settle();
    @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    check(shadow == CONFIG_RESET, "core copy in core reset");
    repeat (7) @(negedge clk);
    rst = 1'b0;
    mark_release();
    settle();
    read_all();

    $display("ring_interface_tb: ring reset in a forwarded frame");
    first = out_frames;
    frame = 128'hFF_EE_DD_CC_BB_80_03;
    drive_frame(frame, 7, 3, 5, start_cycle);
    model_reset();
    repeat (3) @(negedge ring_clk);
    check(out_frames == first + 1, $sformatf("%0d frames forwarded around the reset", out_frames - first));
    check(out_length[first] == 2, $sformatf("%0d bytes forwarded before the reset", out_length[first]));
    settle();
    read_all();

    $display("ring_interface_tb: ring reset in an addressed frame");
    write_register(8'd0, 3'd3, 40'h01);
    first = out_frames;
    frame = 128'h12_34_82_00_82_00;
    drive_frame(frame, 6, 0, 2, start_cycle);
    model_reset();
    repeat (3) @(negedge ring_clk);
    check(out_frames == first, "a frame was forwarded before the strobe was low");
    settle();
    read_all();

    $display("ring_interface_tb: ring reset alone");
    write_register(8'd0, 3'd2, 40'h0400);
    settle();
    @(negedge ring_clk);
    ring_rst = 1'b1;
    repeat (3) @(negedge ring_clk);
    ring_rst = 1'b0;
    mark_release();
    model_reset();
    settle();
    read_all();

    $display("ring_interface_tb: shadow copy under rapid writes");
    for (int round = 0; round < 40; round++) begin
      write_register(8'd0, 3'd2, 40'(round * 37));
      if (round % 3 == 0) begin
        repeat (round % 7) @(negedge clk);
      end
    end
    settle();

    $display("ring_interface_tb: worst copy delay %0d ps, bound %0d ps", worst_delay, SHADOW_BOUND);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
