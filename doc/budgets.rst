Partition port budgets
======================

The stream partition is hardened once and placed eight times in the column, so
one set of port budgets in its functional constraints must hold in all eight
places. A budget is the delay that the top may take outside the partition at a
port, written as an input or output delay. Its latest value is used by the
setup check and its earliest value by the hold check. Both are counted from
the partition register nearest the mean clock arrival at the registers of that
partition, which is how sign-off counts them. The fast grade has a separate
set, and the shift mode a third.

Flat timing checks the budgets on the final layouts. It reads the final
netlists and parasitics of both levels, links the partition into all eight
places and times the top functional constraints with propagated clocks. Setup
is checked at SS, and hold at SS and FF. For each partition port it reports
the worst slack over the eight instances and the outside delay seen there,
counted as the budget counts it:

* For an input, it is the arrival at the partition pin less the mean clock
  arrival at the registers of that instance, the latest at SS and the
  earliest at FF.
* For an output, it is the part of the cycle that the capturing top
  registers need after the pin, less the uncertainty, against the same mean.
  A negative earliest figure means that the top needs the old value held
  past the mean edge.

A budget covers the top when its latest delay is at least the latest seen and
its earliest delay is at most the earliest seen. The margin is the distance
between the two. Flat timing fails on any port outside its budget at either
corner. For example, in the release 1.10 run the top gives ``in_data[62]`` at
``u_stream0`` 299.3 ps at SS, the latest of the tunnel data inputs, which
leaves 220.7 ps of the nominal budget of 520 ps and 180.7 ps of the fast
budget of 480 ps. The shift mode is not part of flat timing.

Budgets in force
----------------

The table gives the budget of each port group, as latest and earliest delay,
at the nominal grade (800 ps), at the fast grade (750 ps) and in the shift
mode. Beside it are the worst flat slack over the eight instances, with the
instance ``u_streamN`` that sets it in brackets, the latest outside delay seen
and the least margin. The figures are from flat timing in the release 1.10
run (commit 7d2f1c0). In that run flat timing reads the hand-off views of both
levels, whose parasitics are the sign-off extraction of the release 1.10
layouts.

Hold slack at FF is the same at both grades, because neither the earliest
budgets nor the clocks depend on the period. The latest seen is the same at
both grades too, except at the scan outputs, whose far end is a ``scan_out``
port of the top with 400 ps outside at 800 ps and 375 ps at 750 ps. The least
margin is taken over both corners and both grades. In this run it falls at the
fast grade or ties with the nominal one. Times are in ps.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 8 10 10 9 11 18

   * - Ports
     - Budget, 800 ps
     - Budget, 750 ps
     - Budget, shift
     - Setup slack SS, 800 ps
     - Setup slack SS, 750 ps
     - Hold slack FF
     - Latest seen, SS
     - Least margin
   * - ``in_valid``, ``in_sop``, ``in_eop``, ``in_data[63:0]``
     - 520, 0
     - 480, 0
     - 4000, 0
     - 297.4 (0)
     - 247.4 (0)
     - 50.7 (6)
     - 299.3 (0)
     - 13.9 earliest at FF (``in_data[41]``, 6)
   * - ``cfg_valid``, ``cfg_addr[5:0]``, ``cfg_data[31:0]``
     - 510, 0
     - 460, 0
     - 4000, 0
     - 300.6 (4)
     - 250.6 (4)
     - 54.4 (6)
     - 295.7 (4)
     - 19.3 earliest at FF (``cfg_valid``, 6)
   * - ``rst_n``
     - 360, 0
     - 330, 0
     - 4000, 0
     - 315.4 (1)
     - 265.4 (1)
     - 60.3 (7)
     - 212.3 (1)
     - 22.9 earliest at FF (6)
   * - ``out_req``
     - 320, 0
     - 270, 0
     - 4000, 0
     - 407.4 (7)
     - 357.4 (7)
     - 51.0 (2)
     - 176.8 (7)
     - 11.1 earliest at FF (2)
   * - ``out_valid``, ``out_sec``, ``out_ctrl``, ``out_last``,
       ``out_data[63:0]``
     - 410, 0
     - 370, 0
     - 4000, 0
     - 291.0 (4)
     - 241.0 (4)
     - 69.8 (6)
     - 298.2 (4)
     - 36.2 earliest at FF (``out_data[32]``, 6)
   * - ``alarm``
     - 190, -5
     - 190, -5
     - 4000, 0
     - 294.9 (5)
     - 244.9 (5)
     - 86.0 (4)
     - 142.2 (5)
     - 30.3 earliest at FF (4)
   * - ``scan_en``
     - 570, 0
     - 570, 0
     - 4000, 0
     - no path
     - no path
     - no path
     - no path
     -
   * - ``scan_in[3:0]``
     - 570, -15
     - 570, -15
     - 4000, -15
     - no check
     - no check
     - 44.3 (6)
     - no check
     - 10.5 earliest at FF (``scan_in[1]``, 6)
   * - ``scan_out[3:0]``
     - 550, -20
     - 520, -20
     - 4000, 0
     - 102.1 (5)
     - 77.1 (5)
     - 45.3 (7)
     - 499.8 (5) at 800 ps, 474.8 (5) at 750 ps
     - 39.7 earliest at FF (7), 45.2 latest at 750 ps (5)

