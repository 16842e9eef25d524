Integration notes
=================

``dpoa_top`` is handed to chip integration as a hard block with a power mesh
up to M9. It contains eight placed copies of the stream partition
``dpoa_stream``, itself a hard block with abstract and timing views, in one
column between the transport demux on the west side and the two link
assemblers on the east side. Each partition holds four SRAMs, which are the
two-port register file ``fakeregfile_128x64`` of the kit and are called
register files in these notes. To integrate the block, the chip places it from
its LEF, feeds its M9 supply straps from bumps, drives ``clk`` from the chip
clock tree, resets it with ``rst_n`` and shifts its 36 scan chains at 100 MHz.
The ports and their behaviour are specified in
*Ports, registers and behaviour*, and the floorplan, clocking and budgets are
derived in the *Design plan*.

The block is signed off at the nominal grade of 800 ps (1.25 GHz) and at a
fast grade of 750 ps, on one layout of each level (see *Speed grades* and
*Status and open items*). The handed-off views, and the figures in these notes
unless another run is named, come from the release 1.10 run, which was one
``make signoff`` on a clean checkout of commit 7d2f1c0, the commit that
*Releases* gives for release 1.10 (run record *Release 1.10 run*). Its
partition layout and views are those of releases 1.9 and 1.9.1 byte for byte,
so every partition figure of those runs holds for it. The top is laid out
anew on revision G's places.

A chip that took the views of release 1.9 or 1.9.1 keeps those of the
partition and takes the top's GDS, netlist, SPEF, Liberty models and hand-off
constraints of release 1.10; the top's LEF is that of release 1.9.1 byte for
byte. A chip that took
the views of an earlier release must replace all of them but the LEF. Release
1.9 has new layouts of both levels, so its GDS, netlists, SPEF, Liberty models
and hand-off constraints all differ from those of release 1.8.1. The LEF of
both levels is still that of release 1.3, byte for byte. Release 1.8 timed the
top models with a slow view of the partitions at all corners, which could hide
hold misses, and release 1.8.1 moved the SPEF and the constraints to the
sign-off extraction (run record *Release 1.8.1 run*). Against release 1.8.1,
the registers of the block clock 1.5 ps earlier at SS and 4.4 ps earlier at FF
in the final report of the top, but 4.0 ps later at SS and 0.5 ps earlier at
FF in flat timing. A chip tree that was balanced for release 1.8.1 must
therefore be balanced again (see *Clock*).

Outline and pins
----------------

The block is 147.312 x 561.6 um, class BLOCK, with signal routing on M1 to M7
and the supply mesh on M8 and M9. Its abstract obstructs M1 to M9 over the
whole outline, and the chip routes nothing across it. The stream partitions
stand in one column, with ``u_stream0`` at the south. The signal pins are on
M4 and M6, and the places below are taken from the LEF of the top.

.. table:: Pins of the block (y in um)

   =========================  ======  ========================================
   Ports                      Width   Place
   =========================  ======  ========================================
   ``clk``, ``rst_n``         1 each  west edge, ``clk`` at y = 280.8 on M4
                                      and ``rst_n`` at 296.2 on M6
   ``rtr_*``                  68      west edge, y = 266.8 to 300.7
   ``phy0_*``                 68      east edge, y = 118.5 to 131.4, just
                                      south of the middle of the south half
   ``phy1_*``                 68      east edge, y = 421.2 to 441.1, just
                                      north of the middle of the north half
   ``irq``                    10      west edge, ``irq[n]`` beside
                                      ``u_stream<n>``, and the two link
                                      alarms (``irq[8]``, ``irq[9]``) near
                                      the middle, at y = 260.8 and 300.8
   ``scan_en``                1       west edge, y = 266.7
   ``scan_in``, ``scan_out``  36, 36  west edge, chains 0 to 31 beside the
                                      partition that they pass, and chains
                                      32 to 35 between y = 66.8 and 484.9
   =========================  ======  ========================================

Power
-----

The supply pins ``VDD`` and ``VSS`` are M9 straps 2 um wide, one pair every
6.25 um across the whole die, running north to south. The block expects bumps
about 50 um apart on each rail. The top sign-off configurations of both grades
model 33 bumps a rail in eleven rows, 50 um apart from y = 13.5 um, with VDD
on the straps at x = 22.66, 72.66 and 122.66 um and VSS at x = 32.16, 82.16
and 132.16 um. A chip that feeds the block more sparsely must run its drop
analysis again. Inside the block the M7 straps of the top cross the M6 supply
pins of each partition at 99 points a rail (*Design plan*, Power).

Power is counted at TT with the activity of the sustained bench run of each
level, at 800 ps and with the same workload at 750 ps. The goals are in the
*Design plan* (Power), and the split by unit, the leakage and the SLVT share
are in the record *Power of revision C*. The four register files of a
partition take 6.20 mW of its power at 800 ps and 6.58 mW at 750 ps, at their
Liberty figure. Leakage, about 0.54 mW a partition and most of it in the
register files, does not scale with the clock. The top sign-off takes each
partition at the power that the partition sign-off run of the same grade
found.

.. table:: Power in sign-off (mW)

   ====================================  ======  ======
   Part                                  800 ps  750 ps
   ====================================  ======  ======
   partition                             11.85   12.61
   partition logic                       5.65    6.03
   top cells, less the partitions        6.94    7.40
   eight partitions in the top run       94.81   100.85
   block                                 101.75  108.25
   ====================================  ======  ======

Each figure meets the goal of its grade (*Design plan*, Power targets).

Static IR drop is limited to 3% a rail, shared as 1% inside each partition and
2% at the top, because the drops of the two levels add. Sign-off joins the
whole current of a partition at one node at its centre, while our ``check-ir``
draws it at the 99 crossings a rail and sums the two levels. The rows at 1.5
mW take the 1.5 mW per register file of the specification in place of the
Liberty figure.

