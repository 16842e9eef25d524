Integration notes
=================

``dpoa_top`` is handed to chip integration as a hard block with its own
power mesh up to M9. Inside it, the eight copies of ``dpoa_stream`` are hard
blocks too, each with its own abstract and timing views. This note gives what
the chip needs to place the block, power it, clock it, reset it and test it.
Ports and their behaviour are specified in *Ports, registers and behaviour*,
and the floorplan and budgets in the *Design plan*.

Release 1.7 is revision D, which is release 1.6 with both clock trees built
again for less insertion delay (*Design plan*, section Clocking). In the
partition a buffer beside the ``clk`` pin now drives the trunk, each logic
clock gate drives its registers with no buffer behind it, and each register
file takes its own buffer. The registers' mean insertion at SS fell from
256.8 to 211.9 ps, and the top's tree, built again around that partition,
clocks the top's registers at 367.5 ps in place of 422.4 ps. The flow now
reads its constraints after the wires are estimated or extracted, at every
stage from the clock tree on, as sign-off does. The partition's M5 core
straps moved to a 0.45 um offset, the benches read their vectors from
``tests/cases``, and the model check holds the partition's timing model to
flat timing within a stated tolerance. Both levels were laid out again on
release 1.6's floorplan, outline, pins and spare clusters. There is one
partition layout, which the top places eight times.

Nothing that is seen at the block's pins changes against release 1.6. Both
LEFs are byte for byte those of release 1.6, and so of release 1.3, and the
constraints and the partition's port budgets are as they were. The chip's
wiring to the block can stay as it is. The clock inside does change. The
block's registers now clock about 55 ps sooner after ``clk`` at SS and
30 ps sooner at FF, so a chip tree that was balanced for release 1.6 must be
balanced again (see *Clock*). The block draws 103.6 mW in the top's
sign-off of the release 1.7 run, against 104.7 mW in release 1.6 (see
*Power*).

Release 1.6 can still be rebuilt from its commit, ff9370b, release 1.5 from
faabeef, release 1.4 from 5586f1f and release 1.3 from 4af7dd1.

Views
-----

``make`` builds the partition in ``build/dpoa_stream`` and then the top in
``build/dpoa_top``. The hand-off views are in ``build/dpoa_stream/views/``
and ``build/dpoa_top/views/``. All are written from the final stage of that
layout, and the final DEF stays beside that stage's database as
``6_final.def``. Nothing built is committed. Times are in ps and loads in fF,
in the constraints and in the Liberty files. In the table, ``NAME`` is
``dpoa_stream`` or ``dpoa_top``.

The benches read their vectors from ``tests/cases``, relative to the
repository's root, where sign-off runs them. Nothing is copied before a run.

The top's layout is built around the partition's budget views (see
*Partition port budgets*), made from the routed partition of the same build.
The top's final reports, its sign-off, its GDS merge and the checks below
take the partition's own views.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - File
     - Corner or mode
     - Made by
   * - ``NAME.gds``
     - all
     - KLayout, which merges ``6_final.def`` with the kit's cell layouts and,
       at the top, with the partition's GDS
   * - ``NAME.lef``
     - all
     - the router, from ``6_final.odb`` in the session of the slow model, with
       each layer that the block occupies obstructed
   * - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - SS, TT, FF
     - the router's ``write_timing_model``, one session a corner on
       ``6_final.odb`` and ``6_final.spef``, from the functional constraints
       less ``set_driving_cell``
   * - ``NAME.v``
     - all
     - the final stage, which leaves out tap and fill cells
   * - ``NAME.spef``
     - all
     - the final stage's extraction. The kit has one set of RC rules, so one
       file serves every corner.
   * - ``NAME_func_slow.sdc``, ``NAME_func_typical.sdc``,
       ``NAME_func_fast.sdc``, and the same three for ``shift``
     - one mode at one corner
     - OpenROAD (``flow/views_sdc.tcl``), which reads ``NAME.v`` and
       ``NAME.spef`` with that corner's Liberty, then the mode's committed
       constraints, and writes them back with ``write_sdc``

Each timing model is written in a session with its own corner alone, because
with several corners loaded the timer gives the fast model the slow
clock-to-output. The constraints behind it leave out ``set_driving_cell``,
which the timer would otherwise count into every arc. The top's netlist names
the partitions as ``dpoa_stream`` cells, so a flat netlist needs both files,
and a flat timing run reads the partition's SPEF once for each instance
(``read_spef -path``), as ``make checks`` does.

Both levels place their pins from release 1.3's abstracts
(``flow/dpoa_stream/pins.txt`` and ``flow/dpoa_top/pins.txt``, written by
``scripts/pins_from_lef.tcl``). The LEFs of the partition and the top in the
release 1.7 run are each byte for byte those of the release 1.6 run (compared
with ``cmp``), and so those of release 1.3. Outlines, pins and budgets are as
they were.

Constraints
~~~~~~~~~~~

The committed constraints source sign-off's helper and give each port budget
against the register nearest the mean clock arrival (``at_mean_arrival``),
which only a timer that sees the built tree can find. The written files hold
the budgets as numbers, each with that register's clock pin as
``-reference_pin``, and source nothing, so any timer reads them with the
views alone. The head of each file names its register.

