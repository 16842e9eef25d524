Partition port budgets
======================

The stream partition is hardened once and placed eight times, so one set of
port budgets in its functional constraints must hold in all eight places of
the column. Each budget is an input or output delay counted from the
partition register nearest the mean clock arrival at its registers, as
sign-off counts it. The plan
started every port at 40% of the period outside (320 ps, with 0 ps as the
earliest arrival), and after the first flat timing of both levels we set each
group of ports once more from what the top actually gives it.

Flat timing reads the final netlists and parasitics of both levels, links the
partition into all eight places and times the top's functional constraints
with propagated clocks, setup at SS and hold at SS and FF. For every partition
port it reports the worst slack over the eight instances and the outside delay
seen there, counted the way the budget counts it:

* for an input, its arrival at the partition pin less the mean clock arrival
  at that instance's registers, the latest at SS and the earliest at FF;
* for an output, the part of the cycle that the top's capturing registers
  need after the pin, less the uncertainty, against the same mean. The latest
  is the setup figure at SS, and the earliest is the hold figure at FF, where
  a negative value means the top needs the old value held past the mean edge.

A budget covers the top when its latest delay is at least the latest seen and
its earliest delay is at most the earliest seen. Flat timing checks this for
every port at both corners and fails on any port outside its budget.

Up to release 1.8 flat timing read the router's own extraction of each
level's final layout (``6_final.spef``). From release 1.8.1 it reads the
hand-off views of both levels, whose SPEF is sign-off's extraction (OpenROAD's
extraction of the final DEF), with the same netlists. Every section below
names the run that its figures come from, and that run fixes the extraction.

The shift mode is not part of flat timing. Its budgets are 4 ns latest and
0 ns earliest on every port (40% of the 10 ns period), except the scan
inputs, whose earliest delay follows the functional one.

Before the rebudget
-------------------

Figures from flat timing of the layouts stream-4 and top-3 of the run table.
Each budget gives the latest and the earliest delay outside, in the
functional mode and then in the shift mode. The number in brackets is the instance that sets the figure, ``u_streamN``.
Hold slack is given at FF, and it is larger at SS in every group. Times are
in ps.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 10 12 12 12

   * - Ports
     - Budget, func
     - Budget, shift
     - Setup slack, SS
     - Hold slack, FF
     - Latest seen, SS
     - Earliest seen, FF
     - Earliest seen, SS
   * - ``in_valid``, ``in_sop``, ``in_eop``, ``in_data[63:0]``
     - 320, 0
     - 4000, 0
     - 107.8 (7)
     - 55.9 (4)
     - 470.2 (7)
     - 18.0 (4)
     - 52.5 (2)
   * - ``cfg_valid``, ``cfg_addr[5:0]``, ``cfg_data[31:0]``
     - 320, 0
     - 4000, 0
     - 111.4 (7)
     - 56.9 (4)
     - 469.9 (7)
     - 17.8 (4)
     - 59.5 (4)
   * - ``rst_n``
     - 320, 0
     - 4000, 0
     - 181.9 (3)
     - 45.9 (5)
     - 310.1 (3)
     - 14.9 (5)
     - 60.6 (5)
   * - ``out_req``
     - 320, 0
     - 4000, 0
     - 323.8 (7)
     - 50.4 (1)
     - 275.5 (7)
     - 16.9 (1)
     - 49.1 (1)
   * - ``out_valid``, ``out_sec``, ``out_ctrl``, ``out_last``,
       ``out_data[63:0]``
     - 320, 0
     - 4000, 0
     - 205.8 (7)
     - 65.8 (1)
     - 361.4 (7)
     - 26.8 (1)
     - 45.8 (5)
   * - ``alarm``
     - 320, 0
     - 4000, 0
     - 391.1 (7)
     - 74.9 (5)
     - 149.0 (7)
     - 5.8 (5)
     - -1.1 (5)
   * - ``scan_en``, ``scan_in[3:0]``
     - 320, 0
     - 4000, 0
     - 43.9 (0)
     - 27.3 (4)
     - 525.2 (0)
     - 1.3 (4)
     - -7.1 (4)
   * - ``scan_out[3:0]``
     - 320, 0
     - 4000, 0
     - 70.4 (4)
     - 42.4 (6)
     - 509.9 (4)
     - -6.7 (5)
     - 13.6 (1)

Every slack was positive, but the starting budgets described the top poorly.
Five groups arrived or were needed later than 320 ps, and the partition met
them only because its port paths are short. ``scan_en`` has no path in the
functional mode, since it is held low there.

The rebudget
------------

