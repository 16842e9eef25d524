Integration notes
=================

``dpoa_top`` is handed to chip integration as a hard block with its own
power mesh up to M9. Inside it, the eight copies of ``dpoa_stream`` are hard
blocks too, each with its own abstract and timing views. Each partition holds
four SRAMs, the kit's two-port register file ``fakeregfile_128x64``, which
this note calls register files. This note gives what the chip needs to place
the block, power it, clock it, reset it and test it. Ports and their
behaviour are specified in *Ports, registers and behaviour*, and the
floorplan and budgets in the *Design plan*.

The block is signed off at two speed grades on one layout of each level: the
nominal 800 ps (1.25 GHz), which is the product clock, and a fast grade of 750
ps (1.333 GHz), which is margin that sign-off holds (see *Speed grades*). This
is release 1.8.2. It changes documents and records only and hands off the
views of release 1.8.1 (commit e4a6b81), and every figure in this note is from
the release 1.8.1 run (one ``make signoff`` on a clean checkout of that
commit) unless it names another run. The layouts are release 1.8's, byte for
byte, and the release 1.8.1 run repeats every summary figure of the release
1.8 run's sign-off but the top's power, by 0.004 mW. The top's sign-off and
final report time the partitions on their models, which release 1.8.1 renewed,
so the top's endpoints on paths through a partition's pins moved by up to 11.2
ps (about 2,100 of its 12,228 endpoints) while no worst slack moved. Flat
timing moved because it now reads sign-off's extraction (see *Clock*).

A chip that took the views of any release before 1.8.1 must replace every
Liberty model, SPEF and hand-off constraint file. Release 1.8's top models had
been timed with a slow view of the partitions at every corner, which put their
``minimum_period`` on ``clk`` above 750 ps at TT and FF and gave the fast
model a ``scan_out`` delay and a clock insertion about 225 ps and 83 ps too
long, enough to hide hold misses at the chip (run record *Release 1.8.1 run*).
The LEF of both levels is the same as in every release since 1.3 (see
*Outline and pins*), so the chip's wiring to the block can stay as it is. The
GDS changed in release 1.8 and not since. The clock inside changed in release
1.8 too, and the block's registers clock 21.8 ps later at SS and 11.5 ps later
at FF than in release 1.7, so a chip tree that was balanced for release 1.7
must be balanced again (see *Clock*).

Views
-----

``make`` builds the partition in ``build/dpoa_stream`` and then the top in
``build/dpoa_top``, both at the fast grade's constraints. The hand-off views
are in ``build/dpoa_stream/views/`` and ``build/dpoa_top/views/``. All are
written from the final stage of that layout, and the final DEF stays beside
that stage's database as ``6_final.def``. Nothing built is committed. Times
are in ps and loads in fF, in the constraints and in the Liberty files. The
corners are the kit's SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
0 C), and IR drop is given as a share of 0.70 V. In the table, ``NAME`` is
``dpoa_stream`` or ``dpoa_top``.

The benches read their vectors from ``tests/cases``, relative to the
repository's root, where sign-off runs them. Nothing is copied before a run.

The router named in this note and in the flow is the place-and-route tool,
whose timer and extraction the flow's stages use. The USB4 router appears
only as the block's router port (``rtr_``).

The top's layout is built around the partition's budget views (see
*Partition port budgets*), made from the routed partition of the same build.
Their base is not the hand-off model but a model of the partition timed on
the router's own extraction, ``build/dpoa_stream/layout_models/``, which is
not handed off. The top's final reports, its sign-off, its GDS merge and the
checks below take the partition's hand-off views.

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
       ``6_final.odb`` and ``NAME.spef``. They serve both grades (see
       *Hand-off timing models*).
   * - ``NAME.v``
     - all
     - the final stage, which leaves out tap and fill cells
   * - ``NAME.spef``
     - all
     - OpenROAD's extraction of ``6_final.def`` with the kit's RC rules and
       via resistances, which is sign-off's extraction (``flow/extract.tcl``).
       The kit has one set of RC rules, so one file serves every corner.
   * - ``NAME_func_slow.sdc``, ``NAME_func_typical.sdc``,
       ``NAME_func_fast.sdc``, the same three for ``fast_func`` and for
       ``shift``
     - one mode of one grade at one corner
     - OpenROAD (``flow/views_sdc.tcl``), which reads ``NAME.v`` and
       ``NAME.spef`` with that corner's Liberty, then the mode's committed
       constraints, and writes them back with ``write_sdc``

The top's netlist names the partitions as ``dpoa_stream`` cells, so a flat
netlist needs both files, and a flat timing run reads the partition's SPEF
once for each instance (``read_spef -path``), as ``make checks`` does.

Hand-off timing models
~~~~~~~~~~~~~~~~~~~~~~

Each model is timed as sign-off times its level, in a session with its own
corner alone, because with several corners loaded the timer gives the fast
model the slow clock-to-output. The session loads that corner's cell
libraries and the register file's view, reads the final database with
sign-off's extraction (``NAME.spef``) behind the built clock tree, and takes
the fast grade's functional constraints less ``set_driving_cell``, which the
timer would otherwise count into every arc. At the top the eight partitions
are timed by the partition's hand-off model at the same corner, as the top's
sign-off times them. Written from the nominal grade's constraints instead,
the SS and FF models of both levels differed from these in their library
name alone (compared with ``diff``, the TT models were not compared), so one
set serves both grades (see *Speed grades*).

