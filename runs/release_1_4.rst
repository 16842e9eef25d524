Release 1.4 run
===============

Release 1.4 is revision B, built at commit 5586f1f. It is the design
of release 1.3 with the alarm mask (ECO 1) in its RTL and with spare cells in
both layouts, and both levels were laid out again from RTL.

We cloned the commit into an empty folder beside the project's working
folder, linked an empty ``build/`` and ran ``make signoff`` once. It finished
in 26 minutes 20 seconds with exit 0::

   SIGNOFF PASS dpoa_stream: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpoa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The layouts are release-1.4 stream and release-1.4 top of the run table.
Their GDS, DEF, netlists, SPEF and views are byte for byte those of the last
trial build in the working folder, from which the figures of the documents
were first read, and the LEFs of both levels are byte for byte release
1.3's.

ECO 1 in the RTL
----------------

The patches of ``eco/eco1`` (``stream_regs``, the stream model and the
benches) were applied to ``rtl/``, ``model/`` and the benches in one commit
(8c68be4), and the generators wrote the vectors again. ``diff -r`` of
``rtl/``, ``tb/``, ``model/``, ``sim/`` and ``tests/`` against release 1.3's
patched copy (``build/dpoa_stream_eco1/src`` of the release 1.3 run) was
empty. The next commit removed the patches, the ECO's make fragment, its
stage scripts (``flow/functional_eco.tcl``, ``scripts/eco_cones.py``), its
sign-off configuration, the lock copy of its limits and its picture, and
pointed the benches back at ``tests/cases``. ``runs/eco1.rst`` stays as the
record of ECO 1.

The partition's random run now walks ``ALARM_MASK`` while only some alarm
flags are set, so a wrong mask bit changes ``alarm``. Copies of
``stream_regs`` with one mask bit ignored all fail it, and so do the four
mutants of five extra draws that fall in the mask logic. The extra draws left
other survivors. Seven of them now fall to a block at the end of the enable
run, two more to that block once the stream model loads the loop registers'
specified reset values, and five read as equivalent (``runs/mutants.rst``).

Pins and the LEF
----------------

With the netlist changed, the pin placer put the partition's pins elsewhere
in the first builds: their LEF differed from release 1.3's in 490 lines,
nearly all of them pin rectangles. The floorplan now places each pin from
``flow/dpoa_stream/pins.txt``, which ``scripts/pins_from_lef.tcl`` wrote
from release 1.3's LEF, and revision B's LEF is byte for byte release 1.3's.
The top's budgets therefore stand as they were. The top's pin placer had
moved most of its own 289 pins within their spans too (556 lines of its LEF
differed), which would have changed the chip's wiring to the block. The
top's floorplan now places its pins the same way, from
``flow/dpoa_top/pins.txt``, and its LEF is byte for byte release 1.3's as
well. A first release run, at commit a206daa before that change, passed
whole in 30 minutes 54 seconds with the top's pins moved. The price of the
partition's fixed pins is some wire: with
the first spare plan, the partition routed 67,798 um with its pins placed
freely and 72,711 um with release 1.3's pins, with setup slack at SS of
+29.8 ps and +15.9 ps in sign-off.

Spare cells
-----------

The spare stage runs after the scan swap and before the timing-driven global
placement. The first plan put the top's demux clusters near R1 and R2 only
and used a mix of 26 gates a cluster. An independent review of the plan
(``doc/design_review.rst``) showed that a gate in front of ``u_stream0``'s
pins would then be built 188 um from its R4, and that ECO 1 needs 33 spare
gates, most of them inverters. The clusters were planned again: seven-cell
clusters at every R3 and R4 and at the assemblers' outer pair registers, and
NAND3, NOR3 and more inverters in the full cluster. The partition's clusters
moved over the units as revision B places them. The floorplan check reports
them, on the placed and the final layouts::

   spare cells: 160, 20.0 um2
   spares in west-south: INVx1 8, BUFx2 1, NAND2x1 4, NOR2x1 4, NAND3x1 1, NOR3x1 1, AOI21x1 1, OAI21x1 1, AOI22x1 1, OAI22x1 2, XOR2x1 1, XNOR2x1 1, SDFHx1 4, tie 2
   spare cells: 216, 26.6 um2
   spares in u_demux: INVx1 20, BUFx2 1, NAND2x1 10, NOR2x1 10, NAND3x1 1, NOR3x1 1, AOI21x1 1, OAI21x1 1, AOI22x1 7, OAI22x1 2, XOR2x1 1, XNOR2x1 1, SDFHx1 10, tie 8

.. list-table:: Spare cells by region
   :header-rows: 1
   :widths: 30 30 14 14

   * - Level and region
     - Clusters
     - Cells
     - Area (um2)
   * - partition, west-north
     - register block
     - 32
     - 4.01
   * - partition, west-south
     - loop
     - 32
     - 4.01
   * - partition, band
     - ingress
     - 32
     - 4.01
   * - partition, east-north
     - secondary store
     - 32
     - 4.01
   * - partition, east-south
     - egress
     - 32
     - 4.01
   * - top, demux strip
     - R1 and R2 full, six R3 and R4 small
     - 74
     - 8.91
   * - top, east strip south half
     - two full, one small
     - 71
     - 8.84
   * - top, east strip north half
     - two full, one small
     - 71
     - 8.84

Sign-off needed no setting for them. ``structure``, ``equiv`` and ``rtl``
passed at both levels, and so did the placed partition's proof in CI. The
spare gates and ties kept their masters and stayed fixed in their regions
through every repair and the router, which the final floorplan check shows, and the 20 spare flops of
the partition and the 28 of the top were flushed with their chains.

The router inputs' hold padding
-------------------------------

