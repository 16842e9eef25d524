`timescale 1ns/1ps

// Top in lockstep with the reference RTL: same random router traffic, every output compared every cycle
module gating_top_tb;

  localparam real PERIOD_NS = 0.8;

  localparam logic [3:0] VIDEO = 4'd0;
  localparam logic [3:0] MSA = 4'd1;
  localparam logic [3:0] SDP = 4'd2;
  localparam logic [3:0] TIMESTAMP = 4'd3;

  localparam logic [5:0] CTRL = 6'd0;
  localparam logic [5:0] FILL_TARGET = 6'd1;
  localparam logic [5:0] KP = 6'd2;
  localparam logic [5:0] KI = 6'd3;
  localparam logic [5:0] ALARM = 6'd4;
  localparam logic [5:0] ALARM_MASK = 6'd5;

  localparam logic [7:0] TRIGGER = 8'd64;
  localparam logic [7:0] LINK_ALARM = 8'd65;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        rtr_valid;
  logic        rtr_sop;
  logic        rtr_eop;
  logic [63:0] rtr_data;

  logic        gated_rtr_ready;
  logic [63:0] gated_phy0_data;
  logic [3:0]  gated_phy0_ctrl;
  logic [63:0] gated_phy1_data;
  logic [3:0]  gated_phy1_ctrl;
  logic [9:0]  gated_irq;
  logic [35:0] gated_scan_out;

  logic        reference_rtr_ready;
  logic [63:0] reference_phy0_data;
  logic [3:0]  reference_phy0_ctrl;
  logic [63:0] reference_phy1_data;
  logic [3:0]  reference_phy1_ctrl;
  logic [9:0]  reference_irq;
  logic [35:0] reference_scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  dpoa_top gated (
    .clk       (clk),
    .rst_n     (rst_n),
    .rtr_valid (rtr_valid),
    .rtr_sop   (rtr_sop),
    .rtr_eop   (rtr_eop),
    .rtr_data  (rtr_data),
    .rtr_ready (gated_rtr_ready),
    .phy0_data (gated_phy0_data),
    .phy0_ctrl (gated_phy0_ctrl),
    .phy1_data (gated_phy1_data),
    .phy1_ctrl (gated_phy1_ctrl),
    .irq       (gated_irq),
    .scan_en   (1'b0),
    .scan_in   (36'd0),
    .scan_out  (gated_scan_out)
  );

  reference_dpoa_top reference (
    .clk       (clk),
    .rst_n     (rst_n),
    .rtr_valid (rtr_valid),
    .rtr_sop   (rtr_sop),
    .rtr_eop   (rtr_eop),
    .rtr_data  (rtr_data),
    .rtr_ready (reference_rtr_ready),
    .phy0_data (reference_phy0_data),
    .phy0_ctrl (reference_phy0_ctrl),
    .phy1_data (reference_phy1_data),
    .phy1_ctrl (reference_phy1_ctrl),
    .irq       (reference_irq),
    .scan_en   (1'b0),
    .scan_in   (36'd0),
    .scan_out  (reference_scan_out)
  );

  // Random numbers
  // The bench draws from its own xorshift generator, so a seed gives the same run on any simulator.
  logic [63:0] random_state;

  function automatic logic [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int draw(int range);
    return int'(random64() % 64'(range));
  endfunction

  function automatic bit chance(int one_in);
    return draw(one_in) == 0;
  endfunction

  // Tunnel header with its HEC, CRC-8 (x^8 + x^2 + x + 1) over bits 23:0
  function automatic logic [31:0] header(logic [7:0] length, logic [10:0] hopid, logic [3:0] pdf, logic align);
    logic [23:0] bits;
    logic [7:0]  crc;
    logic        feedback;
    bits = {align, pdf, hopid, length};
    crc = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      feedback = crc[7] ^ bits[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 8'h07;
      end
    end
    return {crc, bits};
  endfunction

  // Settings of the run
  int seed;
  int run_cycles;
  int valid_percent;
  int reset_period;
  int config_period;
  bit long_runs;

  // Counts
  int cycle = 0;
  int compared = 0;
  int resets = 0;
  int resets_in_packet = 0;
  int minimum_resets = 0;
  int partition_writes [7];
  int hop_writes = 0;
  int slot_writes = 0;
  int triggers = 0;
  int writes_after_trigger = 0;
  int link_clears = 0;
  int ignored_writes = 0;
  int disables = 0;
  int packets [6];
  int config_packets = 0;
  int bad_hec = 0;
  int unknown_hop = 0;
  int truncated = 0;
  int bad_framing = 0;
  int stray_words = 0;
  int words_refused = 0;
  int data_words [2];
  int answered_control [2];
  int act_headers [2];
  int reseed_headers [2];
  int stream_alarms = 0;
  int link_alarms = 0;
  int unknown_in_both = 0;
  int errors = 0;
  int reset_start = 0;
  int trigger_cycle [2];

  // Router packet on the port
  logic [63:0] packet [32];
  int          packet_size;
  int          packet_next;
  int          packet_eop;
  bit          packet_setup;

  // HopID of each stream, as last written
  logic [10:0] hop_of [8];

  // Configuration entries still to send, each {address, data}, and writes held back until a cycle
  logic [47:0] entries [$];
  logic [47:0] later_entry [$];
  int          later_cycle [$];

  // Reset
  int reset_left;
  bit full_table;

  function automatic logic [31:0] gain_value();
    case (draw(6))
      0: return 32'd0;
      1: return random64();
      default: return 32'(1 + draw(16)) << draw(24);
    endcase
  endfunction

  function automatic logic [31:0] register_value(logic [5:0] index);
    logic [31:0] value;
    value = random64();
    case (index)
      CTRL: value[0] = !chance(5);
      FILL_TARGET: value[8:0] = chance(4) ? 9'(draw(512)) : 9'(draw(32));
      KP, KI: value = gain_value();
      ALARM: value = chance(3) ? value : 32'h1F;
      default: ;
    endcase
    return value;
  endfunction

  // A stream gets at most about one router word in eight, so M mostly stays below 0x1000, an eighth
  // of the link.
  function automatic logic [15:0] stamp_value();
    case (draw(8))
      0: return 16'(random64());
      1: return 16'(16'h1000 + draw(16'h2000));
      default: return 16'(16'h0300 + draw(16'h0D00));
    endcase
  endfunction

  function automatic logic [47:0] partition_entry(int stream, logic [5:0] index, logic [31:0] value);
    return {16'h0000 | (16'(stream) << 8) | 16'(index), value};
  endfunction

  function automatic logic [47:0] slot_entry(int link, int slot);
    logic [31:0] value;
    value = random64();
    value[2] = !chance(4);
    return {16'h1000 | (16'(link) << 8) | 16'(slot), value};
  endfunction

  function automatic logic [47:0] link_entry(int link, logic [7:0] index, logic [31:0] value);
    return {16'h1000 | (16'(link) << 8) | 16'(index), value};
  endfunction

  function automatic logic [47:0] hop_entry(int stream);
    logic [31:0] value;
    value = random64();
    value[31] = !chance(10);
    value[10:0] = hop_of[stream];
    return {16'h2000 | 16'(stream), value};
  endfunction

  task automatic shuffle_entries(int from);
    logic [47:0] held;
    int          pick;
    for (int i = entries.size() - 1; i > from; i--) begin
      pick = from + draw(i - from + 1);
      held = entries[i];
      entries[i] = entries[pick];
      entries[pick] = held;
    end
  endtask

  // Set up after a reset: the HopID table, then partition registers and slot tables in a random
  // order, then a trigger on each link. The first setup writes every HopID and slot entry, so no
  // entry is left unknown from the start. Later setups write a random part of both tables, and the
  // rest must read as reset: traffic still goes to the HopIDs written before the reset.
  task automatic queue_setup();
    int keep;
    int from;
    entries.delete();
    later_entry.delete();
    later_cycle.delete();
    for (int stream = 0; stream < 8; stream++) begin
      if (full_table || !chance(4)) begin
        if (chance(4)) begin
          hop_of[stream] = 11'(1 + draw(2047));
        end
        entries.push_back(hop_entry(stream));
      end
    end
    from = entries.size();
    for (int stream = 0; stream < 8; stream++) begin
      entries.push_back(partition_entry(stream, FILL_TARGET, register_value(FILL_TARGET)));
      entries.push_back(partition_entry(stream, KP, register_value(KP)));
      entries.push_back(partition_entry(stream, KI, register_value(KI)));
      if (!chance(10)) begin
        entries.push_back(partition_entry(stream, CTRL, 32'd1));
      end
    end
    for (int link = 0; link < 2; link++) begin
      keep = full_table ? 64 : draw(4) * 16 + draw(16);
      for (int slot = 0; slot < 64; slot++) begin
        if (draw(64) < keep) begin
          entries.push_back(slot_entry(link, slot));
        end
      end
    end
    shuffle_entries(from);
    for (int link = 0; link < 2; link++) begin
      if (!chance(8)) begin
        entries.push_back(link_entry(link, TRIGGER, random64()));
      end
    end
  endtask

  function automatic logic [47:0] random_entry();
    int stream;
    int link;
    logic [5:0] index;
    stream = draw(8);
    link = draw(2);
    case (draw(16))
      0, 1, 2, 3, 4, 5: begin
        case (draw(8))
          0: index = CTRL;
          1: index = FILL_TARGET;
          2: index = KP;
          3: index = KI;
          4, 5: index = ALARM;
          6: index = ALARM_MASK;
          default: index = 6'(6 + draw(58));
        endcase
        return partition_entry(stream, index, register_value(index));
      end
      6, 7, 8: return slot_entry(link, draw(64));
      9: return link_entry(link, TRIGGER, random64());
      10: return link_entry(link, LINK_ALARM, chance(4) ? 32'd0 : 32'd1);
      11: begin
        if (chance(3)) begin
          hop_of[stream] = 11'(1 + draw(2047));
        end
        return hop_entry(stream);
      end

      // addresses that no register decodes
      12: return {16'h0040 | 16'(draw(8) << 8) | 16'(draw(192)), 32'(random64())};
      13: return {16'h1042 | 16'(draw(2) << 8) | 16'(draw(190)), 32'(random64())};
      14: return {16'h2008 | 16'(draw(8)), 32'(random64())};
      default: return {16'(16'h3000 + draw(16'hD000)), 32'(random64())};
    endcase
  endfunction

  // Counts of what a configuration entry does, with a disable answered by an enable later on
  task automatic count_entry(logic [47:0] entry);
    logic [15:0] address;
    int link;
    address = entry[47:32];
    link = address[8];
    if (address[15:11] == 5'd0 && address[7:6] == 2'd0) begin
      partition_writes[address[5:0] < 6 ? address[5:0] : 6]++;
      if (address[5:0] == CTRL && !entry[0]) begin
        disables++;
        later_entry.push_back(entry | 48'd1);
        later_cycle.push_back(cycle + 50 + draw(400));
      end
    end else if (address[15:9] == 7'b0001_000 && address[7:6] == 2'd0) begin
      slot_writes++;
      writes_after_trigger += (cycle - trigger_cycle[link] < 64);
    end else if (address[15:9] == 7'b0001_000 && address[7:0] == TRIGGER) begin
      triggers++;
      trigger_cycle[link] = cycle;
    end else if (address[15:9] == 7'b0001_000 && address[7:0] == LINK_ALARM) begin
      link_clears++;
    end else if (address[15:3] == 13'h0400) begin
      hop_writes++;
    end else begin
      ignored_writes++;
    end
  endtask

  // Configuration packet of one to twelve entries, from the setup first
  task automatic config_packet();
    int size;
    logic [47:0] entry;
    config_packets++;
    packet[0] = {32'(random64()), header(8'(random64()), 11'd0, 4'(random64()), draw(2))};
    size = 1 + draw(12);
    packet_size = 1;
    while (packet_size <= size) begin
      if (entries.size() > 0) begin
        entry = entries.pop_front();
        if (entries.size() == 0) begin
          full_table = 1'b0;
        end
      end else if (later_entry.size() > 0 && later_cycle[0] <= cycle) begin
        entry = later_entry.pop_front();
        void'(later_cycle.pop_front());
      end else if (chance(2) || packet_size == 1) begin
        entry = random_entry();
      end else begin
        break;
      end
      count_entry(entry);
      packet[packet_size] = {16'(random64()), entry};
      packet_size++;
    end
  endtask

  // Stream packet to one partition, of the same kinds as at the partition's own pins
  task automatic stream_packet();
    int          stream;
    logic [3:0]  pdf;
    logic [7:0]  length;
    logic        align;
    logic [10:0] hopid;
    stream = draw(8);
    align = 1'b0;
    case (draw(20))
      0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10: begin
        pdf = VIDEO;
        length = chance(6) ? 8'(draw(9)) : 8'(draw(253));
        align = chance(5);
      end
      11, 12: begin
        pdf = MSA;
        length = 8'(draw(41));
      end
      13, 14, 15: begin
        pdf = SDP;
        case (draw(6))
          0: length = 8'(draw(9));
          1: length = 8'(180 + draw(73));
          default: length = 8'(draw(100));
        endcase
      end
      16, 17: begin
        pdf = TIMESTAMP;
        length = 8'(draw(12));
      end
      default: begin
        pdf = 4'(4 + draw(12));
        length = 8'(draw(253));
      end
    endcase
    packets[pdf < 4 ? pdf : 4]++;
    hopid = hop_of[stream];
    if (chance(30)) begin
      hopid = 11'(1 + draw(2047));
      unknown_hop++;
    end
    packet_size = (length <= 4) ? 1 : 1 + (int'(length) - 4 + 7) / 8;
    for (int word = 0; word < packet_size; word++) begin
      packet[word] = random64();
    end
    packet[0][31:0] = header(length, hopid, pdf, align);
    if (pdf == TIMESTAMP) begin
      packet[0][47:32] = stamp_value();
    end
  endtask

  task automatic new_packet();
    packet_setup = entries.size() > 0;
    if (packet_setup || chance(config_period) || (later_entry.size() > 0 && later_cycle[0] <= cycle)) begin
      config_packet();
    end else begin
      stream_packet();
    end

    // bad HEC, eop early or late, never in the setup
    if (!packet_setup && chance(40)) begin
      packet[0][31:24] = ~packet[0][31:24];
      bad_hec++;
    end
    packet_eop = packet_size - 1;
    if (!packet_setup && chance(25)) begin
      packet_eop = draw(packet_size);
      bad_framing += (packet_eop != packet_size - 1);
    end else if (!packet_setup && chance(25) && packet_size < 30) begin
      packet_eop = packet_size + draw(3);
      for (int word = packet_size; word <= packet_eop; word++) begin
        packet[word] = random64();
      end
      bad_framing++;
    end
    packet_next = 0;
  endtask

  task automatic start_reset(int length);
    reset_left = length;
    reset_start = cycle;
    resets++;
    minimum_resets += (length == 16);
    resets_in_packet += (packet_next > 0 && packet_next <= packet_eop);
  endtask

  task automatic drive_reset();
    // The specification's minimum reset is 16 cycles.
    if (reset_left == 0 && chance(reset_period)) begin
      start_reset(chance(3) ? 16 : 16 + draw(48));
    end
    rst_n = (reset_left == 0);
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        queue_setup();
      end
    end
  endtask

  // The port moves on only when a word is taken, that is with rtr_ready high.
  task automatic drive_router();
    rtr_valid = draw(100) < valid_percent;
    rtr_sop = draw(2);
    rtr_eop = draw(2);
    rtr_data = random64();
    if (!rtr_valid) begin
      return;
    end
    if (reference_rtr_ready !== 1'b1) begin
      words_refused++;
      return;
    end

    // stray word outside any packet
    if (packet_next > packet_eop && chance(60)) begin
      rtr_sop = 1'b0;
      stray_words++;
      return;
    end

    // a start word ends the open packet early
    if (packet_next > 0 && packet_next <= packet_eop && !packet_setup && chance(200)) begin
      truncated++;
      packet_next = packet_eop + 1;
    end
    if (packet_next > packet_eop) begin
      new_packet();
    end

    rtr_sop = (packet_next == 0);
    rtr_eop = (packet_next == packet_eop);
    rtr_data = packet[packet_next];
    packet_next++;
  endtask

  // Compare
  // Both designs start unknown. rst_n passes the synchronizer's two edges to rtr_ready, which
  // clears irq a cycle later and the PHY ports three cycles later, so every output is known from
  // the fifth edge that samples rst_n low, and the compare starts after it. A value that is
  // unknown in both designs cannot be judged, so it fails the run.
  int   low_edges = 0;
  logic comparing = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n === 1'b0) begin
      low_edges <= low_edges + 1;
      if (low_edges + 1 >= 5) begin
        comparing <= 1'b1;
      end
    end
  end

  task automatic compare(string port, logic [63:0] gated_value, logic [63:0] reference_value);
    if (gated_value !== reference_value) begin
      $error("cycle %0d, reset %0d began %0d cycles before: %s differs, gated %0h, reference %0h", cycle,
             resets, cycle - reset_start, port, gated_value, reference_value);
      $display("BENCH FAIL seed %0d after %0d cycles compared", seed, compared);
      $finish;
    end
    if ($isunknown(reference_value)) begin
      unknown_in_both++;
    end
  endtask

  logic [9:0] irq_before = 10'd0;

  always @(negedge clk) begin
    if (comparing) begin
      if (compared == 0 && $isunknown({reference_rtr_ready, reference_phy0_data, reference_phy0_ctrl,
                                       reference_phy1_data, reference_phy1_ctrl, reference_irq})) begin
        $error("cycle %0d: the reference's outputs are still unknown when the compare starts", cycle);
        errors++;
      end
      compare("rtr_ready", gated_rtr_ready, reference_rtr_ready);
      compare("phy0_data", gated_phy0_data, reference_phy0_data);
      compare("phy0_ctrl", gated_phy0_ctrl, reference_phy0_ctrl);
      compare("phy1_data", gated_phy1_data, reference_phy1_data);
      compare("phy1_ctrl", gated_phy1_ctrl, reference_phy1_ctrl);
      compare("irq", gated_irq, reference_irq);
      compare("scan_out", gated_scan_out, reference_scan_out);
      compared++;
      data_words[0] += (reference_phy0_ctrl == 4'h0 && reference_phy0_data != 64'd0);
      data_words[1] += (reference_phy1_ctrl == 4'h0 && reference_phy1_data != 64'd0);
      answered_control[0] += (reference_phy0_ctrl == 4'hF && reference_phy0_data[7:0] inside {8'h5C, 8'hFD});
      answered_control[1] += (reference_phy1_ctrl == 4'hF && reference_phy1_data[7:0] inside {8'h5C, 8'hFD});
      act_headers[0] += (reference_phy0_ctrl == 4'hF && reference_phy0_data[9:0] inside {10'h2BC, 10'h3BC});
      act_headers[1] += (reference_phy1_ctrl == 4'hF && reference_phy1_data[9:0] inside {10'h2BC, 10'h3BC});
      reseed_headers[0] += (reference_phy0_ctrl == 4'hF && reference_phy0_data[9:0] inside {10'h1BC, 10'h3BC});
      reseed_headers[1] += (reference_phy1_ctrl == 4'hF && reference_phy1_data[9:0] inside {10'h1BC, 10'h3BC});
      stream_alarms += $countones(reference_irq[7:0] & ~irq_before[7:0]);
      link_alarms += $countones(reference_irq[9:8] & ~irq_before[9:8]);
      irq_before = reference_irq;
    end
  end

  // A run that exercised too little proves nothing, so it fails.
  task automatic require(string what, int count);
    if (count == 0) begin
      $error("seed %0d: no %s in %0d cycles", seed, what, run_cycles);
      errors++;
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", run_cycles)) begin
      run_cycles = 20000;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    void'(random64());

    // Every third seed has long stretches without a reset, in which the MTP count wraps.
    long_runs = (seed % 3 == 0);
    valid_percent = 60 + draw(41);
    reset_period = long_runs ? 100000 + draw(100000) : 1500 + draw(2500);
    config_period = 10 + draw(30);
    $display("seed %0d: %0d cycles, words on %0d%% of cycles%s", seed, run_cycles, valid_percent,
             long_runs ? ", long stretches" : "");

    for (int stream = 0; stream < 8; stream++) begin
      hop_of[stream] = 11'(1 + draw(2047));
    end
    trigger_cycle = '{-1000, -1000};
    packet_size = 0;
    packet_next = 0;
    packet_eop = -1;
    full_table = 1'b1;
    packet_setup = 1'b0;

    // a few cycles from the unknown start, then the first reset
    rst_n = 1'b1;
    reset_left = 0;
    repeat (3) begin
      @(negedge clk);
      drive_router();
    end
    start_reset(16 + draw(8));

    while (cycle < run_cycles) begin
      @(negedge clk);
      drive_reset();
      drive_router();
    end

    $display("stimulus: %0d resets (%0d in mid-packet, %0d of the minimum 16 cycles), %0d words refused",
             resets, resets_in_packet, minimum_resets, words_refused);
    $display("stimulus: %0d configuration packets: HopID %0d, slot %0d, trigger %0d, slot writes within 64 cycles of a trigger %0d, link alarm clear %0d, ignored %0d",
             config_packets, hop_writes, slot_writes, triggers, writes_after_trigger, link_clears, ignored_writes);
    $display("stimulus: partition writes CTRL %0d (%0d disables) FILL_TARGET %0d KP %0d KI %0d ALARM %0d ALARM_MASK %0d other %0d",
             partition_writes[0], disables, partition_writes[1], partition_writes[2], partition_writes[3],
             partition_writes[4], partition_writes[5], partition_writes[6]);
    $display("stimulus: stream packets video %0d MSA %0d SDP %0d timestamp %0d other type %0d, bad HEC %0d, unknown HopID %0d",
             packets[0], packets[1], packets[2], packets[3], packets[4], bad_hec, unknown_hop);
    $display("stimulus: %0d truncated, %0d with eop off their length, %0d stray words", truncated, bad_framing,
             stray_words);
    $display("outputs: link 0 %0d data words, %0d markers, %0d act headers, %0d sr headers; link 1 %0d, %0d, %0d, %0d",
             data_words[0], answered_control[0], act_headers[0], reseed_headers[0], data_words[1], answered_control[1],
             act_headers[1], reseed_headers[1]);
    $display("outputs: alarms raised: streams %0d, links %0d", stream_alarms, link_alarms);

    require("reset in mid-packet", resets_in_packet);
    if (!long_runs) begin
      require("reset of the minimum length", minimum_resets);
    end
    require("HopID write", hop_writes);
    require("slot write", slot_writes);
    require("trigger", triggers);
    require("slot write after a trigger", writes_after_trigger);
    require("link alarm clear", link_clears);
    for (int index = 0; index < 6; index++) begin
      require($sformatf("write of partition register %0d", index), partition_writes[index]);
    end
    require("truncated packet", truncated);
    require("bad HEC", bad_hec);
    for (int link = 0; link < 2; link++) begin
      require($sformatf("data word on link %0d", link), data_words[link]);
      require($sformatf("secondary marker on link %0d", link), answered_control[link]);
      require($sformatf("header with act on link %0d", link), act_headers[link]);
      if (long_runs) begin
        require($sformatf("wrap of the MTP count on link %0d", link), reseed_headers[link] > resets);
      end
    end
    require("link alarm", link_alarms);

    if (unknown_in_both > 0) begin
      $error("seed %0d: %0d output values unknown in both designs, which the lockstep cannot judge", seed,
             unknown_in_both);
      errors++;
    end
    $display("LOCKSTEP seed %0d: %0d cycles compared, every output equal", seed, compared);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
