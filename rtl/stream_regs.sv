// Stream registers, sticky alarm flags and the stream reset
module stream_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_valid,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  input  logic        overflow_event,
  input  logic        underflow_event,
  input  logic        credit_drop_event,
  input  logic        sec_drop_event,
  input  logic        truncate_event,
  output logic        srst,
  output logic [8:0]  fill_target,
  output logic [31:0] kp,
  output logic [31:0] ki,
  output logic        alarm
);

  localparam logic [5:0] CTRL_INDEX  = 6'd0;
  localparam logic [5:0] FILL_INDEX  = 6'd1;
  localparam logic [5:0] KP_INDEX    = 6'd2;
  localparam logic [5:0] KI_INDEX    = 6'd3;
  localparam logic [5:0] ALARM_INDEX = 6'd4;
  localparam logic [5:0] MASK_INDEX  = 6'd5;

  logic        rst_q;
  logic        cfg_valid_q;
  logic [5:0]  cfg_addr_q;
  logic [31:0] cfg_data_q;
  logic        enable;
  logic [4:0]  flags;
  logic [4:0]  alarm_mask;

  logic        write_ctrl;
  logic        write_fill;
  logic        write_kp;
  logic        write_ki;
  logic        write_alarm;
  logic        write_mask;
  logic        settings_load;
  logic        settings_clk;
  logic [31:0] gain_data;
  logic        kp_load;
  logic        ki_load;
  logic        kp_clk;
  logic        ki_clk;
  logic [4:0]  clear_bits;
  logic [4:0]  events;

  // Input register and reset stage
  always_ff @(posedge clk) begin
    rst_q <= !rst_n;
    cfg_valid_q <= cfg_valid & rst_n;
  end

  always_ff @(posedge clk) begin
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  assign srst = rst_q | !enable;

  // Write decode
  assign write_ctrl  = cfg_valid_q & (cfg_addr_q == CTRL_INDEX);
  assign write_fill  = cfg_valid_q & (cfg_addr_q == FILL_INDEX);
  assign write_kp    = cfg_valid_q & (cfg_addr_q == KP_INDEX);
  assign write_ki    = cfg_valid_q & (cfg_addr_q == KI_INDEX);
  assign write_alarm = cfg_valid_q & (cfg_addr_q == ALARM_INDEX);
  assign write_mask  = cfg_valid_q & (cfg_addr_q == MASK_INDEX);

  // Enable, fill target and alarm mask
  assign settings_load = rst_q | write_ctrl | write_fill | write_mask;

  clock_gate u_settings_gate (
    .clk       (clk),
    .enable    (settings_load),
    .test_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (rst_q) begin
      enable <= 1'b0;
      fill_target <= 9'd256;
      alarm_mask <= 5'd0;
    end else begin
      if (write_ctrl) begin
        enable <= cfg_data_q[0];
      end
      if (write_fill) begin
        fill_target <= cfg_data_q[8:0];
      end
      if (write_mask) begin
        alarm_mask <= cfg_data_q[4:0];
      end
    end
  end

  // Loop gains
  // The gains are written rarely, so each sits behind its own clock gate,
  // opened for a write and for every cycle of reset.
  assign gain_data = rst_q ? 32'd0 : cfg_data_q;
  assign kp_load = rst_q | write_kp;
  assign ki_load = rst_q | write_ki;

  clock_gate u_kp_gate (
    .clk       (clk),
    .enable    (kp_load),
    .test_en   (scan_en),
    .gated_clk (kp_clk)
  );

  clock_gate u_ki_gate (
    .clk       (clk),
    .enable    (ki_load),
    .test_en   (scan_en),
    .gated_clk (ki_clk)
  );

  always_ff @(posedge kp_clk) begin
    kp <= gain_data;
  end

  always_ff @(posedge ki_clk) begin
    ki <= gain_data;
  end

  // Alarm flags
  // The flags also clear on the pin, so alarm is already low in the first
  // cycle of rst_q.
  assign clear_bits = write_alarm ? cfg_data_q[4:0] : 5'd0;
  assign events = {truncate_event, sec_drop_event, credit_drop_event, underflow_event, overflow_event};

  always_ff @(posedge clk) begin
    if (!rst_n || rst_q) begin
      flags <= 5'd0;
    end else begin
      flags <= (flags & ~clear_bits) | events;
    end
  end

  assign alarm = |(flags & ~alarm_mask);

endmodule
