Release 1.10 run
================

Release 1.10 builds revision G of the plan: the top's held register stages
on their data's way. Each R3 copy of the demux moves from the middle of its
half into a box that abuts the box of the inner pair's R4 copy on the side
away from R2, and each pair register of the link assemblers moves from the
channel between its pair to the middle of the ``out_`` pins of the partition
of its pair that is nearer to the slot multiplexer. Before any new place was
judged, the two stopped trials of release 1.9.1 were rebuilt and the swing of
the top's clock at global route was traced to its nets and fixed in the top's
flow. The RTL, benches, constraints, budgets, outlines, pins, limits, the lock
and the partition's layout and views are unchanged.

The run
-------

The release run is one ``make signoff`` on a clean clone of commit 7d2f1c0,
with an empty ``build/``. It took 58 min 7 s of wall time, built the partition
and then the top, signed off the four configurations whole, one after another,
ran ``make checks`` and ``make checks-fail``, and ended with status 0. Its
layouts, netlists, LEFs, Liberty models and flat timing reports are byte for
byte those of the working build from which ``runs/signoff.csv`` was recorded
(``cmp``; the SPEF differs in its date line alone), and the partition's DEF,
GDS, netlist, LEF and Liberty models are byte for byte those of the release
1.9.1 run. The verdicts::

   SIGNOFF PASS dpoa_stream: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpoa_stream_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpoa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dpoa_top_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's figures::

   figures: ... synth_cells=7263 ... cell_area_um2=1781.8 wire_length_um=1.3719e+05 power_mw=101.75 period_ns=0.8 setup_slack_ns=0.082729 hold_slack_ns=0.00873 ... own_power_mw=6.9359
   figures: ... synth_cells=7263 ... cell_area_um2=1781.8 wire_length_um=1.3719e+05 power_mw=108.25 period_ns=0.75 setup_slack_ns=0.032729 hold_slack_ns=0.00873 ... own_power_mw=7.3973

Before the release run, the top's two whole sign-off runs of the working build
failed only the record check, on the wire, and its figures were then recorded
with ``signoff run --record --only`` on the checks that give them. In the run
table the release layouts are release-1.10 stream and top.

The top's clock at global route
-------------------------------

