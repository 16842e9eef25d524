// Scrambler of one 16-bit PHY lane, x^16 + x^5 + x^4 + x^3 + 1, sixteen steps per cycle
module lane_scrambler #(
  parameter logic [15:0] SEED = 16'hFFFF
) (
  input  logic        clk,
  input  logic        reseed,
  input  logic        scramble,
  input  logic [15:0] lane_in,
  output logic [15:0] lane_out
);

  // sixteen serial steps, unrolled
  function automatic logic [15:0] key_bits(input logic [15:0] start);
    logic [15:0] shift;
    logic [15:0] key;
    shift = start;
    for (int k = 0; k < 16; k++) begin
      key[k] = shift[15];
      shift = {shift[14:0], shift[15] ^ shift[12] ^ shift[11] ^ shift[10]};
    end
    return key;
  endfunction

  function automatic logic [15:0] advance(input logic [15:0] start);
    logic [15:0] shift;
    shift = start;
    for (int k = 0; k < 16; k++) begin
      shift = {shift[14:0], shift[15] ^ shift[12] ^ shift[11] ^ shift[10]};
    end
    return shift;
  endfunction

  logic [15:0] state;

  // The state advances on every word, scrambled or not, and takes the seed
  // while the link is in reset and when a header with sr passes.
  always_ff @(posedge clk) begin
    if (reseed) begin
      state <= SEED;
    end else begin
      state <= advance(state);
    end
  end

  always_ff @(posedge clk) begin
    if (scramble) begin
      lane_out <= lane_in ^ key_bits(state);
    end else begin
      lane_out <= lane_in;
    end
  end

endmodule
