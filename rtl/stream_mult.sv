// Two-stage multiply of a signed 16-bit error by an unsigned 32-bit gain.
// The first stage registers four 16x8 partial products, one for each byte of
// the gain, and the second adds them at their byte offsets.
module stream_mult (
  input  logic        clk,
  input  logic        srst,
  input  logic [15:0] error,
  input  logic [31:0] gain,
  output logic [47:0] product
);

  logic signed [23:0] error_wide;
  logic signed [23:0] partial [4];
  logic        [47:0] partial_wide [4];

  assign error_wide = $signed({{8{error[15]}}, error});

  // Partial products
  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      if (srst) begin
        partial[part] <= 24'sd0;
      end else begin
        partial[part] <= error_wide * $signed({16'd0, gain[8*part +: 8]});
      end
    end
  end

  // Shifted sum
  always_comb begin
    for (int part = 0; part < 4; part++) begin
      partial_wide[part] = 48'($signed(partial[part])) << (8 * part);
    end
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      product <= 48'd0;
    end else begin
      product <= partial_wide[0] + partial_wide[1] + partial_wide[2] + partial_wide[3];
    end
  end

endmodule