Each group's latest delay is the latest seen plus 40 ps, rounded up to
10 ps, and its earliest delay is the earliest seen at FF less 10 ps, rounded
down to 5 ps and never above 0. The 40 ps cover the top being rebuilt around a
resized partition, and the 10 ps its hold paths. The scan inputs are the one
exception, explained in their row. In every other group the earliest figure at
SS lies above the new earliest budget, so FF binds.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - Ports
     - Before
     - After
     - Reason
   * - ``in_valid``, ``in_sop``, ``in_eop``, ``in_data[63:0]``
     - 320, 0
     - 520, 0
     - The demux's pair registers clock about 45 ps after the partition's
       registers at SS, and their wires to the far partition of each pair
       take the rest of the 470 ps. The earliest arrival, 18 ps at FF, lies
       above the old 0, which we kept.
   * - ``cfg_valid``, ``cfg_addr[5:0]``, ``cfg_data[31:0]``
     - 320, 0
     - 510, 0
     - The configuration leaves the same pair registers as the tunnel data and
       arrives just as late.
   * - ``rst_n``
     - 320, 0
     - 360, 0
     - The reset copies come from those registers too, and reached 310 ps.
   * - ``alarm``
     - 320, 0
     - 190, -5
     - The demux needs only 149 ps after the pin to capture the alarm, so the
       partition gets the rest. Its earliest figure at FF, 5.8 ps, is within
       our 10 ps of the old 0.
   * - ``out_req``
     - 320, 0
     - 320, 0
     - The request stage of the link assembler gave 276 ps at most, which 320
       already covers with its 40 ps.
   * - ``out_valid``, ``out_sec``, ``out_ctrl``, ``out_last``,
       ``out_data[63:0]``
     - 320, 0
     - 410, 0
     - The assembler's pair registers clock about 85 ps before the partition's
       registers at SS and stand across the east strip, so the top needs
       361 ps after the pin.
   * - ``scan_en``, ``scan_in[3:0]``
     - 320, 0
     - 570, 0, then -15 on ``scan_in``
     - In the functional mode the top's sign-off limits give its own scan pins
       at least 400 ps outside, and the feedthrough to the partition adds about
       125 ps. We first kept the earliest at 0, because with a setup check at
       570 ps the chain heads had no window for hold padding at -10 ps. That
       setup check was not needed. The kit's scan flop keeps its SI setup and
       hold arcs whatever SE is, so the case analysis on ``scan_en`` left them
       timed, although SI is never selected in this mode. The functional
       constraints of both levels now take no setup check from ``scan_in``,
       and both benches assert ``scan_en`` low in every functional run. With
       only hold left, the earliest budget follows the top as the rule above
       sets it: -3.3 ps seen at FF less 10 ps, rounded down to -15 ps. The
       budget follows the top, rather than the top's hold repair following
       the budget, because the partition pads its four chain heads at no cost
       once no setup check applies, where the top would pad 32 feedthroughs.
       The shift mode takes the same earliest delay, since the top drives
       these pins over the same wires.
   * - ``scan_out[3:0]``
     - 320, 0
     - 550, -20
     - The top's own 400 ps on its scan outputs and the feedthrough add up to
       510 ps, and at FF the top needs the last bit held 6.7 ps past the mean
       edge.

The first set we tried took the earliest arrival at either corner less 20 ps,
which gave the scan inputs -30 ps. With 570 ps as their latest arrival the
partition could not close the path from ``scan_in`` to the first flop of each
chain: hold padding for FF cost more at SS than the window left. The run record
*Port rebudget and partition utilization* follows that and the other builds
that led here. The same budgets stand in the partition's sign-off
configuration, whose sdc check compares the two.

After the rebudget
------------------

Figures from flat timing in the release 1.3 run, with the partition of ECO 1
(stream-eco1, the alarm mask on the routed partition of release 1.1) in all
eight places of the top-12 layout. Both layouts were rebuilt byte for byte
under the budgets below, with the partition at 53.6% utilization. The
latest and earliest delay of each budget are given for the functional mode,
then for the shift mode. Against release 1.1 the ECO moved two rows by more
than a picosecond. ``alarm`` setup slack fell from 396.5 to 304.3 ps and its
hold slack at FF from 83.1 to 79.4 ps, with the new mask gates on the path
(see the run record *ECO 1*). The scan rows moved by up to 21 ps against
release 1.2, because their far ends are the top's ``scan_in`` and
``scan_out`` ports, whose delays flat timing now counts from the top's own
registers (see *Flat timing by instance*). Every other row is as in release
1.2.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 10 10 10 10

   * - Ports
     - Budget, func
     - Budget, shift
     - Setup slack, SS
     - Hold slack, FF
     - Latest seen, SS
     - Earliest seen, FF
     - Earliest seen, SS
   * - ``in_valid``, ``in_sop``, ``in_eop``, ``in_data[63:0]``
     - 520, 0
     - 4000, 0
     - 151.8 (0)
     - 66.9 (2)
     - 435.8 (7)
     - 22.2 (3)
     - 62.1 (3)
   * - ``cfg_valid``, ``cfg_addr[5:0]``, ``cfg_data[31:0]``
     - 510, 0
     - 4000, 0
     - 180.7 (0)
     - 64.2 (3)
     - 419.6 (0)
     - 21.0 (3)
     - 58.6 (3)
   * - ``rst_n``
     - 360, 0
     - 4000, 0
     - 193.5 (4)
     - 74.2 (5)
     - 273.9 (4)
     - 22.6 (5)
     - 71.5 (1)
   * - ``out_req``
     - 320, 0
     - 4000, 0
     - 314.7 (4)
     - 67.9 (5)
     - 259.1 (4)
     - 22.5 (2)
     - 68.9 (2)
   * - ``out_valid``, ``out_sec``, ``out_ctrl``, ``out_last``,
       ``out_data[63:0]``
     - 410, 0
     - 4000, 0
     - 313.4 (7)
     - 58.3 (5)
     - 276.4 (7)
     - 29.3 (5)
     - 38.7 (5)
   * - ``alarm``
     - 190, -5
     - 4000, 0
     - 304.3 (3)
     - 79.4 (4)
     - 96.0 (3)
     - 11.4 (4)
     - 3.4 (7)
   * - ``scan_en``
     - 570, 0
     - 4000, 0
     - no path
     - no path
     - no path
     - no path
     - no path
   * - ``scan_in[3:0]``
     - 570, -15
     - 4000, -15
     - no check
     - 62.4 (0)
     - no check
     - 19.1 (0)
     - 54.1 (0)
   * - ``scan_out[3:0]``
     - 550, -20
     - 4000, 0
     - 93.8 (6)
     - 46.8 (6)
     - 486.5 (6)
     - 11.8 (6)
     - 11.8 (5)

