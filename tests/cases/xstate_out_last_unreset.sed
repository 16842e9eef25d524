# Bad input for the four-state check: the partition's output register keeps out_last through reset
/if (!rst_n || srst) begin/,/end else begin/{
  /out_last <= 1'b0;/d
}
