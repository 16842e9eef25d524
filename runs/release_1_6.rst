Release 1.6 run
===============

Release 1.6 is revision C, built at commit ff9370b. Revision C is release 1.5
built again for less power (*Design plan*, Clock gating). ECO 2 is now in the
RTL, the model and the benches, which are held byte for byte as release 1.5's
patched copy had them. Each register file port is clocked through a separate
gate, and there are 24 logic clock gates in the partition and 11 at the top.
Both levels were laid out again on release 1.5's floorplan, outline, pins and
spare clusters. The metal-only ECO stage was retired from main and remains at
faabeef, the commit of release 1.5.

The release run is one ``make signoff`` on a clean clone of commit ff9370b,
with an empty ``build/`` (31 min 42 s of wall time). It built the partition
and then the top, signed both off whole, and ran ``make checks`` and
``make checks-fail``. The project's checks all passed, and each check failed
on its bad inputs as intended. The sign-off figures of the two levels::

   figures: bench_in_words_per_cycle=1 bench_out_words_per_cycle=1 bench_cycles=2885 synth_cells=10507 die_area_um2=7054.4 core_area_um2=6307.9 cell_area_um2=2260.7 wire_length_um=77732 power_mw=12.222 period_ns=0.8 setup_slack_ns=0.024501 hold_slack_ns=0.010263 timed_endpoints=14582 exceptions=3 excepted_endpoints=4 logic_power_mw=6.0216
   figures: bench_cycles=6191 bench_rtr_words_per_cycle=1 bench_phy_data_words_per_cycle=0.4975 bench_rtr_to_phy_cycles=26 synth_cells=7245 die_area_um2=82730 core_area_um2=79687 cell_area_um2=1765.7 wire_length_um=1.2168e+05 power_mw=104.73 period_ns=0.8 setup_slack_ns=0.060923 hold_slack_ns=0.008141 timed_endpoints=12196 exceptions=2 excepted_endpoints=0 own_power_mw=6.95

The verdicts of the release run::

   SIGNOFF PASS dpoa_stream: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpoa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels met their power goals in the ``goals`` check: 12.22 mW for the
partition (at most 15.0) with 6.02 mW of logic (at most 6.7), and 6.95 mW for
the top's own cells (at most 8.3). The plan of revision C had expected about
12.5 mW for the partition, about 6.2 mW for its logic and about 7.3 mW for
the top's own cells. The top's power check reported::

   note: each dpoa_stream counts with the 12.22 mW of its own run

In the run table these layouts are release-1.6 stream and top.

After the run, ``make checks`` gained the equivalence of the partition's final
netlist with its RTL (``equiv-final``), and ``make checks-fail`` gained its
bad input, a netlist with one AND2 turned into an OR2. Both were run by hand
on the working build, whose layouts are byte for byte the release run's. The
final netlist is equivalent, and the bad input is found different. The top's
final netlist is proved equal to its RTL by sign-off's ``equiv`` alone.

What changed, and what stayed
-----------------------------

Both LEFs are byte for byte those of the release 1.5 run (``cmp``), and
therefore those of release 1.3. The DEFs, netlists and GDS files are new at
both levels. They were laid out after the scan chains were made to begin and
end at a flip-flop on the plain clock (below). The partition kept its five
spare clusters, now all unused, since ECO 2 no longer uses any spare.

The top's tree came out deeper, 12 levels in place of 9, and its registers
clock about 50 ps later at SS (422.4 ps mean against 371.9 ps). This is
because the partitions' insertion grew by 40 ps behind their gates, while
their ``clk`` pins are still fed at about 209 ps. The configuration inputs'
latest margin fell from 81.6 to 45.1 ps (``cfg_data[10]`` at ``u_stream0``),
because the top's wire from the demux's R4 register of pair 0 to
``u_stream0`` now takes about 58 ps longer at SS. The details are below
(Budgets by port group) and in *Power of revision C*.

Before and after
----------------

