Partition sign-off: static IR drop
==================================

The first whole sign-off run of the routed partition (layout stream-2 in the
run table, run in ``build/signoff_full_dpoa_stream``) passed 27 checks, timing
among them, and failed two::

   FAIL  ir           0 of 2 items passed, 254 s
           fail drop/VDD: 3.0543 % (at most 1), 21.4 mV at u_ebuf.u_bank2.u_mem (62.104, 19.104)
           fail drop/VSS: 3.3239 % (at most 1), 23.3 mV at u_ebuf.u_bank1.u_mem (53.696, 18.72)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dpoa_stream: run once with --record, and commit it

We fed the grid where the top's M9 straps cross the partition's M6 supply
pins, as the top will. That gives four columns 25 um apart on each rail, on
each M6 strap, 44 points a rail. The worst drop sits at the register files.
The solver's current map shows the grid itself at 9 to 12 mV around the
register file row and 2 to 4 mV in the west and east regions. The supply nodes
of the register files sit 6 to 15 mV below the grid next to them.

The register files draw most of the partition's current. Sign-off's power
check gives 40.4 mW for the partition, of which 33.5 mW is in the four
register files. Each counts 8.37 mW, which is the 1.5 mW that the
specification assumes plus 6.87 mW of internal power that the kit's
``fakeregfile_128x64`` Liberty puts on its clock pins (1.345 per edge on each
of ``rclk`` and ``wclk``). The specification's IR target is set for 1.5 mW per
register file. Sign-off adds ``macro_mw`` to the Liberty figure rather than
replacing it, so the partition is judged at about 5.6 times the
register file current that the target was set for.

We strengthened the grid where the current is. Each register file now has an
M5 macro grid five times as dense as the core's (0.12 um straps at 1.08 um),
joined to its M4 supply pins below and to the M6 straps above. A sign-off run
of the ir check alone on that layout (``build/signoff_ir_dpoa_stream``) and
the second whole run gave:

.. list-table::
   :header-rows: 1

   * - Layout
     - VDD drop
     - VSS drop
     - Setup slack, SS
     - Hold slack, FF
   * - stream-2, core grid only
     - 3.05 % (21.4 mV)
     - 3.32 % (23.3 mV)
     - +27.4 ps
     - +10.2 ps
   * - stream-3, M5 macro grid over the register files
     - 2.19 % (15.3 mV)
     - 2.25 % (15.8 mV)
     - +30.9 ps
     - +6.6 ps

The second whole run (stream-3) failed ir alone, at 2.19 % and 2.25 %. It was
run with ``--record`` and wrote ``runs/signoff.csv``, which gives the record
check its row.

The top then changed how it feeds the partition (*Top sign-off*). M7 straps
every 12.5 um now join the top's mesh to the partition's M6 pins, and the
partition is fed at nine columns a rail in place of four. With the feed points
moved to those crossings, the ir check alone read 0.97 % on VDD and 1.49 % on
VSS. The worst node was now the register file clock buffer of the second
pair::

   fail drop/VSS: 1.487 % (at most 1), 10.4 mV at sram_clock_11774 (70.47, 34.02)

That buffer (BUFx12f, switching every cycle) stood inside the 8 um pin
channel, whose short rows reach the grid only along their rails. The clock
tree stage now puts each pair's buffer just north of the register file row,
2 um from the clock pins, where the rows are whole. The lead of the register
file clocks at FF went from 53.3 to 50.5 ps, still over the 45 ps that the
stage requires.

.. list-table::
   :header-rows: 1

   * - Layout and feed
     - VDD drop
     - VSS drop
   * - stream-3, fed at four columns a rail
     - 2.19 %
     - 2.25 %
   * - stream-3, fed at nine columns a rail
     - 0.97 %
     - 1.49 %
   * - stream-4, register file clock buffers out of the channels
     - 0.86 % (6.0 mV)
     - 0.91 % (6.3 mV)

The third whole run on stream-4 (``build/signoff_full_dpoa_stream``, run with
``--record``) gave SIGNOFF PASS, 28 checks passed and the rest not
applicable::

   SIGNOFF PASS dpoa_stream: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

That run gives setup slack of +28.6 ps at SS and hold slack of +10.4 ps at FF.
The register clock latency is 216 ps (SS) and 118 ps (FF), and the port
registers lie within 3.4 ps of the mean against a window of 40 ps. DRC found
no marker beyond those that stock blocks have.

Still open. The register files count at 8.37 mW each, their Liberty power plus
the 1.5 mW that the target assumes. The margin under 1 % rests on the top
keeping its M7 feed every 12.5 um. Whether the register files should count at
their Liberty power or at the 1.5 mW alone is a question for the
specification, and the layout cannot settle it.
