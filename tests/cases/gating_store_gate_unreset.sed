# The secondary store pointers' clock gate loses srst, so a reset or disable keeps the old pointers
s/^\(  assign store_load = \)srst | s3_sec;/\1s3_sec;/
