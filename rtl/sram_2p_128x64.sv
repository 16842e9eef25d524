// Two-port 128x64 register file of the kit, both ports on one clock
module sram_2p_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  logic wr_clk;
  logic rd_clk;

  // Port clocks
  // The register file's view charges every edge of each port clock, whatever its enable, so each
  // port is clocked only in the cycles that use it. Read data holds in the macro between reads.
  clock_gate u_wr_gate (
    .clk       (clk),
    .enable    (wr_en),
    .test_en   (scan_en),
    .gated_clk (wr_clk)
  );

  clock_gate u_rd_gate (
    .clk       (clk),
    .enable    (rd_en),
    .test_en   (scan_en),
    .gated_clk (rd_clk)
  );

  fakeregfile_128x64 u_mem (
    .wclk      (wr_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rd_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data)
  );

endmodule
