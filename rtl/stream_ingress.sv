// Tunnel ingress of one stream.
// The parser strips the header and counts the payload bytes of each word. Video
// payload is rotated in one stage to sit behind the residual bytes and merged
// into whole stream words in the next. MSA and SDP payload is written straight
// into the secondary store as half words, and timestamps set M. The store's
// bookkeeping is decided a cycle before stage 4, on counts that run a cycle
// early, so that its decisions can open the store's clock gates directly.
module stream_ingress #(
  parameter  int SDP_WORDS = 16,
  localparam int ADDR_W = $clog2(SDP_WORDS),
  localparam int SIZE_W = $clog2(SDP_WORDS + 1)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              srst,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic              in_sop,
  input  logic              in_eop,
  input  logic [63:0]       in_data,
  input  logic [15:0]       w_ahead,
  input  logic [5:0]        words_freed,
  input  logic [2:0]        packets_freed,
  input  logic              freed_new,
  output logic              word_valid,
  output logic [63:0]       word_data,
  output logic              store_lo_write,
  output logic [ADDR_W-1:0] store_lo_addr,
  output logic              store_hi_write,
  output logic [ADDR_W-1:0] store_hi_addr,
  output logic [63:0]       store_data,
  output logic              desc_write,
  output logic [1:0]        desc_slot,
  output logic [ADDR_W-1:0] desc_start,
  output logic [SIZE_W-1:0] desc_size,
  output logic [2:0]        desc_tail,
  output logic [15:0]       desc_tag,
  output logic [2:0]        ps_ahead,
  output logic [15:0]       m_stamp,
  output logic              m_stamp_new,
  output logic              sec_drop_event,
  output logic              truncate_event
);

  localparam logic [1:0] KIND_VIDEO = 2'd0;
  localparam logic [1:0] KIND_SEC   = 2'd1;
  localparam logic [1:0] KIND_STAMP = 2'd2;
  localparam logic [1:0] KIND_OTHER = 2'd3;

  localparam logic [6:0]        STORE_WORDS = 7'(SDP_WORDS);
  localparam logic [ADDR_W-1:0] LAST_ADDR   = ADDR_W'(SDP_WORDS - 1);

  // Input register
  logic        in_valid_q;
  logic        in_sop_q;
  logic        in_eop_q;
  logic [63:0] in_data_q;

  always_ff @(posedge clk) begin
    in_valid_q <= in_valid & rst_n;
  end

  always_ff @(posedge clk) begin
    in_sop_q <= in_sop;
    in_eop_q <= in_eop;
    in_data_q <= in_data;
  end

  // Header decode and byte count
  logic [7:0] header_length;
  logic [3:0] header_pdf;
  logic [1:0] header_kind;
  logic       first_word;
  logic       next_word;
  logic       packet_word;
  logic       in_packet;
  logic [1:0] packet_kind;
  logic [7:0] remaining;
  logic [1:0] word_kind;
  logic [7:0] bytes_left;
  logic [3:0] word_bytes;
  logic [7:0] bytes_after;
  logic [5:0] header_size;

  assign header_length = in_data_q[7:0];
  assign header_pdf = in_data_q[22:19];

  always_comb begin
    case (header_pdf)
      4'd0:       header_kind = KIND_VIDEO;
      4'd1, 4'd2: header_kind = KIND_SEC;
      4'd3:       header_kind = KIND_STAMP;
      default:    header_kind = KIND_OTHER;
    endcase
  end

  assign first_word = in_valid_q & in_sop_q;
  assign next_word = in_valid_q & !in_sop_q & in_packet;
  assign packet_word = first_word | next_word;

  // A start word inside a packet ends that packet early. Words are dropped
  // while srst is high, so nothing is truncated then.
  assign truncate_event = first_word & in_packet & !srst;

  assign word_kind = first_word ? header_kind : packet_kind;
  assign bytes_left = first_word ? header_length : remaining;

  always_comb begin
    if (first_word) begin
      word_bytes = (header_length > 8'd4) ? 4'd4 : header_length[3:0];
    end else begin
      word_bytes = (remaining > 8'd8) ? 4'd8 : remaining[3:0];
    end
  end

  assign bytes_after = bytes_left - {4'd0, word_bytes};
  assign header_size = {1'b0, header_length[7:3]} + {5'd0, |header_length[2:0]};

  // Packet state
  always_ff @(posedge clk) begin
    if (srst) begin
      in_packet <= 1'b0;
    end else if (packet_word) begin
      in_packet <= !in_eop_q;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_word) begin
      packet_kind <= word_kind;
      remaining <= bytes_after;
    end
  end

  // Stage 2: decoded word
  logic        s2_video;
  logic        s2_sec;
  logic        s2_start;
  logic        s2_stamp;
  logic        s2_align;
  logic [3:0]  s2_bytes;
  logic        s2_last;
  logic        s2_abort;
  logic [5:0]  s2_size;
  logic [2:0]  s2_tail;
  logic [63:0] s2_data;

  always_ff @(posedge clk) begin
    if (srst) begin
      s2_video <= 1'b0;
      s2_sec <= 1'b0;
      s2_start <= 1'b0;
      s2_stamp <= 1'b0;
    end else begin
      s2_video <= packet_word & (word_kind == KIND_VIDEO);
      s2_sec <= packet_word & (word_kind == KIND_SEC) & (word_bytes != 4'd0);
      s2_start <= first_word;
      s2_stamp <= first_word & (header_kind == KIND_STAMP);
    end
  end

  always_ff @(posedge clk) begin
    s2_bytes <= word_bytes;
    s2_last <= (bytes_after == 8'd0);
    s2_abort <= in_eop_q & (bytes_after != 8'd0);
    s2_data <= in_data_q;
  end

  // Header fields, used only with a start word
  logic s2_header_clk;

  clock_gate u_s2_header_gate (
    .clk       (clk),
    .enable    (first_word),
    .test_en   (scan_en),
    .gated_clk (s2_header_clk)
  );

  always_ff @(posedge s2_header_clk) begin
    s2_align <= in_data_q[23];
    s2_size <= header_size;
    s2_tail <= header_length[2:0];
  end

  // Residual count and rotation
  // The residual count depends on byte counts alone, so it runs here, a
  // stage ahead of the residual bytes, and the rotation can use it.
  logic        align_now;
  logic [2:0]  res_count;
  logic [2:0]  res_before;
  logic [3:0]  res_total;
  logic        emit;
  logic [2:0]  shift;
  logic [63:0] rotate1;
  logic [63:0] rotate2;
  logic [63:0] rotated;
  logic [6:0]  lane_low;
  logic [6:0]  keep_res;

  assign align_now = s2_video & s2_start & s2_align;
  assign res_before = align_now ? 3'd0 : res_count;
  assign res_total = {1'b0, res_before} + s2_bytes;
  assign emit = s2_video & res_total[3];

  always_ff @(posedge clk) begin
    if (srst) begin
      res_count <= 3'd0;
    end else if (s2_video) begin
      res_count <= res_total[2:0];
    end
  end

  // The first word's payload sits in lanes 4 to 7, so its rotation is four
  // lanes less, which flips bit 2 of the shift.
  assign shift = s2_video ? {res_before[2] ^ s2_start, res_before[1:0]} : 3'd0;
  assign rotate1 = shift[0] ? {s2_data[55:0], s2_data[63:56]} : s2_data;
  assign rotate2 = shift[1] ? {rotate1[47:0], rotate1[63:48]} : rotate1;
  assign rotated = shift[2] ? {rotate2[31:0], rotate2[63:32]} : rotate2;

  always_comb begin
    for (int lane = 0; lane < 7; lane++) begin
      lane_low[lane] = (3'(lane) < res_before);
    end
  end

  assign keep_res = !s2_video ? 7'h7f : (emit ? 7'h00 : lane_low);

  // Stage 3: compacted word
  logic        s3_emit;
  logic        s3_sec;
  logic        s3_start;
  logic        s3_stamp;
  logic [6:0]  s3_keep_word;
  logic [6:0]  s3_keep_res;
  logic [63:0] s3_data;
  logic        s3_last;
  logic        s3_abort;
  logic        s3_high;
  logic [5:0]  s3_size;
  logic [2:0]  s3_tail;

  always_ff @(posedge clk) begin
    if (srst) begin
      s3_emit <= 1'b0;
      s3_sec <= 1'b0;
      s3_start <= 1'b0;
      s3_stamp <= 1'b0;
    end else begin
      s3_emit <= emit;
      s3_sec <= s2_sec;
      s3_start <= s2_start;
      s3_stamp <= s2_stamp;
    end
  end

  always_ff @(posedge clk) begin
    s3_keep_word <= lane_low;
    s3_keep_res <= keep_res;
    s3_data <= rotated;
    s3_last <= s2_last;
    s3_abort <= s2_abort;
    s3_high <= s2_start | (s2_bytes > 4'd4);
  end

  logic s3_header_clk;

  clock_gate u_s3_header_gate (
    .clk       (clk),
    .enable    (s2_start),
    .test_en   (scan_en),
    .gated_clk (s3_header_clk)
  );

  always_ff @(posedge s3_header_clk) begin
    s3_size <= s2_size;
    s3_tail <= s2_tail;
  end

  // Merge with the residual bytes
  logic [55:0] residual;
  logic [55:0] residual_next;

  always_comb begin
    for (int lane = 0; lane < 7; lane++) begin
      word_data[8*lane +: 8] = s3_keep_word[lane] ? residual[8*lane +: 8] : s3_data[8*lane +: 8];
      residual_next[8*lane +: 8] = s3_keep_res[lane] ? residual[8*lane +: 8] : s3_data[8*lane +: 8];
    end
    word_data[63:56] = s3_data[63:56];
  end

  assign word_valid = s3_emit;

  always_ff @(posedge clk) begin
    residual <= residual_next;
  end

  // Secondary store bookkeeping
  logic [5:0]        wa_count;
  logic [5:0]        wf_west;
  logic [2:0]        pf_west;
  logic              sec_active;
  logic [ADDR_W-1:0] start_ptr;
  logic [ADDR_W-1:0] lo_ptr;
  logic [ADDR_W-1:0] hi_ptr;
  logic [SIZE_W-1:0] size_current;
  logic [5:0]        used;
  logic [6:0]        need;
  logic [2:0]        held;
  logic              fits;
  logic              sec_first;
  logic              take;
  logic              more;
  logic              finish;
  logic [ADDR_W-1:0] lo_next;
  logic [ADDR_W-1:0] end_ptr;
  logic [5:0]        finish_size;
  logic              sec_drop_next;

  assign used = wa_count - wf_west;
  assign need = {1'b0, used} + {1'b0, s3_size};
  assign held = ps_ahead - pf_west;
  assign fits = (need <= STORE_WORDS) & (held < 3'd4);
  assign sec_first = s3_sec & s3_start;
  assign take = sec_first & fits;
  assign sec_drop_next = sec_first & !fits;
  assign more = s3_sec & !s3_start & sec_active;
  assign finish = (take | more) & s3_last;

  assign store_lo_write = take | (more & s3_high);
  assign store_lo_addr = s3_start ? start_ptr : lo_ptr;
  assign store_hi_write = more;
  assign store_hi_addr = hi_ptr;
  assign store_data = s3_data;
  assign lo_next = (store_lo_addr == LAST_ADDR) ? '0 : store_lo_addr + 1'b1;
  assign end_ptr = store_lo_write ? lo_next : lo_ptr;
  assign finish_size = s3_start ? s3_size : 6'(size_current);

  assign desc_write = take;
  assign desc_slot = ps_ahead[1:0];
  assign desc_start = start_ptr;
  assign desc_size = s3_size[SIZE_W-1:0];
  assign desc_tail = s3_tail;
  assign desc_tag = w_ahead;

  always_ff @(posedge clk) begin
    if (srst) begin
      sec_active <= 1'b0;
      sec_drop_event <= 1'b0;
    end else begin
      if (s3_start) begin
        sec_active <= take & !s3_last & !s3_abort;
      end else if (more & (s3_last | s3_abort)) begin
        sec_active <= 1'b0;
      end
      sec_drop_event <= sec_drop_next;
    end
  end

  // Store pointers and counts, which move only on a secondary word
  logic store_load;
  logic store_clk;

  assign store_load = srst | s3_sec;

  clock_gate u_store_gate (
    .clk       (clk),
    .enable    (store_load),
    .test_en   (scan_en),
    .gated_clk (store_clk)
  );

  always_ff @(posedge store_clk) begin
    if (srst) begin
      start_ptr <= '0;
      wa_count <= 6'd0;
      ps_ahead <= 3'd0;
    end else if (finish) begin
      start_ptr <= end_ptr;
      wa_count <= wa_count + finish_size;
      ps_ahead <= ps_ahead + 3'd1;
    end
  end

  always_ff @(posedge store_clk) begin
    if (store_lo_write) begin
      lo_ptr <= lo_next;
      hi_ptr <= store_lo_addr;
    end
    if (take) begin
      size_current <= s3_size[SIZE_W-1:0];
    end
  end

  // Freed counts from the egress
  // The egress counts change only at the end of a packet, and freed_new is high in the cycle after,
  // so these copies load only then.
  logic freed_load;
  logic freed_clk;

  assign freed_load = srst | freed_new;

  clock_gate u_freed_gate (
    .clk       (clk),
    .enable    (freed_load),
    .test_en   (scan_en),
    .gated_clk (freed_clk)
  );

  always_ff @(posedge freed_clk) begin
    if (srst) begin
      wf_west <= 6'd0;
      pf_west <= 3'd0;
    end else begin
      wf_west <= words_freed;
      pf_west <= packets_freed;
    end
  end

  // Timestamp
  // M changes only on a timestamp packet. Each register that carries it east loads for a reset and
  // in the cycle after the register before it took a new value, which a flag beside it marks
  // (m_ahead_new, m_stamp_new).
  logic [15:0] m_ahead;
  logic        m_ahead_new;
  logic        m_ahead_load;
  logic        m_ahead_clk;
  logic        m_stamp_load;
  logic        m_stamp_clk;

  assign m_ahead_load = srst | s3_stamp;
  assign m_stamp_load = srst | m_ahead_new;

  always_ff @(posedge clk) begin
    if (srst) begin
      m_ahead_new <= 1'b0;
      m_stamp_new <= 1'b0;
    end else begin
      m_ahead_new <= s3_stamp;
      m_stamp_new <= m_ahead_new;
    end
  end

  clock_gate u_m_ahead_gate (
    .clk       (clk),
    .enable    (m_ahead_load),
    .test_en   (scan_en),
    .gated_clk (m_ahead_clk)
  );

  always_ff @(posedge m_ahead_clk) begin
    if (srst) begin
      m_ahead <= 16'd0;
    end else begin
      m_ahead <= s3_data[47:32];
    end
  end

  clock_gate u_m_stamp_gate (
    .clk       (clk),
    .enable    (m_stamp_load),
    .test_en   (scan_en),
    .gated_clk (m_stamp_clk)
  );

  always_ff @(posedge m_stamp_clk) begin
    if (srst) begin
      m_stamp <= 16'd0;
    end else begin
      m_stamp <= m_ahead;
    end
  end

endmodule
