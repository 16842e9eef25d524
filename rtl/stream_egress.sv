// Egress of one stream.
// Each slot request is answered, in order of priority, by the packet being
// sent, the start of the oldest stored packet once the reads have reached its
// tag, a video word on a credit, or stuffing. The choice travels down three
// control registers beside the SRAM and store reads, is merged with their data
// in the fourth and leaves from the output register in the fifth.
module stream_egress #(
  parameter  int SDP_WORDS = 16,
  localparam int ADDR_W = $clog2(SDP_WORDS),
  localparam int SIZE_W = $clog2(SDP_WORDS + 1)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              srst,
  input  logic              scan_en,
  input  logic              out_req,
  input  logic              carry,
  input  logic              credit_held,
  input  logic              empty,
  input  logic [15:0]       rd_count,
  input  logic [63:0]       pair0_data,
  input  logic [63:0]       pair1_data,
  input  logic [2:0]        ps_east2,
  input  logic [ADDR_W-1:0] oldest_start,
  input  logic [SIZE_W-1:0] oldest_size,
  input  logic [2:0]        oldest_tail,
  input  logic [15:0]       oldest_tag,
  input  logic [63:0]       store_data,
  output logic              read,
  output logic              underflow,
  output logic [1:0]        oldest_slot,
  output logic [ADDR_W-1:0] store_addr,
  output logic              store_read,
  output logic [5:0]        words_freed,
  output logic [2:0]        packets_freed,
  output logic              freed_new,
  output logic              out_valid,
  output logic              out_sec,
  output logic              out_ctrl,
  output logic              out_last,
  output logic [63:0]       out_data
);

  localparam logic [ADDR_W-1:0] LAST_ADDR  = ADDR_W'(SDP_WORDS - 1);
  localparam logic [63:0]       START_WORD = 64'h005C_005C_005C_005C;
  localparam logic [63:0]       END_WORD   = 64'h00FD_00FD_00FD_00FD;

  // Request register
  logic req_q;

  always_ff @(posedge clk) begin
    req_q <= out_req & rst_n;
  end

  // Answer choice
  // Everything but the NCO carry comes from registers, so the carry only
  // passes the last AND-OR before the read enable.
  logic              sending;
  logic [SIZE_W-1:0] to_send;
  logic [ADDR_W-1:0] send_ptr;
  logic              packet_ready;
  logic              answer_word;
  logic              answer_end;
  logic              answer_start;
  logic              credit_turn;
  logic              credit;
  logic              last_word;

  assign packet_ready = (ps_east2 != packets_freed) & (oldest_tag == rd_count);
  assign answer_word = req_q & sending & (to_send != '0);
  assign answer_end = req_q & sending & (to_send == '0);
  assign answer_start = req_q & !sending & packet_ready;
  assign credit_turn = req_q & !sending & !packet_ready;
  assign credit = credit_held | carry;
  assign read = credit_turn & !empty & credit;
  assign underflow = credit_turn & empty & credit;
  assign last_word = (to_send == SIZE_W'(1));

  assign oldest_slot = packets_freed[1:0];
  assign store_addr = send_ptr;
  assign store_read = answer_word;

  always_ff @(posedge clk) begin
    if (srst) begin
      sending <= 1'b0;
    end else if (answer_start) begin
      sending <= 1'b1;
    end else if (answer_end) begin
      sending <= 1'b0;
    end
  end

  // Freed counts
  logic freed_load;
  logic freed_clk;

  assign freed_load = srst | answer_end;

  clock_gate u_freed_gate (
    .clk       (clk),
    .enable    (freed_load),
    .test_en   (scan_en),
    .gated_clk (freed_clk)
  );

  always_ff @(posedge freed_clk) begin
    if (srst) begin
      packets_freed <= 3'd0;
      words_freed <= 6'd0;
    end else begin
      packets_freed <= packets_freed + 3'd1;
      words_freed <= words_freed + 6'(oldest_size);
    end
  end

  // Packet being sent
  // The gate opens for any request while a packet is sent or stored, which covers every start
  // and word without waiting for the tag comparison.
  logic send_load;
  logic send_clk;

  assign send_load = req_q & (sending | (ps_east2 != packets_freed));

  clock_gate u_send_gate (
    .clk       (clk),
    .enable    (send_load),
    .test_en   (scan_en),
    .gated_clk (send_clk)
  );

  always_ff @(posedge send_clk) begin
    if (answer_start) begin
      to_send <= oldest_size;
      send_ptr <= oldest_start;
    end else if (answer_word) begin
      to_send <= to_send - 1'b1;
      send_ptr <= (send_ptr == LAST_ADDR) ? '0 : send_ptr + 1'b1;
    end
  end

  // Control pipeline beside the reads
  logic [2:0] video_q;
  logic [2:0] word_q;
  logic [2:0] start_q;
  logic [2:0] end_q;
  logic [2:0] pair_q;
  logic [2:0] trim_q;
  logic [2:0] tail_q [3];

  always_ff @(posedge clk) begin
    if (srst) begin
      video_q <= 3'd0;
      word_q <= 3'd0;
      start_q <= 3'd0;
      end_q <= 3'd0;
    end else begin
      video_q <= {video_q[1:0], read};
      word_q <= {word_q[1:0], answer_word};
      start_q <= {start_q[1:0], answer_start};
      end_q <= {end_q[1:0], answer_end};
    end
  end

  assign freed_new = end_q[0];

  always_ff @(posedge clk) begin
    pair_q <= {pair_q[1:0], rd_count[1]};
  end

  // The trim and tail stages are read only for a store word, so they shift only while one is on
  // its way down the pipeline (answer_word and word_q), and hold otherwise.
  logic tail_load;
  logic tail_clk;

  assign tail_load = answer_word | word_q[0] | word_q[1];

  clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (tail_load),
    .test_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    trim_q <= {trim_q[1:0], last_word};
    tail_q[0] <= oldest_tail;
    tail_q[1] <= tail_q[0];
    tail_q[2] <= tail_q[1];
  end

  // Merge
  // The last word of a packet keeps only the bytes within the packet's
  // length. A tail of zero means all eight.
  logic        take_pair0;
  logic        take_pair1;
  logic        take_start;
  logic        take_end;
  logic [7:0]  take_bytes;
  logic [63:0] word_mask;
  logic [63:0] merge_data;
  logic        merge_valid;
  logic        merge_sec;
  logic        merge_ctrl;
  logic        merge_last;

  assign take_pair0 = video_q[2] & !pair_q[2] & !srst;
  assign take_pair1 = video_q[2] & pair_q[2] & !srst;
  assign take_start = start_q[2] & !srst;
  assign take_end = end_q[2] & !srst;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      take_bytes[lane] = word_q[2] & !srst & (!trim_q[2] | (tail_q[2] == 3'd0) | (3'(lane) < tail_q[2]));
      word_mask[8*lane +: 8] = {8{take_bytes[lane]}};
    end
  end

  always_ff @(posedge clk) begin
    merge_data <= ({64{take_pair0}} & pair0_data)
                | ({64{take_pair1}} & pair1_data)
                | (word_mask & store_data)
                | ({64{take_start}} & START_WORD)
                | ({64{take_end}} & END_WORD);
    merge_valid <= take_pair0 | take_pair1 | take_start | take_end | (word_q[2] & !srst);
    merge_sec <= take_start | take_end | (word_q[2] & !srst);
    merge_ctrl <= take_start | take_end;
    merge_last <= take_end;
  end

  // Output register
  // The pin reset clears it too, so the outputs are already low in the
  // first cycle of rst_q.
  always_ff @(posedge clk) begin
    if (!rst_n || srst) begin
      out_valid <= 1'b0;
      out_sec <= 1'b0;
      out_ctrl <= 1'b0;
      out_last <= 1'b0;
      out_data <= 64'd0;
    end else begin
      out_valid <= merge_valid;
      out_sec <= merge_sec;
      out_ctrl <= merge_ctrl;
      out_last <= merge_last;
      out_data <= merge_data;
    end
  end

endmodule
