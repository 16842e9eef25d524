Integration notes
=================

``dpoa_top`` is handed to chip integration as a hard block with its own
power mesh up to M9. Inside it, the eight copies of ``dpoa_stream`` are hard
blocks too, each with its own abstract and timing views. This note gives what
the chip needs to place the block, power it, clock it, reset it and test it.
Ports and their behaviour are specified in *Ports, registers and behaviour*,
and the floorplan and budgets in the *Design plan*.

Release 1.5 is revision B with ECO 2, the truncated packet flag, which is bit
4 of ``ALARM`` and ``ALARM_MASK`` (*Ports, registers and behaviour*, sections
Registers and Ingress). Revision B is the design of release 1.4, which has
the alarm mask in its RTL and spare cells in both layouts. ECO 2 was made in
metal alone on revision B's routed partition, from its spare cells, and is
planned in the *Design plan* (section ECO 2: truncated packet flag). No cell
was added, removed, moved or resized. 27 nets were routed again on M2 to M4,
and V4 and every layer above it are as in revision B. The partition's LEF is
revision B's byte for byte, and so release 1.3's. The top was not laid out
again: its DEF is release 1.4's byte for byte, and its GDS differs from
release 1.4's only inside the partition's cell. There is one partition
layout, which the top places eight times.

At the block's pins the one change is on ``irq``. Bit 4 of ``ALARM_MASK``
is 0 after reset, so ``irq[n]`` now also rises when ``u_stream<n>`` sees a
truncated packet. Software that does not want this event sets the mask bit.

Release 1.4 can still be rebuilt from its commit, 5586f1f, and release 1.3
from 4af7dd1.

Views
-----

``make`` builds revision B's partition in ``build/dpoa_stream``, then ECO 2
on its routed database in ``build/dpoa_stream_eco2``, then the top in
``build/dpoa_top``. The hand-off views of the partition are the ECO's, in
``build/dpoa_stream_eco2/views/``. Its Liberty files, netlist, SPEF, GDS and
constraints are written again from the ECO's layout, and its LEF comes out
byte for byte as revision B's. The top's views are in
``build/dpoa_top/views/``. All are written from the final stage of that
layout, and the final DEF stays beside that stage's database as
``6_final.def``. Nothing built is committed. Times are in ps and loads in fF,
in the constraints and in the Liberty files. In the table, ``NAME`` is
``dpoa_stream`` or ``dpoa_top``.

Revision B's partition is still built and signed off, because it is the
ECO's start, but its views in ``build/dpoa_stream/views/`` are not handed
off. The top's layout is built around its abstract and budget views (see
*Partition port budgets*), which ECO 2 leaves as they were. The top's final
reports, its sign-off, its GDS merge and the checks below take the ECO
partition.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - File
     - Corner or mode
     - Made by
   * - ``NAME.gds``
     - all
     - KLayout, which merges ``6_final.def`` with the kit's cell layouts and,
       at the top, with the ECO partition's GDS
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
``scripts/pins_from_lef.tcl``). In the release 1.5 run the LEFs of revision
B's partition, of the ECO partition and of the top are each byte for byte
those of release 1.3. Outlines, pins and budgets are as they were, and the
chip's wiring to the block can stay as it is.

Constraints
~~~~~~~~~~~

The committed constraints source sign-off's helper and give each port budget
against the register nearest the mean clock arrival (``at_mean_arrival``),
which only a timer that sees the built tree can find. The written files hold
the budgets as numbers, each with that register's clock pin as
``-reference_pin``, and source nothing, so any timer reads them with the
views alone. The head of each file names its register.

The register differs by corner and by mode. In the release 1.5 run the
files name the clock pins of these registers:

.. list-table:: Reference registers of the hand-off constraints (release 1.5 run)
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Level
     - Mode
     - SS
     - TT
     - FF
   * - partition
     - ``func``
     - ``u_sdp_store.g_word[0].lo_half[19]``
     - ``u_ebuf.wr_data_pair0[35]``
     - ``u_dpll.integ[11]``
   * - partition
     - ``shift``
     - ``u_ingress.m_stamp[1]``
     - ``u_dpll.u_mult_q.partial[0][17]``
     - ``u_ingress.m_stamp[14]``
   * - top
     - ``func``, ``shift``
     - ``u_link1.g_pair[0].pair_data[1]``
     - ``u_link0.active_owned[5]``
     - ``u_link1.g_lane[0].u_scrambler.state[1]``

