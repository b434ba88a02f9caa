// Rotator lane testbench

module rotator_lane_tb;

  localparam int DEPTH = 8192;

  typedef struct packed {
    logic         present;
    logic         check_valid;
    logic         rst;
    logic         sample_valid;
    logic [27:0]  sample;
    logic [127:0] coef;
    logic [1:0]   spare;
    logic         check_result;
    logic         expected_valid;
    logic [31:0]  expected_result;
  } lane_vector_t;

  lane_vector_t vectors [DEPTH];

  logic         clk;
  logic         rst;
  logic [27:0]  sample;
  logic         sample_valid;
  logic [127:0] coef;
  logic [31:0]  result;
  logic         result_valid;

  rotator_lane dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .sample      (sample),
    .sample_valid(sample_valid),
    .coef        (coef),
    .result      (result),
    .result_valid(result_valid)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  initial begin
    string path;
    int cycles;
    int checks;
    int mismatches;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/unit/rotator_lane.hex";
    end
    $display("rotator_lane_tb: reading %s", path);
    $readmemh(path, vectors);

    // Count the vectors that were loaded
    cycles = 0;
    while (cycles < DEPTH && vectors[cycles].present === 1'b1) begin
      cycles++;
    end

    rst = 1'b1;
    sample = '0;
    sample_valid = 1'b0;
    coef = '0;
    checks = 0;
    mismatches = 0;

    // Check the outputs of each cycle, then drive its inputs
    @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (vectors[cycle].check_valid && result_valid !== vectors[cycle].expected_valid) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("rotator_lane_tb: cycle %0d result_valid %b, expected %b", cycle, result_valid, vectors[cycle].expected_valid);
        end
      end
      if (vectors[cycle].check_result && result !== vectors[cycle].expected_result) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("rotator_lane_tb: cycle %0d result %h, expected %h", cycle, result, vectors[cycle].expected_result);
        end
      end
      checks += int'(vectors[cycle].check_valid) + int'(vectors[cycle].check_result);
      if (cycle % 1000 == 0) begin
        $display("rotator_lane_tb: cycle %0d of %0d", cycle, cycles);
      end

      rst = vectors[cycle].rst;
      sample = vectors[cycle].sample;
      sample_valid = vectors[cycle].sample_valid;
      coef = vectors[cycle].coef;
      @(negedge clk);
    end

    $display("rotator_lane_tb: %0d cycles, %0d checks, %0d mismatches", cycles, checks, mismatches);
    if (cycles == 0 || checks == 0 || mismatches != 0) begin
      $fatal(1, "rotator_lane_tb: FAIL");
    end
    $display("rotator_lane_tb: PASS");
    $finish;
  end

endmodule
