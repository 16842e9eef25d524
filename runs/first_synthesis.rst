First synthesis and SDP_WORDS
=============================

The first synthesis of the full partition RTL, at the slow corner with the
RVT, LVT and SLVT cells and registers kept by name, gave far fewer cells than
the plan's 22,000. We synthesized it at three values of ``SDP_WORDS``:

.. list-table::
   :header-rows: 1

   * - ``SDP_WORDS``
     - Partition cells, first synthesis
     - Partition cells, rerun at 29c12ef
   * - 8
     - 8,712
     - 8,908
   * - 16 (planned)
     - 9,847
     - 9,824
   * - 24
     - 10,830
     - 10,619

The first synthesis ran from a set-up that was never committed, and no kept
output holds its three figures. The flow's synthesis script of commit 29c12ef
does not reproduce them on the same RTL. The rerun column gives that script's
flat synthesis, cells without the four SRAMs. At 24 words its netlist is byte
for byte the flow's own.

We counted the units in one synthesis of commit 29c12ef at 16 words, run with
the flow's synthesis script but with every module kept. Logic was still
optimized across the module borders, and each cell was then counted in the
module that holds it, so the run has the same count of every cell type as the
flow's flat synthesis of the same RTL. It gives 9,824 cells besides the four
SRAMs:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - the loop's two 16x32 multipliers
     - 3,404
   * - secondary store (1,229 flip-flops, 32 clock gates)
     - 2,104
   * - the loop's adders and counters
     - 1,276
   * - ingress
     - 936
   * - elastic buffer (pointers and pin registers)
     - 892
   * - egress
     - 517
   * - configuration registers
     - 203
   * - between the units, at the partition level
     - 492
   * - total
     - 9,824

The loop's adders and counters are its cells other than the multipliers. The
cells between the units are mostly inverters (296). The multipliers and the
store make up over half of the partition. The data path is mostly wide
registers and multiplexers, which the estimate of 0.12 um2 a cell, based on
random logic, did not foresee.

We set ``SDP_WORDS`` to 24, the value in the accepted range nearest 22,000.
The flow's synthesis of that RTL gives 10,619 cells, the figure that sign-off
records as ``synth_cells``. The top's own logic came to 7,272 cells against
the planned 14,000, with the eight partitions as boxes. Neither level was
padded. The plan then gave about 11,000 cells for a partition and 7,300 for
the top, 92,174 cells in all once placed.

Area against the plan
---------------------

The plan had sized the partition from its estimate of 22,000 cells:

.. list-table::
   :header-rows: 1
   :widths: 46 34 20

   * - Item
     - Basis
     - um2
   * - logic
     - 22,000 cells x 0.12 um2
     - 2,640
   * - growth
     - 25% of the logic
     - 660
   * - SRAMs
     - 4 x 8.36 x 33.6 um
     - 1,124
   * - tap and end cells
     - about 1,400 cells of 0.029 um2
     - 40
   * - placed area
     -
     - 4,464
   * - core at 54% utilization
     - 4,464 / 0.54
     - 8,267

The growth allowance was to cover the scan swap and the clock tree, repair
and hold buffers. The swap adds 0.073 um2 to every flip-flop (SDFHx1 against
DFFHQNx1), which for about 2,700 flip-flops is 7.5% of the logic. That left
about 16% for the buffers, the middle of the 8 to 24% that the plan expected
designs in this kit to grow from the scan netlist to routing. At the top of
that range the cells would have taken 3,519 um2 and the outline would have
been at 57%. At 2:1 the 8,267 um2 gave the planned outline of 128.6 x
64.3 um. With that partition the column would have been 8 x 64 + 7 x 10 =
582 um tall and the die about 165 x 590 um, and the plan counted the pins
against edges of 64 um on the partition, 590 um on the top's west side and
295 um, a half of the east side, for each PHY port.

For the trial netlist of 24 words the floorplan stage sized the core from
the synthesized netlist:

.. list-table::
   :header-rows: 1
   :widths: 46 34 20

   * - Item
     - Basis
     - um2
   * - standard cells
     - 10,619 cells as synthesized
     - 1,779
   * - scan swap
     - 3,385 flip-flops
     - 247
   * - growth
     - 17.5% (the 25% above less the scan swap)
     - 355
   * - SRAMs
     - 4 x 8.36 x 33.6 um (placed with their halo)
     - 1,101
   * - core at 54% utilization
     - 3,482 / 0.54
     - 6,447

The routed layouts grew less than that, and the outline was fixed at RTL
freeze from the frozen netlist and the growth that they showed (*Design
plan*, Floorplan).