Release 1.9.1 shifted the R3 boxes, and in another trial the pair register
boxes, 1.62 um towards their data flow, and both trials stopped at the global
route stage with the top's registers 269 and 372 ps apart. ``make trial``
rebuilds them from this commit in folders of their own under
``build/trials``, on release 1.9.1's places and synthesis, once with the clock
settings of release 1.9.1 (``r3-before``, ``pairs-before``) and once with
those of this release (``r3-after``, ``pairs-after``). The ``-before`` builds
give release 1.9.1's trial figures to the tenth of a ps (setup -196.5 and
-134.1 ps in the flow at 750 ps). The clock tree and global route stages now
write the clock network by net (``reports/4_1_cts_clock_nets.tsv`` and
``reports/5_1_global_route_clock_nets.tsv``: each tree net's driver, where it
stands, the latest rising arrival at SS at the driver's input and output and
at its latest load, and its length by layer), and the global route stage
writes ``reports/5_1_global_route_clock.txt``: the register clock spread of
the clock tree stage, of the global routes before repair and of the stage's
end side by side, the tree cells that moved since the clock tree stage, and
the clock nets whose delay (driver's input to latest load, SS) grew most.

Register clock latency at SS in the trials (ps, skew is the latest register
less the earliest, as in the stage reports):

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Trial
     - Clock tree stage, mean / skew
     - Global routes before repair, mean / skew
     - Global route stage end, mean / skew
     - Setup at the stage end (flow, 750 ps)
   * - ``r3-before``
     - 486.1 / 14.5
     - 511.7 / 94.3
     - 548.3 / 269.1
     - -196.5, stopped
   * - ``r3-after``
     - 486.1 / 14.5
     - 470.7 / 43.7
     - 471.2 / 41.6
     - -44.1, stopped
   * - ``pairs-before``
     - 473.6 / 8.4
     - 496.6 / 38.4
     - 573.8 / 372.1
     - -134.1, stopped
   * - ``pairs-after``
     - 473.5 / 8.2
     - 462.6 / 48.1
     - 463.3 / 46.5
     - +11.1
   * - release 1.9.1 (its own build)
     - 420.9 / 12.9
     - not reported then
     - 452.0 / 39.9
     - +3.0

Two causes moved the clock, one in each half of the stage.

**The repair placed the tree's cells again.** The stage keeps the tree's nets
from repair with ``set_dont_touch``, but not its cells. On the trials' more
crowded rows the stage's first repair placed tree cells again from where they
stood, 24 cells in ``r3-before`` and 20 in ``pairs-before``, some of them
across the whole column, and their nets then ran back on M2 and M3. The lines
of ``build/trials/pairs-before/reports/5_1_global_route_clock.txt`` that name
them::

   Cells of the clock tree that moved over 2 um since the clock tree stage: 20
     clkbuf_9_0__f_clk/Y                       137.6 um from 132.8,238.8 to 2.5,246.1
     clkbuf_8_8__f_clk/Y                       124.7 um from 133.1,467.5 to 51.3,424.6
     clkbuf_5_0_0_clk/Y                         93.7 um from 43.3,134.6 to 12.5,71.7
   growth  net                 driver               cell                place_then   place_now    loads  delay_then  delay_now  length_then_um  length_now_um
   152.4   clknet_9_0__f_clk   clkbuf_9_0__f_clk/Y  BUFx4_ASAP7_75t_R   132.8,238.8  2.5,246.1    1      49.9        202.4      hpwl:11         M2:121 M3:56 M4:11
   89.7    clknet_leaf_57_clk  clkbuf_leaf_57_clk/Y BUFx12_ASAP7_75t_R  132.9,378.9  81.0,417.6   13     52.5        142.2      hpwl:53         M2:60 M3:32 M4:7 M5:31
   83.4    clknet_8_8__f_clk   clkbuf_8_8__f_clk/Y  BUFx8_ASAP7_75t_R   133.1,467.5  51.3,424.6   2      40.7        124.2      hpwl:20         M2:80 M3:32 M4:4 M5:13 M6:3 M7:6

and of ``build/trials/r3-before/reports/5_1_global_route_clock.txt``::

   Cells of the clock tree that moved over 2 um since the clock tree stage: 24
     clkbuf_leaf_5_clk/Y                       119.9 um from 132.5,73.8 to 73.4,134.6
     clkbuf_6_4__f_clk/Y                       119.4 um from 132.4,422.7 to 13.0,422.7
     clkbuf_leaf_67_clk/Y                      115.6 um from 132.8,400.3 to 63.7,353.8
   114.9   clknet_leaf_67_clk  clkbuf_leaf_67_clk/Y BUFx10_ASAP7_75t_R  132.8,400.3  63.7,353.8   16     44.1        159.0      hpwl:42         M2:73 M3:56 M4:7 M5:11 M6:1
   77.4    clknet_leaf_5_clk   clkbuf_leaf_5_clk/Y  BUFx12f_ASAP7_75t_R 132.5,73.8   73.4,134.6   3      42.1        119.6      hpwl:57         M2:1 M3:40 M4:67 M5:46

A one-off trace of the stage, which recorded the tree's places after each of
its commands and is not kept, put every move in its first command,
``repair_design``; the setup and hold repairs, the region joining and the
legalizer moved no tree cell. The same trace of release 1.9.1's own top and
partition moved none. These moves make most of the swing: in both trials the
registers' spread grew from 94.3 and 38.4 ps before the repair to 269.1 and
372.1 ps after it.

**The trunk was routed on M3.** The clock tree stage estimates the tree on
M5 (19 ohm/um), while the router, left to its own choice, put the long trunk
nets on M3 (36 ohm/um). In ``r3-before`` the branch to R3 of the north half
went from 530.0 ps at the clock tree stage to 618.4 ps on the global routes
before any repair. Its nets in ``4_1_cts_clock_nets.tsv`` (step ``cts``) and
``5_1_global_route_clock_nets.tsv`` (step ``global_route``), with each net's
driver input and output and its latest load at SS::

   cts           clknet_4_0_0_clk   BUFx24  in 191.79 out 230.68 latest 251.28  hpwl:218
   global_route  clknet_4_0_0_clk   BUFx24  in 216.35 out 252.91 latest 287.99  M2:28 M3:90 M4:34 M6:4 M7:62
   cts           clknet_5_1_0_clk   BUFx24  in 250.51 out 309.59 latest 322.04  hpwl:181
   global_route  clknet_5_1_0_clk   BUFx24  in 287.99 out 356.20 latest 380.13  M3:152 M4:6 M5:26
   cts           clknet_8_5__f_clk  BUFx24  in 420.60 out 461.61 latest 473.65  hpwl:127
   global_route  clknet_8_5__f_clk  BUFx24  in 492.59 out 533.11 latest 554.06  M2:1 M3:105 M4:20 M7:14
   cts           clknet_leaf_64_clk BUFx8   in 473.65 out 529.47 latest 530.03  hpwl:9
   global_route  clknet_leaf_64_clk BUFx8   in 554.06 out 617.22 latest 618.41  M2:4 M3:15 M4:3

Each long trunk net is routed about as long as its half perimeter (184 um on
a 181 um span), so no detour around overflow lengthened it; its layer and the
slower edges that the next cells see added 10 to 20 ps at each level. The
first routes' overflow (1,203 and 455 tracks) was cleared by the router
before the repair and did not touch these nets.

**The fix.** The top's settings now route the tree's trunk, the nets of the
tree that reach no register's or macro's clock pin, on M5 to M7
(``CLOCK_ROUTING_LAYERS``, by ``set_routing_layers -clock``), and hold the
tree's cells ``FIRM`` while the clock tree, global route and ECO stages repair
(``TREE_CELLS_HELD``); the legalizer gets them back as placed cells after each
repair. Both are settings of the top alone: the partition's global route
moved no tree cell in release 1.9.1, its trunk is one entry net to the tree,
and its layout must stay byte for byte. After the fix, no tree cell of either
trial moves at global route, no clock net's delay grows by more than 4.4 and
5.2 ps (``clknet_leaf_9_clk``, ``clknet_8_11_0_clk``), and the register spread
at the stage's end is 41.6 and 46.5 ps against 14.5 and 8.2 ps at the clock
tree stage.

Two things stay. ``r3-after`` still stops at global route, at -44.1 ps on
``u_stream0/alarm`` into ``u_demux.irq[0]``, where hold repair had put three
buffers (85 ps) on the path; that trial is no candidate layout and the path
was not traced further. And a 1.62 um move of a box still changes the tree
that the tree builder makes: 194 and 196 buffers with 149 and 128 leaves in
the trials against 158 and 96 in release 1.9.1, and a mean latency at the
clock tree stage 53 to 65 ps above release 1.9.1's. The register spread at
that stage stays 8 to 15 ps. This is the tree builder's answer to the room in
the rows, and it is now seen at the stage where it starts. Trials with other
leaf settings (a cluster size of 32 or a target slew of 40 or 45 ps, on the
release and trial placements, not kept) moved the tree sizes about as much
and were not adopted.

The revision G places
---------------------

The top's settings now give each held stage its place as the floorplan reads
it: ``chN`` for the channel above ``u_streamN``, ``out:u_streamN`` for the
middle of a partition's ``out_`` pins, and ``south:NAME`` or ``north:NAME``
for a box that abuts an earlier stage's box. The floorplan log of the release
build gives the boxes in the die's coordinates, in which the south edge of
``u_stream0`` lies at 2.30 um::

   demux_r4_01: 71 cells at y 64.260 to 71.550 um
   demux_r4_23: 71 cells at y 205.470 to 212.760 um
   demux_r4_45: 71 cells at y 346.950 to 354.240 um
   demux_r4_67: 71 cells at y 488.160 to 495.450 um
   demux_r3_south: 78 cells at y 184.950 to 201.150 um
   demux_r3_north: 78 cells at y 358.560 to 374.760 um
   link0_pair01: 68 cells at y 95.040 to 111.240 um
   link0_pair23: 68 cells at y 165.780 to 181.980 um
   link1_pair45: 68 cells at y 377.730 to 393.930 um
   link1_pair67: 68 cells at y 448.470 to 464.670 um

The first build held every box at 8 um each way. Its floorplan check failed
on all four R4 copies: their data registers' mean centres stood 5.1 to 5.5 um
from the channel middle, each drawn towards the R3 copy that drives it. The
release 1.9.1 layout, read by the same check, has them 5.1 to 5.4 um off, so
the plan's "unchanged, within 4 um" did not hold in revision F either. The R4
boxes now reach 3.5 um each way (``STAGE_REACHES``), and the R3 boxes still
abut the edge that an 8 um R4 box would have, which keeps R3 at the plan's
190.8 and 364.6 um. The check on the final layout::

   stage ^u_demux\.g_pair\[0\]\.: 64 data registers, mean centre +0.81 um from the middle of the channel above u_stream0
   stage ^u_demux\.g_pair\[1\]\.: 64 data registers, mean centre -0.89 um from the middle of the channel above u_stream2
   stage ^u_demux\.g_pair\[2\]\.: 64 data registers, mean centre +0.93 um from the middle of the channel above u_stream4
   stage ^u_demux\.g_pair\[3\]\.: 64 data registers, mean centre -0.81 um from the middle of the channel above u_stream6
   stage ^u_demux\.g_half\[0\]\.: 78 registers, at most 8.0 um from its place at y 192.98, one held box south of the middle of the channel above u_stream2
   stage ^u_demux\.g_half\[1\]\.: 78 registers, at most 8.0 um from its place at y 366.70, one held box north of the middle of the channel above u_stream4
   stage ^u_link0\.g_pair\[0\]\.: 68 registers, at most 8.0 um from its place at y 103.20, the middle of u_stream1's out_ pins
   stage ^u_link0\.g_pair\[1\]\.: 68 registers, at most 7.9 um from its place at y 173.85, the middle of u_stream2's out_ pins
   stage ^u_link1\.g_pair\[0\]\.: 68 registers, at most 8.0 um from its place at y 385.82, the middle of u_stream5's out_ pins
   stage ^u_link1\.g_pair\[1\]\.: 68 registers, at most 8.1 um from its place at y 456.48, the middle of u_stream6's out_ pins

and on its four new bad inputs (``make -f flow/flow.mk DESIGN=dpoa_top
check-fails``), each of which fails with exactly one fault::

   FAIL: u_demux.g_pair[0].r4_data[0]$_DFF_P_ stands 20.3 um along the column from its place at y 67.87, the middle of the channel above u_stream0
   FAIL: u_demux.g_half[0].r3_data[0]$_DFF_P_ stands 54.5 um along the column from its place at y 192.98, one held box south of the middle of the channel above u_stream2
   FAIL: u_link0.g_pair[1].pair_data[0]$_DFF_P_ stands 35.3 um along the column from its place at y 173.85, the middle of u_stream2's out_ pins
   FAIL: the data registers of u_demux.g_pair[1] have their mean centre 5.0 um from the middle of the channel above u_stream2

The R3 registers lean towards R2 and their inner R4 (mean 5.1 and 5.2 um
from their places, ``make unit-places``), and the pair registers of link 0
lean 2.2 and 2.8 um towards its slot multiplexer. The spare clusters of R3 and
of the outer pair registers stand at the middle of their boxes, with 67 and
69, and 58 and 61 registers of their stages within 10 um.

The layout was judged at global route first: setup +4.8 ps at 750 ps in the
flow, no overflow after the router's own rounds (1,833 tracks on 1,297 edges
in the first routes, against 645 in release 1.9.1; the tightest area, 89% of
what detailed routing can fill, at the east edge of the box of ``link0_pair23``),
no tree cell moved, and the register spread 16.6 ps at the clock tree stage
and 28.8 ps at global route. It was then routed in full. This was the second
attempt; the first, with 8 um R4 boxes, failed only the floorplan check
above, at 141,197 um of routed wire by the router's count.

