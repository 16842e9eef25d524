# The elastic buffer's read data gates open one cycle late, so the egress takes each word before it is loaded
/^  logic \[1:0\]  rd_pair_q;$/a\
  logic [1:0]  rd_pair_late;
/^    rd_pair_q\[1\] <= rd_en_q\[2\] | rd_en_q\[3\];$/a\
    rd_pair_late <= rd_pair_q;
s/\.enable    (rd_pair_q\[\([01]\)\])/.enable    (rd_pair_late[\1])/
