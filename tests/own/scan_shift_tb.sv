// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int COMPARED = 256;

  logic       core_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  int   length [CHAINS];
  bit   pattern [CHAINS][$];
  bit   [15:0] lfsr [CHAINS];
  int   compared [CHAINS];
  int   wrong [CHAINS];
  int   unknown [CHAINS];
  int   longest;
  int   failures;
  int   leaks [CHAINS];
  int   spare_quiet;
  int   other_quiet;

  // Hold the block in shift mode with the functional inputs quiet
  whinchat_sopt dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .in_data        ('0),
    .in_valid       (1'b0),
    .out_data       (),
    .out_valid      (),
    .eq_data        ('0),
    .eq_valid       (1'b0),
    .ring_in_data   ('0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (),
    .ring_out_frame (),
    .scan_en        (scan_en),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Count the clock edges at every flop of the netlist
  scan_shift_clocks clocks ();

  // Step the next pattern bit of a chain
  function automatic bit next_bit(int chain);
    bit feedback;
    feedback = lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10];
    lfsr[chain] = {lfsr[chain][14:0], feedback};
    return feedback;
  endfunction

  initial begin
    // Read the chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flops;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), flops)) begin
        $fatal(1, "no +length%0d", chain);
      end
      length[chain] = flops;
      longest = (length[chain] > longest) ? length[chain] : longest;
      lfsr[chain] = 16'hace1 + 16'(chain * 4099);
      compared[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      leaks[chain] = 0;
    end
    $display("shifting %0d cycles at 10 ns on both clocks", longest + COMPARED);

    // Shift, and compare each bit that has passed the whole chain
    // SDFH has only QN, so a chain of odd length returns the pattern inverted.
    for (int cycle = 0; cycle < longest + COMPARED; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back(next_bit(chain));
        scan_in[chain] = pattern[chain][cycle];
      end
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        bit expected;
        sent = cycle - length[chain];
        if (sent < 0 || sent >= COMPARED) continue;
        expected = pattern[chain][sent] ^ length[chain][0];
        compared[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
        end else if (scan_out[chain] != expected) begin
          wrong[chain]++;
        end
      end

      // Drop scan_en between the edges, where scan_out must be low whatever the chain holds
      scan_en = 1'b0;
      #0.5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (scan_out[chain] !== 1'b0) leaks[chain]++;
      end
      scan_en = 1'b1;
      #0.5 core_clk = 1'b1;
      ring_clk = 1'b1;
      #5 core_clk = 1'b0;
      ring_clk = 1'b0;
    end

    // Report each chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit ok;
      ok = compared[chain] == COMPARED && wrong[chain] == 0 && unknown[chain] == 0 && leaks[chain] == 0;
      failures += ok ? 0 : 1;
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong, %0d unknown, %0d high with scan_en low, %s",
               chain, length[chain], compared[chain], wrong[chain], unknown[chain], leaks[chain], ok ? "pass" : "FAIL");
    end

    // Report the flops whose clock pin never rose
    // The spare flops have their clock pin tied low until an ECO takes them, so they are counted and pass.
    spare_quiet = 0;
    other_quiet = 0;
    for (int flop = 0; flop < clocks.FLOPS; flop++) begin
      if (clocks.edges[flop] != 0) continue;
      if (clocks.names[flop].substr(0, 5) == "spare_") begin
        spare_quiet++;
      end else begin
        other_quiet++;
        if (other_quiet <= 20) $display("no clock edge at %s", clocks.names[flop]);
      end
    end
    $display("spare flops without a clock: %0d (spare_*)", spare_quiet);
    $display("other flops without a clock: %0d of %0d, %s", other_quiet, clocks.FLOPS, other_quiet == 0 ? "pass" : "FAIL");
    if (failures != 0 || other_quiet != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains, %0d flops without a clock", failures, CHAINS, other_quiet);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