Before and after
----------------

Release 1.9.1 against release 1.10, both from their release runs. Sign-off
figures are at 800 ps, and at 750 ps after the slash where they differ; flat
timing is ``make check-flat`` at both grades on sign-off's extraction.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.9.1
     - Release 1.10
   * - top's routed wire (sign-off)
     - 148,765 um
     - 137,195 um (-7.8%)
   * - top's own power (sign-off)
     - 6.938 / 7.400 mW
     - 6.936 / 7.397 mW
   * - total power of the top (sign-off)
     - 101.75 / 108.25 mW
     - 101.75 / 108.25 mW
   * - setup at SS, partition (sign-off)
     - +46.2 / +23.9 ps
     - unchanged (same layout)
   * - setup at SS, top (sign-off)
     - +81.8 / +31.8 ps
     - +82.7 / +32.7 ps
   * - hold at FF, partition and top (sign-off)
     - +7.6 ps, +5.0 ps
     - +7.6 ps, +8.7 ps
   * - top's cell area incl. hold cells (sign-off)
     - 1,806.9 um2
     - 1,781.8 um2
   * - hold buffers of the top, all and in the ECO stage (``make clock-tree``)
     - 654, 152
     - 459, 90
   * - clock tree cells of the top
     - 158 (96 leaves)
     - 200 (142 leaves)
   * - register clock skew at SS, clock tree stage / global route
     - 12.9 / 39.9 ps
     - 16.6 / 28.8 ps
   * - register clock mean at SS, sign-off extraction
     - 393.4 ps
     - 385.0 ps
   * - partitions' clk pins at SS, sign-off extraction
     - 181.3 to 189.3 ps
     - 177.2 to 184.5 ps
   * - flat setup out of / into the instances, worst at SS, 800 ps
     - 96.4 ps (``u_stream1``)
     - 102.1 ps (``u_stream5``)
   * - flat setup, same, 750 ps
     - 71.4 ps (``u_stream1``)
     - 77.1 ps (``u_stream5``)
   * - flat hold across the instances' edges, worst at FF
     - 53.0 ps (``u_stream4``)
     - 45.3 ps (``u_stream7``)
   * - fill of the held boxes, with the hold buffers in them (``make
       unit-places``, demux stage report)
     - R3 26.2 and 26.8%, R4 24.1 to 26.5% (14 hold buffers), pair registers
       19.8 to 25.7% (313 hold buffers, 1.0 to 6.1% of a box)
     - R3 25.3 and 23.9% (1 hold buffer), R4 48.8 to 51.0% in 3.5 um boxes
       (2), pair registers 20.3 to 21.8% (260 hold buffers, 2.5 to 3.5% of a
       box)
   * - SLVT share of the top's cells
     - 2.2% (451 of 20,523)
     - 3.9% (778 of 20,050)
   * - registers of R1 and R2 within 10 um of their spare cluster
     - 46
     - 16
   * - top model's ``minimum_period`` above sign-off's, SS / TT / FF
     - 0.3 / 0.3 / 0.3 ps
     - 7.4 / 5.0 / 4.2 ps
   * - static IR drop, top's own and summed with the partition
     - top 0.87% (VSS), summed 1.22% / 1.29% (own check); sign-off 1.14% / 1.21% and 0.35% / 0.38%
     - top 0.60% (VSS), summed 0.94% / 0.99% (own check); sign-off 1.14% / 1.21% and 0.35% / 0.38%

