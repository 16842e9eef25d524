Integration notes
=================

``dpoa_top`` is handed to chip integration as a hard block with its own
power mesh up to M9. Inside it, the eight copies of ``dpoa_stream`` are hard
blocks too, each with its own abstract and timing views. This note gives what
the chip needs to place the block, power it, clock it, reset it and test it.
Ports and their behaviour are specified in *Ports, registers and behaviour*,
and the floorplan and budgets in the *Design plan*.

Views
-----

``make`` writes the hand-off views of each level into one folder, all from
the final stage of that level. Release 1.3, as release 1.2 did, hands off the partition after its
first ECO (the alarm mask), whose views are in
``build/dpoa_stream_eco1/views/`` and which the top places eight times, and
the top in ``build/dpoa_top/views/``. The views of the partition of release
1.1, from which the ECO starts, stay in ``build/dpoa_stream/views/``. The
ECO's LEF is byte for byte that of release 1.1. The final DEF stays beside that stage's database
as ``6_final.def``. Nothing built is committed. Times are in ps and loads in
fF, in the constraints and in the Liberty files. In the table, ``NAME`` is
``dpoa_stream`` or ``dpoa_top``.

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

Constraints
~~~~~~~~~~~

The committed constraints source sign-off's helper and give each port budget
against the register nearest the mean clock arrival (``at_mean_arrival``),
which only a timer that sees the built tree can find. The written files hold
the budgets as numbers, each with that register's clock pin as
``-reference_pin``, and source nothing, so any timer reads them with the
views alone. The head of each file names its register.

The register differs by corner. On the ECO partition of releases 1.2 and
1.3 (stream-eco1) the partition's functional budgets count from
``u_sdp_store.g_word[10].hi_half[19]`` at SS,
``u_sdp_store.g_word[6].hi_half[7]`` at TT and
``u_sdp_store.g_word[15].lo_half[17]`` at FF. On stream-13 they counted from
``u_sdp_store.g_word[3].hi_half[25]``, ``u_ingress.in_data_q[9]`` and
``u_sdp_store.g_word[6].hi_half[11]``. The ECO's four registers moved the mean
by less than 0.1 ps, and another register became the nearest. Sign-off times one corner a
session and takes that corner's own register, so each file does the same, and
a corner must be timed with its own file. We tried one register for all three
corners: a probe of the same layouts with all three corners in one session
took ``u_sdp_store.g_word[17].hi_half[22]``, within 0.1 ps of the mean at
each corner, and yet it moved the partition's worst setup slack at SS from
26.2 to 27.2 ps. A budget counts from the register's late or early arrival,
not from the mean of the two, and their spread differs from register to
register.

Checks
~~~~~~

