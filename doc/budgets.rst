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
its earliest delay is at most the earliest seen. The flat figures use the
flow's own extraction of both levels. The shift mode is not part of flat
timing, and its budgets (4 ns of the 10 ns period) are unchanged.

Before the rebudget
-------------------

Figures from flat timing of the layouts stream-4 and top-3 of the run table.
The number in brackets is the instance that sets the figure, ``u_streamN``.
Hold slack is given at FF, and it is larger at SS in every group. Times are
in ps.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 14 14 14

   * - Ports
     - Budget, latest and earliest
     - Setup slack, SS
     - Hold slack, FF
     - Latest seen, SS
     - Earliest seen, FF
     - Earliest seen, SS
   * - ``in_valid in_sop in_eop in_data``
     - 320, 0
     - 107.8 (7)
     - 55.9 (4)
     - 470.2 (7)
     - 18.0 (4)
     - 52.5 (2)
   * - ``cfg_*``
     - 320, 0
     - 111.4 (7)
     - 56.9 (4)
     - 469.9 (7)
     - 17.8 (4)
     - 59.5 (4)
   * - ``rst_n``
     - 320, 0
     - 181.9 (3)
     - 45.9 (5)
     - 310.1 (3)
     - 14.9 (5)
     - 60.6 (5)
   * - ``out_req``
     - 320, 0
     - 323.8 (7)
     - 50.4 (1)
     - 275.5 (7)
     - 16.9 (1)
     - 49.1 (1)
   * - ``out_valid out_sec out_ctrl out_last out_data``
     - 320, 0
     - 205.8 (7)
     - 65.8 (1)
     - 361.4 (7)
     - 26.8 (1)
     - 45.8 (5)
   * - ``alarm``
     - 320, 0
     - 391.1 (7)
     - 74.9 (5)
     - 149.0 (7)
     - 5.8 (5)
     - -1.1 (5)
   * - ``scan_en scan_in``
     - 320, 0
     - 43.9 (0)
     - 27.3 (4)
     - 525.2 (0)
     - 1.3 (4)
     - -7.1 (4)
   * - ``scan_out``
     - 320, 0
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
   * - ``in_valid in_sop in_eop in_data``
     - 320, 0
     - 520, 0
     - The demux's pair registers clock about 45 ps after the partition's
       registers at SS, and their wires to the far partition of each pair
       take the rest of the 470 ps. The earliest arrival, 18 ps at FF, lies
       above the old 0, which we kept.
   * - ``cfg_*``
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
   * - ``out_valid out_sec out_ctrl out_last out_data``
     - 320, 0
     - 410, 0
     - The assembler's pair registers clock about 85 ps before the partition's
       registers at SS and stand across the east strip, so the top needs
       361 ps after the pin.
   * - ``scan_en scan_in``
     - 320, 0
     - 570, 0
     - In the functional mode the top's sign-off limits give its own scan pins
       at least 400 ps outside, and the feedthrough to the partition adds about
       125 ps. We kept the earliest at 0 rather than the rule's -10 ps. The top
       pads that feedthrough for hold to the partition's own timing view, so
       its earliest arrival follows the partition's hold needs, not the top's
       wires, and -10 ps left the chain heads no window between hold at FF and
       setup at SS.
   * - ``scan_out``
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

Figures from flat timing of the layouts stream-12 and top-8, both rebuilt
from synthesis under the new constraints, with the partition at 53.7%
utilization.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 14 14 14

   * - Ports
     - Budget, latest and earliest
     - Setup slack, SS
     - Hold slack, FF
     - Latest seen, SS
     - Earliest seen, FF
     - Earliest seen, SS
   * - ``in_valid in_sop in_eop in_data``
     - 520, 0
     - 108.8 (0)
     - 59.2 (4)
     - 494.7 (0)
     - 23.7 (5)
     - 61.4 (2)
   * - ``cfg_*``
     - 510, 0
     - 103.2 (0)
     - 58.9 (4)
     - 492.8 (0)
     - 22.3 (4)
     - 56.7 (2)
   * - ``rst_n``
     - 360, 0
     - 156.1 (7)
     - 68.1 (5)
     - 321.9 (7)
     - 23.4 (5)
     - 71.8 (5)
   * - ``out_req``
     - 320, 0
     - 261.9 (0)
     - 69.9 (5)
     - 290.5 (0)
     - 15.4 (5)
     - 48.0 (2)
   * - ``out_valid out_sec out_ctrl out_last out_data``
     - 410, 0
     - 245.3 (0)
     - 52.5 (1)
     - 324.6 (7)
     - 19.2 (2)
     - 33.0 (5)
   * - ``alarm``
     - 190, -5
     - 398.2 (6)
     - 94.2 (4)
     - 90.5 (6)
     - 11.0 (4)
     - 13.1 (4)
   * - ``scan_en scan_in``
     - 570, 0
     - 41.6 (0)
     - 16.0 (4)
     - 564.4 (0)
     - -5.2 (7)
     - -4.3 (3)
   * - ``scan_out``
     - 550, -20
     - 87.0 (3)
     - 44.4 (1)
     - 502.7 (3)
     - 8.5 (1)
     - 4.8 (5)

