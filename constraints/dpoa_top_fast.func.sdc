# Top, functional mode at the fast grade (1.333 GHz). Times in ps, loads in fF.

# clk
create_clock -name clk -period 750 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files inside the partitions have a typical view only, so flat timing derates them
# twice as far as the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Functional mode holds the scan enable low, which also keeps the clock gates' test enable off.
set_case_analysis 0 [get_ports scan_en]

# electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# router port, west edge: the router core sits across the die
set_input_delay {*}$outside -max 440 [get_ports {rtr_valid rtr_sop rtr_eop rtr_data*}]
set_input_delay {*}$outside -min 0 [get_ports {rtr_valid rtr_sop rtr_eop rtr_data*}]
set_output_delay {*}$outside -max 375 [get_ports rtr_ready]
set_output_delay {*}$outside -min 0 [get_ports rtr_ready]

# PHY ports, east edge: the PHYs abut it
set_output_delay {*}$outside -max 320 [get_ports {phy0_* phy1_*}]
set_output_delay {*}$outside -min 0 [get_ports {phy0_* phy1_*}]

# reset request and alarms, west edge
set_input_delay {*}$outside -max 375 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_output_delay {*}$outside -max 375 [get_ports irq*]
set_output_delay {*}$outside -min 0 [get_ports irq*]

# scan, west edge
set_input_delay {*}$outside -max 375 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 375 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
