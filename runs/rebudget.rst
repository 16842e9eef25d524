Port rebudget and partition utilization
=======================================

The partition's port budgets started at 320 ps outside on all ports, and its
routed utilization was 52.1% against the specification's 54%. We ran flat
timing of both levels on stream-4 and top-3 and set the budgets from it. We
then sized the core from the measured cell growth and rebuilt both levels
until the partition closed and signed off. *Partition port budgets* (The
rebudget) gives the budgets of each port group before and after, with the
group's flat slack, its latest delay seen at SS and its earliest at FF. The
earliest delays seen at SS before the rebudget are in this record.

Flat timing on stream-4 and top-3
---------------------------------

The flat timing script now also reports the outside delay that the top gives
each partition port, counted as the budget counts it. It gives the worst over
each port group and the mean clock arrival at the registers of each instance.
All eight instances met at both corners, with the worst groups at::

   group                                        check       slack instance      outside instance
   in_valid in_sop in_eop in_data               setup       107.8 u_stream7       470.2 u_stream7
   out_valid out_sec out_ctrl out_last out_data setup       205.8 u_stream7       361.4 u_stream7
   scan_en scan_in                              setup        43.9 u_stream0       525.2 u_stream0

This means that the inputs from the demux arrived up to 470 ps after the
partition's mean clock, not 320, and the assemblers needed 361 ps after the
stream outputs. The partition met them because its port paths are short. At
SS the demux's registers clock about 45 ps after the partition's, and the
assemblers' about 85 ps before.

The same flat timing, on the router's extraction of both levels, gave these
earliest outside delays at SS, with the instance ``u_streamN`` in brackets
(ps). The earliest budgets were set from the figures at FF.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Ports
     - Earliest seen, SS
   * - ``in_valid``, ``in_sop``, ``in_eop``, ``in_data[63:0]``
     - 52.5 (2)
   * - ``cfg_valid``, ``cfg_addr[5:0]``, ``cfg_data[31:0]``
     - 59.5 (4)
   * - ``rst_n``
     - 60.6 (5)
   * - ``out_req``
     - 49.1 (1)
   * - ``out_valid``, ``out_sec``, ``out_ctrl``, ``out_last``,
       ``out_data[63:0]``
     - 45.8 (5)
   * - ``alarm``
     - -1.1 (5)
   * - ``scan_en``, ``scan_in[3:0]``
     - -7.1 (4)
   * - ``scan_out[3:0]``
     - 13.6 (1)

Builds
------

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Layout
     - Change
     - Outcome
   * - stream-5
     - budgets from flat timing, earliest arrival at either corner less 20 ps;
       cell growth 1.118
     - stopped at global route, four chain heads 34.5 ps short of setup
   * - stream-6
     - earliest arrival at FF less 10 ps
     - 1,385 router markers at the register file pins, extraction refused
   * - stream-7
     - register file row kept on its track phase
     - routed clean at 54.6%; top-4 flat met, one relaxed hold budget not
       covered
   * - stream-8
     - no earliest budget above 0; cell growth 1.138
     - a chain head 5.5 ps short of setup at SS, 53.1%
   * - stream-9
     - cell growth 1.122
     - stopped at global route, a chain head 30.0 ps short
   * - stream-10
     - the scan inputs' earliest budget kept at 0
     - closed at 53.6%; sign-off failed ir at 1.026% on VDD
   * - stream-11
     - register file grid halo 0.5 um
     - ir 1.029%, no better
   * - stream-12
     - core M5 straps every 2.7 um
     - closed at 53.7%, ir 0.855%; top-8 built on it

Scan chain heads. The first set gave ``scan_in`` 570 ps as its latest and
-30 ps as its earliest arrival. Hold repair then padded the path from each
scan input to the first flop of its chain for FF, and the padding cost too
much at SS::

   Error: global_route.tcl, 43 setup misses by 34.53 ps at the slow corner on global routes

   570.0  822.0 v input external delay
          ...    four buffers
  1010.0   data arrival time      975.5 data required time      -34.5 slack (VIOLATED)

In stream-8, with -10 ps, the window was still too narrow. At SS the input
arrives from the budget's reference register, which clocks 42 ps after the
chain head there (248.0 ps late against 205.6 ps early). The path had 142 ps
to the flop. At FF the same head clocks 21 ps after the reference and
needs 47 ps of path for hold. The hold cells are 2.5 times slower at SS, and
the repair took one that gave 56.5 ps at FF and missed setup by 5.4 ps::

   107.6  965.4 v hold2133/Y (HB4xp67_ASAP7_75t_R)
           -5.4   slack (VIOLATED)

stream-9 missed the same path by 30 ps at global route. The top pads its scan
feedthrough for hold against the partition's own view, and the earliest
arrival at these pins follows what the partition asks for. We therefore kept
the scan inputs' earliest budget at 0, where the chain heads close.

Register file pins. The wider core of stream-6 centred the register file row
0.216 um further east, which is off by half the 0.144 um period of the M3 and
M5 tracks. The router could not reach the pins cleanly::

   [WARNING DRT-9910] 1385 violations are left after 13 rounds; this layout does not close.
   [ERROR RCX-0577] 138 faults of the layout; no parasitics are kept.

The floorplan now puts the row's west edge on the track phase of the layouts
that routed clean, on a 0.432 um grid from 0.324 um.

Relaxed hold budgets. stream-7 used the earliest arrival at FF less 10 ps for
all groups, which raised the stream outputs' earliest budget to 15 ps. With
top-4 the top needed 12.6 ps there. No path of the partition needs a hold
budget above 0, and we stopped raising any.

