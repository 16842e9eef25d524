`timescale 1ns/1ps

// Shifts one pattern into every chain at once and checks each scan output against it. A chain
// whose expected length is -1 may have any length, and such chains together must hold free_total.
module scan_flush #(
  parameter int CHAINS = 4,
  parameter int PATTERN_BITS = 64
) (
  input  logic              clk,
  input  int                expected [CHAINS],
  input  int                free_total,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done
);

  // a marker of three ones, then 0011 repeated, then zeros
  function automatic logic pattern_bit(int t);
    if (t < 4) begin
      return t < 3;
    end
    if (t < PATTERN_BITS) begin
      return ((t - 4) % 4) >= 2;
    end
    return 1'b0;
  endfunction

  int longest;
  int shifts;
  int arrival [CHAINS];
  logic inverted [CHAINS];
  logic damaged [CHAINS];
  int failed;
  int free_flops;

  initial begin
    done = 1'b0;
    scan_in = 'x;
    failed = 0;
    longest = 0;
    free_flops = 0;
    for (int k = 0; k < CHAINS; k++) begin
      arrival[k] = -1;
      inverted[k] = 1'b0;
      damaged[k] = 1'b0;
    end
    #1;
    for (int k = 0; k < CHAINS; k++) begin
      if (expected[k] > longest) begin
        longest = expected[k];
      end
    end
    if (free_total > longest) begin
      longest = free_total;
    end
    shifts = longest + PATTERN_BITS + 8;

    // Every flop starts unknown and the scan inputs stay unknown until the pattern starts, so each
    // output stays X until the first bit arrives, and arrival after exactly the chain's length
    // proves that every flop of it shifts.
    @(negedge clk);
    for (int e = 1; e <= shifts; e++) begin
      scan_in = {CHAINS{pattern_bit(e - 1)}};
      @(posedge clk);
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (arrival[k] < 0) begin
          if (!$isunknown(scan_out[k])) begin
            arrival[k] = e;
            inverted[k] = scan_out[k] ^ pattern_bit(0);
          end
        end else if (!damaged[k] && scan_out[k] !== (pattern_bit(e - arrival[k]) ^ inverted[k])) begin
          if (failed < 20) begin
            $display("chain %0d: shift %0d reads %b, the pattern's bit %0d is %b", k, e, scan_out[k],
                     e - arrival[k], pattern_bit(e - arrival[k]) ^ inverted[k]);
          end
          failed++;
          damaged[k] = 1'b1;
        end
      end
    end

    // report
    for (int k = 0; k < CHAINS; k++) begin
      if (arrival[k] == -1) begin
        $display("chain %0d: FAIL, nothing arrived in %0d shifts, %0d flops expected", k, shifts, expected[k]);
        failed++;
      end else if (expected[k] >= 0 && arrival[k] != expected[k]) begin
        $display("chain %0d: FAIL, the pattern arrived after %0d shifts, %0d flops expected", k, arrival[k],
                 expected[k]);
        failed++;
      end else if (damaged[k]) begin
        $display("chain %0d: FAIL, the pattern arrived damaged", k);
      end else begin
        $display("chain %0d: %0d flops, %s", k, arrival[k], inverted[k] ? "inverting" : "not inverting");
      end
      if (expected[k] < 0 && arrival[k] > 0) begin
        free_flops += arrival[k];
      end
    end
    if (free_flops != free_total) begin
      $display("chains of free length: FAIL, %0d flops shift through them, %0d expected", free_flops, free_total);
      failed++;
    end
    if (failed) begin
      $error("scan shift: %0d faults", failed);
    end else begin
      $display("scan shift: all %0d chains pass", CHAINS);
    end
    done = 1'b1;
  end

endmodule