Figures that got worse, and their causes:

* **Own power and the clock tree** (see Power below): the tree builder made
  200 cells where it made 158, the same answer to a moved box that the trials
  show.
* **SLVT share**, 2.2% to 3.9%, within the 35% cap: the repairs swapped more
  cells of the demux (80 to 190) and the assemblers (74 to 222) and used SLVT
  for 124 long-wire repeaters (5 before), on the longer R3 to outer R4 wires
  and the farther partitions' ``out_`` wires. Their leakage is inside the
  own-power figures above.
* **Earliest margins at FF and hold out of the instances** (45.3 ps at
  ``u_stream7`` against 53.0 ps): the nearer partition's ``out_`` words now
  run a few um to their pair register, and the R4 copies stand within 3.5 um
  of the channel middle, so the shortest paths across the partitions' edges
  are shorter. The hold repair pads them only to its margin. G2 of the
  review foresaw this; every port stays within its budget.
* **R3 to the outer R4 and the configuration write**: the plan's geometry,
  125 um from R3 to the outer R4 and a write that crosses the column and
  runs back; both keep over 160 ps at 750 ps.
* **R1 and R2 around their spare cluster**: 16 of their registers stand
  within 10 um of the cluster at (7.7, 279.7) um, against 46. R1 and R2 are
  not held, and the placer spread them further along the west strip once R3
  left the middle of the halves. The check asks for registers of the stage
  near the cluster and passes. Not traced further.