All ports meet in all eight instances at both corners and both grades, and
both budget sets cover what the top gives. The least margin of all is 10.5 ps
at ``scan_in[1]`` of ``u_stream6``, where the scan input from the top arrives
4.5 ps before the mean edge at FF, against an earliest budget of -15 ps. The
partition sign-off reads the same constraint files.

``scan_en`` is held low in the functional mode and has no path there. The scan
flop of the kit keeps its SI arcs whatever the value of SE, and the case
analysis leaves them timed. Because SI is not selected in this mode, the scan
inputs take no setup check but keep their hold check. Both benches assert
``scan_en`` low in all functional runs to cover that exception. Because the
link assemblers do not read ``out_sec`` and ``out_last``, no top path ends at
them.

In the shift mode the ports have 4 ns as their latest delay (40% of the 10 ns
period) and 0 as their earliest. The one exception is the earliest delay of
the scan inputs, which is the functional -15 ps because the top drives them
over the same wires.

Revision G against release 1.9.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision G moved the top's R3 copies and pair registers and held the R4 copies
closer to their channels, and kept every budget. Each group's latest seen
delay at SS and its earliest at FF in both release runs are in the run record
*Release 1.10 run*, Before and after. The latest seen fell or stayed within
2 ps in every group; the data outputs fell by 19.8 ps and ``out_ctrl`` by
56.3 ps. The earliest at FF fell in the input groups and at ``out_req``:
``in_data`` from 21.3 to 13.9 ps, ``cfg_*`` from 25.6 to 19.3 ps, ``out_req``
from 14.8 to 11.1 ps and ``scan_in`` from -3.4 to -4.5 ps, each within its
budget. The R4 copies now hold their registers within 3.5 um of the channel
middle, so the shortest wires to the pins are shorter, and the flow pads hold
only up to its margin. Flat timing passes in all eight instances at both
corners and both grades with the budgets unchanged, which is what revision G
asks of a place.

Revision F against release 1.8.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision F laid out both levels again and kept every budget. The table
compares flat timing in the release 1.8.1 run, on the release 1.8 layouts,
with flat timing in the release 1.9 run, each figure with its instance in
brackets. The least margin is the earliest one at FF in every group but the
scan outputs, where it is the latest at 750 ps. The latest seen of the scan
outputs is that at 800 ps. ``scan_en`` has no path in either run. Times are
in ps.

