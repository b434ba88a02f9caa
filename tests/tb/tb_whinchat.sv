// Whinchat-SOPT top-level testbench

module tb_whinchat;

  // Lane count of the sign-off bench, or the one that TB_LANES gives
`ifdef TB_LANES
  localparam int LANES = `TB_LANES;
`else
  localparam int LANES = 3;
`endif
  localparam int IN_BITS = 28 * LANES;
  localparam int OUT_BITS = 32 * LANES;
  localparam int MAX_CYCLES = 20000;
  localparam real RING_PERIOD_NS = 4.0;

  // Reset timing of the ports, in cycles of the port's own clock, counted
  // from the first cycle in which the pin is low (close) or high (open)
  localparam int CORE_CLOSE_CYCLES = 3;
  localparam int CORE_OPEN_CYCLES = 4;
  localparam int RING_CLOSE_CYCLES = 3;
  localparam int RING_PARSE_CYCLES = 4;
  localparam int RING_OPEN_CYCLES = 5;
  localparam int RING_FORWARD_CYCLES = 2;
  localparam int SHADOW_WAIT_RING_CYCLES = 40;

  // The core copy of the registers is reset with the core and reloaded by a
  // handshake that runs every 16 core cycles from the ring's release. The
  // bench releases core reset on a fixed phase of that round, so the copy
  // takes the set's registers in a fixed cycle of the set, which the model
  // applies (SHADOW_LOAD_CYCLE in model/scenarios.py).
  localparam int SHADOW_ROUND_CYCLES = 16;

  // Loop latency of the plan, and the specification's ceiling
  localparam int PLAN_LOOP_LATENCY = 21;
  localparam int SPEC_LOOP_LATENCY = 24;

  localparam int ROTATOR_LATENCY = 5;
  localparam int REPORTED_MISMATCHES = 8;

  // Register addresses
  localparam logic [2:0] REG_NOISE = 3'd0;
  localparam logic [2:0] REG_WINDOW = 3'd1;
  localparam logic [2:0] REG_DELAY = 3'd2;
  localparam logic [2:0] REG_BYPASS = 3'd3;
  localparam logic [2:0] REG_STATUS = 3'd4;

  // Ports
  logic                core_clk = 1'b0;
  logic                ring_clk = 1'b0;
  logic                core_rst_n = 1'b0;
  logic                ring_rst_n = 1'b0;
  logic [IN_BITS-1:0]  in_data = '0;
  logic                in_valid = 1'b0;
  logic [OUT_BITS-1:0] out_data;
  logic                out_valid;
  logic [63:0]         eq_data;
  logic                eq_valid;
  logic [7:0]          ring_in_data = '0;
  logic                ring_in_frame = 1'b0;
  logic [7:0]          ring_out_data;
  logic                ring_out_frame;
  logic                scan_en = 1'b0;
  logic                test_mode = 1'b0;
  logic [7:0]          scan_in = '0;
  logic [7:0]          scan_out;

  // A netlist has no LANES parameter, so the sign-off bench sets none
