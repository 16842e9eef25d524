# Bad input for flat timing: the cells that take the router port's data are five times slower,
# which breaks paths of the top alone, from the port to the demux's first register
set_timing_derate -late 5.0 -cell_delay [get_cells -of_objects [get_pins -of_objects [get_nets rtr_data*] -filter "direction == input"]]
