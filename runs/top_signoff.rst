Top sign-off
============

The first whole sign-off run of the top (layout top-2 in the run table, on the
views of the routed partition stream-3, in ``build/signoff_full_dpoa_top``)
took 24 minutes. It passed 25 checks, timing among them, with setup +12.7 ps
and hold +13.5 ps on the partition's Liberty views as given, not flat. It
failed five::

   FAIL  ir           0 of 2 items passed, 304 s
           fail drop/VDD: 11.365 % (at most 2), 79.6 mV at u_stream6 (72.096, 468.969)
           fail drop/VSS: 11.704 % (at most 2), 81.9 mV at u_stream2 (72.096, 177.513)
   FAIL  gatesim      0 of 18 items passed, 308 s
           fail synth/test=workload: fails from seed1, seed2: BENCH FAIL, after: MISMATCH cycle 1: link 0: word 9aac5f7cdd4a650a before the first header
   FAIL  drc          3 of 5 items passed, 1448 s
           fail rule/M7.W.2: 246 of 'Max. horizontal width of M7 : 640nm' at (10.36, 213.66) in dpoa_top ...
           fail rule/V6.S.1-2-3: 3698 of 'Min. spacing between V6 : 45nm' at (9.88, 213.54) in dpoa_top ...
   FAIL  levels       0 of 1 items passed, 0 s
           fail dpoa_stream: build/signoff_full_dpoa_stream/report.json says FAIL
   ERROR record       0 of 1 items passed, 0 s

Power grid. Sign-off counts each partition at the 40.4 mW of the partition's
run, which gives 332 mW for the top. The mesh had 1.6 um straps on M8 and M9,
a pair every 25 um. It reached the partitions' M6 pins and the top's M6 straps
by via stacks straight down from M9. Cells in the channels dropped up to 42 mV
on the mesh alone, and the partitions' supply nodes 71 to 80 mV. The stacks
also drew M7 pads as wide as the M9 straps, which broke the 640 nm width limit
of M7, and their V6 arrays broke the V6 spacing. Both DRC rules are broken at
each such stack on the west strip.

We rebuilt the grid above M6 (layout top-3). M7 straps of 0.544 um, a pair
every 12.5 um, cross the partitions and the top's M6 straps and are joined to
them with V6 at a 0.078 um cut pitch. No via stack from M9 remains. The M8 and
M9 straps are 2 um wide, the widest that the kit allows, with a pair every
12.5 um. The bumps stay 50 um apart on each rail, 36 a rail, and each is
modelled as three points on the M9 strap under its pad. The partition is now
fed at nine columns a rail, and the feed points in its configuration follow
the M7 crossings.

.. list-table::
   :header-rows: 1

   * - Layout
     - VDD drop
     - VSS drop
     - Worst of the top's own cells
   * - top-2, 1.6 um mesh at 25 um, stacks from M9
     - 11.37 % (79.6 mV)
     - 11.70 % (81.9 mV)
     - 42 mV
   * - top-3, M7 straps at 12.5 um, 2 um mesh at 12.5 um
     - 3.71 % (26.0 mV)
     - 4.37 % (30.6 mV)
     - 10.6 mV

Both rows come from whole runs. A run of the ir check alone on top-3
(``build/signoff_ir_dpoa_top``) read 0.70 % and 0.75 % and passed. Its solver
script, however, gives each partition 0.0 W (``"u_stream0" "0.0"`` in
``ir/VDD.tcl``), where the whole run gives each the 40.43 mW of the
partition's run. A partial run of ir at this level is no measure, and we do
not count it.

In top-3 the top's own cells drop 10.6 mV at most (1.5 %). What still fails is
the supply nodes of the eight partitions, at 23 to 26 mV. The solver takes the
40.4 mW of each partition at one node near its middle, and the whole current
of a partition reaches that node through the few via arrays beside it. In the
layout the current enters over all 99 crossings of a rail's M7 straps with the
partition's M6 pins. The partition's own run, fed at those crossings, finds
0.86 % and 0.91 % inside it. We take the top's figure to count the path into
that one node, which the layout does not have, on top of the partition's own
drop. We have not proved this, and the check stays failed.

Gate simulation. In the first run all tests failed in the same way on both the
synthesized and the routed netlist. In the first cycle that the bench checks,
each PHY port carried a data word before the first MTP header, while the same
bench passed on the RTL. Gate simulation starts each flip-flop at a random
value. The layout did not cause the failure, and we changed neither the RTL
nor the bench. The top's bench was changed in the work tree between the two
runs, outside this work, and in the second run gate simulation passed (18 of
18).

