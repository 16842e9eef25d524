Release 1.8.1 run
=================

This release changes the hand-off timing views of release 1.8 and the
extraction that flat timing reads, and adds a check. The RTL, benches,
limits, constraints and both layouts are those of release 1.8. In release 1.8
the top's Liberty models carried a ``minimum_period`` on ``clk`` of 745.5,
757.9 and 772.1 ps at SS, TT and FF. Two of these lie above the fast grade's
750 ps and the figure rose toward the fast corner, while sign-off's worst
setup at 750 ps was +30.6 ps. A chip timer that checks that arc would have
flagged the block at the fast grade.

How the model's figure is made
------------------------------

We ran release 1.8's model sessions again on its databases with a report of
the clock's minimum period and of the worst setup path between two registers
or macro pins, which ``flow/abstract.tcl`` now prints into the views' logs. In
each session the ``minimum_period`` that the model writer puts on ``clk``
equalled the timer's minimum period of the clock. That figure leaves out
paths from and to ports, and it equalled the period less the worst setup
slack of the other paths, uncertainty included. The sessions wrote the
released models again byte for byte and gave::

   minimum period 745.44 ps at slow: u_stream2/alarm to u_demux.irq[2]$_SDFF_PP0_/D, setup slack 4.56 ps at 750 ps
   minimum period 757.92 ps at typical: u_stream7/alarm to u_demux.irq[7]$_SDFF_PP0_/D, setup slack -7.92 ps at 750 ps
   minimum period 772.09 ps at fast: u_stream7/alarm to u_demux.irq[7]$_SDFF_PP0_/D, setup slack -22.09 ps at 750 ps
   minimum period 737.02 ps at slow: u_regs.kp[26]$_SDFF_PP0_/QN to u_dpll.u_mult_p.partial[3][16]$_SDFF_PP0_/D, setup slack 12.98 ps at 750 ps
   minimum period 534.11 ps at typical: u_regs.kp[26]$_SDFF_PP0_/QN to u_dpll.u_mult_p.partial[3][16]$_SDFF_PP0_/D, setup slack 215.89 ps at 750 ps
   minimum period 424.81 ps at fast: u_regs.kp[26]$_SDFF_PP0_/QN to u_dpll.u_mult_p.partial[3][17]$_SDFF_PP0_/D, setup slack 325.19 ps at 750 ps

The first three are the top's models, the last three the partition's. In the
top's session the worst path ran from a partition's ``alarm`` output into the
demux's alarm register, which sign-off and flat timing give ample room (times
in ps, fast grade, release 1.8 layouts):

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 18 14

   * - Path
     - Model session, release 1.8 run again
     - Sign-off, release 1.8 run
     - Flat timing at SS, release 1.8.1 run, views' extraction
     - Flat timing at SS, release 1.8 run, router's extraction
   * - ``u_stream2/alarm`` to ``u_demux.irq[2]``, at SS
     - +4.6
     - +240.3
     - +241.5
     - +244.2
   * - ``u_stream7/alarm`` to ``u_demux.irq[7]``, at TT and FF
     - -7.9, -22.1
     - at least +364.7, +454.1
     - not timed at TT and FF
     - not timed at TT and FF
   * - ``u_link1.slot[5]`` to ``u_link1.out_req[2]``, the top's worst in
       sign-off, at SS
     - +21.4
     - +30.6
     - +29.5
     - +21.4
   * - ``u_regs.kp[26]`` to ``u_dpll.u_mult_p.partial[3][16]`` in the
       partition, at SS
     - +13.0
     - +22.1
     - +17.6 (see below)
     - +13.0

Sign-off's figures come from the endpoint tables
(``timing/func/CORNER/sta.tsv``) of the release 1.8 runs of ``dpoa_top_fast``
and ``dpoa_stream_fast``. For ``irq[7]`` the table names the reset
synchronizer as the worst start, so the alarm path has at least that slack.
Flat timing ran at 750 ps, and its figures are those of each run's report
(``flat750_slow.txt``). That report prints only the worst path of the
partitions. In the release 1.8 run it is the path of the table, at
``u_stream3``. In the release 1.8.1 run it ends at ``partial[3][17]`` of
``u_stream1`` at +17.4 ps, so the +17.6 ps of the table's last row is not in
that run's outputs and comes from an earlier flat timing on the views'
extraction that this record does not name.

