// Workload run of the top bench, dumping the probes that scripts/register_duty.py generates
`timescale 1ns/1ps

module top_dump_tb;

  dpoa_top_tb bench ();

  duty_probes probes ();

  string dump_file;

  initial begin
    if (!$value$plusargs("dump=%s", dump_file)) begin
      dump_file = "top_dump.vcd";
    end
    $dumpfile(dump_file);
    $dumpvars(1, probes);
  end

endmodule