* **First routes' overflow**, 1,833 tracks against 645, cleared by the
  router's own rounds; the tightest area, 89% of what detailed routing can
  fill, lies at the east edge of the box of ``link0_pair23``.
* **The top models against sign-off**: 4.2 to 7.4 ps above sign-off's
  minimum period on the path from ``u_link1.slot[2]`` to
  ``u_link1.out_req[0]``, which both timers find worst, against 0.3 ps in
  release 1.9.1 on another path. ``make check-min-period`` holds the models
  below both periods. The difference on that path was not traced.

Flat timing's worst paths inside the partition (+73.4 / +23.4 ps setup, +7.6
ps hold at FF) are the partition's own and unchanged. Per instance, setup out
of and into each instance at SS at 800 ps and hold at FF:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Instance
     - Setup 1.9.1
     - Setup 1.10
     - Hold 1.9.1
     - Hold 1.10
   * - ``u_stream0``
     - 111.4
     - 148.2
     - 64.5
     - 50.6
   * - ``u_stream1``
     - 96.4
     - 148.6
     - 66.2
     - 50.0
   * - ``u_stream2``
     - 103.0
     - 145.0
     - 62.6
     - 52.5
   * - ``u_stream3``
     - 103.0
     - 157.9
     - 63.0
     - 48.0
   * - ``u_stream4``
     - 107.5
     - 107.1
     - 53.0
     - 49.0
   * - ``u_stream5``
     - 107.6
     - 102.1
     - 54.7
     - 48.1
   * - ``u_stream6``
     - 103.7
     - 141.0
     - 56.8
     - 45.7
   * - ``u_stream7``
     - 102.2
     - 140.9
     - 57.5
     - 45.3

