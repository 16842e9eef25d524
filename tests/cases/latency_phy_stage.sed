# Bad input for the latency check: one more register stage between the lane scramblers and the PHY port register
/^  \/\/ output register at the PHY port/i\
\  logic [63:0] late_data;\
\  logic        late_ctrl;\
\
\  always_ff @(posedge clk) begin\
\    late_data <= scrambled_data;\
\    late_ctrl <= scrambled_ctrl;\
\  end\

s/^\(      phy_data <= \)scrambled_data;/\1late_data;/
s/^\(      phy_ctrl_q <= \)scrambled_ctrl;/\1late_ctrl;/
