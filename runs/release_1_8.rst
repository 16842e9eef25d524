Release 1.8 run
===============

Release 1.8 is revision E, built at commit 8bb39fc. It signs one layout of
each level off at the nominal grade, 800 ps, and at a fast grade, 750 ps
(*Design plan*, Speed grades). The RTL, the benches, the register file model
and the vectors are release 1.7's and are held in the lock. The flow now
closes at the fast grade's constraints, and the partition has a fast budget
set within 50 ps below the nominal one. The clock trees keep revision D's
structure with the changes of *Fast grade: closing 750 ps*: the write pair
groups always split, leaves of 28 registers in the partition, a ``BUFx16f``
root at the top, and timing repair kept off the trees' nets.

The release run is one ``make signoff`` on a clean clone of commit 8bb39fc,
with an empty ``build/`` (54 min of wall time, against 24 min 30 s for release
1.7's two configurations). It built the partition and then the top, signed off
the four configurations whole, one after another, ran ``make checks`` and
``make checks-fail``, and ended with status 0. Its DEFs, GDS files and both
LEFs are byte for byte those of the working build from which
``runs/signoff.csv`` was recorded, and both LEFs are also those of release 1.7
(``cmp``). The verdicts::

   SIGNOFF PASS dpoa_stream: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpoa_stream_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpoa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dpoa_top_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures of the four runs::

   figures: bench_in_words_per_cycle=1 bench_out_words_per_cycle=1 bench_cycles=2885 synth_cells=10548 die_area_um2=7054.4 core_area_um2=6307.9 cell_area_um2=2227.4 wire_length_um=76001 power_mw=12.064 period_ns=0.8 setup_slack_ns=0.006858 hold_slack_ns=0.010522 timed_endpoints=14582 exceptions=3 excepted_endpoints=4 logic_power_mw=5.8638
   figures: bench_in_words_per_cycle=1 bench_out_words_per_cycle=1 bench_cycles=2885 synth_cells=10548 die_area_um2=7054.4 core_area_um2=6307.9 cell_area_um2=2227.4 wire_length_um=76001 power_mw=12.833 period_ns=0.75 setup_slack_ns=0.006858 hold_slack_ns=0.010522 timed_endpoints=14582 exceptions=3 excepted_endpoints=4 logic_power_mw=6.2537
   figures: bench_cycles=6191 bench_rtr_words_per_cycle=1 bench_phy_data_words_per_cycle=0.4975 bench_rtr_to_phy_cycles=26 synth_cells=7240 die_area_um2=82730 core_area_um2=79687 cell_area_um2=1767.4 wire_length_um=1.2048e+05 power_mw=103.36 period_ns=0.8 setup_slack_ns=0.080567 hold_slack_ns=0.009416 timed_endpoints=12196 exceptions=2 excepted_endpoints=0 own_power_mw=6.85
   figures: bench_cycles=6191 bench_rtr_words_per_cycle=1 bench_phy_data_words_per_cycle=0.4975 bench_rtr_to_phy_cycles=26 synth_cells=7240 die_area_um2=82730 core_area_um2=79687 cell_area_um2=1767.4 wire_length_um=1.2048e+05 power_mw=109.97 period_ns=0.75 setup_slack_ns=0.030567 hold_slack_ns=0.009416 timed_endpoints=12196 exceptions=2 excepted_endpoints=0 own_power_mw=7.3054

Sign-off reads none of the three rows of ``signoff/pending``, because they are
the project's own (keys without a colon). ``tb/pending`` is absent, since no
bench item fails. In the run table these layouts are release-1.8 stream and
top. The commits after 8bb39fc changed documents and records only (the tools
record, the README, the integration notes, the power, clock tree and mutant
records, this record, the run table and the pending rows' figures).

Targets against release 1.7
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 18 12

   * - Figure
     - Release 1.7 (800 ps)
     - Release 1.8, 800 ps
     - Release 1.8, 750 ps
     - Target
   * - partition setup slack at SS, sign-off
     - +21.6
     - +6.9 (``cfg_data[1]``, an input at its budget)
     - +6.9
     - met at both
   * - top setup slack at SS, sign-off
     - +48.7
     - +80.6
     - +30.6
     - met at both
   * - hold at FF, partition and top
     - +11.4, +8.0
     - +10.5, +9.4
     - the same
     - met
   * - flat timing at SS: into the instances, the top's own paths
     - +20.6, +41.9
     - +63.0, +71.4
     - +13.0, +21.4
     - met at both
   * - flat hold at FF, the whole design
     - +8.4
     - +9.5 (a top scan path)
     - the same
     - met
   * - boundary skew, SS and FF
     - 26.4, 26.0
     - 17.1, 18.7
     - the same
     - within 40 ps
   * - power: partition, its logic, the top's own cells
     - 12.11, 5.91, 6.74 mW
     - 12.06, 5.86, 6.85 mW
     - 12.83, 6.25, 7.31 mW
     - 15.0, 6.7, 8.3 mW; 16.0, 7.15, 8.86 mW: met
   * - the top in all
     - 103.61 mW
     - 103.36 mW
     - 109.97 mW
     -
   * - IR drop in sign-off, partition and top (VDD, VSS)
     - 0.32 / 0.26%, 0.96 / 1.16%
     - 0.30 / 0.28%, 0.95 / 1.16%
     - 0.31 / 0.29%, 1.01 / 1.23%
     - 1% and 2%: met
   * - ``check-ir``, both levels summed (VDD, VSS), own power and 1.5 mW
       per SRAM
     - 1.09 / 1.03%, 1.09 / 1.02%
     - 1.12 / 1.09%, 1.11 / 1.09%
     - 1.19 / 1.17% on own power
     - 3%: met
   * - SLVT share, partition and top; cell leakage at TT
     - 4.3%, 5.6%; 0.0083, 0.0151 mW
     - 7.1%, 5.8%; 0.0115, 0.0169 mW
     - one layout
     - 35%: met
   * - partition registers' mean insertion at SS (FF)
     - 211.9 (120.4)
     - 206.3 (116.6)
     - one tree
     - 217: met
   * - register file clock pins at SS
     - 115.6 to 119.8
     - 119.5 to 123.8
     - one tree
     - 110: missed
   * - register file advance at FF; input hold at FF and SS
     - 45.5; 34.3, 129.1
     - 45.6; 35.0, 122.5
     - one tree
     - 45 to 55; positive: met
   * - skew among the partition's registers, SS and FF
     - 17.9, 17.9
     - 19.5, 20.1
     - one tree
     - 1.6's 15.0, 12.0: missed
   * - partition tree cells, their power
     - 217, 1.643 mW
     - 183, 1.587 mW
     - 1.693 mW
     -
   * - partitions' ``clk`` pins at SS; the top's mean, skew
     - 162.2 to 170.8; 367.5, 36.8
     - 182.8 to 192.2; 389.3, 20.1
     - one tree
     - pins as early as 1.5's 190.6 to 209.8: met
   * - the top's levels (min / mean / max), tree cells and power,
       final-round hold buffers
     - 9 / 9.25 / 10, 175 and 1.720 mW, 141
     - 9 / 10.15 / 11, 192 and 1.773 mW, 134
     - one tree
     -
   * - earliest margins at FF below release 1.6's
     - five groups
     - ``rst_n`` and ``scan_in``
     - the same
     - none: missed
   * - mutants, partition and top; coverage of lines
     - 29 / 30, 29 / 30; 100%
     - 29 / 30, 29 / 30; 100%
     - the same
     - 26 of 30: met
   * - fixed latencies at ``u_stream0`` and ``u_stream7``
     - 4, 12, 5, 5
     - 4, 12, 5, 5
     - no stage added
     - met

All times are in ps. The partition's worst setup path moved from the loop's
multiplier (+21.6 ps at 800 ps) to an input register, ``cfg_data[1]`` into
``u_regs.cfg_data_q[1]``. Its fast budget is 460 ps, which leaves the same
290 ps inside the partition at 750 ps as the nominal 510 ps does at 800 ps.
The flow closed that path to +6.9 ps on sign-off's extraction. The 50 ps
window allows no larger fast budget, and the top gives the port 99.5 ps of
room at the fast grade.

In the partition's final report the registers' mean follows the register
file clock pins by 82.5 to 86.7 ps at SS and 44.0 to 47.8 ps at FF.

The partitions' clock pins are fed at the same level of the trunk as in
release 1.7, but about 20 ps later. The top's registers follow them by the
partition's model insertion and take about one level more. Of the final
round's hold buffers, 110 stand in front of the router inputs' capture
registers and 24 at partition inputs. The path from ``u_demux.irq[4]`` to
``irq[4]``, which passed ``hold5150`` in release 1.7 (77.9 ps at SS), now
passes none, only its register, an inverter and the output buffer, and keeps
54.0 ps of hold at FF.

Budgets by port group
---------------------

The nominal budgets did not change, and the fast set was added (*Fast
grade: closing 750 ps*). Flat timing of the release 1.8 layouts, with the
partition's netlist and the router's extraction in all eight places, gives
each group's worst slack over the eight instances at both grades, with the
instance ``u_streamN`` that sets it in brackets. Hold is the same at both
grades, since neither the earliest budgets nor the clocks depend on the
period. The least margin is the smaller of latest budget less latest seen
and earliest seen less earliest budget, at the fast grade. *Release 1.8.1
run* gives the same layouts on sign-off's extraction. Times are in ps.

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
every budget of both sets covers what the top gives. The boundary skew is at
most 17.1 ps at SS (into ``u_stream5``) and 18.7 ps at FF (out of
``u_stream0``), within the window of both grades, 40 ps at 800 ps and
37.5 ps at 750 ps. Inside the instances the worst setup path keeps 13.0 ps
at 750 ps and 63.0 ps at 800 ps, in the loop's first multiplier stage from
``u_regs.kp[26]`` into ``u_dpll.u_mult_p.partial[3][16]``. Against release
1.6, both on the router's extraction, the earliest margins at FF of
``rst_n`` and ``scan_in`` are still lower, while those of the other three
groups of the pending row (``in_*``, ``cfg_*`` and ``out_req``) are back
above release 1.6's.

What was not run
----------------

The power-by-unit table (``make power-table``) was not made on the release
layouts. Both clock tree tables (``make clock-tree``) were made on the
working build, whose layouts the release run repeated.