The ECO kept the partition's clock tree, and its final report gives the
clock arrivals of revision B's. Even so, each of the six partition files
names another register than revision B's files of the same run, which name
those of release 1.4. Among 3,409 registers the one nearest the mean can move
with any change in the extracted wires. The top's files name the same
registers as in release 1.4, on the same layout.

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

These checks ran in ``make checks`` on the layouts of the release 1.5 run.
Other checks read the same files under their stage names (``6_final.gds``,
``6_final.v``, ``6_final.spef``), of which the views are copies.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - View
     - Check
     - Result
   * - constraints
     - ``make -f flow/flow.mk DESIGN=NAME check-views`` (with ``ECO=eco2``
       for the ECO partition) reads each file back alone in a fresh OpenROAD
       session with ``NAME.v``, ``NAME.spef``, the LEFs and the corner's
       Liberty. It fails on a command that is not SDC (``source`` among
       them), a Tcl variable or substitution, a port delay without a
       reference pin, a read error, a ``check_setup`` report other than the
       committed constraints' own, or a worst setup or hold slack more than
       0.05 ps from the one that the committed constraints gave when the file
       was written. ``check-views-fails`` sees it fail on the committed
       constraints and on a written file without its reference pins.
     - all 12 hand-off files pass, and so do revision B's six. ``check_setup``
       is clean, but for the partition in scan shift, where it reports 1,600
       unconstrained endpoints with the committed constraints as well. A
       clock gate whose test enable is held high passes no edge in OpenSTA,
       so the scan inputs that the flops behind it feed are left untimed.
       Sign-off times those paths.
   * - partition models, SS and FF
     - ``make -f flow/flow.mk DESIGN=dpoa_top check-model``, below
     - within 5.3 ps of flat timing on every port group
   * - partition model, TT, and the top's models
     - read by nothing in this project
     - not checked
   * - netlists and SPEF
     - ``check-views`` reads them. ``check-flat`` reads the same files and
       fails on a driver of a loaded net without parasitics.
     - flat timing met at SS and FF in all eight instances
   * - partition LEF and GDS
     - the LEF of revision B's partition is read by every stage of the
       top's flow, and the ECO's GDS by the top's GDS merge. The ECO's own
       sign-off judges its GDS, and the top's sign-off reads the ECO's LEF
       and GDS and judges the merged GDS.
     - DRC and LVS pass in the whole sign-off runs of the ECO partition and
       the top. The two LEFs are equal byte for byte.
   * - top LEF and GDS
     - the top's LEF is read by nothing in this project. Sign-off's DRC and
       LVS judge the GDS. ``make -f flow/flow.mk DESIGN=dpoa_top
       check-gds-eco`` merges the top's DEF once more with revision B's
       partition and compares the two GDS files cell by cell
       (``scripts/gds_compare.py``). It fails on a difference outside the
       partition's cell.
     - DRC and LVS pass in the top's whole sign-off run. ``check-gds-eco`` compared 254 cells and found only ``dpoa_stream`` changed, on M2 to M4 and their vias. The LEF
       is not checked.


The timing models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``check-model`` times the top on the partition's slow and fast models, as the
top's final reports and its sign-off do, on the top's ``6_final.odb`` and
SPEF. It compares the worst slack at each partition port over the eight
instances with what ``check-flat`` found there with both netlists and their
parasitics, setup at SS and hold at FF, and fails where the model passes a
port that flat timing fails. Both read the ECO partition's files. Its tables
are ``build/checks/dpoa_top/model_vs_flat_{slow,fast}.tsv``. In the release
1.5 run it gave, worst over the group's ports, in ps:

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Port group
     - SS setup, flat
     - model
     - difference
     - FF hold, flat
     - model
     - difference
   * - ``in_valid``, ``in_sop``, ``in_eop``, ``in_data``
     - 149.9
     - 153.3
     - +3.4
     - 54.5
     - 52.0
     - -2.5
   * - ``cfg_*``
     - 141.8
     - 145.2
     - +3.4
     - 56.0
     - 53.4
     - -2.6
   * - ``rst_n``
     - 235.7
     - 239.2
     - +3.5
     - 63.6
     - 61.0
     - -2.6
   * - ``out_req``
     - 383.0
     - 386.4
     - +3.4
     - 50.7
     - 48.2
     - -2.5
   * - ``out_valid``, ``out_sec``, ``out_ctrl``, ``out_last``, ``out_data``
     - 239.9
     - 235.1
     - -4.8
     - 75.1
     - 77.1
     - +2.0
   * - ``alarm``
     - 240.9
     - 235.6
     - -5.3
     - 81.3
     - 83.4
     - +2.1
   * - ``scan_en``, ``scan_in``
     - untimed
     - untimed
     -
     - 55.8
     - 55.6
     - -0.2
   * - ``scan_out``
     - 121.9
     - 125.2
     - +3.3
     - 45.0
     - 44.0
     - -1.0

