# A timing model without its minimum_period arc on clk
s/timing_type : minimum_period;/timing_type : min_pulse_width;/