What the model's session read against sign-off
----------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Input
     - Release 1.8's model session
     - Sign-off's timing
   * - constraints
     - the fast grade's functional constraints less ``set_driving_cell``
     - the committed constraints of the configuration's grade
   * - clock latencies, uncertainty, derates
     - propagated, 25 ps setup, 5% OCV and 10% on the register files, from
       the same file
     - the same
   * - parasitics
     - the router's extraction of the final database (``6_final.spef``)
     - OpenROAD's extraction of the DEF with the kit's via resistances
   * - cell libraries
     - the kit's files of that corner
     - the same files, with the clock gate's ``when`` conditions taken out
       of the sequential libraries
   * - the partitions at the top
     - the partition's slow budget view, at every corner
     - the partition's hand-off model of that corner

We then changed one input at a time in the model's session (times in ps):

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 10 10 10

   * - Session
     - Top SS
     - Top TT
     - Top FF
     - Partition SS
     - Partition TT
     - Partition FF
   * - release 1.8
     - 745.5
     - 757.9
     - 772.1
     - 737.0
     - 534.1
     - 424.8
   * - the partition's model at the corner, in place of the slow budget view
     - 728.6
     - 519.1
     - 404.1
     - (no blocks)
     -
     -
   * - and sign-off's extraction
     - 720.5
     - 513.8
     - 400.6
     - 732.6
     - 530.9
     - 422.7
   * - and sign-off's constraints and libraries
     - 720.5
     - 
     - 
     - 732.6
     - 
     - 
   * - sign-off: 750 ps less the worst setup slack of an endpoint whose
       worst path starts at a register
     - 719.4
     - 513.2
     - 400.1
     - 731.6
     - 527.6
     - 419.8

The budget view is the cause. With the partition's model of each corner the
top's figure falls with the corner, as it should, and lies 9.2, 5.9 and
4.0 ps above sign-off's. Sign-off's extraction takes a further 8.1, 5.3 and
3.6 ps off at the top and 4.4, 3.2 and 2.1 ps in the partition. Sign-off's
constraints (with ``set_driving_cell``) and its edited libraries change
nothing, as tried at SS.

Why the figure rose toward the fast corner
------------------------------------------

The budget view gives each output arc of the partition the delay that its
latest budget allows at SS, which is about the partition's mean register
clock at SS (206 ps) plus the period less the budget. It is a setup view of
the slow corner, but the top's session read it at TT and FF too. The alarm
path at ``u_stream7`` in the model's session, part by part (ps)::

                                 SS      TT      FF
   clock at u_stream7/clk      185.8   136.7   108.4
   alarm arc, budget view      783.3   780.5   779.1
   alarm arc, partition model  544.2   385.1   294.3
   clock at u_demux.irq[7]     361.6   258.0   198.6
   slack, budget view           14.0    -7.9   -22.1
   slack, partition model      256.5   390.6   467.0

From SS to FF the top's tree brings the demux register's clock 163.0 ps
earlier but the partition pin's clock only 77.4 ps earlier, because the top
clocks its registers later than the partitions' pins by the partition's
insertion at that corner. The budget arc stays at its SS value, and the data
reach the register only 115.5 ps earlier (from the pin's clock and the top's
faster wire and buffers). With the smaller setup time and reconvergence
credit, the slack falls by 36.1 ps from SS to FF, and the model's figure rose
with it. With the partition's model the arc shrinks with the corner, as the
top's clock does.

The same view put slow partition delays into each other arc of the top's fast
model that passes a partition. At the arcs' lowest slew and load, release
1.8's fast model of the top had these figures, against those of the new
model:

* ``scan_out`` 558.1 ps after ``clk``, against 333.2 ps
* a hold requirement on ``scan_in`` of 268.9 ps, against 175.3 ps
* a latest clock insertion of 326.3 ps, against 243.0 ps

A chip timed on the old model would have read the scan outputs' hold 225 ps
better than it is. At SS the old model gave ``scan_out`` 663.1 ps where
603.3 ps is due, from the budget's pessimism.

The fix
-------

The views' sessions now read what sign-off reads for each corner.

* At the top the partitions are timed by the partition's hand-off model of
  the same corner (``flow/views.mk``).
