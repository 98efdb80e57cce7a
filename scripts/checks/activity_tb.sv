`timescale 1ns/1ps

module check_activity;

  shikra_iq_tb bench ();

  initial begin
    string file;
    if ($value$plusargs("activity=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, bench.dut);
    end
  end

endmodule
