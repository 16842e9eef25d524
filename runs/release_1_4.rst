Release 1.4 run
===============

Release 1.4 is revision B, built at commit 5586f1f. It is the design
of release 1.3 with the alarm mask (ECO 1) in its RTL and spare cells in both
layouts. Both levels were laid out again from RTL.

We cloned the commit into an empty folder beside the project's working
folder, linked an empty ``build/`` and ran ``make signoff`` once. It finished
in 26 minutes 20 seconds with exit 0::

   SIGNOFF PASS dpoa_stream: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpoa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The layouts are release-1.4 stream and release-1.4 top of the run table.
Their GDS, DEF, netlists, SPEF and views are byte for byte those of the last
trial build in the working folder, from which the documents' figures were
first read. The LEFs of both levels are byte for byte those of release 1.3.

ECO 1 in the RTL
----------------

The patches of ``eco/eco1`` (``stream_regs``, the stream model and the
benches) were applied to ``rtl/``, ``model/`` and the benches in one commit
(8c68be4), and the generators wrote the vectors again. ``diff -r`` of
``rtl/``, ``tb/``, ``model/``, ``sim/`` and ``tests/`` against the patched
copy of release 1.3 (``build/dpoa_stream_eco1/src`` of the release 1.3 run)
was empty. The next commit removed the patches and the ECO's make fragment,
stage scripts (``flow/functional_eco.tcl``, ``scripts/eco_cones.py``),
sign-off configuration, lock copy of limits and picture. It also pointed the
benches back at ``tests/cases``. The run record *ECO 1: alarm mask on the
routed partition* stays.

The partition's random run now walks ``ALARM_MASK`` while only some alarm
flags are set, and a wrong mask bit then changes ``alarm``. Copies of
``stream_regs`` that ignore one mask bit all fail it, and so do the four
mutants of five extra draws that fall in the mask logic. The extra draws left
other survivors. Seven of them now fall to a block at the end of the enable
run, and two more to that block once the stream model loads the specified
reset values of the loop registers. Five read as equivalent (*Mutant
survivors*).

Pins and the LEF
----------------

With the netlist changed, the pin placer put the partition's pins elsewhere
in the first builds. Their LEF differed from that of release 1.3 in 490
lines, nearly all of them pin rectangles. The floorplan now places each pin
from ``flow/dpoa_stream/pins.txt``, which ``scripts/pins_from_lef.tcl`` wrote
from the LEF of release 1.3. Revision B's LEF is byte for byte release 1.3's,
and the top's budgets stand as they were. The top's pin placer had also moved
most of the top's 289 pins within their spans (556 lines of its LEF
differed), which would have changed the chip's wiring to the block. The top's
floorplan now places its pins the same way, from ``flow/dpoa_top/pins.txt``,
and its LEF is also byte for byte release 1.3's. A first release run at
commit a206daa, before that change, passed whole in 30 minutes 54 seconds
with the top's pins moved.

The fixed pins cost the partition some wire. With the first spare plan it
routed 67,798 um with its pins placed freely and 72,711 um with the pins of
release 1.3, and sign-off gave setup slack at SS of +29.8 ps and +15.9 ps.

Spare cells
-----------

The spare stage runs after the scan swap and before the timing-driven global
placement. The first plan put the top's demux clusters near R1 and R2 only,
with a mix of 26 gates a cluster. The independent review of the plan
(*Design review*) showed that a gate in front of the pins of ``u_stream0``
would then be built 188 um from its R4, and that ECO 1 needs 33 spare gates,
most of them inverters. In the new plan, seven-cell clusters stand where each
R3 and R4 copy and the outer pair registers of the assemblers were planned,
and the full cluster gains NAND3, NOR3 and more inverters. The flow does not
hold those registers to their planned places (*Design plan*, Pipelines). The
partition's clusters moved over the units as revision B places them. The
floorplan check reports them on the placed and the final layouts::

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
passed at both levels, and so did the proof of the placed partition in CI.
The final floorplan check shows that the spare gates and ties kept their
masters and stayed fixed in their regions through all repairs and the router.
The 20 spare flops of the partition and the 28 of the top were flushed with
their chains.

The router inputs' hold padding
-------------------------------

Release 1.3 carried about 21 ps of hold padding on the router inputs beyond
need and margin (*Top: units held to their strips, hold padded to the
margin*). It went in at the clock tree stage, where placement estimates read
the demux's capture registers about 10 ps later than extraction does. The
top now leaves the router inputs out of hold repair at the clock tree and
global route stages, by a false hold path that stands only while those
repairs run (``HOLD_EXTRACTED_INPUTS``). They are padded only in the round on
extracted wires. On the top's final layout, at FF:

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

