`timescale 1ns/1ps

// Fixed latencies of the top, measured on the pins of both end partitions of the column
module latency_top_tb;

  localparam real PERIOD_NS = 0.8;
  localparam int RESET_CYCLES = 16;
  localparam int QUIET_CYCLES = 40;
  localparam int WAIT_CYCLES = 300;
  localparam int WATCHDOG_CYCLES = 2000;

  // upper bounds of the specification, in cycles
  localparam int RTR_TO_IN_MAX = 4;
  localparam int IN_TO_INCREMENT_MAX = 12;
  localparam int READ_TO_EAST_MAX = 5;
  localparam int OUT_TO_PHY_MAX = 5;

  localparam logic [3:0] VIDEO = 4'd0;
  localparam logic [5:0] SLOT = 6'd5;

  localparam int KIND_NONE = 0;
  localparam int KIND_DATA = 1;
  localparam int KIND_CONFIG = 2;
  localparam int KIND_TRIGGER = 3;

  // end 0 is u_stream0 on link 0, end 1 is u_stream7 on link 1
  localparam int STREAM [2] = '{0, 7};
  localparam logic [10:0] HOPID [2] = '{11'd21, 11'd27};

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
    .scan_in   (36'd0),
    .scan_out  (scan_out)
  );

  // probes at both ends of the column

  logic        part_in_valid [2];
  logic [63:0] part_in_data [2];
  logic        part_cfg_valid [2];
  logic [5:0]  part_cfg_addr [2];
  logic [31:0] part_cfg_data [2];
  logic [31:0] part_increment [2];
  logic        part_read [2];
  logic        part_out_valid [2];
  logic        part_out_ctrl [2];
  logic [63:0] part_out_data [2];
  logic [3:0]  phy_ctrl [2];
  logic [63:0] phy_data [2];

  assign part_in_valid[0] = dut.u_stream0.in_valid;
  assign part_in_data[0] = dut.u_stream0.in_data;
  assign part_cfg_valid[0] = dut.u_stream0.cfg_valid;
  assign part_cfg_addr[0] = dut.u_stream0.cfg_addr;
  assign part_cfg_data[0] = dut.u_stream0.cfg_data;
  assign part_increment[0] = dut.u_stream0.u_dpll.increment;
  assign part_read[0] = dut.u_stream0.read;
  assign part_out_valid[0] = dut.u_stream0.out_valid;
  assign part_out_ctrl[0] = dut.u_stream0.out_ctrl;
  assign part_out_data[0] = dut.u_stream0.out_data;
  assign phy_ctrl[0] = phy0_ctrl;
  assign phy_data[0] = phy0_data;

  assign part_in_valid[1] = dut.u_stream7.in_valid;
  assign part_in_data[1] = dut.u_stream7.in_data;
  assign part_cfg_valid[1] = dut.u_stream7.cfg_valid;
  assign part_cfg_addr[1] = dut.u_stream7.cfg_addr;
  assign part_cfg_data[1] = dut.u_stream7.cfg_data;
  assign part_increment[1] = dut.u_stream7.u_dpll.increment;
  assign part_read[1] = dut.u_stream7.read;
  assign part_out_valid[1] = dut.u_stream7.out_valid;
  assign part_out_ctrl[1] = dut.u_stream7.out_ctrl;
  assign part_out_data[1] = dut.u_stream7.out_data;
  assign phy_ctrl[1] = phy1_ctrl;
  assign phy_data[1] = phy1_data;

  // packets

  function automatic logic [7:0] hec(logic [23:0] fields);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      feedback = crc[7] ^ fields[i];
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

  // stream words 0 and 1 of each end
  function automatic logic [63:0] stream_word(int side, int index);
    return {8'(STREAM[side]), 8'(index), 48'h5A17_C3E8_9B24} ^ 64'(index * 64'h0F1E_2D3C_4B5A_6978);
  endfunction

  // router port, driven just after the clock edge, with the end that each word is measured for

  int cycle = 0;
  int word_side = -1;
  int word_kind = KIND_NONE;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic next_cycle();
    @(posedge clk);
    #(0.1 * PERIOD_NS);
    rtr_valid = 1'b0;
    rtr_sop = 1'b0;
    rtr_eop = 1'b0;
    rtr_data = '0;
    word_side = -1;
    word_kind = KIND_NONE;
  endtask

  task automatic send_word(logic sop, logic eop, logic [63:0] data, int side, int kind);
    next_cycle();
    while (rtr_ready !== 1'b1) begin
      next_cycle();
    end
    rtr_valid = 1'b1;
    rtr_sop = sop;
    rtr_eop = eop;
    rtr_data = data;
    word_side = side;
    word_kind = kind;
  endtask

  // configuration entries: address, data and the end whose cfg_ pins they reach
  logic [47:0] entries [$];
  int entry_sides [$];

  task automatic add_entry(logic [15:0] address, logic [31:0] data, int side);
    entries.push_back({address, data});
    entry_sides.push_back(side);
  endtask

  task automatic configure();
    send_word(1'b1, 1'b0, {32'd0, header(11'd0, VIDEO, 0, 1'b0)}, -1, KIND_NONE);

    // Fill target 1, no feed-forward, Kp * 1 = 2^31 and Ki 0: one more word than the target
    // gives exactly the increment 2^31 and a carry in its first cycle.
    for (int side = 0; side < 2; side++) begin
      add_entry(16'h2000 | 16'(STREAM[side]), {1'b1, 20'd0, HOPID[side]}, -1);
      add_entry(16'(STREAM[side]) << 8 | 16'h01, 32'd1, side);
      add_entry(16'(STREAM[side]) << 8 | 16'h02, 32'h8000_0000, side);
      add_entry(16'(STREAM[side]) << 8 | 16'h03, 32'd0, side);
      add_entry(16'(STREAM[side]) << 8 | 16'h00, 32'd1, side);
    end

    // one owned slot on each link, then the triggers
    add_entry(16'h1000 | 16'(SLOT), 32'b100, -1);
    add_entry(16'h1100 | 16'(SLOT), 32'b111, -1);
    add_entry(16'h1040, 32'd1, -1);
    add_entry(16'h1140, 32'd1, -1);

    while (entries.size() > 0) begin
      send_word(1'b0, entries.size() == 1, {16'd0, entries[0]}, entry_sides[0],
                entry_sides[0] < 0 ? KIND_NONE : KIND_CONFIG);
      void'(entries.pop_front());
      void'(entry_sides.pop_front());
    end
  endtask

  // Packet A completes stream word 0 and leaves four bytes of word 1 in the residual. It ends
  // acquisition with e at 0, so the increment stays at zero.
  task automatic send_first_packet(int side);
    logic [63:0] word0;
    logic [63:0] word1;
    word0 = stream_word(side, 0);
    word1 = stream_word(side, 1);
    send_word(1'b1, 1'b0, {word0[31:0], header(HOPID[side], VIDEO, 12, 1'b1)}, side, KIND_DATA);
    send_word(1'b0, 1'b1, {word1[31:0], word0[63:32]}, side, KIND_DATA);
  endtask

  // Packet B is one word that completes stream word 1, the only input that can move the increment
  task automatic send_second_packet(int side);
    logic [63:0] word1;
    word1 = stream_word(side, 1);
    send_word(1'b1, 1'b1, {word1[63:32], header(HOPID[side], VIDEO, 4, 1'b0)}, side, KIND_TRIGGER);
  endtask

  // measurements, taken at the falling edge

  logic        watching = 1'b0;
  int          sent_cycles [2][$];
  logic [63:0] sent_words [2][$];
  int          sent_kinds [2][$];
  int          cfg_cycles [2][$];
  logic [63:0] cfg_words [2][$];

  int rtr_to_in [2] = '{-1, -1};
  int rtr_to_cfg [2] = '{-1, -1};
  int trigger_cycle [2] = '{-1, -1};
  int increment_cycle [2] = '{-1, -1};
  int read_cycle [2] = '{-1, -1};
  int east_cycle [2] = '{-1, -1};
  int phy_cycle [2] = '{-1, -1};
  int errors = 0;

  function automatic void error(string text);
    errors++;
    $display("ERROR %s", text);
  endfunction

  function automatic string side_name(int side);
    return $sformatf("stream%0d", STREAM[side]);
  endfunction

  always @(negedge clk) begin
    if (watching) begin
      if (rtr_valid && rtr_ready === 1'b1 && word_side >= 0) begin
        if (word_kind == KIND_CONFIG) begin
          cfg_cycles[word_side].push_back(cycle);
          cfg_words[word_side].push_back(rtr_data);
        end else begin
          sent_cycles[word_side].push_back(cycle);
          sent_words[word_side].push_back(rtr_data);
          sent_kinds[word_side].push_back(word_kind);
        end
      end
      for (int side = 0; side < 2; side++) begin
        watch_side(side);
      end
    end
  end

  function automatic void watch_side(int side);
    int latency;
    logic [63:0] expected;

    // router port to partition in_ and cfg_ pins
    if (part_in_valid[side] === 1'b1) begin
      if (sent_cycles[side].size() == 0) begin
        error($sformatf("latency_rtr_to_in_%s: word %h at in_ that was not sent", side_name(side),
                        part_in_data[side]));
      end else begin
        latency = cycle - sent_cycles[side].pop_front();
        expected = sent_words[side].pop_front();
        if (part_in_data[side] !== expected) begin
          error($sformatf("latency_rtr_to_in_%s: word %h at in_, expected %h", side_name(side),
                          part_in_data[side], expected));
        end
        if (latency > rtr_to_in[side]) begin
          rtr_to_in[side] = latency;
        end
        if (sent_kinds[side].pop_front() == KIND_TRIGGER) begin
          trigger_cycle[side] = cycle;
        end
      end
    end
    if (part_cfg_valid[side] === 1'b1) begin
      if (cfg_cycles[side].size() == 0) begin
        error($sformatf("latency_rtr_to_cfg_%s: write of register %0d that was not sent", side_name(side),
                        part_cfg_addr[side]));
      end else begin
        latency = cycle - cfg_cycles[side].pop_front();
        expected = cfg_words[side].pop_front();
        if (part_cfg_addr[side] !== expected[37:32] || part_cfg_data[side] !== expected[31:0]) begin
          error($sformatf("latency_rtr_to_cfg_%s: register %0d = %h, expected %0d = %h", side_name(side),
                          part_cfg_addr[side], part_cfg_data[side], expected[37:32], expected[31:0]));
        end
        if (latency > rtr_to_cfg[side]) begin
          rtr_to_cfg[side] = latency;
        end
      end
    end

    // partition input to the NCO increment
    if (increment_cycle[side] < 0 && part_increment[side] !== 32'd0) begin
      increment_cycle[side] = cycle;
      if (trigger_cycle[side] < 0) begin
        error($sformatf("latency_in_to_increment_%s: increment %h before the word that should move it",
                        side_name(side), part_increment[side]));
      end
    end

    // read enable to the word at the east edge
    if (read_cycle[side] < 0 && part_read[side] === 1'b1) begin
      read_cycle[side] = cycle;
    end
    if (east_cycle[side] < 0 && part_out_valid[side] === 1'b1 && part_out_ctrl[side] === 1'b0) begin
      east_cycle[side] = cycle;
      if (read_cycle[side] < 0) begin
        error($sformatf("latency_read_to_east_%s: word at the east edge before any read", side_name(side)));
      end
      if (part_out_data[side] !== stream_word(side, 0)) begin
        error($sformatf("latency_read_to_east_%s: word %h, expected stream word 0 %h", side_name(side),
                        part_out_data[side], stream_word(side, 0)));
      end
    end

    // partition output to the PHY port; only this stream sends data on its link
    if (phy_cycle[side] < 0 && phy_ctrl[side] === 4'h0 && phy_data[side] !== 64'd0) begin
      phy_cycle[side] = cycle;
      if (east_cycle[side] < 0) begin
        error($sformatf("latency_out_to_phy_%s: data word on the PHY port before the partition sent one",
                        side_name(side)));
      end
    end
  endfunction

  function automatic void report(string path, int side, int value, int bound);
    string name;
    name = $sformatf("latency_%s_%s", path, side_name(side));
    if (value < 0) begin
      error($sformatf("%s never measured", name));
    end else begin
      $display("FIGURE %s %0d", name, value);
      if (value > bound) begin
        error($sformatf("%s %0d cycles, over the bound of %0d", name, value, bound));
      end
    end
  endfunction

  function automatic logic all_measured();
    for (int side = 0; side < 2; side++) begin
      if (phy_cycle[side] < 0 || increment_cycle[side] < 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // watchdog
  initial begin
    #(WATCHDOG_CYCLES * PERIOD_NS);
    $display("ERROR watchdog: run did not end after %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $error("latency_top_tb: watchdog");
    $finish;
  end

  initial begin
    int waited;
    rst_n = 1'b0;
    rtr_valid = 1'b0;
    rtr_sop = 1'b0;
    rtr_eop = 1'b0;
    rtr_data = '0;
    repeat (RESET_CYCLES) next_cycle();
    rst_n = 1'b1;
    watching = 1'b1;

    configure();
    for (int side = 0; side < 2; side++) begin
      send_first_packet(side);
    end
    repeat (QUIET_CYCLES) next_cycle();
    for (int side = 0; side < 2; side++) begin
      send_second_packet(side);
    end

    waited = 0;
    while (!all_measured() && waited < WAIT_CYCLES) begin
      next_cycle();
      waited++;
    end
    repeat (8) next_cycle();

    for (int side = 0; side < 2; side++) begin
      $display("%s: packet B at in_ in cycle %0d, increment in %0d, read in %0d, east edge in %0d, PHY port in %0d",
               side_name(side), trigger_cycle[side], increment_cycle[side], read_cycle[side], east_cycle[side],
               phy_cycle[side]);
      report("rtr_to_in", side, rtr_to_in[side], RTR_TO_IN_MAX);
      if (sent_cycles[side].size() != 0) begin
        error($sformatf("latency_rtr_to_in_%s: %0d words never reached in_", side_name(side),
                        sent_cycles[side].size()));
      end
      report("rtr_to_cfg", side, rtr_to_cfg[side], RTR_TO_IN_MAX);
      if (cfg_cycles[side].size() != 0) begin
        error($sformatf("latency_rtr_to_cfg_%s: %0d writes never reached cfg_", side_name(side),
                        cfg_cycles[side].size()));
      end
      report("in_to_increment", side,
             increment_cycle[side] < 0 || trigger_cycle[side] < 0 ? -1 : increment_cycle[side] - trigger_cycle[side],
             IN_TO_INCREMENT_MAX);
      report("read_to_east", side,
             east_cycle[side] < 0 || read_cycle[side] < 0 ? -1 : east_cycle[side] - read_cycle[side],
             READ_TO_EAST_MAX);
      report("out_to_phy", side,
             phy_cycle[side] < 0 || east_cycle[side] < 0 ? -1 : phy_cycle[side] - east_cycle[side],
             OUT_TO_PHY_MAX);
    end

    if (errors != 0) begin
      $display("BENCH FAIL");
      $error("latency_top_tb: %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
