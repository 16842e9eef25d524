`timescale 1ns/1ps

// Scan shift through the 36 chains of the stitched top netlist, with the partition netlist in
// each of the eight places
module scan_top_tb;

  localparam int CHAINS = 36;
  localparam int STREAM_CHAINS = 4;
  localparam int OWN_CHAINS = 4;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  int expected [CHAINS];
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic done;
  logic rtr_ready;
  logic [63:0] phy0_data;
  logic [3:0] phy0_ctrl;
  logic [63:0] phy1_data;
  logic [3:0] phy1_ctrl;
  logic [9:0] irq;

  dpoa_top dut (
    .clk       (clk),
    .rst_n     (1'b0),
    .rtr_valid (1'b0),
    .rtr_sop   (1'b0),
    .rtr_eop   (1'b0),
    .rtr_data  (64'd0),
    .rtr_ready (rtr_ready),
    .phy0_data (phy0_data),
    .phy0_ctrl (phy0_ctrl),
    .phy1_data (phy1_data),
    .phy1_ctrl (phy1_ctrl),
    .irq       (irq),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int stream_flops;

  scan_flush #(.CHAINS(CHAINS)) u_flush (
    .clk      (clk),
    .expected (expected),
    .free_total (8 * stream_flops),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done)
  );

  // Chains 4N to 4N+3 are the chains of partition N, and 32 to 35 hold the top's own flops. The
  // stitching deals each level's scan flops out to its chains in equal bands. An ECO of the
  // partition may add flops to one of its chains, so the partitions' chains may have any length and
  // together must hold all of their scan flops.
  int top_flops;

  function automatic int band(int k, int flops, int chains);
    return (k + 1) * flops / chains - k * flops / chains;
  endfunction

  initial begin
    if (!$value$plusargs("stream_scan_flops=%d", stream_flops) ||
        !$value$plusargs("top_scan_flops=%d", top_flops)) begin
      $fatal(1, "no +stream_scan_flops or +top_scan_flops given");
    end
    for (int c = 0; c < CHAINS - OWN_CHAINS; c++) begin
      expected[c] = -1;
    end
    for (int k = 0; k < OWN_CHAINS; k++) begin
      expected[CHAINS - OWN_CHAINS + k] = band(k, top_flops, OWN_CHAINS);
    end
    wait (done);
    $finish;
  end

endmodule