Release 1.5 figures come from its release run: its record (*Release 1.5 run*),
the sign-off record of commit faabeef, and that run's reports and sign-off
files, which the build machine keeps. The register file hold of release 1.5
was read from that run's partition sign-off with ``make sram-hold``, which did
not exist then. Its model figures come from that run's ``check-model`` tables.
The flat figures that ECO 2 left as they were are those of *Release 1.4 run*.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5
     - Release 1.6
   * - partition setup at SS (sign-off)
     - +27.2 ps
     - +24.5 ps (``in_data[58]`` into its input register)
   * - partition hold at FF and SS (sign-off)
     - +9.9 ps, +26.2 ps
     - +10.3 ps, +31.7 ps (a scan path from the spare flop
       ``spare_egress_sdfhx1_2``)
   * - top setup at SS (sign-off)
     - +109.6 ps (inside ``u_link0``)
     - +60.9 ps (``rtr_data[1]``)
   * - top hold at FF and SS (sign-off)
     - +5.0 ps, +20.3 ps
     - +8.1 ps, +22.0 ps
   * - flat timing into each instance, setup at SS and hold at FF
     - +23.3 ps, +10.4 ps
     - +21.2 ps, +10.4 ps
   * - flat timing, worst path ending in the top at SS, whole design at FF
     - +92.8 ps, +8.3 ps
     - +56.9 ps (``irq[4]``), +8.5 ps
   * - least port budget margin (flat)
     - 7.2 ps (``alarm``, earliest at SS)
     - 16.2 ps (``alarm``, earliest at FF)
   * - boundary skew at SS and FF (flat)
     - 30.1 ps, 23.9 ps
     - 26.4 ps, 18.3 ps
   * - partition model less flat timing: ``scan_in`` and ``scan_out`` hold
       at FF, ``scan_out`` setup at SS
     - -0.2 ps, -1.0 ps, +3.3 ps
     - -5.5 ps, +3.6 ps, +11.1 ps
   * - scan chains flushed
     - 36, of 852 or 853 flops in the partition (3,409 in all) and 633 or
       634 at the top
     - 36, of 854 or 855 flops in the partition (3,419 in all) and 633 or
       634 at the top
   * - throughput on the benches (in, out, router)
     - 1.0, 1.0, 1.0 words per cycle
     - 1.0, 1.0, 1.0 words per cycle
   * - fixed latencies at ``u_stream0`` and ``u_stream7``
     - 4, 12, 5, 5
     - 4, 12, 5, 5
   * - SLVT share (partition, top)
     - 6.5%, 4.6%
     - 6.2%, 3.9%
   * - partition outline, utilization
     - 116.64 x 60.48 um, 53.9%
     - 116.64 x 60.48 um, 54.3%
   * - channels between partitions
     - 10.2 um
     - 10.2 um
   * - routing layers
     - as specified
     - as specified (no signal net above M6 in the partition or above M7
       at the top)
   * - IR drop VDD, VSS, partition sign-off
     - 0.70%, 0.65% at 34.54 mW
     - 0.34%, 0.43% at 12.22 mW
   * - IR drop VDD, VSS, top sign-off
     - 1.09%, 1.25%, each partition at a typed-in 13.06 mW
     - 0.97%, 1.17%, each partition at its own run's 12.22 mW
   * - ``check-ir``, top and both levels, at each run's own power
     - 1.62% / 1.30%, 2.32% / 1.94% (Liberty register files)
     - 1.01% / 1.03%, 1.35% / 1.46%
   * - ``check-ir``, top and both levels, at 1.5 mW per register file
     - 1.11% / 1.07%, 1.37% / 1.32%
     - 1.01% / 1.03%, 1.34% / 1.45%
   * - partition power (goal 15.0 mW)
     - 34.54 mW
     - 12.22 mW
   * - partition logic power (goal 6.7 mW)
     - 7.06 mW
     - 6.02 mW
   * - top's own cells (goal 8.3 mW)
     - 8.74 mW
     - 6.95 mW
   * - block power in the top's sign-off
     - 113.2 mW
     - 104.7 mW
   * - register file hold at FF and SS (sign-off)
     - 36.1 ps, 115.9 ps
     - 50.1 ps, 157.3 ps
   * - register file clock ahead of the registers' mean, SS and FF
     - 80 to 84 ps, 49 to 52 ps
     - 126.1 to 129.2 ps, 67.9 to 70.6 ps
   * - mean clock insertion, partition and top registers, at SS
     - 217.0 ps, 371.9 ps
     - 256.8 ps, 422.4 ps
   * - partition cells synthesized, placed
     - 10,642 (the layout kept revision B's 10,696), 12,776
     - 10,507, 13,052
   * - top cells synthesized, placed
     - 7,266, 11,198
     - 7,245, 11,708
   * - wire, partition and top
     - 72,796 um, 117,856 um
     - 77,732 um, 121,683 um
   * - benches (partition, top)
     - 12 runs, 9 runs
     - the same runs, held byte for byte
   * - partition coverage, lines and branches
     - 353 of 353, 141 of 142
     - 391 of 391, 150 of 151
   * - top coverage, lines and branches
     - 588 of 588, 214 of 215
     - 628 of 628, 221 of 222
   * - partition mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - top mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The partition's least hold at FF in its sign-off, +10.3 ps, is on a scan
path from the spare flop ``spare_egress_sdfhx1_2`` to the scan input of
``u_dpll.phase[22]``, in both modes. Its least setup, +24.5 ps, is on
``in_data[58]`` with the whole 520 ps input budget spent outside. In place,
flat timing finds 142.1 ps of setup on the tunnel data inputs. The top lost
setup on the router inputs, whose paths now pass about 164 ps of hold buffers
(below), and kept all its limits.

Budgets by port group
---------------------

No budget change was planned, and flat timing called for none. Flat timing
of the release 1.6 layouts, with the partition's own netlist and parasitics
in all eight places, on the router's extraction of both levels, gives each
group's worst slack over the eight instances, with the instance
``u_streamN`` that sets it in brackets. The margin is the least distance
between what the top gives the group and its budget, at the latest delay at
SS or at the earliest delay at SS or FF. Times are in ps.

.. list-table::
   :header-rows: 1
   :widths: 24 10 11 11 11 11 22

   * - Ports
     - Budget
     - Setup slack SS, release 1.5
     - Setup slack SS, release 1.6
     - Hold slack FF, release 1.5
     - Hold slack FF, release 1.6
     - Least margin, release 1.6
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
what the top gives. The least margin is 16.2 ps, on ``alarm`` at its
earliest at FF, where the old value need only hold until 11.2 ps after the
mean edge at ``u_stream2`` against a budget of -5 ps (7.2 ps in release 1.5,
on the same port at SS). The scan outputs come nearest their latest budget.
The top needs 512.8 ps after the pin at ``u_stream3``, where release 1.5
needed 464.8 ps, and 37.2 ps of the 550 ps are left.

The inputs lost up to 36.5 ps of their latest margin. The configuration
group keeps 45.1 ps, on ``cfg_data[10]`` at ``u_stream0``, where release 1.5
kept at least 81.6 ps. We timed that path through the pin in a flat timing
session on the layouts of both releases. The wire from the demux's R4
register of pair 0 to ``u_stream0``, the far end of its pair, now passes
seven buffers where release 1.5's passed five, and takes 440 ps at SS from
the register's clock pin to the partition's pin, against 382 ps. The clock
does not explain it, because the R4 registers launch before the partitions'
input registers at every instance (below).

Paths inside each instance keep 21.2 ps of setup at SS, 10.4 ps of hold at
FF and 31.9 ps of hold at SS, in all eight places. The setup figure is the
loop's multiplier into ``u_dpll.integ[15]``, where the partition's own final
report gives the same figure on the same path. Paths out of the instances
keep 88.9 to 114.5 ps of setup at SS and 44.0 to 53.4 ps of hold at FF.
Setup at FF keeps at least 359.8 ps in and 230.1 ps out.

Clock across the boundary
-------------------------

The top's tree is deeper because the partitions' insertion grew behind their
clock gates, to 256.8 ps mean at SS and 135.8 ps at FF in the partition's
final report, against 217.0 and 118.6 ps in release 1.5. The partitions'
``clk`` pins are still clocked at 207.4 to 212.7 ps at SS, close to release
1.5's 190.6 to 209.8 ps, so in the top's final report each pin is fed 209.7 to
215.0 ps ahead of the mean at the top's registers, where release 1.5 had 162.2
to 181.4 ps. The boundaries still line up within the window. The table gives
the mean clock arrival at each instance's registers in flat timing and the
largest skew over its 50 worst paths in and out, counted as in
*Partition port budgets* (Clock across the boundary). Times are in ps.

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
at FF. At SS the demux's R4 registers now clock from 5.6 ps (``u_stream2``)
to 26.4 ps (``u_stream7``) before the partitions' input registers, and an
early launch gives the inputs that much more of their setup budget. The
assemblers' pair registers clock from 18.9 ps before the partitions' output
registers (``u_stream3``) to 5.7 ps after them (``u_stream4``).

What failed or went unchecked
-----------------------------

Before this run, four things failed or had to be done again, on trial
layouts or on the first revision C layouts.

* At the partition's clock tree stage, hold is repaired with the scan
  enable free, so that the shift paths between scan flops get their padding
  too. Hold repair also mends setup where a hold cell took slack. With the
  enable free, it timed the enable's paths into the new clock gates at the
  functional clock. On a trial layout that round resized 7,977 cells and
  left the stage at -77.5 ps of setup. The enable's setup paths are now set
  false while hold is repaired, at both levels and also at global routing,
  and the stage ended at +0.5 ps. The log lines are in *Log excerpts*.
* The first whole sign-off of the revision C top failed on hold at 14
  endpoints at FF and one at TT. The worst at FF was -9.8 ps from
  ``scan_in[35]`` to the scan input of ``u_demux.irq[5]``, and the one at TT
  was -0.35 ps on ``rtr_valid``::

     fail hold/func/FF: -0.009803 ns (at least 0), scan_in[35] to u_demux.irq[5]$_SDFF_PP0_/SI; 14 of 5947 endpoints miss, by 0.02609 ns in all
     fail hold/func/TT: -0.000352 ns (at least 0), rtr_valid to u_demux.r1_valid$_SDFF_PP0_/D; 1 of 5947 endpoints miss, by 0.000352 ns in all

  Sign-off counts the router and scan inputs from a different reference
  register than the flow's timer does, and read their hold about 22 ps
  worse. The
  registers that capture those inputs (71 on that layout, 70 on the layouts
  of this run) now get 20 ps more hold margin in the repair round on
  extracted wires (``HOLD_INPUT_MARGIN`` in ``flow/dpoa_top/config.mk``).
  Sign-off then read +9.3 ps of hold at FF and +62.5 ps of setup at SS on
  that layout, and it reads +8.1 and +60.9 ps on the layouts of this run.
  The padding costs the router inputs setup. The path from ``rtr_data[1]``
  passes two hold buffers, about 164 ps at SS, and the top's final round took
  193 hold buffers where release 1.5's took 67.
* The first ``make checks`` on the first revision C layouts failed one
  check, the top's floorplan check, on its 28 spare flops::

     FAIL: spare spare_demux_r2_sdfhx1_0 is not clocked from clk
     ...
     28 faults

  The spare flops were in fact clocked, but the check walked the clock tree
  through buffers alone, and that layout's tree used inverting clock cells
  (CKINV). It now follows them too (commit f1175fd), and on the same layout
  it reported ``floorplan and scan targets met``. ``make checks-fail`` still
  sees the check fail on each of its bad inputs.
* On the same layouts ``check-model`` passed, since flat timing met. Its
  tables, however, showed the partition's model 19.5 ps optimistic on the
  hold of ``scan_in`` and 23.4 ps pessimistic on that of ``scan_out`` at FF,
  the same on all four chains. In release 1.5 the model had agreed with flat
  timing to 1.0 ps. The model leaves a clock gate's delay out of the arcs of
  a scan port whose flip-flop sits behind a gate, and the stitch by place had
  taken no account of the gates. Each chain now begins and ends at a
  flip-flop on the plain clock (commit 829058a), and both levels were laid
  out again. On the layouts of this record the model is within 5.5 ps
  (``scan_in``) and 3.6 ps (``scan_out``) of flat timing at FF::

     scan_en scan_in                              hold         51.6 u_stream6        46.1 u_stream6        -5.5
     scan_out                                     hold         44.0 u_stream1        47.6 u_stream4        +3.6

The first whole sign-off runs of the first revision C layouts also failed
``record``, because ``runs/signoff.csv`` held release 1.5's figures (power
34.53 mW against 12.33 mW, among others). The top's run also failed
``levels``, because it read the partition's failed report. Runs with
``--record`` renewed the figures::

   SIGNOFF PASS dpoa_stream: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL dpoa_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The top's ``levels`` check reads the partition's whole run in
