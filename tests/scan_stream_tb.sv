`timescale 1ns/1ps

// Scan shift through the four chains of the stitched partition netlist
module scan_stream_tb;

  localparam int CHAINS = 4;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  int expected [CHAINS];
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic done;
  logic alarm;
  logic out_valid;
  logic out_sec;
  logic out_ctrl;
  logic out_last;
  logic [63:0] out_data;

  dpoa_stream dut (
    .clk       (clk),
    .rst_n     (1'b0),
    .in_valid  (1'b0),
    .in_sop    (1'b0),
    .in_eop    (1'b0),
    .in_data   (64'd0),
    .cfg_valid (1'b0),
    .cfg_addr  (6'd0),
    .cfg_data  (32'd0),
    .alarm     (alarm),
    .out_req   (1'b0),
    .out_valid (out_valid),
    .out_sec   (out_sec),
    .out_ctrl  (out_ctrl),
    .out_last  (out_last),
    .out_data  (out_data),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // The stitching deals the scan flops out to the chains in equal bands, and an ECO may add flops to
  // one of them, so each chain may have any length and together they must hold every scan flop
  int scan_flops;

  scan_flush #(.CHAINS(CHAINS)) u_flush (
    .clk      (clk),
    .expected (expected),
    .free_total (scan_flops),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done)
  );

  initial begin
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $fatal(1, "no +scan_flops given");
    end
    for (int k = 0; k < CHAINS; k++) begin
      expected[k] = -1;
    end
    wait (done);
    $finish;
  end

endmodule