The register differs by corner and by mode. In the release 1.7 run the
files name the clock pins of these registers:

.. list-table:: Reference registers of the hand-off constraints (release 1.7 run)
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Level
     - Mode
     - SS
     - TT
     - FF
   * - partition
     - ``func``
     - ``u_dpll.u_mult_q.product[5]``
     - ``u_sdp_store.g_word[11].hi_half[28]``
     - ``u_ebuf.w_ahead[14]``
   * - partition
     - ``shift``
     - ``u_egress.merge_data[52]``
     - ``u_dpll.u_mult_p.product[37]``
     - ``u_dpll.sum[2]``
   * - top
     - ``func``
     - ``spare_link1_pair67_sdfhx1_0``
     - ``u_link1.phy_data[26]``
     - ``u_link1.slot_data[39]``
   * - top
     - ``shift``
     - ``spare_link1_pair67_sdfhx1_0``
     - ``u_link1.delay_field[1]``
     - ``u_link0.g_lane[2].u_scrambler.lane_out[11]``

Every file names another register than in release 1.6, since both layouts
are new. Among 3,419 registers of the partition the one nearest the mean can
move with any change in the extracted wires. Each file names one register
for all of its budgets. At SS the top's reference is a spare flop of the
east strip, which is clocked from the tree like any other flop (see *Spare
cells*). In scan shift the timer passes no edge through a clock gate whose
test enable is held high (see *Checks*), so the registers behind the top's
gates drop out of the mean in that mode.

Sign-off times one corner a session and takes that corner's own register, so
each file does the same, and a corner must be timed with its own file. One
register for all three corners does not serve. On a layout of the partition
from before release 1.0, a probe with all three corners in one session took a
register within 0.1 ps of the mean at each corner, and yet it moved the
partition's worst setup slack at SS from 26.2 to 27.2 ps. A budget counts
from the register's late or early arrival, not from the mean of the two, and
their spread differs from register to register.

Checks
~~~~~~

These checks ran in ``make checks`` on the layouts of the release 1.7 run.
Other checks read the same files under their stage names (``6_final.gds``,
``6_final.v``, ``6_final.spef``), of which the views are copies.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - View
     - Check
     - Result
   * - constraints
     - ``make -f flow/flow.mk DESIGN=NAME check-views`` reads each file back
       alone in a fresh OpenROAD session with ``NAME.v``, ``NAME.spef``, the
       LEFs and the corner's Liberty. It fails on a command that is not SDC
       (``source`` among them), a Tcl variable or substitution, a port delay
       without a reference pin, a read error, a ``check_setup`` report other
       than the committed constraints' own, or a worst setup or hold slack
       more than 0.05 ps from the one that the committed constraints gave
       when the file was written. ``check-views-fails`` sees it fail on the
       committed constraints and on a written file without its reference
       pins.
     - all 12 hand-off files pass. ``check_setup`` is clean in the
       functional mode. In scan shift it reports 2,749 unconstrained
       endpoints in the partition and 1,134 in the top, with the committed
       constraints as well, as in release 1.6 (1,600 and none in release
       1.5). A clock gate whose test enable is held high passes no edge in
       OpenSTA, so the scan inputs of the flops behind it are left untimed,
       and revisions C and D have more such flops. Sign-off times those
       paths.
   * - partition models, SS and FF
     - ``make -f flow/flow.mk DESIGN=dpoa_top check-model``, below
     - within 0.8 ps of flat timing on every port group at SS and FF, and
       nowhere optimistic
   * - partition model, TT, and the top's models
     - read by nothing in this project
     - not checked
   * - netlists and SPEF
     - ``check-views`` reads them. ``check-flat`` reads the same files and
       fails on a driver of a loaded net without parasitics.
     - flat timing met at SS and FF in all eight instances
   * - partition LEF and GDS
     - the LEF is read by every stage of the top's flow, and the GDS by the
       top's GDS merge. The partition's own sign-off judges its GDS, and the
       top's sign-off reads its LEF and GDS and judges the merged GDS.
     - DRC and LVS pass in the whole sign-off runs of both levels. The LEF
       equals release 1.6's byte for byte.
   * - top LEF and GDS
     - the top's LEF is read by nothing in this project. Sign-off's DRC and
       LVS judge the GDS.
     - DRC and LVS pass in the top's whole sign-off run. The LEF equals
       release 1.6's byte for byte and is not checked otherwise.

The timing models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``check-model`` times the top on the partition's slow and fast models, as the
top's final reports and its sign-off do, on the top's ``6_final.odb`` and
SPEF. It compares the worst slack at each partition port over the eight
instances with what ``check-flat`` found there with both netlists and their
parasitics, in every check that flat timing makes: setup and hold at SS, and
hold at FF. Flat timing makes no setup check at FF, so neither does this
one. The top's port budgets count from the register that flat timing chose
at the same corner (the reference named in ``flat_slow.txt`` and
``flat_fast.txt``), so that the scan ports, whose paths start or end at the
top's own scan ports, differ by the model alone.

