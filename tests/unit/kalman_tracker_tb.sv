// Kalman tracker unit testbench

`timescale 1ns / 1ps

module kalman_tracker_tb;

  localparam int DEPTH = 8192;
  localparam int SHOWN = 10;

  logic        clk = 1'b0;
  logic        rst;
  logic        win_close;
  logic [59:0] win_sum;
  logic [6:0]  win_count;
  logic [47:0] win_angles;
  logic [1:0]  win_length;
  logic [19:0] cfg_q;
  logic [19:0] cfg_r;
  logic [1:0]  cfg_window_code;
  logic        cfg_track_enable;
  logic [10:0] cfg_delay;
  logic        cfg_hold;
  logic        cfg_clear;
  logic [65:0] angle;
  logic        status_tracking;
  logic [6:0]  status_count;

  logic [175:0] stimulus [DEPTH];
  logic [79:0]  expected [DEPTH];

  kalman_tracker dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .win_close        (win_close),
    .win_sum          (win_sum),
    .win_count        (win_count),
    .win_angles       (win_angles),
    .win_length       (win_length),
    .cfg_q            (cfg_q),
    .cfg_r            (cfg_r),
    .cfg_window_code  (cfg_window_code),
    .cfg_track_enable (cfg_track_enable),
    .cfg_delay        (cfg_delay),
    .cfg_hold         (cfg_hold),
    .cfg_clear        (cfg_clear),
    .angle            (angle),
    .status_tracking  (status_tracking),
    .status_count     (status_count)
  );

  always #0.5 clk = ~clk;

  // Drive one cycle of stimulus; window data is unknown where it must not matter
  task automatic apply(input logic [175:0] word);
    logic unknown;
    unknown = word[0];
    cfg_window_code = word[175:174];
    rst = word[173];
    win_close = word[172];
    win_length = win_close ? word[171:170] : 2'bxx;
    win_count = win_close ? word[169:163] : 7'bx;
    win_angles = unknown ? 48'bx : word[162:115];
    win_sum = unknown ? 60'bx : word[114:55];
    cfg_q = word[54:35];
    cfg_r = word[34:15];
    cfg_delay = word[14:4];
    cfg_track_enable = word[3];
    cfg_hold = word[2];
    cfg_clear = word[1];
  endtask

  initial begin
    int cycles;
    int early_close;
    int checked;
    int mismatches;
    logic [65:0] angle_expected;
    logic        tracking_expected;
    logic [6:0]  count_expected;

    $readmemh("tests/cases/unit/track_stimulus.hex", stimulus);
    $readmemh("tests/cases/unit/track_expected.hex", expected);
    cycles = 0;
    while (cycles < DEPTH && expected[cycles][75] === 1'b1)
      cycles++;
    $display("kalman_tracker_tb: %0d cycles of vectors", cycles);
    if (cycles == 0) begin
      $display("kalman_tracker_tb: no vectors read");
      $display("FAIL");
      $error("no vectors");
      $finish;
    end

    // Close a window early on request, to see the gain assertion fire
    if (!$value$plusargs("early_close=%d", early_close))
      early_close = -1;

    checked = 0;
    mismatches = 0;
    for (int i = 0; i < cycles; i++) begin
      apply(stimulus[i]);
      if (i == early_close) begin
        win_close = 1'b1;
        win_length = 2'd0;
        win_count = 7'd0;
      end
      #0.1;
      angle_expected = expected[i][73:8];
      tracking_expected = expected[i][7];
      count_expected = expected[i][6:0];
      if (expected[i][74]) begin
        checked++;
        if (angle !== angle_expected || status_tracking !== tracking_expected
            || status_count !== count_expected) begin
          mismatches++;
          if (mismatches <= SHOWN)
            $display("kalman_tracker_tb: cycle %0d angle %h status %b %0d, expected %h %b %0d",
                     i, angle, status_tracking, status_count,
                     angle_expected, tracking_expected, count_expected);
        end
      end
      if (i % 1000 == 0)
        $display("kalman_tracker_tb: cycle %0d, %0d mismatches so far", i, mismatches);
      @(negedge clk);
    end

    $display("kalman_tracker_tb: %0d cycles checked, %0d mismatches", checked, mismatches);
    if (mismatches == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $error("%0d mismatches", mismatches);
    end
    $finish;
  end

endmodule