.. list-table::
   :header-rows: 1
   :widths: 16 11 11 10 10 11 11 10 10

   * - Ports
     - Setup SS, 800 ps, release 1.8.1
     - Setup SS, 800 ps, release 1.9
     - Setup SS, 750 ps, release 1.8.1
     - Setup SS, 750 ps, release 1.9
     - Latest seen SS, release 1.8.1
     - Latest seen SS, release 1.9
     - Least margin, release 1.8.1
     - Least margin, release 1.9
   * - ``in_valid``, ``in_sop``, ``in_eop``, ``in_data[63:0]``
     - 218.3 (0)
     - 280.4 (4)
     - 168.3 (0)
     - 230.4 (4)
     - 365.3 (7)
     - 314.4 (4)
     - 23.0 (5)
     - 21.3 (1)
   * - ``cfg_valid``, ``cfg_addr[5:0]``, ``cfg_data[31:0]``
     - 184.6 (7)
     - 295.4 (4)
     - 134.6 (7)
     - 245.4 (4)
     - 355.6 (2)
     - 305.6 (3)
     - 22.4 (4)
     - 25.6 (0)
   * - ``rst_n``
     - 203.3 (0)
     - 305.5 (4)
     - 153.3 (0)
     - 255.5 (4)
     - 206.1 (0)
     - 211.6 (4)
     - 29.3 (4)
     - 23.6 (0)
   * - ``out_req``
     - 289.8 (0)
     - 394.9 (0)
     - 239.8 (0)
     - 344.9 (0)
     - 200.7 (0)
     - 191.0 (0)
     - 21.2 (5)
     - 14.8 (6)
   * - ``out_valid``, ``out_sec``, ``out_ctrl``, ``out_last``,
       ``out_data[63:0]``
     - 157.2 (4)
     - 267.5 (0)
     - 107.2 (4)
     - 217.5 (0)
     - 311.0 (4)
     - 318.0 (0)
     - 34.9 (2)
     - 36.0 (7)
   * - ``alarm``
     - 291.5 (2)
     - 295.4 (3)
     - 241.5 (2)
     - 245.4 (3)
     - 135.6 (6)
     - 140.2 (3)
     - 23.8 (4)
     - 21.1 (4)
   * - ``scan_in[3:0]``
     - no check
     - no check
     - no check
     - no check
     - no check
     - no check
     - 14.9 (5)
     - 11.6 (7)
   * - ``scan_out[3:0]``
     - 84.9 (4)
     - 96.4 (1)
     - 59.9 (4)
     - 71.4 (1)
     - 507.9 (6)
     - 505.1 (1)
     - 37.1 (6)
     - 39.9 (1)

Revision F holds the demux R4 copies at their channels. The outer R4 of a pair
stood 181 and 175 um along the column from the pins of ``u_stream0`` and
``u_stream7`` in the release 1.8 layout and stands 40.5 um from them in the
release 1.9 layout (the demux stage report of ``make unit-places``, run on
each layout), and the top now gives the tunnel data and configuration inputs
about 50 ps less. Revision F also holds the input, configuration and output
registers of the partition within 10 um of their edge. The setup slack of the
configuration, reset and stream output groups rose by 102 to 111 ps, far more
than their outside delays changed, so most of that gain lies on the partition
side of the pins. The tunnel data gained 62 ps. The tunnel data, configuration
and reset inputs are now worst at ``u_stream4``, not at the end instances.
Revision F did not aim at the least margins. They moved by 1.1 to 6.4 ps
either way, and the least of all fell from 14.9 to 11.6 ps, at the scan
inputs.

The per-instance table of flat timing gives the worst setup slack of all paths
that end in each instance. For the end instances it reads as follows at SS.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Instance
     - 800 ps, release 1.8.1
     - 800 ps, release 1.9
     - 750 ps, release 1.8.1
     - 750 ps, release 1.9
   * - ``u_stream0``
     - 67.4
     - 73.4
     - 17.4
     - 23.4
   * - ``u_stream7``
     - 67.4
     - 73.4
     - 17.4
     - 23.4

