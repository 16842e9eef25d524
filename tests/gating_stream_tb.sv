`timescale 1ns/1ps

// Partition in lockstep with the reference RTL: same random stimulus, every output compared every cycle
module gating_stream_tb;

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

  logic        clk = 1'b0;
  logic        rst_n;
  logic        in_valid;
  logic        in_sop;
  logic        in_eop;
  logic [63:0] in_data;
  logic        cfg_valid;
  logic [5:0]  cfg_addr;
  logic [31:0] cfg_data;
  logic        out_req;

  logic        gated_alarm;
  logic        gated_out_valid;
  logic        gated_out_sec;
  logic        gated_out_ctrl;
  logic        gated_out_last;
  logic [63:0] gated_out_data;
  logic [3:0]  gated_scan_out;

  logic        reference_alarm;
  logic        reference_out_valid;
  logic        reference_out_sec;
  logic        reference_out_ctrl;
  logic        reference_out_last;
  logic [63:0] reference_out_data;
  logic [3:0]  reference_scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  dpoa_stream gated (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_sop    (in_sop),
    .in_eop    (in_eop),
    .in_data   (in_data),
    .cfg_valid (cfg_valid),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .alarm     (gated_alarm),
    .out_req   (out_req),
    .out_valid (gated_out_valid),
    .out_sec   (gated_out_sec),
    .out_ctrl  (gated_out_ctrl),
    .out_last  (gated_out_last),
    .out_data  (gated_out_data),
    .scan_en   (1'b0),
    .scan_in   (4'd0),
    .scan_out  (gated_scan_out)
  );

  reference_dpoa_stream reference (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_sop    (in_sop),
    .in_eop    (in_eop),
    .in_data   (in_data),
    .cfg_valid (cfg_valid),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .alarm     (reference_alarm),
    .out_req   (out_req),
    .out_valid (reference_out_valid),
    .out_sec   (reference_out_sec),
    .out_ctrl  (reference_out_ctrl),
    .out_last  (reference_out_last),
    .out_data  (reference_out_data),
    .scan_en   (1'b0),
    .scan_in   (4'd0),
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

  // Settings of the run
  int seed;
  int run_cycles;
  int valid_percent;
  int request_run;
  int request_gap;
  int reset_period;
  int config_period;
  int clear_period;
  bit long_runs;

  // Counts
  int cycle = 0;
  int compared = 0;
  int resets = 0;
  int resets_in_packet = 0;
  int short_resets = 0;
  int minimum_resets = 0;
  int writes [7];
  int disables = 0;
  int packets [6];
  int truncated = 0;
  int bad_framing = 0;
  int stray_words = 0;
  int requests = 0;
  int video_out = 0;
  int start_markers = 0;
  int secondary_out = 0;
  int end_markers = 0;
  int alarm_cycles = 0;
  int unknown_in_both = 0;
  int errors = 0;
  int reset_start = 0;
  int video_since_reset = 0;
  int longest_video_run = 0;
  int writes_in_reset = 0;

  // Tunnel packet on the pins
  int          packet_send;
  int          packet_next;
  logic [3:0]  packet_pdf;
  logic [7:0]  packet_length;
  logic        packet_align;
  logic [15:0] packet_stamp;

  // Reset and register writes queued after a reset
  int          reset_left;
  logic [5:0]  setup_addr [$];
  logic [31:0] setup_data [$];
  int          setup_wait;

  // Requests in runs and gaps
  logic request_on;
  int   request_left;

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
      CTRL: value[0] = long_runs ? !chance(100) : !chance(5);
      FILL_TARGET: value[8:0] = chance(4) ? 9'(draw(512)) : 9'(draw(48));
      KP, KI: value = gain_value();
      default: ;
    endcase
    return value;
  endfunction

  function automatic logic [15:0] stamp_value();
    case (draw(8))
      0: return 16'(random64());
      1: return 16'(draw(16'h0800));
      default: return 16'(16'h1800 + draw(16'h6000));
    endcase
  endfunction

  // Stream set up after a reset: a fill target, the gains and the enable in a random order, or
  // sometimes only part of it, so the stream may stay disabled for a while
  task automatic queue_setup();
    logic [5:0] order [4];
    int         pick;
    logic [5:0] held;
    order = '{FILL_TARGET, KP, KI, CTRL};
    for (int i = 3; i > 0; i--) begin
      pick = draw(i + 1);
      held = order[i];
      order[i] = order[pick];
      order[pick] = held;
    end
    setup_addr.delete();
    setup_data.delete();
    for (int i = 0; i < 4; i++) begin
      if (!chance(8)) begin
        setup_addr.push_back(order[i]);
        setup_data.push_back(order[i] == CTRL ? 32'd1 : register_value(order[i]));
      end
    end
    setup_wait = draw(40);
  endtask

  // Video words answered since the last stream reset, to see the 16-bit counts wrap
  task automatic end_video_run();
    longest_video_run = (video_since_reset > longest_video_run) ? video_since_reset : longest_video_run;
    video_since_reset = 0;
  endtask

  task automatic start_reset(int length);
    end_video_run();
    reset_left = length;
    reset_start = cycle;
    resets++;
    short_resets += (length < 16);
    minimum_resets += (length == 1);
    resets_in_packet += (packet_next > 0 && packet_next < packet_send);
  endtask

  task automatic drive_reset();
    // The partition's minimum reset is one cycle, and the top holds it for 16.
    if (reset_left == 0 && chance(reset_period)) begin
      case (draw(4))
        0: start_reset(1);
        1: start_reset(2 + draw(3));
        2: start_reset(16);
        default: start_reset(16 + draw(48));
      endcase
    end
    rst_n = (reset_left == 0);
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        queue_setup();
      end
    end
  endtask

  // A new packet header. SDP lengths run past the store (24 words) so that some are dropped, and
  // some headers carry a reserved type or a length over 252.
  task automatic new_packet();
    int words;
    packet_align = 1'b0;
    packet_stamp = 16'(random64());
    case (draw(20))
      0, 1, 2, 3, 4, 5, 6, 7, 8, 9: begin
        packet_pdf = VIDEO;
        packet_length = chance(6) ? 8'(draw(9)) : 8'(draw(253));
        packet_align = chance(5);
      end
      10, 11: begin
        packet_pdf = MSA;
        packet_length = 8'(draw(41));
      end
      12, 13, 14: begin
        packet_pdf = SDP;
        case (draw(6))
          0: packet_length = 8'(draw(9));
          1: packet_length = 8'(180 + draw(73));
          default: packet_length = 8'(draw(100));
        endcase
      end
      15, 16: begin
        packet_pdf = TIMESTAMP;
        packet_length = 8'(draw(12));
        packet_stamp = stamp_value();
      end
      17: begin
        packet_pdf = 4'(4 + draw(12));
        packet_length = 8'(draw(253));
      end
      default: begin
        packet_pdf = 4'(draw(16));
        packet_length = 8'(253 + draw(3));
      end
    endcase
    packets[packet_pdf < 4 ? packet_pdf : 4]++;
    packets[5] += (packet_length > 252);
    words = (packet_length <= 4) ? 1 : 1 + (int'(packet_length) - 4 + 7) / 8;

    // eop early or late against the length
    packet_send = words;
    if (chance(20)) begin
      packet_send = 1 + draw(words);
      bad_framing += (packet_send != words);
    end else if (chance(20)) begin
      packet_send = words + 1 + draw(3);
      bad_framing++;
    end
    packet_next = 0;
  endtask

  task automatic drive_tunnel();
    in_valid = 1'b0;
    in_sop = draw(2);
    in_eop = draw(2);
    in_data = random64();
    if (draw(100) >= valid_percent) begin
      return;
    end
    in_valid = 1'b1;

    // stray word outside any packet
    if (packet_next >= packet_send && chance(40)) begin
      in_sop = 1'b0;
      stray_words++;
      return;
    end

    // a start word ends the open packet early
    if (packet_next > 0 && packet_next < packet_send && chance(150)) begin
      truncated++;
      packet_next = packet_send;
    end
    if (packet_next >= packet_send) begin
      new_packet();
    end

    in_sop = (packet_next == 0);
    in_eop = (packet_next == packet_send - 1);
    if (packet_next == 0) begin
      in_data[31:0] = {8'(random64()), packet_align, packet_pdf, 11'(random64()), packet_length};
      if (packet_pdf == TIMESTAMP) begin
        in_data[47:32] = packet_stamp;
      end
    end
    packet_next++;
  endtask

  task automatic drive_config();
    logic [5:0] index;
    cfg_valid = 1'b0;
    cfg_addr = 6'(random64());
    cfg_data = random64();
    if (rst_n !== 1'b1) begin
      cfg_valid = chance(4);
      writes_in_reset += cfg_valid;
      return;
    end

    if (setup_addr.size() > 0) begin
      if (setup_wait > 0) begin
        setup_wait--;
        return;
      end
      cfg_valid = 1'b1;
      cfg_addr = setup_addr.pop_front();
      cfg_data = setup_data.pop_front();
      setup_wait = draw(8);
    end else if (chance(clear_period)) begin
      cfg_valid = 1'b1;
      cfg_addr = ALARM;
      cfg_data = chance(4) ? random64() : 32'h1F;
    end else if (chance(config_period)) begin
      cfg_valid = 1'b1;
      case (draw(12))
        0, 1: index = CTRL;
        2: index = FILL_TARGET;
        3: index = KP;
        4: index = KI;
        5, 6: index = ALARM;
        7, 8: index = ALARM_MASK;
        9: index = 6'(6 + draw(58));
        default: index = 6'(draw(6));
      endcase
      cfg_addr = index;
      cfg_data = register_value(index);
    end else begin
      return;
    end

    writes[cfg_addr < 6 ? cfg_addr : 6]++;
    if (cfg_addr == CTRL && !cfg_data[0]) begin
      disables++;
      end_video_run();
      // enable again after a while
      setup_addr.push_back(CTRL);
      setup_data.push_back(32'd1);
      setup_wait = draw(300);
    end
  endtask

  task automatic drive_request();
    if (request_left == 0) begin
      request_on = !request_on;
      request_left = 1 + (request_on ? draw(request_run) : draw(request_gap));
    end
    request_left--;
    out_req = request_on;
    requests += request_on;
  endtask

  // Compare
  // Both designs start unknown. The first edge that samples rst_n low clears the output register
  // and the alarm flags on the pin, so every output is known from the next cycle, and the compare
  // starts there. A value that is unknown in both designs cannot be judged, so it fails the run.
  logic comparing = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n === 1'b0) begin
      comparing <= 1'b1;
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

  always @(negedge clk) begin
    if (comparing) begin
      if (compared == 0 && $isunknown({reference_alarm, reference_out_valid, reference_out_sec,
                                       reference_out_ctrl, reference_out_last, reference_out_data})) begin
        $error("cycle %0d: the reference's outputs are still unknown when the compare starts", cycle);
        errors++;
      end
      compare("alarm", gated_alarm, reference_alarm);
      compare("out_valid", gated_out_valid, reference_out_valid);
      compare("out_sec", gated_out_sec, reference_out_sec);
      compare("out_ctrl", gated_out_ctrl, reference_out_ctrl);
      compare("out_last", gated_out_last, reference_out_last);
      compare("out_data", gated_out_data, reference_out_data);
      compare("scan_out", gated_scan_out, reference_scan_out);
      compared++;
      video_out += reference_out_valid && !reference_out_sec;
      video_since_reset += reference_out_valid && !reference_out_sec;
      start_markers += reference_out_ctrl && !reference_out_last;
      secondary_out += reference_out_sec && !reference_out_ctrl;
      end_markers += reference_out_last;
      alarm_cycles += reference_alarm;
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
      run_cycles = 40000;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    void'(random64());

    // Every third seed has long stretches without a stream reset, in which W and Rd wrap.
    long_runs = (seed % 3 == 0);
    valid_percent = long_runs ? 90 + draw(11) : 50 + draw(51);
    request_run = long_runs ? 100 + draw(200) : 1 + draw(200);
    request_gap = long_runs ? 1 + draw(10) : 1 + draw(60);
    reset_period = long_runs ? 400000 + draw(200000) : 2000 + draw(4000);
    config_period = 100 + draw(300);
    clear_period = 20 + draw(300);
    $display("seed %0d: %0d cycles, words on %0d%% of cycles, request runs up to %0d and gaps up to %0d%s",
             seed, run_cycles, valid_percent, request_run, request_gap, long_runs ? ", long stretches" : "");

    packet_send = 0;
    packet_next = 0;
    request_on = 1'b0;
    request_left = 0;
    setup_wait = 0;

    // a few cycles from the unknown start, then the first reset at the top's length
    rst_n = 1'b1;
    reset_left = 0;
    repeat (3) begin
      @(negedge clk);
      drive_tunnel();
      drive_config();
      drive_request();
    end
    start_reset(16);

    while (cycle < run_cycles) begin
      @(negedge clk);
      drive_reset();
      drive_tunnel();
      drive_config();
      drive_request();
    end

    $display("stimulus: %0d resets (%0d in mid-packet, %0d shorter than 16 cycles, %0d of one cycle), %0d disables",
             resets, resets_in_packet, short_resets, minimum_resets, disables);
    $display("stimulus: writes CTRL %0d FILL_TARGET %0d KP %0d KI %0d ALARM %0d ALARM_MASK %0d other %0d, in reset %0d",
             writes[0], writes[1], writes[2], writes[3], writes[4], writes[5], writes[6], writes_in_reset);
    $display("stimulus: packets video %0d MSA %0d SDP %0d timestamp %0d other type %0d, length over 252 %0d",
             packets[0], packets[1], packets[2], packets[3], packets[4], packets[5]);
    $display("stimulus: %0d truncated, %0d with eop off their length, %0d stray words, %0d requests",
             truncated, bad_framing, stray_words, requests);
    end_video_run();
    $display("outputs: %0d video words, %0d start markers, %0d secondary words, %0d end markers, alarm in %0d cycles",
             video_out, start_markers, secondary_out, end_markers, alarm_cycles);
    $display("outputs: at most %0d video words between stream resets", longest_video_run);

    require("reset in mid-packet", resets_in_packet);
    require("disable", disables);
    if (long_runs) begin
      require("wrap of the 16-bit word counts", longest_video_run >= 65536);
    end else begin
      require("reset of one cycle", minimum_resets);
    end
    for (int index = 0; index < 6; index++) begin
      require($sformatf("write of register %0d", index), writes[index]);
    end
    require("write of an unlisted register", writes[6]);
    require("truncated packet", truncated);
    require("video word out", video_out);
    require("start marker out", start_markers);
    require("secondary word out", secondary_out);
    require("end marker out", end_markers);
    require("alarm", alarm_cycles);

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
