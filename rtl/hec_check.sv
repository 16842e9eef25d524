// HEC check of a tunnel header, CRC-8 (x^8 + x^2 + x + 1) over bits 23:0
module hec_check (
  input  logic [31:0] header,
  output logic        good
);

  function automatic logic [7:0] crc8(input logic [23:0] bits);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      feedback = crc[7] ^ bits[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 8'h07;
      end
    end
    return crc;
  endfunction

  assign good = crc8(header[23:0]) == header[31:24];

endmodule