`ifdef TB_LANES
  whinchat_sopt #(.LANES(LANES)) dut (
`else
  whinchat_sopt dut (
`endif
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
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks
  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // The block changes its outputs on rising edges. The bench drives and
  // reads every port on falling edges, and its tasks change the stream's
  // control flags on rising edges, so that no two processes race.
  longint core_cycle = 0;
  longint ring_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Equalizer in the loop, or returns of the bench's own. It restarts with
  // the core, whose symbol phase restarts at reset.
  logic        in_reset = 1'b1;
  int          equalizer_delay = 59;
  logic        equalizer_odd = 1'b0;
  logic [63:0] loop_eq_data;
  logic        loop_eq_valid;
  logic        own_returns = 1'b0;
  logic [63:0] own_eq_data = '0;
  logic        own_eq_valid = 1'b0;

  tb_equalizer #(.LANES(LANES)) equalizer (
    .clk          (core_clk),
    .restart      (in_reset),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .delay_cycles (equalizer_delay),
    .odd_symbols  (equalizer_odd),
    .eq_data      (loop_eq_data),
    .eq_valid     (loop_eq_valid)
  );

  // Returns that the set marks as missing are dropped
  logic returns_allowed = 1'b1;

  assign eq_data = own_returns ? own_eq_data : loop_eq_data;
  assign eq_valid = own_returns ? own_eq_valid : loop_eq_valid & returns_allowed;

  // Results
  string test_name = "workload";
  int    errors = 0;
  int    mismatches = 0;
  int    equalizer_mismatches = 0;
  int    compared = 0;
  logic  finished = 1'b0;

  task automatic fail(input string message);
    if (finished)
      return;
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", core_cycle, message);
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("%s: %0d cycles compared, %0d output mismatches, %0d equalizer mismatches, %0d other errors",
             test_name, compared, mismatches, equalizer_mismatches, errors);
    if (errors == 0 && mismatches == 0 && equalizer_mismatches == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
    forever @(posedge core_clk);
  endtask

  // Watchdog
  longint watchdog_cycles = 300000;

  always @(posedge core_clk) begin
    if (core_cycle > watchdog_cycles) begin
      fail("watchdog expired");
      finish_run();
    end
  end

  // Vector sets
  logic [31:0]  set_config [0:15];
  logic [IN_BITS+3:0]  set_in [0:MAX_CYCLES-1];
  logic [OUT_BITS+3:0] set_out [0:MAX_CYCLES-1];
  logic [67:0]  set_eq [0:MAX_CYCLES-1];
  int           set_cycles = 0;
  logic         set_has_eq = 1'b0;
  string        set_name = "";

  logic [19:0]  config_q;
  logic [19:0]  config_r;
  logic [1:0]   config_window;
  logic         config_track;
  logic [10:0]  config_delay;
  logic         config_slot;
  logic [2:0]   config_bypass;

  task automatic load_set(input string name);
    string base;
    string folder;
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases";
    base = {folder, "/", name};
    set_name = name;
    for (int index = 0; index < 16; index++)
      set_config[index] = '0;

    // Mark every line, so that a short or missing file is seen
    for (int index = 0; index < MAX_CYCLES; index++) begin
      set_in[index] = {3'b111, {IN_BITS + 1{1'b0}}};
      set_out[index] = {3'b111, {OUT_BITS + 1{1'b0}}};
      set_eq[index] = {3'b111, 65'd0};
    end

    $readmemh({base, "_cfg.hex"}, set_config);
    set_cycles = set_config[0];
    if (set_cycles <= 0 || set_cycles > MAX_CYCLES) begin
      fail($sformatf("vector set %s missing or too long (%0d cycles)", name, set_cycles));
      finish_run();
    end
    $readmemh({base, "_in.hex"}, set_in, 0, set_cycles - 1);
    $readmemh({base, "_out.hex"}, set_out, 0, set_cycles - 1);
    $readmemh({base, "_eq.hex"}, set_eq, 0, set_cycles - 1);
    set_has_eq = set_eq[0][67:65] == 3'b000;
    if (set_in[set_cycles - 1][IN_BITS+3:IN_BITS+1] != 3'b000
        || set_out[set_cycles - 1][OUT_BITS+3:OUT_BITS+2] != 2'b00) begin
      fail($sformatf("vector set %s: input or expected file shorter than %0d cycles", name, set_cycles));
      finish_run();
    end

    config_q = set_config[1][19:0];
    config_r = set_config[2][19:0];
    config_window = set_config[3][1:0];
    config_track = set_config[4][0];
    config_delay = set_config[5][10:0];
    config_slot = set_config[6][0];
    config_bypass = {set_config[9][0], set_config[8][0], set_config[7][0]};
    $display("set %s: %0d cycles, D %0d, slot %0d, window code %0d, tracking %0d, bypass %03b, equalizer %0d cycles%s%s",
             name, set_cycles, config_delay, config_slot, config_window, config_track, config_bypass,
             set_config[10], set_config[11][0] ? string'(" odd") : string'(""),
             set_has_eq ? string'(", returns compared") : string'(""));
  endtask

  // Ring frames
  logic [7:0] sent_bytes [0:15];
  logic [7:0] seen_bytes [0:31];
  int         seen_length = 0;
  int         frames_seen = 0;
  longint     seen_start = 0;
  longint     sent_start = 0;
  logic       collecting = 1'b0;
  logic       ring_quiet = 1'b0;

  // Collect forwarded frames at the ring output
  always @(negedge ring_clk) begin
    if (ring_out_frame === 1'b1) begin
      if (!collecting) begin
        collecting <= 1'b1;
        seen_start <= ring_cycle;
        seen_length <= 1;
        seen_bytes[0] <= ring_out_data;
      end else begin
        if (seen_length < 32)
          seen_bytes[seen_length] <= ring_out_data;
        seen_length <= seen_length + 1;
      end
      if (ring_quiet)
        fail("ring_out_frame high while the ring must forward nothing");
    end else begin
      if (ring_out_frame !== 1'b0 && ring_rst_n === 1'b1)
        fail("ring_out_frame unknown");
      if (collecting)
        frames_seen <= frames_seen + 1;
      collecting <= 1'b0;
    end
  end

  function automatic int register_length(input logic [2:0] address);
    case (address)
      REG_NOISE:  return 5;
      REG_DELAY:  return 2;
      REG_STATUS: return 2;
      default:    return 1;
    endcase
  endfunction

  // Send bytes 0 to length - 1 of sent_bytes as one frame, then one idle cycle
  task automatic ring_send(input int length);
    for (int index = 0; index < length; index++) begin
      @(negedge ring_clk);
      if (index == 0)
        sent_start = ring_cycle;
      ring_in_frame <= 1'b1;
      ring_in_data <= sent_bytes[index];
    end
    @(negedge ring_clk);
    ring_in_frame <= 1'b0;
    ring_in_data <= '0;
  endtask

  // Send one frame and check its forwarded copy, which is returned
  task automatic ring_access(input logic [7:0] hop, input logic write, input logic [2:0] address,
                             input logic [39:0] value, output logic [39:0] forwarded);
    int length;
    int frames_before;
    length = register_length(address);
    sent_bytes[0] = hop;
    sent_bytes[1] = {write, 4'b0, address};
    for (int index = 0; index < length; index++)
      sent_bytes[2 + index] = value[8*index +: 8];
    frames_before = frames_seen;
    forwarded = '0;
    ring_send(2 + length);
    for (int wait_cycles = 0; frames_seen == frames_before; wait_cycles++) begin
      @(negedge ring_clk);
      if (wait_cycles > 32) begin
        fail($sformatf("ring frame to hop %0d address %0d was not forwarded", hop, address));
        return;
      end
    end
    if (seen_length != 2 + length)
      fail($sformatf("forwarded frame has %0d bytes, sent %0d", seen_length, 2 + length));
    if (seen_start - sent_start != RING_FORWARD_CYCLES)
      fail($sformatf("ring forwarding took %0d cycles", seen_start - sent_start));
    if (seen_bytes[0] !== hop - 8'd1)
      fail($sformatf("forwarded hop count %0d after %0d", seen_bytes[0], hop));
    if (seen_bytes[1] !== sent_bytes[1])
      fail($sformatf("forwarded command %h, sent %h", seen_bytes[1], sent_bytes[1]));
    for (int index = 0; index < length; index++)
      forwarded[8*index +: 8] = seen_bytes[2 + index];
    if ((write || hop != 0) && forwarded !== value)
      fail($sformatf("forwarded data %h, sent %h", forwarded, value));
  endtask

  task automatic ring_write(input logic [2:0] address, input logic [39:0] value);
    logic [39:0] forwarded;
    ring_access(8'd0, 1'b1, address, value, forwarded);
  endtask

  task automatic ring_read_check(input logic [2:0] address, input logic [39:0] expected);
    logic [39:0] forwarded;
    ring_access(8'd0, 1'b0, address, '0, forwarded);
    if (forwarded !== expected)
      fail($sformatf("register %0d reads %h, expected %h", address, forwarded, expected));
  endtask

  function automatic logic [39:0] noise_value();
    return {config_r, config_q};
  endfunction

  function automatic logic [39:0] window_value(input logic [1:0] code, input logic track);
    return {37'd0, track, code};
  endfunction

  function automatic logic [39:0] delay_value(input logic [10:0] delay, input logic slot);
    return {28'd0, slot, delay};
  endfunction

  task automatic wait_shadow();
    repeat (SHADOW_WAIT_RING_CYCLES) @(negedge ring_clk);
  endtask

  // Write and read back the registers of the loaded set
  task automatic write_configuration();
    ring_write(REG_NOISE, noise_value());
    ring_write(REG_WINDOW, window_value(config_window, config_track));
    ring_write(REG_DELAY, delay_value(config_delay, config_slot));
    ring_write(REG_BYPASS, {37'd0, config_bypass});
    ring_read_check(REG_NOISE, noise_value());
    ring_read_check(REG_WINDOW, window_value(config_window, config_track));
    ring_read_check(REG_DELAY, delay_value(config_delay, config_slot));
    ring_read_check(REG_BYPASS, {37'd0, config_bypass});
    wait_shadow();
  endtask

  // Stream state
  int     line = 0;
  logic   streaming = 1'b0;
  logic   comparing = 1'b0;
  logic   wrapping = 1'b0;
  logic   checking_ports = 1'b0;
  logic   expect_double = 1'b0;
  int     open_cycles = 0;
  logic [IN_BITS:0] input_history [0:7];
  logic [OUT_BITS-1:0] last_valid_out = '0;
  logic   out_phase = 1'b0;

  // Residual at the pins: squared distance of the on-time components from
  // their decisions, averaged over blocks of 1024 cycles
  longint residual_sum = 0;
  longint residual_count = 0;
  real    residual_block [0:63];
  int     residual_blocks = 0;

  function automatic int decision_error(input logic [7:0] component);
    int value;
    int level;
    value = $signed(component);
    if (value >= 64)
      level = 96;
    else if (value >= 0)
      level = 32;
    else if (value >= -64)
      level = -32;
    else
      level = -96;
    return (value - level) * (value - level);
  endfunction

  function automatic logic [OUT_BITS-1:0] doubled(input logic [IN_BITS-1:0] sample);
    logic [OUT_BITS-1:0] result;
    for (int part = 0; part < 4 * LANES; part++)
      result[8*part +: 8] = {sample[7*part +: 7], 1'b0};
    return result;
  endfunction

  logic segment_valid_seen = 1'b0;

  task automatic compare_line(input int index);
    logic [OUT_BITS-1:0] expected_data;
    logic                expected_valid;
    if (index == 0)
      segment_valid_seen = 1'b0;
    expected_data = set_out[index][OUT_BITS-1:0];
    expected_valid = set_out[index][OUT_BITS];
    compared++;

    // out_data has no defined value before the first valid sample after reset
    if (expected_valid)
      segment_valid_seen = 1'b1;
    if (out_valid !== expected_valid || (segment_valid_seen && out_data !== expected_data)) begin
      mismatches++;
      if (mismatches <= REPORTED_MISMATCHES)
        $display("MISMATCH %s line %0d cycle %0d: out_valid %b out_data %h, expected %b %h",
                 set_name, index, core_cycle, out_valid, out_data, expected_valid, expected_data);
    end

    // The returns of the previous cycle, against the model's equalizer
    if (set_has_eq && index >= 1 && set_eq[index - 1][64:0] !== {eq_valid, eq_data}
        && !(set_eq[index - 1][64] == 1'b0 && eq_valid === 1'b0)) begin
      equalizer_mismatches++;
      if (equalizer_mismatches <= REPORTED_MISMATCHES)
        $display("EQUALIZER MISMATCH %s line %0d: %b %h, model %b %h", set_name, index - 1,
                 eq_valid, eq_data, set_eq[index - 1][64], set_eq[index - 1][63:0]);
    end
  endtask

  // Input history, sampled where the block samples it
  always @(posedge core_clk) begin
    input_history[0] <= {in_valid, in_data};
    for (int stage = 1; stage < 8; stage++)
      input_history[stage] <= input_history[stage - 1];
  end

  // Drive the stream, compare the outputs and watch the port rules
  always @(negedge core_clk) begin
    if (streaming && comparing && line < set_cycles)
      compare_line(line);

    // Outputs are never unknown once reset has acted
    if (!in_reset && ($isunknown(out_valid) || (out_valid === 1'b1 && $isunknown(out_data))))
      fail("unknown output");

    // out_valid follows in_valid, and out_data holds while out_valid is low
    open_cycles <= in_reset ? 0 : open_cycles + 1;
    if (!in_reset && checking_ports && open_cycles > ROTATOR_LATENCY) begin
      if (out_valid !== input_history[ROTATOR_LATENCY - 1][IN_BITS])
        fail($sformatf("out_valid %b, in_valid five cycles before %b", out_valid,
                       input_history[ROTATOR_LATENCY - 1][IN_BITS]));
      if (out_valid === 1'b0 && out_data !== last_valid_out)
        fail("out_data changed while out_valid is low");
      if (expect_double && out_valid === 1'b1
          && out_data !== doubled(input_history[ROTATOR_LATENCY - 1][IN_BITS-1:0]))
        fail($sformatf("out_data %h is not twice the input %h", out_data,
                       input_history[ROTATOR_LATENCY - 1][IN_BITS-1:0]));
    end
    if (out_valid === 1'b1 || in_reset)
      last_valid_out <= out_data;

    // Residual of the on-time lanes
    if (out_valid === 1'b1 && !in_reset) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if ((LANES * int'(out_phase) + lane) % 2 == 0) begin
          for (int part = 0; part < 4; part++)
            residual_sum += decision_error(out_data[32*lane + 8*part +: 8]);
          residual_count += 4;
        end
      end
      if (LANES % 2 == 1)
        out_phase <= ~out_phase;
    end
    if (in_reset)
      out_phase <= 1'b0;

    if (streaming) begin
      if (line < set_cycles) begin
        {in_valid, in_data} <= set_in[line][IN_BITS:0];
        returns_allowed <= !set_has_eq || set_eq[line][64];
        line <= line + 1;
      end else if (wrapping) begin
        {in_valid, in_data} <= set_in[0][IN_BITS:0];
        line <= 1;
      end else begin
        in_valid <= 1'b0;
      end
    end
  end

  // Close a residual block and report progress
  task automatic residual_report();
    real mean;
    if (finished)
      return;
    mean = residual_count > 0 ? real'(residual_sum) / real'(residual_count) : 0.0;
    if (residual_blocks < 64)
      residual_block[residual_blocks] = mean;
    residual_blocks++;
    $display("%s cycle %0d: line %0d, mean squared residual %0.2f, %0d mismatches",
             set_name, core_cycle, line, mean, mismatches);
    residual_sum = 0;
    residual_count = 0;
  endtask

  task automatic run_cycles(input int cycles);
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(posedge core_clk);
      if (cycle % 1024 == 0)
        residual_report();
    end
  endtask

  task automatic run_to_end();
    run_cycles(set_cycles - line + 1);
  endtask

  // Core reset in mid-traffic with the port checks of its entry
  task automatic core_reset_enter(input int close_cycles = CORE_CLOSE_CYCLES);
    @(negedge core_clk);
    #(period_ns / 4.0);
    core_rst_n <= 1'b0;
    repeat (close_cycles) @(posedge core_clk);
    streaming <= 1'b0;
    comparing <= 1'b0;
    checking_ports <= 1'b0;
    in_reset <= 1'b1;

    // Keep offering samples; none may be taken
    @(negedge core_clk);
    if (out_valid !== 1'b0)
      fail($sformatf("out_valid high %0d cycles after core_rst_n fell", close_cycles));
    in_valid <= 1'b1;
    in_data <= {LANES{7'h15, 7'h2A, 7'h15, 7'h2A}};
  endtask

  // Release core reset and start the set in the first accepted cycle
  // A shorter opening releases the pin later by the difference, so that the
  // set still starts on the same phase of the shadow round.
  task automatic core_reset_release_and_stream(input int open_cycles = CORE_OPEN_CYCLES);
    @(negedge core_clk);
    while ((core_cycle + open_cycles - CORE_OPEN_CYCLES) % SHADOW_ROUND_CYCLES != 0)
      @(negedge core_clk);
    core_rst_n <= 1'b1;
    for (int cycle = 1; cycle < open_cycles; cycle++) begin
      @(negedge core_clk);
      if (out_valid !== 1'b0)
        fail("out_valid high during core reset");
    end

    // Offer a sample in the last cycle in reset; it must not be taken
    in_valid <= 1'b1;
    in_data <= {LANES{7'h3F, 7'h41, 7'h3F, 7'h41}};
    @(posedge core_clk);
    in_reset <= 1'b0;
    line = 0;
    streaming <= 1'b1;
    comparing <= 1'b1;
    checking_ports <= 1'b1;
  endtask

  task automatic hold_core_in_reset(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      if (out_valid !== 1'b0)
        fail("out_valid high during core reset");
    end
  endtask

  // Hand the input port from the stream back to the calling task
  task automatic stop_stream();
    @(posedge core_clk);
    streaming <= 1'b0;
    comparing <= 1'b0;
    @(negedge core_clk);
    in_valid <= 1'b0;
  endtask

  // Load a set, write its registers with the core in reset, and stream it
  // A window code of 0 to 3 replaces the set's own in the registers.
  task automatic start_set(input string name, input int window_code = -1);
    if (streaming)
      stop_stream();
    load_set(name);
    if (window_code >= 0) begin
      config_window = 2'(window_code);
      $display("set %s: WINDOW code %0d written in place of the set's", name, window_code);
    end
    if (core_rst_n)
      core_reset_enter();
    equalizer_delay = set_config[10];
    equalizer_odd = set_config[11][0];
    write_configuration();
    core_reset_release_and_stream();
    residual_blocks = 0;
  endtask

  // Judge the residual of the last block against the mean squared limit
  real residual_limit = 64.0;

  task automatic check_settled(input real limit);
    real last;
    if (residual_blocks < 2) begin
      fail("too few residual blocks to judge settling");
      return;
    end
    last = residual_block[(residual_blocks - 1) % 64];
    $display("%s: residual of the last block %0.2f, limit %0.2f", set_name, last, limit);
    if (last > limit)
      fail($sformatf("residual %0.2f did not settle below %0.2f", last, limit));
  endtask

  // Judge that the residual fell from its largest value to the end
  task automatic check_residual_falls(input real ratio);
    real largest;
    real last;
    largest = 0.0;
    for (int block = 0; block < residual_blocks && block < 64; block++)
      if (residual_block[block] > largest)
        largest = residual_block[block];
    last = residual_block[(residual_blocks - 1) % 64];
    $display("%s: residual largest %0.2f, last %0.2f", set_name, largest, last);
    if (!(last * ratio < largest))
      fail($sformatf("residual did not fall by %0.1f times", ratio));
  endtask

  // Constant input X = 48, Y = 48 on every lane
  localparam logic [IN_BITS-1:0] LATENCY_SAMPLE = {LANES{7'd0, 7'd48, 7'd0, 7'd48}};

  // Output held low from the close of the port to the first accepted sample
  logic expect_quiet = 1'b0;

  always @(negedge core_clk) begin
    if (expect_quiet && out_valid !== 1'b0)
      fail("out_valid high between the close of core reset and the first accepted sample");
  end

  // Restart the core under a constant input: the pin low for the given
  // number of cycles, or the full entry for 0, then the first samples of the release
  task automatic latency_restart(input int reset_cycles, input logic [IN_BITS-1:0] sample);
    if (reset_cycles == 0) begin
      core_reset_enter();
      expect_quiet <= 1'b1;
    end else begin
      // Offer other samples from the fall of the pin, which must never be valid at the output
      @(negedge core_clk);
      core_rst_n <= 1'b0;
      in_reset <= 1'b1;
      in_data <= {LANES{7'h11, 7'h6C, 7'h27, 7'h52}};
      fork
        begin
          repeat (CORE_CLOSE_CYCLES) @(negedge core_clk);
          expect_quiet <= 1'b1;
        end
      join_none
      repeat (reset_cycles - 1) @(negedge core_clk);
    end
    @(negedge core_clk);
    core_rst_n <= 1'b1;
    in_valid <= 1'b0;
    repeat (CORE_OPEN_CYCLES - 1) @(negedge core_clk);

    // Offer a sample in the last cycle in reset and another in the first
    // accepted cycle; the angles are zero, so the taken one comes out doubled
    in_valid <= 1'b1;
    in_data <= {LANES{7'h3F, 7'h41, 7'h3F, 7'h41}};
    @(negedge core_clk);
    in_reset <= 1'b0;
    in_data <= {LANES{7'h05, 7'h7A, 7'h0C, 7'h33}};
    @(negedge core_clk);

    in_data <= sample;
    repeat (ROTATOR_LATENCY - 2) @(negedge core_clk);
    if (out_valid !== 1'b0)
      fail("a sample offered in the last cycle of core reset was taken");
    expect_quiet <= 1'b0;
    @(negedge core_clk);
    if (out_valid !== 1'b1 || out_data !== doubled({LANES{7'h05, 7'h7A, 7'h0C, 7'h33}}))
      fail($sformatf("first accepted sample gave out_valid %b out_data %h", out_valid, out_data));

    // No window closes for long after reset, so the next outputs are doubled too
    for (int cycle = 0; cycle < 16; cycle++) begin
      @(negedge core_clk);
      if (out_data !== doubled(sample)) begin
        fail($sformatf("output %0d after core reset is %h, not twice the input", cycle + 1, out_data));
        break;
      end
    end
  endtask

  int window_first_place = -1;

  // Loop latency: a single counted pair in a stretch of windows, at each of
  // 16 places in turn, with a constant input, so that the first changed
  // output marks the correction
  task automatic measure_latency();
    int delays [0:15];
    int shortest;
    logic [OUT_BITS-1:0] settled;
    longint pulse_cycle;
    config_q = 20'h00010;
    config_r = 20'h10000;
    config_window = 2'd0;
    config_track = 1'b1;
    config_delay = 11'd64;
    config_slot = 1'b0;
    config_bypass = 3'b000;
    set_name = "latency";
    write_configuration();
    own_returns = 1'b1;
    for (int place = 0; place < 16; place++) begin
      // Pulse the reset for 1 to 4 cycles under traffic, after a correction
      latency_restart(place == 0 ? 0 : 1 + place % 4, LATENCY_SAMPLE);
      repeat (184 + place) @(negedge core_clk);

      // Return X = 127 alone, at right angles on the sphere to the sample
      settled = out_data;
      pulse_cycle = core_cycle;
      own_eq_valid <= 1'b1;
      own_eq_data <= {32'd0, 32'h0000007F};
      @(negedge core_clk);
      own_eq_valid <= 1'b0;
      own_eq_data <= '0;
      delays[place] = -1;
      for (int cycle = 1; cycle < 80; cycle++) begin
        if (out_data !== settled) begin
          delays[place] = core_cycle - pulse_cycle;
          break;
        end
        @(negedge core_clk);
      end
      $display("latency: pair at place %0d, first corrected output %0d cycles later", place, delays[place]);
      if (delays[place] < 0)
        fail($sformatf("no correction seen for the pair at place %0d", place));
    end
    own_returns = 1'b0;

    // The 16 places must give 16 consecutive delays
    shortest = 1000;
    foreach (delays[place])
      if (delays[place] >= 0 && delays[place] < shortest)
        shortest = delays[place];
    for (int offset = 0; offset < 16; offset++) begin
      int found;
      found = 0;
      foreach (delays[place])
        if (delays[place] == shortest + offset)
          found++;
      if (found != 1)
        fail($sformatf("no window of 16 pairs: delay %0d seen %0d times", shortest + offset, found));
    end
    foreach (delays[place])
      if (delays[place] == shortest + 15)
        window_first_place = place;
    if (shortest < 1000)
      $display("FIGURE loop_latency_cycles %0d", shortest);
    if (shortest != PLAN_LOOP_LATENCY)
      fail($sformatf("loop latency %0d cycles, the plan gives %0d", shortest, PLAN_LOOP_LATENCY));
    if (shortest > SPEC_LOOP_LATENCY)
      fail($sformatf("loop latency %0d cycles exceeds %0d", shortest, SPEC_LOOP_LATENCY));
  endtask

  // Window sums at their limits. A whole window of pairs at right angles on
  // the sphere to a full-scale input drives E3 far past 20 bits, so two
  // return levels beyond the limit must give the same corrected outputs,
  // and a level below it must not.
  localparam logic [IN_BITS-1:0] FULL_SCALE_SAMPLE = {LANES{7'd0, 7'd63, 7'd0, 7'd63}};
  localparam int TRACE_CYCLES = 64;

  typedef logic [OUT_BITS-1:0] trace_t [0:TRACE_CYCLES-1];

  task automatic saturation_trial(input logic [31:0] pair, output trace_t trace);
    latency_restart(1 + window_first_place % 4, FULL_SCALE_SAMPLE);
    repeat (184 + window_first_place) @(negedge core_clk);
    own_eq_valid <= 1'b1;
    own_eq_data <= {32'd0, pair};
    repeat (16) @(negedge core_clk);
    own_eq_valid <= 1'b0;
    own_eq_data <= '0;
    for (int cycle = 0; cycle < TRACE_CYCLES; cycle++) begin
      @(negedge core_clk);
      trace[cycle] = out_data;
    end
  endtask

  function automatic int trace_differences(input trace_t first, input trace_t second);
    int count;
    count = 0;
    for (int cycle = 0; cycle < TRACE_CYCLES; cycle++)
      if (first[cycle] !== second[cycle])
        count++;
    return count;
  endfunction

  task automatic check_saturation();
    trace_t high;
    trace_t lower;
    trace_t below;
    if (window_first_place < 0) begin
      fail("no first place of a window from the latency run");
      return;
    end
    own_returns = 1'b1;

    // X alone gives a positive E3, Y alone a negative one
    for (int sign = 0; sign < 2; sign++) begin
      int shift;
      shift = sign == 0 ? 0 : 16;
      saturation_trial(32'h7F7F << shift, high);
      saturation_trial(32'h5A5A << shift, lower);
      saturation_trial(32'h3C3C << shift, below);
      $display("saturation: E3 %s, %0d outputs differ between levels 127 and 90, %0d between 127 and 60",
               sign == 0 ? "positive" : "negative", trace_differences(high, lower), trace_differences(high, below));
      if (high[TRACE_CYCLES - 1] === doubled(FULL_SCALE_SAMPLE))
        fail("no correction seen after a window of pairs at full scale");
      if (trace_differences(high, lower) != 0)
        fail("window sums beyond the 20-bit limit gave different corrections");
      if (trace_differences(high, below) == 0)
        fail("a window sum below the limit gave the correction of a saturated one");
    end
    own_returns = 1'b0;
  endtask

  // One-cycle core resets placed at each cycle after the last pair of a
  // window, so that one of them meets its correction in flight. The angles
  // and rates must restart from zero, which the doubled outputs after each
  // release show.
  localparam int IN_FLIGHT_OFFSETS = 24;

  task automatic check_reset_in_flight();
    if (window_first_place < 0) begin
      fail("no first place of a window from the latency run");
      return;
    end
    own_returns = 1'b1;
    latency_restart(1, LATENCY_SAMPLE);
    for (int offset = 0; offset < IN_FLIGHT_OFFSETS; offset++) begin
      repeat (184 + window_first_place + 15) @(negedge core_clk);
      own_eq_valid <= 1'b1;
      own_eq_data <= {32'd0, 32'h0000007F};
      @(negedge core_clk);
      own_eq_valid <= 1'b0;
      own_eq_data <= '0;
      repeat (offset) @(negedge core_clk);
      latency_restart(1, LATENCY_SAMPLE);
    end
    $display("reset in flight: %0d one-cycle resets after a correcting pair", IN_FLIGHT_OFFSETS);
    own_returns = 1'b0;
  endtask

  // Start time of each cycle, and the core cycle in progress at each ring edge
  localparam int EDGE_HISTORY = 1024;

  realtime ring_start_time [0:EDGE_HISTORY-1];
  longint  ring_start_core [0:EDGE_HISTORY-1];
  realtime core_start_time [0:EDGE_HISTORY-1];

  always @(posedge ring_clk) begin
    ring_start_time[(ring_cycle + 1) % EDGE_HISTORY] = $realtime;
    ring_start_core[(ring_cycle + 1) % EDGE_HISTORY] = core_cycle;
  end

  always @(posedge core_clk) core_start_time[(core_cycle + 1) % EDGE_HISTORY] = $realtime;

  // Core copy timing. BYPASS identity is set and cleared at successive
  // phases of the copy round while hold keeps a rotated matrix, and the
  // first output that shows each write gives the core cycle in which the
  // copy changed. The copy can change no earlier than the third core edge
  // after the ring edge that ends cycle L + 3 (two synchronizer flops, then
  // the load), and no later than the bound after the start of L + 3.
  localparam int COPY_TRIALS = 16;
  localparam int COPY_STRIDE_RING_CYCLES = 29;
  localparam int COPY_SYNC_EDGES = 3;
  localparam int COPY_BOUND_RING_CYCLES = 6;
  localparam int COPY_BOUND_CORE_CYCLES = 4;
  localparam int COPY_WATCH_CYCLES = 200;

  // The coefficient register takes the copy's identity at the end of the
  // copy's first cycle c and the broadcast at the end of c + 1, which the
  // sample at the pins in cycle c meets, so that sample is the first to show it
  localparam int IDENTITY_TO_OUTPUT = ROTATOR_LATENCY;

  logic [OUT_BITS-1:0] held_rotation;

  task automatic copy_trial(input int trial, input logic identity);
    logic [OUT_BITS-1:0] old_output;
    logic [OUT_BITS-1:0] new_output;
    longint shown;
    longint last_byte;
    longint copy_cycle;
    longint taken_core;
    realtime landed;
    realtime loaded;
    realtime bound;
    old_output = identity ? held_rotation : doubled(LATENCY_SAMPLE);
    new_output = identity ? doubled(LATENCY_SAMPLE) : held_rotation;
    shown = -1;

    // Write hold with or without identity, and watch the output meanwhile
    fork
      ring_write(REG_BYPASS, {37'd0, 1'b0, 1'b1, identity});
      begin
        for (int cycle = 0; cycle < COPY_WATCH_CYCLES && shown < 0; cycle++) begin
          @(negedge core_clk);
          if (out_data === new_output)
            shown = core_cycle;
          else if (out_data !== old_output) begin
            fail($sformatf("core copy trial %0d: output %h is neither the held rotation nor twice the input",
                           trial, out_data));
            break;
          end
        end
      end
    join
    last_byte = sent_start + 1 + register_length(REG_BYPASS);
    if (shown < 0) begin
      fail($sformatf("core copy trial %0d: BYPASS identity %0d never reached the output", trial, identity));
      return;
    end
    while (ring_cycle < last_byte + 4)
      @(negedge ring_clk);

    copy_cycle = shown - IDENTITY_TO_OUTPUT;
    taken_core = ring_start_core[(last_byte + 4) % EDGE_HISTORY];
    landed = ring_start_time[(last_byte + 3) % EDGE_HISTORY];
    loaded = core_start_time[copy_cycle % EDGE_HISTORY];
    bound = landed + COPY_BOUND_RING_CYCLES * RING_PERIOD_NS + COPY_BOUND_CORE_CYCLES * period_ns;
    $display("core copy: trial %0d, identity %0d, last byte in ring cycle %0d, copy changed %0d core edges after the end of L + 3, %0.1f ns after its start",
             trial, identity, last_byte, copy_cycle - taken_core, loaded - landed);
    if (copy_cycle - taken_core < COPY_SYNC_EDGES)
      fail($sformatf("core copy trial %0d: copy changed %0d core edges after the ring edge that ends L + 3, at least %0d expected",
                     trial, copy_cycle - taken_core, COPY_SYNC_EDGES));
    if (loaded > bound)
      fail($sformatf("core copy trial %0d: copy changed %0.1f ns after the start of L + 3, bound %0.1f ns",
                     trial, loaded - landed, bound - landed));
  endtask

  task automatic check_core_copy();
    longint anchor;
    config_q = 20'h00010;
    config_r = 20'h10000;
    config_window = 2'd0;
    config_track = 1'b1;
    config_delay = 11'd64;
    config_slot = 1'b0;
    config_bypass = 3'b000;
    set_name = "core_copy";
    write_configuration();

    // Turn the angles with one correcting pair, then freeze them with hold
    own_returns = 1'b1;
    latency_restart(0, LATENCY_SAMPLE);
    repeat (184) @(negedge core_clk);
    own_eq_valid <= 1'b1;
    own_eq_data <= {32'd0, 32'h0000007F};
    @(negedge core_clk);
    own_eq_valid <= 1'b0;
    own_eq_data <= '0;
    repeat (100) @(negedge core_clk);
    ring_write(REG_BYPASS, 40'b010);
    wait_shadow();
    held_rotation = out_data;
    if (held_rotation === doubled(LATENCY_SAMPLE)) begin
      fail("no rotated matrix held to show the identity");
      return;
    end

    // Space the writes by a prime number of ring cycles, so that they land on every phase of the round
    anchor = ring_cycle;
    for (int trial = 0; trial < COPY_TRIALS; trial++) begin
      if (ring_cycle > anchor + trial * COPY_STRIDE_RING_CYCLES)
        fail($sformatf("core copy trial %0d started late", trial));
      while (ring_cycle < anchor + trial * COPY_STRIDE_RING_CYCLES)
        @(negedge ring_clk);
      copy_trial(trial, trial % 2 == 0);
    end
    $display("core copy: %0d writes timed at the output", COPY_TRIALS);
    own_returns = 1'b0;
  endtask

  // Throughput at the pins over the steady part of the set
  task automatic measure_throughput(input int first_line);
    realtime start_time;
    longint valid_count;
    longint input_count;
    real gbaud;
    real offered;
    run_cycles(first_line);
    start_time = $realtime;
    valid_count = 0;
    input_count = 0;
    while (line < set_cycles) begin
      @(negedge core_clk);
      if (out_valid === 1'b1)
        valid_count++;
      if (in_valid === 1'b1)
        input_count++;
      if (line % 1024 == 0 && line > first_line + 1)
        residual_report();
    end
    gbaud = real'(valid_count) * LANES / 2.0 / ($realtime - start_time);
    offered = real'(input_count) * LANES / 2.0 / ($realtime - start_time);
    $display("FIGURE gbaud %0.3f", gbaud);
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE cycles %0d", set_cycles);
    if (gbaud < 0.999 * offered)
      fail($sformatf("output rate %0.3f GBd below the offered %0.3f", gbaud, offered));
    if (offered < 0.999 * LANES / 2.0 / period_ns)
      fail($sformatf("workload offers %0.3f GBd, not the full rate", offered));
  endtask

  // Core reset of a given length in mid-traffic, then the set again
  task automatic core_reset_in_traffic(input int cycles);
    $display("%s: core reset for %0d cycles at line %0d", set_name, cycles, line);
    core_reset_enter();
    hold_core_in_reset(cycles);
    core_reset_release_and_stream();
    residual_blocks = 0;
  endtask

  // Core reset in test mode, where the synchronizers pass the pin: the
  // output closes one cycle after the pin falls and opens two after it rises
  localparam int TEST_CLOSE_CYCLES = 1;
  localparam int TEST_OPEN_CYCLES = 2;

  task automatic core_reset_in_test_mode(input int cycles);
    $display("%s: core reset in test mode for %0d cycles at line %0d", set_name, cycles, line);
    @(negedge core_clk);
    test_mode <= 1'b1;
    if (input_history[ROTATOR_LATENCY - 2][IN_BITS] !== 1'b1)
      fail("no traffic to show the early close in test mode");
    core_reset_enter(TEST_CLOSE_CYCLES);
    hold_core_in_reset(cycles);
    core_reset_release_and_stream(TEST_OPEN_CYCLES);
    residual_blocks = 0;

    // Leave test mode once the synchronizer holds the released pin
    repeat (4) @(negedge core_clk);
    test_mode <= 1'b0;
  endtask

  // Ring reset with the pin low for the given cycles, checking that the
  // output frame closes in time and stays closed until release
  task automatic ring_reset_pulse(input int cycles);
    @(negedge ring_clk);
    #(RING_PERIOD_NS / 8.0);
    ring_rst_n <= 1'b0;
    repeat (RING_CLOSE_CYCLES) @(posedge ring_clk);
    ring_quiet <= 1'b1;
    repeat (cycles - RING_CLOSE_CYCLES + 1) @(negedge ring_clk);
    ring_rst_n <= 1'b1;
  endtask

  // Frame cut by a ring reset; the bytes after the release end with a valid
  // BYPASS identity write that a block which took its tail as a new frame
  // would execute
  task automatic ring_reset_in_frame(input logic [7:0] hop);
    int tail;
    int frames_before;
    tail = 2 + 3 + RING_PARSE_CYCLES;
    frames_before = frames_seen;
    sent_bytes[0] = hop;
    sent_bytes[1] = 8'h80;
    for (int index = 2; index < tail; index++)
      sent_bytes[index] = 8'h5A;
    sent_bytes[tail] = 8'h00;
    sent_bytes[tail + 1] = {1'b1, 4'b0, REG_BYPASS};
    sent_bytes[tail + 2] = 8'h01;
    fork
      ring_send(tail + 3);
      begin
        repeat (2) @(negedge ring_clk);
        ring_reset_pulse(3);
      end
    join
    repeat (4) @(posedge ring_clk);
    ring_quiet <= 1'b0;
    repeat (4) @(negedge ring_clk);

    // Bytes 0 to 2 were at the pins before the pin fell, so they alone go on
    if (frames_seen != frames_before + 1 || seen_length != 3)
      fail($sformatf("frame cut by ring reset: %0d frames of %0d bytes forwarded, expected one of 3",
                     frames_seen - frames_before, seen_length));
  endtask

  // Ring checks around the core stream, which must not notice them
  task automatic ring_sequence();
    logic [39:0] forwarded;
    ring_read_check(REG_DELAY, delay_value(config_delay, config_slot));

    // Forwarded write for a block three hops on
    ring_access(8'd3, 1'b1, REG_DELAY, 40'd1000, forwarded);
    ring_read_check(REG_DELAY, delay_value(config_delay, config_slot));

    $display("ring: reset in a forwarded frame");
    ring_reset_in_frame(8'd5);
    ring_read_check(REG_BYPASS, 40'd0);

    $display("ring: reset in an addressed frame");
    ring_reset_in_frame(8'd0);
    ring_read_check(REG_BYPASS, 40'd0);
    ring_read_check(REG_NOISE, noise_value());

    // Access in the first cycle after the reset ends
    $display("ring: access in the first cycle after reset");
    ring_reset_pulse(4);
    repeat (RING_OPEN_CYCLES - 1) @(negedge ring_clk);
    @(posedge ring_clk);
    ring_quiet <= 1'b0;
    ring_read_check(REG_WINDOW, window_value(config_window, config_track));
    ring_read_check(REG_DELAY, delay_value(config_delay, config_slot));
  endtask

  // STATUS once traffic has stopped: the windows go on closing without
  // pairs, and tracking and pairs stay enabled. Then a NOISE pattern is
  // written, read back and restored.
  task automatic status_and_noise();
    if (streaming)
      stop_stream();
    repeat (200) @(negedge core_clk);
    $display("ring: STATUS and NOISE read back");
    ring_read_check(REG_STATUS, 40'h0003);
    ring_write(REG_NOISE, 40'h5A_A5C3_3C96);
    ring_read_check(REG_NOISE, 40'h5A_A5C3_3C96);
    ring_write(REG_NOISE, 40'hA5_5A3C_C369);
    ring_read_check(REG_NOISE, 40'hA5_5A3C_C369);
    ring_read_check(REG_STATUS, 40'h0003);
    ring_write(REG_NOISE, noise_value());
    ring_read_check(REG_NOISE, noise_value());
  endtask

  // Register writes in mid-traffic, checked by their visible effect
  task automatic register_sequence();
    logic [OUT_BITS-1:0] held;

    $display("registers: BYPASS identity");
    @(posedge core_clk);
    comparing <= 1'b0;
    wrapping <= 1'b1;
    ring_write(REG_BYPASS, 40'b001);
    wait_shadow();
    run_cycles(8);
    @(posedge core_clk);
    expect_double <= 1'b1;
    run_cycles(500);
    @(posedge core_clk);
    expect_double <= 1'b0;

    $display("registers: BYPASS hold");
    ring_write(REG_BYPASS, 40'b010);
    wait_shadow();
    stop_stream();
    @(negedge core_clk);
    in_valid <= 1'b1;
    in_data <= {LANES{7'h10, 7'h70, 7'h30, 7'h50}};
    repeat (ROTATOR_LATENCY + 2) @(negedge core_clk);
    held = out_data;
    for (int cycle = 0; cycle < 500; cycle++) begin
      @(negedge core_clk);
      if (out_data !== held) begin
        fail("output moved while BYPASS hold is set");
        break;
      end
    end
    @(posedge core_clk);
    streaming <= 1'b1;

    $display("registers: BYPASS clear");
    ring_write(REG_BYPASS, 40'b100);
    wait_shadow();
    run_cycles(8);
    @(posedge core_clk);
    expect_double <= 1'b1;
    run_cycles(500);
    @(posedge core_clk);
    expect_double <= 1'b0;
    ring_write(REG_BYPASS, 40'b000);

    $display("registers: DELAY 64");
    ring_write(REG_DELAY, delay_value(11'd64, 1'b0));
    equalizer_delay = 64 - ROTATOR_LATENCY;
    residual_blocks = 0;
    run_cycles(4096);
    check_settled(residual_limit);

    $display("registers: WINDOW 32");
    ring_write(REG_WINDOW, window_value(2'd1, 1'b1));
    residual_blocks = 0;
    run_cycles(4096);
    check_settled(residual_limit);
    ring_write(REG_WINDOW, window_value(config_window, config_track));

    // Write D above its range, which is taken as 1,024
    $display("registers: DELAY 2047, taken as 1024");
    ring_write(REG_DELAY, delay_value(11'd2047, config_slot));
    equalizer_delay = set_config[10];
    residual_blocks = 0;
    run_cycles(6144);
    check_settled(residual_limit);
    @(posedge core_clk);
    wrapping <= 1'b0;
  endtask

  // Hold over the step of the step set, then release: the held loop keeps
  // its angles and rates while the residual stands, and settles again after
  // the release. The stretch is checked by its residual, then the set is
  // compared exactly again after a core reset.
  task automatic hold_over_step();
    real held;
    start_set("step");
    run_cycles(2048);
    $display("step: BYPASS hold from line %0d", line);
    @(posedge core_clk);
    comparing <= 1'b0;
    ring_write(REG_BYPASS, 40'b010);
    residual_blocks = 0;
    run_cycles(2048);
    held = residual_block[(residual_blocks - 1) % 64];
    $display("step: residual under hold %0.2f", held);
    if (held < residual_limit)
      fail($sformatf("residual %0.2f under hold after the step, expected above %0.2f", held, residual_limit));
    ring_write(REG_BYPASS, 40'b000);
    $display("step: release at line %0d", line);
    residual_blocks = 0;
    run_cycles(set_cycles - line - 16);
    check_settled(residual_limit);
    start_set("step");
    run_to_end();
  endtask

  // Port gates switch only on clock edges
  realtime core_edge_time = 0.0;
  realtime ring_edge_time = 0.0;

  always @(posedge core_clk) core_edge_time = $realtime;
  always @(posedge ring_clk) ring_edge_time = $realtime;

  always @(out_valid) begin
    if ($realtime > 0.0 && $realtime != core_edge_time)
      fail("out_valid changed between core clock edges");
  end

  always @(ring_out_frame) begin
    if ($realtime > 0.0 && $realtime != ring_edge_time)
      fail("ring_out_frame changed between ring clock edges");
  end

  // Runs

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("tb_whinchat: test %s, core clock %0.3f ns, ring clock %0.1f ns", test_name, period_ns, RING_PERIOD_NS);

    // Reset both domains, then release the ring
    repeat (8) @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (RING_OPEN_CYCLES + 2) @(negedge ring_clk);

    case (test_name)
      "workload": begin
        start_set("workload");
        measure_throughput(1024);
        check_settled(residual_limit);
      end
      "latency": begin
        measure_latency();
        check_saturation();
        check_reset_in_flight();
      end
      "core_copy": begin
        check_core_copy();
      end
      "core_reset": begin
        start_set("delay_1024");
        run_cycles(set_cycles / 2);
        core_reset_in_traffic(20);
        run_cycles(set_cycles / 2);
        core_reset_in_test_mode(6);
        run_to_end();
        check_settled(residual_limit);
      end
      "ring_reset": begin
        start_set("reset_values");
        fork
          run_to_end();
          ring_sequence();
        join
        status_and_noise();
      end
      "registers": begin
        start_set("delay_1024");
        run_cycles(4096);
        register_sequence();
        start_set("delay_1024");
        run_to_end();
        check_settled(residual_limit);
      end
      "step": begin
        start_set("step");
        run_to_end();
        check_residual_falls(1.5);
        check_settled(residual_limit);
        hold_over_step();
      end
      "long_delay": begin
        start_set("delay_1024");
        run_to_end();
        check_settled(residual_limit);
      end
      "angles": begin
        start_set("angle3");
        run_to_end();
        check_settled(residual_limit);
        start_set("angle2");
        run_to_end();
        check_settled(residual_limit);
      end
      "odd_delay": begin
        start_set("odd_delay");
        run_to_end();
        check_settled(residual_limit);
      end
      "windows": begin
        start_set("window_32");
        run_to_end();
        check_settled(residual_limit);
        start_set("window_64");
        run_to_end();
        check_settled(residual_limit);
        start_set("missing_pairs");
        run_to_end();
        check_settled(residual_limit);

        // Code 3 is a window of 16, so the set of code 0 must match exactly
        start_set("reset_values", 3);
        run_to_end();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    if (streaming)
      stop_stream();
    repeat (8) @(negedge core_clk);
    finish_run();
  end

endmodule