Each port group's latest seen delay at SS and its margin to the budget
(800 ps; the 750 ps budgets are up to 50 ps tighter, with the same seen
delays), and its earliest seen delay at FF, which is its margin to the budget
of 0 ps (-5 for ``alarm``, -15 for ``scan_in``, -20 for ``scan_out``), in ps,
with the instance that sets it:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Group
     - Latest at SS, 1.9.1
     - Latest at SS, 1.10
     - Earliest at FF, 1.9.1
     - Earliest at FF, 1.10
   * - ``in_data``
     - 314.4 (4), margin 205.6
     - 299.3 (0), margin 220.7
     - 21.3 (1)
     - 13.9 (6)
   * - ``in_valid``, ``in_sop``, ``in_eop``
     - 260.7 (4), margin 259.3
     - 261.6 (3), margin 258.4
     - 22.6 (1)
     - 19.1 (6)
   * - ``cfg_*``
     - 305.6 (3), margin 204.4
     - 295.7 (4), margin 214.3
     - 25.6 (0)
     - 19.3 (6)
   * - ``rst_n``
     - 211.6 (4), margin 148.4
     - 212.3 (1), margin 147.7
     - 23.6 (0)
     - 22.9 (6)
   * - ``out_req``
     - 191.0 (0), margin 129.0
     - 176.8 (7), margin 143.2
     - 14.8 (6)
     - 11.1 (2)
   * - ``out_data``
     - 318.0 (0), margin 92.0
     - 298.2 (4), margin 111.8
     - 36.0 (7)
     - 36.2 (6)
   * - ``out_valid``, ``out_ctrl``
     - 308.1 (0), margin 101.9
     - 251.8 (4), margin 158.2
     - 48.9 (3)
     - 41.1 (6)
   * - ``alarm``
     - 140.2 (3), margin 49.8
     - 142.2 (5), margin 47.8
     - 16.1 (4), margin 21.1
     - 25.3 (4), margin 30.3
   * - ``scan_in``
     - no setup check
     - no setup check
     - -3.4 (7), margin 11.6
     - -4.5 (6), margin 10.5
   * - ``scan_out``
     - 505.1 (1), margin 44.9
     - 499.8 (5), margin 50.2
     - 27.2 (5), margin 47.2
     - 19.7 (7), margin 39.7

