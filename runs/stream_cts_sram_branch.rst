Partition clock tree: the register file branch
==============================================

The plan hangs the register files' clock pins on an earlier branch than the
registers that launch into them, at least 45 ps ahead at FF. We took the eight
pins off the clock net before the tree was built and hung them back on the
trunk afterwards. We then tried where the branch should start and how it is
buffered, on the placed partition with estimated wires at both corners.

.. list-table::
   :header-rows: 1

   * - Branch
     - Register file clock, SS (ps)
     - Registers, SS (ps)
     - Register file clock, FF (ps)
     - Registers, FF (ps)
   * - one BUFx4 for all eight pins, behind the root
     - 450 to 465
     - 221
     - 228 to 242
     - 121
   * - one BUFx16f for all eight pins, at the clock pin
     - 212 to 229
     - 231
     - 146 to 162
     - 127
   * - a BUFx12f for each pair in its pin channel, behind the root
     - 167 to 169
     - 223
     - 85 to 87
     - 123
   * - a BUFx12f for each pair in its pin channel, at the clock pin
     - 141 to 146
     - 237
     - 71 to 76
     - 131

A single buffer cannot drive eight 25 fF clock pins spread over the 50 um row.
The wire alone took 137 ps, and the slew at the pins was 327 ps. One buffer a
pair, placed in the pair's pin channel beside the clock pins, fixes that.
Because the lead at FF behind the root was only 37 ps, the flow takes the
branch off the trunk at the partition's clock pin, ahead of the root. In the
final layout (``build/dpoa_stream/reports/6_final_latency.txt``) the register
files lead the register mean by about 93 ps at SS and 55 ps at FF. The tree
stage stops if the lead over the launching registers falls under 45 ps at FF::

   register file clocks lead their launching registers by 88.5 ps at slow
   register file clocks lead their launching registers by 53.3 ps at fast

A first repair with the scan enable free for setup as well as hold went wrong.
At 800 ps the scan enable's paths into the 50 clock gates were timed as if
shift ran at speed, and setup repair ended at -25.7 ps after chasing them.
Setup is now repaired with the scan enable held low, as in the functional
mode. Only hold is repaired with the enable free, so that the shift paths between
scan flops still get their hold buffers. Sign-off times the shift mode at
10 ns and found no miss there.
