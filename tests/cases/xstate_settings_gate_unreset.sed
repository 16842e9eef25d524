# Bad input for the four-state check: the clock gate of the register block's settings no longer opens at reset
s/assign settings_load = rst_q | write_ctrl | write_fill | write_mask;/assign settings_load = write_ctrl | write_fill | write_mask;/
