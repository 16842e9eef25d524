// Elastic buffer of one stream.
// Stream words are interleaved over four 128x64 two-port SRAMs by the two low
// bits of the write count W. The write side checks the fill against the read
// count Rd as it was two cycles before stage 4, and W reaches the read side
// over two registers, so a read and a write of one address never meet. Each
// facing pair of SRAMs has its own write address, write data and read data
// registers, which are clocked only for that pair's accesses.
module stream_ebuf (
  input  logic        clk,
  input  logic        srst,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        read,
  output logic [15:0] w_ahead,
  output logic [15:0] w_east2,
  output logic [15:0] rd_count,
  output logic        empty,
  output logic        overflow_event,
  output logic [63:0] pair0_data,
  output logic [63:0] pair1_data
);

  logic [15:0] w_count;
  logic [15:0] w_east1;
  logic [9:0]  rd_west;
  logic [9:0]  fill_west;
  logic        full;
  logic        write;

  logic [3:0]  wr_en_q;
  logic [6:0]  wr_row_pair0;
  logic [6:0]  wr_row_pair1;
  logic [63:0] wr_data_pair0;
  logic [63:0] wr_data_pair1;
  logic [3:0]  rd_en_q;
  logic [6:0]  rd_row_pair0;
  logic [6:0]  rd_row_pair1;
  logic        rd_odd_q1;
  logic        rd_odd_q2;
  logic [1:0]  rd_pair_q;
  logic [63:0] bank_data [4];

  logic        write_pair0;
  logic        write_pair1;
  logic        write_pair0_clk;
  logic        write_pair1_clk;
  logic        read_pair0_clk;
  logic        read_pair1_clk;

  // Write admission
  // w_ahead already counts the write that sits in the SRAM pin registers,
  // so it equals W in stage 4 of the word being decided.
  assign fill_west = w_ahead[9:0] - rd_west;
  assign full = (fill_west >= 10'd512);
  assign write = word_valid & !full;

  // Counts and the registers carrying them across the partition
  always_ff @(posedge clk) begin
    if (srst) begin
      w_ahead <= 16'd0;
      w_count <= 16'd0;
      w_east1 <= 16'd0;
      w_east2 <= 16'd0;
      rd_count <= 16'd0;
      rd_west <= 10'd0;
      overflow_event <= 1'b0;
    end else begin
      w_ahead <= w_ahead + {15'd0, write};
      w_count <= w_ahead;
      w_east1 <= w_count;
      w_east2 <= w_east1;
      rd_count <= rd_count + {15'd0, read};
      rd_west <= rd_count[9:0];
      overflow_event <= word_valid & full;
    end
  end

  assign empty = (w_east2 == rd_count);

  // SRAM pin registers
  always_ff @(posedge clk) begin
    if (srst) begin
      wr_en_q <= 4'd0;
      rd_en_q <= 4'd0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        wr_en_q[bank] <= write & (w_ahead[1:0] == 2'(bank));
        rd_en_q[bank] <= read & (rd_count[1:0] == 2'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    rd_row_pair0 <= rd_count[8:2];
    rd_row_pair1 <= rd_count[8:2];
    rd_odd_q1 <= rd_count[0];
    rd_odd_q2 <= rd_odd_q1;
    rd_pair_q[0] <= rd_en_q[0] | rd_en_q[1];
    rd_pair_q[1] <= rd_en_q[2] | rd_en_q[3];
  end

  // Write address and data of each pair
  assign write_pair0 = write & !w_ahead[1];
  assign write_pair1 = write & w_ahead[1];

  clock_gate u_write_pair0_gate (
    .clk       (clk),
    .enable    (write_pair0),
    .test_en   (scan_en),
    .gated_clk (write_pair0_clk)
  );

  clock_gate u_write_pair1_gate (
    .clk       (clk),
    .enable    (write_pair1),
    .test_en   (scan_en),
    .gated_clk (write_pair1_clk)
  );

  always_ff @(posedge write_pair0_clk) begin
    wr_row_pair0 <= w_ahead[8:2];
    wr_data_pair0 <= word_data;
  end

  always_ff @(posedge write_pair1_clk) begin
    wr_row_pair1 <= w_ahead[8:2];
    wr_data_pair1 <= word_data;
  end

  // SRAM banks
  sram_2p_128x64 u_bank0 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (wr_en_q[0]),
    .wr_addr (wr_row_pair0),
    .wr_data (wr_data_pair0),
    .rd_en   (rd_en_q[0]),
    .rd_addr (rd_row_pair0),
    .rd_data (bank_data[0])
  );

  sram_2p_128x64 u_bank1 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (wr_en_q[1]),
    .wr_addr (wr_row_pair0),
    .wr_data (wr_data_pair0),
    .rd_en   (rd_en_q[1]),
    .rd_addr (rd_row_pair0),
    .rd_data (bank_data[1])
  );

  sram_2p_128x64 u_bank2 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (wr_en_q[2]),
    .wr_addr (wr_row_pair1),
    .wr_data (wr_data_pair1),
    .rd_en   (rd_en_q[2]),
    .rd_addr (rd_row_pair1),
    .rd_data (bank_data[2])
  );

  sram_2p_128x64 u_bank3 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (wr_en_q[3]),
    .wr_addr (wr_row_pair1),
    .wr_data (wr_data_pair1),
    .rd_en   (rd_en_q[3]),
    .rd_addr (rd_row_pair1),
    .rd_data (bank_data[3])
  );

  // Read data registers
  // An SRAM reads at the edge after its read enable is registered, and the word is taken one edge
  // later, so each pair's gate opens on that enable delayed by a cycle (rd_pair_q). The egress
  // looks at a pair's register only in the cycle after such a load.
  clock_gate u_read_pair0_gate (
    .clk       (clk),
    .enable    (rd_pair_q[0]),
    .test_en   (scan_en),
    .gated_clk (read_pair0_clk)
  );

  clock_gate u_read_pair1_gate (
    .clk       (clk),
    .enable    (rd_pair_q[1]),
    .test_en   (scan_en),
    .gated_clk (read_pair1_clk)
  );

  always_ff @(posedge read_pair0_clk) begin
    pair0_data <= rd_odd_q2 ? bank_data[1] : bank_data[0];
  end

  always_ff @(posedge read_pair1_clk) begin
    pair1_data <= rd_odd_q2 ? bank_data[3] : bank_data[2];
  end

endmodule
