// Link assembler of one DP OUT link. The request stage walks the 64 slots of
// the MTP twelve cycles ahead of the PHY port, asks the owner of each slot for
// a word and sends the stream number down a delay line, so the answer is taken
// from that stream when it comes back seven cycles later. Table writes go to a
// shadow table, which a trigger copies into the active table at the request
// stage's next MTP header. Words are then framed, scrambled per lane and sent.
module link_assembler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cfg_slot_write,
  input  logic         cfg_trigger,
  input  logic         cfg_alarm_clear,
  input  logic [5:0]   cfg_slot,
  input  logic [2:0]   cfg_entry,
  output logic         alarm,

  output logic [3:0]   out_req,
  input  logic [3:0]   out_valid,
  input  logic [3:0]   out_ctrl,
  input  logic [255:0] out_data,

  output logic [63:0]  phy_data,
  output logic [3:0]   phy_ctrl
);

  localparam logic [1:0] SLOT_IDLE   = 2'd0;
  localparam logic [1:0] SLOT_EMPTY  = 2'd1;
  localparam logic [1:0] SLOT_OWNED  = 2'd2;
  localparam logic [1:0] SLOT_HEADER = 2'd3;

  // second reset stage behind the demux
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // register writes, in effect at the end of this stage
  logic       cfg_slot_write_q;
  logic       cfg_trigger_q;
  logic       cfg_alarm_clear_q;
  logic [5:0] cfg_slot_q;
  logic [2:0] cfg_entry_q;

  always_ff @(posedge clk) begin
    cfg_slot_write_q <= cfg_slot_write;
    cfg_trigger_q <= cfg_trigger;
    cfg_alarm_clear_q <= cfg_alarm_clear;
    cfg_slot_q <= cfg_slot;
    cfg_entry_q <= cfg_entry;
  end

  // slot and MTP counters
  logic [5:0] slot;
  logic [8:0] mtp;
  logic       mtp_load;
  logic       mtp_clk;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      slot <= 6'd0;
    end else begin
      slot <= slot + 6'd1;
    end
  end

  assign mtp_load = !rst_q || slot == 6'd63;

  clock_gate u_mtp_gate (
    .clk       (clk),
    .enable    (mtp_load),
    .test_en   (scan_en),
    .gated_clk (mtp_clk)
  );

  always_ff @(posedge mtp_clk) begin
    if (!rst_q) begin
      mtp <= 9'd0;
    end else begin
      mtp <= mtp + 9'd1;
    end
  end

  // allocation change trigger
  logic pending;
  logic copy;
  logic alarm_flag;

  assign copy = slot == 6'd0 && pending;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      pending <= 1'b0;
    end else if (copy) begin
      pending <= 1'b0;
    end else if (cfg_trigger_q) begin
      pending <= 1'b1;
    end
  end

  // A table write that meets a pending trigger would go live half-done with
  // the copy, so we drop it and raise the alarm instead.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      alarm_flag <= 1'b0;
    end else if (cfg_slot_write_q && pending) begin
      alarm_flag <= 1'b1;
    end else if (cfg_alarm_clear_q) begin
      alarm_flag <= 1'b0;
    end
  end

  assign alarm = alarm_flag;

  // shadow table, entry 0 is the header slot and is not kept
  logic [63:1]      shadow_owned;
  logic [63:1][1:0] shadow_stream;
  logic             table_write;
  logic             shadow_load;
  logic             shadow_clk;

  // Reset opens the table gates too, so the stream fields, which have no
  // reset, keep their own write condition.
  assign table_write = cfg_slot_write_q && !pending;
  assign shadow_load = !rst_q || table_write;

  clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (shadow_load),
    .test_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!rst_q) begin
      shadow_owned <= '0;
    end else begin
      for (int entry = 1; entry < 64; entry++) begin
        if (table_write && cfg_slot_q == 6'(entry)) begin
          shadow_owned[entry] <= cfg_entry_q[2];
        end
      end
    end
  end

  always_ff @(posedge shadow_clk) begin
    for (int entry = 1; entry < 64; entry++) begin
      if (table_write && cfg_slot_q == 6'(entry)) begin
        shadow_stream[entry] <= cfg_entry_q[1:0];
      end
    end
  end

  // active table, copied at the header slot
  logic [63:1]      active_owned;
  logic [63:1][1:0] active_stream;
  logic             active_load;
  logic             active_clk;

  assign active_load = !rst_q || copy;

  clock_gate u_active_gate (
    .clk       (clk),
    .enable    (active_load),
    .test_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_q) begin
      active_owned <= '0;
    end else begin
      active_owned <= shadow_owned;
    end
  end

  always_ff @(posedge active_clk) begin
    if (copy) begin
      active_stream <= shadow_stream;
    end
  end

  // request stage
  logic [63:0]      owned_map;
  logic [63:0][1:0] stream_map;
  logic [1:0]       request_kind;
  logic [1:0]       request_field;

  assign owned_map = {active_owned, 1'b0};
  assign stream_map = {active_stream, 2'b00};

  // The header carries {act, sr} in the field that owned slots use for the
  // stream number.
  always_comb begin
    if (slot == 6'd0) begin
      request_kind = SLOT_HEADER;
      request_field = {copy, mtp == 9'd0};
    end else if (owned_map[slot]) begin
      request_kind = SLOT_OWNED;
      request_field = stream_map[slot];
    end else begin
      request_kind = SLOT_EMPTY;
      request_field = stream_map[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      out_req <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        out_req[s] <= request_kind == SLOT_OWNED && request_field == 2'(s);
      end
    end
  end

  // delay line to the slot multiplexer, one stage per cycle of the round trip
  logic [8:1][1:0] delay_kind;
  logic [8:1][1:0] delay_field;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      delay_kind <= '0;
    end else begin
      delay_kind <= {delay_kind[7:1], request_kind};
    end
  end

  always_ff @(posedge clk) begin
    delay_field <= {delay_field[7:1], request_field};
  end

  // Pair registers, each taking the asked stream of its partition pair. Each
  // pair keeps its own copy of the stream bit at delay stage 7, so that the
  // select is registered beside the pair it drives.
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic        pair_select;
    logic        pair_load;
    logic        pair_clk;
    logic        pair_valid;
    logic        pair_ctrl;
    logic [63:0] pair_data;

    always_ff @(posedge clk) begin
      pair_select <= delay_field[6][0];
    end

    // The slot multiplexer passes a pair's word on only for an owned slot of
    // that pair, so the pair registers load for those slots alone.
    assign pair_load = delay_kind[7] == SLOT_OWNED && delay_field[7][1] == 1'(pair);

    clock_gate u_pair_gate (
      .clk       (clk),
      .enable    (pair_load),
      .test_en   (scan_en),
      .gated_clk (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      if (pair_select) begin
        pair_valid <= out_valid[2*pair+1];
        pair_ctrl <= out_ctrl[2*pair+1];
        pair_data <= out_data[64*(2*pair+1) +: 64];
      end else begin
        pair_valid <= out_valid[2*pair];
        pair_ctrl <= out_ctrl[2*pair];
        pair_data <= out_data[64*(2*pair) +: 64];
      end
    end
  end

  // slot multiplexer
  logic [1:0]  slot_kind;
  logic [1:0]  slot_field;
  logic        slot_valid;
  logic        slot_ctrl;
  logic [63:0] slot_data;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      slot_kind <= SLOT_IDLE;
    end else begin
      slot_kind <= delay_kind[8];
    end
  end

  always_ff @(posedge clk) begin
    slot_field <= delay_field[8];
    if (delay_field[8][1]) begin
      slot_valid <= g_pair[1].pair_valid;
      slot_ctrl <= g_pair[1].pair_ctrl;
      slot_data <= g_pair[1].pair_data;
    end else begin
      slot_valid <= g_pair[0].pair_valid;
      slot_ctrl <= g_pair[0].pair_ctrl;
      slot_data <= g_pair[0].pair_data;
    end
  end

  // framing
  logic        answered;
  logic [15:0] fill;
  logic        frame_ctrl;
  logic        frame_scramble;
  logic        frame_reseed;
  logic [63:0] frame_data;

  assign answered = slot_kind == SLOT_OWNED && slot_valid;

  always_comb begin
    case (slot_kind)
      SLOT_HEADER: fill = {6'd0, slot_field, 8'hBC};
      SLOT_IDLE: fill = 16'h0000;
      default: fill = 16'h00F7;
    endcase
  end

  always_ff @(posedge clk) begin
    frame_ctrl <= slot_kind != SLOT_IDLE && !(answered && !slot_ctrl);
    frame_scramble <= answered && !slot_ctrl;
    frame_reseed <= slot_kind == SLOT_HEADER && slot_field[0];
    frame_data <= answered ? slot_data : {4{fill}};
  end

  // lane scramblers
  logic        reseed;
  logic [63:0] scrambled_data;
  logic        scrambled_ctrl;

  assign reseed = frame_reseed || !rst_q;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    lane_scrambler #(
      .SEED (16'(16'hFFFF - 16'h1111 * lane))
    ) u_scrambler (
      .clk      (clk),
      .reseed   (reseed),
      .scramble (frame_scramble),
      .lane_in  (frame_data[16*lane +: 16]),
      .lane_out (scrambled_data[16*lane +: 16])
    );
  end

  always_ff @(posedge clk) begin
    scrambled_ctrl <= frame_ctrl;
  end

  // output register at the PHY port
  logic phy_ctrl_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      phy_data <= 64'd0;
      phy_ctrl_q <= 1'b0;
    end else begin
      phy_data <= scrambled_data;
      phy_ctrl_q <= scrambled_ctrl;
    end
  end

  assign phy_ctrl = {4{phy_ctrl_q}};

endmodule
