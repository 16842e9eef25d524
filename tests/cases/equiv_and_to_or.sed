# Bad input for the equivalence check: the first AND2 of the netlist becomes an OR2
0,/^ AND2x2_ASAP7_75t_\([A-Z]*\) _/s// OR2x2_ASAP7_75t_\1 _/