Every port meets in every instance at both corners, and every budget covers
what the top gives, the least margin being 8.4 ps (``alarm``, earliest at SS,
where its budget is -5 ps; 8.5 ps in release 1.1). In release 1.0 (top-11)
the least margin was 23.0 ps, on ``scan_out`` at FF. The top's hold repair now pads only up to
its margin, so the path from ``alarm`` to the demux's alarm register keeps
less hold in hand than it did, still within the budget.
``scan_en`` has no path in the functional mode, where it is held low, and the
scan inputs have no setup check there. ``out_sec`` and ``out_last`` are not
read by the link assemblers, so no path of the top ends at them.

Revision B
----------

Revision B keeps every port, pin and budget of the partition: its LEF is
byte for byte that of release 1.3, because the floorplan places each pin from
release 1.3's abstract. The partition inside was laid out again with ECO 1 in
its RTL and its spare cells, and the top around it, so the figures below are
measured once more, over the eight instances, in the release 1.4 run. The
columns are those of the table above.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 10 10 10 10

   * - Ports
     - Budget, func
     - Budget, shift
     - Setup slack, SS
     - Hold slack, FF
     - Latest seen, SS
     - Earliest seen, FF
     - Earliest seen, SS
   * - ``in_valid``, ``in_sop``, ``in_eop``, ``in_data[63:0]``
     - 520, 0
     - 4000, 0
     - 149.9 (0)
     - 54.6 (4)
     - 427.9 (0)
     - 19.8 (4)
     - 69.0 (4)
   * - ``cfg_valid``, ``cfg_addr[5:0]``, ``cfg_data[31:0]``
     - 510, 0
     - 4000, 0
     - 141.8 (0)
     - 55.9 (4)
     - 428.4 (0)
     - 19.4 (4)
     - 69.1 (4)
   * - ``rst_n``
     - 360, 0
     - 4000, 0
     - 250.8 (0)
     - 63.6 (2)
     - 268.3 (0)
     - 26.0 (2)
     - 78.5 (2)
   * - ``out_req``
     - 320, 0
     - 4000, 0
     - 383.0 (3)
     - 50.7 (2)
     - 227.3 (3)
     - 18.5 (2)
     - 51.4 (2)
   * - ``out_valid``, ``out_sec``, ``out_ctrl``, ``out_last``,
       ``out_data[63:0]``
     - 410, 0
     - 4000, 0
     - 239.9 (4)
     - 75.1 (5)
     - 276.8 (4)
     - 23.6 (5)
     - 28.0 (5)
   * - ``alarm``
     - 190, -5
     - 4000, 0
     - 344.4 (6)
     - 81.2 (5)
     - 96.1 (6)
     - 9.8 (5)
     - 2.2 (5)
   * - ``scan_en``
     - 570, 0
     - 4000, 0
     - no path
     - no path
     - no path
     - no path
     - no path
   * - ``scan_in[3:0]``
     - 570, -15
     - 4000, -15
     - no check
     - 55.8 (2)
     - no check
     - 13.1 (2)
     - 43.7 (2)
   * - ``scan_out[3:0]``
     - 550, -20
     - 4000, 0
     - 121.9 (4)
     - 45.0 (5)
     - 464.8 (4)
     - 9.1 (5)
     - 15.2 (5)

Every port meets in every instance at both corners, and every budget still
covers what the top gives. The least margin is 7.2 ps, on ``alarm`` at its
earliest at SS, where the old value need only hold until 2.2 ps after the
mean edge against a budget of -5 ps (8.4 ps in release 1.3). No budget
changed: every latest figure keeps at least 81.6 ps in hand (the
configuration group at ``u_stream0``), and every earliest figure lies above
its budget.

ECO 2
-----

ECO 2 changes the partition in metal alone and keeps its abstract and every
budget, and the top is not laid out again. Flat timing over the eight
instances was run once more with the ECO's netlist and parasitics in every
place, in the release 1.5 run. The figures that moved are below, in the
columns of the table above; every other figure is as in revision B.

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - Ports
     - Figure (ps)
     - Budget
     - Revision B
     - ECO 2
   * - ``alarm``
     - setup slack, SS; hold slack, FF
     - 190; -5
     - 344.4 (6); 81.2 (5)
     - 240.9 (6); 81.3 (5)
   * - ``rst_n``
     - setup slack, SS
     - 360
     - 250.8 (0)
     - 235.7 (0)
   * - ``cfg_valid``, ``cfg_addr[5:0]``, ``cfg_data[31:0]``
     - hold slack, FF
     - 0
     - 55.9 (4)
     - 56.0 (4)
   * - ``in_valid``, ``in_sop``, ``in_eop``, ``in_data[63:0]``
     - hold slack, FF; latest seen, SS
     - 0; 520
     - 54.6 (4); 427.9 (0)
     - 54.5 (4); 427.8 (0)
   * - ``out_req``
     - earliest seen, FF
     - 0
     - 18.5 (2)
     - 18.4 (2)

``alarm`` now passes an inverter and an OAI21 in the register block's spare
cluster, 25 um from the gate that forms it, and keeps 240.9 ps. ``rst_n``
drives the new flag's reset term through the same gate as the other flags,
whose net now reaches the cluster too. The configuration inputs end at their
input registers, as before, and the tenths of a picosecond on the other groups come from the new loads on nets of the register block. What
the top gives each port is unchanged, so no margin moved: the least is still
7.2 ps, on ``alarm`` at its earliest at SS, and no budget changed.

Revision C
----------