A positive difference is optimism of the model. On the data ports the model
is 3.4 to 3.5 ps optimistic on the inputs at SS and 2.0 to 2.1 ps on the
outputs at FF, and pessimistic by 4.8 to 5.3 ps on the outputs at SS and 2.5
to 2.6 ps on the inputs at FF. That is far inside the least slack of any
group. ECO 2 moved two rows against release 1.4. ``alarm`` at SS lost 103.5
ps in flat timing (344.4 to 240.9 ps), because it now passes an inverter and
an OAI21 in the register block's spare cluster, and ``rst_n`` lost 15.1 ps
(250.8 to 235.7 ps), because the reset term that it drives into the flags now
also reaches the new flag in the cluster. The other
rows moved by 0.1 ps at most. The scan rows agree to 3.3 ps at SS and 1.0 ps
at FF. On ``scan_out`` at SS the model finds its worst in ``u_stream7`` and
flat timing in ``u_stream4``. These paths end at the top's ``scan_out``
ports, whose budgets count from the top register nearest the mean clock
arrival, and the model's run and flat timing each choose that register in
their own session (see *Clock*). On the first top layout of revision B, whose
pins the flow had placed, the model gave ``scan_out`` at SS 15.0 ps less
slack than flat timing. We did not trace that difference, and it is gone on
the final layout. Scan inputs take no setup check in the functional mode.

Estimates
~~~~~~~~~

The 32 register files (``fakeregfile_128x64``) have no layout in the kit.
They are empty cells in both GDS files, and the chip must put the real
macro's layout in their place before DRC and LVS of the chip. Their timing is
the kit's typical view, derated by 10% at every corner, so each figure that
rests on it is an estimate: the slack of every path that starts or ends at a
register file, inside the partition, at every corner, and the load of their
clock pins on the partition's clock trunk, which the insertion delay at SS
and FF takes from the typical view too. ``check-views`` found no port path of
the ECO partition that reaches a register file, so the port arcs of the
partition's models, the top's timing on them and the comparison above do not
rest on that view.

Outline and pins
----------------

The block is 147.312 x 561.6 um, class BLOCK, with signal routing on M1 to
M7 and the supply mesh on M8 and M9. Its abstract obstructs M1 to M9 over
the whole outline, so the chip routes nothing across it. The stream
partitions stand in one column, ``u_stream0`` at the south. The places below
are from the top's LEF, which is release 1.3's in release 1.4 and in the
release 1.5 run alike.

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
(``[power] sources`` in ``signoff/dpoa_stream.toml`` and
``signoff/dpoa_stream_eco2.toml``, generated from the top's grid by
``make -f flow/flow.mk DESIGN=dpoa_top supply-points``).

