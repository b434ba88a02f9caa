// Trace harness of the workload run

module hold_harness;

  tb_whinchat bench ();

  // Dump the run's signals to the file that +trace names
  string trace_file;

  initial begin
    if (!$value$plusargs("trace=%s", trace_file))
      trace_file = "hold_trace.vcd";
    $dumpfile(trace_file);
    $dumpvars(0, bench.dut);
  end

endmodule
