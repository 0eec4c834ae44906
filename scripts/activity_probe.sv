// Activity trace probe

module ciip_activity_probe;

  string trace_file;

  // Open the trace at time zero, so that it holds the whole run up to the bench's finish
  initial begin
    if (!$value$plusargs("trace=%s", trace_file))
      trace_file = "activity.vcd";
    $display("activity probe: tracing the design to %s", trace_file);
    $dumpfile(trace_file);
    $dumpvars(0, ciip_tb.dut);
  end

endmodule

bind ciip_tb ciip_activity_probe u_activity_probe ();