Release 1.3 carried about 21 ps of hold padding on the router inputs beyond
need and margin, put in at the clock tree stage, where placement estimates
read the demux's capture registers about 10 ps later than extraction does
(``runs/unit_strips.rst``). The top now leaves the router inputs out of hold
repair at the clock tree and global route stages, by a false hold path that
stands only while those repairs run (``HOLD_EXTRACTED_INPUTS``), and pads them
in the round on extracted wires alone. On the top's final layout, at FF:

.. list-table::
   :header-rows: 1

   * - Router inputs (67)
     - Release 1.3
     - Revision B
   * - hold slack, mean and least (ps)
     - 29.3, 24.4
     - 19.6, 11.9
   * - setup slack at SS, mean (ps)
     - 40.0
     - 131.7
   * - hold buffers of the top
     - 527
     - 343

The flow's margin is 8 ps, so the mean now stands about 12 ps above it,
against 21 ps in release 1.3. We did not trace the rest further. The flat check's bad input that slows
the cells behind the router port had to slow them five times, not three, to
fail a path of the top alone (-44.9 ps).

Before and after
----------------

Release 1.3 figures are those of its release run, the partition being the one
after ECO 1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - partition, synthesized cells
     - 10,696 (10,628 before ECO 1)
     - 10,696
   * - partition, placed cells, spares among them
     - 12,496, none
     - 12,776, 160
   * - partition, cell area and utilization
     - 2,219.2 um2, 53.7%
     - 2,232.9 um2, 53.9%
   * - partition, wire
     - 67,329 um
     - 72,522 um
   * - partition, setup SS, hold FF, hold SS (sign-off)
     - +22.6, +10.4, +35.8 ps
     - +24.8, +9.9, +23.7 ps
   * - partition, power and IR (sign-off, Liberty SRAM power)
     - 34.41 mW, 0.70%, 0.65%
     - 34.53 mW, 0.70%, 0.65%
   * - top, synthesized cells
     - 7,250
     - 7,266
   * - top, placed cells, spares among them
     - 11,185, none
     - 11,198, 216
   * - top, setup SS, hold FF, hold SS (sign-off)
     - +22.8, +8.3, +24.2 ps
     - +109.6, +5.0, +20.3 ps
   * - top, power with each partition at 1.5 mW per SRAM
     - 112.3 mW (12.94 mW a partition)
     - 113.1 mW (13.05 mW a partition)
   * - top IR, sign-off
     - 1.02%, 1.24%
     - 1.09%, 1.25%
   * - top IR, ``check-ir`` at 1.5 mW per SRAM, top and both levels
     - 0.79%, 0.79%; 1.06%, 1.03%
     - 1.11%, 1.07%; 1.37%, 1.32%
   * - flat, worst setup SS: whole design, top paths, into an instance
     - +16.7, +16.7, +30.5 ps
     - +23.3, +92.8, +23.3 ps
   * - flat, worst hold FF: whole design, into an instance
     - +9.4, +10.4 ps
     - +8.3, +10.4 ps
   * - least port budget margin
     - 8.4 ps (``alarm``, earliest at SS)
     - 7.2 ps (``alarm``, earliest at SS)
   * - largest boundary skew, SS and FF
     - 23.7, 20.0 ps
     - 30.1, 23.9 ps
   * - SLVT share, partition and top
     - 8.8%, 4.3%
     - 6.5%, 4.6%

The top's own IR drop in ``check-ir`` rose from 0.79% to 1.11% on VDD at
1.5 mW per SRAM. Its worst point is now at ``clkbuf_1_0_0_clk``
(12.3, 179.6 um), the first buffer of the top's clock tree in the west
strip, at 7.8 mV, while the partitions' feeds drop 4.3 mV at most. Sign-off
finds its VDD worst at the same buffer (1.09%). We did not trace the rise
further, since it stays within the top's 2% share with 0.9 points in hand.

Own checks
----------

``make checks`` passed: the floorplan and spare cell check on the final
layouts, scan flush (4 chains in the partition, 36 at the top), four-state
reset, outline, utilization, channels and SLVT share, the views of both
levels, flat timing with the port budgets and the boundary skew, the models
against flat timing, the IR check and the fixed latencies 4, 12, 5 and 5 at
``u_stream0`` and ``u_stream7``. ``make checks-fail`` saw every check fail on
its bad input::

   the floorplan, spare cell and Vt checks fail on their bad inputs   (partition)
   the floorplan, spare cell and Vt checks fail on their bad inputs   (top)
   the scan shift check fails on a cut chain
   the four-state check fails on an output register without reset
   the target check fails on its bad input   (partition, then top)
   the views check fails on constraints that are not resolved   (partition, then top)
   flat timing in an instance and in the top, the boundary skew and the port budgets fail on their bad inputs alone
   the model check fails where the model passes a port that flat timing fails
   the IR check fails on one bump a rail, and on a partition power in the top's configuration that is wrong or missing
   demux_stage: only its own latency check fails
   increment_stage: only its own latency check fails
   read_stage: only its own latency check fails
   phy_stage: only its own latency check fails

The spare cell check failed on both levels' new bad inputs: one cluster's
spares removed (``FAIL: region west-north holds 0 spare NAND2x1, planned 4``
in the partition), and one spare gate driving ``clk`` with another swapped
to SLVT.

Failed or not checked
---------------------

* No layout builds a change from the spares yet. ECO 1 is mapped onto them
  by hand in the plan only.
* The floorplan check counts each region's spares; it does not measure their
  distance to the logic that they serve.
* The survivors of the extra mutant draws read as equivalent rest on reading
  the RTL, not on a proof.
* The register files' timing and power remain the kit's typical-only view and
  an assumed figure, so timing at their pins, power and IR are estimates.
