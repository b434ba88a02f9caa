// Delay line unit testbench

module delay_line_tb;

  localparam int LANES = 4;
  localparam int CYCLES = 4200;
  parameter int ANGLE_LEAD = 40;

  logic                clk;
  logic                rst;
  logic                scan_en;
  logic [28*LANES-1:0] in_data;
  logic                in_valid;
  logic [65:0]         angle;
  logic [10:0]         cfg_delay;
  logic                cfg_return_slot;
  logic [27:0]         dl_sample;
  logic                dl_valid;
  logic [9:0]          dl_index;
  logic                dl_fill;
  logic                dl_restart;
  logic [47:0]         grp_angles;
  logic [5:0]          grp_num;
  logic                grp_strobe;

  delay_line #(
    .LANES      (LANES),
    .ANGLE_LEAD (ANGLE_LEAD)
  ) dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .in_data         (in_data),
    .in_valid        (in_valid),
    .angle           (angle),
    .cfg_delay       (cfg_delay),
    .cfg_return_slot (cfg_return_slot),
    .dl_sample       (dl_sample),
    .dl_valid        (dl_valid),
    .dl_index        (dl_index),
    .dl_fill         (dl_fill),
    .dl_restart      (dl_restart),
    .grp_angles      (grp_angles),
    .grp_num         (grp_num),
    .grp_strobe      (grp_strobe)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  logic [191:0] stimulus [CYCLES];
  logic [100:0] expected [CYCLES];
  string        expected_file;
  int           mismatches;
  int           checks;
  int           collisions;
  int           collision_checks;

  // Compare one output and report the first mismatches
  task automatic compare(input int cycle, input string name, input logic [63:0] actual, input logic [63:0] wanted);
    checks++;
    if (actual !== wanted) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("delay_line_tb: cycle %0d %s is %h, expected %h", cycle, name, actual, wanted);
      end
    end
  endtask

  // Read and write must never meet on one row of a bank
  always @(negedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (dut.write_bank[bank] === 1'b1 && dut.read_bank[bank] === 1'b1) begin
        collision_checks++;
        if (dut.write_row === dut.read_index[7:1]) begin
          collisions++;
          if (collisions <= 5) begin
            $display("delay_line_tb: bank %0d row %0d read and written in one cycle at D = %0d",
                     bank, dut.write_row, dut.delay_clamped);
          end
        end
      end
    end
  end

  initial begin
    logic [4:0]  check;
    logic        restart_wanted;
    logic        fill_wanted;
    logic [9:0]  index_wanted;
    logic        valid_wanted;
    logic [27:0] sample_wanted;
    logic        strobe_wanted;
    logic [5:0]  number_wanted;
    logic [47:0] angles_wanted;

    if (!$value$plusargs("expected=%s", expected_file)) begin
      expected_file = "tests/cases/unit/measure_delay_expected.hex";
    end
    $readmemh("tests/cases/unit/measure_delay_stimulus.hex", stimulus);
    $readmemh(expected_file, expected);
    if (^stimulus[CYCLES - 1] === 1'bx || ^expected[CYCLES - 1] === 1'bx) begin
      $display("delay_line_tb: vector files missing or short");
      $display("delay_line_tb: FAIL");
      $finish;
    end

    mismatches = 0;
    checks = 0;
    collisions = 0;
    collision_checks = 0;
    scan_en = 1'b0;
    {rst, in_valid, cfg_return_slot, cfg_delay, angle, in_data} = stimulus[0];

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      {check, restart_wanted, fill_wanted, index_wanted, valid_wanted, sample_wanted,
       strobe_wanted, number_wanted, angles_wanted} = expected[cycle];
      if (check[0]) begin
        compare(cycle, "dl_restart", 64'(dl_restart), 64'(restart_wanted));
        compare(cycle, "dl_fill", 64'(dl_fill), 64'(fill_wanted));
        compare(cycle, "dl_index", 64'(dl_index), 64'(index_wanted));
      end
      if (check[1]) begin
        compare(cycle, "dl_valid", 64'(dl_valid), 64'(valid_wanted));
      end
      if (check[2]) begin
        compare(cycle, "dl_sample", 64'(dl_sample), 64'(sample_wanted));
      end
      if (check[3]) begin
        compare(cycle, "grp_strobe", 64'(grp_strobe), 64'(strobe_wanted));
        if (strobe_wanted) begin
          compare(cycle, "grp_num", 64'(grp_num), 64'(number_wanted));
        end
      end
      if (check[4]) begin
        compare(cycle, "grp_angles", 64'(grp_angles), 64'(angles_wanted));
      end
      {rst, in_valid, cfg_return_slot, cfg_delay, angle, in_data} = stimulus[cycle];
      if (cycle % 1000 == 0) begin
        $display("delay_line_tb: cycle %0d, %0d mismatches so far", cycle, mismatches);
      end
    end

    $display("delay_line_tb: %0d checks, %0d mismatches", checks, mismatches);
    $display("delay_line_tb: %0d bank cycles with read and write, %0d on one row", collision_checks, collisions);
    if (mismatches == 0 && collisions == 0 && checks > 10000 && collision_checks > 1000) begin
      $display("delay_line_tb: PASS");
    end else begin
      $display("delay_line_tb: FAIL");
    end
    $finish;
  end

endmodule
