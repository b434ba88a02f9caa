// Four-state check after reset

`timescale 1ns/1ps

module fourstate_tb #(
  parameter int LANES = 3
);

  localparam int SETTLE = 3;

  logic                core_clk = 1'b0;
  logic                ring_clk = 1'b0;
  logic                core_rst_n = 1'b0;
  logic                ring_rst_n = 1'b0;
  logic [28*LANES-1:0] in_data = '0;
  logic                in_valid = 1'b0;
  wire  [32*LANES-1:0] out_data;
  wire                 out_valid;
  logic [63:0]         eq_data = '0;
  logic                eq_valid = 1'b0;
  logic [7:0]          ring_in_data = '0;
  logic                ring_in_frame = 1'b0;
  wire  [7:0]          ring_out_data;
  wire                 ring_out_frame;
  wire  [7:0]          scan_out;

  int  core_reset_cycles = 20;
  int  ring_reset_cycles = 10;
  int  traffic_cycles = 800;
  int  core_cycle = 0;
  int  ring_cycle = 0;
  bit  seen_valid = 1'b0;
  bit  seen_frame = 1'b0;
  int  unknown_valid = 0;
  int  unknown_data = 0;
  int  unknown_frame = 0;
  int  unknown_ring_data = 0;
  int  unknown_scan = 0;
  int  valid_cycles = 0;
  int  frame_cycles = 0;
  bit  done = 1'b0;

  whinchat_sopt #(
    .LANES (LANES)
  ) dut (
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

  always #0.5 core_clk = ~core_clk;
  always #2.0 ring_clk = ~ring_clk;

  // Check the core outputs in the middle of each cycle
  // The reset pins are low from cycle 0, so the port gates are closed from cycle 3 on.
  always @(negedge core_clk) begin
    if (core_cycle >= SETTLE) begin
      if ($isunknown(out_valid)) unknown_valid++;
      if ($isunknown(scan_out)) unknown_scan++;
      if (out_valid === 1'b1) seen_valid = 1'b1;
      if (seen_valid && $isunknown(out_data)) unknown_data++;
      if (out_valid === 1'b1) valid_cycles++;
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // Check the ring outputs
  always @(negedge ring_clk) begin
    if (ring_cycle >= SETTLE) begin
      if ($isunknown(ring_out_frame)) unknown_frame++;
      if (ring_out_frame === 1'b1) begin
        seen_frame = 1'b1;
        frame_cycles++;
        if ($isunknown(ring_out_data)) unknown_ring_data++;
      end
    end
  end

  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Send one ring frame a byte a cycle
  task automatic send_frame(input byte bytes[]);
    foreach (bytes[i]) begin
      @(posedge ring_clk);
      #0.2;
      ring_in_frame = 1'b1;
      ring_in_data = bytes[i];
    end
    @(posedge ring_clk);
    #0.2;
    ring_in_frame = 1'b0;
    ring_in_data = '0;
  endtask

  // Drive the ring: reset, idle, then a read of STATUS and a forwarded write
  initial begin
    void'($value$plusargs("ring_reset_cycles=%d", ring_reset_cycles));
    repeat (ring_reset_cycles) @(posedge ring_clk);
    #0.2 ring_rst_n = 1'b1;
    $display("ring reset released at %0t", $time);
    repeat (40) @(posedge ring_clk);
    send_frame('{8'h00, 8'h04, 8'h00, 8'h00});
    repeat (4) @(posedge ring_clk);
    send_frame('{8'h03, 8'h81, 8'h05});
  end

  // Drive the core: reset, then random samples and returns
  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("traffic_cycles=%d", traffic_cycles));
    repeat (core_reset_cycles) @(posedge core_clk);
    #0.2 core_rst_n = 1'b1;
    $display("core reset released at %0t", $time);
    for (int cycle = 0; cycle < traffic_cycles; cycle++) begin
      @(posedge core_clk);
      #0.2;
      in_valid = ($urandom_range(3) != 0);
      for (int lane = 0; lane < LANES; lane++) in_data[28*lane +: 28] = 28'($urandom);
      eq_valid = ($urandom_range(7) != 0);
      eq_data = {$urandom, $urandom};
    end
    in_valid = 1'b0;
    eq_valid = 1'b0;
    repeat (20) @(posedge core_clk);
    done = 1'b1;
  end

  // Report
  initial begin
    wait (done);
    $display("core cycles %0d, out_valid high in %0d, ring_out_frame high in %0d ring cycles",
             core_cycle, valid_cycles, frame_cycles);
    $display("unknown from cycle %0d: out_valid %0d, out_data after valid %0d, ring_out_frame %0d, ring_out_data framed %0d, scan_out %0d",
             SETTLE, unknown_valid, unknown_data, unknown_frame, unknown_ring_data, unknown_scan);
    if (!seen_valid) $error("out_valid was never high");
    if (!seen_frame) $error("ring_out_frame was never high");
    if (unknown_valid + unknown_data + unknown_frame + unknown_ring_data + unknown_scan != 0 || !seen_valid || !seen_frame) begin
      $error("FOURSTATE FAIL");
    end else begin
      $display("FOURSTATE PASS");
    end
    $finish;
  end

endmodule
