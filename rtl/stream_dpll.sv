// Rate recovery of one stream: a digital PLL.
// The phase error e = W_e - R - FILL_TARGET drives a PI filter, whose sum with
// the feed-forward term from the timestamp M is the NCO increment. Every carry
// out of the 32-bit NCO is one credit, kept in a 6-bit counter until the egress
// spends it on a video read. The loop waits in acquisition, with the NCO, R and
// I held, until e first reaches zero.
module stream_dpll (
  input  logic        clk,
  input  logic        srst,
  input  logic        scan_en,
  input  logic [15:0] w_east2,
  input  logic [15:0] rd_count,
  input  logic [15:0] m_stamp,
  input  logic        m_stamp_new,
  input  logic [8:0]  fill_target,
  input  logic [31:0] kp,
  input  logic [31:0] ki,
  input  logic        read,
  input  logic        underflow,
  output logic        carry,
  output logic        credit_held,
  output logic        credit_drop_event
);

  localparam logic [31:0] PHASE_START = 32'h8000_0000;
  localparam logic [15:0] ERROR_FLOOR = 16'h8000;

  logic        acquire;
  logic [15:0] r_count;
  logic [5:0]  credit_count;
  logic [15:0] m_east1;
  logic [15:0] m_east2;
  logic [15:0] error;
  logic [31:0] base;
  logic [47:0] prop;
  logic [47:0] step;
  logic [51:0] sum;
  logic [49:0] integ;
  logic [31:0] increment;
  logic [31:0] phase;

  // Timestamp carried east
  // M and the feed-forward term change only after a timestamp, so each register loads for a reset
  // and in the cycle after the one before it took a new value (m_stamp_new, m_east1_new, m_east2_new).
  logic m_east1_new;
  logic m_east2_new;
  logic m_east1_load;
  logic m_east2_load;
  logic base_load;
  logic m_east1_clk;
  logic m_east2_clk;
  logic base_clk;

  always_ff @(posedge clk) begin
    if (srst) begin
      m_east1_new <= 1'b0;
      m_east2_new <= 1'b0;
    end else begin
      m_east1_new <= m_stamp_new;
      m_east2_new <= m_east1_new;
    end
  end

  assign m_east1_load = srst | m_stamp_new;
  assign m_east2_load = srst | m_east1_new;
  assign base_load = srst | m_east2_new;

  clock_gate u_m_east1_gate (
    .clk       (clk),
    .enable    (m_east1_load),
    .test_en   (scan_en),
    .gated_clk (m_east1_clk)
  );

  clock_gate u_m_east2_gate (
    .clk       (clk),
    .enable    (m_east2_load),
    .test_en   (scan_en),
    .gated_clk (m_east2_clk)
  );

  always_ff @(posedge m_east1_clk) begin
    if (srst) begin
      m_east1 <= 16'd0;
    end else begin
      m_east1 <= m_stamp;
    end
  end

  always_ff @(posedge m_east2_clk) begin
    if (srst) begin
      m_east2 <= 16'd0;
    end else begin
      m_east2 <= m_east1;
    end
  end

  // Phase error and feed-forward term
  // e resets to its floor rather than to zero, so acquisition cannot end in
  // the first cycle after a stream reset.
  logic [15:0] occupancy;
  logic [16:0] error_wide;
  logic [15:0] error_next;
  logic [31:0] base_next;

  assign occupancy = w_east2 - r_count;
  assign error_wide = {occupancy[15], occupancy} - {8'd0, fill_target};
  assign error_next = (error_wide[16] & !error_wide[15]) ? ERROR_FLOOR : error_wide[15:0];
  assign base_next = m_east2[15] ? 32'hFFFF_FFFF : {m_east2[14:0], 17'd0};

  always_ff @(posedge clk) begin
    if (srst) begin
      error <= ERROR_FLOOR;
    end else begin
      error <= error_next;
    end
  end

  clock_gate u_base_gate (
    .clk       (clk),
    .enable    (base_load),
    .test_en   (scan_en),
    .gated_clk (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (srst) begin
      base <= 32'd0;
    end else begin
      base <= base_next;
    end
  end

  // Proportional and integral products
  stream_mult u_mult_p (
    .clk     (clk),
    .srst    (srst),
    .error   (error),
    .gain    (kp),
    .product (prop)
  );

  stream_mult u_mult_q (
    .clk     (clk),
    .srst    (srst),
    .error   (error),
    .gain    (ki),
    .product (step)
  );

  // Three-term sum, integrator and increment
  logic [51:0] sum_next;
  logic        sum_high;
  logic        sum_low;
  logic        step_up;
  logic        step_down;
  logic        integ_hold;
  logic [31:0] increment_next;

  assign sum_next = {20'd0, base} + {{4{prop[47]}}, prop} + {{2{integ[49]}}, integ};
  assign sum_low = sum[51];
  assign sum_high = !sum[51] & (|sum[50:32]);
  assign step_up = !step[47] & (|step[46:0]);
  assign step_down = step[47];
  assign integ_hold = acquire | (sum_high & step_up) | (sum_low & step_down);
  assign increment_next = sum_low ? 32'd0 : (sum_high ? 32'hFFFF_FFFF : sum[31:0]);

  always_ff @(posedge clk) begin
    if (srst) begin
      sum <= 52'd0;
      increment <= 32'd0;
    end else begin
      sum <= sum_next;
      increment <= increment_next;
    end
  end

  // Integrator
  // Adding a zero step changes nothing, so I is clocked only for a nonzero step that is not held,
  // which in a settled loop is a small share of cycles.
  logic integ_load;
  logic integ_clk;

  assign integ_load = srst | ((step_up | step_down) & !integ_hold);

  clock_gate u_integ_gate (
    .clk       (clk),
    .enable    (integ_load),
    .test_en   (scan_en),
    .gated_clk (integ_clk)
  );

  always_ff @(posedge integ_clk) begin
    if (srst) begin
      integ <= 50'd0;
    end else begin
      integ <= integ + {{2{step[47]}}, step};
    end
  end

  // NCO
  // The carry feeds the read enable in the same cycle, so everything after
  // it is a select between values prepared from registers.
  logic [31:0] phase_sum;
  logic        phase_carry;

  assign {phase_carry, phase_sum} = {1'b0, phase} + {1'b0, increment};
  assign carry = phase_carry & !acquire;

  always_ff @(posedge clk) begin
    if (srst || acquire) begin
      phase <= PHASE_START;
    end else begin
      phase <= phase_sum;
    end
  end

  // Credits and acquisition
  logic       credit_full;
  logic       kept;
  logic       restart;
  logic [5:0] credit_up;
  logic [5:0] credit_down;

  assign credit_full = (credit_count == 6'd63);
  assign credit_held = (credit_count != 6'd0);
  assign kept = carry & !credit_full;
  assign credit_drop_event = carry & credit_full;
  assign restart = acquire | underflow;
  assign credit_up = credit_count + 6'd1;
  assign credit_down = credit_count - 6'd1;

  always_ff @(posedge clk) begin
    if (srst) begin
      acquire <= 1'b1;
      r_count <= 16'd0;
      credit_count <= 6'd0;
    end else begin
      if (underflow) begin
        acquire <= 1'b1;
      end else if (!error[15]) begin
        acquire <= 1'b0;
      end
      if (restart) begin
        r_count <= rd_count;
        credit_count <= 6'd0;
      end else begin
        if (kept) begin
          r_count <= r_count + 16'd1;
        end
        if (kept & !read) begin
          credit_count <= credit_up;
        end else if (read & !kept) begin
          credit_count <= credit_down;
        end
      end
    end
  end

endmodule
