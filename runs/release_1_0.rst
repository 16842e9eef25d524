Release 1.0 run
===============

Release 1.0 is commit dce1b83. We cloned it into an empty folder, linked an
empty ``build/`` and ran ``make signoff`` once on the build machine. The run
rebuilt both levels to GDS with all hand-off views, ran the whole sign-off of
the partition and then of the top at eight cores each, and ended with
``make checks``. It took 24 minutes 27 seconds and exited 0.

The synthesized netlists, final DEFs, GDS files and timing views of both
levels are byte for byte those of the layouts stream-13 and top-11 in the run
table. Figures of those layouts in the documents belong to this run as well.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 14 26

   * - Level
     - Verdict
     - Setup, SS
     - Hold, FF and SS
     - Time
   * - ``dpoa_stream``
     - SIGNOFF PASS, 29 passed
     - +22.5 ps
     - +10.4 ps, +35.8 ps
     - build 2 min, sign-off 4.7 min
   * - ``dpoa_top``
     - SIGNOFF OPEN, 29 passed, ir open
     - +31.6 ps
     - +13.4 ps, +45.3 ps
     - sign-off 13.9 min, own checks 3.9 min

Setup TNS is 0 at both levels. From the reports::

   SIGNOFF PASS dpoa_stream: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   OPEN  ir           0 of 2 items passed, 236 s
           fail drop/VDD: 2.7159 % (at most 2), 19 mV at u_stream7 (72.528, 526.953) [open: tool: ...]
           fail drop/VSS: 3.2997 % (at most 2), 23.1 mV at u_stream7 (72.528, 526.569) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 829 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN dpoa_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

The record check of both levels compared its figures with
``runs/signoff.csv`` and passed. DRC found no error at either level.
Sign-off does not judge the rules that stock blocks also break. The decks
found 19,451 markers in those rules in the partition and 145,090 at the top,
where the deck ran on 171 of 855 windows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``dpoa_stream``
     - ``dpoa_top``
   * - cells, synthesized
     - 10,628
     - 7,291 of its own, 92,265 with the partitions
   * - die
     - 116.64 x 60.48 um, 7,054 um2
     - 147.31 x 561.6 um, 82,730 um2
   * - cell area with macros, from the final report
     - 3,383 um2
     - 58,472 um2, partitions included
   * - utilization after routing
     - 53.6%
     - 73.4%, partitions included
   * - SLVT share
     - 8.9%
     - 6.9%
   * - power at TT, bench activity
     - 34.4 mW
     - 283.9 mW
   * - static IR drop, VDD and VSS
     - 0.70%, 0.65%
     - 2.72%, 3.30% in sign-off's model (open); 1.55%, 1.36% by
       ``check-ir``

The project's own checks
------------------------

``make checks`` passed on the same build::

   scan shift: all 4 chains pass
   scan shift: all 36 chains pass
   rtl: no unknown output from cycle 10 to 1860
   netlist: no unknown output from cycle 10 to 1860
   utilization 53.6%
   outline 116.64 x 60.48 um, 1.93:1 east-west
   flat timing met at the slow corner in all eight instances
   flat timing met at the fast corner in all eight instances
   model: every partition port group compared at the slow corner
   signoff VDD sum: top 1.55% and partition 0.70%, 2.26% in all, within the specification's 3.0%
   signoff VSS sum: top 1.36% and partition 0.65%, 2.01% in all, within the specification's 3.0%
   spec VDD sum: top 1.27% and partition 0.26%, 1.54% in all, within the specification's 3.0%
   spec VSS sum: top 1.26% and partition 0.24%, 1.50% in all, within the specification's 3.0%
   FIGURE latency_rtr_to_in_stream0 4
   FIGURE latency_in_to_increment_stream0 12
   FIGURE latency_read_to_east_stream0 5
   FIGURE latency_out_to_phy_stream7 5

All twelve hand-off constraint files read back with the same slack as the
committed constraints. Each names the reference register of its own corner.
On a layout of the partition from before this release, a probe with all
three corners in one session took a register within 0.1 ps of the mean at
each corner, and yet it moved the partition's worst setup slack at SS from
26.2 to 27.2 ps, because a budget counts from the register's late or early
arrival and their spread differs from register to register. Flat timing
held all port budgets at both corners, with a least margin of 23.0 ps (on
``scan_out`` at FF), and the boundary skew was at most 29.6 ps at SS and
23.5 ps at FF. The partition's models came within 4.3 ps of flat
timing on all data port groups. ``make checks-fail``, which sees each of these
checks fail on its bad input, ran on the development build of the same
layouts and not in this run.

Pictures
--------

``make pictures`` drew the pictures in ``doc/images`` from the same layouts.

.. image:: ../doc/images/dpoa_top.png
   :width: 240
   :alt: routed top: eight partitions, demux cells in green, link assembler cells in magenta

The picture shows the partitions in blue, the demux cells in green in the
west strip and channels, and the link assembler cells in magenta in the east
strip and channels. The write side of the assemblers' slot tables also stands
beside the demux. Port nets are cyan, and supplies are not drawn.

.. image:: ../doc/images/dpoa_stream_congestion.png
   :width: 480
   :alt: global-route congestion of the partition

.. image:: ../doc/images/dpoa_top_congestion.png
   :width: 240
   :alt: global-route congestion of the top

The maps give the congestion of each level from OpenROAD's global router on
the clock-tree stage, with the flow's layers. Colour shows routed demand
against the tracks that macros and straps leave free, blue at 0% and red at
100%. The partition's hottest gcells lie in a row over the last register
file. The top's lie in a column just west of the partitions, where the
demux's wires turn into the west pins. Neither level overflows.

What is open
------------

The design is not signed off. The only row in ``signoff/pending`` is the
top's IR drop in sign-off's model, which takes the whole current of each
partition at one node. The row is marked ``tool:`` (see *Closure: new limits,
fixed outline, scan inputs and port budgets*). ``signoff run --release`` was
not run, because it needs a design with nothing open.
