# Stream partition, scan shift at 100 MHz. Times in ps, loads in fF.

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has a typical view only, so we derate it twice as far as the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Shift mode holds the scan enable high, so every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
# 40% of the period outside every port
set budget 4000

# tunnel data and configuration, west edge
set_input_delay {*}$outside -max $budget [get_ports {in_* cfg_*}]
set_input_delay {*}$outside -min 0 [get_ports {in_* cfg_*}]

# reset, west edge
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# alarm, west edge
set_output_delay {*}$outside -max $budget [get_ports alarm]
set_output_delay {*}$outside -min 0 [get_ports alarm]

# slot request and stream output, east edge
set_input_delay {*}$outside -max $budget [get_ports out_req]
set_input_delay {*}$outside -min 0 [get_ports out_req]
set_output_delay {*}$outside -max $budget [get_ports {out_valid out_sec out_ctrl out_last out_data*}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_sec out_ctrl out_last out_data*}]

# scan, west edge
# The scan inputs keep the functional mode's earliest arrival, since the top drives them over the same wires.
set_input_delay {*}$outside -max $budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -min -15 [get_ports scan_in*]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
