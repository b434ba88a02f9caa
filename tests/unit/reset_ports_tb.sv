// Reset and port gate test of the top

`timescale 1ps/1ps

module reset_ports_tb;

  localparam int LANES = 4;
  localparam int CORE_HALF = 500;
  localparam int RING_HALF = 2000;

  logic                core_clk = 1'b0;
  logic                ring_clk = 1'b0;
  logic                core_rst_n = 1'b0;
  logic                ring_rst_n = 1'b0;
  logic [28*LANES-1:0] in_data = '0;
  logic                in_valid = 1'b1;
  logic [32*LANES-1:0] out_data;
  logic                out_valid;
  logic [63:0]         eq_data = '0;
  logic                eq_valid = 1'b1;
  logic [7:0]          ring_in_data = 8'd5;
  logic                ring_in_frame = 1'b0;
  logic [7:0]          ring_out_data;
  logic                ring_out_frame;
  logic [7:0]          scan_out;

  whinchat_sopt dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_data        (in_data),
    .in_valid       (in_valid),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .eq_data        (eq_data),
    .eq_valid       (eq_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #300;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  int core_cycle = 0;
  int ring_cycle = 0;
  int errors = 0;

  always @(posedge core_clk) core_cycle++;
  always @(posedge ring_clk) ring_cycle++;

  // Record the ports in the middle of every cycle
  logic out_valid_at [512];
  logic in_open_at [512];
  logic eq_open_at [512];
  logic unit_rst_at [512];
  logic ring_frame_at [256];
  logic ring_rst_at [256];

  always @(negedge core_clk) begin
    if (core_cycle < 512) begin
      out_valid_at[core_cycle] = out_valid;
      in_open_at[core_cycle] = dut.in_valid_open;
      eq_open_at[core_cycle] = dut.eq_valid_open;
      unit_rst_at[core_cycle] = dut.core_rst[0];
    end
  end

  always @(negedge ring_clk) begin
    if (ring_cycle < 256) begin
      ring_frame_at[ring_cycle] = ring_out_frame;
      ring_rst_at[ring_cycle] = dut.ring_rst[0];
    end
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR: %s", message);
    end
  endtask

  // Check the ports around a pin first low in core cycle fall
  task automatic check_core_fall(input int fall, input string name);
    check(in_open_at[fall + 2] === 1'b1, $sformatf("%s: in_valid not taken in cycle %0d", name, fall + 2));
    check(eq_open_at[fall + 2] === 1'b1, $sformatf("%s: eq_valid not taken in cycle %0d", name, fall + 2));
    check(out_valid_at[fall + 2] === 1'b1, $sformatf("%s: out_valid low in cycle %0d", name, fall + 2));
    check(in_open_at[fall + 3] === 1'b0, $sformatf("%s: in_valid taken in cycle %0d", name, fall + 3));
    check(eq_open_at[fall + 3] === 1'b0, $sformatf("%s: eq_valid taken in cycle %0d", name, fall + 3));
    check(out_valid_at[fall + 3] === 1'b0, $sformatf("%s: out_valid high in cycle %0d", name, fall + 3));
    check(unit_rst_at[fall + 3] === 1'b0, $sformatf("%s: units in reset in cycle %0d", name, fall + 3));
    check(unit_rst_at[fall + 4] === 1'b1, $sformatf("%s: units out of reset in cycle %0d", name, fall + 4));
  endtask

  // Check the ports up to the first transfers after a pin first high in core cycle rise
  task automatic check_core_rise(input int fall, input int rise, input string name);
    for (int cycle = fall + 3; cycle < rise + 4; cycle++) begin
      check(in_open_at[cycle] === 1'b0, $sformatf("%s: in_valid taken in cycle %0d", name, cycle));
      check(eq_open_at[cycle] === 1'b0, $sformatf("%s: eq_valid taken in cycle %0d", name, cycle));
      if (cycle >= fall + 4) begin
        check(unit_rst_at[cycle] === 1'b1, $sformatf("%s: units out of reset in cycle %0d", name, cycle));
      end
    end
    for (int cycle = fall + 3; cycle < rise + 9; cycle++) begin
      check(out_valid_at[cycle] === 1'b0, $sformatf("%s: out_valid high in cycle %0d", name, cycle));
    end
    check(unit_rst_at[rise + 4] === 1'b0, $sformatf("%s: units in reset in cycle %0d", name, rise + 4));
    check(in_open_at[rise + 4] === 1'b1, $sformatf("%s: in_valid not taken in cycle %0d", name, rise + 4));
    check(eq_open_at[rise + 4] === 1'b1, $sformatf("%s: eq_valid not taken in cycle %0d", name, rise + 4));
    check(out_valid_at[rise + 9] === 1'b1, $sformatf("%s: no output in cycle %0d", name, rise + 9));
  endtask

  task automatic drive_core_reset(input int fall, input int rise);
    while (core_cycle < fall) @(negedge core_clk);
    core_rst_n = 1'b0;
    while (core_cycle < rise) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // Hold the ring strobe high up to a cycle, low only in cycle low_at
  task automatic drive_strobe(input int last_cycle, input int low_at);
    while (ring_cycle < last_cycle) begin
      ring_in_frame = (ring_cycle != low_at);
      ring_in_data = ring_in_data + 8'd1;
      @(negedge ring_clk);
    end
  endtask

  initial begin
    $display("reset_ports_tb: power-up reset");
    @(negedge core_clk);
    drive_core_reset(0, 30);
    wait (core_cycle == 45);
    check_core_rise(10, 30, "power-up");
  end

  initial begin
    // Core reset in traffic, then a one-cycle pulse
    wait (core_cycle == 60);
    $display("reset_ports_tb: core reset alone");
    @(negedge core_clk);
    drive_core_reset(100, 110);
    drive_core_reset(200, 201);
    wait (core_cycle == 230);
    check_core_fall(100, "core reset");
    check_core_rise(100, 110, "core reset");
    check_core_fall(200, "core pulse");
    check_core_rise(200, 201, "core pulse");
  end

  initial begin
    @(negedge ring_clk);
    while (ring_cycle < 5) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    while (ring_cycle < 20) @(negedge ring_clk);
    $display("reset_ports_tb: ring reset alone");
    fork
      drive_strobe(48, 19);
      begin
        while (ring_cycle < 40) @(negedge ring_clk);
        ring_rst_n = 1'b0;
        while (ring_cycle < 45) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join

    // A low strobe before the copy releases does not arm the parser
    drive_strobe(60, 48);
    drive_strobe(80, 60);
    fork
      drive_strobe(100, 89);
      begin
        while (ring_cycle < 80) @(negedge ring_clk);
        ring_rst_n = 1'b0;
        while (ring_cycle < 85) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    repeat (4) @(negedge ring_clk);

    check(ring_frame_at[42] === 1'b1, "ring_out_frame low in cycle 42");
    for (int cycle = 43; cycle < 63; cycle++) begin
      check(ring_frame_at[cycle] === 1'b0, $sformatf("ring_out_frame high in cycle %0d", cycle));
    end
    check(ring_rst_at[43] === 1'b0, "ring unit in reset in cycle 43");
    check(ring_rst_at[44] === 1'b1, "ring unit out of reset in cycle 44");
    check(ring_rst_at[48] === 1'b1, "ring unit out of reset in cycle 48");
    check(ring_rst_at[49] === 1'b0, "ring unit in reset in cycle 49");
    check(ring_frame_at[63] === 1'b1, "frame not forwarded from cycle 63");
    check(ring_frame_at[82] === 1'b1, "ring_out_frame low in cycle 82");
    for (int cycle = 83; cycle < 92; cycle++) begin
      check(ring_frame_at[cycle] === 1'b0, $sformatf("ring_out_frame high in cycle %0d", cycle));
    end
    check(ring_frame_at[92] === 1'b1, "frame not forwarded from cycle 92");

    // The core runs on through both ring resets
    wait (core_cycle == 480);
    for (int cycle = 120; cycle < 200; cycle++) begin
      check(out_valid_at[cycle] === 1'b1, $sformatf("out_valid low in core cycle %0d", cycle));
    end
    for (int cycle = 215; cycle < 480; cycle++) begin
      check(out_valid_at[cycle] === 1'b1, $sformatf("out_valid low in core cycle %0d", cycle));
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