The model must agree with flat timing on every port group at SS and FF
within 5 ps on the optimistic side and 10 ps on the pessimistic side, where
the model is optimistic when its slack is the higher. ``check-model`` fails
on a group beyond either limit, and where the model passes a port that flat
timing fails. It reads both limits from the sentence above. Its tables are
``build/checks/dpoa_top/model_vs_flat_{slow,fast}.tsv``.

On the layouts of the release 1.7 run it gives, worst over the group's ports,
in ps:

.. list-table:: Flat timing, the model and their difference, worst over the eight instances (release 1.7 run)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Port group
     - SS setup
     - SS hold
     - FF hold
   * - ``in_valid``, ``in_sop``, ``in_eop``, ``in_data``
     - 136.1, 136.1, +0.0
     - 139.3, 139.3, +0.0
     - 57.1, 57.1, +0.0
   * - ``cfg_*``
     - 168.0, 168.0, +0.0
     - 131.2, 131.2, +0.0
     - 54.5, 54.5, +0.0
   * - ``rst_n``
     - 207.0, 207.0, +0.0
     - 134.9, 134.9, +0.0
     - 55.8, 55.8, +0.0
   * - ``out_req``
     - 354.5, 354.5, +0.0
     - 151.3, 151.3, +0.0
     - 58.8, 58.8, +0.0
   * - ``out_valid``, ``out_sec``, ``out_ctrl``, ``out_last``, ``out_data``
     - 143.4, 142.9, -0.5
     - 211.8, 211.6, -0.2
     - 92.9, 92.8, -0.1
   * - ``alarm``
     - 269.9, 269.1, -0.8
     - 223.3, 223.1, -0.2
     - 109.5, 109.4, -0.1
   * - ``scan_en``, ``scan_in``
     - untimed
     - 139.3, 139.3, +0.0
     - 45.7, 45.6, -0.1
   * - ``scan_out``
     - 80.3, 79.8, -0.5
     - 87.8, 87.7, -0.1
     - 50.4, 50.3, -0.1

A positive difference is optimism of the model. The model is nowhere
optimistic and at most 0.8 ps pessimistic (``alarm`` setup at SS), where the
release 1.6 layouts read up to 2.8 ps optimistic and 4.9 ps pessimistic in
the same check. In every group the model and flat timing find the worst
port at the same instance. A likely reason for the closer agreement, which
we did not check, is that the partition's ``clk`` pin now drives only a few
microns of wire to the entry buffer, so the model's pin capacitance stands
in for almost none of the clock net. Scan inputs take no setup check in the
functional mode.

The scan ports need care, because a partition's timing model leaves a clock
gate's delay out of the arcs of a scan port whose first or last flip-flop
sits behind a gate. On the first revision C layouts the stitch by place took
no account of the gates, and the model was 19.5 ps optimistic on the hold of
``scan_in`` and 23.4 ps pessimistic on that of ``scan_out`` at FF, the same
on all four chains. Every chain now begins and ends at a flip-flop on the
plain clock (see *Scan*).

In the release 1.6 run the check read the model 11.1 ps optimistic on the
setup of ``scan_out`` at SS. That offset was the check's own and not the
model's. The check read the top's constraints before its SPEF, so it chose
the top's reference register on clock arrivals without wires, a spare flop
that clocks 8.3 ps later than flat timing's reference once the wires are
extracted and that shares more of the top's tree with ``u_stream2``, which
doubled the path's reconvergence credit. The check now counts the top's
budgets from flat timing's reference, and on the release 1.6 layouts the
model then agreed within +2.8 and -4.9 ps. The model carries no port delay
and no reference register, so neither the check's reading order nor its
reference changes the model.

Estimates
~~~~~~~~~

The 32 register files (``fakeregfile_128x64``) have no layout in the kit.
They are empty cells in both GDS files, and the chip must put the real
macro's layout in their place before DRC and LVS of the chip. Their timing is
the kit's typical view, derated by 10% at every corner, so each figure that
rests on it is an estimate: the slack of every path that starts or ends at a
register file, inside the partition, at every corner, and the load of their
clock pins on the port clock gates, which the insertion delay at SS and FF
takes from the typical view too. Their power is the view's too, so every
power and IR figure is an estimate. ``check-views`` found no port path of the
partition that reaches a register file, so the port arcs of the partition's
models, the top's timing on them and the comparison above do not rest on
that view.

Outline and pins
----------------

The block is 147.312 x 561.6 um, class BLOCK, with signal routing on M1 to
M7 and the supply mesh on M8 and M9. Its abstract obstructs M1 to M9 over
the whole outline, so the chip routes nothing across it. The stream
partitions stand in one column, ``u_stream0`` at the south. The places below
are from the top's LEF, which is release 1.3's in every release since, the
release 1.7 run included.