Revision C (release 1.6) lays both levels out again with their clocks gated
for power, on the same floorplan, outline and pins, so both LEFs are byte for
byte those of release 1.5. No budget change was planned. Both levels were
laid out once more after the scan chains were made to begin and end at a
flip-flop on the plain clock (*Integration notes*, Scan), which moved the
paths at the scan ports. The figures below come from flat timing of those
layouts, with the partition's own netlist and parasitics in all eight
places, in the release 1.6 run. Each slack is the worst over the eight
instances, with the instance that sets it in brackets (``u_streamN``). The
margin is the least distance between what the top gives the group and its
budget, at the latest delay at SS or at the earliest delay at SS or FF,
whichever is smaller. Times are in ps.

.. list-table::
   :header-rows: 1
   :widths: 24 10 11 11 11 11 22

   * - Ports
     - Budget, func
     - Setup slack SS, release 1.5
     - Setup slack SS, revision C
     - Hold slack FF, release 1.5
     - Hold slack FF, revision C
     - Least margin, revision C
   * - ``in_valid``, ``in_sop``, ``in_eop``, ``in_data[63:0]``
     - 520, 0
     - 149.9 (0)
     - 142.1 (0)
     - 54.5 (4)
     - 58.5 (4)
     - 26.7 earliest at FF (``in_data[11]``, 4), 83.8 latest
   * - ``cfg_valid``, ``cfg_addr[5:0]``, ``cfg_data[31:0]``
     - 510, 0
     - 141.8 (0)
     - 109.9 (0)
     - 56.0 (4)
     - 62.3 (4)
     - 24.4 earliest at FF (``cfg_valid``, 4), 45.1 latest
   * - ``rst_n``
     - 360, 0
     - 235.7 (0)
     - 214.4 (0)
     - 63.6 (2)
     - 72.9 (5)
     - 35.4 earliest at FF (5), 95.2 latest
   * - ``out_req``
     - 320, 0
     - 383.0 (3)
     - 278.8 (7)
     - 50.7 (2)
     - 80.3 (2)
     - 24.8 earliest at FF (2), 63.3 latest
   * - ``out_valid``, ``out_sec``, ``out_ctrl``, ``out_last``,
       ``out_data[63:0]``
     - 410, 0
     - 239.9 (4)
     - 170.7 (7)
     - 75.1 (5)
     - 79.2 (1)
     - 24.7 earliest at FF (``out_data[5]``, 1), 100.9 latest
   * - ``alarm``
     - 190, -5
     - 240.9 (6)
     - 311.8 (6)
     - 81.3 (5)
     - 86.5 (2)
     - 16.2 earliest at FF (2), 88.5 latest
   * - ``scan_en``
     - 570, 0
     - no path
     - no path
     - no path
     - no path
     -
   * - ``scan_in[3:0]``
     - 570, -15
     - no check
     - no check
     - 55.8 (2)
     - 51.6 (6)
     - 27.9 earliest at FF (6)
   * - ``scan_out[3:0]``
     - 550, -20
     - 121.9 (4)
     - 88.9 (2)
     - 45.0 (5)
     - 44.0 (1)
     - 25.2 earliest at FF (5), 37.2 latest

Every port meets in every instance at both corners, and every budget covers
what the top gives, so flat timing calls for no change and no budget changed.
The least margin is 16.2 ps, on ``alarm`` at its earliest at FF, where the
old value need only hold until 11.2 ps after the mean edge at ``u_stream2``
against a budget of -5 ps (7.2 ps in release 1.5, on the same port at SS).
The scan outputs come nearest their latest budget: the top needs 512.8 ps
after the pin at ``u_stream3``, where release 1.5 needed 464.8 ps, and
37.2 ps of the 550 ps are left. We did not trace that rise.

The inputs lost up to 36.5 ps of their latest margin. The configuration
group keeps 45.1 ps, on ``cfg_data[10]`` at ``u_stream0``, where release 1.5
kept at least 81.6 ps. We timed that path through the pin in a flat timing
session on the layouts of both releases. The wire from the demux's R4
register of pair 0 to ``u_stream0``, the far end of its pair, now passes
seven buffers where release 1.5's passed five, and takes 440 ps at SS from
the register's clock pin to the partition's pin, against 382 ps. The clock
does not explain it, because the R4 registers launch before the partitions'
input registers at every instance (below).

Paths inside each instance keep 21.2 ps of setup at SS (the partition's own
final report gives the same figure on the same path, the loop's multiplier
into ``u_dpll.integ[15]``), 10.4 ps of hold at FF and 31.9 ps at SS, in all
eight places. Paths out of the instances keep 88.9 to 114.5 ps of setup at
SS and 44.0 to 53.4 ps of hold at FF. Setup at FF keeps at least 359.8 ps in
and 230.1 ps out.

The top's clock tree is deeper than in release 1.5 (12 levels in place of 9),
because the partitions' own insertion grew by 40 ps behind their clock gates
(256.8 ps mean at SS and 135.8 ps at FF in the partition's final report, 217.0
and 118.6 ps in release 1.5). The partitions' ``clk`` pins are still clocked
at 207.4 to 212.7 ps at SS, close to release 1.5's 190.6 to 209.8 ps, so in
the top's final report each pin is fed 209.7 to 215.0 ps ahead of the mean at
the top's registers, where release 1.5 had 162.2 to 181.4 ps. The boundaries
still line up within the window. The table gives the mean clock arrival at
each instance's registers and the largest skew over its 50 worst paths in and
out, computed as in *Clock across the boundary*.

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
     - 431.4
     - 240.5
     - 9.2
     - -12.2
     - 6.2
     - -14.9
   * - ``u_stream1``
     - 433.4
     - 240.9
     - 10.5
     - -14.1
     - 6.6
     - -15.3
   * - ``u_stream2``
     - 430.8
     - 238.5
     - 5.6
     - -15.9
     - -6.7
     - -9.3
   * - ``u_stream3``
     - 433.7
     - 242.2
     - 7.3
     - -18.9
     - 5.7
     - -13.7
   * - ``u_stream4``
     - 433.6
     - 242.2
     - 19.7
     - 5.7
     - 8.2
     - 16.9
   * - ``u_stream5``
     - 435.9
     - 240.9
     - 17.4
     - 3.5
     - 7.4
     - 18.3
   * - ``u_stream6``
     - 429.2
     - 242.6
     - 22.7
     - -12.7
     - 9.7
     - -8.7
   * - ``u_stream7``
     - 433.2
     - 246.7
     - 26.4
     - -10.9
     - 13.8
     - -12.9