The ``minimum_period`` on ``clk`` is the clock period less the worst setup
slack between two registers or macro pins of the level. Paths from and to
ports are left out, and the 25 ps setup uncertainty is counted. ``make
checks`` holds each model's figure at or below the period of every grade
that the table gives (``scripts/check_min_period.py``), and fails on a
missing model, a clock pin without the attribute, or a level and corner
that the table leaves out. No absence is allowed. The sign-off column is
the same figure from sign-off's own timing at the fast grade: 750 ps less
the worst setup slack of an endpoint whose worst path starts at a register,
in the release 1.8.1 run.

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
     - 732.6
     - 731.6
     - nominal, fast
   * - ``dpoa_stream_typical.lib``
     - TT
     - register files' view
     - 530.9
     - 527.6
     - nominal, fast
   * - ``dpoa_stream_fast.lib``
     - FF
     - register files' view
     - 422.7
     - 419.8
     - nominal, fast
   * - ``dpoa_top_slow.lib``
     - SS
     - ``dpoa_stream_slow.lib``
     - 720.5
     - 719.4
     - nominal, fast
   * - ``dpoa_top_typical.lib``
     - TT
     - ``dpoa_stream_typical.lib``
     - 513.8
     - 513.2
     - nominal, fast
   * - ``dpoa_top_fast.lib``
     - FF
     - ``dpoa_stream_fast.lib``
     - 400.6
     - 400.1
     - nominal, fast

Every model reads 0.5 to 3.3 ps above sign-off's figure, on the pessimistic
side. The remainder comes from the two timers' delay calculation and not an
input, since reading sign-off's own constraints and cell libraries into the
model's session leaves the figure unchanged to 0.01 ps (run record
*Release 1.8.1 run*).

Speed grades
~~~~~~~~~~~~

The product runs ``clk`` at 1.25 GHz, the nominal grade. The fast grade,
750 ps (1.333 GHz), is no DisplayPort rate, since 1.333 GHz on the PHY port
matches no line rate, and the product clock stays 1.25 GHz. The grade is
margin that sign-off holds. Run at 1.25 GHz, the paths inside the partition
and the top's own paths keep about 50 ps more setup slack at SS, which the
chip can spend on supply droop, ageing or a slow process split. The
partition's port paths do not, since each is judged against its budget at
each grade (see below). Both grades use 25 ps setup and 8 ps
hold uncertainty, 5% OCV, and 10 ns in scan shift. The router input delay
stays 440 ps and the PHY output delay 320 ps at both grades. The top's other
ports have half the period outside, 400 ps at 800 ps and 375 ps at 750 ps.

Each grade has its own functional constraints, and scan shift has one set
for both:

.. list-table::
   :header-rows: 1
   :widths: 14 10 22 30 24

   * - Grade
     - Period
     - Sign-off configurations
     - Committed constraints
     - Hand-off constraints
   * - nominal
     - 800 ps
     - ``dpoa_stream``, ``dpoa_top``
     - ``constraints/dpoa_stream.func.sdc``,
       ``constraints/dpoa_top.func.sdc``
     - ``NAME_func_{slow,typical,fast}.sdc``
   * - fast
     - 750 ps
     - ``dpoa_stream_fast``, ``dpoa_top_fast``
     - ``constraints/dpoa_stream_fast.func.sdc``,
       ``constraints/dpoa_top_fast.func.sdc``
     - ``NAME_fast_func_{slow,typical,fast}.sdc``
   * - both, scan shift
     - 10 ns
     - all four
     - ``constraints/dpoa_stream.shift.sdc``,
       ``constraints/dpoa_top.shift.sdc``
     - ``NAME_shift_{slow,typical,fast}.sdc``

The Liberty models and the LEF serve both grades. A model defines no clock
and no period. Its arcs are the block's own delays from ``clk`` to each
output, the setup and hold at each input and the clock insertion, so the
chip picks the grade by the constraints that it times the model with: the
clock period and port delays of that grade's hand-off constraints. Each model
also carries a ``minimum_period`` arc on ``clk``, which lies below both
periods in every model of both levels (*Hand-off timing models*).

Both grades pass sign-off in the release 1.8.1 run. Setup is worst at SS and
hold at FF in every run.

.. list-table:: Sign-off of the release 1.8.1 run at both grades
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``dpoa_stream``, 800 ps
     - ``dpoa_stream_fast``, 750 ps
     - ``dpoa_top``, 800 ps
     - ``dpoa_top_fast``, 750 ps
   * - verdict, checks passed
     - PASS, 29
     - PASS, 29
     - PASS, 30
     - PASS, 30
   * - worst setup slack
     - +6.9 ps
     - +6.9 ps
     - +80.6 ps
     - +30.6 ps
   * - worst hold slack
     - +10.5 ps
     - +10.5 ps
     - +9.4 ps
     - +9.4 ps

Power and IR drop of each configuration are given under *Power*.

The partition's worst setup path is the same at both grades, ``cfg_data[1]``
into ``u_regs.cfg_data_q[1]``, because its fast budget of 460 ps leaves the
inside the same 290 ps at 750 ps that the nominal 510 ps leaves at 800 ps.
The top's worst path, from ``u_link1.slot[5]`` to ``u_link1.out_req[2]``,
loses exactly the 50 ps. Hold does not depend on the period. Flat timing,
which times the port paths across the boundary, gives ``cfg_*`` 184.6 ps of
setup at 800 ps and 134.6 ps at 750 ps.

Constraints
~~~~~~~~~~~

The committed constraints source sign-off's helper and give each port budget
against the register nearest the mean clock arrival (``at_mean_arrival``),
which only a timer that sees the built tree can find. The written files hold
the budgets as numbers, each with that register's clock pin as
``-reference_pin``, and source nothing, so any timer reads them with the
views alone. The head of each file names its register.

The register differs by corner and by mode. In the release 1.8.1 run the
files name the clock pins of these registers:

.. list-table:: Reference registers of the hand-off constraints (release 1.8.1 run)
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Level
     - Mode
     - SS
     - TT
     - FF
   * - partition
     - ``func``, ``fast_func``
     - ``u_sdp_store.g_word[1].hi_half[11]``
     - ``u_ingress.s2_sec``
     - ``u_sdp_store.g_word[10].lo_half[24]``
   * - partition
     - ``shift``
     - ``u_dpll.sum[25]``
     - ``u_dpll.u_mult_q.product[11]``
     - ``u_dpll.u_mult_q.product[11]``
   * - top
     - ``func``, ``fast_func``
     - ``u_link1.active_stream[123]``
     - ``u_link0.shadow_owned[36]``
     - ``u_demux.hop_id[75]``
   * - top
     - ``shift``
     - ``u_link0.frame_data[10]``
     - ``u_demux.g_pair[1].r4_data[57]``
     - ``u_demux.g_pair[1].r4_data[34]``

