# Bad input for the latency check: one more register stage between the merge and the output register of the egress
/^  \/\/ Output register$/i\
\  logic [63:0] late_data;\
\  logic        late_valid;\
\  logic        late_sec;\
\  logic        late_ctrl;\
\  logic        late_last;\
\
\  always_ff @(posedge clk) begin\
\    late_data <= merge_data;\
\    late_valid <= merge_valid;\
\    late_sec <= merge_sec;\
\    late_ctrl <= merge_ctrl;\
\    late_last <= merge_last;\
\  end\

s/^\(      out_[a-z]* <= \)merge_/\1late_/
