`timescale 1ns/1ps

// Bench of the transport demux at its own pins, replaying tests/cases/demux_unit.vec
module xport_demux_tb;

  localparam real PERIOD_NS = 0.8;
  localparam int LATENCY_RTR_TO_PARTITION = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rtr_valid = 1'b0;
  logic rtr_sop = 1'b0;
  logic rtr_eop = 1'b0;
  logic [63:0] rtr_data = '0;
  logic rtr_ready;
  logic [3:0] pair_rst_n;
  logic [3:0] pair_in_sop;
  logic [3:0] pair_in_eop;
  logic [255:0] pair_in_data;
  logic [7:0] stream_in_valid;
  logic [7:0] stream_cfg_valid;
  logic [7:0] stream_alarm = '0;
  logic [1:0] link_rst_n;
  logic [1:0] link_slot_write;
  logic [1:0] link_trigger;
  logic [1:0] link_alarm_clear;
  logic [11:0] link_slot;
  logic [5:0] link_entry;
  logic [1:0] link_alarm = '0;
  logic [9:0] irq;

  xport_demux dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .rtr_valid        (rtr_valid),
    .rtr_sop          (rtr_sop),
    .rtr_eop          (rtr_eop),
    .rtr_data         (rtr_data),
    .rtr_ready        (rtr_ready),
    .pair_rst_n       (pair_rst_n),
    .pair_in_sop      (pair_in_sop),
    .pair_in_eop      (pair_in_eop),
    .pair_in_data     (pair_in_data),
    .stream_in_valid  (stream_in_valid),
    .stream_cfg_valid (stream_cfg_valid),
    .stream_alarm     (stream_alarm),
    .link_rst_n       (link_rst_n),
    .link_slot_write  (link_slot_write),
    .link_trigger     (link_trigger),
    .link_alarm_clear (link_alarm_clear),
    .link_slot        (link_slot),
    .link_entry       (link_entry),
    .link_alarm       (link_alarm),
    .irq              (irq)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  int cycle;
  int errors;
  int latency = -1;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("MISMATCH cycle %0d: %s", cycle, text);
  endfunction

  // vector fields
  int fd;
  string line;
  int got;
  int in_rst_n, in_valid, in_sop, in_eop, mark, care, ready, part_rst, link_rst, iv, cv, sop, eop;
  int write, trigger, clear;
  logic [63:0] in_data, word;
  logic [7:0] in_stream_alarm;
  logic [1:0] in_link_alarm;
  logic [11:0] slot;
  logic [5:0] entry;
  logic [9:0] irq_value;
  int mark_cycle;
  logic [63:0] mark_word;
  int rows;

  initial begin
    mark_cycle = -1;
    fd = $fopen("tests/cases/demux_unit.vec", "r");
    if (fd == 0) begin
      $display("cannot open tests/cases/demux_unit.vec");
      errors++;
    end

    cycle = 0;
    while (fd != 0) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      if (line.len() < 2 || line[0] == "#") continue;
      got = $sscanf(line, "%d %d %d %d %h %h %h %d %h %d %d %d %h %h %d %d %h %h %h %h %h %h %h",
                    in_rst_n, in_valid, in_sop, in_eop, in_data, in_stream_alarm, in_link_alarm,
                    mark, care, ready, part_rst, link_rst, iv, cv, sop, eop, word,
                    write, trigger, clear, slot, entry, irq_value);
      if (got != 23) begin
        fail({"unreadable vector line: ", line});
        break;
      end

      @(posedge clk);
      #(0.1 * PERIOD_NS);
      rst_n = in_rst_n[0];
      rtr_valid = in_valid[0];
      rtr_sop = in_sop[0];
      rtr_eop = in_eop[0];
      rtr_data = in_data;
      stream_alarm = in_stream_alarm;
      link_alarm = in_link_alarm;
      if (mark != 0) begin
        mark_cycle = cycle;
        mark_word = in_data;
      end
      #(0.5 * PERIOD_NS);

      // outputs of this cycle
      if (care[0] && rtr_ready !== ready[0]) fail($sformatf("rtr_ready %b", rtr_ready));
      if (care[1] && (pair_rst_n !== {4{part_rst[0]}} || link_rst_n !== {2{link_rst[0]}})) begin
        fail($sformatf("pair_rst_n %b link_rst_n %b, expected %0d %0d", pair_rst_n, link_rst_n,
                       part_rst, link_rst));
      end
      if (care[2]) begin
        if (stream_in_valid !== 8'(iv)) fail($sformatf("stream_in_valid %h, expected %h", stream_in_valid, iv));
        if (stream_cfg_valid !== 8'(cv)) fail($sformatf("stream_cfg_valid %h, expected %h", stream_cfg_valid, cv));
        if (link_slot_write !== 2'(write) || link_trigger !== 2'(trigger) || link_alarm_clear !== 2'(clear)) begin
          fail($sformatf("link strobes %b %b %b, expected %b %b %b", link_slot_write, link_trigger,
                         link_alarm_clear, 2'(write), 2'(trigger), 2'(clear)));
        end
        for (int p = 0; p < 4; p++) begin
          if ((iv >> (2 * p)) & 3) begin
            if (pair_in_sop[p] !== sop[0] || pair_in_eop[p] !== eop[0] || pair_in_data[64*p +: 64] !== word) begin
              fail($sformatf("pair %0d word %b %b %h, expected %0d %0d %h", p, pair_in_sop[p],
                             pair_in_eop[p], pair_in_data[64*p +: 64], sop, eop, word));
            end
          end else if ((cv >> (2 * p)) & 3) begin
            if (pair_in_data[64*p + 32 +: 6] !== word[37:32] || pair_in_data[64*p +: 32] !== word[31:0]) begin
              fail($sformatf("pair %0d register write %h, expected %h", p, pair_in_data[64*p +: 64], word));
            end
          end
        end
        for (int link = 0; link < 2; link++) begin
          if (write[link] && (link_slot[6*link +: 6] !== slot[6*link +: 6]
                              || link_entry[3*link +: 3] !== entry[3*link +: 3])) begin
            fail($sformatf("link %0d slot write %h %h", link, link_slot[6*link +: 6], link_entry[3*link +: 3]));
          end
        end
      end
      if (care[3] && irq !== irq_value) fail($sformatf("irq %h, expected %h", irq, irq_value));

      if (mark_cycle >= 0 && latency < 0 && stream_in_valid != 0) begin
        for (int p = 0; p < 4; p++) begin
          if (((stream_in_valid >> (2 * p)) & 3) != 0 && pair_in_data[64*p +: 64] == mark_word) begin
            latency = cycle - mark_cycle;
          end
        end
      end
      cycle++;
      rows++;
    end

    $display("LATENCY router port to partition input: %0d cycles", latency);
    if (latency != LATENCY_RTR_TO_PARTITION) fail("marked word not at the partition pins 4 cycles later");
    if (rows < 100) fail("too few vector lines");
    if (errors != 0) begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #(20000 * PERIOD_NS);
    $display("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
