// Workload run of the partition bench, dumping the probes that scripts/register_duty.py generates
`timescale 1ns/1ps

module stream_dump_tb;

  dpoa_stream_tb bench ();

  duty_probes probes ();

  string dump_file;

  initial begin
    if (!$value$plusargs("dump=%s", dump_file)) begin
      dump_file = "stream_dump.vcd";
    end
    $dumpfile(dump_file);
    $dumpvars(1, probes);
  end

endmodule
