// Stokes correlator unit testbench

module stokes_correlator_tb;

  localparam int CYCLES = 4600;
  localparam int OPENINGS = 512;

  logic        clk;
  logic        rst;
  logic        scan_en;
  logic [63:0] eq_data;
  logic        eq_valid;
  logic        cfg_return_slot;
  logic [1:0]  cfg_window_code;
  logic [27:0] dl_sample;
  logic        dl_valid;
  logic [9:0]  dl_index;
  logic        dl_fill;
  logic        dl_restart;
  logic [47:0] grp_angles;
  logic [5:0]  grp_num;
  logic        grp_strobe;
  logic        win_close;
  logic [59:0] win_sum;
  logic [6:0]  win_count;
  logic [47:0] win_angles;
  logic [1:0]  win_length;
  logic        pairs_enabled;

  stokes_correlator dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .eq_data         (eq_data),
    .eq_valid        (eq_valid),
    .cfg_return_slot (cfg_return_slot),
    .cfg_window_code (cfg_window_code),
    .dl_sample       (dl_sample),
    .dl_valid        (dl_valid),
    .dl_index        (dl_index),
    .dl_fill         (dl_fill),
    .dl_restart      (dl_restart),
    .grp_angles      (grp_angles),
    .grp_num         (grp_num),
    .grp_strobe      (grp_strobe),
    .win_close       (win_close),
    .win_sum         (win_sum),
    .win_count       (win_count),
    .win_angles      (win_angles),
    .win_length      (win_length),
    .pairs_enabled   (pairs_enabled)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  logic [167:0] stimulus [CYCLES];
  logic [119:0] expected [CYCLES];
  logic [143:0] openings [OPENINGS];
  string        expected_file;
  int           mismatches;
  int           checks;
  int           closes;
  int           matrices;
  int           opening;
  int           loaded;

  // Compare one output and report the first mismatches
  task automatic compare(input int cycle, input string name, input logic [127:0] actual, input logic [127:0] wanted);
    checks++;
    if (actual !== wanted) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("stokes_correlator_tb: cycle %0d %s is %h, expected %h", cycle, name, actual, wanted);
      end
    end
  endtask

  initial begin
    logic        check;
    logic        pairs_wanted;
    logic        close_wanted;
    logic [1:0]  length_wanted;
    logic [6:0]  count_wanted;
    logic [59:0] sum_wanted;
    logic [47:0] angles_wanted;
    logic [2:0]  spare;

    if (!$value$plusargs("expected=%s", expected_file)) begin
      expected_file = "tests/cases/unit/measure_correlator_expected.hex";
    end
    $readmemh("tests/cases/unit/measure_correlator_stimulus.hex", stimulus);
    $readmemh(expected_file, expected);
    $readmemh("tests/cases/unit/measure_correlator_matrix.hex", openings);
    if (^stimulus[CYCLES - 1] === 1'bx || ^expected[CYCLES - 1] === 1'bx || ^openings[0] === 1'bx) begin
      $display("stokes_correlator_tb: vector files missing or short");
      $display("stokes_correlator_tb: FAIL");
      $finish;
    end

    loaded = 0;
    while (loaded < OPENINGS && !$isunknown(openings[loaded]) && openings[loaded][143:128] != 16'd0) begin
      loaded++;
    end

    mismatches = 0;
    checks = 0;
    closes = 0;
    matrices = 0;
    opening = 0;
    scan_en = 1'b0;
    {spare, rst, eq_valid, cfg_return_slot, cfg_window_code, dl_valid, dl_fill, dl_restart, grp_strobe,
     dl_index, grp_num, dl_sample, grp_angles, eq_data} = stimulus[0];

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      {check, pairs_wanted, close_wanted, length_wanted, count_wanted, sum_wanted, angles_wanted} = expected[cycle];
      if (check) begin
        compare(cycle, "pairs_enabled", 128'(pairs_enabled), 128'(pairs_wanted));
        compare(cycle, "win_close", 128'(win_close), 128'(close_wanted));
        if (close_wanted) begin
          closes++;
          compare(cycle, "win_length", 128'(win_length), 128'(length_wanted));
          compare(cycle, "win_count", 128'(win_count), 128'(count_wanted));
          compare(cycle, "win_sum", 128'(win_sum), 128'(sum_wanted));
          compare(cycle, "win_angles", 128'(win_angles), 128'(angles_wanted));
        end
      end

      // Matrix of each window, in the cycle its first pair is at the return register
      if (opening < loaded && openings[opening][143:128] === 16'(cycle)) begin
        matrices++;
        compare(cycle, "monitor matrix", dut.monitor_coef, openings[opening][127:0]);
        opening++;
      end

      {spare, rst, eq_valid, cfg_return_slot, cfg_window_code, dl_valid, dl_fill, dl_restart, grp_strobe,
       dl_index, grp_num, dl_sample, grp_angles, eq_data} = stimulus[cycle];
      if (cycle % 1000 == 0) begin
        $display("stokes_correlator_tb: cycle %0d, %0d mismatches so far", cycle, mismatches);
      end
    end

    $display("stokes_correlator_tb: %0d checks, %0d windows closed, %0d matrices, %0d mismatches",
             checks, closes, matrices, mismatches);
    if (mismatches == 0 && closes > 100 && matrices > 100 && matrices == loaded) begin
      $display("stokes_correlator_tb: PASS");
    end else begin
      $display("stokes_correlator_tb: FAIL");
    end
    $finish;
  end

endmodule
