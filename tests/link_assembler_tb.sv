`timescale 1ns/1ps

// Bench of one link assembler at its own pins, replaying tests/cases/link_unit.vec
module link_assembler_tb;

  localparam real PERIOD_NS = 0.8;
  localparam int LATENCY_PARTITION_TO_PHY = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_slot_write = 1'b0;
  logic cfg_trigger = 1'b0;
  logic cfg_alarm_clear = 1'b0;
  logic [5:0] cfg_slot = '0;
  logic [2:0] cfg_entry = '0;
  logic alarm;
  logic [3:0] out_req;
  logic [3:0] out_valid = '0;
  logic [3:0] out_ctrl = '0;
  logic [255:0] out_data = '0;
  logic [63:0] phy_data;
  logic [3:0] phy_ctrl;

  link_assembler dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .cfg_slot_write  (cfg_slot_write),
    .cfg_trigger     (cfg_trigger),
    .cfg_alarm_clear (cfg_alarm_clear),
    .cfg_slot        (cfg_slot),
    .cfg_entry       (cfg_entry),
    .alarm           (alarm),
    .out_req         (out_req),
    .out_valid       (out_valid),
    .out_ctrl        (out_ctrl),
    .out_data        (out_data),
    .phy_data        (phy_data),
    .phy_ctrl        (phy_ctrl)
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
  int in_rst_n, write, trigger, clear, asked, answer_valid, answer_ctrl, mark, care, req, ctrl, alarm_value;
  logic [5:0] slot;
  logic [2:0] entry;
  logic [63:0] answer_data, data;
  int mark_cycle;
  int rows;

  initial begin
    mark_cycle = -1;
    fd = $fopen("tests/cases/link_unit.vec", "r");
    if (fd == 0) begin
      $display("cannot open tests/cases/link_unit.vec");
      errors++;
    end

    cycle = 0;
    while (fd != 0) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      if (line.len() < 2 || line[0] == "#") continue;
      got = $sscanf(line, "%d %d %d %d %h %h %d %d %d %h %d %d %h %h %h %d",
                    in_rst_n, write, trigger, clear, slot, entry, asked, answer_valid, answer_ctrl,
                    answer_data, mark, care, req, ctrl, data, alarm_value);
      if (got != 16) begin
        fail({"unreadable vector line: ", line});
        break;
      end

      @(posedge clk);
      #(0.1 * PERIOD_NS);
      rst_n = in_rst_n[0];
      cfg_slot_write = write[0];
      cfg_trigger = trigger[0];
      cfg_alarm_clear = clear[0];
      cfg_slot = slot;
      cfg_entry = entry;
      // Streams that were not asked drive random answers, which must never
      // reach the PHY port.
      for (int s = 0; s < 4; s++) begin
        if (s == asked) begin
          out_valid[s] = answer_valid[0];
          out_ctrl[s] = answer_ctrl[0];
          out_data[64*s +: 64] = answer_data;
        end else begin
          out_valid[s] = 1'($urandom);
          out_ctrl[s] = 1'($urandom);
          out_data[64*s +: 64] = {$urandom, $urandom};
        end
      end
      if (mark != 0) mark_cycle = cycle;
      #(0.5 * PERIOD_NS);

      if (care != 0) begin
        if (out_req !== 4'(req)) fail($sformatf("out_req %b, expected %b", out_req, 4'(req)));
        if (phy_ctrl !== 4'(ctrl) || phy_data !== data) begin
          fail($sformatf("phy %h/%h, expected %h/%h", phy_ctrl, phy_data, 4'(ctrl), data));
        end
        if (alarm !== alarm_value[0]) fail($sformatf("alarm %b, expected %0d", alarm, alarm_value));
      end
      if (mark_cycle >= 0 && cycle == mark_cycle + LATENCY_PARTITION_TO_PHY) begin
        if (phy_ctrl == 4'hF && phy_data == {4{16'h005C}}) latency = cycle - mark_cycle;
      end
      cycle++;
      rows++;
    end

    $display("LATENCY partition output to PHY port: %0d cycles", latency);
    if (latency != LATENCY_PARTITION_TO_PHY) fail("marked start marker not on the PHY port 5 cycles later");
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