The largest skew is 26.4 ps at SS (into ``u_stream7``) and 18.3 ps at FF
(out of ``u_stream5``), within the 40 ps window (30.1 and 23.9 ps in release
1.5). The top's registers have a mean arrival of 422.4 ps at SS and 237.7 ps
at FF. At the inputs the demux's R4 registers now clock from 5.6 ps
(``u_stream2``) to 26.4 ps (``u_stream7``) before the partitions' input
registers at SS, and an early launch gives the inputs that much more of their
setup budget. At the outputs the assemblers' pair registers clock from
18.9 ps before the partitions' output registers (``u_stream3``) to 5.7 ps
after them (``u_stream4``) at SS.

Revision D
----------

Revision D (release 1.7) builds both clock trees again for less insertion
delay, on the same floorplan, outline and pins, so both LEFs are byte for
byte those of release 1.6. Every stage of the flow from the clock tree on
now reads the constraints after the wires are estimated or extracted. No
budget change was planned. The figures below come from flat timing of the
release 1.7 layouts, with the partition's own netlist and parasitics in all
eight places, and those of revision C from the table above. Each slack is
the worst over the eight instances, with the instance that sets it in
brackets (``u_streamN``). The margin is counted as in revision C. Times are
in ps.

.. list-table::
   :header-rows: 1
   :widths: 24 10 11 11 11 11 22

   * - Ports
     - Budget, func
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
   * - ``scan_en``
     - 570, 0
     - no path
     - no path
     - no path
     - no path
     -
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
what the top gives, so flat timing calls for no change and no budget
changed. The least margin is 12.7 ps, on ``out_req`` at its earliest at FF,
where the request reaches ``u_stream2`` 12.7 ps after the mean clock edge of
that instance's registers against an earliest budget of 0 ps (16.2 ps in
revision C, on ``alarm``). The scan outputs' latest figure came down from
512.8 to 499.9 ps (``scan_out[0]`` at ``u_stream6``), which leaves 50.1 ps
of the 550 ps. Their rise in revision C came from hold padding that the
top's tree stage put between the partitions' ``scan_out`` pins and the
top's ``scan_out`` ports against a reference register chosen on bare wires.
The tree stage now reads the constraints on estimated wires, although one
hold buffer still stands on the path that sets the figure (*Integration
notes*, Clock).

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
or for the 40 ps boundary window (run record *Clock trees by branch*,
Attempts).

The table gives the mean clock arrival at each instance's registers and the
largest skew over its 50 worst paths in and out, computed as in *Clock across
the boundary*, for the release 1.7 run.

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
C). The top's registers have a mean arrival of 367.5 ps at SS and 208.2 ps
at FF. At SS the top's launching registers clock 21 to 24 ps before the
input registers of the four south partitions and 11 to 20 ps after those of
the four north ones, and the top's capturing registers clock up to 26.4 ps
before the partitions' output registers (``u_stream0``).

Paths inside each instance keep 20.6 to 21.1 ps of setup at SS (the worst,
at ``u_stream1`` and ``u_stream3``, in the loop's multiplier from
``u_dpll.u_mult_q.partial[2][14]`` to ``u_dpll.u_mult_q.product[47]``),
11.4 ps of hold at FF and 35.1 ps at SS in all eight places.
Paths out of the instances keep 80.3 to 99.0 ps of setup at SS and 50.4 to
59.1 ps of hold at FF. Setup at FF keeps at least 366.4 ps in and 213.0 ps
out.

Revision E
----------

Revision E (release 1.8) signs the same layouts off at the nominal grade,
800 ps, and at a fast grade, 750 ps. The nominal budgets do not change. The
fast grade has a budget set of its own in its functional constraints, one
set for all eight places, derived from the first flat timing at 750 ps
across both levels, which timed release 1.7's layouts. The rule is the one
of the rebudget, held in a window: each group's fast latest delay is the
latest seen at SS plus 40 ps, rounded up to 10 ps, and it must lie between
the nominal budget less 50 ps and the nominal budget. A fast budget above
the nominal one would let the top's side grow past its nominal budget, and
one more than 50 ps below it would let the partition use more than its
nominal inside time, so closing the fast set also closes the nominal one.
The earliest delays do not depend on the period and stay.
``make check-budgets`` holds the window.