Power is counted at TT with the activity of each level's own sustained bench
run. In the release 1.5 run the ECO partition takes 34.54 mW in its own
sign-off (34.53 mW for revision B's in the same run), of which 27.48 mW is
its four register files at the 6.87 mW that their Liberty view gives. At that
power the block takes 285.0 mW in all, 8.74 mW of it the top's own cells
(``check-ir``). The specification assumes 1.5 mW per register file, which
brings a partition to 34.54 - 27.48 + 4 x 1.5 = 13.06 mW and the block to
113.2 mW in the top's sign-off (104.48 mW of it the eight partitions). The
top's sign-off takes each partition at that figure (``power.macro_mw`` in
``signoff/dpoa_top.toml``), and ``check-ir`` fails if the figure there
strays by more than 0.05 mW from the one derived from the ECO partition's own
sign-off run. The static drop is shared as 1% inside each partition and 2% at
the top, and the two add. The figures below come from the release 1.5 run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Result
     - Power assumed
     - Drop, VDD and VSS
   * - ECO partition, its own sign-off
     - Liberty, 34.54 mW
     - 0.70%, 0.65%
   * - top, its own sign-off
     - 1.5 mW per register file, 113.2 mW
     - 1.09%, 1.25%
   * - top, ``make checks`` (``check-ir``)
     - Liberty, 285.0 mW
     - 1.62%, 1.30%
   * - top, ``check-ir``
     - 1.5 mW per register file, 113.2 mW
     - 1.11%, 1.07%
   * - sum of both levels, ``check-ir``
     - Liberty
     - 2.32%, 1.94%
   * - sum of both levels, ``check-ir``
     - 1.5 mW per register file
     - 1.37%, 1.32%

Every drop is that of release 1.4 to the hundredth of a percent, since ECO 2
raises each partition's figure by 0.01 mW. The partition's own sign-off stays at the
Liberty's power, which is the more severe case, because ``power.macro_mw``
can only add to a memory's Liberty power, not lower it. The partition's drop
at 1.5 mW per register file (about 0.27% and 0.24%, as the sums use it) is
its sign-off figure scaled with its power, an estimate. Sign-off's model
joins each hardened partition's whole current at one node at its centre,
while the layout feeds each partition at the 99 crossings a rail, and
``check-ir`` draws each partition's current at those crossings. On VSS
sign-off finds its worst drop at that node in ``u_stream7``, and
``check-ir`` reads 0.18 points less. On VDD both find their worst at the
clock buffer ``clkbuf_1_0_0_clk`` in the top's own logic, where ``check-ir``
reads 0.02 points more. Sign-off's model has not been run at the Liberty's
power since release 1.2, where it gave 2.72% and 3.30% on that release's
layout, over the top's 2% share.

Clock
-----

``clk`` is the only clock, 1.25 GHz in the functional mode and 100 MHz in
scan shift. The top's tree is that of release 1.4, on the same layout. In
the release 1.5 run it gives the block's own 2,535 registers a mean insertion
delay of 371.9 ps at SS and 206.4 ps at FF (flat timing and the top's final
report), as in release 1.4. It feeds each partition's ``clk`` pin
ahead of them by the partition's own insertion, so that both sides of each
partition boundary see about the same arrival. The timing models carry these
delays. The chip's tree should feed ``clk`` so that the block's registers
line up with the router's and the PHYs'. The port budgets below count from
the clock at the block's registers, not from the ``clk`` pin. The top's
sign-off, which times the partitions on their models, reports a mean of
378.2 ps at SS and 211.3 ps at FF over the same 2,535 clock pins.

The table gives the arrival at each partition's ``clk`` pin from the top's
final report, and the mean arrival at the partition's 3,409 registers from
flat timing on the ECO partition. The top's final report is the same file as
in release 1.4, byte for byte. The ECO kept the partition's clock tree, and
of the 16 means at the registers only that of ``u_stream3`` at SS moved, by
0.1 ps.

.. list-table:: Clock arrival at each partition in the release 1.5 run (ps)
   :header-rows: 1

   * - Instance
     - ``clk`` pin, SS
     - ``clk`` pin, FF
     - registers, SS
     - registers, FF
   * - ``u_stream0``
     - 208.4
     - 117.1
     - 389.1
     - 222.1
   * - ``u_stream1``
     - 206.1
     - 114.8
     - 386.8
     - 219.8
   * - ``u_stream2``
     - 205.9
     - 116.1
     - 386.5
     - 221.2
   * - ``u_stream3``
     - 207.5
     - 114.5
     - 388.4
     - 219.6
   * - ``u_stream4``
     - 209.8
     - 116.8
     - 390.6
     - 221.8
   * - ``u_stream5``
     - 190.6
     - 109.7
     - 371.2
     - 214.8
   * - ``u_stream6``
     - 200.4
     - 113.4
     - 381.2
     - 218.5
   * - ``u_stream7``
     - 201.1
     - 114.2
     - 381.9
     - 219.2