Every port meets its budget in every instance at both corners and both
grades. The farther partition's ``out_`` words now run 71 to 79 um to their
pair register, yet the latest ``out_data`` delay fell by 19.8 ps, because the
pair registers no longer stand past the nearer partition and their input
repeaters went from 721 to 590. The earliest margins at FF fell for the input
groups, most for ``in_data`` (21.3 to 13.9 ps at ``u_stream6``) and ``cfg_*``
(25.6 to 19.3 ps): the R4 copies now hold their registers within 3.5 um of
the channel middle, so the shortest R4 to pin wires are shorter than in 8 um
boxes, and the flow pads hold only up to its margin. ``out_req`` fell from
14.8 to 11.1 ps. These are the figures of the pending row
``top_earliest_margins``, which stays open; ``cfg_*`` is now below release
1.6's 24.4 ps as well.

The register-stage paths of revision G (``make stage-paths``, sign-off's
extraction), setup slack at SS at 750 ps and hold slack at FF:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Path
     - Setup 1.9.1
     - Setup 1.10
     - Hold 1.9.1
     - Hold 1.10
   * - R2 to R3, south and north
     - +68.1, +75.0
     - +179.0, +140.0
     - +80.7, +65.8
     - +55.0, +51.1
   * - R3 to the outer R4, streams 0 and 1, 6 and 7
     - +289.8, +292.0
     - +230.6, +162.1
     - +51.3, +53.6
     - +69.4, +71.4
   * - R3 to the inner R4, streams 2 and 3, 4 and 5
     - +356.4, +332.2
     - +459.8, +473.3
     - +31.6, +21.9
     - +15.9, +23.0
   * - configuration write to link 0 and link 1
     - +217.7, +251.3
     - +182.5, +165.3
     - +64.1, +87.7
     - +77.6, +63.5
   * - partition ``out_`` words into the pair registers, pairs 01, 23, 45, 67
     - +217.0, +234.1, +261.4, +304.3
     - +291.4, +284.9, +240.4, +277.8
     - +89.7, +81.1, +83.9, +73.5
     - +74.7, +79.6, +78.7, +69.8