Input arrivals and output needs measured against the mean clock do not
depend on the period either, so the latest seen at 750 ps is what the top
gives at 800 ps too. Times are in ps, and the instance that sets a figure
is in brackets (``u_streamN``).

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 10 46

   * - Ports
     - Nominal budget
     - Latest seen, 750 ps, release 1.7
     - Fast budget
     - Reason
   * - ``in_valid``, ``in_sop``, ``in_eop``, ``in_data[63:0]``
     - 520, 0
     - 436.9 (7)
     - 480, 0
     - 436.9 plus 40. The 40 ps come off the outside, which leaves the
       input registers 270 ps inside where they had 230 ps at 520.
   * - ``cfg_valid``, ``cfg_addr[5:0]``, ``cfg_data[31:0]``
     - 510, 0
     - 415.7 (7)
     - 460, 0
     - 415.7 plus 40 is 460, the bottom of the window. The inside keeps
       the 290 ps that it has at 800 ps.
   * - ``rst_n``
     - 360, 0
     - 288.9 (7)
     - 330, 0
     - 288.9 plus 40.
   * - ``out_req``
     - 320, 0
     - 205.2 (7)
     - 270, 0
     - 205.2 plus 40 is 250, below the window, so the bottom of the
       window.
   * - ``out_valid``, ``out_sec``, ``out_ctrl``, ``out_last``,
       ``out_data[63:0]``
     - 410, 0
     - 323.9 (4)
     - 370, 0
     - 323.9 plus 40.
   * - ``alarm``
     - 190, -5
     - 142.6 (0)
     - 190, -5
     - 142.6 plus 40 is 190, the nominal budget.
   * - ``scan_en``
     - 570, 0
     - no path
     - 570, 0
     - no path in the functional mode, where it is held low; kept.
   * - ``scan_in[3:0]``
     - 570, -15
     - no check
     - 570, -15
     - no setup check in the functional mode; kept.
   * - ``scan_out[3:0]``
     - 550, -20
     - 474.9 (6)
     - 520, -20
     - 474.9 plus 40. The top's ``scan_out`` ports have 375 ps outside at
       this grade against 400 ps.

The release 1.8 layouts were laid out at the fast budgets. Their flat
timing in the release 1.8 run, with the partition's netlist and the router's
extraction in all eight places, gives each group's worst slack over the
eight instances at both grades. Hold is the same at both, since neither the
earliest budgets nor the clocks depend on the period. The least margin is the
smaller of latest budget less latest seen and earliest seen less earliest
budget, at the fast grade.

.. list-table::
   :header-rows: 1
   :widths: 20 9 9 11 11 11 11 18

   * - Ports
     - Nominal budget
     - Fast budget
     - Setup slack SS, 800 ps
     - Setup slack SS, 750 ps
     - Hold slack FF
     - Latest seen, 750 ps
     - Least margin, fast grade
   * - ``in_valid``, ``in_sop``, ``in_eop``, ``in_data[63:0]``
     - 520, 0
     - 480, 0
     - 203.5 (0)
     - 153.5 (0)
     - 52.0 (4)
     - 371.8 (7)
     - 27.4 earliest at FF (``in_data``, 3)
   * - ``cfg_valid``, ``cfg_addr[5:0]``, ``cfg_data[31:0]``
     - 510, 0
     - 460, 0
     - 180.9 (7)
     - 130.9 (7)
     - 64.7 (4)
     - 360.5 (2)
     - 26.9 earliest at FF (4)
   * - ``rst_n``
     - 360, 0
     - 330, 0
     - 193.1 (0)
     - 143.1 (0)
     - 94.3 (5)
     - 213.2 (0)
     - 34.3 earliest at FF (4)
   * - ``out_req``
     - 320, 0
     - 270, 0
     - 277.4 (0)
     - 227.4 (0)
     - 92.2 (5)
     - 207.3 (0)
     - 25.5 earliest at FF (5)
   * - ``out_valid``, ``out_sec``, ``out_ctrl``, ``out_last``,
       ``out_data[63:0]``
     - 410, 0
     - 370, 0
     - 165.5 (4)
     - 115.5 (4)
     - 84.7 (1)
     - 307.7 (4)
     - 34.2 earliest at FF (2)
   * - ``alarm``
     - 190, -5
     - 190, -5
     - 294.2 (2)
     - 244.2 (2)
     - 94.4 (4)
     - 132.0 (2)
     - 20.0 earliest at FF (4)
   * - ``scan_en``
     - 570, 0
     - 570, 0
     - no path
     - no path
     - no path
     - no path
     -
   * - ``scan_in[3:0]``
     - 570, -15
     - 570, -15
     - no check
     - no check
     - 42.1 (4)
     - no check
     - 19.7 earliest at FF (5)
   * - ``scan_out[3:0]``
     - 550, -20
     - 520, -20
     - 89.5 (4)
     - 64.5 (4)
     - 41.1 (7)
     - 478.4 (6)
     - 37.8 earliest at FF (6), 41.6 latest

Every port meets in every instance at both corners and both grades, and
every budget of both sets covers what the top gives. The boundary skew is
at most 17.1 ps at SS (into ``u_stream5``) and 18.7 ps at FF (out of
``u_stream0``), within the window of both grades, 40 ps at 800 ps and
37.5 ps at 750 ps (26.4 and 26.0 ps in release 1.7). Inside the instances
the worst setup path keeps 13.0 ps at 750 ps and 63.0 ps at 800 ps (the
loop's first multiplier stage, from ``u_regs.kp[26]`` into
``u_dpll.u_mult_p.partial[3][16]``).

Against release 1.6 (the revision C table), both on the router's extraction,
the earliest margins at FF of ``rst_n`` and ``scan_in`` are still lower,
while those of the other three groups of the pending row (``in_*``,
``cfg_*`` and ``out_req``) are back above release 1.6's.

Release 1.8.1: flat timing on sign-off's extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.8.1 flat timing reads the hand-off views of both levels,
whose SPEF is sign-off's extraction, where the table above read the router's
own. The layouts are release 1.8's. The release 1.8.1 run gives, in the same
form:

.. list-table::
   :header-rows: 1
   :widths: 20 9 9 11 11 11 11 18

   * - Ports
     - Nominal budget
     - Fast budget
     - Setup slack SS, 800 ps
     - Setup slack SS, 750 ps
     - Hold slack FF
     - Latest seen, 750 ps
     - Least margin, fast grade
   * - ``in_valid``, ``in_sop``, ``in_eop``, ``in_data[63:0]``
     - 520, 0
     - 480, 0
     - 218.3 (0)
     - 168.3 (0)
     - 47.0 (4)
     - 365.3 (7)
     - 23.0 earliest at FF (``in_data[50]``, 5)
   * - ``cfg_valid``, ``cfg_addr[5:0]``, ``cfg_data[31:0]``
     - 510, 0
     - 460, 0
     - 184.6 (7)
     - 134.6 (7)
     - 57.4 (4)
     - 355.6 (2)
     - 22.4 earliest at FF (4)
   * - ``rst_n``
     - 360, 0
     - 330, 0
     - 203.3 (0)
     - 153.3 (0)
     - 87.0 (5)
     - 206.1 (0)
     - 29.3 earliest at FF (4)
   * - ``out_req``
     - 320, 0
     - 270, 0
     - 289.8 (0)
     - 239.8 (0)
     - 84.7 (5)
     - 200.7 (0)
     - 21.2 earliest at FF (5)
   * - ``out_valid``, ``out_sec``, ``out_ctrl``, ``out_last``,
       ``out_data[63:0]``
     - 410, 0
     - 370, 0
     - 157.2 (4)
     - 107.2 (4)
     - 87.7 (1)
     - 311.0 (4)
     - 34.9 earliest at FF (2)
   * - ``alarm``
     - 190, -5
     - 190, -5
     - 291.5 (2)
     - 241.5 (2)
     - 98.6 (4)
     - 135.6 (6)
     - 23.8 earliest at FF (4)
   * - ``scan_en``
     - 570, 0
     - 570, 0
     - no path
     - no path
     - no path
     - no path
     -
   * - ``scan_in[3:0]``
     - 570, -15
     - 570, -15
     - no check
     - no check
     - 36.7 (5)
     - no check
     - 14.9 earliest at FF (5)
   * - ``scan_out[3:0]``
     - 550, -20
     - 520, -20
     - 84.9 (4)
     - 59.9 (4)
     - 42.9 (7)
     - 482.9 (6)
     - 37.1 latest (6), 40.0 earliest at FF

On sign-off's extraction the partitions' registers clock 2.4 to 7.0 ps later
at SS and 1.9 to 4.6 ps later at FF than on the router's, while the top's
registers keep their mean within 0.6 ps. The inputs therefore gain 4 to
15 ps of setup and lose 5 to 8 ps of hold at FF, and the outputs lose 3 to
8 ps of setup and gain 2 to 4 ps of hold. Every port still meets and every
budget of both sets still covers what the top gives, so no budget changes.
The registers of ``u_stream4`` and ``u_stream5`` moved most, 6.5 and 7.0 ps
at SS, and that raised the largest boundary skew (*Clock across the
boundary*). We did not trace which nets of the two extractions make the
difference. Release 1.6 has no figure on sign-off's extraction, so the
pending row ``top_earliest_margins`` keeps its comparison with release 1.6
on the router's extraction, from the release 1.8 run, and gives the least
margins of this table beside it.

How the top holds the budgets
-----------------------------

The top is laid out after the partition, and its flow times the partition by a
Liberty view. The partition's own view shows its real port paths, which are
short, so the top's placement and repair saw slack at every partition port and
had no reason to stay within the budgets. In top-9, built on the partition's
own views after the scan input change, three groups moved outside them,
although every flat slack was positive. The top's flow therefore times the
partition by budget views up to its ECO, so that the top sees a partition that
uses all of its budgets. A budget view is a model of the routed partition with
every port arc set from the budgets of the flow's grade (the fast grade's
since release 1.8), counted from the mean clock arrival at its registers. In
the release 1.8.1 run that mean is 206.3 ps behind ``clk`` at SS and 116.6 ps
at FF. The model under a budget view is still timed on the router's own
extraction, as release 1.8's hand-off model was, and since release 1.8.1 it is
kept apart from the hand-off models, which are timed on sign-off's extraction,
and not handed off (``build/dpoa_stream/layout_models/``). Budget views made
from the hand-off models differ by fractions of a picosecond and still put the
top's global route short of setup, so the top's flow keeps the router's
extraction under its budget views (*Release 1.8.1 run*, The fix). The top's
final reports and sign-off time the partition by its hand-off model of each
corner, and flat timing by its netlist and extraction.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure, worst over the eight places (ps)
     - Budget
     - top-9, own views
     - top-11, budget views
     - Measured by
   * - ``out_req`` latest seen, SS
     - 320
     - 365.2
     - 213.9
     - flat timing
   * - ``scan_out`` latest seen, SS
     - 550
     - 571.7
     - 488.5
     - flat timing
   * - ``alarm`` earliest seen, FF
     - -5
     - -8.4
     - 20.0
     - flat timing

Flat timing by instance
-----------------------

