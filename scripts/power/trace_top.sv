// Workload bench with a VCD of the core, for the clock gates' enable shares
module trace_top;
  yeppoon_tb tb();

  string file;

  initial begin
    if (!$value$plusargs("vcd=%s", file)) begin
      $fatal(1, "no +vcd= file given");
    end
    $dumpfile(file);
    $dumpvars(0, tb.dut.u_core);
  end
endmodule