Pin channel supply. The whole sign-off of stream-10 failed ir on VDD alone::

   FAIL  ir           1 of 2 items passed, 144 s
           fail drop/VDD: 1.0264 % (at most 1), 7.18 mV at _11636_ (67.905, 11.61)

The node is an inverter at the west end of the second pair's pin channel. With
M5 straps every 5.4 um, the strap nearest it fell inside the register files'
grid halo. The channel's rails then reached the grid only at 72.7 um, 5 um
east along an M2 rail. stream-4 had the same geometry and read 0.86%, and the
margin had been thin before. A smaller halo kept the VDD strap at 67.45 um
(stream-11), but the rails there start at 67.74 um, past the strap, and the
drop stayed at 1.029%. With M5 straps every 2.7 um, each pin channel has two
pairs over its rails. The ir check alone on stream-12
(``build/signoff_ir_dpoa_stream``) read::

   PASS  ir           2 of 2 items passed, 88 s
   drop/VDD 0.85514 % (at most 1), 5.99 mV at u_ebuf.u_bank2.u_mem (62.536, 19.104)
   drop/VSS 0.78714 % (at most 1), 5.51 mV at u_ebuf.u_bank2.u_mem (62.536, 18.72)

Utilization. The routed cells and taps came to 1.118, 1.138, 1.110 and 1.116
times the synthesized and swapped area in stream-4, -7, -8 and -10. With the
same floorplan rule, utilization can land anywhere between 53 and 55%. The
floorplan stage now grows the cells by the mean of the first three, 1.122, and
stream-12 came to 53.7%::

   utilization 53.7%
   outline 116.64 x 60.48 um, 1.93:1 east-west

Its supply points, where the top's M7 straps cross the partition's M6 pins,
were generated again from top-8's grid. They are the same 99 points a rail as
before, because the new outline still has eleven M6 pairs and nine M7 pairs
crossing it.

Flat check of the whole design. On top-6 and top-7 the flat check over the
whole design failed on the top's router port, by 0.6 and 3.5 ps, while the
top's analysis gave the same paths +5.2 and +9.9 ps. The top's input delays
count from the mean clock arrival at the registers. In a flat run that mean
takes in the partitions' registers too, and it moved 5.7 and 13.4 ps later.
The script now reports such paths of the top alone and leaves them to the
top's sign-off. All paths into or out of a partition are still judged there.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - stream-4 and top-3
     - stream-12 and top-8
     - Run
   * - flat setup, worst instance, SS
     - +22.5 ps
     - +32.4 ps
     - flat timing
   * - flat hold, worst instance, FF
     - +10.2 ps
     - +13.2 ps
     - flat timing
   * - worst port group, setup SS
     - +43.9 ps (scan inputs)
     - +41.6 ps (scan inputs)
     - flat timing
   * - partition setup, SS
     - +28.6 ps
     - +15.0 ps
     - sign-off
   * - partition hold, FF
     - +10.4 ps
     - +12.3 ps
     - sign-off
   * - partition IR drop, VDD and VSS
     - 0.86%, 0.91%
     - 0.86%, 0.79%
     - sign-off
   * - partition utilization
     - 52.1%
     - 53.7%
     - target check
   * - partition outline
     - 115.78 x 62.64 um
     - 116.64 x 60.48 um
     - target check

The partition's setup slack fell because its scan input paths now carry the
570 ps that the top gives them, and these paths set it. Sign-off's slack,
electrical, sdc and clocks checks on stream-12
(``build/signoff_slack_dpoa_stream``) gave::

   PASS  electrical   13 of 13 items passed, 27 s
   PASS  slack        36 of 36 items passed, 27 s
   PASS  clocks       10 of 10 items passed, 63 s
   PASS  sdc          20 of 20 items passed, 63 s
   figures: period_ns=0.8 setup_slack_ns=0.015044 hold_slack_ns=0.012255

The whole sign-off of stream-12 (``build/signoff_full_dpoa_stream``, run with
``--record``) passed::

   PASS  ir           2 of 2 items passed, 118 s
   PASS  drc          3 of 3 items passed, 132 s
   SIGNOFF PASS dpoa_stream: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The register clock latency was 220 ps (SS), the port registers were within
3.1 ps of the mean, and the power was 40.4 mW in all. The denser M5 straps
raised the DRC markers in the twelve rules that stock blocks also break, which
sign-off does not judge, from 13,503 to 19,396.

What failed or was not checked
------------------------------

* The scan inputs' earliest arrival in top-8 is up to 5.2 ps before the mean
  clock at FF, under their budget of 0. The top pads that feedthrough to the
  partition's own view, and flat hold there keeps 16.0 ps.
* At SS the top's registers clock 34 to 81 ps away from the partitions', in
  the directions that cost setup into and out of the partitions. The offset
  moved by 10 to 20 ps from one build of the top to the next. The
  latest-side margin of 40 ps covered it in top-8, with the scan inputs
  5.6 ps inside their budget. (On a later reading, that figure took the
  launch at its late and the capture at its early arrival, and so counted
  the OCV derate as skew. At the mean of both, as *Partition port budgets*
  counts the skew in Clock across the boundary, the boundaries of top-8 are
  within 25 ps.)
* The top's whole sign-off was not run on top-8. Its layouts are built and its
  partition views are current.
* Flat timing uses the flow's own extraction of both levels, not sign-off's,
  and times the functional mode at SS and FF only.
