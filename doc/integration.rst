Integration notes
=================

``dpoa_top`` is handed to chip integration as a hard block with its own
power mesh up to M9. Inside it, the eight copies of ``dpoa_stream`` are hard
blocks too, each with its own abstract and timing views. This note gives what
the chip needs to place the block, power it, clock it, reset it and test it.
Ports and their behaviour are specified in *Ports, registers and behaviour*,
and the floorplan and budgets in the *Design plan*.

Release 1.6 is revision C, which is release 1.5 built again for less power
(*Design plan*, section Revision C: power recovery). The truncated packet
flag of ECO 2, bit 4 of ``ALARM`` and ``ALARM_MASK`` (*Ports, registers and
behaviour*, sections Registers and Ingress), now stands in the RTL, where
release 1.5 made it in metal on revision B's partition. Each port of each
register file is clocked through its own clock gate, enabled by the port's
own enable, and register groups that seldom load sit behind 24 logic clock
gates in the partition and 11 at the top. Both levels were laid out again on
release 1.5's floorplan, outline, pins and spare clusters, so both LEFs are
byte for byte those of release 1.5, and so of release 1.3. There is one
partition layout, which the top places eight times.

Nothing that is seen at the block's pins changes against release 1.5. Bit 4
of ``ALARM_MASK`` is 0 after reset, so ``irq[n]`` also rises when
``u_stream<n>`` sees a truncated packet, as in release 1.5. The chip's wiring
to the block can stay as it is. The block draws less: 104.7 mW in the top's
sign-off of the release 1.6 run, where release 1.5 took 113.2 mW with each
partition at the specification's 1.5 mW per register file (see *Power*).