* The views carry sign-off's extraction. Given the same rules and via
  resistances, the router's extraction read 12.278 pF over the partition's
  13,444 signal nets against sign-off's 11.221 pF, 9.4% more, with 1.9% less
  resistance. No option brought it closer (*Log excerpts* of the tools
  record). OpenROAD's extraction of the final DEF with the kit's rules and
  the via resistances of the kit's RC script (``flow/extract.tcl``) is
  sign-off's ``parasitics/SS.spef`` byte for byte from the name map on. It is
  written as the views' ``NAME.spef``, and the Liberty models and hand-off
  constraints are timed on it.
* The constraints stay the fast grade's without ``set_driving_cell``, which
  the model writer would count into each arc. Models written from the
  nominal grade's constraints, at SS and FF at both levels, differed from the
  released ones in the library name alone (``diff``), and one set serves both
  grades.
* The hand-off constraints' reference registers now equal sign-off's in both
  functional modes at each corner, where release 1.8's named others, for
  example ``u_sdp_store.g_word[3].hi_half[0]`` at the partition's SS.
* The top's budget views keep their base, a model of the partition timed on
  the router's extraction as release 1.8's hand-off model was. It is now
  written to ``build/dpoa_stream/layout_models/`` and not handed off. When
  made from the new hand-off models instead, the budget views differed by at
  most 0.6 ps on an arc, 0.3 ps in clock insertion and 0.007 fF in a pin's
  capacitance, and the top's global route then missed setup by 38.3 ps on 62
  ends. The top's flow is that sensitive to its inputs. With the old base,
  both levels rebuilt to the release 1.8 DEF, GDS and LEF byte for byte.
* Flat timing reads the views' netlists and extraction of both levels, and
  the model check times the top on that extraction too. Against flat timing
  on the router's extraction, the partition's new models failed the model
  check at SS, 5.1 ps optimistic on ``rst_n`` and 5.9 ps on ``out_req``
  setup, because the two sides were extracted apart. On one extraction the
  model lies within 0.5 ps of flat timing on each port group. Release 1.8's
  model, checked in the release 1.8 run on the router's extraction, was at
  most 0.4 ps optimistic and 0.6 ps pessimistic.

After the fix each model reads 0.5 to 3.3 ps above sign-off's figure. The
rest comes from the timers, since the router's and sign-off's differ in a few
cells' delay. On the partition's multiplier path at TT the router gives an
``OA332x1`` 28.5 ps where OpenROAD, reading the same files, gives 25.5 ps. At
SS and 750 ps the two timers then pick different worst paths. Sign-off's is
``u_dpll.u_mult_q.partial[1][23]`` at +18.4 ps, and the model's is
``u_mult_p.partial[3][17]`` at +17.4 ps, which sign-off gives +22.3 ps. The
remaining differences are all on the pessimistic side.

Minimum period before and after
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 36

   * - Model
     - Release 1.8
     - Release 1.8.1
     - Sign-off
     - Path that sets it in release 1.8.1
   * - ``dpoa_stream_slow.lib``
     - 737.0
     - 732.6
     - 731.6
     - ``u_regs.kp[26]`` to ``u_dpll.u_mult_p.partial[3][17]``, +17.41
   * - ``dpoa_stream_typical.lib``
     - 534.1
     - 530.9
     - 527.6
     - the same start to ``partial[3][16]``, +219.08
   * - ``dpoa_stream_fast.lib``
     - 424.8
     - 422.7
     - 419.8
     - the same to ``partial[3][17]``, +327.31
   * - ``dpoa_top_slow.lib``
     - 745.5
     - 720.5
     - 719.4
     - ``u_link1.slot[5]`` to ``u_link1.out_req[2]``, +29.51
   * - ``dpoa_top_typical.lib``
     - 757.9
     - 513.8
     - 513.2
     - the same, +236.24
   * - ``dpoa_top_fast.lib``
     - 772.1
     - 400.6
     - 400.1
     - the same, +349.44

Times are in ps, and slack is at 750 ps in the model's session. The sign-off
column is 750 ps less the worst slack among the endpoints whose worst path
starts at a register or macro pin. It comes from the endpoint tables of the
release 1.8.1 run's fast-grade sign-off, whose worst slacks equal the release
1.8 run's.

The check
---------

