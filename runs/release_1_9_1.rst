Release 1.9.1 run
=================

Release 1.9.1 traces four changes that the release 1.9 run left open: two via
spacing markers near the router pins, 23% more wire at the top, a clock report
of the top's flow 5.6 ps earlier than sign-off, and 108 partition registers
one level deeper in the clock tree. Each is traced to its cause below. None of
the four showed the release's layout to be wrong, and the layouts of both
levels are those of release 1.9. The flow gained one report, the register
latency on sign-off's extraction, written beside the hand-off views. Two
layout reports and a picture came with the work: ``make wire-groups``,
``make register-levels`` and
``make -f flow/flow.mk DESIGN=dpoa_top picture-drc-window``. The RTL, benches,
constraints, budgets, outlines, pins, held places and every limit are
unchanged, and so is the lock.

The run
-------

The release run is one ``make signoff`` on a clean clone of commit e9a0549,
with an empty ``build/``. It took 47 min 1 s of wall time, built the partition
and then the top, signed off the four configurations whole, one after another,
ran ``make checks`` and ``make checks-fail``, and ended with status 0. Its
DEFs, GDS files, final netlists, both LEFs and the Liberty models are byte for
byte those of the release 1.9 run (``cmp``), and so are the reports of flat
timing in ``make checks``. The verdicts::

   SIGNOFF PASS dpoa_stream: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpoa_stream_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpoa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dpoa_top_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each run printed the same ``figures:`` line as in release 1.9, for example::

   figures: ... synth_cells=7263 ... cell_area_um2=1806.9 wire_length_um=1.4876e+05 power_mw=101.75 period_ns=0.8 setup_slack_ns=0.081831 hold_slack_ns=0.005015 ...

A first start of the same run, from a clone outside the project's usual
place, had no lock to compare and printed the lock check as not applicable.
We stopped it during the second configuration and started again from the
usual place. In the run table the release layouts are release-1.9.1 stream
and top.

Via spacing markers at the router pins
--------------------------------------

Sign-off's DRC of the top reported two markers of rule ``V1.S.4`` in release
1.9. Both lie inside the demux's reset synchronizer, the only two cells of the
kit's ``DFFHQNx1`` in the design, and neither touches a routed via or a pin.
``make -f flow/flow.mk DESIGN=dpoa_top picture-drc-window`` reads the markers
from the DRC folder of the whole sign-off run and draws the window
(``doc/images/dpoa_top_drc_window.png``, M1 blue, M2 green, V1 black, markers
red)::

   V1.S.4 marker at (3.842, 297.369) um inside u_demux.u_reset_sync.stage1$_DFF_P_ (DFFHQNx1_ASAP7_75t_R, FS)
   V1.S.4 marker at (5.030, 297.171) um inside u_demux.u_reset_sync.stage2$_DFF_P_ (DFFHQNx1_ASAP7_75t_L, N)

.. image:: ../doc/images/dpoa_top_drc_window.png
   :width: 600
   :alt: the two reset synchronizer flops of the demux with a red V1.S.4 marker between two of each cell's own V1 cuts

The rule asks 27 nm corner to corner between two V1 cuts when one of them has
a 5 nm M2 end-cap and the other has none. The cell's own layout holds two cuts
20 nm apart in x and 18 nm in y, 26.9 nm corner to corner. The M2 over one of
them ends exactly 5 nm past the cut, which the deck's end-cap test does not
count, so the pair falls under ``V1.S.4``. Run alone, with the deck's three V1
lines, the kit's ``DFFHQNx1`` gives the same marker, as do ``DFFHQNx2``,
``DFFHQNx3``, ``DFFHQx4`` and ``DFFASRHQNx1``. The scan flops, latches and
clock gates give none (read on the RVT cells, and on the LVT ``DFFHQNx1`` of
stage2). The partition uses no cell of that family. Around
stage2, the nearest routed wires are the V1 of ``clknet_leaf_9_clk`` at
(4.941, 297.189) um, 90 nm west of the marker, and the M2 of
``u_demux._1362_`` at y 297.216 to 297.234 um. Around stage1 only M3 wires of
``net1392`` and ``net56`` pass over. The pins nearest the markers are
``rtr_data[51]`` and ``rtr_data[54]`` at y 297.42 and 297.49 um, on the die
edge 3.8 um west of stage1's marker, and ``rst_n`` at y 296.21 um.

