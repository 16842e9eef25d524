# Bad input for the four-state check after ECO 2: the reset term is taken off the gate in front of
# the spare flop that holds flag bit 4, so the flop keeps its unknown start value
/spare_regs_nor2x1_3 (\.A(/s/\.A([^)]*)/.A(1'b0)/