These figures are set by internal partition paths, the same in all eight
places, and say nothing about the ports. The per-port tables name only the
instance where each port is worst, so they bound the worst input slack of an
end instance but do not give it. In the release 1.8.1 run the worst input of
all was ``cfg_data[28]`` at ``u_stream7``, with 184.6 ps at 800 ps and
134.6 ps at 750 ps. In the release 1.9 run it is ``in_data[58]`` at
``u_stream4``, with 280.4 and 230.4 ps, so every input of ``u_stream0`` and
``u_stream7`` keeps at least that.

Fast grade
~~~~~~~~~~

The fast budgets were derived from the first flat timing at 750 ps across both
levels, which timed the release 1.7 layouts on the parasitics extracted by the
layout tool (run record *Fast grade: closing 750 ps*). The rule is that of the
rebudget, held in a window. The fast latest delay of a group is the latest
seen at SS plus 40 ps, rounded up to 10 ps, and it must lie between the
nominal budget less 50 ps and the nominal budget. A fast budget above the
nominal one would let the top side grow past its nominal budget. A fast budget
more than 50 ps below the nominal one would let the partition use more than
its nominal inside time. Because of the window, closing the fast set also
closes the nominal one. The earliest delays are the same at both grades,
because they do not depend on the period. ``make check-budgets`` fails on a
fast budget outside the window.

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
       input registers 270 ps inside at 750 ps, where the nominal 520 ps
       would leave them 230 ps.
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
     - 205.2 plus 40 is 250, below the window, so the budget is the
       bottom of the window.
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
     - Kept, since it has no functional path.
   * - ``scan_in[3:0]``
     - 570, -15
     - no check
     - 570, -15
     - Kept, since it has no functional setup check.
   * - ``scan_out[3:0]``
     - 550, -20
     - 474.9 (6)
     - 520, -20
     - 474.9 plus 40. The ``scan_out`` ports of the top have 375 ps outside
       at this grade, against 400 ps at the nominal grade.

The rebudget
------------

The plan started all ports at 40% of the period outside, with 320 ps as the
latest delay and 0 ps as the earliest. After the first flat timing of both
levels, on the layouts stream-4 and top-3, we set the budget of each group
once more from what the top gives it (run record
*Port rebudget and partition utilization*). The latest delay is the latest
seen at SS plus 40 ps, rounded up to 10 ps. The earliest delay is the earliest
seen at FF less 10 ps, rounded down to 5 ps and kept at or below 0, because no
partition path needs a hold budget above 0. The 40 ps cover the top being
rebuilt around a resized partition, and the 10 ps cover its hold paths. In all
groups but the scan inputs, the earliest figure at SS lies above the new
earliest budget, so FF binds.

The table gives the functional budget of each group (latest, earliest) before
and after the rebudget, with the worst flat slack over the eight instances
(setup at SS, then hold at FF) and the outside delay seen (latest at SS, then
earliest at FF), each with its instance in brackets. The figures before are
from flat timing of stream-4 and top-3. Those after are from flat timing in
the release 1.3 run, with the partition of ECO 1 (stream-eco1, the alarm mask
on the routed partition of release 1.1) in all eight places of top-12. The
``alarm`` row after therefore carries the mask gates (run record
*ECO 1: alarm mask on the routed partition*). Both runs read the extraction of
the layout tool of each level (``6_final.spef``), which was the basis then.
Times are in ps.

