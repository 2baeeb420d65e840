module rtu_peak_trace;

  rtu_tb bench ();

  real from_ns;
  real to_ns;
  string trace_file;

  initial begin
    if ($value$plusargs("trace_from_ns=%f", from_ns) && $value$plusargs("trace_to_ns=%f", to_ns)
        && $value$plusargs("trace_file=%s", trace_file)) begin
      #(from_ns);
      $dumpfile(trace_file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpoff;
    end
  end

endmodule