In release 1.8.1 the same two cells stood at (3.672, 288.630) and
(4.590, 288.900) um, and the same deck lines run on a clip of that GDS give
both markers too. Sign-off checks the top's DRC on 171 windows of about 10 um,
a fifth of the die. None of release 1.8.1's windows held the synchronizer,
and one of release 1.9's (x 2.2 to 10.4 um, y 295.0 to 306.0 um) does. The
synchronizer moved 8.5 um north, to beside the ``rst_n`` pin at y 296.2 um,
when the placer laid the demux strip out around the held boxes. No held box
or region of revision F stands at the router pins, and their access carries
no marker. The flow can't clear the markers, because they belong to the kit's
cell wherever it stands. Keeping that cell family out of synthesis would
change the synchronizer's netlist, and we did not do it. The markers are
listed in the *Integration notes* (Status and open items).

The top's wire by net group
---------------------------

``make wire-groups`` follows each signal of a routed top through its
repeaters to the register stages or ports at its ends and sums the routed wire
of its nets by group. Its totals equal sign-off's ``wire_length_um`` of both
releases. The lengths below, in um, come from this command, where
``RELEASE_1_8_1`` names a build folder of release 1.8.1::

   make wire-groups WIRE_LAYOUTS="rel181=RELEASE_1_8_1/dpoa_top rel19=build/dpoa_top"

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group
     - Release 1.8.1
     - Release 1.9
     - Change
   * - router port to R1
     - 642.5
     - 1,221.5
     - +579.0
   * - R1 to R2, decode at R2
     - 749.9
     - 688.6
     - -61.4
   * - R2 to R3
     - 7,225.7
     - 23,117.8
     - +15,892.1
   * - R3 to R4, with the bits shared with the assemblers
     - 6,723.4
     - 22,275.5
     - +15,552.1
   * - R3 to the assemblers (table writes)
     - 1,014.4
     - 826.0
     - -188.3
   * - R4 to the partition pins (data, configuration and strobes)
     - 39,111.2
     - 25,338.3
     - -13,772.9
   * - partition outputs to the pair registers
     - 25,165.7
     - 23,092.7
     - -2,073.0
   * - pair registers to the slot multiplexer
     - 6,827.0
     - 18,466.7
     - +11,639.7
   * - slot multiplexer onwards to the PHY ports
     - 5,412.9
     - 5,960.6
     - +547.7
   * - assembler control and ``out_req``
     - 11,819.3
     - 11,567.2
     - -252.1
   * - alarms and ``irq``
     - 853.2
     - 1,246.7
     - +393.5
   * - clock
     - 6,673.1
     - 6,124.7
     - -548.4
   * - scan enable and scan chains
     - 5,524.6
     - 6,093.9
     - +569.3
   * - reset and spare cells
     - 2,735.7
     - 2,744.2
     - +8.5
   * - total
     - 120,478.4
     - 148,764.5
     - +28,286.1

The demux's buses from R2 to R4 carry 31,444 um of the growth, and the shorter
wire from R4 to the partition pins wins back 13,773 um of it. The assemblers'
buses from the pair registers to the slot multiplexer carry 11,640 um more.
92% of the growth runs on the vertical layers M3, M5 and M7, along the column.
In both releases the routed wire of each of these bus groups stays within 1.01
to 1.07 times the half perimeter of its signals' ends, so the growth comes
from where the stages stand, not from detours.

The R3 copies stand at the middle of their half, in the channels above
``u_stream1`` and ``u_stream5``. That puts each 60.8 um past the R4 copy of
the inner pair of its half (streams 2 and 3 at y 204.1 um, streams 4 and 5 at
y 355.8 um), so the bits for that pair run from R2 at y 287.5 um past their
R4 copy to R3 and back. Per bit, R2 to R4 grew from
138 to 535 um and R4 to the pins fell from 498 to 283 um. Each pair box stands
at its channel, and seen from its link's slot multiplexer that is 23.4 to
38.6 um beyond the ``out_`` pins of the nearer partition of its pair. That
partition's words run away from the slot multiplexer to the box and come
back, about 124 um a bit, and the assemblers' data path grew from 426 to
548 um a bit. The plan puts the copies and the pair registers there (*Design
plan*, Pipelines), so the growth is the plan's price for holding every stage
at its channel.