.. list-table::
   :header-rows: 1
   :widths: 18 10 14 58

   * - Port
     - Width
     - Layers
     - Place
   * - ``clk``, ``rst_n``
     - 1 each
     - M4, M6
     - west edge, ``clk`` at y = 280.8 um on M4 and ``rst_n`` at 296.2 um
       on M6
   * - ``rtr_valid``, ``rtr_sop``, ``rtr_eop``, ``rtr_ready``, ``rtr_data``
     - 68
     - M4, M6
     - west edge, y = 266.8 to 300.7 um
   * - ``phy0_data``, ``phy0_ctrl``
     - 68
     - M4, M6
     - east edge, y = 118.5 to 131.4 um, just south of the middle of the
       south half
   * - ``phy1_data``, ``phy1_ctrl``
     - 68
     - M4, M6
     - east edge, y = 421.2 to 441.1 um, just north of the middle of the
       north half
   * - ``irq``
     - 10
     - M4, M6
     - west edge, ``irq[n]`` beside ``u_stream<n>``, the two link alarms
       (``irq[8]``, ``irq[9]``) near the middle, at y = 260.8 and 300.8 um
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 36, 36
     - M4, M6
     - west edge, ``scan_en`` at y = 266.7 um. The pins of chains 0 to 31
       stand beside the partition that they pass, and those of chains 32
       to 35 between y = 66.8 and 484.9 um.

Power
-----

``VDD`` and ``VSS`` are pins on M9: straps 2 um wide, one pair every
6.25 um across the whole die, running north to south. The block expects
bumps about 50 um apart on each rail. The sign-off configuration
(``signoff/dpoa_top.toml``) models 33 bumps a rail in eleven rows, 50 um
apart from y = 13.5 um, with VDD on the straps at x = 22.66, 72.66 and
122.66 um and VSS at x = 32.16, 82.16 and 132.16 um. Each bump is taken as
three points along the strap under its 16 um pad. A chip that feeds the
block more sparsely must run its own drop analysis.