.. list-table::
   :header-rows: 1
   :widths: 14 8 11 11 8 11 11 26

   * - Ports
     - Before
     - Slack before
     - Seen before
     - After
     - Slack after
     - Seen after
     - Reason
   * - ``in_valid``, ``in_sop``, ``in_eop``, ``in_data[63:0]``
     - 320, 0
     - 107.8 (7), 55.9 (4)
     - 470.2 (7), 18.0 (4)
     - 520, 0
     - 151.8 (0), 66.9 (2)
     - 435.8 (7), 22.2 (3)
     - The demux pair registers clock about 45 ps after the partition
       registers at SS, and their wires to the far partition of a pair
       take the rest of the 470 ps. The earliest delay stays at 0, because
       the rule would put it above 0.
   * - ``cfg_valid``, ``cfg_addr[5:0]``, ``cfg_data[31:0]``
     - 320, 0
     - 111.4 (7), 56.9 (4)
     - 469.9 (7), 17.8 (4)
     - 510, 0
     - 180.7 (0), 64.2 (3)
     - 419.6 (0), 21.0 (3)
     - The configuration leaves the same pair registers as the tunnel data
       and arrives just as late.
   * - ``rst_n``
     - 320, 0
     - 181.9 (3), 45.9 (5)
     - 310.1 (3), 14.9 (5)
     - 360, 0
     - 193.5 (4), 74.2 (5)
     - 273.9 (4), 22.6 (5)
     - The reset copies come from those registers too.
   * - ``out_req``
     - 320, 0
     - 323.8 (7), 50.4 (1)
     - 275.5 (7), 16.9 (1)
     - 320, 0
     - 314.7 (4), 67.9 (5)
     - 259.1 (4), 22.5 (2)
     - Unchanged. The request stage of the link assembler needs at most
       276 ps, which 320 already covers with its 40 ps.
   * - ``out_valid``, ``out_sec``, ``out_ctrl``, ``out_last``,
       ``out_data[63:0]``
     - 320, 0
     - 205.8 (7), 65.8 (1)
     - 361.4 (7), 26.8 (1)
     - 410, 0
     - 313.4 (7), 58.3 (5)
     - 276.4 (7), 29.3 (5)
     - Because the assembler pair registers clock about 85 ps before the
       partition registers at SS and stand across the east strip, the top
       needs 361 ps after the pin.
   * - ``alarm``
     - 320, 0
     - 391.1 (7), 74.9 (5)
     - 149.0 (7), 5.8 (5)
     - 190, -5
     - 304.3 (3), 79.4 (4)
     - 96.0 (3), 11.4 (4)
     - The demux needs only 149 ps after the pin to capture the alarm, so
       the partition gets the rest. The 5.8 ps seen at FF less 10 ps
       gives -5.
   * - ``scan_en``
     - 320, 0
     - no path
     - no path
     - 570, 0
     - no path
     - no path
     - Takes the latest delay of the scan inputs. It is held low in the
       functional mode.
   * - ``scan_in[3:0]``
     - 320, 0
     - 43.9 (0), 27.3 (4)
     - 525.2 (0), 1.3 (4)
     - 570, -15
     - no setup check, 62.4 (0)
     - no setup check, 19.1 (0)
     - The sign-off limits of the top give its scan pins at least 400 ps
       outside in the functional mode, and the feedthrough to the
       partition adds about 125 ps. The earliest delay first stayed at 0,
       because under a setup check at 570 ps the chain heads had no window
       for hold padding at -10 ps. Once that setup check was dropped (see
       *Budgets in force*), the rule took the -3.3 ps then seen at FF,
       less 10 ps, down to -15 ps, in both modes (run record *Closure: new
       limits, fixed outline, scan inputs and port budgets*). The budget
       follows the top here because the partition pads its four chain
       heads at no cost, where the top would pad 32 feedthroughs.
   * - ``scan_out[3:0]``
     - 320, 0
     - 70.4 (4), 42.4 (6)
     - 509.9 (4), -6.7 (5)
     - 550, -20
     - 93.8 (6), 46.8 (6)
     - 486.5 (6), 11.8 (6)
     - The 400 ps outside the scan outputs of the top and the feedthrough
       add up to 510 ps. At FF the top needs the last bit held 6.7 ps past
       the mean edge.

All flat slacks were positive in all eight instances at both corners before
and after the rebudget. Before it, five groups arrived or were needed later
than 320 ps, and the partition met them only because its port paths are short.
In the release 1.3 run the least margin was 8.4 ps, on the earliest ``alarm``
figure at SS (3.4 ps at ``u_stream7`` against the budget of -5 ps).

