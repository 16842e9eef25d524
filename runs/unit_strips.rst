Top: units held to their strips, hold padded to the margin
==========================================================

Release 1.0 placed the link assemblers' slot tables west of the column and in
the channels, and padded the router inputs with about twice the hold delay
that they need. The builds below fixed both on the partition as released,
whose netlist, DEF, GDS and views stayed byte for byte those of release 1.0.
The layouts are top-11 (release 1.0) and top-12 in the run table. Timing
figures marked OpenROAD come from one corner loaded at a time on the hand-off
netlist and SPEF, as the views are written. Sign-off figures come from
sign-off's own extraction.

Units outside their strips
--------------------------

In top-11, 842 of the 1,818 registers of ``u_link0`` and ``u_link1`` stood
west of the column's east edge, in the west strip and in the channels at
``u_stream2``/``u_stream3`` and ``u_stream4``/``u_stream5``. These were the
slot tables and the assemblers' configuration registers. The write side of a
table (64 entries, each with an enable, and the broadcast data) has more nets
than its read side. The placer drew it towards the demux, and the request
stage's table read crossed the column and came back in each cycle. Nothing
held a unit to its strip.

The floorplan check now counts the cells of each unit outside its strip and
the cells in the channels by kind. It fails on any unit cell outside its strip
and on any logic cell in a channel. On the final DEF of release 1.0::

   u_demux: 689 cells, 7 outside its strip
   u_link0: 909 cells, 420 outside its strip
   u_link1: 909 cells, 422 outside its strip
   channels: buffer 1058 other 944 u_demux 7 u_link0 228 u_link1 343
   FAIL: 420 cells of u_link0 stand outside its strip, such as {u_link0.active_owned\[10\]$_SDFFE_PP0P_} ...
   FAIL: 944 cells in the channels are neither buffers nor inverters

Because release 1.0 was synthesized flat, only registers carried their unit's
name, and the counts above are registers. The check's bad input in
``make top-check-fails`` moves one assembler register into the channel above
``u_stream2``.

Fix. Synthesis keeps the demux and assembler modules apart and writes them
flat with the instance path in each gate's name (7,258 cells against 7,291
flat). The top's floorplan makes one region a unit, found by that path. The
demux goes in the west strip, ``u_link0`` in the south half of the east strip
and ``u_link1`` in the north half. Because the placer keeps all other cells
out of a region, each region leaves a 1.5 um lane along both long sides of its
strip for port buffers, the clock trunk and buffers towards the partitions.
The scan swap makes each flop anew and now puts it back in its region. A first
build missed this, and all registers of the units landed in the channels. A
cell that the flow adds inside a region joins it, and a cell that connects
only the cells of one unit joins that unit. Legalizing then leaves them where
the repair put them.

