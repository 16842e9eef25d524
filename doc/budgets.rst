Partition port budgets
======================

The stream partition is hardened once and placed eight times, so one set of
port budgets in its functional constraints must hold in all eight places of
the column. Each budget is an input or output delay counted from the mean
clock arrival at the partition's registers, as sign-off counts it. The plan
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
every port at both corners and fails on any port outside its budget. The flat
figures use the flow's own extraction of both levels. The shift mode is not
part of flat timing. Its budgets are 4 ns latest and 0 ns earliest on every
port (40% of the 10 ns period), except the scan inputs, whose earliest delay
follows the functional one.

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
     - 137.1 (0)
     - 50.5 (1)
     - 430.7 (0)
     - 23.4 (1)
     - 62.3 (4)
   * - ``cfg_valid``, ``cfg_addr[5:0]``, ``cfg_data[31:0]``
     - 510, 0
     - 4000, 0
     - 132.4 (0)
     - 58.0 (4)
     - 428.5 (0)
     - 23.6 (1)
     - 62.0 (4)
   * - ``rst_n``
     - 360, 0
     - 4000, 0
     - 252.9 (4)
     - 61.6 (1)
     - 259.7 (3)
     - 29.8 (1)
     - 86.9 (1)
   * - ``out_req``
     - 320, 0
     - 4000, 0
     - 385.8 (3)
     - 59.2 (5)
     - 224.3 (3)
     - 28.3 (5)
     - 67.0 (5)
   * - ``out_valid``, ``out_sec``, ``out_ctrl``, ``out_last``,
       ``out_data[63:0]``
     - 410, 0
     - 4000, 0
     - 234.9 (4)
     - 81.0 (2)
     - 290.1 (4)
     - 28.1 (2)
     - 44.4 (2)
   * - ``alarm``
     - 190, -5
     - 4000, 0
     - 334.8 (4)
     - 79.3 (4)
     - 103.5 (4)
     - 8.7 (4)
     - -1.1 (2)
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
     - 55.5 (6)
     - no check
     - 16.4 (5)
     - 46.8 (5)
   * - ``scan_out[3:0]``
     - 550, -20
     - 4000, 0
     - 130.6 (7)
     - 44.3 (7)
     - 455.8 (6)
     - 8.7 (7)
     - 10.8 (7)

Every port meets in every instance at both corners, and every budget still
covers what the top gives. The least margin is 3.9 ps, on ``alarm`` at its
earliest at SS, where the top now needs the old value held 1.1 ps past the
mean edge (8.4 ps in release 1.3). No budget changed: every latest figure keeps at least 81.5 ps in hand
(``cfg_data[21]`` at ``u_stream0``), and every earliest figure lies above its
budget.

How the top holds the budgets
-----------------------------

The top is laid out after the partition, and its flow times the partition by a
Liberty view. The partition's own view shows its real port paths, which are
short, so the top's placement and repair saw slack at every partition port
and had no reason to stay within the budgets. In top-9, built on the
partition's own views after the scan input change, three groups moved outside
them, although every flat slack was positive. The top's flow therefore times
the partition by budget views up to its ECO. A budget view is the routed
partition's own view with every port arc set from the budgets in the
partition's functional constraints, counted from the mean clock arrival at its
registers (226.8 ps behind ``clk`` at SS, 122.4 ps at FF), so that the top sees
a partition that uses all of its budgets. The final reports, sign-off and flat
timing use the partition's own views.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure, worst over the eight places (ps)
     - Budget
     - top-9, own views
     - top-11, budget views
     - Run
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

Worst slack in ps of the paths that end inside each instance (from the top
or within it) and of the paths out through its outputs, from the release 1.4
run (revision B). The paths inside are the same in all eight places. The
worst paths out are those from the partition's scan outputs to the top's
``scan_out`` ports. In release 1.3 the same columns read 30.5 ps into every
instance and 106.9 to 108.2 ps out at SS, and 10.4 ps in and 44.4 to 55.5 ps
out for hold at FF. Setup at FF is judged too, and reads at least 357.5 ps in
and 245.8 ps out.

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
     - 23.3
     - 134.2
     - 28.7
     - 108.8
     - 10.4
     - 49.7
   * - ``u_stream1``
     - 23.3
     - 133.6
     - 28.7
     - 109.3
     - 10.4
     - 49.9
   * - ``u_stream2``
     - 23.3
     - 132.7
     - 28.7
     - 110.3
     - 10.4
     - 51.4
   * - ``u_stream3``
     - 23.3
     - 136.8
     - 28.7
     - 107.4
     - 10.4
     - 47.0
   * - ``u_stream4``
     - 23.3
     - 136.1
     - 28.7
     - 107.2
     - 10.4
     - 48.3
   * - ``u_stream5``
     - 23.3
     - 130.9
     - 28.7
     - 98.3
     - 10.4
     - 44.4
   * - ``u_stream6``
     - 23.3
     - 130.9
     - 28.7
     - 98.0
     - 10.4
     - 44.8
   * - ``u_stream7``
     - 23.3
     - 130.6
     - 28.7
     - 97.4
     - 10.4
     - 44.3