.. table:: Static IR drop, VDD and VSS

   =========================================  ============  ============
   Result                                     800 ps        750 ps
   =========================================  ============  ============
   partition, sign-off                        0.34%, 0.35%  0.36%, 0.38%
   top, sign-off                              0.94%, 1.14%  1.00%, 1.21%
   top, ``check-ir``                          0.58%, 0.60%  0.61%, 0.64%
   top, ``check-ir`` at 1.5 mW                0.57%, 0.60%  0.61%, 0.63%
   both levels, ``check-ir``                  0.92%, 0.95%  0.98%, 1.01%
   both levels, ``check-ir`` at 1.5 mW        0.91%, 0.94%  0.96%, 0.99%
   =========================================  ============  ============

The partition drop at 1.5 mW per register file (about 0.33% and 0.35% at 800
ps, as the sums use it) is the drop from the partition sign-off, scaled with
the partition power, and is an estimate. Sign-off finds the worst drop of the
top on both rails at the node of ``u_stream7``. At both grades ``check-ir``
finds it on VDD at the clock buffer ``clkbuf_leaf_50_clk`` in the east strip
(x = 141.5 um, y = 440.4 um) and on VSS in the west strip (x = 12.3 um,
y = 143.1 um). In release 1.9.1 it stood at the clock buffer
``clkbuf_2_0__f_clk`` in the west strip, 0.27% higher on both rails. At both
grades the drop of each level is within its share, and the sum is within
3%.

Clock
-----

``clk`` is the only clock. It runs at 1.25 GHz in the functional mode (750 ps
at the fast grade) and at 100 MHz in scan shift, and one set of clock trees
serves both grades (*Design plan*, Clocking). In the partition an entry buffer
beside the ``clk`` pin drives the tree and the early branches of the register
files. The top tree has a ``BUFx16f`` at its root and feeds the ``clk`` pins
of the partitions ahead of the top registers by about the partition insertion.
Both sides of a boundary then see about the same arrival.

