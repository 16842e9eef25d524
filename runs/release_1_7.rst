Release 1.7 run
===============

Release 1.7 is revision D, built at commit 771426d. Revision D is release
1.6's RTL with both clock trees built again for less insertion delay
(*Design plan*, Clocking). The partition's ``clk`` pin now feeds an entry
buffer, each logic clock gate is the leaf driver of its group, and each
register file is driven by a separate buffer and two ``ICGx8DC`` gates on the
entry net. The flow reads its constraints on estimated or extracted wires at
each stage from the clock tree on, and the extra 20 ps hold margin on the
router and scan inputs is gone. The partition's M5 straps moved to a 0.45 um
offset. The benches read ``tests/cases`` and gained the ``table_reset`` run,
and the model check has its tolerance.

The release run is one ``make signoff`` on a clean clone of commit 771426d,
with an empty ``build/`` (24 min 30 s of wall time). It built the partition
and then the top, signed both off whole, ran ``make checks`` and
``make checks-fail``, and ended with status 0. Its DEFs, the partition's LEF
and the top's GDS are byte for byte those of the working build from which
``runs/signoff.csv`` was recorded (``cmp``). The sign-off figures of the two
levels::

   figures: bench_in_words_per_cycle=1 bench_out_words_per_cycle=1 bench_cycles=2885 synth_cells=10507 die_area_um2=7054.4 core_area_um2=6307.9 cell_area_um2=2230.2 wire_length_um=75910 power_mw=12.108 period_ns=0.8 setup_slack_ns=0.021622 hold_slack_ns=0.011427 timed_endpoints=14582 exceptions=3 excepted_endpoints=4 logic_power_mw=5.908
   figures: bench_cycles=6191 bench_rtr_words_per_cycle=1 bench_phy_data_words_per_cycle=0.4975 bench_rtr_to_phy_cycles=26 synth_cells=7234 die_area_um2=82730 core_area_um2=79687 cell_area_um2=1757.3 wire_length_um=1.2149e+05 power_mw=103.61 period_ns=0.8 setup_slack_ns=0.048693 hold_slack_ns=0.008031 timed_endpoints=12196 exceptions=2 excepted_endpoints=0 own_power_mw=6.742

The verdicts::

   SIGNOFF PASS dpoa_stream: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpoa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Sign-off reads none of the three rows of ``signoff/pending``, because they
are the project's own (keys without a colon). In the run table these layouts
are release-1.7 stream and top.

After the run, the commits up to the release's landing changed documents and
records, and one check. The target check's bad inputs now write separate
logs, because they had overwritten the real check's log. Run by hand on the
working build, whose layouts are the release run's, the target check passes
at both levels and fails on both bad inputs as before.