Inside the block, each partition's supply pins are M6 straps, which the top's
M7 straps cross at 99 points a rail. Those crossings are the partition's feed
points, and its own sign-off run takes its supply there
(``[power] sources`` in ``signoff/dpoa_stream.toml``, generated from the
top's grid by ``make -f flow/flow.mk DESIGN=dpoa_top supply-points``).

Power is counted at TT with the activity of each level's own sustained bench
run, and both levels are judged on one basis, each run's own power. In the
release 1.7 run the partition takes 12.11 mW in its own sign-off, of which
5.91 mW is its logic and 6.20 mW its four register files at their Liberty
figure. A register file port takes a clock edge only when it is enabled, so
each register file draws about 1.55 mW on the workload. The top's sign-off
takes each partition at its own run's 12.11 mW, read from the partition's
sign-off run, and no partition power is typed into ``signoff/dpoa_top.toml``.
So the block takes 103.6 mW, of which 6.74 mW is the top's own cells and
96.87 mW the eight partitions (104.7, 6.95 and 97.78 mW in release 1.6).
Most of the saving is in the shallower trees. The partition's tree draws
1.643 mW in place of 1.744 mW, and the top's 1.720 mW in place of 1.927 mW
(*Clock trees by branch*). ``check-ir`` fails if the top's run counts other
than eight times the partition's own power, or if a partition power is typed
into the top's configuration. Beside that basis it gives the case of the
specification's 1.5 mW per register file, 11.91 mW a partition and 102.0 mW
for the block. The static drop is shared as 1% inside each partition and 2%
at the top, and the two add. The figures below come from the release 1.7
run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Result
     - Power assumed
     - Drop, VDD and VSS
   * - partition, its own sign-off
     - its own run, 12.11 mW
     - 0.32%, 0.26%
   * - top, its own sign-off
     - each partition at its own run's power, 103.6 mW
     - 0.96%, 1.16%
   * - top, ``make checks`` (``check-ir``)
     - each partition at its own run's power, 103.6 mW
     - 0.78%, 0.77%
   * - top, ``check-ir``
     - 1.5 mW per register file, 102.0 mW
     - 0.77%, 0.77%
   * - sum of both levels, ``check-ir``
     - each level's own run
     - 1.09%, 1.03%
   * - sum of both levels, ``check-ir``
     - 1.5 mW per register file
     - 1.09%, 1.02%

Every drop is below release 1.6's. There the partition's sign-off read
0.34% and 0.43%, the top's 0.97% and 1.17%, and ``check-ir`` gave 1.01% and
1.03% at the top and summed both levels to 1.35% and 1.46% at each run's
power and to 1.34% and 1.45% at 1.5 mW per register file. The partition's
drop at 1.5 mW per register file (about 0.31% and 0.25%, as the sums use it)
is its sign-off figure scaled with its power, an estimate.

In release 1.6 the partition's VSS drop lay above its VDD drop. At the M5
core straps' offset of 0.3 um the grid generator dropped the first VSS strap
of the pin channel between banks 0 and 1, beside bank 0's halo, and kept its
VDD partner, so the cells at the west end of that channel were fed from
2.7 um away. At 0.45 um the channel keeps three whole pairs of straps, and
the partition's sign-off now reads 0.32% on VDD and 0.26% on VSS. Its worst
VDD drop is at ``_13240_`` (x = 32.2 um, y = 18.1 um) and its worst VSS drop
at the clock buffer ``clkbuf_leaf_1_clk_entry1512`` (x = 68.6 um,
y = 32.9 um). The abstract is unchanged.

The top's own part in ``check-ir`` fell from 1.01% and 1.03% to 0.78% and
0.77%, more than its power explains. Its worst point moved from the clock
buffer ``clkbuf_1_0_0_clk`` in the west strip (y = 177.4 um) to
``rebuffer2168`` and ``load_slew4405``, also in the west strip
(x = 11.5 um, y = 222.2 um). We did not trace that change further, since
the top's tree and its buffers were all placed again.

Sign-off's model joins each hardened partition's whole current at one node at
its centre, while the layout feeds each partition at the 99 crossings a rail,
and ``check-ir`` draws each partition's current at those crossings. Sign-off
finds its worst drop on both rails at the node of ``u_stream7``.
``check-ir`` finds its worst on both rails at the cells above in the west
strip, 0.18 points below sign-off on VDD and 0.39 points below it on VSS.

Clock
-----

``clk`` is the only clock, 1.25 GHz in the functional mode and 100 MHz in
scan shift. Revision D built both trees again for less insertion delay, on
the same placed netlists (*Design plan*, section Clocking). The figures of
both trees, before and after, and the attempts that led to them are in the
run record *Clock trees by branch*.

In the partition a ``BUFx12f`` beside the ``clk`` pin drives the trunk to the
tree and the register files' branches, so the pin's own net is a few
microns long. Each of the 74 logic clock gates stands at the centroid of its
registers and drives them with no buffer behind it, except the three widest
groups, whose gates drive two ``BUFx8`` each. Every register sits five cells
from the pin. In the partition's final report of the release 1.7 run the
registers' mean insertion delay is 211.9 ps at SS and 120.4 ps at FF
(256.8 and 135.8 ps in release 1.6), and their skew is 17.9 ps at both
corners (15.0 and 12.0 ps).

At the top the tree was built again around that partition. It feeds the
partitions' ``clk`` pins at 162.2 to 170.8 ps at SS, and the block's own
2,535 registers, 9 or 10 cells from the pin (10 to 12 in release 1.6), at a
mean of 367.5 ps at SS and 208.2 ps at FF. Flat timing and the top's final
report agree on both figures, where release 1.6 had 422.4 and 237.7 ps. The
tree feeds each partition's ``clk`` pin ahead of the top's registers by about
the partition's own insertion, so that both sides of each partition boundary
see about the same arrival. The chip's tree should feed ``clk`` so that the
block's registers line up with the router's and the PHYs'. The port budgets
below count from the clock at the block's registers, not from the ``clk``
pin. The top's sign-off, which times the partitions on their models, reports
a mean clock arrival of 375.1 ps at SS and 213.9 ps at FF (430.6 and
244.0 ps in release 1.6).

The partition's timing models carry its insertion as the arcs
``max_clock_tree_path`` and ``min_clock_tree_path`` on ``clk``. At the
smallest input slew of their tables they read:

.. list-table:: Clock insertion in the partition's timing models, rising edge (ps)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Latest, release 1.6
     - Latest, release 1.7
     - Earliest, release 1.6
     - Earliest, release 1.7
   * - SS
     - 227.75
     - 218.82
     - 86.19
     - 99.95
   * - TT
     - 164.77
     - 161.46
     - 63.40
     - 72.85
   * - FF
     - 129.54
     - 130.75
     - 50.28
     - 58.03

The latest insertion in place fell by much less than the mean in the
partition's own report. That report drives the ``clk`` pin from the
``BUFx4`` that the partition's constraints put on every input, which on
release 1.6's long pin net took 29.2 ps at SS before the root buffer, and
now takes 4.8 ps before the entry buffer. The model is written without that
driver, since the top drives the pin from its own tree.

The table gives the arrival at each partition's ``clk`` pin from the top's
final report, and the mean arrival at the partition's 3,419 registers from
flat timing.

.. list-table:: Clock arrival at each partition in the release 1.7 run (ps)
   :header-rows: 1

   * - Instance
     - ``clk`` pin, SS
     - ``clk`` pin, FF
     - registers, SS
     - registers, FF
   * - ``u_stream0``
     - 169.6
     - 100.7
     - 382.2
     - 221.5
   * - ``u_stream1``
     - 168.8
     - 99.9
     - 381.1
     - 220.4
   * - ``u_stream2``
     - 168.1
     - 99.1
     - 380.6
     - 219.7
   * - ``u_stream3``
     - 168.7
     - 99.6
     - 381.4
     - 220.5
   * - ``u_stream4``
     - 163.3
     - 95.7
     - 375.8
     - 216.6
   * - ``u_stream5``
     - 162.2
     - 94.7
     - 374.4
     - 215.2
   * - ``u_stream6``
     - 170.7
     - 103.4
     - 383.1
     - 224.0
   * - ``u_stream7``
     - 170.8
     - 103.5
     - 383.3
     - 224.2

So each partition's registers clock between 6.9 and 15.8 ps after the top's
at SS, and between 7.0 and 16.0 ps after them at FF. On the paths across each
boundary, the launching and capturing registers' clocks differ by at most
26.4 ps at SS and 26.0 ps at FF, inside the 40 ps window that flat timing
allows (*Partition port budgets*, Revision D).

Inside the partition the register files are clocked from an earlier branch of
its tree. Each register file has its own ``BUFx12f`` at the north end of its
pin channel, joined to the entry buffer's net after the tree is built, and
both of its port gates (``ICGx8DC``) stand beside that buffer, so the advance
is taken at the register file's clock pin, after the gate. In the
partition's final report of the release 1.7 run those pins are reached at
115.6 to 119.8 ps at SS. They lead the registers that launch into them by
85.3 ps at SS and 45.5 ps at FF, and the registers' mean by 92.1 to 96.3 ps
at SS and 51.0 to 54.7 ps at FF (126.1 to 129.2 ps and 67.9 to 70.6 ps in
release 1.6). The least hold slack at the 320 register file input pins in
the partition's sign-off is 129.1 ps at SS and 34.3 ps at FF, in both modes
(``make -f flow/flow.mk DESIGN=dpoa_stream sram-hold``), against 157.3 and
50.1 ps in release 1.6, since the advance at FF came down into its band of
45 to 55 ps.

The logic's clock gates, 74 in the partition and 11 at the top, stand beside
the registers that they drive. In the partition each gate is the leaf driver
of its group, sized so that its registers see at most 50 ps of clock slew at
SS on estimated wires, and the tree builder feeds it early by the time
behind it. At the top the tree builder balances each gated branch with the
rest of the register tree. Either way a gated register clocks like any
other. Every gate takes its test enable from ``scan_en`` (see *Scan*).

Every top port budget counts from one register, the top register nearest
the mean clock arrival at the top's registers. Its arrival is that of the
block's ``clk`` pin plus about the mean insertion delay. The timer takes the
register's late arrival for the latest delay and its early arrival for the
earliest, and the 5% OCV derate spreads the two apart. For example, a word
on ``rtr_data`` must arrive at most 440 ps after the clock edge reaches the
block's registers, which is 807.5 ps after it reaches ``clk`` at SS by the
mean insertion delay. Sign-off counts it from the late arrival of its
register at SS (``u_demux.irq[0]``, 404.6 ps), so the word is due 844.6 ps
after the edge at ``clk``.

The flow's timer chooses that register as it reads the constraints. Up to
release 1.6 every stage from the clock tree on read them on wires that were
not yet estimated or extracted. On release 1.6's top that chose
``u_link1.mtp[0]``, which clocks 16 ps after the mean at FF once the wires
are extracted, so the flow read the hold of the router and scan inputs 11 to
17 ps better than sign-off. Release 1.6 made up for it with 20 ps of extra
hold margin on the registers that capture those inputs. Every stage from the
tree on now reads the constraints after it has estimated or extracted the
wires, and the extra margin is gone. On release 1.6's top the flow and
sign-off then differed by 1.5 to 3.8 ps on those inputs at FF, which comes
from the two extractions.

The same reading explains the scan outputs' latest figure in the budget
table, 464.8 ps in release 1.5 and 512.8 ps in release 1.6 against a budget
of 550 ps. The top's tree stage padded the paths from the partitions'
``scan_out`` pins to the top's ``scan_out`` ports for hold against a
reference register chosen on bare wires, and the padding delays those paths
at SS too. In the release 1.7 run the figure is 499.9 ps (``scan_out[0]`` at
``u_stream6``), 50.1 ps inside the budget. That path, to the top's
``scan_out[24]``, still passes one hold buffer (``hold3779``, 33.6 ps at SS),
and the path to ``irq[4]`` passes another (``hold5150``, 77.9 ps), although
sign-off finds 91.8 and 84.7 ps of hold at FF on these ports. We did not
trace which round added them.

In the top's sign-off of the release 1.7 run the router inputs keep at least
+98.8 ps of setup at SS (``rtr_valid`` into ``u_demux.r1_valid``, through
one hold buffer) and +9.9 ps of hold at FF (``rtr_data[49]``), where release
1.6 kept +60.9 and +17.1 ps. The top's worst setup, +48.7 ps at SS, is now
a path inside the demux, from ``u_demux.r2_data[15]`` to
``u_demux.g_half[0].r3_in_valid[1]``. Its worst hold, +8.0 ps at FF, is a
scan path from ``u_link0.g_pair[0].pair_data[5]`` to the scan input of
``u_link0.slot_data[4]`` (+8.1 ps in release 1.6).

.. list-table:: Port budgets of the block, and the clock they count from (release 1.7 run, flat timing)
   :header-rows: 1
   :widths: 28 30 21 21

   * - Ports
     - Budget, functional mode
     - Counted from, SS
     - Counted from, FF
   * - ``rtr_*`` inputs
     - arrive at most 440 ps after the clock edge
     - ``clk`` + 367.5 ps
     - ``clk`` + 208.2 ps
   * - ``phy0_*``, ``phy1_*`` outputs
     - 320 ps left outside the block, with a 4 fF load
     - ``clk`` + 367.5 ps
     - ``clk`` + 208.2 ps
   * - ``rst_n``, ``scan_en``, ``scan_in`` inputs
     - arrive at most 400 ps after the clock edge
     - ``clk`` + 367.5 ps
     - ``clk`` + 208.2 ps
   * - ``rtr_ready``, ``irq``, ``scan_out`` outputs
     - 400 ps left outside the block
     - ``clk`` + 367.5 ps
     - ``clk`` + 208.2 ps
   * - every port in scan shift
     - 4 ns, inputs and outputs alike
     - ``clk`` + 367.5 ps
     - ``clk`` + 208.2 ps

Each timer chooses the reference register in its own session. In the
release 1.7 run flat timing took ``spare_link1_pair67_sdfhx1_0`` at SS and
``u_link0.g_lane[2].u_scrambler.state[12]`` at FF, each within 0.1 ps of the
mean. The top's final report took ``u_link1.pending`` at SS. The top's
sign-off took ``u_demux.irq[0]`` at SS and
``u_link1.g_lane[2].u_scrambler.state[13]`` at FF. The hand-off constraints
name their own (see *Constraints*).

The choice shows most on the top's outputs. The path from ``u_demux.irq[4]``
to ``irq[4]`` has the least setup slack of the ``irq`` outputs at SS in all
three timers.

.. list-table:: Setup slack of ``irq[4]`` at SS
   :header-rows: 1
   :widths: 28 32 20 20

   * - Timer
     - Counted from
     - Release 1.6
     - Release 1.7
   * - flat timing
     - early arrival of its reference plus reconvergence credit,
       338.1 + 20.5 ps
     - +56.9 ps
     - +79.0 ps
   * - the top's final report
     - the same, from ``u_link1.pending``, 337.4 + 20.5 ps
     - +66.0 ps
     - +78.3 ps
   * - sign-off
     - late arrival of ``u_demux.irq[0]``, 404.6 ps, no credit
     - +112.6 ps
     - +117.7 ps

Flat timing counts the 400 ps outside the block from the early arrival of
its reference, and gives back the pessimism of the clock path that the
reference shares with the launching register. In release 1.6 the top's final
report read its constraints before the extraction and so counted from
another register. It now reads them after, and lands within 1 ps of flat
timing. Sign-off's timer counts from the late arrival of its reference and
gives no credit, which puts its required time 46 ps after flat timing's. Its
own extraction takes about 7 ps of that back, so the path keeps 38.7 ps more
in sign-off than in flat timing (55.7 ps more in release 1.6). Every figure
meets. The report of ``make checks`` gives no flat figure for ``irq[4]``, so
it was read from a session of ``scripts/flat_timing.tcl`` on the same files
with one ``report_checks`` added, whose report otherwise equals the one of
``make checks``.

The partition's own port budgets, one set for all eight places, are in the
*Partition port budgets* table with the worst flat slack of each port group.
Revisions C and D changed none of them. The top's flow holds them, and flat
timing checks every port of every instance against them at SS and FF in the
release 1.7 run.

Reset
-----

``rst_n`` is active low and may be asserted and released at any time. Inside
the demux it passes a two-stage synchronizer, and the reset then follows the
data pipeline to the partitions and the link assemblers. The minimum reset is
16 cycles of ``rst_n`` low. ``rtr_ready`` is low while any logic behind the
router port is in reset, and the router may transfer a word only in a cycle
in which ``rtr_valid`` and ``rtr_ready`` are both high. Bit 4 of ``ALARM``
and ``ALARM_MASK`` is reset like bits 3:0 (*Ports, registers and behaviour*,
Registers). A gated register group that has a reset value has the registered
reset in its gate's enable, so a reset clocks it whether or not a write
comes, and the minimum reset is the same as before.

Scan
----

The block has 36 scan chains, shifted with ``scan_en`` high at 100 MHz, and
``scan_en`` must be low in functional operation. Chains 4n to 4n+3 pass
through ``u_stream<n>``, from ``scan_in`` to ``scan_out`` of the same index,
and chains 32 to 35 hold the top's own flip-flops. Within each level the
flip-flops are stitched by place after a first placement. Chain k of a
level takes the k-th quarter of its flip-flops counted from the south, runs
east through the lower half of that band and back west through the upper
half, in columns 3 um wide, up one column and down the next, so that it
starts and ends beside the west scan pins. Each chain then takes the first
and the last of its flip-flops on the plain clock, behind no clock gate, as
its head and tail. A partition's timing model leaves a clock gate's delay
out of the arcs of a scan port whose flip-flop sits behind one, and on the
first revision C layouts that put the model about 20 ps off flat timing on
both scan ports (see *The timing models against flat timing*). The kit's
scan flip-flop has only an inverted output, so a chain with an odd number of
flip-flops shifts out the complement of what was shifted in.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flip-flops
     - Shifted out
   * - 4n (n = 0 to 7)
     - 854
     - as shifted in
   * - 4n+1, 4n+2, 4n+3 (n = 0 to 7)
     - 855
     - inverted
   * - 32, 33, 34
     - 633
     - inverted
   * - 35
     - 634
     - as shifted in

The chain lengths and inversions are those that ``make checks`` flushed
through the final netlists of the release 1.7 run, the top's with the
partition's in each place. The partition's chains hold all of its 3,419
flip-flops, its 20 spare flops among them (3,409 in release 1.5, whose
chains held 852 or 853). The top's chains are as in release 1.5 and hold its
28 spare flops. Every clock gate, the register files' port gates
included, takes its test enable from ``scan_en``, so every register and
every register file port clocks during shift. The reset synchronizer's two
stages are in no chain.

Spare cells
-----------

Both levels carry spare cells, so that a late change can be made in metal
alone. They stand in clusters beside the logic that a change is most likely
to touch. A full cluster holds 26 gates, four scan flops and two tie cells,
and a small one five gates, one scan flop and a tie. The cell mix and the
places of the clusters are given in the *Design plan* (section Spare cells).
The floorplan check of ``make checks`` counted these on the final layouts of
the release 1.7 run:

.. list-table::
   :header-rows: 1
   :widths: 14 56 12 18

   * - Level
     - Clusters
     - Cells
     - Area (um2)
   * - partition
     - five full, one over each logic region (register block, loop,
       ingress, secondary store, egress)
     - 160
     - 20.0
   * - top
     - in the west strip, a full one at the demux's R1 and R2 and a small
       one at each R3 and R4. In each assembler's half of the east strip,
       two full ones and a small one at the pair registers of the outer
       pair.
     - 216
     - 26.6

Every spare is placed FIRM, and the gates and ties are marked untouchable,
so no step of placement, repair or routing moved or resized them. Each gate
input and each spare flop's data input is tied low through a tie cell of its
cluster, and each gate output is left open. A spare flop takes ``clk`` from a
leaf of the tree and ``scan_en`` like any other flop, and sits in the chain
that passes it (see *Scan*). No spare is SLVT.

Revisions C and D carry ECO 2 in their RTL, so the 13 spares that release
1.5 used for it are free again, and every spare of both levels is unused. A
metal-only change maps its logic by hand onto the nearest clusters of the
level's routed database, moves the inputs that it uses from the tie nets to
its own nets, and routes only the nets that changed. A flop that it uses
keeps its clock and its place in the chain. The spare flops have no reset,
so where a change needs one it puts a gate in front of the data input. The
run record *ECO 2: truncated packet flag in metal alone* shows such a change
on the partition of release 1.5. The
spares are part of each level's netlist and GDS. A chip flow that flattens
the block must keep them, although their outputs drive nothing. Sign-off
needs no setting for them, and its equivalence and structure checks passed
with them at both levels in the release 1.7 run.

Status and open items
---------------------

Both levels give SIGNOFF PASS on the layouts of the release 1.7 run, the
partition with 28 checks passed and the top with 29. Every check of
``make checks`` passes on those layouts, and each fails, as it must, on its
bad inputs (``make checks-fail``). The one real mutant survivor of release 1.6,
the top's shadow table gate enable with its reset term inverted, is now
killed by the top bench's ``table_reset`` run (*Mutant survivors*, Revision
D). The 20 ps of extra hold margin on the router and scan inputs is gone
(see *Clock*), and the model's 11.1 ps offset on ``scan_out`` in release 1.6
was the model check's own (see *The timing models against flat timing*).

