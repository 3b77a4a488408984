`timescale 1ns/1ps

// the self-checking bench, unchanged, with its activity written out
module idle_power_load;

  hme_tb bench ();

  initial begin
    string file;
    if (!$value$plusargs("saif=%s", file))
      file = "load.saif";
    $dumpfile(file);
    $dumpvars(0, bench.dut);
  end

endmodule
