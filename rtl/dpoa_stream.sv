// Stream partition: regenerates one display stream from its tunnel packets
module dpoa_stream #(
  parameter int SDP_WORDS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_sop,
  input  logic        in_eop,
  input  logic [63:0] in_data,
  input  logic        cfg_valid,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  output logic        alarm,
  input  logic        out_req,
  output logic        out_valid,
  output logic        out_sec,
  output logic        out_ctrl,
  output logic        out_last,
  output logic [63:0] out_data,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int ADDR_W = $clog2(SDP_WORDS);
  localparam int SIZE_W = $clog2(SDP_WORDS + 1);

  // Chains are stitched after placement
  assign scan_out = 4'd0;

  logic        srst;
  logic [8:0]  fill_target;
  logic [31:0] kp;
  logic [31:0] ki;
  logic        overflow_event;
  logic        underflow;
  logic        credit_drop_event;
  logic        sec_drop_event;
  logic        truncate_event;

  logic              word_valid;
  logic [63:0]       word_data;
  logic              store_lo_write;
  logic [ADDR_W-1:0] store_lo_addr;
  logic              store_hi_write;
  logic [ADDR_W-1:0] store_hi_addr;
  logic [63:0]       store_write_data;
  logic              desc_write;
  logic [1:0]        desc_slot;
  logic [ADDR_W-1:0] desc_start;
  logic [SIZE_W-1:0] desc_size;
  logic [2:0]        desc_tail;
  logic [15:0]       desc_tag;
  logic [2:0]        ps_ahead;
  logic [15:0]       m_stamp;
  logic              m_stamp_new;

  logic [15:0] w_ahead;
  logic [15:0] w_east2;
  logic [15:0] rd_count;
  logic        empty;
  logic [63:0] pair0_data;
  logic [63:0] pair1_data;

  logic        carry;
  logic        credit_held;
  logic        read;

  logic [2:0]        ps_east2;
  logic [1:0]        oldest_slot;
  logic [ADDR_W-1:0] oldest_start;
  logic [SIZE_W-1:0] oldest_size;
  logic [2:0]        oldest_tail;
  logic [15:0]       oldest_tag;
  logic [ADDR_W-1:0] store_read_addr;
  logic              store_read;
  logic [63:0]       store_read_data;
  logic [5:0]        words_freed;
  logic [2:0]        packets_freed;
  logic              freed_new;

  stream_regs u_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cfg_valid         (cfg_valid),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .overflow_event    (overflow_event),
    .underflow_event   (underflow),
    .credit_drop_event (credit_drop_event),
    .sec_drop_event    (sec_drop_event),
    .truncate_event    (truncate_event),
    .srst              (srst),
    .fill_target       (fill_target),
    .kp                (kp),
    .ki                (ki),
    .alarm             (alarm)
  );

  stream_ingress #(
    .SDP_WORDS (SDP_WORDS)
  ) u_ingress (
    .clk            (clk),
    .rst_n          (rst_n),
    .srst           (srst),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_sop         (in_sop),
    .in_eop         (in_eop),
    .in_data        (in_data),
    .w_ahead        (w_ahead),
    .words_freed    (words_freed),
    .packets_freed  (packets_freed),
    .freed_new      (freed_new),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .store_lo_write (store_lo_write),
    .store_lo_addr  (store_lo_addr),
    .store_hi_write (store_hi_write),
    .store_hi_addr  (store_hi_addr),
    .store_data     (store_write_data),
    .desc_write     (desc_write),
    .desc_slot      (desc_slot),
    .desc_start     (desc_start),
    .desc_size      (desc_size),
    .desc_tail      (desc_tail),
    .desc_tag       (desc_tag),
    .ps_ahead       (ps_ahead),
    .m_stamp        (m_stamp),
    .m_stamp_new    (m_stamp_new),
    .sec_drop_event (sec_drop_event),
    .truncate_event (truncate_event)
  );

  stream_sdp_store #(
    .SDP_WORDS (SDP_WORDS)
  ) u_sdp_store (
    .clk          (clk),
    .srst         (srst),
    .scan_en      (scan_en),
    .lo_write     (store_lo_write),
    .lo_addr      (store_lo_addr),
    .hi_write     (store_hi_write),
    .hi_addr      (store_hi_addr),
    .write_data   (store_write_data),
    .desc_write   (desc_write),
    .desc_slot    (desc_slot),
    .desc_start   (desc_start),
    .desc_size    (desc_size),
    .desc_tail    (desc_tail),
    .desc_tag     (desc_tag),
    .ps_ahead     (ps_ahead),
    .ps_east2     (ps_east2),
    .oldest_slot  (oldest_slot),
    .read         (store_read),
    .oldest_start (oldest_start),
    .oldest_size  (oldest_size),
    .oldest_tail  (oldest_tail),
    .oldest_tag   (oldest_tag),
    .read_addr    (store_read_addr),
    .read_data    (store_read_data)
  );

  stream_ebuf u_ebuf (
    .clk            (clk),
    .srst           (srst),
    .scan_en        (scan_en),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .read           (read),
    .w_ahead        (w_ahead),
    .w_east2        (w_east2),
    .rd_count       (rd_count),
    .empty          (empty),
    .overflow_event (overflow_event),
    .pair0_data     (pair0_data),
    .pair1_data     (pair1_data)
  );

  stream_dpll u_dpll (
    .clk               (clk),
    .srst              (srst),
    .scan_en           (scan_en),
    .w_east2           (w_east2),
    .rd_count          (rd_count),
    .m_stamp           (m_stamp),
    .m_stamp_new       (m_stamp_new),
    .fill_target       (fill_target),
    .kp                (kp),
    .ki                (ki),
    .read              (read),
    .underflow         (underflow),
    .carry             (carry),
    .credit_held       (credit_held),
    .credit_drop_event (credit_drop_event)
  );

  stream_egress #(
    .SDP_WORDS (SDP_WORDS)
  ) u_egress (
    .clk           (clk),
    .rst_n         (rst_n),
    .srst          (srst),
    .scan_en       (scan_en),
    .out_req       (out_req),
    .carry         (carry),
    .credit_held   (credit_held),
    .empty         (empty),
    .rd_count      (rd_count),
    .pair0_data    (pair0_data),
    .pair1_data    (pair1_data),
    .ps_east2      (ps_east2),
    .oldest_start  (oldest_start),
    .oldest_size   (oldest_size),
    .oldest_tail   (oldest_tail),
    .oldest_tag    (oldest_tag),
    .store_data    (store_read_data),
    .read          (read),
    .underflow     (underflow),
    .oldest_slot   (oldest_slot),
    .store_addr    (store_read_addr),
    .store_read    (store_read),
    .words_freed   (words_freed),
    .packets_freed (packets_freed),
    .freed_new     (freed_new),
    .out_valid     (out_valid),
    .out_sec       (out_sec),
    .out_ctrl      (out_ctrl),
    .out_last      (out_last),
    .out_data      (out_data)
  );

endmodule
