// Secondary store of one stream.
// SDP_WORDS words of flip-flops hold MSA and SDP packets, with four packet
// descriptors. Each word is written as two halves, each behind its own clock
// gate, because a tunnel word fills the upper half of one store word and the
// lower half of the next. Reads take three registers, the same as the SRAMs,
// and the last two are clocked only for a read.
module stream_sdp_store #(
  parameter  int SDP_WORDS = 16,
  localparam int ADDR_W = $clog2(SDP_WORDS),
  localparam int SIZE_W = $clog2(SDP_WORDS + 1)
) (
  input  logic              clk,
  input  logic              srst,
  input  logic              scan_en,
  input  logic              lo_write,
  input  logic [ADDR_W-1:0] lo_addr,
  input  logic              hi_write,
  input  logic [ADDR_W-1:0] hi_addr,
  input  logic [63:0]       write_data,
  input  logic              desc_write,
  input  logic [1:0]        desc_slot,
  input  logic [ADDR_W-1:0] desc_start,
  input  logic [SIZE_W-1:0] desc_size,
  input  logic [2:0]        desc_tail,
  input  logic [15:0]       desc_tag,
  input  logic [2:0]        ps_ahead,
  output logic [2:0]        ps_east2,
  input  logic [1:0]        oldest_slot,
  input  logic              read,
  output logic [ADDR_W-1:0] oldest_start,
  output logic [SIZE_W-1:0] oldest_size,
  output logic [2:0]        oldest_tail,
  output logic [15:0]       oldest_tag,
  input  logic [ADDR_W-1:0] read_addr,
  output logic [63:0]       read_data
);

  // Stored-packet count carried east
  logic [2:0] ps_count;
  logic [2:0] ps_east1;

  always_ff @(posedge clk) begin
    if (srst) begin
      ps_count <= 3'd0;
      ps_east1 <= 3'd0;
      ps_east2 <= 3'd0;
    end else begin
      ps_count <= ps_ahead;
      ps_east1 <= ps_count;
      ps_east2 <= ps_east1;
    end
  end

  // Word registers
  // The tunnel word's upper half always lands in a lower half here and its
  // lower half in an upper half, so neither half needs a data select.
  logic [63:0] stored_word [SDP_WORDS];

  for (genvar word = 0; word < SDP_WORDS; word++) begin : g_word
    logic        lo_load;
    logic        hi_load;
    logic        lo_clk;
    logic        hi_clk;
    logic [31:0] lo_half;
    logic [31:0] hi_half;

    assign lo_load = lo_write & (lo_addr == ADDR_W'(word));
    assign hi_load = hi_write & (hi_addr == ADDR_W'(word));

    clock_gate u_lo_gate (
      .clk       (clk),
      .enable    (lo_load),
      .test_en   (scan_en),
      .gated_clk (lo_clk)
    );

    clock_gate u_hi_gate (
      .clk       (clk),
      .enable    (hi_load),
      .test_en   (scan_en),
      .gated_clk (hi_clk)
    );

    always_ff @(posedge lo_clk) begin
      lo_half <= write_data[63:32];
    end

    always_ff @(posedge hi_clk) begin
      hi_half <= write_data[31:0];
    end

    assign stored_word[word] = {hi_half, lo_half};
  end

  // Packet descriptors
  logic [ADDR_W-1:0] start_table [4];
  logic [SIZE_W-1:0] size_table [4];
  logic [2:0]        tail_table [4];
  logic [15:0]       tag_table [4];

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic              desc_load;
    logic              desc_clk;
    logic [ADDR_W-1:0] start;
    logic [SIZE_W-1:0] size;
    logic [2:0]        tail;
    logic [15:0]       tag;

    assign desc_load = desc_write & (desc_slot == 2'(slot));

    clock_gate u_desc_gate (
      .clk       (clk),
      .enable    (desc_load),
      .test_en   (scan_en),
      .gated_clk (desc_clk)
    );

    always_ff @(posedge desc_clk) begin
      start <= desc_start;
      size <= desc_size;
      tail <= desc_tail;
      tag <= desc_tag;
    end

    assign start_table[slot] = start;
    assign size_table[slot] = size;
    assign tail_table[slot] = tail;
    assign tag_table[slot] = tag;
  end

  assign oldest_start = start_table[oldest_slot];
  assign oldest_size = size_table[oldest_slot];
  assign oldest_tail = tail_table[oldest_slot];
  assign oldest_tag = tag_table[oldest_slot];

  // Read: address, word select, data
  // The egress uses a word only in the third cycle after its read strobe, so the select and the
  // data register load only in the second and third, on the strobe carried along (read_q1, read_q2).
  logic [ADDR_W-1:0]    read_addr_q;
  logic                 read_q1;
  logic                 read_q2;
  logic                 read_select_clk;
  logic                 read_data_clk;
  logic [SDP_WORDS-1:0] read_select;
  logic [63:0]          read_word;

  always_ff @(posedge clk) begin
    read_addr_q <= read_addr;
    read_q1 <= read;
    read_q2 <= read_q1;
  end

  clock_gate u_read_select_gate (
    .clk       (clk),
    .enable    (read_q1),
    .test_en   (scan_en),
    .gated_clk (read_select_clk)
  );

  always_ff @(posedge read_select_clk) begin
    for (int word = 0; word < SDP_WORDS; word++) begin
      read_select[word] <= (read_addr_q == ADDR_W'(word));
    end
  end

  always_comb begin
    read_word = 64'd0;
    for (int word = 0; word < SDP_WORDS; word++) begin
      read_word = read_word | ({64{read_select[word]}} & stored_word[word]);
    end
  end

  clock_gate u_read_data_gate (
    .clk       (clk),
    .enable    (read_q2),
    .test_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= read_word;
  end

endmodule