These checks ran on the layouts stream-eco1 and top-12 of the run table in
the release 1.3 run. Other
checks read the same files under their stage names (``6_final.gds``,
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
     - all 12 files pass. ``check_setup`` is clean, but for the partition in
       scan shift, where it reports 1,600 unconstrained endpoints with the
       committed constraints as well. A clock gate whose test enable is held
       high passes no edge in OpenSTA, so the scan inputs that the flops
       behind it feed are left untimed. Sign-off times those paths.
   * - partition models, SS and FF
     - ``make -f flow/flow.mk DESIGN=dpoa_top check-model``, below
     - at most 4.7 ps from flat timing on every port group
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
       top's sign-off reads both and judges the merged GDS.
     - DRC and LVS pass in both levels' whole sign-off runs, the release
       run's among them
   * - top LEF and GDS
     - the top's LEF is read by nothing in this project. Sign-off's DRC and
       LVS judge the GDS.
     - DRC and LVS pass in the top's whole sign-off run; the LEF is not
       checked

The timing models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``check-model`` times the top on the partition's slow and fast models, as the
top's final reports and its sign-off do, on the top's ``6_final.odb`` and
SPEF. It compares the worst slack at each partition port over the eight
instances with what ``check-flat`` found there with both netlists and their
parasitics, setup at SS and hold at FF, and fails where the model passes a
port that flat timing fails. Its tables are
``build/checks/dpoa_top/model_vs_flat_{slow,fast}.tsv``. On the layouts
stream-eco1 and top-12 it gave, worst over the group's ports, in ps:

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
     - 151.8
     - 154.8
     - +3.0
     - 66.9
     - 64.4
     - -2.5
   * - ``cfg_*``
     - 180.7
     - 183.7
     - +3.0
     - 64.2
     - 61.5
     - -2.7
   * - ``rst_n``
     - 193.5
     - 196.6
     - +3.1
     - 74.2
     - 71.7
     - -2.5
   * - ``out_req``
     - 314.7
     - 317.7
     - +3.0
     - 67.9
     - 65.4
     - -2.5
   * - ``out_valid``, ``out_sec``, ``out_ctrl``, ``out_last``, ``out_data``
     - 313.4
     - 309.2
     - -4.2
     - 58.3
     - 60.4
     - +2.1
   * - ``alarm``
     - 304.3
     - 299.6
     - -4.7
     - 79.4
     - 81.7
     - +2.3
   * - ``scan_en``, ``scan_in``
     - untimed
     - untimed
     -
     - 62.4
     - 58.3
     - -4.1
   * - ``scan_out``
     - 93.8
     - 89.9
     - -3.9
     - 46.8
     - 49.9
     - +3.1

A positive difference is optimism of the model. On the data ports the model
is 3.0 to 3.1 ps optimistic on the inputs at SS and 2.1 to 2.3 ps on the
outputs at FF, and pessimistic by 4.2 to 4.7 ps on the outputs at SS and 2.5
to 2.7 ps on the inputs at FF. That is far inside the least slack of any
group. The scan rows agree to 4.1 ps. The partitions' scan pins reach the
top's scan ports, whose budgets count from the top's register nearest the mean
clock arrival at the top's registers, in flat timing as in the model's run.
Until release 1.2 flat timing took that mean over the partitions' registers
too, and the scan rows differed by up to 20 ps. Scan inputs take no setup
check in the functional mode.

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
the partition that reaches a register file, so the port arcs of the
partition's models, the top's timing on them and the comparison above do not
rest on that view.

Outline and pins
----------------

The block is 147.312 x 561.6 um, class BLOCK, with signal routing on M1 to
M7 and the supply mesh on M8 and M9. Its abstract obstructs M1 to M9 over
the whole outline, so the chip routes nothing across it. The stream
partitions stand in one column, ``u_stream0`` at the south.

.. list-table::
   :header-rows: 1
   :widths: 18 10 14 58

   * - Port
     - Width
     - Layers
     - Place
   * - ``clk``, ``rst_n``
     - 1 each
     - M4
     - west edge, y = 280.8 and 268.5 um
   * - ``rtr_valid``, ``rtr_sop``, ``rtr_eop``, ``rtr_ready``, ``rtr_data``
     - 68
     - M4, M6
     - west edge, y = 272 to 300 um
   * - ``phy0_data``, ``phy0_ctrl``
     - 68
     - M4, M6
     - east edge, y = 134 to 155 um, the middle of the south half
   * - ``phy1_data``, ``phy1_ctrl``
     - 68
     - M4, M6
     - east edge, y = 410 to 430 um, the middle of the north half
   * - ``irq``
     - 10
     - M4, M6
     - west edge, ``irq[n]`` beside ``u_stream<n>``, the two link alarms
       (``irq[8]``, ``irq[9]``) near the middle
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 36, 36
     - M4, M6
     - west edge, each chain's pins beside the partition that it passes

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
(``[power] sources`` in ``signoff/dpoa_stream.toml``, generated from the top's
grid by ``make -f flow/flow.mk DESIGN=dpoa_top supply-points``).

Power is counted at TT with the activity of each level's own sustained bench
run. Each partition takes 34.4 mW, of which 27.5 mW is its four register
files at the 6.87 mW that their Liberty view gives, and the block 284.1 mW in
all. The specification assumes 1.5 mW per register file, which brings a
partition to 12.94 mW and the block to 112.3 mW (8.8 mW of it the top's own
cells). The top's sign-off takes each partition at that figure
(``power.macro_mw`` in ``signoff/dpoa_top.toml``), and ``check-ir`` fails if
the figure there strays by more than 0.05 mW from the one derived from the
partition's own run. The static drop is shared as 1% inside each partition
and 2% at the top, and the two add. The figures below come from the release
1.3 run, but for sign-off's model at the Liberty's power, which was last run
in release 1.2. The layouts are the same in both runs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Result
     - Power assumed
     - Drop, VDD and VSS
   * - partition, its own sign-off
     - Liberty, 34.4 mW
     - 0.70%, 0.65%
   * - top, its own sign-off
     - 1.5 mW per register file, 112.3 mW
     - 1.02%, 1.24%
   * - top, sign-off's model (release 1.2 run)
     - Liberty, 284.1 mW
     - 2.72%, 3.30%
   * - top, ``make checks`` (``check-ir``)
     - Liberty
     - 1.55%, 1.30%
   * - top, ``check-ir``
     - 1.5 mW per register file
     - 0.79%, 0.79%
   * - sum of both levels, ``check-ir``
     - Liberty
     - 2.26%, 1.95%
   * - sum of both levels, ``check-ir``
     - 1.5 mW per register file
     - 1.06%, 1.03%

The partition's own sign-off stays at the Liberty's power, which is the more
severe case, because ``power.macro_mw`` can only add to a memory's Liberty
power, not lower it. The partition's drop at 1.5 mW per register file is its
sign-off figure scaled with its power, an estimate. Sign-off's model joins
each hardened partition's whole current at one node at its centre, while the
layout feeds each partition at the 99 crossings a rail, so its top figures
overstate the drop. ``check-ir`` draws each partition's current at those
crossings and reads 1.2 and 2.0 points less (VDD and VSS) at the Liberty's
power, and 0.2 and 0.5 points less at 1.5 mW per register file.

Clock
-----

``clk`` is the only clock, 1.25 GHz in the functional mode and 100 MHz in
scan shift. The block's tree gives its own registers a mean insertion delay
of 390.3 ps at SS and 219.8 ps at FF (the top's sign-off in the release 1.3
run; 390 ps and 220 ps in release 1.2), and feeds each partition's ``clk`` pin
ahead of them by the partition's own insertion, so that both sides of each
partition boundary see the same arrival. The timing models carry these
delays. The chip's tree should feed ``clk`` so that the block's registers
line up with the router's and the PHYs'. The port budgets below count from
the clock at the block's registers, not from the ``clk`` pin.

.. list-table:: Clock at the partition pins, from the final report of top-12 (ps)
   :header-rows: 1

   * - Instance
     - ``clk`` pin, SS
     - ``clk`` pin, FF
   * - ``u_stream0``
     - 208.6
     - 120.5
   * - ``u_stream1``
     - 207.2
     - 119.0
   * - ``u_stream2``
     - 198.8
     - 116.1
   * - ``u_stream3``
     - 206.0
     - 121.1
   * - ``u_stream4``
     - 208.2
     - 123.2
   * - ``u_stream5``
     - 207.4
     - 121.8
   * - ``u_stream6``
     - 210.5
     - 120.3
   * - ``u_stream7``
     - 208.4
     - 122.8

Inside the partition the registers' mean clock arrives 226.8 ps after its
``clk`` pin at SS and 122.4 ps at FF, and its register files 94 ps and 56 ps
earlier than that, on an earlier branch of its tree.

Every top port budget counts from one register, the top register nearest
the mean clock arrival at the top's registers, as the top's sign-off and
flat timing choose it. Its arrival is that of the block's ``clk`` pin plus the
mean insertion delay. The timer takes the register's late arrival for the
latest delay and its early arrival for the earliest, which with the 5% OCV
derate lie about 32 ps either side of the mean at SS and 18 ps at FF. For
example, a word on ``rtr_data`` must arrive at most 440 ps after the clock
edge reaches the block's registers, which is 830 ps after it reaches ``clk``
at SS by the mean insertion delay.

.. list-table:: Port budgets of the block, and the clock they count from (release 1.3 run)
   :header-rows: 1
   :widths: 28 30 21 21

   * - Ports
     - Budget, functional mode
     - Counted from, SS
     - Counted from, FF
   * - ``rtr_*`` inputs
     - arrive at most 440 ps after the clock edge
     - ``clk`` + 390.3 ps
     - ``clk`` + 219.8 ps
   * - ``phy0_*``, ``phy1_*`` outputs
     - 320 ps left outside the block, with a 4 fF load
     - ``clk`` + 390.3 ps
     - ``clk`` + 219.8 ps
   * - ``rst_n``, ``scan_en``, ``scan_in`` inputs
     - arrive at most 400 ps after the clock edge
     - ``clk`` + 390.3 ps
     - ``clk`` + 219.8 ps
   * - ``rtr_ready``, ``irq``, ``scan_out`` outputs
     - 400 ps left outside the block
     - ``clk`` + 390.3 ps
     - ``clk`` + 219.8 ps
   * - every port in scan shift
     - 4 ns, inputs and outputs alike
     - ``clk`` + 390.3 ps
     - ``clk`` + 219.8 ps

The reference registers in the top's sign-off are
``u_link0.shadow_stream[34]`` at SS (early 358.7 ps, late 422.0 ps) and
``u_link0.slot_data[28]`` at FF (early 202.3 ps, late 237.4 ps). The hand-off
constraints name each corner's own register (see *Constraints*).

The partition's own port budgets, one set for all eight places, are in the
*Partition port budgets* table with the worst flat slack of each port group.
The top's flow holds them, and flat timing checks every port against them at
SS and FF.

Reset
-----

``rst_n`` is active low and may be asserted and released at any time. Inside
the demux it passes a two-stage synchronizer, and the reset then follows the
data pipeline to the partitions and the link assemblers. The minimum reset is
16 cycles of ``rst_n`` low. ``rtr_ready`` is low while any logic behind the
router port is in reset, and the router may transfer a word only in a cycle
in which ``rtr_valid`` and ``rtr_ready`` are both high.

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
starts and ends beside the west scan pins. The kit's scan flip-flop has only an inverted output, so a chain
with an odd number of flip-flops shifts out the complement of what was
shifted in.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flip-flops
     - Shifted out
   * - 4n (n = 0 to 7)
     - 850, four of them the ECO's mask flops
     - as shifted in
   * - 4n+1, 4n+2 (n = 0 to 7)
     - 846
     - as shifted in
   * - 4n+3 (n = 0 to 7)
     - 847
     - inverted
   * - 32, 33, 34
     - 626
     - as shifted in
   * - 35
     - 627
     - inverted

The chain lengths and inversions are those that ``make checks`` flushed
through the final netlists of stream-eco1 and top-12 in the release 1.3 run.
The ECO's four flops joined chain 0 of the partition behind
``u_regs.ki[20]``. Clock gates take their
test enable from ``scan_en``. The reset synchronizer's two stages are in no
chain.

Status and open items
---------------------

Both levels are signed off: the partition after its ECO, the partition of
release 1.1 from which it starts, and the top pass sign-off whole, and every
own check passes (release 1.3 run). The top's static IR drop is judged at the
specification's 1.5 mW per register file. The register files are black boxes
in the GDS and rest on a typical-only timing view, as described under
*Estimates*.
