// Behavioural model of the kit's clock gate for the project's own simulations
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  // An unknown enable passes no edge. A simulator would take the step from an unknown clock to 1
  // as an edge and load the registers behind the gate, which would hide a gate that reset does
  // not open.
  assign GCLK = CLK & (enable_latched === 1'b1);

endmodule