The chip tree should feed ``clk`` so that the registers of the block line up
with those of the USB4 router and the PHYs. This matters because the port
budgets count from the clock at the registers of the block, not from the
``clk`` pin. Flat timing puts the mean arrival at the 2,535 registers of the
top 385.0 ps after ``clk`` at SS and 212.5 ps at FF, and the top sign-off,
which times the partitions on their models, gives 385.2 ps at SS in its clocks
check. Both read the handed-off SPEF, and so does the latency report of the
views (``reports/6_final_latency_signoff.txt``), which gives 385.0 and
212.5 ps with a skew of 18.6 and 19.4 ps. The chip should balance against
these. The final report of the top's flow times on the extraction of the
layout tool, which reads less capacitance on the long M7 wires of the top's
clock trunk, and gives 381.7 and 209.7 ps with a skew of 19.5 and 18.7 ps (run
record *Release 1.9.1 run*, The top flow's clock report). In release 1.9.1 the
registers clocked at 393.4 ps at SS with a skew of 35.0 ps; the top's trunk
now routes on M5 to M7, where the tree builder estimated it (*Release 1.10
run*, The top's clock at global route).

The table gives the arrival at the ``clk`` pin of each partition, from the
latency report of the views, and the mean arrival at the 3,419 registers of
each partition, from flat timing. Both read the handed-off SPEF. Across a
boundary the clocks of the launching and capturing registers differ by at most
24.2 ps at SS and 27.3 ps at FF, within the 5% of the period that flat timing
allows (*Partition port budgets*, Clock across the boundary).

.. table:: Clock arrival at each partition in the release 1.10 run (ps)

   =============  ===========  ===========  =============  =============
   Instance       ``clk``, SS  ``clk``, FF  registers, SS  registers, FF
   =============  ===========  ===========  =============  =============
   ``u_stream0``  182.4        104.6        398.8          230.9
   ``u_stream1``  182.0        104.1        398.1          230.2
   ``u_stream2``  179.2        102.3        396.1          229.0
   ``u_stream3``  178.3        101.4        394.8          227.6
   ``u_stream4``  184.5        95.3         403.2          222.2
   ``u_stream5``  183.7        94.6         402.3          221.3
   ``u_stream6``  177.3        102.6        394.0          229.2
   ``u_stream7``  177.2        102.6        393.9          229.2
   =============  ===========  ===========  =============  =============

The timing models of the partition carry its insertion as the arcs
``max_clock_tree_path`` and ``min_clock_tree_path`` on ``clk``. At the
smallest input slew of their tables, for the rising edge, the latest insertion
is 219.99, 165.45 and 135.84 ps at SS, TT and FF, and the earliest is 107.56,
78.35 and 62.05 ps. The models are written without the ``BUFx4`` that the
partition constraints put on each input (``clk`` included), because the top
drives the pin from its tree.

The register files are clocked from an earlier branch, and the advance is
taken at their clock pins, after the port gates. The earliest register that
launches into them clocks 86.9 ps after the latest of those pins at SS and
47.2 ps at FF. The least hold slack at the 320 timed register file inputs (80
of the 144 on each, because the wrapper ties the 64 write mask pins high) is
129.7 ps at SS and 39.5 ps at FF at ``u_ebuf.u_bank2.u_mem/ren_in``. This
holds in both modes and at both grades, on the typical-only view of the
register file (see *Estimates*).

Port budgets of the block
~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets of the top count from the top register nearest the mean clock
arrival at the top registers. The latest delay counts from the late arrival of
that register and the earliest from its early arrival, which the 5% OCV derate
spreads apart. Inputs and outputs also have an earliest delay of 0 ps, which
sets the hold side of the budget. The constraints drive the inputs from a
``BUFx4`` and load the outputs with 4 fF.

.. table:: Port budgets of the block

   =====================================  ==============  =======  =======
   Ports                                  Budget          800 ps   750 ps
   =====================================  ==============  =======  =======
   ``rtr_*`` inputs                       latest arrival  440 ps   440 ps
   ``phy0_*``, ``phy1_*`` outputs         left outside    320 ps   320 ps
   ``rst_n``, ``scan_en``, ``scan_in``    latest arrival  400 ps   375 ps
   ``rtr_ready``, ``irq``, ``scan_out``   left outside    400 ps   375 ps
   all ports in scan shift                both            4 ns     4 ns
   =====================================  ==============  =======  =======

For example, a word on ``rtr_data`` must arrive at most 440 ps after the clock
edge reaches the registers of the block, at either grade. Sign-off counts it
from the late arrival of the reference register at SS
(``u_link0.shadow_stream[39]``, 423.0 ps), which makes the word due 863.0 ps
after the edge at ``clk``. In the top sign-off the router inputs keep at least
+87.8 ps of setup at SS at 800 ps and +37.8 ps at 750 ps (``rtr_data[3]``
into ``u_demux.r1_data[3]``, through two hold buffers), and +7.0 ps of hold
at FF (``rtr_data[8]``).

Reset
-----

``rst_n`` is active low and may be asserted and released at any time. Inside
the demux it passes a two-stage synchronizer, and the reset then follows the
data pipeline to the partitions and the link assemblers. The minimum reset is
16 cycles of ``rst_n`` low. ``rtr_ready`` is low while any logic behind the
router port is in reset, and the router may transfer a word only in a cycle in
which ``rtr_valid`` and ``rtr_ready`` are both high. The behaviour of both
levels in reset is specified in *Ports, registers and behaviour* (Reset).

Scan
----

The block has 36 scan chains, shifted with ``scan_en`` high at 100 MHz, and
``scan_en`` must be low in functional operation. Chains 4n to 4n+3 pass
through ``u_stream<n>``, from ``scan_in`` to ``scan_out`` of the same index,
and chains 32 to 35 hold the flip-flops of the top. Each level stitches its
flip-flops by location after a first placement. Chain k takes the k-th quarter
of them counted from the south. It runs east and back west in columns 3 um
wide, to start and end beside the west scan pins. The scan flip-flop of the
kit has only an inverted output, and a chain with an odd number of flip-flops
shifts out the complement of its input.

.. table:: Scan chains

   ===============================  ==========  =============
   Chains                           Flip-flops  Shifted out
   ===============================  ==========  =============
   4n (n = 0 to 7)                  854         as shifted in
   4n+1, 4n+2, 4n+3 (n = 0 to 7)    855         inverted
   32, 33, 34                       633         inverted
   35                               634         as shifted in
   ===============================  ==========  =============

The chain lengths and inversions are those that ``make checks`` flushed
through the final netlists, with the partition netlist in each place of the
top netlist. The partition chains hold all 3,419 flip-flops of the partition,
its 20 spare flops included, and the top chains include the 28 spare flops of
the top. All clock gates, including the port gates of the register files, take
their test enable from ``scan_en``. All registers and register file ports
therefore clock during shift. The two stages of the reset synchronizer are in
no chain.

Spare cells
-----------

Both levels carry spare cells for a late change in metal alone. They stand in
clusters among the registers of the unit or stage that a change would touch. A
full cluster holds 26 gates, four scan flops and two tie cells, and a small
one holds five gates, one scan flop and a tie. The mix and the places are
derived in the *Design plan* (Spare cells).

.. table:: Spare cells

   =========  =====  ==========  ===========================================
   Level      Cells  Area (um2)  Clusters
   =========  =====  ==========  ===========================================
   partition  160    20.0        five full, one for each unit (register
                                 block, loop, ingress, secondary store,
                                 egress), placed where its registers stand
                                 after global placement
   top        216    26.6        in the west strip, a full one at R1 and
                                 R2 of the demux and a small one at each
                                 copy of R3 and R4, and in the east strip,
                                 two full and one small in the half of each
                                 assembler, the small one at the pair
                                 registers of the outer pair
   =========  =====  ==========  ===========================================

The spares are placed FIRM and the gates and ties are marked untouchable,
which kept placement, repair and routing from moving or resizing them. The
gate inputs and the data inputs of the spare flops are tied low through a tie
cell of their cluster, and the gate outputs are left open. A spare flop is
clocked from a leaf of the tree, takes ``scan_en`` and sits in the chain that
passes it. A change that uses one moves only its data input from the tie,
which leaves the tree and the chain as they are. Because the spare flops have
no reset, a change that needs one puts a gate in front of the data input. No
spare is SLVT, and all are unused. A chip flow that flattens the block must
keep them, although their outputs drive nothing. A metal-only change maps its
logic by hand onto the nearest clusters of the routed database and routes only
the nets that changed, as the run record
*ECO 2: truncated packet flag in metal alone* shows on the partition of
release 1.5.

The table below places the partition clusters against the units in the routed
partition of the release 1.9 run, to help pick the clusters for such a change.
``make unit-places`` reads the figures from the placed and the final
databases. A unit's cells are its registers and clock gates. Its combinational
gates carry no unit name in the flat netlist of the partition, and the buffers
and tree that the flow adds, fill, taps, ties, register files and the spares
are left out. A distance is Manhattan, from the centre of the box around the
cluster to the centre of a cell, and the centre is given from the south-west
corner of the partition. The floorplan check fails a cluster with fewer than
four registers of its own unit within 10 um, on the placed and the final
layout.

.. list-table:: Partition spare clusters in the release 1.9 layout
   :header-rows: 1
   :widths: 22 14 14 8 14 14 8

   * - Cluster, centre (um)
     - Serves
     - Nearest, farthest cell (um)
     - Cells within 10 um
     - Other unit with most cells within 10 um
     - Nearest, farthest cell (um)
     - Cells within 10 um
   * - register block (26.5, 29.7)
     - ``u_regs``
     - 1.3, 31.7
     - 40
     - ``u_dpll``
     - 1.0, 41.3
     - 19
   * - loop (22.7, 46.7)
     - ``u_dpll``
     - 0.8, 47.5
     - 184
     - ``u_ingress``
     - 10.7, 71.5
     - 0
   * - ingress (39.8, 42.4)
     - ``u_ingress``
     - 0.6, 50.0
     - 103
     - ``u_dpll``
     - 3.6, 60.3
     - 30
   * - secondary store (71.4, 47.5)
     - ``u_sdp_store``
     - 0.7, 65.1
     - 259
     - ``u_ingress``
     - 8.5, 81.7
     - 6
   * - egress (105.7, 18.1)
     - ``u_egress``
     - 0.4, 87.9
     - 65
     - ``u_sdp_store``
     - 0.7, 90.6
     - 104

Every cluster stands among registers of its own unit. The egress cluster also
has 104 registers of the secondary store within 10 um, because the store's
east end meets the egress at the east edge. In release 1.8, where the clusters
stood at fixed points, four of the five had no register of their own unit
within 10 um.

At the top each small cluster stands at the held stage that it serves
(*Design plan*, Floorplan), and in release 1.10 those of R3 and of the outer
pair registers stand at the middle of their stage's box. Against the
registers of that stage, the clusters for R3 and R4 of the demux stand 0.3 to
2.3 um from the nearest register and have 67 to 71 of their copy's 71 or 78
registers within 10 um. Those for the outer pair registers of the assemblers
stand 2.2 um (``u_link0``) and 3.5 um (``u_link1``) from the nearest and have
58 and 61 of the 67 within 10 um. The full cluster at R1 and R2 has 16 of
their 136 registers within 10 um (46 in release 1.9.1), and each full
assembler cluster 68 to 92 registers of its assembler. In release 1.8 the
clusters for both copies of R3 and for R4 of the outer pairs stood 43.4 to
80.9 um from their stages.

Views
-----

``make`` builds the partition in ``build/dpoa_stream`` and then the top in
``build/dpoa_top``, both with the constraints of the fast grade. It writes the
hand-off views of each level to its ``views/`` from the final stage of the
layout. Times are in ps and loads in fF. The corners are SS (0.63 V, 100 C),
TT (0.70 V, 25 C) and FF (0.77 V, 0 C) of the kit, and IR drop is given as a
share of 0.70 V. From here on, the router is the place-and-route tool, whose
timer and extraction the flow stages use. In the table ``NAME`` is
``dpoa_stream`` or ``dpoa_top``, ``CORNER`` is ``slow``, ``typical`` or
``fast`` and ``MODE`` is ``func``, ``fast_func`` or ``shift``.

.. table:: Hand-off views

   ========================  =================================================
   File                      Made by
   ========================  =================================================
   ``NAME.gds``              KLayout, which merges ``6_final.def`` with the
                             cell layouts of the kit and, at the top, with
                             the partition GDS
   ``NAME.lef``              the router, from ``6_final.odb`` in the session
                             of the slow model, with each layer that the
                             block occupies obstructed
   ``NAME_CORNER.lib``       ``write_timing_model`` in the router, on
                             ``6_final.odb`` and ``NAME.spef``
   ``NAME.v``                the final stage, without tap and fill cells
   ``NAME.spef``             the OpenROAD extraction of ``6_final.def`` with
                             the RC rules and via resistances of the kit
                             (``flow/extract.tcl``), as sign-off extracts,
                             one file for all corners
   ``NAME_MODE_CORNER.sdc``  OpenROAD (``flow/views_sdc.tcl``), which reads
                             ``NAME.v`` and ``NAME.spef`` with the Liberty of
                             that corner, then the committed constraints of
                             the mode, and writes them back with
                             ``write_sdc``
   ========================  =================================================

The top netlist names the partitions as ``dpoa_stream`` cells, so a flat
netlist needs both files. A flat timing run reads the partition SPEF once for
each instance (``read_spef -path``), as ``make checks`` does. The top layout
is built around budget views of the partition that are not handed off
(*Partition port budgets*, How the top holds the budgets).

Hand-off timing models
~~~~~~~~~~~~~~~~~~~~~~

A model is timed as sign-off times its level. Its session reads the final
database with ``NAME.spef`` behind the built clock tree, the cell libraries of
its corner and the register file view, and at the top the hand-off model of
the partition at the same corner. Each corner has a session to itself, because
with several corners loaded the timer gives the fast model the slow
clock-to-output. The session takes the functional constraints of the fast
grade less ``set_driving_cell``, which the timer would otherwise count into
each arc. In the release 1.8.1 run, models written from the constraints of the
nominal grade differed at SS and FF in their library name alone (``diff``,
with TT not compared). One set of models therefore serves both grades.

The ``minimum_period`` on ``clk`` is the clock period less the worst setup
slack between two registers or macro pins of the level, with the 25 ps setup
uncertainty counted and port paths left out. ``make check-min-period``, which
is part of ``make checks``, holds the figure of a model at or below the period
of each grade that the table gives it. The sign-off column is 750 ps less the
worst setup slack in the sign-off timing at the fast grade, taken over the
endpoints whose worst path starts at a register.

.. The minimum period check reads the grades of each model from this table.

.. list-table:: Hand-off timing models
   :header-rows: 1
   :widths: 24 8 30 12 12 14

   * - Model
     - Corner
     - Blocks timed by
     - ``minimum_period`` (ps)
     - Sign-off (ps)
     - Grades
   * - ``dpoa_stream_slow.lib``
     - SS
     - register files' view
     - 726.6
     - 726.1
     - nominal, fast
   * - ``dpoa_stream_typical.lib``
     - TT
     - register files' view
     - 516.3
     - 515.5
     - nominal, fast
   * - ``dpoa_stream_fast.lib``
     - FF
     - register files' view
     - 413.1
     - 413.0
     - nominal, fast
   * - ``dpoa_top_slow.lib``
     - SS
     - ``dpoa_stream_slow.lib``
     - 664.9
     - 657.5
     - nominal, fast
   * - ``dpoa_top_typical.lib``
     - TT
     - ``dpoa_stream_typical.lib``
     - 475.5
     - 470.5
     - nominal, fast
   * - ``dpoa_top_fast.lib``
     - FF
     - ``dpoa_stream_fast.lib``
     - 373.1
     - 368.9
     - nominal, fast

The partition's models read 0.1 to 0.8 ps above sign-off, on the pessimistic
side, because the two timers calculate delays differently. The top's models
of release 1.10 read 4.2 to 7.4 ps above sign-off, on the path from
``u_link1.slot[2]`` to ``u_link1.out_req[0]`` that both timers find worst
(0.3 ps in release 1.9.1, on another path); the difference on that path was
not traced. In the release 1.8.1 run, reading
the sign-off constraints and cell libraries into the model session left the
figure unchanged at SS (*Release 1.8.1 run*, What the model's session read
against sign-off).

Speed grades
~~~~~~~~~~~~

The product runs ``clk`` at 1.25 GHz, the nominal grade, and the fast grade of
750 ps is margin that sign-off holds (*Design plan*, Speed grades). The
Liberty models and the physical views serve both grades. A model defines no
clock and no period, and the chip picks the grade by the hand-off constraints
that it times the model with.

.. table:: Speed grades

   ================  ======  ===============  =============================
   Grade             Period  Sign-off         Hand-off constraints
   ================  ======  ===============  =============================
   nominal           800 ps  ``NAME``         ``NAME_func_CORNER.sdc``
   fast              750 ps  ``NAME_fast``    ``NAME_fast_func_CORNER.sdc``
   both, scan shift  10 ns   all four         ``NAME_shift_CORNER.sdc``
   ================  ======  ===============  =============================

The committed constraints are ``constraints/NAME.func.sdc``,
``constraints/NAME_fast.func.sdc`` and ``constraints/NAME.shift.sdc``. The
margin of the fast grade lies in the paths inside the partition and in the
paths of the top. The port paths of the partition keep none, because they are
judged against their budgets at each grade (*Partition port budgets*).

Constraints
~~~~~~~~~~~

The committed constraints source the sign-off helper and count each port
budget from the register nearest the mean clock arrival (``at_mean_arrival``).
Only a timer that sees the built tree can find that register. The hand-off
files hold the budgets as numbers, with the clock pin of that register as
``-reference_pin``, and source nothing. Any timer can therefore read them with
the views alone. The head of each file names its register.

.. table:: Reference registers of the hand-off constraints (release 1.10 run;
   the partition's are those of release 1.9)

   =========  ==========  ====== =============================================
   Level      Mode        Corner Register
   =========  ==========  ====== =============================================
   partition  functional  SS     ``u_ingress.ps_ahead[2]``
   partition  functional  TT     ``u_ebuf.pair1_data[13]``
   partition  functional  FF     ``u_sdp_store.g_word[17].lo_half[30]``
   partition  shift       SS     ``u_ingress.s3_data[21]``
   partition  shift       TT     ``u_ingress.residual[42]``
   partition  shift       FF     ``u_egress.out_data[14]``
   top        functional  SS     ``u_link0.g_pair[0].pair_data[33]``
   top        functional  TT     ``u_link0.shadow_stream[108]``
   top        functional  FF     ``u_demux.g_half[1].r3_cfg_valid[3]``
   top        shift       SS     ``u_link0.frame_data[40]``
   top        shift       TT     ``u_demux.g_pair[2].r4_data[4]``
   top        shift       FF     ``u_demux.g_pair[2].r4_data[43]``
   =========  ==========  ====== =============================================

The functional rows hold for ``func`` and ``fast_func``, since the clock
arrivals do not depend on the period, and name the registers that sign-off
takes. The register nearest the mean moves with any change in the extracted
wires, and the names hold for these views only. A corner must be timed with
its file, because a budget counts from the late or early arrival of the
register, and the spread between the two differs from register to register.

In scan shift sign-off takes the register of its functional runs, and the
shift rows differ from it (see *Status and open items*).

Checks
~~~~~~

The table gives the checks of the views in the release 1.10 run. The first
four are part of ``make checks``. Our other checks read the GDS and netlist
under their stage names (``6_final.gds``, ``6_final.v``), of which the views
are copies. The ``6_final.spef`` of the final stage is the extraction of the
layout tool and is not handed off.

``check-views`` (``make -f flow/flow.mk DESIGN=NAME check-views``) reads each
hand-off constraint file back alone in a fresh OpenROAD session with the views
and the Liberty of the corner. It fails on a command that is not SDC
(``source`` among them), a Tcl variable, a port delay without a reference pin,
a read error, or a ``check_setup`` report or worst slack (by 0.05 ps) other
than the committed constraints give. ``check-flat`` times the flat design on
the same netlists and SPEF and fails on a driver of a loaded net without
parasitics. The top flow reads the partition LEF at each stage and the
partition GDS in the merge, and nothing in this project reads the top LEF.

.. table:: Checks of the views

   =======================  ==================================================
   Check                    Result
   =======================  ==================================================
   ``check-views``          all 18 hand-off files pass, nine at each level,
                            and ``check_setup`` is clean in both functional
                            modes (scan shift in *Status and open items*)
   ``check-flat``           met at SS and FF in all eight instances at both
                            grades
   ``check-model``          within 0.6 ps of flat timing on all port groups
                            at SS and FF at both grades, and at most 0.1 ps
                            optimistic
   ``check-min-period``     all models below both periods
   sign-off DRC and LVS     pass in all four sign-off runs
   ``cmp`` of the LEFs      both equal those of releases 1.9.1, 1.8.1 and
                            1.7 byte for byte
   =======================  ==================================================

The other checks of ``make checks`` are ``check-ir`` at both grades, the scan
flush through the final netlists, the four-state reset runs, the floorplan and
target checks, the window of the fast budgets, the hold at the register file
inputs, equivalence of the final partition netlist, the fixed latencies and
the lockstep check of the clock gating. ``make checks-fail`` runs each check
on a bad input of its own, which the check must fail.

The timing models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``check-model`` (``DESIGN=dpoa_top``, with ``FLAT_GRADE=fast`` for the fast
grade) times the top on the slow and fast models of the partition, as sign-off
and the final reports of the top do. It compares the worst slack at each
partition port over the eight instances with that of flat timing, both on the
extraction of the views. The comparison covers setup and hold at SS and hold
at FF, which judge the budgets. It leaves out setup at FF, which keeps at
least 210.4 ps at 750 ps (235.4 ps at 800 ps). The top port budgets count from
the register that flat timing chose at the same corner, so the scan ports
differ by the model alone.

.. The model check reads both limits from the next sentence.

The model must agree with flat timing on each port group at SS and FF within 5
ps on the optimistic side and 10 ps on the pessimistic side, where the model
is optimistic when its slack is the higher. ``check-model`` fails on a group
beyond either limit, and where the model passes a port that flat timing fails.

.. table:: Worst slack over the ports of each group and the eight instances,
   flat timing / model (release 1.10 run, ps)

   =============  =============  =============  =============  ===========
   Port group     SS setup,      SS setup,      SS hold        FF hold
                  800 ps         750 ps
   =============  =============  =============  =============  ===========
   ``in_*``       297.4 / 297.4  247.4 / 247.4  155.4 / 155.4  50.7 / 50.7
   ``cfg_*``      300.6 / 300.6  250.6 / 250.6  166.4 / 166.4  54.4 / 54.4
   ``rst_n``      315.4 / 315.4  265.4 / 265.4  157.3 / 157.2  60.3 / 60.3
   ``out_req``    407.4 / 407.4  357.4 / 357.4  136.1 / 136.1  51.0 / 51.0
   ``out_*``      291.0 / 290.4  241.0 / 240.4  138.8 / 138.9  69.8 / 69.8
   ``alarm``      294.9 / 294.3  244.9 / 244.3  189.3 / 189.1  86.0 / 85.9
   ``scan_in``    untimed        untimed        127.6 / 127.6  44.3 / 44.3
   ``scan_out``   102.1 / 101.8  77.1 / 76.8    81.3 / 81.1    45.3 / 45.2
   =============  =============  =============  =============  ===========

``in_*`` stands for ``in_valid``, ``in_sop``, ``in_eop`` and ``in_data``,
and ``out_*`` for ``out_valid``, ``out_sec``, ``out_ctrl``, ``out_last`` and
``out_data``. The model is at most 0.1 ps optimistic and 0.6 ps pessimistic,
and in each group both find the worst port at the same instance. Setup at
750 ps is 50.0 ps lower, and 25.0 ps lower at ``scan_out``, whose top ports
have 375 ps outside at the fast grade against 400 ps. ``scan_en`` is held low
by case analysis in the functional mode and is not timed, and the scan inputs
take no setup check.

Both sides must be extracted alike. In the release 1.8.1 run, against flat
timing on the extraction of the layout tool, the models of that release failed
the check. They were 5.1 ps optimistic on ``rst_n`` and 5.9 ps on ``out_req``
setup at SS (run record *Release 1.8.1 run*).

Estimates
~~~~~~~~~

The 32 register files have no layout in the kit. They are empty cells in both
GDS files, and the chip must put the layout of the real macro in their place
before its DRC and LVS. Their timing is the typical view of the kit, derated
by 10% at all corners, and any figure that rests on it is an estimate. That
covers the paths that start or end at a register file and, through the load of
their clock pins on the port gates, the insertion at SS and FF. Their power
comes from the same view, and all power and IR figures are estimates.
``check-views`` found no partition port path that reaches a register file. The
port arcs of the models, the top timing on them and the comparison above
therefore do not rest on that view.

Status and open items
---------------------

In the release 1.10 run all four configurations gave SIGNOFF PASS, and the
block is signed off at 1.25 GHz and at the fast grade. Setup is worst at SS
and hold at FF in each run. In the partition the worst setup path at 800 ps is
the port path from ``in_data[13]`` into ``u_ingress.in_data_q[13]`` (see the
weaknesses below), and at 750 ps the path of the loop from
``u_dpll.r_count[1]`` to ``u_dpll.r_count[15]``. At the top it runs from
the router input ``rtr_data[33]`` into ``u_demux.r1_data[33]`` at both
grades. The worst hold paths are scan paths, the same in both modes and
at both grades. The one in the partition joins two spare flops of the egress
cluster, from the output of ``spare_egress_sdfhx1_1`` to the scan input of
``spare_egress_sdfhx1_2``. The one at the top runs from the output of the
spare flop ``spare_link1_north_sdfhx1_2`` to the scan input of
``u_link1.mtp[5]``.

``make checks`` passed, and ``make checks-fail`` saw each check fail on its
bad input. The bad input of the flat budget check was tightened for these
layouts. It used to lower the latest budget of ``out_req`` to 200 ps, which no
longer fails because the top now reaches that port within 191.0 ps in every
place, and it now lowers the budget to 150 ps.

.. table:: Sign-off of the release 1.10 run

   ============================  =======  ======  ==========  ==========
   Configuration                 Verdict  Checks  Worst       Worst
                                          passed  setup (ps)  hold (ps)
   ============================  =======  ======  ==========  ==========
   ``dpoa_stream``, 800 ps       PASS     29      +46.2       +7.6
   ``dpoa_stream_fast``, 750 ps  PASS     29      +23.9       +7.6
   ``dpoa_top``, 800 ps          PASS     30      +82.7       +8.7
   ``dpoa_top_fast``, 750 ps     PASS     30      +32.7       +8.7
   ============================  =======  ======  ==========  ==========

Three targets of revision D are still missed, and no target of the fast grade
is missed. Each stands in ``signoff/pending`` with its figure, and none keeps
sign-off from passing. All ports are within their budgets. Because the trees
and hold do not depend on the period, these figures hold at both grades.
Revisions E, F and G made no attempt on these targets.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Item
     - Release 1.10 run
     - Target
   * - ``partition_sram_clock_pins``
     - register file clock pins at 121.0 to 123.7 ps at SS
       (``make clock-tree``)
     - at most 110 ps
   * - ``partition_register_skew``
     - 16.9 ps at SS and 16.3 ps at FF (``make clock-tree``), against 19.5
       and 20.1 ps in release 1.8.1
     - at most the 15.0 and 12.0 ps of release 1.6
   * - ``top_earliest_margins``
     - at FF on the sign-off extraction, ``in_data`` 13.9, ``cfg_*`` 19.3,
       ``rst_n`` 22.9, ``out_req`` 11.1 and ``scan_in`` 10.5 ps, against
       21.3, 25.6, 23.6, 14.8 and 11.6 ps in release 1.9.1. On the
       extraction of the layout tool, on which release 1.6 was measured,
       the release 1.8 run gave ``rst_n`` 34.3 and ``scan_in`` 19.7 ps
       (*Release 1.8.1 run*).
     - at least release 1.6's 26.7, 24.4, 35.4, 24.8 and 27.9 ps

These weaknesses are known:

* **Register files.** They are black boxes in the GDS, with a typical-only
  timing and power view, so all power and IR figures and all paths that start
  or end at a register file are estimates (see *Estimates*).
* **Extraction in the flow.** The flow stages and the budget views of the top
  are timed on the extraction of the layout tool. Over the signal nets of
  the release 1.9 partition it reads 11.028 pF against the 9.955 pF of the
  sign-off extraction, 10.8% more. In the release 1.8.1 run, on that
  extraction the earliest margins of the partition inputs read 4 to 5 ps
  higher and their hold slack 5 to 8 ps higher, while flat timing on the
  sign-off extraction still met hold (*Release 1.8.1 run*, The fix and Flat
  timing on sign-off's extraction). At the top it reads 6.5% more in all,
  but 10% to 15% less on long M7 wires with neighbours. In release 1.9.1 the
  top's clock root ran 160.8 um on M7 beside the demux's repeater chains, and
  the final report of the top put the mean clock of its registers 5.6 ps
  earlier at SS than flat timing and sign-off do; in release 1.10 it is
  3.3 ps earlier (381.7 against 385.0 ps). The views' latency report gives sign-off's
  figures (*Release 1.9.1 run*, The top flow's clock report).
* **The top flow is sensitive to its inputs.** In the release 1.8.1 run,
  budget views made from the hand-off models, which differ by at most 0.6 ps
  on an arc, took the global route of the top to -38.3 ps
  (*Release 1.8.1 run*, The fix). The tree builder changed the root and
  depth of the top tree with small changes in the partition model, and the
  root and the partition leaf size are fixed in the settings
  (*Fast grade: closing 750 ps*). In the release 1.9.1 trials, the held R3
  and pair boxes shifted 1.62 um along the column stopped the global route
  stage with setup misses of 117 to 197 ps in three builds of four, where
  the tree's spread at that stage rose to 269 to 372 ps. That swing came from
  the stage's repair, which placed the tree's cells again up to 138 um away,
  and from the trunk routed on M3; release 1.10 holds the tree's cells and
  routes the trunk on M5 to M7, and the rebuilt trials then spread 41.6 and
  46.5 ps at global route. The tree builder still answers such a move with a
  different tree, 194 and 196 cells against 158, and a mean 53 to 65 ps later
  at the clock tree stage, and one of the two trials still stops at global
  route, at -44.1 ps on an alarm path with three hold buffers (*Release 1.10
  run*, The top's clock at global route).
* **Timing models.** Each ``minimum_period`` lies above the sign-off
  figure, 0.1 to 0.8 ps for the partition and 4.2 to 7.4 ps for the top in
  release 1.10 (*Hand-off timing models*). Apart from ``minimum_period``,
  nothing in this project checks the arcs of the partition TT model or of
  the top models.
* **The worst setup path of the partition at 800 ps is a port path,**
  ``in_data[13]`` into ``u_ingress.in_data_q[13]`` at +46.2 ps, at its
  budget of 520 ps. At 750 ps the path of the loop from ``u_dpll.r_count[1]``
  to ``u_dpll.r_count[15]`` is worst at +23.9 ps, and the port path keeps
  +36.2 ps, because the fast budget of 480 ps leaves 10 ps less inside the
  partition.
* **Registers outside the port regions.** The regions hold the registers of
  the tunnel data, configuration and stream output ports. The register
  behind ``out_req`` (``u_egress.req_q``) is not held to the east edge, nor
  the alarm register to the west edge. In the release 1.9 layout ``req_q``
  stands 63 um from the east edge, beside the loop (*Design plan*,
  Floorplan). Both ports keep their own budgets, which flat timing meets
  (*Partition port budgets*).
* **The loop stands west of the SRAM row.** The pipeline tables of the
  *Design plan* put the loop in the east region, but the placer puts it west
  of the row in the release 1.9 layout, and no region holds it. The NCO carry
  reaches the read enable (``u_ebuf.rd_en_q[3]``) with +165.3 ps of setup
  slack at SS at 800 ps, against +201.9 ps in release 1.8.1, where the loop
  stood in the east region.
* **Partition insertion.** The mean insertion of the partition registers at
  SS rose from 206.3 ps in release 1.8.1 to 214.7 ps, which is still within
  the 217 ps target (``make clock-tree``), and to 216.2 ps on the sign-off
  extraction. The rise comes from the root buffer, which now drives eight
  branches 25 to 53 um away. Besides, 108 registers near the root hang one
  level deeper, behind two buffers that pad their branch to the tree's
  balance, which adds 0.2 ps to the mean (*Release 1.9.1 run*, Partition
  registers a level deeper).
* **Top wire and power.** The top's routed wire grew from 120,480 um in
  release 1.8.1 to 148,760 um in release 1.9, when revision F held R3 at the
  middle of its half and the pair registers at their channels, so that those
  buses ran out and back. Revision G put them on their data's way and the
  wire fell to 137,195 um: the demux's R2 to R3 buses and the pair registers
  to the slot multiplexers carry 16,661 um less, and the assemblers' own
  logic and the stages after the slot multiplexer spread over 3,816 um more
  (*Release 1.10 run*, The top's wire by net group). The top's own power
  fell by only 0.002 and 0.003 mW at the two grades, because the tree
  builder made a tree of 200 cells where release 1.9.1 had 158, which puts
  back 0.093 mW of the 0.140 mW that the saved repeaters took off
  (*Release 1.10 run*, Power).
* **Hold buffers at the top.** The final hold repair of the top, in the ECO
  stage, added 90 buffers against 152 in release 1.9.1. Of these, 88 sit at
  the capture registers of the router inputs (128 before), one at a
  partition input (16 before) and one at a ``u_link0`` register
  (``make clock-tree``). The top holds 459 hold buffers in all, against 654.
* **Lower hold margins.** Against release 1.8.1 the worst hold slack at FF
  fell from +10.5 to +7.6 ps in the partition and from +9.4 to +5.0 ps at
  the top in release 1.9, both on scan paths between registers that stand
  packed in a held region or cluster; the top's is +8.7 ps in release 1.10.
  The earliest budget margins at FF fell for ``rst_n``, ``scan_in`` and
  ``out_req`` in release 1.9, and for ``in_data`` (21.3 to 13.9 ps),
  ``cfg_*`` (25.6 to 19.3 ps), ``out_req`` (14.8 to 11.1 ps) and
  ``scan_in`` (11.6 to 10.5 ps) in release 1.10, where the R4 copies are
  held closer to their channels (*Partition port budgets*, Revision G
  against release 1.9.1). All are within their budgets, and no attempt was
  made to win them back.
* **Held copies lean.** Inside its box each R3 copy stands about 5 um from
  its place, towards R2 and its inner R4, and the pair registers of link 0
  2.2 and 2.8 um towards the slot multiplexer. The R4 copies are held
  within 3.5 um, and their data registers' mean lies 0.8 to 0.9 um from the
  channel middle (*Design plan*, Floorplan).
* **Entry buffer.** The entry buffer of the partition costs the top about
  23 ps of clock insertion. It was kept for the insertion target of the
  partition (*Clock trees by branch*, Attempts).
* **IR model.** Sign-off joins the whole current of a partition at one node
  (*Top sign-off*), and the partition drop at 1.5 mW per register file is the
  partition sign-off drop scaled with its power, an estimate (see *Power*).
* **Scan shift in the flow timer.** The timer passes no edge through a
  clock gate whose test enable is held high. In scan shift ``check_setup``
  then reports 2,749 unconstrained endpoints in the partition and 1,134 in
  the top, which sign-off times. The registers behind the gates also drop
  out of the mean, and the hand-off files therefore count shift budgets
  from other registers than sign-off does. With 4 ns budgets in a 10 ns
  period we did not measure that difference.
* **Mutant survivors.** One survivor remains at each level. Both were read
  against the RTL as changing no output, and no proof was run for them
  (*Mutant survivors*, Remaining survivors).
* **Limits of our checks.** The lockstep check of the clock gating compares
  with ``scan_en`` low and random stimulus on fixed seeds. It needs the
  history of the repository and runs in ``make checks``, not in CI. The
  workload run is 2,885 cycles from reset, and its read-side duty includes
  the start of the loop. The floorplan check counts the set of each spare
  cluster and fails a cluster with fewer than four registers of its unit or
  stage within 10 um. It counts registers only, because the combinational
  gates of a unit carry no unit name in the flat netlist.
* **Top outputs.** Their setup slack differs by timer, because flat timing
  counts from the early arrival of its reference register
  (``u_link0.shadow_stream[39]`` at SS, ``u_demux.g_pair[0].r4_data[9]`` at
  FF) and credits the clock path that it shares with the launching register,
  while sign-off counts from the late arrival with no credit
  (*Release 1.7 run*, The top's ports). In the top sign-off the least ``irq``
  setup slack is +153.3 ps at 800 ps (``irq[9]``), and ``irq[4]`` keeps
  +211.8 and +186.8 ps at 800 and 750 ps. No flat session was run for that
  port after release 1.7, and the final report of the top lists only its
  worst endpoints.
* **Hold cells on the scan outputs.** Each of the 32 paths from a partition
  scan output to its top port passes a hold cell (an ``HB1xp67`` or
  ``HB2xp67`` in front of the output buffer), and those of ``u_stream2`` and
  ``u_stream3`` pass two. The top sign-off still finds at least 78.7 ps of
  hold at FF on these ports. The path to ``scan_out[24]`` now passes
  ``hold4628`` like its neighbours, where release 1.8.1 had a ``BUFx4``
  behind a slew buffer. The cells delay the paths at SS too, where flat
  timing sees at most 505.1 ps outside the partition at 800 ps
  (``scan_out[2]`` of ``u_stream1``) against the latest budget of 550 ps.
  None is in the placed netlist, and we did not trace which later round
  added them.

The sign-off pass has limits, which its reports state and which the chip must
cover:

.. table:: What the sign-off report of the release 1.10 run leaves out

   ===========  ==============================================================
   Check        Left out
   ===========  ==============================================================
   DRC          The deck ran on a sample of windows, 36 of 84 in the
                partition and 171 of 855 at the top. Markers in the rules
                that stock blocks break too (18,762 in the partition,
                144,120 at the top) are not judged. Two of the top's are of
                the via spacing rule V1.S.4, inside the kit's ``DFFHQNx1``
                cells of the demux's reset synchronizer beside the router
                pins, at (3.83, 301.48) and (4.64, 301.68) um in release
                1.10. The kit's layout of that cell breaks the rule wherever
                it stands, and no window of release 1.8.1's sample held the
                two cells (*Release 1.9.1 run*). The register files are
                taken as their LEF pins.
   LVS          The kit has no LVS deck. The metal and vias of the GDS are
                traced to the cell pins and no device is extracted, and at
                the top the partitions are traced to their pins and not
                checked inside.
   antenna      not checked, since the kit has no antenna rules
   equivalence  compared with ``scan_en`` low only, and the ``scan_out``
                outputs are not compared. In the partition 238 of 10,872
                compare points rest on 20,000 random cycles, not on a proof.
   power, IR    static IR drop with ideal supplies at the given feed points,
                no dynamic drop and no electromigration. The activity comes
                from a run without cell delays, and glitch power is left out.
   ===========  ==============================================================
