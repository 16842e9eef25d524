# A timing model whose minimum_period on clk reads 760 ps, above the fast grade's 750 ps
/timing_type : minimum_period;/,+6 s/values("[0-9.]*")/values("760.00000")/
