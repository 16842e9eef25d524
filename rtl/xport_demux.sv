// Transport demux of the router port. An accepted word is registered in R1,
// checked and steered while it sits in R2, then copied into one R3 set per half
// of the column and one R4 set per pair of partitions, whose outputs are the
// partitions' in_ and cfg_ pins four cycles after the router port. Configuration
// packets are decoded in R2 into partition, link assembler and HopID table
// writes, and the synchronized reset travels down the same R3 and R4 copies.
module xport_demux (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rtr_valid,
  input  logic         rtr_sop,
  input  logic         rtr_eop,
  input  logic [63:0]  rtr_data,
  output logic         rtr_ready,

  output logic [3:0]   pair_rst_n,
  output logic [3:0]   pair_in_sop,
  output logic [3:0]   pair_in_eop,
  output logic [255:0] pair_in_data,
  output logic [7:0]   stream_in_valid,
  output logic [7:0]   stream_cfg_valid,
  input  logic [7:0]   stream_alarm,

  output logic [1:0]   link_rst_n,
  output logic [1:0]   link_slot_write,
  output logic [1:0]   link_trigger,
  output logic [1:0]   link_alarm_clear,
  output logic [11:0]  link_slot,
  output logic [5:0]   link_entry,
  input  logic [1:0]   link_alarm,

  output logic [9:0]   irq
);

  localparam logic [1:0] PACKET_NONE   = 2'd0;
  localparam logic [1:0] PACKET_CONFIG = 2'd1;
  localparam logic [1:0] PACKET_STREAM = 2'd2;

  // reset synchronizer
  logic ready;

  reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (ready)
  );

  assign rtr_ready = ready;

  // R1 input register
  logic        r1_valid;
  logic        r1_sop;
  logic        r1_eop;
  logic [63:0] r1_data;

  always_ff @(posedge clk) begin
    r1_valid <= rtr_valid & ready;
    r1_sop <= rtr_sop;
    r1_eop <= rtr_eop;
    r1_data <= rtr_data;
  end

  // header check ahead of R2
  logic header_good;

  hec_check u_hec_check (
    .header (r1_data[31:0]),
    .good   (header_good)
  );

  // R2
  logic        r2_valid;
  logic        r2_sop;
  logic        r2_eop;
  logic        r2_header_good;
  logic        r2_config_path;
  logic [63:0] r2_data;

  always_ff @(posedge clk) begin
    r2_valid <= r1_valid;
    r2_sop <= r1_sop;
    r2_eop <= r1_eop;
    r2_header_good <= header_good;
    r2_config_path <= r1_data[18:8] == 11'd0;
    r2_data <= r1_data;
  end

  // We compare the HopID while the header sits in R2, not in R1, so that a
  // table write by the entry just ahead of it is seen by the next packet.
  logic [7:0]       hop_valid;
  logic [7:0][10:0] hop_id;
  logic [7:0]       hop_match;
  logic [2:0]       hop_stream;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      hop_match[i] = hop_valid[i] && hop_id[i] == r2_data[18:8];
    end
  end

  // lowest matching entry wins
  always_comb begin
    hop_stream = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (hop_match[i]) begin
        hop_stream = 3'(i);
      end
    end
  end

  // packet framing
  logic [1:0] packet_kind;
  logic [2:0] packet_stream;
  logic [1:0] start_kind;
  logic [1:0] word_kind;
  logic [2:0] word_stream;

  always_comb begin
    if (!r2_header_good) begin
      start_kind = PACKET_NONE;
    end else if (r2_config_path) begin
      start_kind = PACKET_CONFIG;
    end else if (|hop_match) begin
      start_kind = PACKET_STREAM;
    end else begin
      start_kind = PACKET_NONE;
    end
  end

  assign word_kind = r2_sop ? start_kind : packet_kind;
  assign word_stream = r2_sop ? hop_stream : packet_stream;

  always_ff @(posedge clk) begin
    if (!ready) begin
      packet_kind <= PACKET_NONE;
    end else if (r2_valid) begin
      packet_kind <= r2_eop ? PACKET_NONE : word_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (r2_valid && r2_sop) begin
      packet_stream <= hop_stream;
    end
  end

  logic [7:0] word_to_stream;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      word_to_stream[s] = r2_valid && word_kind == PACKET_STREAM && word_stream == 3'(s);
    end
  end

  // configuration entry decode
  logic        entry;
  logic [15:0] address;
  logic        partition_write;
  logic        link_write;
  logic        demux_write;
  logic [7:0]  cfg_to_stream;
  logic [1:0]  slot_write;
  logic [1:0]  trigger;
  logic [1:0]  alarm_clear;

  assign entry = r2_valid && !r2_sop && packet_kind == PACKET_CONFIG;
  assign address = r2_data[47:32];
  assign partition_write = entry && address[15:11] == 5'd0 && address[7:6] == 2'd0;
  assign link_write = entry && address[15:9] == 7'b0001_000;
  assign demux_write = entry && address[15:3] == 13'h0400;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      cfg_to_stream[s] = partition_write && address[10:8] == 3'(s);
    end
    for (int l = 0; l < 2; l++) begin
      slot_write[l] = link_write && address[8] == 1'(l) && address[7:6] == 2'd0;
      trigger[l] = link_write && address[8] == 1'(l) && address[7:0] == 8'd64;
      alarm_clear[l] = link_write && address[8] == 1'(l) && address[7:0] == 8'd65 && r2_data[0];
    end
  end

  // HopID table, written at the end of the entry's R2 cycle
  logic hop_load;
  logic hop_clk;

  assign hop_load = !ready || demux_write;

  clock_gate u_hop_gate (
    .clk       (clk),
    .enable    (hop_load),
    .test_en   (scan_en),
    .gated_clk (hop_clk)
  );

  always_ff @(posedge hop_clk) begin
    if (!ready) begin
      hop_valid <= 8'd0;
    end else begin
      hop_valid[address[2:0]] <= r2_data[31];
    end
  end

  always_ff @(posedge hop_clk) begin
    if (demux_write) begin
      hop_id[address[2:0]] <= r2_data[10:0];
    end
  end

  // R3, one copy for each half of the column. Its strobes are not reset,
  // because the reset copy that travels beside them holds the partitions and
  // link assemblers in reset until they have flushed.
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic        r3_rst_n;
    logic        r3_sop;
    logic        r3_eop;
    logic [63:0] r3_data;
    logic [3:0]  r3_in_valid;
    logic [3:0]  r3_cfg_valid;
    logic        r3_slot_write;
    logic        r3_trigger;
    logic        r3_alarm_clear;

    always_ff @(posedge clk) begin
      r3_rst_n <= ready;
      r3_sop <= r2_sop;
      r3_eop <= r2_eop;
      r3_data <= r2_data;
      r3_in_valid <= word_to_stream[4*half +: 4];
      r3_cfg_valid <= cfg_to_stream[4*half +: 4];
      r3_slot_write <= slot_write[half];
      r3_trigger <= trigger[half];
      r3_alarm_clear <= alarm_clear[half];
    end

    assign link_rst_n[half] = r3_rst_n;
    assign link_slot_write[half] = r3_slot_write;
    assign link_trigger[half] = r3_trigger;
    assign link_alarm_clear[half] = r3_alarm_clear;
    assign link_slot[6*half +: 6] = r3_data[37:32];
    assign link_entry[3*half +: 3] = r3_data[2:0];
  end

  // R4, one copy for each pair of partitions, driving both partitions' pins
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic        r4_rst_n;
    logic        r4_sop;
    logic        r4_eop;
    logic [63:0] r4_data;
    logic [1:0]  r4_in_valid;
    logic [1:0]  r4_cfg_valid;

    always_ff @(posedge clk) begin
      r4_rst_n <= g_half[pair/2].r3_rst_n;
      r4_sop <= g_half[pair/2].r3_sop;
      r4_eop <= g_half[pair/2].r3_eop;
      r4_data <= g_half[pair/2].r3_data;
      r4_in_valid <= g_half[pair/2].r3_in_valid[2*(pair%2) +: 2];
      r4_cfg_valid <= g_half[pair/2].r3_cfg_valid[2*(pair%2) +: 2];
    end

    assign pair_rst_n[pair] = r4_rst_n;
    assign pair_in_sop[pair] = r4_sop;
    assign pair_in_eop[pair] = r4_eop;
    assign pair_in_data[64*pair +: 64] = r4_data;
    assign stream_in_valid[2*pair +: 2] = r4_in_valid;
    assign stream_cfg_valid[2*pair +: 2] = r4_cfg_valid;
  end

  // alarms, registered once
  always_ff @(posedge clk) begin
    if (!ready) begin
      irq <= 10'd0;
    end else begin
      irq <= {link_alarm, stream_alarm};
    end
  end

endmodule
