# Bad input for flat timing: the cells of one partition instance are three times slower, as if
# that place on the die ran hot.
set_timing_derate -late 3.0 -cell_delay [get_cells u_stream5/*]