Inside the 10 um reach a box can move about 1.9 um before its registers leave
the reach. From the geometry that would save about 130 um a box, 1,290 um for
all ten. We built four trials of the top from the release's synthesis, each
in a folder of its own, each shifting some of the R3 and pair boxes 1.62 um
towards their data flow. Setup is the flow's, at 750 ps:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Trial
     - Stage reached
     - Result
   * - R3 and pair boxes shifted
     - final
     - wire 168,125 um (+13%), 1,105 hold cells (654 in release 1.9),
       setup +61.5 ps (+30.1), first routes' overflow 299 tracks (645)
   * - R3 boxes alone
     - global route, stopped
     - setup -196.5 ps, overflow 1,203 tracks
   * - pair boxes alone
     - global route, stopped
     - setup -134.1 ps, overflow 455 tracks
   * - R3 and pair boxes shifted, and each stage's own inverters and input
       logic inside its box
     - global route, stopped
     - setup -117.3 ps, overflow 917 tracks

In the three trials that stopped, the clock tree's spread at the global route
stage rose to 269 to 372 ps (39.9 ps in release 1.9). Before that stage's
repair their latest register stood at 513 to 618 ps (515 ps in release 1.9),
so part of the spread came from the routes and part from the repair. We did
not trace which clock nets the stage lengthened. The one trial that finished
spent far more wire and hold cells than it saved. The gain inside the reach is
smaller than the spread of the top's flow between runs, so the boxes stay as
release 1.9 has them. Only a plan change beyond the reach would take the
growth back, by putting the R3 copies level with the R4 copies that they feed
(about 5,300 um by geometry) and the pair registers at the nearer partition's
pins (about 5,800 um). Note that the cells that serve a held stage alone, such
as each register's output inverter and the pair registers' input multiplexers,
stand outside its box, where the unit's region lets them. In
``demux_r3_south`` 30 of the 78 output inverters stand more than 10 um from
their register. The fourth trial took them into the boxes and stopped at
global route.

The top flow's clock report
---------------------------

The final stage's latency report puts the mean clock of the top's registers at
387.8 ps at SS, and flat timing and sign-off at 393.4 ps. The final stage
times on the router's own extraction, and flat timing and sign-off on
sign-off's, the views' SPEF. ``make register-levels`` gives each register's
arrival on either, and the new latency report below gives the partitions'
clock pins on sign-off's extraction (for release 1.8.1, run on its kept
layout)::

   make register-levels DESIGN=dpoa_top LEVELS_DB=build/dpoa_top/6_final.odb
   make register-levels DESIGN=dpoa_top LEVELS_DB=build/dpoa_top/6_final.odb \
       LEVELS_WIRES=build/dpoa_top/views/dpoa_top.spef

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Clock pin, SS (ps)
     - 1.8.1 router
     - 1.8.1 sign-off
     - 1.9 router
     - 1.9 sign-off
   * - ``u_link0.shadow_stream[39]``, the top's reference register
     - 390.3
     - 390.3
     - 386.7
     - 393.4
   * - ``u_demux.r1_data[41]``, worst in sign-off's port skew
     - 388.8
     - 388.4
     - 404.4
     - 413.7
   * - ``u_demux.g_pair[0].r4_data[7]``
     - 391.9
     - 391.9
     - 381.2
     - 386.8
   * - ``u_stream0/clk``
     - 184.2
     - 188.9
     - 180.7
     - 189.3
   * - mean of the top's 2,535 registers
     - 389.3
     - 389.4
     - 387.8
     - 393.4

The difference builds up along the trunk. The root net ``clknet_0_clk`` alone
adds 1.8 ps to the mean difference on its wire, and the root buffer and the
two buffers that it drives another 2.0 ps through their load and input slew.
In release 1.9 the root net runs 168.5 um, 160.8 um of it on M7 in the demux
strip, beside 136.4 um of other nets' M7 wire within 0.2 um, mostly repeater
chains of the demux's long buses. Sign-off's extraction gives it 24.9 fF and
the router's 22.4 fF. In release 1.8.1 the root net ran 133.3 um with 36.5 um
of neighbours, and both extractions gave 17.6 fF. Over all nets the router's
extraction reads 7% more capacitance than sign-off's at the top and 11% more
in the partition, but 10% to 15% less on long M7 wires with neighbours.
Release 1.8.1's trunk and leaves happened to cancel in the mean, and release
1.9's longer, more crowded root does not.

The report was neither stale nor unpropagated, and no reference pin was
involved, so the final stage's report stays on the router's extraction, on
which the flow repairs. The views step now also writes
``reports/6_final_latency_signoff.txt``, the same report on the views' SPEF.
On the release layouts it gives the top's mean 393.4 ps at SS, which flat
timing and sign-off also give, and the partition's 216.2 ps, against 214.7 ps
on the router's extraction::

   slow   registers  2535  latency min  378.7 mean  393.4 max  413.7  skew  35.0  furthest from mean  20.3
   slow   u_stream0/clk                             189.3  ahead of the mean by 204.1

Partition registers a level deeper
----------------------------------