Release 1.5 can still be rebuilt from its commit, faabeef, release 1.4 from
5586f1f and release 1.3 from 4af7dd1.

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
release 1.6 run are each byte for byte those of the release 1.5 run (compared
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

The register differs by corner and by mode. In the release 1.6 run the
files name the clock pins of these registers:

.. list-table:: Reference registers of the hand-off constraints (release 1.6 run)
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Level
     - Mode
     - SS
     - TT
     - FF
   * - partition
     - ``func``
     - ``u_ebuf.wr_row_pair1[0]``
     - ``u_ebuf.pair1_data[17]``
     - ``u_sdp_store.g_word[23].hi_half[26]``
   * - partition
     - ``shift``
     - ``u_ingress.s2_data[52]``
     - ``u_ingress.m_stamp_new``
     - ``u_dpll.u_mult_p.partial[3][10]``
   * - top
     - ``func``
     - ``u_link1.active_stream[67]``
     - ``u_link1.frame_data[50]``
     - ``u_demux.r1_data[9]``
   * - top
     - ``shift``
     - ``u_link1.g_lane[2].u_scrambler.lane_out[3]``
     - ``u_link1.g_lane[3].u_scrambler.state[4]``
     - ``u_demux.g_pair[0].r4_rst_n``

Every file names another register than in release 1.5, since both layouts
are new. Among 3,419 registers of the partition the one nearest the mean can
move with any change in the extracted wires. The top's files now name one
register for each mode, as the partition's always have. In scan shift the
timer passes no edge through a clock gate whose test enable is held high (see
*Checks*), so the registers behind the top's new gates drop out of the mean
in that mode.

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

These checks ran in ``make checks`` on the layouts of the release 1.6 run.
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
       constraints as well (1,600 and none in release 1.5). A clock gate
       whose test enable is held high passes no edge in OpenSTA, so the scan
       inputs of the flops behind it are left untimed, and revision C has
       more such flops. Sign-off times those paths.
   * - partition models, SS and FF
     - ``make -f flow/flow.mk DESIGN=dpoa_top check-model``, below
     - within 4.1 ps of flat timing on every data port group, and within
       5.5 ps on the scan ports at FF. On ``scan_out`` at SS the model is
       11.1 ps optimistic.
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
       equals release 1.5's byte for byte.
   * - top LEF and GDS
     - the top's LEF is read by nothing in this project. Sign-off's DRC and
       LVS judge the GDS.
     - DRC and LVS pass in the top's whole sign-off run. The LEF equals
       release 1.5's byte for byte and is not checked otherwise.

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

On the layouts of the release 1.6 run it gives, worst over the group's ports,
in ps:

.. list-table:: Flat timing, the model and their difference, worst over the eight instances
   :header-rows: 1
   :widths: 34 22 22 22

   * - Port group
     - SS setup
     - SS hold
     - FF hold
   * - ``in_valid``, ``in_sop``, ``in_eop``, ``in_data``
     - 142.1, 144.8, +2.7
     - 138.9, 135.2, -3.7
     - 58.5, 56.4, -2.1
   * - ``cfg_*``
     - 109.9, 112.7, +2.8
     - 139.0, 135.3, -3.7
     - 62.3, 60.2, -2.1
   * - ``rst_n``
     - 214.4, 217.1, +2.7
     - 154.6, 149.7, -4.9
     - 72.9, 68.9, -4.0
   * - ``out_req``
     - 278.8, 281.6, +2.8
     - 183.7, 179.9, -3.8
     - 80.3, 77.8, -2.5
   * - ``out_valid``, ``out_sec``, ``out_ctrl``, ``out_last``, ``out_data``
     - 170.7, 166.7, -4.0
     - 156.1, 158.8, +2.7
     - 79.2, 81.1, +1.9
   * - ``alarm``
     - 311.8, 307.7, -4.1
     - 187.4, 190.2, +2.8
     - 86.5, 88.5, +2.0
   * - ``scan_en``, ``scan_in``
     - untimed
     - 141.1, 137.6, -3.5
     - 51.6, 49.9, -1.7
   * - ``scan_out``
     - 88.9, 84.4, -4.5
     - 91.2, 94.0, +2.8
     - 44.0, 45.6, +1.6

A positive difference is optimism of the model. The model is at most 2.8 ps
optimistic and at most 4.9 ps pessimistic (``rst_n`` hold at SS). That is far
inside the least slack of any group. Scan inputs take no setup check in the
functional mode.

The scan ports need care, because a partition's timing model leaves a clock
gate's delay out of the arcs of a scan port whose first or last flip-flop
sits behind a gate. On the first revision C layouts the stitch by place took
no account of the gates, and the model was 19.5 ps optimistic on the hold of
``scan_in`` and 23.4 ps pessimistic on that of ``scan_out`` at FF, the same
on all four chains. Every chain now begins and ends at a flip-flop on the
plain clock (see *Scan*), and both levels were laid out again. On those
layouts the model is 1.7 ps pessimistic on the hold of ``scan_in`` and 1.6 ps
optimistic on that of ``scan_out`` at FF.

In the release 1.6 run the check read the model 11.1 ps optimistic on the
setup of ``scan_out`` at SS (100.0 against 88.9 ps, both at ``u_stream2``),
and 5.5 and 3.6 ps off on the scan ports' hold at FF. The model was not the
cause. The check read the top's constraints before its SPEF, so the top's
reference register was chosen on clock arrivals without wires. At SS it was
the spare flop ``spare_demux_r3_south_sdfhx1_0``, whose early clock arrival on
the extracted wires is 399.4 ps, where flat timing counts from
``u_link1.shadow_owned[37]`` at 391.1 ps. The spare's clock also shares the
top's tree with ``u_stream2`` down to ``clkbuf_1_0_0_clk``, so the path got
14.7 ps of reconvergence credit where flat timing gives 7.4 ps. Every
``scan_out`` path thus had 15.6 ps more required time in the model's run. The
model's own arc is 4.5 ps pessimistic on that path, 3.1 ps of it at the top's
clock buffer ahead of ``u_stream2/clk``, which drives the model's pin
capacitance in place of the partition's clock net. Even with the SPEF read
first, the check's own session picks another register than flat timing
(``u_link1.shadow_owned[48]`` for ``[37]``), so the check now takes flat
timing's. The release 1.5 layouts read -4.7 ps there in the same check, where
that release's record gave +3.3 ps.

The model needs no change. Written again from the partition of the release
1.6 run, the slow model equals the release's byte for byte, and it stays the
same when the SPEF is read ahead of the constraints or the scan outputs'
latest budget is changed, since the model carries no port delay and no
reference register. The top's final reports and its sign-off still count the
top's budgets from registers of their own, so their slack on ``scan_out`` and
``irq`` differs from flat timing's by that register's clock (see *Clock*).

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
are from the top's LEF, which is release 1.3's in releases 1.4 and 1.5 and
in the release 1.6 run alike.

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
release 1.6 run the partition takes 12.22 mW in its own sign-off, of which
6.02 mW is its logic and 6.20 mW its four register files at their Liberty
figure. A register file port now takes a clock edge only when it is enabled,
so each register file draws about 1.55 mW on the workload, where release 1.5
drew 6.87 mW. The top's sign-off takes each partition at its own run's
12.22 mW, read from the partition's sign-off run, and no partition power is
typed into ``signoff/dpoa_top.toml``. So the block takes 104.7 mW, of which
6.95 mW is the top's own cells and 97.78 mW the eight partitions.
``check-ir`` fails if the top's run counts other than eight times the
partition's own power, or if a partition power is typed into the top's
configuration. Beside that basis it gives the case of the specification's
1.5 mW per register file, 12.02 mW a partition and 103.1 mW for the block.
The static drop is shared as 1% inside each partition and 2% at the top, and
the two add. The figures below come from the release 1.6 run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Result
     - Power assumed
     - Drop, VDD and VSS
   * - partition, its own sign-off
     - its own run, 12.22 mW
     - 0.34%, 0.43%
   * - top, its own sign-off
     - each partition at its own run's power, 104.7 mW
     - 0.97%, 1.17%
   * - top, ``make checks`` (``check-ir``)
     - each partition at its own run's power, 104.7 mW
     - 1.01%, 1.03%
   * - top, ``check-ir``
     - 1.5 mW per register file, 103.1 mW
     - 1.01%, 1.03%
   * - sum of both levels, ``check-ir``
     - each level's own run
     - 1.35%, 1.46%
   * - sum of both levels, ``check-ir``
     - 1.5 mW per register file
     - 1.34%, 1.45%

Each partition now draws about a third of its former power, and every drop
is below release 1.5's but one. In the release 1.5 run the partition's
sign-off read 0.70% and 0.65% at 34.54 mW, the top's 1.09% and 1.25% with
each partition at a typed-in 13.06 mW, and ``check-ir`` summed both levels to
1.37% and 1.32% at 1.5 mW per register file and to 2.32% and 1.94% at the
Liberty's power. The exception is the sum on VSS at 1.5 mW per register
file, 1.45% against 1.32%. The top's part fell from 1.07% to 1.03%, but the
partition's part rose from 0.25% to 0.43%, its sign-off drop on VSS, which
now lies at the clock buffer ``clkbuf_leaf_5_clk`` and exceeds its 0.34% on
VDD. We did not trace that rise. The sum stays well inside the 3% limit.
With the ports gated, the register files' Liberty power on the workload
comes close to the specification's 1.5 mW, so the two cases now differ by
0.01 points. The partition's drop at 1.5 mW per register file
(about 0.33% and 0.43%, as the sums use it) is its sign-off figure scaled
with its power, an estimate.

Sign-off's model joins each hardened partition's whole current at one node at
its centre, while the layout feeds each partition at the 99 crossings a rail,
and ``check-ir`` draws each partition's current at those crossings. Sign-off
finds its worst VDD drop at the clock buffer ``clkbuf_1_0_0_clk`` in the
top's west strip and its worst VSS drop at the node of ``u_stream7``.
``check-ir`` finds its worst on both rails in the west strip beside that
buffer (x = 12.4 um, y = 177.4 um), 0.04 points above sign-off on VDD and
0.14 points below it on VSS.

Clock
-----

``clk`` is the only clock, 1.25 GHz in the functional mode and 100 MHz in
scan shift. The top's tree was built again for revision C. It is deeper than
release 1.5's, 12 levels in place of 9, and its registers clock about 50 ps
later at SS. The partitions' own insertion delay grew by 40 ps behind their
clock gates (256.8 ps mean at SS in the partition's final report, against
217.0 ps), while the partitions' ``clk`` pins are still fed at about 209 ps,
as in release 1.5, so the top's own registers moved later by about that
delay (*Power of revision C*, Top). In the release 1.6 run the tree gives the
block's own 2,535 registers a mean insertion delay of 422.4 ps at SS and
237.7 ps at FF (flat timing and the top's final report agree), where release
1.5 had 371.9 and 206.4 ps. It feeds
each partition's ``clk`` pin ahead of them by the partition's own insertion,
so that both sides of each partition boundary see about the same arrival.
The timing models carry these delays. The chip's tree should feed ``clk`` so
that the block's registers line up with the router's and the PHYs'. The port
budgets below count from the clock at the block's registers, not from the
``clk`` pin. The top's sign-off, which times the partitions on their models,
reports a mean clock arrival of 430.6 ps at SS and 244.0 ps at FF.

The table gives the arrival at each partition's ``clk`` pin from the top's
final report, and the mean arrival at the partition's 3,419 registers from
flat timing.

.. list-table:: Clock arrival at each partition in the release 1.6 run (ps)
   :header-rows: 1

   * - Instance
     - ``clk`` pin, SS
     - ``clk`` pin, FF
     - registers, SS
     - registers, FF
   * - ``u_stream0``
     - 209.4
     - 116.5
     - 431.4
     - 240.5
   * - ``u_stream1``
     - 210.0
     - 117.1
     - 433.4
     - 240.9
   * - ``u_stream2``
     - 207.9
     - 115.1
     - 430.8
     - 238.5
   * - ``u_stream3``
     - 211.7
     - 118.0
     - 433.7
     - 242.2
   * - ``u_stream4``
     - 212.7
     - 119.3
     - 433.6
     - 242.2
   * - ``u_stream5``
     - 211.5
     - 118.6
     - 435.9
     - 240.9
   * - ``u_stream6``
     - 207.4
     - 118.7
     - 429.2
     - 242.6
   * - ``u_stream7``
     - 211.2
     - 122.7
     - 433.2
     - 246.7

So each partition's registers clock between 6.8 and 13.5 ps after the top's
at SS, and between 0.8 and 9.0 ps after them at FF. On the paths across each
boundary, the launching and capturing registers' clocks differ by at most
26.4 ps at SS and 18.3 ps at FF, inside the 40 ps
window that flat timing allows (*Partition port budgets*, Revision C).

Inside the partition the register files are clocked from an earlier branch of
its tree. Each port of a register file has its own clock gate, and both gates
of a register file stand on that branch beside its pair's buffer, so the
advance is taken at the register file's clock pin, after the gate. In the
partition's final report of the release 1.6 run those pins lead the
registers that launch into them by 119.0 ps at SS and 61.9 ps at FF, and the
registers' mean by 126.1 to 129.2 ps at SS and 67.9 to 70.6 ps at FF (80 to
84 ps and 49 to 52 ps in release 1.5). The least hold slack at the 320
register file input pins in the partition's sign-off is 157.3 ps at SS and
50.1 ps at FF, in both modes (``make -f flow/flow.mk DESIGN=dpoa_stream
sram-hold``). Read from release 1.5's sign-off run in the same way, it was
115.9 and 36.1 ps.

The logic's clock gates, 24 in the partition and 11 at the top, stand beside
the registers that they drive, and the tree builder balances each gated branch
with the rest of the register tree, so a gated register clocks like any other.
Every gate takes its test enable from ``scan_en`` (see *Scan*).

Every top port budget counts from one register, the top register nearest
the mean clock arrival at the top's registers. Its arrival is that of the
block's ``clk`` pin plus about the mean insertion delay. The timer takes the
register's late arrival for the latest delay and its early arrival for the
earliest, and the 5% OCV derate spreads the two apart. For example, a word
on ``rtr_data`` must arrive at most 440 ps after the clock edge reaches the
block's registers, which is 862.4 ps after it reaches ``clk`` at SS by the
mean insertion delay. Sign-off counts it from the late arrival of its
register at SS, 462.3 ps, so the word is due 902.3 ps after the edge at
``clk``.

The router inputs are padded for hold only on extracted wires. In that round
the 70 registers that capture the router and scan inputs get 20 ps more hold
margin than the rest (``HOLD_INPUT_MARGIN`` in ``flow/dpoa_top/config.mk``),
because sign-off counts those inputs from another register than the flow's
timer and read their hold about 22 ps worse on the first revision C top. In
the top's sign-off of the release 1.6 run the router inputs' least setup
slack at SS is +60.9 ps (``rtr_data[1]`` into ``u_demux.r1_data[1]``),
which is also the top's worst setup, and their least hold slack at FF is
+17.1 ps (``rtr_data[12]``). That setup path passes two hold buffers, about
164 ps at SS. In release 1.5 the router inputs kept +126.0 ps of setup and the
top's worst setup path, inside ``u_link0``, +109.6 ps. The top's worst hold,
+8.1 ps at FF, is a scan path from ``u_link1.shadow_owned[6]`` to the scan
input of ``u_link1.mtp[7]`` (+5.0 ps on ``rtr_data[50]`` in release 1.5).

.. list-table:: Port budgets of the block, and the clock they count from (release 1.6 run, flat timing)
   :header-rows: 1
   :widths: 28 30 21 21

   * - Ports
     - Budget, functional mode
     - Counted from, SS
     - Counted from, FF
   * - ``rtr_*`` inputs
     - arrive at most 440 ps after the clock edge
     - ``clk`` + 422.4 ps
     - ``clk`` + 237.7 ps
   * - ``phy0_*``, ``phy1_*`` outputs
     - 320 ps left outside the block, with a 4 fF load
     - ``clk`` + 422.4 ps
     - ``clk`` + 237.7 ps
   * - ``rst_n``, ``scan_en``, ``scan_in`` inputs
     - arrive at most 400 ps after the clock edge
     - ``clk`` + 422.4 ps
     - ``clk`` + 237.7 ps
   * - ``rtr_ready``, ``irq``, ``scan_out`` outputs
     - 400 ps left outside the block
     - ``clk`` + 422.4 ps
     - ``clk`` + 237.7 ps
   * - every port in scan shift
     - 4 ns, inputs and outputs alike
     - ``clk`` + 422.4 ps
     - ``clk`` + 237.7 ps

Each timer chooses the reference register in its own session, and in the
release 1.6 run they chose different ones. Flat timing took
``u_link1.shadow_owned[37]`` at SS and ``u_demux.r1_data[9]`` at FF, at
422.4 and 237.8 ps against means of 422.4 and 237.7 ps. The top's sign-off
took ``u_link1.active_stream[26]`` at SS, with a late arrival of 462.3 ps,
and ``u_demux.g_pair[1].r4_data[2]`` at FF. The hand-off constraints name
their own (see *Constraints*). The choice shows most on the top's outputs.
The path from ``u_demux.irq[4]`` to ``irq[4]`` keeps +56.9 ps at SS in flat
timing, the least setup slack of a path that ends in the top there, +66.0 ps
in the top's final report and +112.6 ps in sign-off. Each counts the 400 ps
outside the block from its own register. We did not trace the difference
further. Every figure meets.

The partition's own port budgets, one set for all eight places, are in the
*Partition port budgets* table with the worst flat slack of each port group.
Revision C changed none of them. The top's flow holds them, and flat timing
checks every port of every instance against them at SS and FF in the release
1.6 run.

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
through the final netlists of the release 1.6 run, the top's with the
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
the release 1.6 run:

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

Revision C carries ECO 2 in its RTL, so the 13 spares that release 1.5 used
for it are free again, and every spare of both levels is unused. A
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
with them at both levels in the release 1.6 run.

Status and open items
---------------------

Both levels give SIGNOFF PASS in the release 1.6 run. Every check of
``make checks`` passes on its layouts, and each of these checks fails, as it
must, on its bad inputs. Two checks failed on the first revision C layouts.
The top's floorplan check reported the 28 spare flops of the top as not
clocked from ``clk``, because it did not follow the tree through inverting
clock cells, which that layout's tree used. It was corrected and passed on
the same layout. The model check passed, but showed the partition's model
about 20 ps off flat timing on both scan ports at FF, so the chains were
stitched again to begin and end on the plain clock and both levels were laid
out again (see *Scan*). The run record *Release 1.6 run* lists what failed
along the way.

The static IR drop of both levels is judged at each run's own power and, in
``check-ir``, also at the specification's 1.5 mW per register file. The
register files are black boxes in the GDS and rest on a typical-only timing
and power view, as described under *Estimates*. The partition's timing model
is 11.1 ps optimistic on the scan outputs' setup at SS, which we did not
explain (see *The timing models against flat timing*). The top's own output
``irq[4]`` keeps 56.9 ps of setup at SS in flat timing and 112.6 ps in
sign-off, each counted from its own reference register (see *Clock*).