With the flow's margin at 8 ps, the mean now stands about 12 ps above it,
against 21 ps in release 1.3. We did not trace the rest further. The flat
check's bad input, which slows the cells behind the router port, now has to
slow them five times rather than three to fail a path of the top alone
(-44.9 ps).

Before and after
----------------

The release 1.3 figures are from its release run, with the partition after
ECO 1.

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
1.5 mW per SRAM. Its worst point, 7.8 mV, is now at ``clkbuf_1_0_0_clk``
(12.3, 179.6 um), the first buffer of the top's clock tree in the west strip.
The partitions' feeds drop 4.3 mV at most. Sign-off finds its worst VDD drop
at the same buffer (1.09%). We did not trace the rise further, because it
stays within the top's 2% share with 0.9 points in hand.

Budgets by port group
---------------------

No budget changed, and every pin of the partition stands where release 1.3
put it. Flat timing of the release 1.4 layouts, on the router's extraction
of both levels, gives each port group's worst slack over the eight instances
and the outside delay seen there, with the instance ``u_streamN`` that sets
each figure in brackets. The budget is the functional one (latest,
earliest). Times are in ps.

.. list-table::
   :header-rows: 1
   :widths: 24 10 11 11 11 11 11

   * - Ports
     - Budget
     - Setup slack, SS
     - Hold slack, FF
     - Latest seen, SS
     - Earliest seen, FF
     - Earliest seen, SS
   * - ``in_valid``, ``in_sop``, ``in_eop``, ``in_data[63:0]``
     - 520, 0
     - 149.9 (0)
     - 54.6 (4)
     - 427.9 (0)
     - 19.8 (4)
     - 69.0 (4)
   * - ``cfg_valid``, ``cfg_addr[5:0]``, ``cfg_data[31:0]``
     - 510, 0
     - 141.8 (0)
     - 55.9 (4)
     - 428.4 (0)
     - 19.4 (4)
     - 69.1 (4)
   * - ``rst_n``
     - 360, 0
     - 250.8 (0)
     - 63.6 (2)
     - 268.3 (0)
     - 26.0 (2)
     - 78.5 (2)
   * - ``out_req``
     - 320, 0
     - 383.0 (3)
     - 50.7 (2)
     - 227.3 (3)
     - 18.5 (2)
     - 51.4 (2)
   * - ``out_valid``, ``out_sec``, ``out_ctrl``, ``out_last``,
       ``out_data[63:0]``
     - 410, 0
     - 239.9 (4)
     - 75.1 (5)
     - 276.8 (4)
     - 23.6 (5)
     - 28.0 (5)
   * - ``alarm``
     - 190, -5
     - 344.4 (6)
     - 81.2 (5)
     - 96.1 (6)
     - 9.8 (5)
     - 2.2 (5)
   * - ``scan_in[3:0]``
     - 570, -15
     - no check
     - 55.8 (2)
     - no check
     - 13.1 (2)
     - 43.7 (2)
   * - ``scan_out[3:0]``
     - 550, -20
     - 121.9 (4)
     - 45.0 (5)
     - 464.8 (4)
     - 9.1 (5)
     - 15.2 (5)

Every port meets in every instance at both corners, and every budget still
covers what the top gives. The least margin is 7.2 ps, on ``alarm`` at its
earliest at SS, where the old value need only hold until 2.2 ps after the
mean edge against a budget of -5 ps (8.4 ps in release 1.3). Every latest
figure keeps at least 81.6 ps in hand (the configuration group at
``u_stream0``), and every earliest figure lies above its budget. ``scan_en``
has no path in the functional mode, where it is held low.

Own checks
----------

``make checks`` passed on the floorplan and spare cell check of the final
layouts, scan flush (4 chains in the partition, 36 at the top), four-state
reset, outline, utilization, channels and SLVT share, the views of both
levels, flat timing with the port budgets and the boundary skew, the models
against flat timing, the IR check and the fixed latencies 4, 12, 5 and 5 at
``u_stream0`` and ``u_stream7``. ``make checks-fail`` saw each check fail on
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

The spare cell check failed on the new bad inputs of both levels. One bad
input removes a cluster's spares, and in the partition the check reports
``FAIL: region west-north holds 0 spare NAND2x1, planned 4``. The other makes
one spare gate drive ``clk`` and swaps another to SLVT.

Failed or not checked
---------------------

* No layout builds a change from the spares yet. ECO 1 is mapped onto them
  by hand in the plan only.
* The floorplan check counts the spares of each region but does not measure
  their distance to the logic that they serve.
* The survivors of the extra mutant draws that read as equivalent were judged
  by reading the RTL, not by a proof.
* The register files' timing and power still come from the kit's
  typical-only view and an assumed figure. Timing at their pins, power and IR
  are therefore estimates.