Targets against release 1.6
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 22 18

   * - Figure
     - Release 1.6
     - Release 1.7
     - Revision D target
   * - partition registers' mean insertion at SS (FF)
     - 256.8 ps (135.8)
     - 211.9 ps (120.4)
     - at most 217 ps: met
   * - register file clock pins at SS
     - 127.6 to 130.7 ps
     - 115.6 to 119.8 ps
     - at most 110 ps: missed
   * - register file advance at FF (the flow's figure)
     - 61.9 ps
     - 45.5 ps
     - 45 to 55 ps: met
   * - hold at the 320 register file inputs, FF and SS, both modes
     - 50.1 ps, 157.3 ps
     - 34.3 ps, 129.1 ps
     - positive: met
   * - skew among the partition's registers, SS and FF
     - 15.0 ps, 12.0 ps
     - 17.9 ps, 17.9 ps
     - no worse than 1.6: missed
   * - partition tree cells, their power
     - 429, 1.744 mW
     - 217, 1.643 mW
     -
   * - partitions' ``clk`` pins at SS
     - 207.4 to 212.7 ps
     - 162.2 to 170.8 ps
     - as early as release 1.5's 190.6 to 209.8 ps: met
   * - top registers' mean at SS (FF), levels min / mean / max
     - 422.4 ps (237.7), 10 / 10.27 / 12
     - 367.5 ps (208.2), 9 / 9.25 / 10
     -
   * - top's final-round hold buffers, tree cells and power
     - 193, 172 cells, 1.927 mW
     - 141, 175 cells, 1.720 mW
     -
   * - boundary skew at SS and FF (flat)
     - 26.4 ps, 18.3 ps
     - 26.4 ps, 26.0 ps
     - within 40 ps: met
   * - least earliest budget margin at FF (flat)
     - 16.2 ps (``alarm``)
     - 12.7 ps (``out_req``)
     - none below 1.6's: missed on five groups
   * - partition model against flat timing
     - +11.1 ps on ``scan_out`` setup at SS (the check's own reference)
     - within +0.0 / -0.8 ps on every group
     - 5 ps optimistic, 10 ps pessimistic: met
   * - setup / hold slack in sign-off, partition
     - +24.5 / +10.3 ps
     - +21.6 / +11.4 ps
     - no negative slack: met
   * - setup / hold slack in sign-off, top
     - +60.9 / +8.1 ps
     - +48.7 / +8.0 ps
     - no negative slack: met
   * - flat timing into each instance, SS setup and FF hold
     - +21.2 ps, +10.4 ps
     - +20.6 ps, +11.4 ps
     - met
   * - power: partition (logic), top's own cells
     - 12.22 mW (6.02), 6.95 mW
     - 12.11 mW (5.91), 6.74 mW
     - 15.0 (6.7), 8.3 mW: met
   * - IR drop in sign-off, partition VDD / VSS, top VDD / VSS
     - 0.34 / 0.43 %, 0.97 / 1.17 %
     - 0.32 / 0.26 %, 0.96 / 1.16 %
     - 1 % and 2 %: met
   * - ``check-ir``, both levels summed, own power and 1.5 mW a file
     - 1.35 / 1.46 %, 1.34 / 1.45 %
     - 1.09 / 1.03 %, 1.09 / 1.02 %
     - 3 %: met
   * - SLVT share, partition and top
     - 6.2 %, 3.9 %
     - 4.3 %, 5.6 %
     - at most 35 %: met
   * - fixed latencies at ``u_stream0`` and ``u_stream7``
     - 4, 12, 5, 5
     - 4, 12, 5, 5
     - met
   * - mutants, partition and top
     - 29 / 30, 28 / 30
     - 29 / 30, 29 / 30 (``table_reset`` kills the top's survivor)
     -

In the top's sign-off the eight partitions take 96.87 mW of the block's
103.61 mW. ``check-ir`` gave 0.78% on VDD and 0.77% on VSS at the top alone
and summed both levels to 1.09% and 1.03%.

The tree figures by branch, and all attempts at the two missed partition
targets and at the top's margins, are in *Clock trees by branch*. The budgets
by port group, the clock across each boundary and the new timing models'
insertion are below.

Budgets by port group
---------------------

No budget change was planned, and flat timing called for none. Flat timing
of the release 1.7 layouts, with the partition's own netlist and parasitics
in all eight places, on the router's extraction of both levels, gives each
group's worst slack over the eight instances, with the instance
``u_streamN`` that sets it in brackets. The revision C figures are those of
*Release 1.6 run*, and the margin is counted as there. Times are in ps.

.. list-table::
   :header-rows: 1
   :widths: 24 10 11 11 11 11 22

   * - Ports
     - Budget
     - Setup slack SS, revision C
     - Setup slack SS, revision D
     - Hold slack FF, revision C
     - Hold slack FF, revision D
     - Least margin, revision D
   * - ``in_valid``, ``in_sop``, ``in_eop``, ``in_data[63:0]``
     - 520, 0
     - 142.1 (0)
     - 136.1 (7)
     - 58.5 (4)
     - 57.1 (3)
     - 18.8 earliest at FF (``in_data[17]``, 3), 83.1 latest
   * - ``cfg_valid``, ``cfg_addr[5:0]``, ``cfg_data[31:0]``
     - 510, 0
     - 109.9 (0)
     - 168.0 (7)
     - 62.3 (4)
     - 54.5 (3)
     - 16.7 earliest at FF (``cfg_valid``, 3), 94.3 latest
   * - ``rst_n``
     - 360, 0
     - 214.4 (0)
     - 207.0 (7)
     - 72.9 (5)
     - 55.8 (2)
     - 21.9 earliest at FF (2), 71.1 latest
   * - ``out_req``
     - 320, 0
     - 278.8 (7)
     - 354.5 (7)
     - 80.3 (2)
     - 58.8 (2)
     - 12.7 earliest at FF (2), 114.8 latest
   * - ``out_valid``, ``out_sec``, ``out_ctrl``, ``out_last``,
       ``out_data[63:0]``
     - 410, 0
     - 170.7 (7)
     - 143.4 (4)
     - 79.2 (1)
     - 92.9 (6)
     - 41.0 earliest at FF (``out_data[60]``, 6), 86.1 latest
   * - ``alarm``
     - 190, -5
     - 311.8 (6)
     - 269.9 (0)
     - 86.5 (2)
     - 109.5 (2)
     - 43.0 earliest at FF (2), 47.4 latest
   * - ``scan_in[3:0]``
     - 570, -15
     - no check
     - no check
     - 51.6 (6)
     - 45.7 (4)
     - 16.3 earliest at FF (``scan_in[1]``, 6)
   * - ``scan_out[3:0]``
     - 550, -20
     - 88.9 (2)
     - 80.3 (4)
     - 44.0 (1)
     - 50.4 (0)
     - 35.7 earliest at SS (``scan_out[3]``, 1), 50.1 latest

Every port meets in every instance at both corners, and every budget covers
what the top gives. The least margin is 12.7 ps, on ``out_req`` at its
earliest at FF, where the request reaches ``u_stream2`` 12.7 ps after the
mean clock edge of that instance's registers against an earliest budget of
0 ps (16.2 ps in revision C, on ``alarm``). The scan outputs' latest figure
came down from 512.8 to 499.9 ps (``scan_out[0]`` at ``u_stream6``), which
leaves 50.1 ps of the 550 ps. Their rise in revision C came from hold
padding that the top's tree stage put between the partitions' ``scan_out``
pins and the top's ``scan_out`` ports, against a reference register chosen
on bare wires. The tree stage now reads the constraints on estimated wires,
although one hold buffer still stands on the path that sets the figure
(*Integration notes*, Status and open items).

Five groups lost earliest margin at FF against revision C. Each still lies
within its budget, and together they stand in ``signoff/pending`` as
``top_earliest_margins``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Earliest margin at FF, revision C
     - Earliest margin at FF, revision D
   * - ``in_valid``, ``in_sop``, ``in_eop``, ``in_data[63:0]``
     - 26.7 (4)
     - 18.8 (3)
   * - ``cfg_valid``, ``cfg_addr[5:0]``, ``cfg_data[31:0]``
     - 24.4 (4)
     - 16.7 (3)
   * - ``rst_n``
     - 35.4 (5)
     - 21.9 (2)
   * - ``out_req``
     - 24.8 (2)
     - 12.7 (2)
   * - ``scan_in[3:0]``
     - 27.9 (6)
     - 16.3 (6)

The cause is the top's new tree. At FF it clocks the top's registers well
ahead of the partitions' registers, so a value that the top launches reaches
the partition pin earlier against the partition's clock, and the earliest
figure is counted against that clock. Over the 50 worst paths into each
instance the launch leads the capture by 16.6 to 26.0 ps at ``u_stream0`` to
``u_stream3``, ``u_stream6`` and ``u_stream7``, and by about 10 ps at
``u_stream4`` and ``u_stream5``, where revision C had a lead of at most
13.8 ps (table below). The partitions' registers themselves clock 7.0 to
16.0 ps after the mean of the top's registers at FF, against 0.8 to 9.0 ps
in revision C. Building a latency on the partitions' ``clk`` pins as skew,
from -25 to +15 ps, traded these margins for ``alarm``'s, for ``scan_in``'s
or for the 40 ps boundary window (*Clock trees by branch*, Attempts).

Paths inside each instance keep 20.6 to 21.1 ps of setup at SS, 11.4 ps of
hold at FF and 35.1 ps of hold at SS in all eight places. The worst setup,
at ``u_stream1`` and ``u_stream3``, is in the loop's multiplier from
``u_dpll.u_mult_q.partial[2][14]`` to ``u_dpll.u_mult_q.product[47]``.
Paths out of the instances keep 80.3 to 99.0 ps of setup at SS and 50.4 to
59.1 ps of hold at FF. Setup at FF keeps at least 366.4 ps in and 213.0 ps
out.

Clock across the boundary
-------------------------

The table gives the mean clock arrival at each instance's registers in flat
timing and the largest skew over its 50 worst paths in and out, counted as
in *Partition port budgets* (Clock across the boundary). Times are in ps.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Instance
     - Mean clock, SS
     - Mean clock, FF
     - Into, SS
     - Out of, SS
     - Into, FF
     - Out of, FF
   * - ``u_stream0``
     - 382.2
     - 221.5
     - 24.2
     - -26.4
     - 25.5
     - -19.1
   * - ``u_stream1``
     - 381.1
     - 220.4
     - 23.1
     - -25.3
     - 24.4
     - -20.2
   * - ``u_stream2``
     - 380.6
     - 219.7
     - 21.5
     - -25.0
     - 16.6
     - -16.7
   * - ``u_stream3``
     - 381.4
     - 220.5
     - 21.4
     - -24.4
     - 20.5
     - -17.6
   * - ``u_stream4``
     - 375.8
     - 216.6
     - -20.2
     - -6.7
     - 9.7
     - 4.0
   * - ``u_stream5``
     - 374.4
     - 215.2
     - -19.2
     - 16.4
     - 9.5
     - 5.4
   * - ``u_stream6``
     - 383.1
     - 224.0
     - -11.4
     - -24.9
     - 25.9
     - -22.1
   * - ``u_stream7``
     - 383.3
     - 224.2
     - -12.5
     - -23.0
     - 26.0
     - -21.7

The largest skew is 26.4 ps at SS (out of ``u_stream0``) and 26.0 ps at FF
(into ``u_stream7``), within the 40 ps window (26.4 and 18.3 ps in revision
C). The top's registers have a mean arrival of 367.5 ps at SS and 208.2 ps at
FF, and the top's sign-off, which times the partitions on their models,
reports 375.1 and 213.9 ps. At SS the top's launching registers clock 21 to 24
ps before the input registers of the four south partitions and 11 to 20 ps
after those of the four north ones, and the top's capturing registers clock up
to 26.4 ps before the partitions' output registers (``u_stream0``).

The partition's timing models carry its insertion as the arcs
``max_clock_tree_path`` and ``min_clock_tree_path`` on ``clk``. At the
smallest input slew of their tables, for the rising edge, they read (ps):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Corner
     - Latest
     - Earliest
   * - SS
     - 218.82
     - 99.95
   * - TT
     - 161.46
     - 72.85
   * - FF
     - 130.75
     - 58.03

The top's ports
---------------

Up to release 1.6 every stage of the top's flow from the clock tree on read
the constraints on wires that were not yet estimated or extracted, and chose
its reference register there. On release 1.6's top that was
``u_link1.mtp[0]``, which clocks 16 ps after the mean at FF once the wires
are extracted, so the flow read the hold of the router and scan inputs 11 to
17 ps better than sign-off. Release 1.6 made up for it with the 20 ps of
extra hold margin that this release removes. In the top's sign-off the
router inputs keep at least +98.8 ps of setup at SS and +9.9 ps of hold at
FF.

The path from ``u_demux.irq[4]`` to ``irq[4]`` has the least setup slack of
the ``irq`` outputs at SS in all three timers. Each timer counts the 400 ps
outside the block from a reference register of its own:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Timer
     - Counted from
     - Setup slack, SS
   * - flat timing
     - early arrival of its reference plus reconvergence credit,
       338.1 + 20.5 ps
     - +79.0 ps
   * - the top's final report
     - the same, from ``u_link1.pending``, 337.4 + 20.5 ps
     - +78.3 ps
   * - sign-off
     - late arrival of ``u_demux.irq[0]``, 404.6 ps, no credit
     - +117.7 ps

Sign-off's timer counts from the late arrival of its reference and gives no
credit, which puts its required time 46 ps after flat timing's.

Runs before the release
-----------------------

``revd-stream-1`` (commit debab11) built the tree with the gates sized by
their register count. Sign-off failed its clock slew check at TT::

   fail slew/func/TT: 62.905 ps (at most 60), u_sdp_store.g_word[7].hi_half[16]$_DFF_P_/CLK; 11 of 3419 pins over

That group of 32 registers had an ``ICGx6p67DC``, and its net is routed as
long M3 spines in the crowded west region. The gates are now sized by the
slew that their registers see on estimated wires. The three groups that even
an ``ICGx8DC`` leaves above 75 ps at SS are split in two (commit 8c44326).
The layout of that commit then failed max slew in sign-off, in both modes::

   fail slew/func/SS: 10 pins over; worst rebuffer991/A 0.3482 ns (at most 0.32), rebuffer993/A 0.3482 ns (at most 0.32)

``rebuffer957``, an ``INVx1`` in the scan enable's tree, drove nine
inverters. The flow's functional timing holds the scan enable at 0 and
therefore sees no slew on those nets. The partition now repairs the scan
enable's tree on extracted wires, as the top already did (commit 2487487),
and its sign-off passed. The two levels were then signed off with
``--record``, and ``runs/signoff.csv`` was committed (771426d).

What failed or went unchecked
-----------------------------

* Three revision D targets are missed and stand in ``signoff/pending`` with
  their figures: the register file pins (up to 119.8 ps against 110), the
  partition's register skew (17.9 ps at both corners against 15.0 and
  12.0), and five groups' earliest budget margins at FF.
* The partition's entry buffer costs the top about 23 ps of insertion. It
  was kept, because a partition without it put the mean insertion of its
  registers at 228.4 ps, over the 217 ps target.
* The top's SLVT share rose from 3.9 to 5.6 % through the top's repairs.
* The clock slew at TT is judged by sign-off alone. The flow's probe of it,
  used while building the tree, is not a committed check.
* The top's flow still takes its reference register in one session for both
  corners, where sign-off takes it in one session a corner. The difference
  left on the router inputs was 1.5 to 3.8 ps at FF on release 1.6's top.