So each partition's registers clock between 0.7 ps before and 18.7 ps after
the top's at SS, and 8.4 to 15.7 ps after them at FF. On the paths across
each boundary, the launching and capturing registers' clocks differ by at
most 30.1 ps at SS and 23.9 ps at FF, inside the 40 ps window that flat
timing allows. Inside the partition the register files are clocked from an
earlier branch of its tree, 80 to 84 ps ahead of the registers' mean at SS
and 49 to 52 ps at FF (the ECO partition's own final report, which equals
revision B's).

Every top port budget counts from one register, the top register nearest
the mean clock arrival at the top's registers. Its arrival is that of the
block's ``clk`` pin plus about the mean insertion delay. The timer takes the
register's late arrival for the latest delay and its early arrival for the
earliest, and the 5% OCV derate spreads the two apart. For example, a word
on ``rtr_data`` must arrive at most 440 ps after the clock edge reaches the
block's registers, which is 812 ps after it reaches ``clk`` at SS by the
mean insertion delay. Sign-off counts it from the late arrival of its
register at SS, 403.3 ps, so the word is due 843.3 ps after the edge at
``clk``. The router inputs are padded for hold only on extracted wires. In
the top's sign-off of the release 1.5 run their least setup slack at SS is +126.0 ps
(``rtr_data[29]`` into ``u_demux.r1_data[29]``), and their least hold slack
at FF, +5.0 ps on ``rtr_data[50]``, is the top's worst hold. The top's worst
setup path, +109.6 ps, runs inside ``u_link0`` (``g_pair[1].pair_select`` to
``g_pair[1].pair_data[17]``). These are release 1.4's figures and paths,
found again on the same layout.

.. list-table:: Port budgets of the block, and the clock they count from (release 1.5 run, flat timing)
   :header-rows: 1
   :widths: 28 30 21 21

   * - Ports
     - Budget, functional mode
     - Counted from, SS
     - Counted from, FF
   * - ``rtr_*`` inputs
     - arrive at most 440 ps after the clock edge
     - ``clk`` + 371.9 ps
     - ``clk`` + 206.4 ps
   * - ``phy0_*``, ``phy1_*`` outputs
     - 320 ps left outside the block, with a 4 fF load
     - ``clk`` + 371.9 ps
     - ``clk`` + 206.4 ps
   * - ``rst_n``, ``scan_en``, ``scan_in`` inputs
     - arrive at most 400 ps after the clock edge
     - ``clk`` + 371.9 ps
     - ``clk`` + 206.4 ps
   * - ``rtr_ready``, ``irq``, ``scan_out`` outputs
     - 400 ps left outside the block
     - ``clk`` + 371.9 ps
     - ``clk`` + 206.4 ps
   * - every port in scan shift
     - 4 ns, inputs and outputs alike
     - ``clk`` + 371.9 ps
     - ``clk`` + 206.4 ps

Each timer chooses the reference register in its own session, and in the
release 1.5 run they chose different ones, the same as in release 1.4. Flat timing took
``u_link1.g_pair[0].pair_data[1]`` at SS and ``u_link0.slot_data[13]`` at
FF, at 370.4 and 206.4 ps against means of 371.9 and 206.4 ps. The top's
sign-off took ``u_link0.cfg_entry_q[1]`` at SS and ``u_link0.slot_data[12]``
at FF, with late arrivals of 403.3 and 225.9 ps. The hand-off constraints
name their own (see *Constraints*).

The partition's own port budgets, one set for all eight places, are in the
*Partition port budgets* table with the worst flat slack of each port group.
ECO 2 changed none of them. The top's flow holds them, and flat timing checks
every port of the ECO partition against them at SS and FF in the release 1.5
run.

Reset
-----

``rst_n`` is active low and may be asserted and released at any time. Inside
the demux it passes a two-stage synchronizer, and the reset then follows the
data pipeline to the partitions and the link assemblers. The minimum reset is
16 cycles of ``rst_n`` low. ``rtr_ready`` is low while any logic behind the
router port is in reset, and the router may transfer a word only in a cycle
in which ``rtr_valid`` and ``rtr_ready`` are both high. The truncated packet
flag and its mask bit, which ECO 2 built from spare flops without a reset,
are cleared through their data inputs while the partition is in reset, as
bits 3:0 are (*Ports, registers and behaviour*, Registers).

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
starts and ends beside the west scan pins. The kit's scan flip-flop has only
an inverted output, so a chain with an odd number of flip-flops shifts out
the complement of what was shifted in.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flip-flops
     - Shifted out
   * - 4n, 4n+1, 4n+2 (n = 0 to 7)
     - 852
     - as shifted in
   * - 4n+3 (n = 0 to 7)
     - 853
     - inverted
   * - 32, 33, 34
     - 633
     - inverted
   * - 35
     - 634
     - as shifted in

The chain lengths and inversions are those that ``make checks`` flushed
through the final netlists of the release 1.5 run, the top's with the ECO
partition's in each place, and they are those of release 1.4. The
partition's chains hold all of its 3,409 flip-flops, bits 3:0 of
``ALARM_MASK`` and its 20 spare flops among them. Two of the spare flops now
hold bit 4 of ``ALARM`` and of ``ALARM_MASK`` (``spare_regs_sdfhx1_0`` and
``spare_regs_sdfhx1_1``) and keep their places in the chain. The top's chains
hold its 28 spare flops. Clock gates
take their test enable from ``scan_en``. The reset synchronizer's two stages
are in no chain.

Spare cells
-----------

Both levels carry spare cells, so that a late change can be made in metal
alone. They stand in clusters beside the logic that a change is most likely
to touch. A full cluster holds 26 gates, four scan flops and two tie cells,
and a small one five gates, one scan flop and a tie. The cell mix and the
places of the clusters are given in the *Design plan* (section Spare cells).
The floorplan check of ``make checks`` counted these on the final layouts of
the release 1.5 run, the ECO partition's included:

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

ECO 2 used 13 of the partition's spares, and the rest stay for later
changes. The floorplan check read the mapping on the ECO's layout and counted
the spares in use and unused by cluster (ties included):

.. list-table::
   :header-rows: 1
   :widths: 26 44 10 20

   * - Partition cluster
     - In use by ECO 2
     - Unused
     - Gates and flops left
   * - register block (north-west)
     - 12: three NOR2, three INV, a NAND2, an AOI21, an OAI21, an OAI22 and
       two flops (the flag and mask of bit 4)
     - 20
     - 18 (five INV, three NAND2, a BUF, NOR2, NAND3, NOR3, AOI22, OAI22,
       XOR2, XNOR2 and two flops)
   * - ingress (band)
     - 1: the NOR2 that finds a start word in an open packet
     - 31
     - 29
   * - loop, secondary store, egress
     - none
     - 32 each
     - 30 each

The top's 216 spares are all unused. The register block's cluster has no
AOI21 or OAI21 left, so a further change there that needs one must build it
from NAND and NOR gates or take it from the loop's cluster.

A metal-only change maps its logic by hand onto the nearest clusters of the
level's routed database, moves the inputs that it uses from the tie nets to
its own nets, and routes only the nets that changed. A flop that it uses
keeps its clock and its place in the chain. The spare flops have no reset,
so where a change needs one it puts a gate in front of the data input. The
spares are part of each level's netlist and GDS. A chip flow that flattens
the block must keep them, although their outputs drive nothing. Sign-off
needs no setting for them, and its equivalence and structure checks passed
with them in the release 1.5 run, at both levels and on the ECO partition,
where equivalence finds the flag and mask under their spare names.

Status and open items
---------------------

Every level gives SIGNOFF PASS in the release 1.5 run, a ``make signoff``
from a clean checkout of commit faabeef: revision B's partition, the ECO
partition (whose ``frozen`` check finds no cell added, removed, moved or
resized, 27 nets routed again and V4 to M6 unchanged) and the top. Every
check of ``make checks`` passes on its layouts, and each of these checks
fails, as it must, on its bad inputs.

The top's static IR drop is judged at the specification's 1.5 mW per
register file. The register files are black boxes in the GDS and rest on a
typical-only timing view, as described under *Estimates*. The 15.0 ps
difference between the model and flat timing on the partition's
``scan_out`` at SS, seen on the first top layout of revision B, was not
explained (see *The timing models against flat timing*). The top's
placement and repair saw revision B's budget views, not the ECO partition.
Its final reports, sign-off and flat timing time the ECO partition, and all
meet.
