# Bad input for the IR check: the top's configuration types in a partition power
/^\[power\]/a macro_mw.dpoa_stream = 13.06