The first set that we tried took the earliest arrival at either corner less
20 ps, which gave the scan inputs -30 ps. With 570 ps as their latest delay,
hold padding for FF cost more at SS than the window left, and the partition
could not close the path from ``scan_in`` to the first flop of each chain. The
run record *Port rebudget and partition utilization* follows that and the
other builds that led to the set above.

Later changes
-------------

After release 1.0 the nominal budgets stayed as they are, and revision E added
the fast set. Later revisions measured flat timing again over the eight
instances, and the run record of each follows the change. Up to release 1.8,
flat timing read the parasitics that the layout tool extracted for each level.

.. list-table::
   :header-rows: 1
   :widths: 13 13 16 40 18

   * - Revision
     - Groups
     - Budget change
     - Reason and flat result
     - Run record
   * - B (release 1.4)
     - all
     - none
     - The pins are placed from the abstract of release 1.3, which leaves
       the LEF unchanged. Both levels were laid out again with ECO 1 in the
       RTL and spare cells. The least margin was 7.2 ps (``alarm``,
       earliest at SS).
     - *Release 1.4 run*
   * - ECO 2 (release 1.5)
     - all
     - none
     - The change is in metal alone and keeps the abstract and the top.
       ``alarm`` now passes two spare cells, and its setup slack at SS
       fell from 344.4 to 240.9 ps. No margin moved by more than 0.1 ps, and
       the least stayed 7.2 ps.
     - *ECO 2: truncated packet flag in metal alone*, *Release 1.5 run*
   * - C (release 1.6)
     - all
     - none
     - Both levels were laid out again with clock gating on the same pins.
       The latest margin of the configuration inputs fell from 81.6 to
       45.1 ps, because the top wire from the demux R4 register of pair 0 to
       ``u_stream0`` took about 58 ps longer. The least margin was 16.2 ps
       (``alarm``, earliest at FF).
     - *Release 1.6 run*
   * - D (release 1.7)
     - all
     - none
     - Both clock trees were built again. At FF the new top tree clocks the
       top registers ahead of the partition registers. Five groups therefore
       lost earliest margin, each still within its budget. The least margin
       was 12.7 ps (``out_req``, earliest at FF).
     - *Release 1.7 run*, *Clock trees by branch*
   * - E (release 1.8)
     - all but ``alarm``, ``scan_en`` and ``scan_in``
     - fast set added (*Fast grade* above), nominal set unchanged
     - The block is signed off at 750 ps as well as 800 ps on one layout
       of each level. The least margin was 19.7 ps (``scan_in``, earliest
       at FF).
     - *Fast grade: closing 750 ps*, *Release 1.8 run*
   * - release 1.8.1
     - all
     - none
     - Flat timing reads the sign-off extraction. The partition registers
       clock 2.4 to 7.0 ps later at SS and 1.9 to 4.6 ps later at FF than
       on the extraction of the layout tool. The inputs therefore gained 4
       to 15 ps of setup and lost 5 to 8 ps of hold at FF, and the outputs
       lost 3 to 8 ps of setup and gained 2 to 4 ps of hold. The largest
       boundary skew at SS rose from 17.1 ps (release 1.8 run, extraction of
       the layout tool) to 24.5 ps.
     - *Release 1.8.1 run*
   * - F (release 1.9)
     - all
     - none
     - Both levels were laid out again with the port registers of the
       partition held at its west and east edges, and the demux R3 and R4
       copies and the pair registers of the link assemblers held at their
       channels. The latest outside delay seen at the tunnel data inputs
       fell from 365.3 ps at ``u_stream7`` in release 1.8.1 to 314.4 ps at
       ``u_stream4``. The least margin was 11.6 ps (``scan_in[2]`` of
       ``u_stream7``, earliest at FF).
     - *Release 1.9 run*