The clock tree needed one more change. With the regions in place, the tree
builder placed its buffers around them. It came out at 318 ps of latency
spread (152 ps among the top's registers) with a 326 ps slew on a trunk net,
and legalizing then moved buffers out of the regions by up to 122 um. On the
same placement without the regions it gave 7 ps among the registers. The flow
now lifts the regions while the tree is built and puts them back afterwards.
After the tree, the top's registers lie within 15 ps of each other at SS.

Hold on the router inputs
-------------------------

In top-11 ``rtr_data[61]`` passed ``input59``, ``hold3405`` (HB4xp67),
``hold3406``, ``hold5490`` and ``hold6002``. Its hold path (OpenROAD, FF):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Term (ps)
     - top-11
     - top-12
   * - reference register's early clock arrival, where the port delay of 0 counts from
     - 192.7
     - 199.6
   * - ``u_demux.r1_data[61]`` late clock arrival
     - 224.1
     - 232.2
   * - clock uncertainty, library hold time
     - 8.0, 4.7
     - 8.0, 3.5
   * - needed after the port pin
     - 44.1
     - 44.1
   * - port wire and input buffer
     - 13.2
     - 10.3
   * - hold cells needed, then with the flow's margin
     - 30.9, 35.9 (5 ps)
     - 33.8, 41.8 (8 ps)
   * - hold cells in the layout
     - 77.4 (four)
     - 62.8 (two HB3xp67)
   * - slack
     - 46.6
     - 29.1

The need comes from the clocks, not from the wires. The capture register is
clocked 32 ps after the reference's early arrival. About 20 ps of that is the
5% early and late derate on some 210 ps of insertion, which the reference
pin's arrival does not take back as reconvergence pessimism. The rest is the
capture register standing 13 ps after the mean. Uncertainty and the
register's hold time add 12 ps.

In top-11 the repair put in 41 ps more than need and margin. Each hold repair
before extraction also padded ends that already met the margin, for coupling
and variation that it foresees on wires not yet extracted, and the padding
stayed to the end. At global route ``rtr_data[61]`` had 19.4 ps of hold slack
against a 5 ps margin and got two more cells (25 ps). That stage put in 1,136
hold buffers, where the same repair with that padding turned off put in 25.
The round on extracted wires padded 94 more ends. The top now pads only ends
under its margin at every stage (``HOLD_EXTRA_PADDING = 0``), and its hold
buffers went from 1,672 to 549.

The router inputs still carry about 21 ps more than need and margin. The
first padding goes in at the clock tree stage, where placement estimates read
the capture register 10 ps later against the reference than extraction does.
There the repair used a second HB3xp67 (32 ps) where 13 ps were missing at
FF. The first HB3xp67 covered the slow corner, where the estimate missed by
53.5 ps and a slower data edge took the register's hold time from +7.5 to
-14.3 ps. Over the 67 router inputs the cells after the pin went from 77.8 to
71.7 ps on average, and the hold slack from 36.2 to 31.7 ps. We leave it,
because setup on these inputs is +17 to +23 ps at SS. A trial that repaired
hold only on global routes padded them more, 83.8 ps on average.

Two more misses showed up on the way and were fixed:

* Sign-off's electrical check failed in both modes on 41 scan enable pins of
  ``u_link0``, driven by one BUFx2, at 331 ps against the 320 ps limit at SS.
  The functional constraints hold the scan enable at 0, and its nets then
  carry no slew in the timer, so no repair saw them. The round on extracted
  wires now repairs that tree with the enable free (65 buffers), and the
  check passes.
* With the padding at the margin, sign-off read hold 3.1 ps below the router
  at FF (+2.2 ps against +5.3 ps). The top's hold margin was raised from 5 to
  8 ps.

We first tried a slew margin in all electrical repairs against the scan
enable miss. It changed nothing there and made the path from ``alarm`` to the
demux's alarm register miss setup by 33 to 78 ps at global route, where hold
padding for FF took more than its window at SS. It was taken out.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - top-11, release 1.0
     - top-12
   * - unit cells outside their strip, final DEF (demux, link 0, link 1)
     - 7, 420, 422 (registers only)
     - 0, 0, 0 (all 1,743, 2,750 and 2,747 cells)
   * - cells in the channels, final DEF
     - 1,058 buffers, 944 logic, 578 unit registers
     - 132 buffers
   * - worst path in the assemblers, SS (OpenROAD): slot counter to slot table
       and request registers
     - +52.0 ps
     - +82.6 ps
   * - configuration write from the demux's R3 to the assemblers, SS (OpenROAD)
     - under +428.9 ps
     - +299.9 ps
   * - partition outputs to the pair registers, SS (OpenROAD)
     - +256.1 ps
     - +309.6 ps
   * - assemblers to the PHY ports, SS (OpenROAD)
     - +207.6 ps
     - +240.7 ps
   * - setup WNS at SS, TNS (sign-off)
     - +31.6 ps, 0
     - +22.8 ps, 0
   * - hold WNS at FF and SS (sign-off)
     - +13.4 ps, +45.3 ps
     - +8.3 ps, +24.2 ps
   * - hold buffers
     - 1,672
     - 549
   * - global route overflow, first routes and final
     - 1,250 tracks on 673 edges, 0
     - 987 tracks on 422 edges, 0
   * - wire length, global and detailed route
     - 136,332 um, 116,681 um
     - 137,433 um, 117,929 um
   * - top's own IR drop in sign-off's solution, VDD and VSS
     - 1.37%, 1.31%
     - 0.91%, 0.85%
   * - top's IR drop by ``check-ir`` (Liberty power), VDD and VSS
     - 1.55%, 1.36%
     - 1.55%, 1.30%
   * - flat timing: least port budget margin, boundary skew SS and FF
     - 23.0 ps, 29.6 and 23.5 ps
     - 8.5 ps (``alarm`` at SS), 23.7 and 19.9 ps

In top-11 the worst path from the demux into the assemblers was a scan path,
and the configuration write itself had more slack than that figure. The top's
worst setup path is now the router input ``rtr_data[40]`` (+22.8 ps by
sign-off). Flat timing counts the partitions' registers into the mean clock
arrival and reads it at -2.4 ps. As ``scripts/flat_timing.tcl`` says, flat
timing leaves paths of the top alone to the top's sign-off.

The layout picture ``doc/images/dpoa_top.png`` shows the demux cells in the
west strip and each assembler's cells in its half of the east strip, and the
congestion map shows the channels nearly empty.

Not done
--------

The router inputs keep the 21 ps of extra hold padding described above. The
static IR drop in sign-off's model of the partitions stays open as before
(2.72% and 3.30%). It is a fault of that model, listed in
``signoff/pending``.
