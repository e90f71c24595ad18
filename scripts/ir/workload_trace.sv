module workload_trace;

  halmahera_dmc_tb bench ();

  string saif_file;

  // Record from the first DFI write data of the stream to the first read after
  // it, so that initialization and the read-back at the end are left out.
  initial begin
    if (!$value$plusargs("saif=%s", saif_file)) saif_file = "workload.saif";
    @(posedge bench.dut.dfi_wrdata_en);
    $display("TRACE start %0t", $time);
    $dumpfile(saif_file);
    $dumpvars(0, bench.dut);
    @(posedge bench.dut.dfi_rddata_en);
    $display("TRACE end %0t", $time);
    $finish;
  end

endmodule
