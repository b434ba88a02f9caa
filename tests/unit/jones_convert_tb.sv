// Conversion pipeline testbench

module jones_convert_tb;

  localparam int LANES = 4;
  localparam int DEPTH = 8192;

  typedef struct packed {
    logic         present;
    logic         check;
    logic         cfg_identity;
    logic [2:0]   spare;
    logic [65:0]  angle;
    logic [127:0] expected_coef;
  } convert_vector_t;

  convert_vector_t vectors [DEPTH];

  logic                 clk;
  logic [65:0]          angle;
  logic                 cfg_identity;
  logic [128*LANES-1:0] coef;

  jones_convert #(
    .LANES(LANES)
  ) dut (
    .clk         (clk),
    .rst         (1'b0),
    .scan_en     (1'b0),
    .angle       (angle),
    .cfg_identity(cfg_identity),
    .coef        (coef)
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
      path = "tests/cases/unit/jones_convert.hex";
    end
    $display("jones_convert_tb: reading %s", path);
    $readmemh(path, vectors);

    // Count the vectors that were loaded
    cycles = 0;
    while (cycles < DEPTH && vectors[cycles].present === 1'b1) begin
      cycles++;
    end

    angle = '0;
    cfg_identity = 1'b0;
    checks = 0;
    mismatches = 0;

    // Check every lane copy of each cycle, then drive its inputs
    @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (vectors[cycle].check) begin
        for (int lane = 0; lane < LANES; lane++) begin
          checks++;
          if (coef[128*lane +: 128] !== vectors[cycle].expected_coef) begin
            mismatches++;
            if (mismatches <= 10) begin
              $display("jones_convert_tb: cycle %0d lane %0d coef %h, expected %h", cycle, lane, coef[128*lane +: 128], vectors[cycle].expected_coef);
            end
          end
        end
      end
      if (cycle % 1000 == 0) begin
        $display("jones_convert_tb: cycle %0d of %0d", cycle, cycles);
      end

      angle = vectors[cycle].angle;
      cfg_identity = vectors[cycle].cfg_identity;
      @(negedge clk);
    end

    $display("jones_convert_tb: %0d cycles, %0d checks, %0d mismatches", cycles, checks, mismatches);
    if (cycles == 0 || checks == 0 || mismatches != 0) begin
      $fatal(1, "jones_convert_tb: FAIL");
    end
    $display("jones_convert_tb: PASS");
    $finish;
  end

endmodule