``build/signoff_full_dpoa_stream``, which still held the failed report, since
the partition's renewal had written to another folder. All other checks of
the top passed, with the same figures as before. Both levels pass together
only in a run that signs the partition off whole first, as the release run
does. After the layouts were built again for the scan chains, whole runs with
``--record`` renewed the figures once more, the partition first::

   SIGNOFF PASS dpoa_stream: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpoa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Unchecked or open:

* On ``scan_out`` at SS the partition's model is 11.1 ps optimistic against
  flat timing (100.0 against 88.9 ps at ``u_stream2``), and 11.1 to 13.1 ps
  on each of the four bits, where release 1.5 read +3.3 ps. ``check-model``
  passes, since flat timing meets there, and we did not trace the offset.
* The top's output ``irq[4]`` keeps +56.9 ps of setup at SS in flat timing,
  +66.0 ps in the top's final report and +112.6 ps in sign-off, each counted
  from a different reference register. All meet, and the difference was not
  traced. The scan outputs' latest figure rose from 464.8 to 512.8 ps against
  their 550 ps budget, and that rise was not traced either.
* The partition's VSS drop in its sign-off, 0.43%, exceeds its VDD drop of
  0.34%. It puts the sum of both levels on VSS, at 1.5 mW per register file,
  at 1.45%, above release 1.5's 1.32% and within the 3% limit. That rise was
  not traced.
* A partition tree with less insertion delay behind its gates, which would
  let the top keep release 1.5's depth, was not tried.
* The plan expected the enable of each register file gate, launched from the
  ordinary tree later than the gate's own clock, to keep about 650 ps of
  setup. No record gives the measured figure.
* As in all releases, the power and IR figures rest on the kit's view of the
  register file, which charges each clock edge and has no layout, and the
  register files' timing rests on its typical-only view.
* The mutant survivors of revision C are read in *Mutant survivors*
  (Revision C: clock gates for power). No bench item was added for them,
  because the benches are held. One at the top, the shadow table's gate
  enable with its reset term inverted, is a real fault that the held benches
  miss. The lockstep check of ``make checks`` catches the same fault with the
  reset term removed, as ``make checks-fail`` shows.
