Release 1.9 run
===============

Release 1.9 is revision F, built at commit 1908841. It holds the placement to
the data flow of the plan (*Design plan*, Floorplan, and *Design review*,
Revision F). The RTL, the benches, the constraints, the budgets and every
limit are those of release 1.8.1, and the lock is unchanged. Three things
changed in the flow:

* The input and configuration registers of the partition stand in a placement
  region at its west edge, and its output registers in one at its east edge,
  up to 9 um from the die edge and beside the pins that they serve.
* The copies of R3 and R4 of the demux and the pair registers of the link
  assemblers each stand in a box of their own, within 8 um along the column of
  their channel, cut out of their unit's strip.
* The spare clusters of the partition are made before global placement and
  placed after it, where the registers of their unit stand. The top's
  clusters keep their planned places, where the held stages now stand.

A chain search in the flow's region joining took seven minutes on the flat
partition once the partition had regions, because every free cell of the
netlist joined one chain. Path compression brought it under a second, with the
same cells joined.

The runs
--------

The first layouts of revision F were built in the working tree at commit
ea2fadb, and a clean ``make signoff`` of that commit stopped at its first
configuration::

   FAIL  record       15 of 18 items passed, 0 s
         fail logic_power_mw: 5.6521, recorded as 5.8638 (within 0.117)
         fail setup_slack_ns: 0.046235, recorded as 0.006858 (within 0.016)
         fail wire_length_um: 67812, recorded as 76001 (within 1.52e+03)
   SIGNOFF FAIL dpoa_stream (not signed off): 28 passed; failed: record; ...

The new layouts moved the partition's main figures, as intended, so the four
configurations were signed off once more on the working build with their
figures recorded (``signoff run --record``), and the new ``runs/signoff.csv``
was committed. All four gave SIGNOFF PASS there. ``make checks`` on the same
build passed, and ``make checks-fail`` stopped at the flat budget check. Its
bad input lowers the latest budget of ``out_req`` to 200 ps, and the revision
F top gives that port only 191.0 ps at ``u_stream0`` (200.7 ps in release
1.8.1), so the bad input no longer failed. It now lowers the budget to 150 ps,
and ``make checks-fail`` passed. A second clean run, started at 4315e7f before
this was found, was stopped by us.

The release run is one ``make signoff`` on a clean clone of commit 1908841,
with an empty ``build/``. It took 44 min 34 s of wall time, built the
partition and then the top, signed off the four configurations whole, one
after another, ran ``make checks`` and ``make checks-fail``, and ended with
status 0. Its DEFs, GDS files, final netlists, both LEFs and the slow Liberty
models are byte for byte those of the working build from which
``runs/signoff.csv`` was recorded (``cmp``). The verdicts::

   SIGNOFF PASS dpoa_stream: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpoa_stream_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpoa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dpoa_top_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures of the four runs::

   figures: ... synth_cells=10548 ... cell_area_um2=2224.7 wire_length_um=67812 power_mw=11.852 period_ns=0.8 setup_slack_ns=0.046235 hold_slack_ns=0.007629 ... logic_power_mw=5.6521
   figures: ... synth_cells=10548 ... cell_area_um2=2224.7 wire_length_um=67812 power_mw=12.606 period_ns=0.75 setup_slack_ns=0.023943 hold_slack_ns=0.007629 ... logic_power_mw=6.0275
   figures: ... synth_cells=7263 ... cell_area_um2=1806.9 wire_length_um=1.4876e+05 power_mw=101.75 period_ns=0.8 setup_slack_ns=0.081831 hold_slack_ns=0.005015 ... own_power_mw=6.9381
   figures: ... synth_cells=7263 ... cell_area_um2=1806.9 wire_length_um=1.4876e+05 power_mw=108.25 period_ns=0.75 setup_slack_ns=0.031831 hold_slack_ns=0.005015 ... own_power_mw=7.4001

In the run table these layouts are release-1.9 stream and top.

Where the registers stand
-------------------------

