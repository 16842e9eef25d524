# Bad input for the partition power in the top's configuration: the partition's sign-off power at
# the Liberty's register-file power, in place of the specification's 1.5 mW per SRAM
s/^macro_mw\.dpoa_stream = .*/macro_mw.dpoa_stream = 34.53/