For each instance flat timing gives the worst slack of the paths that end
inside it (from the top or within it) and of the paths out through its
outputs. The table gives them from the release 1.8.1 run at 800 ps, on
sign-off's extraction. Times are in ps.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Instance
     - Setup SS, in
     - Setup SS, out
     - Hold SS, in
     - Hold SS, out
     - Hold FF, in
     - Hold FF, out
   * - ``u_stream0``
     - 67.4
     - 94.3
     - 32.1
     - 112.7
     - 10.5
     - 52.4
   * - ``u_stream1``
     - 67.4
     - 94.5
     - 32.1
     - 112.2
     - 10.5
     - 51.4
   * - ``u_stream2``
     - 67.4
     - 96.7
     - 32.1
     - 109.9
     - 10.5
     - 49.2
   * - ``u_stream3``
     - 67.4
     - 97.6
     - 32.1
     - 118.4
     - 10.5
     - 53.1
   * - ``u_stream4``
     - 67.4
     - 84.9
     - 32.1
     - 108.0
     - 10.5
     - 46.4
   * - ``u_stream5``
     - 67.4
     - 86.0
     - 32.1
     - 107.6
     - 10.5
     - 46.3
   * - ``u_stream6``
     - 67.4
     - 93.1
     - 32.2
     - 110.5
     - 10.5
     - 47.3
   * - ``u_stream7``
     - 67.4
     - 91.6
     - 32.2
     - 100.0
     - 10.5
     - 42.9

The paths inside are the same in all eight places. Setup inside each
instance, 67.4 ps at SS, is the loop's first multiplier stage, from
``u_regs.kp[26]`` to ``u_dpll.u_mult_p.partial[3][17]``, where the
partition's own sign-off in the same run reads +72.3 ps. The worst paths out
are those from the partition's scan outputs to the top's ``scan_out`` ports.
``u_stream4`` has the least setup out (``scan_out[2]``), and ``u_stream7``
the least hold out at FF. Setup at FF is judged too, and keeps 377.3 ps into
every instance and at least 221.8 ps out (``u_stream5``). At 750 ps every
setup figure into an instance is 50 ps lower and every setup figure out of
one 25 ps lower, since the top's ``scan_out`` ports have 375 ps outside at
that grade against 400 ps. The hold figures are the same at both grades.

Flat timing also judges every path of the whole design, those of the top alone
included, at both corners, and reports the worst path that ends in the top.
Each top port's budget counts from the top register nearest the mean clock
arrival at the top's 2,535 registers, as in the top's own sign-off, and each
partition port's budget from its own instance's registers. We do this because
the constraints' helper would otherwise take the mean over the whole flat
design, some 27,000 partition registers included, and time the router and
PHY ports against another edge. In the release 1.8.1 run the top's mean is
389.4 ps at SS and 220.3 ps at FF, and flat timing takes
``u_link0.shadow_stream[66]`` at SS and ``u_link0.shadow_stream[1]`` at FF
as the reference, each at the mean. The worst path that ends in the top reads
+79.5 ps at SS, from ``u_link1.slot[5]`` to ``u_link1.out_req[2]``, where the
top's sign-off reads +80.6 ps on the same path. The worst path of the whole
design at SS is the multiplier path above. At FF the worst is a hold path of
the top's own scan chain, from the spare flop ``spare_link0_south_sdfhx1_2``
to ``u_link0.g_lane[0].u_scrambler.lane_out[14]``, at +9.4 ps, the figure
and path of the top's sign-off.

Clock across the boundary
-------------------------

The top's tree feeds each partition's ``clk`` pin ahead of its own registers
by the partition's insertion delay, so that the registers on both sides of a
boundary see the same clock. Flat timing measures how well that lines up. Each
register's arrival is taken midway between its early and late arrival, so that
the 5% OCV derate, which moves launch and capture apart on every path, is not
counted as skew. Over the 50 worst paths into and out of each instance, the
largest skew (capture less launch) must stay within 5% of the period, the
window that sign-off allows the port registers of one level: 40 ps at 800 ps
and 37.5 ps at 750 ps. The check was seen to fail on a partition instance
made three times slower (``make checks-fail``).

The table gives the mean clock arrival at each instance's registers and that
skew, from the release 1.8.1 run at 800 ps, on sign-off's extraction. At
750 ps every figure is the same. Times are in ps.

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
     - 394.5
     - 227.5
     - 17.1
     - -18.5
     - 20.8
     - -22.5
   * - ``u_stream1``
     - 392.8
     - 225.8
     - 15.3
     - -18.2
     - 19.1
     - -11.1
   * - ``u_stream2``
     - 390.7
     - 223.7
     - -7.7
     - -10.3
     - 15.2
     - 8.8
   * - ``u_stream3``
     - 392.0
     - 224.9
     - 11.8
     - 9.2
     - 15.2
     - -15.9
   * - ``u_stream4``
     - 405.8
     - 231.0
     - 24.0
     - -21.6
     - 21.5
     - -20.3
   * - ``u_stream5``
     - 406.3
     - 231.4
     - 24.5
     - -22.1
     - 22.5
     - -21.4
   * - ``u_stream6``
     - 393.9
     - 225.8
     - 10.4
     - 7.4
     - 16.5
     - -16.4
   * - ``u_stream7``
     - 395.1
     - 227.0
     - 11.6
     - -8.6
     - 17.2
     - -17.6

Every boundary is within the window at both corners and both grades. Every
partition's registers clock after the mean of the top's registers (given
above) at both corners, those of ``u_stream4`` and ``u_stream5`` the latest.
At SS the top's launching registers clock from 24.5 ps before the
partitions' input registers (``u_stream5``, the largest skew at SS) to
7.7 ps after them (``u_stream2``). An early launch gives the inputs that
much more of their setup budget and takes as much of their hold. The top's
capturing registers clock from 22.1 ps before the partitions' output
registers (``u_stream5``) to 9.2 ps after them (``u_stream3``), and an early
capture costs the outputs that much of their setup budget. At FF the largest
skew is 22.5 ps, into ``u_stream5`` and out of ``u_stream0``. The largest
skew at SS is higher than in the release 1.8 run on the router's extraction
(Revision E), for the reason given in *Release 1.8.1: flat timing on
sign-off's extraction*.
