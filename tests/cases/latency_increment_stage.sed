# Bad input for the latency check: one more register stage on the phase error ahead of both multipliers
/^  \/\/ Proportional and integral products/i\
\  logic [15:0] error_late;\
\
\  always_ff @(posedge clk) begin\
\    error_late <= srst ? ERROR_FLOOR : error;\
\  end\

s/^    \.error   (error),/    .error   (error_late),/