Three targets of revision D are missed. Each stands in ``signoff/pending``
with its figure, and none keeps sign-off from passing:

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Item
     - Release 1.7
     - Target
   * - ``partition_sram_clock_pins``
     - register file clock pins reached at 115.6 to 119.8 ps at SS
     - at most 110 ps
   * - ``partition_register_skew``
     - skew among the partition's registers 17.9 ps at SS and at FF
     - no more than release 1.6's 15.0 and 12.0 ps
   * - ``top_earliest_margins``
     - earliest budget margins at FF of 18.8 ps (``in_*``), 16.7 ps
       (``cfg_*``), 21.9 ps (``rst_n``), 12.7 ps (``out_req``) and 16.3 ps
       (``scan_in``)
     - no less than release 1.6's 26.7, 24.4, 35.4, 24.8 and 27.9 ps

Every port is still within its budget at both corners (*Partition port
budgets*, Revision D). The attempts on each item are in *Clock trees by
branch*.

These weaknesses still hold:

* The register files are black boxes in the GDS and rest on a typical-only
  timing and power view, so every power and IR figure, and every path that
  starts or ends at a register file, is an estimate (see *Estimates*).
* The static IR drop of both levels is judged at each run's own power and,
  in ``check-ir``, also at the specification's 1.5 mW per register file. The
  partition's drop at that power is its sign-off figure scaled, an
  estimate.
* In scan shift ``check_setup`` leaves 2,749 endpoints of the partition and
  1,134 of the top untimed behind gated clocks. Sign-off times them.
* Two mutant survivors remain, one at each level. Both were read against the
  RTL as changing no output, and no proof was run for them (*Mutant
  survivors*, Revision D).
* The top's outputs keep different setup slack in each timer, since each
  counts from its own reference register (+79.0 ps on ``irq[4]`` in flat
  timing and +117.7 ps in sign-off, see *Clock*). Every figure meets.
* The paths to the top's ``scan_out[24]`` and ``irq[4]`` pass hold buffers
  that their hold slack does not need (see *Clock*). We did not trace which
  round added them.