At 800 ps every setup figure is 50 ps higher. R2 to R3, the longest stage of
revision F, gained 65 to 111 ps; R3 to the outer R4 is now the longest demux
wire and lost 59 to 130 ps, and the configuration write, which now crosses
the column in the inner pair's channel and runs back along the east strip,
lost 35 to 86 ps. All keep over 160 ps.

The top's wire by net group
---------------------------

``make wire-groups WIRE_LAYOUTS="rel191=RELEASE_1_9_1/dpoa_top g=build/dpoa_top"``
(um; totals equal sign-off's wire_length_um):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group
     - Release 1.9.1
     - Release 1.10
     - Change
   * - router port to R1
     - 1,221.5
     - 1,408.3
     - +186.8
   * - R2 to R3
     - 23,117.8
     - 13,896.5
     - -9,221.3
   * - R3 to R4
     - 17,017.0
     - 17,962.4
     - +945.4
   * - R4 to partitions, data and configuration
     - 23,838.5
     - 23,372.7
     - -465.8
   * - R3 to R4 and the assemblers (shared bits)
     - 5,258.5
     - 5,970.8
     - +712.3
   * - R3 to assemblers (table writes)
     - 826.0
     - 1,128.5
     - +302.5
   * - partition outputs to pair registers
     - 23,092.7
     - 23,357.8
     - +265.1
   * - pair registers to slot multiplexer
     - 18,466.7
     - 11,027.2
     - -7,439.5
   * - slot multiplexer onwards to PHY
     - 5,960.6
     - 7,584.6
     - +1,624.0
   * - assembler control (tables, delay line, pair select)
     - 11,126.5
     - 13,318.2
     - +2,191.6
   * - clock
     - 6,124.7
     - 6,132.0
     - +7.3
   * - scan enable, scan chain, reset
     - 8,730.4
     - 8,117.3
     - -613.1
   * - the other groups
     - 3,983.5
     - 3,918.4
     - -65.1
   * - total
     - 148,764.5
     - 137,194.9
     - -11,569.6

The two moves saved 16,661 um where the plan expected them. The assemblers
gave back 3,816 um: with the pair registers at the partitions' pins, the
placer put the slot multiplexer, framing and the tables a little further from
the PHY port (slot multiplexer onwards +1,624 um) and spread the control
logic over more of the strip (+2,192 um). The R3 to R4 wire grew by 945 um,
since the outer R4 is now 125 um from R3.

Power
-----

The top's own power fell by 0.002 mW at 800 ps and 0.003 mW at 750 ps. By the
instance powers of the two sign-off runs at 800 ps: buffers and inverters
outside the tree -0.140 mW (5,623 to 5,305 cells, the repeaters of the saved
wire), hold buffers -0.007 mW, the clock tree +0.093 mW (158 to 200
cells), registers and clock gates +0.027 mW and logic +0.024 mW. The tree
grew because the tree builder made 142 leaves where it made 96 (the same
behaviour as in the trials above); its wire is the same (6,132 um against
6,125). The saving of the wire is thus almost spent on the larger tree. Both
figures are below release 1.9.1's, as the release asks, by a margin that a
different tree would undo.

The partition
-------------

Nothing that the partition's flow builds changed. Its flow files gained
settings that it leaves at their defaults, and it was rebuilt from floorplan
to views in the release run: its DEF, GDS, netlist, LEF and Liberty models at
SS, TT and FF are byte for byte those of the release 1.9.1 run (``cmp``), and
its sign-off figures equal that run's (setup +46.2 / +23.9 ps, hold +7.6 ps,
11.85 / 12.61 mW).

What was not run
----------------

The trials of leaf settings for the tree builder, the stage trace that placed
every tree move in ``repair_design``, and the partition's trace are one-off
runs whose folders are not kept; their figures above are from their logs. The
alarm to irq path of ``r3-after`` was not traced. No attempt was made to
bring the top's tree back to release 1.9.1's size, and no ECO was needed.