``make check-min-period`` (``scripts/check_min_period.py``, run by ``make
checks``) reads the table of hand-off timing models in the *Integration
notes* (Views), the models of both levels at SS, TT and FF, and each grade's
clock period from the committed constraints. It fails where a model's
``minimum_period`` on a clock pin exceeds the period of a grade that the table
gives it, and where a model, a clock pin's arc, or a level and corner is
missing. On release 1.8's views it failed::

   FAIL: dpoa_top_typical.lib: minimum_period 757.93 ps on clk exceeds the fast grade's period of 750 ps
   FAIL: dpoa_top_fast.lib: minimum_period 772.09 ps on clk exceeds the fast grade's period of 750 ps

``make check-min-period-fails`` sees it fail, with one failure each, on a
copy of the top's fast model with the figure at 760 ps and on a copy of the
partition's slow model without the arc.

Flat timing on sign-off's extraction
------------------------------------

Moving flat timing to the views' extraction changed its figures on the same
layouts. The partitions' registers clock 2.4 to 7.0 ps later at SS and 1.9 to
4.6 ps later at FF than on the router's extraction, while the top's registers
keep their mean within 0.6 ps (389.4 against 389.3 ps at SS, 220.3 against
219.7 ps at FF). Paths into the partitions therefore gained setup and lost
hold, and paths out of them the reverse. *Partition port budgets* (Budgets in
force) gives the release 1.8.1 figures by group. Against the top's registers
the partitions' registers clock 1.3 to 16.9 ps later at SS and 3.4 to 11.1 ps
later at FF, where the router's extraction of the same layouts, in the release
1.8 run, gave 1.0 ps earlier to 10.0 ps later and 2.1 to 7.1 ps later. The
scan outputs' latest figure is 507.9 ps at 800 ps and 482.9 ps at 750 ps
(``scan_out[0]`` at ``u_stream6``), against 503.4 and 478.4 ps on the router's
extraction. The earliest budget margins at FF by group (ps):

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 22

   * - Group
     - Release 1.6 run, router's extraction
     - Release 1.8 run, router's extraction
     - Release 1.8.1 run, sign-off's extraction
   * - ``in_*``
     - 26.7
     - 27.4
     - 23.0
   * - ``cfg_*``
     - 24.4
     - 26.9
     - 22.4
   * - ``rst_n``
     - 35.4
     - 34.3
     - 29.3
   * - ``out_req``
     - 24.8
     - 25.5
     - 21.2
   * - ``out_*``
     - 24.7
     - 34.2
     - 34.9
   * - ``alarm``
     - 16.2
     - 20.0
     - 23.8
   * - ``scan_in``
     - 27.9
     - 19.7
     - 14.9

Each port stays within its budget. Release 1.6 has no figure on sign-off's
extraction, so the pending row ``top_earliest_margins`` keeps its comparison
on the router's extraction and gives the new figures beside it. The largest
boundary skew at SS rose from 17.1 ps on the router's extraction to 24.5 ps
(``u_stream5``, into the instance), within the 40 ps window, because the
registers of ``u_stream4`` and ``u_stream5`` clock 6.5 and 7.0 ps later on
sign-off's extraction. We did not trace which nets of the two extractions make that
difference.

The release run
---------------