Revision D lowered the earliest margins at FF of five groups below those of
release 1.6. On the extraction of the layout tool, which release 1.6 was
measured on, ``rst_n`` and ``scan_in`` stay below them in release 1.8, at 34.3
and 19.7 ps against 35.4 and 27.9 ps. That target stands in
``signoff/pending`` as ``top_earliest_margins``, and the run record
*Release 1.8.1 run* compares the margins by group on both extractions.
Building a latency on the ``clk`` pins of the partitions as skew traded these
margins for others or for the boundary window (run record
*Clock trees by branch*, Attempts). Flat timing in the release 1.9 run reads
only the sign-off extraction, where ``rst_n`` and ``scan_in`` keep 23.6 and
11.6 ps at FF, against 29.3 and 14.9 ps in the release 1.8.1 run. In the
release 1.10 run they keep 22.9 and 10.5 ps, and ``in_data``, ``cfg_*`` and
``out_req`` fell to 13.9, 19.3 and 11.1 ps (Revision G against release
1.9.1 above).

How the top holds the budgets
-----------------------------

The top is laid out after the partition, and its flow times the partition by a
Liberty model. A model of the partition as built shows its real port paths,
which are short. Because of that, a top timed on it sees slack at all
partition ports and has no reason to stay within the budgets. In top-9, built
that way, three groups moved outside their budgets although no flat slack was
negative (run record
*Closure: new limits, fixed outline, scan inputs and port budgets*).

The top flow therefore times the partition by budget views up to its ECO
stage. A budget view is a model of the routed partition with its port arcs set
from the budgets of the grade that the flow uses (the fast grade since release
1.8), counted from the mean clock arrival at the partition registers. In the
release 1.9 and 1.10 runs, on the same partition layout, that mean is 214.7 ps
behind ``clk`` at SS and 124.5 ps at FF.
The model under the budget views is timed on the extraction of the layout
tool, as the release 1.8 hand-off model was. It is kept in
``build/dpoa_stream/layout_models/`` and is not handed off. In the release
1.8.1 run, budget views made from the hand-off models, which carry the
sign-off extraction, differed by fractions of a picosecond and still left the
global route of the top short of setup. For that reason the top flow keeps the
extraction of the layout tool there (*Release 1.8.1 run*, The fix). The final
reports and sign-off of the top time the partition by its hand-off model of
each corner, and flat timing times it by its netlist and extraction.

Flat timing by instance
-----------------------

For each instance flat timing gives the worst slack of the paths that end
inside it, from the top or from within, and of the paths out through its
outputs. The figures below are from the release 1.10 run at 800 ps, on the
sign-off extraction.

The worst paths that end inside an instance are internal partition paths and
are the same in all eight places. They keep 73.4 ps of setup at SS, 26.1 ps of
hold at SS and 7.6 ps of hold at FF. The setup figure is on the read count of
the loop, from ``u_dpll.r_count[1]`` to ``u_dpll.r_count[15]``, where the
partition sign-off in the same run reads +73.9 ps. The paths out differ by
instance. Times are in ps.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Instance
     - Setup out, SS
     - Hold out, SS
     - Hold out, FF
   * - ``u_stream0``
     - 148.2
     - 99.8
     - 50.6
   * - ``u_stream1``
     - 148.6
     - 99.4
     - 50.0
   * - ``u_stream2``
     - 145.0
     - 91.7
     - 52.5
   * - ``u_stream3``
     - 157.9
     - 81.3
     - 48.0
   * - ``u_stream4``
     - 107.1
     - 110.5
     - 49.0
   * - ``u_stream5``
     - 102.1
     - 109.6
     - 48.1
   * - ``u_stream6``
     - 141.0
     - 83.8
     - 45.7
   * - ``u_stream7``
     - 140.9
     - 83.1
     - 45.3

The worst paths out are those from the scan outputs of the partition to the
``scan_out`` ports of the top. ``u_stream5`` has the least setup out
(``scan_out[2]``), and ``u_stream7`` the least hold out at FF. Setup at FF
keeps 386.9 ps into each instance and at least 235.4 ps out (``u_stream5``).
At 750 ps the setup figures into an instance are 50 ps lower and those out of
it 25 ps lower, because the ``scan_out`` ports of the top have 375 ps outside
at that grade against 400 ps. The hold figures are the same at both grades.