In the functional modes these are the registers that sign-off itself takes at
each corner (the reference line of its endpoint tables in the release 1.8 and
1.8.1 runs). Release 1.8's files, timed on the router's extraction, named
another register in every functional file
(``u_sdp_store.g_word[3].hi_half[0]`` at the partition's SS, for example),
since among 3,419 registers of the partition the one nearest the mean moves
with any change in the extracted wires. The two functional grades name the
same register at each corner, because the clock arrivals do not depend on the
period. Each file names one register for all of its budgets. In scan shift the
timer passes no edge through a clock gate whose test enable is held high (see
*Checks*), so the registers behind the gates drop out of the mean in that
mode. Sign-off's shift runs take the register of its functional runs at each
corner, since its timer passes the edges through the gates, so in scan shift
the hand-off files and sign-off count from different registers. With 4 ns
budgets in a 10 ns period we did not measure that difference.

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

These checks ran in ``make checks`` in the release 1.8.1 run. Other checks
read the GDS and netlist under their stage names (``6_final.gds``,
``6_final.v``), of which the views are copies. The final stage's
``6_final.spef`` is the router's extraction, which the views do not hand
off.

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
     - all 18 hand-off files pass, nine at each level. ``check_setup`` is
       clean in both functional modes. In scan shift it reports 2,749
       unconstrained endpoints in the partition and 1,134 in the top, with
       the committed constraints as well, as in release 1.7. A clock gate
       whose test enable is held high passes no edge in OpenSTA, so the
       flops behind it launch and capture nothing in that mode, and the scan
       inputs that they feed are left untimed, those of some flops on the
       plain clock too. Sign-off times those paths.
   * - partition models, SS and FF
     - ``make -f flow/flow.mk DESIGN=dpoa_top check-model``, with
       ``FLAT_GRADE=fast`` for the fast grade, below
     - within 0.5 ps of flat timing on every port group at SS and FF at both
       grades, and at most 0.4 ps optimistic
   * - every model's ``minimum_period``
     - ``make check-min-period``, in ``make checks``, against the period of
       each grade in *Hand-off timing models*
     - every model below both periods. The other arcs of the partition's TT
       model and of the top's models are read by nothing in this project.
   * - netlists and SPEF
     - ``check-views`` reads them. ``check-flat`` reads the same files and
       fails on a driver of a loaded net without parasitics.
     - flat timing met at SS and FF in all eight instances at both grades
   * - partition LEF and GDS
     - the LEF is read by every stage of the top's flow, and the GDS by the
       top's GDS merge. The partition's own sign-off judges its GDS, and the
       top's sign-off reads its LEF and GDS and judges the merged GDS.
     - DRC and LVS pass in all four whole sign-off runs. The LEF equals
       release 1.8's and 1.7's byte for byte.
   * - top LEF and GDS
     - the top's LEF is read by nothing in this project. Sign-off's DRC and
       LVS judge the GDS.
     - DRC and LVS pass in the top's whole sign-off runs at both grades. The
       LEF equals release 1.8's and 1.7's byte for byte and is not checked
       otherwise.

The timing models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``check-model`` times the top on the partition's slow and fast models, as the
top's final reports and its sign-off do, on the top's ``6_final.odb`` and the
views' SPEF. It compares the worst slack at each partition port over the eight
instances with what ``check-flat`` found there with both netlists and their
parasitics, in the checks that judge the budgets: setup and hold at SS, and
hold at FF. Flat timing also reports setup at FF, which the budgets and this
check leave out, since it holds with over 200 ps. The top's port budgets count
from the register that flat timing chose at the same corner (the reference
named in ``flat_slow.txt`` and ``flat_fast.txt``), so that the scan ports,
whose paths start or end at the top's own scan ports, differ by the model
alone. The same models are checked at both grades, with each grade's
constraints for the top.

.. The model check reads both limits from the next sentence.

The model must agree with flat timing on every port group at SS and FF
within 5 ps on the optimistic side and 10 ps on the pessimistic side, where
the model is optimistic when its slack is the higher. ``check-model`` fails
on a group beyond either limit, and where the model passes a port that flat
timing fails. It reads both limits from the sentence above. Its tables are
``build/checks/dpoa_top/model_vs_flat_{slow,fast}.tsv`` for the nominal
grade and ``model750_vs_flat_{slow,fast}.tsv`` for the fast grade.

On the views of the release 1.8.1 run it gives, worst over the group's
ports, in ps:

.. list-table:: Flat timing, the model and their difference, worst over the eight instances (release 1.8.1 run)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Port group
     - SS setup, 800 ps
     - SS setup, 750 ps
     - SS hold
     - FF hold
   * - ``in_valid``, ``in_sop``, ``in_eop``, ``in_data``
     - 218.3, 218.3, +0.0
     - 168.3, 168.3, +0.0
     - 109.1, 109.2, +0.1
     - 47.0, 47.0, +0.0
   * - ``cfg_*``
     - 184.6, 184.1, -0.5
     - 134.6, 134.1, -0.5
     - 146.3, 146.3, +0.0
     - 57.4, 57.8, +0.4
   * - ``rst_n``
     - 203.3, 203.3, +0.0
     - 153.3, 153.3, +0.0
     - 195.9, 195.8, -0.1
     - 87.0, 87.0, +0.0
   * - ``out_req``
     - 289.8, 289.9, +0.1
     - 239.8, 239.9, +0.1
     - 211.3, 211.2, -0.1
     - 84.7, 84.7, +0.0
   * - ``out_valid``, ``out_sec``, ``out_ctrl``, ``out_last``, ``out_data``
     - 157.2, 156.8, -0.4
     - 107.2, 106.8, -0.4
     - 177.4, 177.5, +0.1
     - 87.7, 87.6, -0.1
   * - ``alarm``
     - 291.5, 291.0, -0.5
     - 241.5, 241.0, -0.5
     - 190.9, 190.7, -0.2
     - 98.6, 98.5, -0.1
   * - ``scan_en``, ``scan_in``
     - untimed
     - untimed
     - 98.1, 98.0, -0.1
     - 36.7, 36.7, +0.0
   * - ``scan_out``
     - 84.9, 84.4, -0.5
     - 59.9, 59.4, -0.5
     - 100.0, 100.4, +0.4
     - 42.9, 43.1, +0.2

A positive difference is optimism of the model. The model is at most 0.4 ps
optimistic (``cfg_*`` hold at FF and ``scan_out`` hold at SS) and at most
0.5 ps pessimistic (setup at SS of ``cfg_*``, ``alarm`` and ``scan_out``),
both sides on sign-off's extraction. Release 1.8's model, on the router's
extraction, was at most 0.4 ps optimistic and 0.6 ps pessimistic. Checked
against flat timing on the router's extraction, the release 1.8.1 models
failed, 5.1 ps optimistic on ``rst_n`` and 5.9 ps on ``out_req`` setup at
SS, because the two sides were then extracted apart. In every group the
model and flat timing find the worst port at the same instance. Every setup
figure at 750 ps is its 800 ps figure less 50.0 ps, but ``scan_out``'s,
which is 25.0 ps less, since the top's ``scan_out`` ports have 375 ps
outside at the fast grade against 400 ps. The hold figures are the same at
both grades, because only the period changes. Scan inputs take no setup
check in the functional mode.

The scan ports need care, because a partition's timing model leaves a clock
gate's delay out of the arcs of a scan port whose first or last flip-flop
sits behind a gate. On the first revision C layouts the stitch by location took
no account of the gates, and the model was 19.5 ps optimistic on the hold of
``scan_in`` and 23.4 ps pessimistic on that of ``scan_out`` at FF, the same
on all four chains. Every chain now begins and ends at a flip-flop on the
plain clock (see *Scan*).

The check counts the top's budgets from flat timing's reference register.
In the release 1.6 run it still chose its own, on clock arrivals without
wires, and read the model 11.1 ps optimistic on the setup of ``scan_out`` at
SS. That offset was the check's own and not the model's. The model carries no
port delay and no reference register, so neither the check's reading order
nor its reference changes the model.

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
partitions stand in one column, ``u_stream0`` at the south. Both levels
place their pins from release 1.3's abstracts (``flow/dpoa_stream/pins.txt``
and ``flow/dpoa_top/pins.txt``, written by ``scripts/pins_from_lef.tcl``),
and the LEFs of both levels in the release 1.8.1 run are byte for byte those
of release 1.7, 1.8 and so of release 1.3 (compared with ``cmp``). The places
below are from the top's LEF.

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
bumps about 50 um apart on each rail. The sign-off configurations of both
grades (``signoff/dpoa_top.toml`` and ``signoff/dpoa_top_fast.toml``) model
33 bumps a rail in eleven rows, 50 um apart from y = 13.5 um, with VDD on
the straps at x = 22.66, 72.66 and 122.66 um and VSS at x = 32.16, 82.16 and
132.16 um. Each bump is taken as three points along the strap under its
16 um pad. A chip that feeds the block more sparsely must run its own drop
analysis.

