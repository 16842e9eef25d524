# Bad input for the latency check: one more register stage in the demux after R4, ahead of the partitions' pins
/^    assign pair_rst_n\[pair\] = r4_rst_n;/i\
\    logic        late_rst_n;\
\    logic        late_sop;\
\    logic        late_eop;\
\    logic [63:0] late_data;\
\    logic [1:0]  late_in_valid;\
\    logic [1:0]  late_cfg_valid;\
\
\    always_ff @(posedge clk) begin\
\      late_rst_n <= r4_rst_n;\
\      late_sop <= r4_sop;\
\      late_eop <= r4_eop;\
\      late_data <= r4_data;\
\      late_in_valid <= r4_in_valid;\
\      late_cfg_valid <= r4_cfg_valid;\
\    end\

/^    assign \(pair\|stream\)_/s/= r4_/= late_/