``make register-levels`` lists each register's level and tree cells::

   make register-levels DESIGN=dpoa_stream LEVELS_DB=build/dpoa_stream/6_final.odb
   level 5: 3311 registers, u_sdp_store 1756 u_dpll 552 u_ingress 348 u_ebuf 328 u_egress 183 u_regs 124 spare 20
   level 6: 108 registers, u_ebuf 59 u_ingress 41 u_dpll 7 u_egress 1

In release 1.8.1 all 3,419 registers are at level five. The 108 are 59
registers of the elastic buffer's control (``w_ahead``, ``w_count``,
``w_east1``, ``w_east2``, ``rd_count``, ``rd_west`` and five more), 41 ingress
registers (35 of them ``s3_data``), seven bits of ``u_dpll.r_count`` and
``u_egress.video_q``. None is a port register or a spare flop. All hang on one
branch of the root buffer (``clkbuf_0_clk_entry1554``, a BUFx24 at (60.7,
37.4) um): a BUFx5 and a BUFx3 0.7 um apart, each driving one cell, then a
BUFx12f and five leaves. The two small buffers are padding. The group stands
8.5 to 24.4 um from the root (38.0 um on average for the other registers),
around the pin channel of the first register file pair, and the tree builder
delays it to balance the far branches within its 20 ps skew limit. The extra
level appears at the clock tree stage, and no later stage changes a tree cell.
The group was already there after global placement. Legalizing around the
spare clusters moved it by at most 0.59 um, and the port registers and spare
flops hang at level five on other branches. The new placement put these
registers near the root, and the port regions and spare clusters did not put
them there directly.

The 108 add only 0.2 ps to the mean insertion (220.7 against 214.5 ps) and 0.9
ps to the skew at SS. The 8.2 ps rise of the other registers comes from the
top of the tree. In release 1.9 one root buffer drives eight branches 25 to 53
um away, where release 1.8.1 had two first-branch buffers feeding branches 8
to 19 um away, and the third cell of each chain now sees 40 to 46 ps of input
slew (21 to 33 ps before):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Mean SS arrival, final layouts (ps)
     - Release 1.8.1
     - Release 1.9
   * - second tree cell, output
     - 91.8
     - 90.5
   * - third tree cell, input
     - 93.6
     - 97.4
   * - third tree cell, output
     - 127.8
     - 139.3
   * - fourth tree cell, output
     - 167.2
     - 176.0
   * - register clock pin (level five)
     - 206.3
     - 214.5

The clock tree stage's log says that balance within the 20 ps limit took the
room, and that a limit of about 52 ps would leave some (*Log excerpts*). A
copy of the partition's build rerun at ``CTS_MAX_SKEW=52`` put all 3,419
registers at level five but moved the register skew at the clock tree stage
from 13.1 / 13.0 to 22.8 / 18.6 ps at SS / FF, and at global route from 25.8 /
26.6 to 33.0 / 36.3 ps, with the register file pins 5.5 ps later there.
``repair_clock_tree`` after it changed no cell. No tree setting brings the 108
back without a cost elsewhere, so the partition keeps release 1.9's tree. The
mean insertion stays within its 217 ps target.

Before and after
----------------

The release 1.9.1 run gave every figure of the release 1.9 run. Sign-off's
figures are from the four runs of the release, and flat timing's from ``make
checks``. Times in ps, SS for setup and FF for hold unless given, with the
paths of release 1.9 in the second column.