The release run is one ``make signoff`` on a clean clone of commit e4a6b81,
with an empty ``build/`` (49 min 54 s of wall time). It built the partition
and then the top with their views, signed off the four configurations whole,
one after another, and ran ``make checks`` and ``make checks-fail`` without an
error. The commits after e4a6b81 change documents and records only (this
record, the README, the integration notes, the budgets, the review table, the
run tables and the pending row's figures). The verdicts::

   SIGNOFF PASS dpoa_stream: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpoa_stream_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpoa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dpoa_top_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures of the four runs::

   figures: bench_in_words_per_cycle=1 bench_out_words_per_cycle=1 bench_cycles=2885 synth_cells=10548 die_area_um2=7054.4 core_area_um2=6307.9 cell_area_um2=2227.4 wire_length_um=76001 power_mw=12.064 period_ns=0.8 setup_slack_ns=0.006858 hold_slack_ns=0.010522 timed_endpoints=14582 exceptions=3 excepted_endpoints=4 logic_power_mw=5.8638
   figures: bench_in_words_per_cycle=1 bench_out_words_per_cycle=1 bench_cycles=2885 synth_cells=10548 die_area_um2=7054.4 core_area_um2=6307.9 cell_area_um2=2227.4 wire_length_um=76001 power_mw=12.833 period_ns=0.75 setup_slack_ns=0.006858 hold_slack_ns=0.010522 timed_endpoints=14582 exceptions=3 excepted_endpoints=4 logic_power_mw=6.2537
   figures: bench_cycles=6191 bench_rtr_words_per_cycle=1 bench_phy_data_words_per_cycle=0.4975 bench_rtr_to_phy_cycles=26 synth_cells=7240 die_area_um2=82730 core_area_um2=79687 cell_area_um2=1767.4 wire_length_um=1.2048e+05 power_mw=103.36 period_ns=0.8 setup_slack_ns=0.080567 hold_slack_ns=0.009416 timed_endpoints=12196 exceptions=2 excepted_endpoints=0 own_power_mw=6.8462
   figures: bench_cycles=6191 bench_rtr_words_per_cycle=1 bench_phy_data_words_per_cycle=0.4975 bench_rtr_to_phy_cycles=26 synth_cells=7240 die_area_um2=82730 core_area_um2=79687 cell_area_um2=1767.4 wire_length_um=1.2048e+05 power_mw=109.97 period_ns=0.75 setup_slack_ns=0.030567 hold_slack_ns=0.009416 timed_endpoints=12196 exceptions=2 excepted_endpoints=0 own_power_mw=7.3014

The run's DEF and GDS files, both LEFs and both final netlists are byte for
byte those of the release 1.8 run, and its Liberty models those of the working
build described above (``cmp``). Each level's views SPEF equals the
``parasitics/SS.spef`` of that level's sign-off in the same run from the name
map on. The partition's two sign-off runs repeat each figure of release 1.8's
but the simulator's run time. The top's repeat them except for power, 103.361
against 103.364 mW and 109.967 against 109.971 mW (own cells 6.846 and 7.301
mW against 6.850 and 7.305 mW), because the partition's new models give its
pins slightly different capacitance. The new models also moved the top's
endpoints on paths through a partition's pins, about 2,100 of 12,228 at each
corner, by up to 11.2 ps at SS and 8.9 ps at FF, while no worst slack of the
top moved. Hold at FF on the top's ``scan_out[24]``, for example, went from
77.4 ps in the release 1.8 run to 76.6 ps. We found this after the release by
comparing the two runs' endpoint tables. The record check passed in all four
runs against the release 1.8 figures.

The partition's sign-off finds its worst drop on both rails at the leaf
clock buffer ``clkbuf_leaf_75_clk_entry1544`` (x = 84.7 um, y = 20.8 um),
2.07 mV on VDD and 1.93 mV on VSS at 800 ps. At the top, ``check-ir`` gives
0.82% on both rails at 800 ps, against 0.78% and 0.77% in release 1.7, while
the top's own cells went from 6.74 to 6.85 mW. Its worst VDD point at
750 ps, 6.1 mV, is the filler ``FILLER_808_191`` beside ``load_slew3699``.
We did not trace the rise further, since release 1.8 placed all of the
top's cells again.

``check-ir`` also judges the specification's case of 1.5 mW per register
file, which puts a partition at its logic's power plus 6 mW. That is
11.86 mW a partition and 101.8 mW for the block at 800 ps, and 12.25 and
105.3 mW at 750 ps.

We then renewed the top's two power figures in ``runs/signoff.csv`` with
``signoff run ... --only power,goals --record`` on the release build. Those
partial runs end FAIL in ``goals``, only because the bench's throughput
figure is not measured without the bench. Their power figures equal the
release run's.

``make checks`` passed: flat timing and the model check at both grades on
the views, the minimum period check, the hand-off constraints read back,
scan flush, four-state reset, floorplan, targets, IR, register file hold,
budgets window, equivalence of the final partition netlist, fixed latencies
and the lockstep check of the clock gating. ``make checks-fail`` saw each
check fail on its bad input, the two new ones of the minimum period check
among them.

What was not run
----------------

The power-by-unit table and the clock tree tables were not made on the
release layouts, which are release 1.8's. Apart from ``minimum_period``,
nothing in the project checks the arcs of the partition's TT model or of the
top's models. The comparison of the two releases' top models above was made
once, by hand, at the tables' lowest slew and load.