Before the rebudget the same columns read 22.5 and 70.4 to 120.4 ps for
setup, and 10.2 and 42.4 to 64.3 ps for hold at FF. Setup inside an instance,
23.3 ps at SS, is a path of the loop's multiplier, from ``u_regs.kp`` to
``u_dpll.u_mult_p``, which the partition's own sign-off reads at +24.8 ps.

Flat timing also judges every path of the whole design, those of the top alone
included, at both corners, and reports the worst path that ends in the top.
Each top port's budget counts from the clock arrival that the top's own
sign-off uses for it, the top register nearest the mean arrival at the top's
registers, and each partition port's budget from its own instance's
registers. We do this because the constraints' helper would otherwise take the
mean over the whole flat design, 27,112 partition registers included, and time
the router and PHY ports against another edge. Until release 1.2 flat timing
did so: in top-7 it put the router port's reference 13.4 ps later than in the
top's own analysis, and in the release 1.2 run ``rtr_data[40]`` to
``u_demux.r1_data[40]`` read -4.0 ps flat, so the flat check left paths of the
top alone to the top's sign-off. With the top's own reference the same path
reads +16.7 ps at SS, the worst of the whole design. The top's sign-off
reads +22.8 ps on it. With the partitions' Liberty views on the ``clk`` pins,
the upper levels of the top's tree come out up to 5 ps slower than with the
partitions' own wires, which delays the capturing register's clock by 9.5 ps
and the reference register's late arrival by only 4.3 ps. At FF the worst
path of the whole design is a hold path of the top's own scan chain, from
``u_link0.shadow_stream[99]`` to ``u_link0.shadow_stream[101]``, at +9.4 ps
(the top's sign-off reads +8.3 ps at FF).

Clock across the boundary
-------------------------

The top's tree feeds each partition's ``clk`` pin ahead of its own registers
by the partition's insertion delay, so that the registers on both sides of a
boundary see the same clock. Flat timing measures how well that lines up. Each
register's arrival is taken midway between its early and late arrival, so that
the 5% OCV derate, which moves launch and capture apart on every path, is not
counted as skew. Over the 50 worst paths into and out of each instance, the
largest skew (capture less launch) must stay within 5% of the period, 40 ps,
the window that sign-off allows the port registers of one level. The table
gives the mean clock arrival at each instance's registers and that skew, from
the release 1.4 run. Times are in ps.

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
     - 399.3
     - 226.3
     - -16.2
     - -25.8
     - 24.1
     - -19.1
   * - ``u_stream1``
     - 399.6
     - 226.6
     - -16.3
     - -26.1
     - 24.3
     - -19.3
   * - ``u_stream2``
     - 400.5
     - 228.0
     - -15.5
     - -25.7
     - 13.5
     - -17.9
   * - ``u_stream3``
     - 394.0
     - 221.6
     - -21.8
     - -19.2
     - -6.2
     - -11.4
   * - ``u_stream4``
     - 396.9
     - 224.5
     - 26.8
     - -28.0
     - 11.2
     - -14.1
   * - ``u_stream5``
     - 384.1
     - 221.3
     - 9.8
     - -15.2
     - 12.0
     - -10.4
   * - ``u_stream6``
     - 384.4
     - 221.6
     - 9.9
     - -17.5
     - 11.9
     - -9.2
   * - ``u_stream7``
     - 384.0
     - 221.2
     - 10.6
     - -17.1
     - 7.1
     - -8.9

Every boundary is within the window at both corners, the largest skew being
28.0 ps at SS and 24.3 ps at FF (23.7 and 20.0 ps in release 1.3). The
assemblers' pair registers clock up to 28 ps before the partitions' output
registers at SS (``u_stream4``), which costs the outputs that much of their
setup budget. At the inputs the demux's R4 registers clock up to 22 ps after
the partitions' input registers in the south half (``u_stream3``), which
costs the inputs as much, and up to 27 ps before them in the north half
(``u_stream4``), which gives them as much more.

An earlier version of this table took the launch at its late arrival and the
capture at its early one, the pair that the setup check uses. That mixes the
OCV derate into the skew, and read 34 to 81 ps, which looked like a tree that
missed the partitions by that much. The check now judges the skew and was
seen to fail on a partition instance made three times slower (``make
checks-fail``).