.. list-table::
   :header-rows: 1
   :widths: 36 28 18 18

   * - Figure
     - Release 1.9
     - Release 1.9.1
     - Target
   * - partition setup, sign-off, 800 / 750 ps
     - +46.2 (``in_data[13]`` into its register) / +23.9
       (``u_dpll.r_count[1]`` to ``r_count[15]``)
     - +46.2 / +23.9
     - met
   * - partition hold, sign-off
     - +7.6 (``spare_egress_sdfhx1_1`` to the scan input of
       ``spare_egress_sdfhx1_2``)
     - +7.6
     - met
   * - top setup, sign-off, 800 / 750 ps
     - +81.8 / +31.8 (``u_link0.g_pair[0].pair_select`` to
       ``pair_data[27]``)
     - +81.8 / +31.8
     - met
   * - top hold, sign-off
     - +5.0 (``u_demux.g_pair[0].r4_data[7]`` to the scan input of
       ``r4_data[5]``)
     - +5.0
     - met
   * - flat setup into the instances, 800 / 750 ps
     - +73.4 / +23.4 (``r_count[1]`` to ``r_count[15]`` in ``u_stream6``)
     - +73.4 / +23.4
     - met
   * - flat setup on the top's own paths, 800 / 750 ps
     - +81.5 / +31.5
     - +81.5 / +31.5
     - met
   * - flat hold
     - +5.1
     - +5.1
     - met
   * - worst flat setup of a partition input, 800 / 750 ps
     - +280.4 / +230.4 (``in_*`` at ``u_stream4``)
     - +280.4 / +230.4
     - met
   * - latest tunnel data seen outside the partition
     - 314.4 at ``u_stream4``
     - 314.4 at ``u_stream4``
     - within 520 / 480
   * - least budget margin
     - 11.6 (``scan_in[2]`` of ``u_stream7``, earliest)
     - 11.6
     - at least 0
   * - boundary skew, SS / FF
     - 23.4 / 25.2
     - 23.4 / 25.2
     - 40 / 37.5
   * - timing model against flat timing
     - within 0.6
     - within 0.6
     - 5 optimistic, 10 pessimistic
   * - ``minimum_period`` of the models, SS, TT, FF
     - partition 726.6, 516.3, 413.1, top 718.5, 487.9, 384.4
     - partition 726.6, 516.3, 413.1, top 718.5, 487.9, 384.4
     - at most 750
   * - partition registers' mean insertion at SS
     - 214.7
     - 214.7
     - at most 217
   * - skew among the partition's registers, SS / FF
     - 16.9 / 16.3
     - 16.9 / 16.3
     - 15.0 / 12.0, missed
   * - register file clock pins at SS
     - 121.0 to 123.7
     - 121.0 to 123.7
     - at most 110, missed
   * - the top's clock at the partition pins at SS
     - 175.2 to 180.7
     - 175.2 to 180.7
     - as early as 190.6 to 209.8
   * - top tree depth, final round of hold buffers
     - 8 to 10 levels, 152
     - 8 to 10 levels, 152
     -
   * - power, partition, 800 / 750 ps (mW)
     - 11.85 / 12.61 (logic 5.65 / 6.03)
     - 11.85 / 12.61
     - 15.0 / 16.0 (logic 6.7 / 7.15)
   * - power, the top's own cells (mW)
     - 6.94 / 7.40
     - 6.94 / 7.40
     - 8.3 / 8.86
   * - sign-off IR drop, partition and top added, VSS, 800 / 750 ps
     - 1.49% / 1.59%
     - 1.49% / 1.59%
     - 3%
   * - SLVT share, partition / top
     - 10.0% / 2.2%
     - 10.0% / 2.2%
     - at most 35%
   * - wire length, partition / top (um)
     - 67,812 / 148,760
     - 67,812 / 148,760
     -
   * - top wire by net group (um)
     - 148,764.5, of which R2 to R4 45,393.3 and the pair registers to
       the slot multiplexer 18,466.7 (``make wire-groups``)
     - 148,764.5
     -
   * - ``V1.S.4`` markers in the top's DRC sample
     - 2, inside the kit's ``DFFHQNx1`` (release 1.8.1's sample held
       none of these cells)
     - 2
     - not judged, a rule that stock blocks break
   * - mean clock of the top's registers at SS
     - 387.8 in the flow's final report, 393.4 in flat timing and
       sign-off
     - 387.8 in the flow's final report, 393.4 in the views' latency
       report, flat timing and sign-off
     - the views' report, flat timing and sign-off within 0.5
   * - partition registers a level deeper than five
     - 108
     - 108
     -

The clock figures are those of ``make clock-tree`` on the final databases,
which are release 1.9's.

What was not run
----------------

Some figures come from one-off reads that the project does not keep: the
deck's V1 lines run on the cells alone and on a clip of release 1.8.1's GDS,
the extents of sign-off's DRC windows, the other nets' wire beside the clock
root, the per-bit and per-box geometry of the held stages and the estimates of
moving them, and the per-level split of the partition tree's arrivals, read
from the tree cell tables of ``make register-levels``. The capacitance of a
net can be read from the ``*D_NET`` lines of ``6_final.spef`` and the views'
SPEF. The four trials of the top stopped at global route or at the final
stage, and none was signed off. We did not trace which clock nets the global
route stage lengthened in them, nor the hold cells of the trial that finished.
The synchronizer's cell family was not kept out of synthesis. The plan change
that would take back most of the top's wire (R3 copies level with the R4
copies, pair registers at the nearer partition) was not built. The partition's
root fan-out, which carries its insertion rise, was left as it is. The three
pending rows of revision D keep their release 1.9 figures, since the layouts
did not change.