``make unit-places`` and the floorplan check read these figures from the
final databases. The release 1.8.1 figures come from the same reports on that
run's layouts.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Place
     - Release 1.8.1
     - Release 1.9
   * - partition input registers from the west edge
     - 23.0 to 56.2 um
     - 4.3 to 8.3 um
   * - partition configuration registers from the west edge
     - 76.3 to 113.7 um
     - 4.3 to 8.3 um
   * - partition output registers from the east edge
     - 43.7 to 91.6 um
     - 4.3 to 8.3 um
   * - R3 and R4 copies, farthest register from the middle of its channel
       along the column
     - not held (R4 of the outer pairs 145 and 140 um from its channel)
     - 7.9 to 8.1 um
   * - assemblers' pair registers, the same
     - not held
     - 7.9 to 8.1 um
   * - outer R4 to the middle of the pins of ``u_stream0`` and
       ``u_stream7``, from the mean centre of its 64 data registers
     - 180.6 and 175.2 um
     - 40.9 and 41.0 um
   * - partition spare clusters with four or more registers of their own
       unit within 10 um
     - 1 of 5
     - 5 of 5 (40 to 259 registers)
   * - top clusters for R3 and for R4 of the outer pairs, nearest register
       of their stage
     - 43.4 to 80.9 um
     - 2.7 to 4.2 um

Inside the held boxes the registers lean towards the stage that drives them:
the mean centre of each copy's 64 data registers lies 5.1 to 5.4 um from the
middle of its channel, on the side of that stage. The R4 wire is therefore
about 31 um to the partition of a pair on the side of its R3 and 41 um to the
other, not the planned 35.3 um to both.

Targets against release 1.8.1
-----------------------------

Sign-off's figures are from the four runs of the release, and flat timing's
from ``make checks``. Times in ps, SS for setup and FF for hold unless given.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.8.1
     - Release 1.9
     - Target
   * - partition setup, sign-off, 800 / 750 ps
     - +6.9 / +6.9 (``cfg_data[1]`` into its register at both)
     - +46.2 (``in_data[13]`` into its register) / +23.9
       (``u_dpll.r_count[1]`` to ``r_count[15]``)
     - met
   * - partition hold, sign-off
     - +10.5 (``u_egress.merge_data[7]`` to a scan input of
       ``u_ebuf.pair0_data[37]``)
     - +7.6 (``spare_egress_sdfhx1_1`` to the scan input of
       ``spare_egress_sdfhx1_2``)
     - met
   * - top setup, sign-off, 800 / 750 ps
     - +80.6 / +30.6
     - +81.8 / +31.8 (``u_link0.g_pair[0].pair_select`` to
       ``pair_data[27]``)
     - met
   * - top hold, sign-off
     - +9.4
     - +5.0 (``u_demux.g_pair[0].r4_data[7]`` to the scan input of
       ``r4_data[5]``)
     - met
   * - flat setup into the instances, 800 / 750 ps
     - +67.4 / +17.4
     - +73.4 / +23.4 (``r_count[1]`` to ``r_count[15]`` in
       ``u_stream6``)
     - met
   * - flat setup on the top's own paths, 800 / 750 ps
     - +79.5 / +29.5
     - +81.5 / +31.5
     - met
   * - flat hold
     - +9.4
     - +5.1
     - met
   * - worst flat setup of a partition input, 800 / 750 ps
     - +184.6 / +134.6 (``cfg_*`` at ``u_stream7``)
     - +280.4 / +230.4 (``in_*`` at ``u_stream4``)
     - met
   * - latest tunnel data seen outside the partition
     - 365.3 at ``u_stream7``
     - 314.4 at ``u_stream4``
     - within 520 / 480
   * - least budget margin
     - 14.9 (``scan_in[3]`` of ``u_stream5``, earliest)
     - 11.6 (``scan_in[2]`` of ``u_stream7``, earliest)
     - at least 0
   * - boundary skew, SS / FF
     - 24.5 / 22.5
     - 23.4 / 25.2
     - 40 / 37.5
   * - timing model against flat timing
     - within 0.5
     - within 0.6
     - 5 optimistic, 10 pessimistic
   * - ``minimum_period`` of the models, SS, TT, FF
     - partition 732.6, 530.9, 422.7, top 720.5, 513.8, 400.6
     - partition 726.6, 516.3, 413.1, top 718.5, 487.9, 384.4
     - at most 750
   * - partition registers' mean insertion at SS
     - 206.3
     - 214.7
     - at most 217
   * - skew among the partition's registers, SS / FF
     - 19.5 / 20.1
     - 16.9 / 16.3
     - 15.0 / 12.0, missed
   * - register file clock pins at SS
     - 119.5 to 123.8
     - 121.0 to 123.7
     - at most 110, missed
   * - the top's clock at the partition pins at SS
     - 182.8 to 192.2
     - 175.2 to 180.7
     - as early as 190.6 to 209.8
   * - top tree depth, final round of hold buffers
     - 9 to 11 levels, 134
     - 8 to 10 levels, 152
     -
   * - power, partition, 800 / 750 ps (mW)
     - 12.06 / 12.83 (logic 5.86 / 6.25)
     - 11.85 / 12.61 (logic 5.65 / 6.03)
     - 15.0 / 16.0 (logic 6.7 / 7.15)
   * - power, the top's own cells (mW)
     - 6.85 / 7.30
     - 6.94 / 7.40
     - 8.3 / 8.86
   * - sign-off IR drop, partition and top added, VSS, 800 / 750 ps
     - 1.44% / 1.52%
     - 1.49% / 1.59%
     - 3%
   * - SLVT share, partition / top
     - 7.1% / 5.8%
     - 10.0% / 2.2%
     - at most 35%
   * - wire length, partition / top (um)
     - 76,001 / 120,480
     - 67,812 / 148,760
     -