Inside the block, each partition's supply pins are M6 straps, which the top's
M7 straps cross at 99 points a rail. Those crossings are the partition's feed
points, and its own sign-off run takes its supply there
(``[power] sources`` in ``signoff/dpoa_stream.toml`` and
``signoff/dpoa_stream_fast.toml``, generated from the top's grid by
``make -f flow/flow.mk DESIGN=dpoa_top supply-points``).

Power is counted at TT with the activity of each level's own sustained bench
run, and both levels are judged on one basis, each run's own power. The fast
configurations run the same workload at 750 ps. The partition takes 12.06 mW at 800 ps in its own sign-off, of which 5.86 mW is
its logic and 6.20 mW its four register files at their Liberty figure, and
12.83 mW at 750 ps, of which 6.25 mW is logic and 6.58 mW the register files.
A register file port takes a clock edge only when it is enabled, so each
register file draws about 1.55 mW on the workload at 800 ps. The top's
sign-off takes each partition at its own run's power of the same grade, read
from the partition's sign-off run, and no partition power is typed into
``signoff/dpoa_top.toml`` or ``signoff/dpoa_top_fast.toml``.

.. list-table:: Power in sign-off, release 1.7 and the release 1.8.1 run (mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Release 1.7, 800 ps
     - Release 1.8.1, 800 ps
     - Release 1.8.1, 750 ps
   * - partition
     - 12.11
     - 12.06
     - 12.83
   * - partition logic
     - 5.91
     - 5.86
     - 6.25
   * - the top's own cells
     - 6.74
     - 6.85
     - 7.30
   * - eight partitions in the top's run
     - 96.87
     - 96.51
     - 102.67
   * - block
     - 103.61
     - 103.36
     - 109.97

Power at 750 ps is about 16/15 of that at 800 ps, because the workload spends
the same energy on each word (27.83 nJ for the partition's run at 800 ps and
27.76 nJ at 750 ps) in a shorter cycle. Leakage, about 0.53 mW in a partition
and most of it the register files', does not scale with the clock. Every
figure meets its grade's goals (*Design plan*, Power targets and Speed
grades). The release 1.8 run gave the same figures but the top's own cells,
6.850 and 7.305 mW against 6.846 and 7.301 mW, because the top's sign-off
reads the partitions' pin capacitance from their models, which release 1.8.1
renewed. In the release 1.8 run the partition's tree drew 1.587 mW at 800 ps
where release 1.7's drew 1.643 mW, and the top's 1.773 mW where release 1.7's
drew 1.720 mW (sign-off's clock power). The record *Power of revision C* gives
the figures by unit and its section Revision E the leakage and SLVT share.

``check-ir`` fails if the top's run counts other than eight times the
partition's own power, or if a partition power is typed into the top's
configuration. Beside that basis it gives the case of the specification's
1.5 mW per register file, which is 11.86 mW a partition and 101.8 mW for the
block at 800 ps, and 12.25 and 105.3 mW at 750 ps. The static drop is shared
as 1% inside each partition and 2% at the top, and the two add. The
``check-ir`` figures below are in, for the nominal grade,
``build/checks/dpoa_top/ir.log`` and for the fast grade in ``ir_fast.log``.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Result
     - Power assumed, 800 and 750 ps
     - Drop at 800 ps, VDD and VSS
     - Drop at 750 ps, VDD and VSS
   * - partition, its own sign-off
     - its own run, 12.06 and 12.83 mW
     - 0.30%, 0.28%
     - 0.31%, 0.29%
   * - top, its own sign-off
     - each partition at its own run's power, 103.4 and 110.0 mW
     - 0.95%, 1.16%
     - 1.01%, 1.23%
   * - top, ``check-ir``
     - each partition at its own run's power, 103.4 and 110.0 mW
     - 0.82%, 0.82%
     - 0.88%, 0.87%
   * - top, ``check-ir``
     - 1.5 mW per register file, 101.8 and 105.3 mW
     - 0.82%, 0.82%
     - 0.87%, 0.87%
   * - sum of both levels, ``check-ir``
     - each level's own run
     - 1.12%, 1.09%
     - 1.19%, 1.16%
   * - sum of both levels, ``check-ir``
     - 1.5 mW per register file
     - 1.11%, 1.09%
     - 1.17%, 1.15%

Every drop is within its level's share and the sum within 3% at both
grades. In release 1.7 the partition's sign-off read 0.32% and 0.26%, the
top's 0.96% and 1.16%, and ``check-ir`` gave 0.78% and 0.77% at the top and
summed both levels to 1.09% and 1.03%. The partition's drop at 1.5 mW per
register file (about 0.29% and 0.27% at 800 ps, as the sums use it) is its
sign-off figure scaled with its power, an estimate.

The partition's worst drop on both rails is now at the leaf clock buffer
``clkbuf_leaf_75_clk_entry1544`` (x = 84.7 um, y = 20.8 um), 2.07 mV on VDD
and 1.93 mV on VSS at 800 ps. The top's own part in ``check-ir`` rose from
0.78% and 0.77% to 0.82% on both rails at 800 ps, while the top's own cells
went from 6.74 to 6.85 mW. Its worst points are still in the west strip, at
``load_slew3699`` on VDD (x = 12.3 um, y = 220.6 um) and at the clock buffer
``clkbuf_5_5__f_clk`` on VSS (x = 10.9 um, y = 220.9 um), at 800 ps. At
750 ps the worst VDD point, 6.1 mV, is the filler ``FILLER_808_191`` beside
``load_slew3699``. We did not trace the rise further, since the top's cells
were all placed again.

Sign-off's model joins each hardened partition's whole current at one node at
its centre, while the layout feeds each partition at the 99 crossings a rail,
and ``check-ir`` draws each partition's current at those crossings. Sign-off
finds its worst drop on both rails at the node of ``u_stream7``.
``check-ir`` finds its worst on both rails at the cells above in the west
strip, 0.13 points below sign-off on VDD and 0.34 points below it on VSS at
800 ps.

Clock
-----

``clk`` is the only clock, 1.25 GHz in the functional mode (750 ps at the fast
grade) and 100 MHz in scan shift. The trees keep revision D's structure
(*Design plan*, section Clocking) with the changes of revision E: both write
pair groups always split, leaves of 28 registers in the partition, a
``BUFx16f`` root at the top, and timing repair kept off the trees' nets. They
are built in the flow at the fast grade's constraints. The runs that led to
them are in the run record *Fast grade: closing 750 ps*, and the earlier trees
and their attempts in *Clock trees by branch*. The same trees serve both
grades, since the uncertainty and derates do not change with the period. The
skew windows of 5% of the period do, to 37.5 ps at 750 ps, and the trees meet
the tighter one.

In the partition a ``BUFx12f`` beside the ``clk`` pin drives the trunk to the
tree and the register files' branches, so the pin's own net is a few
microns long. Each of the 74 logic clock gates stands at the centroid of its
registers and drives them with no buffer behind it, except the two write
pair groups and the secondary store's read data group, whose gates drive two
buffers each. The tree's leaves hold about 28 registers, and every register
sits five cells from the pin. In the partition's final report the
registers' mean insertion delay is 206.3 ps at SS and 116.6 ps
at FF (211.9 and 120.4 ps in release 1.7), and their skew is 19.5 ps at SS
and 20.1 ps at FF (17.9 ps at both). The clock tree table of the release 1.8
run counts 183 tree cells, against 217 in release 1.7.

At the top the tree was built again around that partition, with a ``BUFx16f``
at the root. It feeds the partitions' ``clk`` pins at 182.8 to 192.2 ps at SS
and 105.4 to 109.9 ps at FF (162.2 to 170.8 and 94.7 to 103.5 ps in release
1.7), and the block's own 2,535 registers at a mean of 389.3 ps at SS and
219.7 ps at FF, with a skew of 20.1 and 18.1 ps (367.5 and 208.2 ps, skew 36.8
and 19.2 ps), as the top's final report gives them. Flat timing gives 389.4
and 220.3 ps. The tree feeds each partition's ``clk`` pin ahead of the top's
registers by about the partition's own insertion, so that both sides of each
partition boundary see about the same arrival. The chip's tree should feed
``clk`` so that the block's registers line up with the router's and the PHYs'.
The port budgets below count from the clock at the block's registers, not from
the ``clk`` pin. The top's sign-off, which times the partitions on their
models, reports a mean clock arrival of 389.5 ps at SS and 220.3 ps at FF
(375.1 and 213.9 ps in release 1.7).

The partition's timing models carry its insertion as the arcs
``max_clock_tree_path`` and ``min_clock_tree_path`` on ``clk``. At the
smallest input slew of their tables they read:

.. list-table:: Clock insertion in the partition's timing models, rising edge (ps)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Latest, release 1.7
     - Latest, release 1.8.1
     - Earliest, release 1.7
     - Earliest, release 1.8.1
   * - SS
     - 218.82
     - 213.16
     - 99.95
     - 104.54
   * - TT
     - 161.46
     - 157.69
     - 72.85
     - 77.10
   * - FF
     - 130.75
     - 126.45
     - 58.03
     - 61.83

The models are written without the ``BUFx4`` that the partition's
constraints put on every input, ``clk`` included, since the top drives the
pin from its own tree.

The table gives the arrival at each partition's ``clk`` pin from the top's
final report, and the mean arrival at the partition's 3,419 registers from
flat timing.

.. list-table:: Clock arrival at each partition in the release 1.8.1 run (ps)
   :header-rows: 1

   * - Instance
     - ``clk`` pin, SS
     - ``clk`` pin, FF
     - registers, SS
     - registers, FF
   * - ``u_stream0``
     - 184.2
     - 106.9
     - 394.5
     - 227.5
   * - ``u_stream1``
     - 183.3
     - 106.1
     - 392.8
     - 225.8
   * - ``u_stream2``
     - 182.8
     - 105.4
     - 390.7
     - 223.7
   * - ``u_stream3``
     - 183.5
     - 106.0
     - 392.0
     - 224.9
   * - ``u_stream4``
     - 192.2
     - 109.8
     - 405.8
     - 231.0
   * - ``u_stream5``
     - 192.2
     - 109.9
     - 406.3
     - 231.4
   * - ``u_stream6``
     - 184.5
     - 106.5
     - 393.9
     - 225.8
   * - ``u_stream7``
     - 185.1
     - 107.0
     - 395.1
     - 227.0

So each partition's registers clock between 1.3 and 16.9 ps after the top's
at SS, and between 3.4 and 11.1 ps after them at FF. On the router's
extraction, which flat timing read up to the release 1.8 run, the same
layouts gave 1.0 ps before to 10.0 ps after and 2.1 to 7.1 ps after. On
sign-off's extraction the partitions' registers clock 2.4 to 7.0 ps later at
SS, while the top's keep their mean, and we did not trace which nets make
that difference (run record *Release 1.8.1 run*).

On the paths across each boundary, the launching and capturing registers'
clocks differ by at most 24.5 ps at SS (into ``u_stream5``) and 22.5 ps at
FF (into ``u_stream5`` and out of ``u_stream0``). The same layouts gave 17.1
and 18.7 ps on the router's extraction, and release 1.7 gave 26.4 and
26.0 ps. Flat timing allows 5% of the period, 40 ps at 800 ps and 37.5 ps at
750 ps (*Partition port budgets*, Clock across the boundary).

Inside the partition the register files are clocked from an earlier branch of
its tree. Each register file has its own ``BUFx12f`` at the north end of its
pin channel, joined to the entry buffer's net after the tree is built, and
both of its port gates (``ICGx8DC``) stand beside that buffer, so the advance
is taken at the register file's clock pin, after the gate. In the partition's
final report those pins are reached at 119.5 to 123.8 ps at SS (115.6 to 119.8
ps in release 1.7). The earliest register that launches into them clocks 81.7
ps after the latest of them at SS and 45.6 ps at FF (85.3 and 45.5 ps), and
the registers' mean follows them by 82.5 to 86.7 ps at SS and 44.0 to 47.8 ps
at FF. The least hold slack at the 320 timed register file input pins (80 of
each one's 144, since the wrapper ties the 64 write mask pins high) is 122.5
ps at SS and 35.0 ps at FF, in both modes and at both grades, at
``u_ebuf.u_bank3.u_mem/wen_in`` (129.1 and 34.3 ps in release 1.7). These come
from the endpoint tables of the partition's two sign-off runs, as
``make -f flow/flow.mk DESIGN=dpoa_stream sram-hold`` reads them.

The logic's clock gates, 74 in the partition and 11 at the top, stand beside
the registers that they drive. In the partition each gate is the leaf driver
of its group, sized so that its registers see at most 50 ps of clock slew at
SS on estimated wires, and the tree builder feeds it early by the time
behind it. At the top the tree builder balances each gated branch with the
rest of the register tree. Either way a gated register clocks like any
other. Every gate takes its test enable from ``scan_en`` (see *Scan*).

Every top port budget counts from one register, the top register nearest the
mean clock arrival at the top's registers. Its arrival is that of the block's
``clk`` pin plus about the mean insertion delay. The timer takes the
register's late arrival for the latest delay and its early arrival for the
earliest, and the 5% OCV derate spreads the two apart. For example, a word on
``rtr_data`` must arrive at most 440 ps after the clock edge reaches the
block's registers, at either grade, which is 829.3 ps after it reaches ``clk``
at SS by the mean insertion delay of the top's final report (389.3 ps).
Sign-off counts it from the late arrival of its register at SS
(``u_link1.active_stream[123]``, 418.3 ps), so the word is due 858.3 ps after
the edge at ``clk``.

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

The same reading explains the scan outputs' latest figure in the budget table,
464.8 ps in release 1.5 and 512.8 ps in release 1.6 against a budget of 550
ps. The top's tree stage padded the paths from the partitions' ``scan_out``
pins to the top's ``scan_out`` ports for hold against a reference register
chosen on bare wires, and the padding delays those paths at SS too. Flat
timing now gives 507.9 ps at 800 ps (``scan_out[0]`` at ``u_stream6``), 42.1
ps inside the budget, and 482.9 ps at 750 ps against the fast budget of 520 ps
(503.4 and 478.4 ps on the router's extraction in the release 1.8 run). That
path, to the top's ``scan_out[24]``, still passes a hold buffer (``hold2933``,
a ``BUFx4`` behind ``load_slew3568``), although sign-off finds 76.6 ps of hold
at FF on that port (77.4 ps in the release 1.8 run). The path to ``irq[4]``
now passes none, only its register, an inverter and the output buffer, and
keeps 54.0 ps of hold at FF. In release 1.7 it passed ``hold5150`` (77.9 ps at
SS). We did not trace which round added ``hold2933``.

In the top's sign-off the router inputs keep at least +90.5 ps of setup at SS
at 800 ps and +40.5 ps at 750 ps (``rtr_data[19]`` into
``u_demux.r1_data[19]``, through two hold buffers), and +12.7 ps of hold at FF
(``rtr_data[39]``), where release 1.7 kept +98.8 and +9.9 ps. The top's worst
setup, +80.6 ps at SS at 800 ps and +30.6 ps at 750 ps, is the path from
``u_link1.slot[5]`` to ``u_link1.out_req[2]`` in the second assembler. The
demux path that was worst in release 1.7 (+48.7 ps) now keeps more than 40 ps
at 750 ps (*Fast grade: closing 750 ps*). The top's worst hold, +9.4 ps at FF
at both grades, is a scan path from the spare flop
``spare_link0_south_sdfhx1_2`` to the scan input of
``u_link0.g_lane[0].u_scrambler.lane_out[14]`` (+8.0 ps in release 1.7).

.. list-table:: Port budgets of the block, and the clock they count from (release 1.8.1 run, flat timing)
   :header-rows: 1
   :widths: 24 24 16 18 18

   * - Ports
     - Budget at 800 ps
     - Budget at 750 ps
     - Counted from, SS
     - Counted from, FF
   * - ``rtr_*`` inputs
     - arrive at most 440 ps after the clock edge
     - 440 ps
     - ``clk`` + 389.4 ps
     - ``clk`` + 220.3 ps
   * - ``phy0_*``, ``phy1_*`` outputs
     - 320 ps left outside the block
     - 320 ps
     - ``clk`` + 389.4 ps
     - ``clk`` + 220.3 ps
   * - ``rst_n``, ``scan_en``, ``scan_in`` inputs
     - arrive at most 400 ps after the clock edge
     - 375 ps
     - ``clk`` + 389.4 ps
     - ``clk`` + 220.3 ps
   * - ``rtr_ready``, ``irq``, ``scan_out`` outputs
     - 400 ps left outside the block
     - 375 ps
     - ``clk`` + 389.4 ps
     - ``clk`` + 220.3 ps
   * - every port in scan shift
     - 4 ns, inputs and outputs alike
     - 4 ns
     - ``clk`` + 389.4 ps
     - ``clk`` + 220.3 ps

Every input and output also has an earliest delay of 0 ps from the same
register, which sets the hold side of each budget. The constraints
drive every input from a ``BUFx4`` and load every output with 4 fF.

Each timer chooses the reference register in its own session. Flat timing took
``u_link0.shadow_stream[66]`` at SS and ``u_link0.shadow_stream[1]`` at FF,
each at the mean. The top's sign-off took ``u_link1.active_stream[123]`` at SS
and ``u_demux.hop_id[75]`` at FF. The hand-off constraints name their own (see
*Constraints*).

The choice shows most on the top's outputs. In release 1.7 the path from
``u_demux.irq[4]`` to ``irq[4]`` had the least setup slack of the ``irq``
outputs at SS in all three timers.

.. list-table:: Setup slack of ``irq[4]`` at SS, 800 ps
   :header-rows: 1
   :widths: 28 32 20 20

   * - Timer
     - Counted from, release 1.7
     - Release 1.7
     - Release 1.8 and 1.8.1
   * - flat timing
     - early arrival of its reference plus reconvergence credit,
       338.1 + 20.5 ps
     - +79.0 ps
     - not measured
   * - the top's final report
     - the same, from ``u_link1.pending``, 337.4 + 20.5 ps
     - +78.3 ps
     - not measured
   * - sign-off
     - late arrival of ``u_demux.irq[0]``, 404.6 ps, no credit
     - +117.7 ps
     - +214.4 ps

Flat timing counts the 400 ps outside the block from the early arrival of
its reference, and gives back the pessimism of the clock path that the
reference shares with the launching register. Sign-off's timer counts from
the late arrival of its reference and gives no credit, which in release 1.7
put its required time 46 ps after flat timing's. Since release 1.8
sign-off counts from ``u_link1.active_stream[123]`` at 418.3 ps, and the path
has lost its hold buffer, so it keeps +214.4 ps at 800 ps and +189.4 ps at
750 ps. Its least ``irq`` slack is now on ``irq[0]`` (+189.7 ps at 800 ps).
Since release 1.8 the top's final report times 750 ps and lists only its
worst endpoints, and no flat session was run for ``irq[4]``, so those two
figures were not measured again. Every figure meets.

The partition's own port budgets, one set for all eight places at each grade,
are in the *Partition port budgets* tables with the worst flat slack of each
port group. Revision E left the nominal set as it was and added the fast
set. The top's flow holds the fast set, and flat timing checks every port of
every instance against the set of each grade at SS and FF.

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
flip-flops are stitched by location after a first placement. Chain k of a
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
through the final netlists of the release 1.8.1 run, the top's with the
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
alone. They stand in clusters beside the logic that a change is most likely to
touch. A full cluster holds 26 gates, four scan flops and two tie cells, and a
small one five gates, one scan flop and a tie. The cell mix and the places of
the clusters are given in the *Design plan* (section Spare cells). The final
layouts hold these. The counts are the spare stage's, and the areas those of
the cells in the final DEF:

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

Revisions C, D and E carry ECO 2 in their RTL, so the 13 spares that release
1.5 used for it are free again, and every spare of both levels is unused. A
metal-only change maps its logic by hand onto the nearest clusters of the
level's routed database, moves the inputs that it uses from the tie nets to
its own nets, and routes only the nets that changed. A flop that it uses keeps
its clock and its place in the chain. The spare flops have no reset, so where
a change needs one it puts a gate in front of the data input. The run record
*ECO 2: truncated packet flag in metal alone* shows such a change on the
partition of release 1.5. The spares are part of each level's netlist and GDS.
A chip flow that flattens the block must keep them, although their outputs
drive nothing. Sign-off needs no setting for them, and its equivalence and
structure checks passed with them in all four sign-off runs of the release
1.8.1 run.

Status and open items
---------------------

In the release 1.8.1 run all four configurations give SIGNOFF PASS,
``dpoa_stream`` and ``dpoa_stream_fast`` with 29 checks passed each and
``dpoa_top`` and ``dpoa_top_fast`` with 30. The block is signed off at
1.25 GHz and at the fast grade. In the same run ``make checks`` passed
(the hand-off constraints read back, flat timing and the model check at both
grades, the models' minimum period, ``check-ir`` at both grades, the scan
flush, the four-state runs, floorplan and targets, the fast budget window,
the register file hold, equivalence of the final partition netlist, the
fixed latencies and the lockstep gating check), and ``make checks-fail`` saw
each of them fail on its bad input. No fast-grade target is missed, so
``signoff/pending`` holds nothing under the fast configurations' names.

Three targets of revision D are still missed. Each stands in
``signoff/pending``, and none keeps sign-off from passing. The trees and hold
do not depend on the period, so each figure holds at both grades.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Item
     - Release 1.8.1 run
     - Target
   * - ``partition_sram_clock_pins``
     - register file clock pins reached at 119.5 to 123.8 ps at SS
       (115.6 to 119.8 ps in release 1.7)
     - at most 110 ps
   * - ``partition_register_skew``
     - skew among the partition's registers 19.5 ps at SS and 20.1 ps at FF
       (17.9 ps at both in release 1.7)
     - no more than release 1.6's 15.0 and 12.0 ps
   * - ``top_earliest_margins``
     - earliest budget margins at FF on the router's extraction, as release
       1.6 was measured: 27.4 ps (``in_*``), 26.9 ps (``cfg_*``), 34.3 ps
       (``rst_n``), 25.5 ps (``out_req``) and 19.7 ps (``scan_in``). On
       sign-off's extraction, which flat timing now reads: 23.0, 22.4, 29.3,
       21.2 and 14.9 ps.
     - no less than release 1.6's 26.7, 24.4, 35.4, 24.8 and 27.9 ps

On the router's extraction ``rst_n`` and ``scan_in`` stay below release
1.6's margins and the other three groups are above them. Release 1.6 has no
figure on sign-off's extraction. Every port is within its budget at both
corners and both grades (*Partition port budgets*, Release 1.8.1). The
attempts on each item are in *Clock trees by branch* and *Fast grade:
closing 750 ps*. Revision E made no attempt on them. Its partition tree, with
leaves of 28 registers, took the registers' mean insertion from 221.4 to
206.3 ps at SS and their skew from 12.1 and 15.8 ps at SS and FF to 19.5
and 20.1 ps (layouts reve-2 and reve-4 of the fast grade record).

These weaknesses are known:

* **Register files.** They are black boxes in the GDS, with a typical-only
  timing and power view. The view charges every clock edge that reaches a
  port's pin, and the port gates stop the edges of idle ports, so the power
  follows the enables. Every power and IR figure and every path that starts
  or ends at a register file is an estimate (see *Estimates*).
* **The flow's extraction.** The flow's stages and the top's budget views
  time on the router's own extraction, which reads 9.4% more capacitance
  than sign-off's. There the earliest margins of the partition inputs
  read 4 to 5 ps higher and the input hold slack 5 to 8 ps higher, so the
  flow closed hold on figures that sign-off's extraction lowers. Flat timing
  on sign-off's extraction still meets every hold (+9.4 ps at FF), and which
  nets make the difference was not traced (see *Clock*).
* **The top's flow is sensitive to its inputs.** Budget views made from the
  hand-off models, which differ by at most 0.6 ps on an arc, took the top's
  global route to -38.3 ps, hence the separate base (see *Views*). The top's
  tree builder changed its root and depth with small changes in the
  partition's model, so the root is fixed in the settings, as is the
  partition's leaf size.
* **Timing models.** Each ``minimum_period`` lies 0.5 to 3.3 ps above
  sign-off's figure (*Hand-off timing models*). The arcs of the partition's
  TT model, and those of the top's models other than ``minimum_period``, are
  checked by nothing in this project.
* **The partition's worst setup path is a port path,** ``cfg_data[1]`` at
  +6.9 ps at both grades (see *Speed grades*).
* **Entry buffer.** The partition's entry buffer costs the top about 23 ps
  of clock insertion. It was kept for the partition's own insertion target
  (*Clock trees by branch*, Attempts).
* **IR model.** Sign-off joins each partition's whole current at one node,
  and the partition's drop at 1.5 mW per register file is its sign-off
  figure scaled, an estimate (see *Power*).
* **Scan shift in the flow's timer.** Endpoints behind gated clocks are left
  untimed there (see *Checks*). Sign-off times them.
* **Mutant survivors.** One survivor remains at each level, the same two as
  in release 1.7. Both were read against the RTL as changing no output, and
  no proof was run for them (*Mutant survivors*, Revision D).
* **Limits of the project's own checks.** The lockstep check of the clock
  gating compares with ``scan_en`` low and random stimulus on fixed seeds,
  needs the repository's history and runs in ``make checks``, not in CI. The
  workload run is 2,885 cycles from reset, so its read-side duty includes
  the loop's start. The floorplan check counts the spare cells of each
  region and does not measure their distance to the logic.
* **Top outputs.** Each timer counts the outputs from its own reference
  register, so their setup slack differs by timer, and every figure meets.
  The flat and final report figures of ``irq[4]`` were not measured again
  after release 1.7 (see *Clock*).
* **Hold buffer on ``scan_out[24]``.** The path to that port passes a hold
  buffer that its hold slack does not need (see *Clock*). We did not trace
  which round added it.

Sign-off's pass has limits of its own, which its reports state and which the
chip must cover:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - What sign-off's report of the release 1.8.1 run leaves out
   * - DRC
     - The deck ran on a sample of windows, 36 of the partition's 84 and
       171 of the top's 855. Markers in the rules that stock blocks break
       too (18,880 in the partition, 139,167 at the top) are not judged. The
       register files are taken as their LEF pins.
   * - LVS
     - The kit has no LVS deck. The GDS's metal and vias are traced to the
       cells' pins and no device is extracted, and at the top the partitions
       are traced to their pins and not checked inside.
   * - antenna
     - not checked, since the kit has no antenna rules
   * - equivalence
     - compared with ``scan_en`` low only, and the ``scan_out`` outputs are
       not compared. In the partition 227 of 10,868 compare points rest on
       20,000 random cycles, not on a proof.
   * - power and IR drop
     - static IR drop with ideal supplies at the given feed points, no
       dynamic drop and no electromigration. The activity comes from a run
       without cell delays, so glitch power is left out.