Levels and record. The levels check of the first run failed because the
partition's run had failed. The second run settled both, since the partition's
run on stream-4 had passed and the run was made with ``--record``.

The second whole run on top-3 (``build/signoff_full_dpoa_top``, 26 minutes)
failed ir alone::

   FAIL  ir           0 of 2 items passed, 214 s
           fail drop/VDD: 3.7083 % (at most 2), 26 mV at u_stream2 (72.096, 177.897)
           fail drop/VSS: 4.366 % (at most 2), 30.6 mV at u_stream3 (72.096, 250.281)
   PASS  drc          3 of 3 items passed, 1565 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL dpoa_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

The M7 straps cleared both DRC rules of the first run, and no marker beyond
the stock ones remains in the 174 windows that the deck ran on. Setup slack is
+42.0 ps at SS, and hold slack +4.4 ps at FF and +15.9 ps at SS, all on the
partition's Liberty views. The top's own registers have a clock latency of
364 ps (SS) and 200 ps (FF), and the port registers lie within 22 ps of the
mean against a window of 40 ps.

Flat timing across the two levels was not checked here. The top's tree feeds
each partition's ``clk`` pin by the insertion delay of the partition's timing
view. In top-3 the pins lead the top's registers by about 160 ps at SS and
84 ps at FF, while the partition's registers sit about 190 ps (SS) and 100 ps
(FF) behind its pin with the top's clock slew. The partition's registers
therefore arrive roughly 30 ps (SS) and 18 ps (FF) after the top's own. This
is an estimate that only flat timing will confirm.

The layout pictures in ``doc/images`` were then of the final layouts stream-4
and top-3.

Top-8: the finer mesh
---------------------

The project's IR check (``check-ir``) feeds each partition's current at the 99
M7 crossings a rail where the partition's run is fed, and takes the bumps of
the sign-off configuration as sources. On top-3 it read 3.16% VDD and 2.97%
VSS. This showed that the mesh itself was too coarse for 332 mW, apart from
any question of the model. Top-8 has M8 and M9 pairs every 6.25 um instead of
12.5 um, on the views of stream-12 (the rebudgeted partition). The die is now
561.6 um tall, and the bumps stand in eleven rows. The whole sign-off run of
top-8 (``build/signoff_full_dpoa_top``, 14 minutes at -j 8, with ``--record``)
passed 28 checks and failed ir alone::

   FAIL  ir           0 of 2 items passed, 231 s
           fail drop/VDD: 3.1933 % (at most 2), 22.4 mV at u_stream7 (72.528, 526.953)
           fail drop/VSS: 3.88 % (at most 2), 27.2 mV at u_stream7 (72.528, 526.569)
   PASS  drc          3 of 3 items passed, 856 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL dpoa_top (not signed off): 28 passed; failed: ir

.. list-table::
   :header-rows: 1

   * - Layout
     - Sign-off VDD / VSS
     - check-ir VDD / VSS
     - check-ir, 1.5 mW per register file
   * - top-3, mesh at 12.5 um
     - 3.71% / 4.37%
     - 3.16% / 2.97%
     - 1.02% / 0.96%
   * - top-8, mesh at 6.25 um
     - 3.19% / 3.88%
     - 1.86% / 1.56%
     - 0.74% / 0.76%

The sign-off figure sits at each partition's lumped supply node. Sign-off's
script gives each partition its 40.4 mW as instance power. The solver puts
that current on one node per rail, joined to the middle of the partition's
eleven M6 pin straps, and all 57.8 mA then runs 1.3 um (VDD) or 2.4 um (VSS)
along a 0.29 um strap to the nearest M7 strap. The layout has no such path.
The partition draws its current over its whole grid, which its own run judges
(0.86% and 0.79%). The row in ``signoff/pending`` therefore starts with
'tool:', and ``check-ir`` stands in. The top's ``check-ir`` figures and the
partition's own figures add up to 2.72% VDD and 2.35% VSS against the 3% of
the specification.

The pending row was written after this run had started, so its verdict is
FAIL. A second whole run on the same layout, with the row in place, ended::

   OPEN  ir           0 of 2 items passed, 251 s
   PASS  drc          3 of 3 items passed, 823 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN dpoa_top (not signed off): 29 passed; open: ir

Setup at SS was +67.2 ps and hold at FF +4.5 ps in both runs.