The tree figures are those of ``make clock-tree`` on the final databases of
both runs.

What the places changed
-----------------------

The partition's worst setup path of release 1.8.1 was ``cfg_data[1]`` into its
register, which stood 76 to 114 um from its pin and spent the budget inside on
that wire. With the register at the pin, the configuration inputs gain
110.8 ps of flat setup slack and the partition's sign-off setup at 800 ps
rises from +6.9 to +46.2 ps. At 750 ps the loop's ``r_count`` path is now the
worst at +23.9 ps. The outer R4 copies moved from the middle of the column to
their channels, and the latest tunnel data seen outside the partition fell
from 365.3 to 314.4 ps. The end instances no longer set the input budgets.
``u_stream4``, the outer partition of its pair on the side away from its R3,
now carries the latest input.

Four figures got worse and stay within their targets. The hold margins are the
first. With the input registers at the pins the path from the top's R4 is
shorter, and the earliest margins at FF fell for ``rst_n`` (29.3 to 23.6 ps),
``scan_in`` (14.9 to 11.6 ps) and ``out_req`` (21.2 to 14.8 ps). These are the
figures of the pending row ``top_earliest_margins``. The least hold slack of
both levels is now a scan path between registers packed together, a spare flop
pair in the partition (+7.6 ps) and two R4 registers at the top (+5.0 ps).
Second, the partition's mean insertion rose from 206.3 to 214.7 ps, and 108
registers now sit a level deeper in the tree, where all sat at five levels in
release 1.8.1. We did not trace which registers they are. Third, the top's
wire grew by 23%, and the final round took 152 hold buffers where release
1.8.1 took 134. We did not split the wire by net. The longer buses from R2 to
R3 and from R3 to R4 roughly cancel against the shorter ones from R4 to the
partition pins, so most of the growth lies elsewhere, possibly in the
assemblers' buses from the held pair registers to the slot multiplexer.
Fourth, the partition's SLVT share rose from 7.1% to 10.0%, from the setup
repair of the new placement. Its power still fell by 0.21 mW, with 11% less
wire.

Three more changes show in sign-off and pass. The port skew of the top rose
from 9.5 to 20.3 ps at SS against 40 ps, now worst at
``u_demux.r1_data[41]``, while the partition's fell from 7.3 to 4.9 ps. The
top's DRC deck found two markers of rule ``V1.S.4`` (via spacing) near the
router pins at (3.8, 297.4) and (5.0, 297.2) um. Release 1.8.1 had none of
that rule, and sign-off counts it with the rules that stock blocks break too,
so it is not judged (*Integration notes*, Status and open items). We did not
look at the layout there. The top's final latency report of the flow puts its
registers' mean clock 5.6 ps earlier at SS than flat timing and sign-off do,
where in release 1.8.1 the three agreed within 0.2 ps. We did not trace it.

What was not run
----------------

No attempt was made to win back the hold margins, the insertion or the SLVT
share. The review of revision F came after its first layouts, not before
(*Design review*, Revision F). The register behind ``out_req`` and the alarm
register are not held, and the loop stands west of the SRAM row, away from
the plan's pipeline table. Both are listed in the *Integration notes* (Status
and open items). The three pending rows of revision D stay open.
