`timescale 1ns/1ps

// Four-state run of the partition from an unknown start: after reset no output may be X or Z
module xstate_stream_tb;

  localparam real PERIOD_NS = 0.8;
  localparam int RESET_CYCLES = 16;
  localparam int TRAFFIC_CYCLES = 1200;
  localparam int REPORT_LIMIT = 20;

  // Every output is low while rst_q is asserted, that is from the cycle after rst_n first reads low
  localparam int SETTLE_CYCLES = 1;

  localparam logic [3:0] VIDEO = 4'd0;
  localparam logic [3:0] MSA = 4'd1;
  localparam logic [3:0] SDP = 4'd2;
  localparam logic [3:0] TIMESTAMP = 4'd3;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        in_valid;
  logic        in_sop;
  logic        in_eop;
  logic [63:0] in_data;
  logic        cfg_valid;
  logic [5:0]  cfg_addr;
  logic [31:0] cfg_data;
  logic        alarm;
  logic        out_req;
  logic        out_valid;
  logic        out_sec;
  logic        out_ctrl;
  logic        out_last;
  logic [63:0] out_data;
  logic [3:0]  scan_out;

  int cycle = 0;
  int checked_from = -1;
  int unknown = 0;
  int words_out = 0;
  int secondary_out = 0;
  int alarms = 0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  dpoa_stream dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_sop    (in_sop),
    .in_eop    (in_eop),
    .in_data   (in_data),
    .cfg_valid (cfg_valid),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .alarm     (alarm),
    .out_req   (out_req),
    .out_valid (out_valid),
    .out_sec   (out_sec),
    .out_ctrl  (out_ctrl),
    .out_last  (out_last),
    .out_data  (out_data),
    .scan_en   (1'b0),
    .scan_in   (4'bxxxx),
    .scan_out  (scan_out)
  );

  // Pins that the specification leaves free are driven X: every input while rst_n is low, and
  // framing, data and address while their strobe is low.

  task automatic next_cycle();
    @(negedge clk);
    in_valid = 1'b0;
    {in_sop, in_eop, in_data} = 'x;
    cfg_valid = 1'b0;
    {cfg_addr, cfg_data} = 'x;
  endtask

  task automatic reset(int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      rst_n = 1'b0;
      if (checked_from < 0) begin
        checked_from = cycle + SETTLE_CYCLES;
      end
      {in_valid, in_sop, in_eop, in_data, cfg_valid, cfg_addr, cfg_data} = 'x;
    end
    next_cycle();
    rst_n = 1'b1;
  endtask

  task automatic write_register(logic [5:0] index, logic [31:0] value);
    next_cycle();
    cfg_valid = 1'b1;
    cfg_addr = index;
    cfg_data = value;
  endtask

  // Payload bytes count from byte 4 of the first word; the partition checks no HEC.
  task automatic send_packet(logic [3:0] kind, int length, logic align);
    int words;
    words = 1 + (length > 4 ? (length - 4 + 7) / 8 : 0);
    for (int w = 0; w < words; w++) begin
      next_cycle();
      in_valid = 1'b1;
      in_sop = (w == 0);
      in_eop = (w == words - 1);
      in_data = {$urandom, $urandom};
      if (w == 0) begin
        in_data[31:0] = {8'h00, align, kind[3:0], 11'd5, 8'(length)};
      end
    end
  endtask

  task automatic send_timestamp(logic [15:0] m);
    next_cycle();
    in_valid = 1'b1;
    in_sop = 1'b1;
    in_eop = 1'b1;
    in_data = {16'h0000, m, 8'h00, 1'b0, TIMESTAMP, 11'd5, 8'd2};
  endtask

  task automatic traffic(int cycles);
    int start;
    start = cycle;
    send_timestamp(16'h4000);
    while (cycle - start < cycles) begin
      case ($urandom_range(0, 9))
        0: send_packet(SDP, $urandom_range(1, 40), 1'b0);
        1: send_packet(MSA, $urandom_range(1, 36), 1'b0);
        2: next_cycle();
        default: send_packet(VIDEO, $urandom_range(0, 252), $urandom_range(0, 3) == 0);
      endcase
    end
  endtask

  // Slot requests, about two in three cycles; free while rst_n is low
  always @(negedge clk) begin
    out_req = rst_n === 1'b1 ? ($urandom_range(0, 2) != 0) : 1'bx;
  end

  // checks

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (checked_from >= 0 && cycle >= checked_from) begin
      check_known("alarm", alarm);
      check_known("out_valid", out_valid);
      check_known("out_sec", out_sec);
      check_known("out_ctrl", out_ctrl);
      check_known("out_last", out_last);
      check_known("out_data", out_data);
    end
    words_out += (out_valid === 1'b1);
    secondary_out += (out_ctrl === 1'b1);
    alarms += (alarm === 1'b1);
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
    {in_valid, in_sop, in_eop, in_data, cfg_valid, cfg_addr, cfg_data} = 'x;
    repeat (3) @(negedge clk);

    // reset from the unknown start
    reset(RESET_CYCLES);

    // stream set up, traffic, and an alarm clear that may meet its event
    write_register(6'd1, 32'd64);
    write_register(6'd2, 32'h0100_0000);
    write_register(6'd3, 32'h0000_0400);
    write_register(6'd0, 32'd1);
    traffic(TRAFFIC_CYCLES / 2);
    write_register(6'd4, 32'hF);

    // reset again in mid-traffic, then the stream enabled once more
    reset(RESET_CYCLES);
    write_register(6'd0, 32'd1);
    traffic(TRAFFIC_CYCLES / 2);
    write_register(6'd0, 32'd0);
    repeat (20) next_cycle();

    $display("%0d words and %0d secondary markers sent, alarm high in %0d cycles", words_out, secondary_out,
             alarms);
    if (unknown) begin
      $error("unknown outputs: %0d after reset, checked from cycle %0d to %0d", unknown, checked_from, cycle);
    end else begin
      $display("no unknown output from cycle %0d to %0d", checked_from, cycle);
    end
    $finish;
  end

endmodule