Flat timing judges all paths of the whole design at both corners, top paths
included, and the worst at SS is the read count path above. A top port budget
counts from the top register nearest the mean clock arrival at the 2,535 top
registers, as the top sign-off does. A partition port budget counts from the
registers of its instance. Otherwise the helper in the constraints would take
the mean over the whole flat design, some 27,000 partition registers included,
and would time the router and PHY ports against another edge. In the release
1.10 run the mean clock arrival at the top registers is 385.0 ps at SS and
212.5 ps at FF. Flat timing takes ``u_link0.g_pair[0].pair_data[26]`` at SS
and ``u_demux.g_pair[2].r4_data[13]`` at FF, each at the mean, as the
reference. The worst path that ends in the top reads +82.9 ps at SS, from the
router input ``rtr_data[33]`` into ``u_demux.r1_data[33]``, where the top
sign-off reads +82.7 ps on the same path. At FF the worst path of the whole
design is the partition's own scan hold path between two spare flops of its
egress cluster, at +7.6 ps, and the worst that ends in the top a scan hold
path from the spare flop ``spare_link1_north_sdfhx1_2`` into
``u_link1.mtp[5]``, at +8.7 ps, as in the top sign-off.

Clock across the boundary
-------------------------

The top clock tree feeds the ``clk`` pin of each partition ahead of the top
registers by the insertion delay of the partition. The registers on both sides
of a boundary then see the same clock. Flat timing measures how well that
lines up. The arrival of a register is taken midway between its early and late
arrival, to avoid counting as skew the 5% OCV derate, which moves launch and
capture apart on all paths. Over the 50 worst paths into and out of each
instance, the largest skew (capture less launch) must stay within 5% of the
period. This is the window that sign-off allows the port registers of one
level, 40 ps at 800 ps and 37.5 ps at 750 ps. The check was seen to fail on a
partition instance made three times slower (``make checks-fail``).

The table gives the mean clock arrival at the registers of each instance and
that skew, from the release 1.10 run on the sign-off extraction. The figures
are the same at both grades. Times are in ps.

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
     - 398.8
     - 230.9
     - 11.9
     - -14.5
     - 24.5
     - -21.5
   * - ``u_stream1``
     - 398.1
     - 230.2
     - 11.0
     - -13.8
     - 23.9
     - -17.8
   * - ``u_stream2``
     - 396.1
     - 229.0
     - 11.1
     - -15.7
     - 19.6
     - -18.5
   * - ``u_stream3``
     - 394.8
     - 227.6
     - 9.7
     - -14.3
     - 16.0
     - -17.2
   * - ``u_stream4``
     - 403.2
     - 222.2
     - 23.8
     - -24.2
     - 15.8
     - -17.6
   * - ``u_stream5``
     - 402.3
     - 221.3
     - 23.8
     - -23.3
     - 13.7
     - -16.7
   * - ``u_stream6``
     - 394.0
     - 229.2
     - 18.5
     - -15.1
     - 27.2
     - -14.1
   * - ``u_stream7``
     - 393.9
     - 229.2
     - 18.6
     - -16.0
     - 27.3
     - -24.8

All boundaries are within the window at both corners and both grades. The
largest skew is 24.2 ps at SS, out of ``u_stream4``, and 27.3 ps at FF, into
``u_stream7`` (23.4 and 25.2 ps in release 1.9.1). At both corners the
partition registers of all instances clock after the mean of the top
registers. At SS the launching top registers clock 9.7 ps (``u_stream3``) to
23.8 ps (``u_stream4`` and ``u_stream5``) before the partition input
registers. An early launch gives the inputs that much more of their setup
budget and takes as much of their hold. The capturing top registers clock
before the partition output registers in every instance, by 13.8 ps
(``u_stream1``) to 24.2 ps (``u_stream4``). An early capture costs the
outputs that much of their setup budget.
