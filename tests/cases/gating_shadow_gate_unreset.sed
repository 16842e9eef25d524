# The shadow slot table's clock gate loses its reset term, so a reset leaves the old table
s/^\(  assign shadow_load = \)!rst_q || table_write;/\1table_write;/
