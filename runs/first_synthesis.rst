First synthesis and SDP_WORDS
=============================

The first synthesis of the full partition RTL, at the slow corner with the
RVT, LVT and SLVT cells and registers kept by name, gave far fewer cells than
the plan's 22,000. We synthesized it at three values of ``SDP_WORDS``:

.. list-table::
   :header-rows: 1

   * - ``SDP_WORDS``
     - Partition cells
   * - 8
     - 8,712
   * - 16 (planned)
     - 9,847
   * - 24
     - 10,830

The two 16x32 multipliers of the loop (3,666 cells) and the secondary store
(2,328 cells, 1,229 flip-flops at 16 words) are over half of it. The rest is
the ingress (1,479), the loop's adders and counters (1,455), the elastic
buffer's pointers and pin registers (875), the egress (605) and the
registers (271). The design's data path is mostly wide registers and
multiplexers, which the estimate of 0.12 um2 a cell over random logic did not
foresee.

We set ``SDP_WORDS`` to 24, the value in the accepted range nearest 22,000.
The flow's synthesis of that RTL gives 10,619 cells (the figure that sign-off
records as ``synth_cells``). The top's own logic came to 7,272 cells against
the planned 14,000, with the eight partitions as boxes. Neither level was
padded, and the plan now gives about 11,000 cells for a partition and 7,300
for the top, 92,174 cells in all once placed.