Every port meets in every instance at both corners. Every budget covers what
the top gives except the earliest delay of the scan inputs, where ``scan_in``
arrives up to 5.2 ps before the mean clock at FF (``u_stream7``). The top pads
that feedthrough for hold to the partition's own timing view, and the view
tolerates earlier data than the budget wherever the partition's own hold
padding came out longer than needed, so flat hold there still has 16.0 ps.
The scan inputs' latest arrival came within 5.6 ps of its budget. The other
inputs from the top arrive 12 to 25 ps later than before, since the demux's
registers now clock about 10 ps later against the partitions at SS.

Flat timing by instance
-----------------------

Worst slack in ps of the paths that end inside each instance (from the top
or within it) and of the paths out through its outputs, from the same run.
The paths inside are the same in all eight places.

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
     - 32.4
     - 147.3
     - 37.9
     - 122.0
     - 13.2
     - 45.8
   * - ``u_stream1``
     - 32.4
     - 98.0
     - 37.9
     - 111.5
     - 13.2
     - 44.4
   * - ``u_stream2``
     - 32.4
     - 101.1
     - 37.9
     - 108.7
     - 13.2
     - 45.7
   * - ``u_stream3``
     - 32.4
     - 87.0
     - 37.9
     - 132.3
     - 13.2
     - 53.5
   * - ``u_stream4``
     - 32.4
     - 91.4
     - 37.9
     - 126.7
     - 13.2
     - 54.8
   * - ``u_stream5``
     - 32.4
     - 88.7
     - 37.9
     - 88.7
     - 13.2
     - 57.1
   * - ``u_stream6``
     - 32.4
     - 88.1
     - 37.9
     - 91.7
     - 13.2
     - 47.7
   * - ``u_stream7``
     - 32.4
     - 87.7
     - 37.9
     - 92.2
     - 13.2
     - 48.3

Before the rebudget the same columns read 22.5 and 70.4 to 120.4 ps for
setup, and 10.2 and 42.4 to 64.3 ps for hold at FF.

Flat timing also reports the worst path of the whole design, but leaves the
paths of the top alone to the top's sign-off. Their input and output delays
count from the mean clock arrival at the registers, and in a flat run that
mean takes in the 27,080 registers of the partitions too. In top-7 this put
the router port's reference 13.4 ps later than in the top's own analysis
(396.8 ps against 383.4 ps), and ``rtr_data[44]`` to ``u_demux.r1_data[44]``
read -3.5 ps flat against +9.9 ps in the top. No partition port is on such a
path. In top-8 the worst path of the whole design lies inside a partition, at
+32.4 ps.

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
``make checks`` on top-8 with stream-12. Times are in ps.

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
     - 383.3
     - 218.1
     - -4.1
     - -20.5
     - 12.5
     - -18.5
   * - ``u_stream1``
     - 387.4
     - 216.5
     - 6.2
     - -24.6
     - 10.7
     - -8.7
   * - ``u_stream2``
     - 382.6
     - 217.2
     - 18.4
     - -21.9
     - 14.2
     - -10.4
   * - ``u_stream3``
     - 387.2
     - 211.9
     - 22.9
     - -24.5
     - 9.8
     - -10.3
   * - ``u_stream4``
     - 383.2
     - 213.9
     - 21.3
     - -23.4
     - 9.6
     - -16.9
   * - ``u_stream5``
     - 377.0
     - 212.7
     - -7.0
     - -17.2
     - 16.7
     - -15.8
   * - ``u_stream6``
     - 380.7
     - 214.6
     - 7.4
     - -22.2
     - 18.2
     - -15.3
   * - ``u_stream7``
     - 381.4
     - 215.4
     - 8.1
     - -22.9
     - 18.3
     - -16.0

Every boundary is within the window at both corners. The assemblers' pair
registers clock 17 to 25 ps before the partitions' output registers at SS,
which costs the outputs that much of their setup budget, and the demux
registers are within 23 ps of the partitions' input registers.

An earlier version of this table took the launch at its late arrival and the
capture at its early one, the pair that the setup check uses. That mixes the
OCV derate into the skew, and read 34 to 81 ps, which looked like a tree that
missed the partitions by that much. The check now judges the skew and was
seen to fail on a partition instance made three times slower (``make
checks-fail``).
