# Stream partition, functional mode at the fast grade (1.333 GHz). Times in ps, loads in fF.

# clk
create_clock -name clk -period 750 [get_ports clk]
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

# Functional mode holds the scan enable low, which also keeps the clock gates' test enable off.
set_case_analysis 0 [get_ports scan_en]

# electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets
# Each group's latest delay is the latest outside delay that flat timing of both levels found at
# its ports at 750 ps, worst over the eight instances, plus 40 ps, and held between the nominal
# grade's budget less 50 ps and that budget (Partition port budgets, fast grade). The earliest
# delays are the nominal grade's. One set holds for every place in the column.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# tunnel data, west edge
set_input_delay {*}$outside -max 480 [get_ports {in_valid in_sop in_eop in_data*}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_sop in_eop in_data*}]

# configuration, west edge
set_input_delay {*}$outside -max 460 [get_ports cfg_*]
set_input_delay {*}$outside -min 0 [get_ports cfg_*]

# reset, west edge
set_input_delay {*}$outside -max 330 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# alarm, west edge
set_output_delay {*}$outside -max 190 [get_ports alarm]
set_output_delay {*}$outside -min -5 [get_ports alarm]

# slot request, east edge
set_input_delay {*}$outside -max 270 [get_ports out_req]
set_input_delay {*}$outside -min 0 [get_ports out_req]

# stream output, east edge
set_output_delay {*}$outside -max 370 [get_ports {out_valid out_sec out_ctrl out_last out_data*}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_sec out_ctrl out_last out_data*}]

# scan, west edge
# The kit's scan flop keeps a setup and a hold arc from SI that no condition on SE removes, so the
# case analysis above leaves the scan inputs timed into the chain heads. In this mode scan_en stays
# low, which both benches assert in every functional run, so SI is never selected and we take no
# setup check from the scan inputs. Their hold check stays, against an earliest arrival that
# covers what the top gives in all eight places.
set_input_delay {*}$outside -max 570 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -min -15 [get_ports scan_in*]
set_false_path -setup -from [get_ports scan_in*]
set_output_delay {*}$outside -max 520 [get_ports scan_out*]
set_output_delay {*}$outside -min -20 [get_ports scan_out*]
