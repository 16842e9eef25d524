`timescale 1ns/1ps

// Four-state run of the top from an unknown start: after reset no output may be X or Z
module xstate_top_tb;

  localparam real PERIOD_NS = 0.8;
  localparam int RESET_CYCLES = 16;
  localparam int TRAFFIC_CYCLES = 1600;
  localparam int REPORT_LIMIT = 20;

  // The specification gives a reset six cycles to pass the synchronizer and reach every stage of
  // both levels
  localparam int SETTLE_CYCLES = 6;

  localparam logic [3:0] VIDEO = 4'd0;
  localparam logic [3:0] MSA = 4'd1;
  localparam logic [3:0] SDP = 4'd2;
  localparam logic [3:0] TIMESTAMP = 4'd3;
  localparam logic [10:0] HOPID_LINK0 = 11'd5;
  localparam logic [10:0] HOPID_LINK1 = 11'd9;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        rtr_valid;
  logic        rtr_sop;
  logic        rtr_eop;
  logic [63:0] rtr_data;
  logic        rtr_ready;
  logic [63:0] phy0_data;
  logic [3:0]  phy0_ctrl;
  logic [63:0] phy1_data;
  logic [3:0]  phy1_ctrl;
  logic [9:0]  irq;
  logic [35:0] scan_out;

  int cycle = 0;
  int checked_from = -1;
  int unknown = 0;
  int data_words = 0;
  int control_words = 0;
  int alarms = 0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  dpoa_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rtr_valid (rtr_valid),
    .rtr_sop   (rtr_sop),
    .rtr_eop   (rtr_eop),
    .rtr_data  (rtr_data),
    .rtr_ready (rtr_ready),
    .phy0_data (phy0_data),
    .phy0_ctrl (phy0_ctrl),
    .phy1_data (phy1_data),
    .phy1_ctrl (phy1_ctrl),
    .irq       (irq),
    .scan_en   (1'b0),
    .scan_in   ({36{1'bx}}),
    .scan_out  (scan_out)
  );

  // Pins that the specification leaves free are driven X: every router pin while rst_n is low,
  // and framing and data while rtr_valid is low.

  task automatic next_cycle();
    @(negedge clk);
    rtr_valid = 1'b0;
    {rtr_sop, rtr_eop, rtr_data} = 'x;
  endtask

  task automatic reset(int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      rst_n = 1'b0;
      if (checked_from < 0) begin
        checked_from = cycle + SETTLE_CYCLES;
      end
      {rtr_valid, rtr_sop, rtr_eop, rtr_data} = 'x;
    end
    next_cycle();
    rst_n = 1'b1;
  endtask

  // A word waits for rtr_ready, which changes only at the clock edge
  task automatic send_word(logic sop, logic eop, logic [63:0] data);
    next_cycle();
    while (rtr_ready !== 1'b1) begin
      next_cycle();
    end
    rtr_valid = 1'b1;
    rtr_sop = sop;
    rtr_eop = eop;
    rtr_data = data;
  endtask

  function automatic logic [7:0] hec(logic [23:0] header);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      feedback = crc[7] ^ header[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc ^= 8'h07;
      end
    end
    return crc;
  endfunction

  function automatic logic [31:0] header(logic [10:0] hopid, logic [3:0] kind, int length, logic align);
    logic [23:0] fields;
    fields = {align, kind, hopid, 8'(length)};
    return {hec(fields), fields};
  endfunction

  // configuration entries, sent as packets of up to 31 entries
  logic [47:0] entries [$];

  task automatic send_configuration();
    int count;
    while (entries.size() > 0) begin
      count = entries.size() > 31 ? 31 : entries.size();
      send_word(1'b1, 1'b0, {32'h0, header(11'd0, VIDEO, 0, 1'b0)});
      for (int i = 0; i < count; i++) begin
        send_word(1'b0, i == count - 1, {16'h0, entries.pop_front()});
      end
    end
  endtask

  task automatic configure();
    // HopID table
    entries.push_back({16'h2000, 1'b1, 20'd0, HOPID_LINK0});
    entries.push_back({16'h2004, 1'b1, 20'd0, HOPID_LINK1});
    // partitions 0 and 4: fill target, gains and enable
    for (int p = 0; p < 8; p += 4) begin
      entries.push_back({5'd0, 3'(p), 8'h01, 32'd64});
      entries.push_back({5'd0, 3'(p), 8'h02, 32'h0100_0000});
      entries.push_back({5'd0, 3'(p), 8'h03, 32'h0000_0400});
      entries.push_back({5'd0, 3'(p), 8'h00, 32'd1});
    end
    // slots 1 to 32 of both links to their local stream 0, then the triggers
    for (int link = 0; link < 2; link++) begin
      for (int q = 1; q <= 32; q++) begin
        entries.push_back({7'b0001_000, 1'(link), 8'(q), 32'b100});
      end
      entries.push_back({7'b0001_000, 1'(link), 8'd64, 32'd1});
    end
    send_configuration();
  endtask

  task automatic send_packet(logic [10:0] hopid, logic [3:0] kind, int length, logic align, logic good);
    int words;
    logic [31:0] head;
    words = 1 + (length > 4 ? (length - 4 + 7) / 8 : 0);
    head = header(hopid, kind, length, align);
    if (!good) begin
      head[31:24] = ~head[31:24];
    end
    send_word(1'b1, words == 1, {$urandom, head});
    for (int w = 1; w < words; w++) begin
      send_word(1'b0, w == words - 1, {$urandom, $urandom});
    end
  endtask

  task automatic traffic(int cycles);
    int start;
    logic [10:0] hopid;
    start = cycle;
    send_word(1'b1, 1'b1, {16'h0, 16'h4000, header(HOPID_LINK0, TIMESTAMP, 2, 1'b0)});
    send_word(1'b1, 1'b1, {16'h0, 16'h4000, header(HOPID_LINK1, TIMESTAMP, 2, 1'b0)});
    while (cycle - start < cycles) begin
      hopid = $urandom_range(0, 1) ? HOPID_LINK1 : HOPID_LINK0;
      case ($urandom_range(0, 11))
        0: send_packet(hopid, SDP, $urandom_range(1, 40), 1'b0, 1'b1);
        1: send_packet(hopid, MSA, $urandom_range(1, 36), 1'b0, 1'b1);
        2: send_packet(11'd77, VIDEO, $urandom_range(0, 252), 1'b0, 1'b1);
        3: send_packet(hopid, VIDEO, $urandom_range(0, 252), 1'b0, 1'b0);
        4: next_cycle();
        default: send_packet(hopid, VIDEO, $urandom_range(0, 252), $urandom_range(0, 3) == 0, 1'b1);
      endcase
    end
  endtask

  // checks

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (checked_from >= 0 && cycle >= checked_from) begin
      check_known("rtr_ready", rtr_ready);
      check_known("phy0_ctrl", phy0_ctrl);
      check_known("phy0_data", phy0_data);
      check_known("phy1_ctrl", phy1_ctrl);
      check_known("phy1_data", phy1_data);
      check_known("irq", irq);
    end
    data_words += (phy0_ctrl === 4'b0000 && phy0_data !== 64'd0) + (phy1_ctrl === 4'b0000 && phy1_data !== 64'd0);
    control_words += (phy0_ctrl === 4'b1111) + (phy1_ctrl === 4'b1111);
    alarms += (irq !== 10'd0);
  end

  function automatic void check_known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= REPORT_LIMIT) begin
        $display("cycle %0d: %s is %h", cycle, name, value);
      end
    end
  endfunction

  initial begin
    rst_n = 1'bx;
    {rtr_valid, rtr_sop, rtr_eop, rtr_data} = 'x;
    repeat (3) @(negedge clk);

    // reset from the unknown start
    reset(RESET_CYCLES);

    // set up, traffic on both links with dropped packets among it
    configure();
    traffic(TRAFFIC_CYCLES / 2);

    // reset again in mid-traffic
    reset(RESET_CYCLES);
    configure();
    traffic(TRAFFIC_CYCLES / 2);
    repeat (40) next_cycle();

    $display("%0d scrambled and %0d control words on the PHY ports, irq high in %0d cycles", data_words,
             control_words, alarms);
    if (unknown) begin
      $error("unknown outputs: %0d after reset, checked from cycle %0d to %0d", unknown, checked_from, cycle);
    end else begin
      $display("no unknown output from cycle %0d to %0d", checked_from, cycle);
    end
    $finish;
  end

endmodule
