Clock trees by branch
=====================

In release 1.6 the partition's clock enters at ``clk`` in the middle of the
west edge. The pin's net feeds the root buffer, ``clkbuf_0_clk``, near the
middle of the core. It also feeds two pair buffers, one at the north end of
each pin channel between a facing pair of register files. Each pair buffer
drives the four ``ICGx4`` gates of its pair, and their outputs are the
register files' ``wclk`` and ``rclk``. Everything behind the root is the tree
builder's register tree. It holds the 74 logic clock gates (the 48 half-word
gates of the secondary store and 26 others), each with its own subtree, and
the builder balances each gated branch against the rest of the register tree.

At the top, ``clk`` enters beside the router port. The trunk feeds the eight
partitions' ``clk`` pins early, by the insertion that the partition's model
carries, and the top's registers later. Of the top's registers, 1,134 sit
behind 11 logic gates. The last repair round, on extracted wires, adds hold
buffers that the timer names ``hold<N>``. The buffers of that round are the
``hold<N>`` cells that the repair round's database holds and the fill stage's
database lacks.

How the trees are measured
--------------------------

``make clock-tree`` (``scripts/clock_tree.mk``) runs
``scripts/clock_tree.tcl`` in the router on a level's final database. The
script times the design as the final stage does, at both corners on extracted
wires with the functional constraints, and at the top with the partition's
views. It walks the tree from ``clk`` through buffers, inverters and clock
gates and writes one plain-text table. An arrival is the rising clock edge
midway between its early and late edge, as in the final latency report. A
level is one tree cell between the port and a pin.

The script stops with an error if the tree misses a register, reaches a pin
that is not a register's clock or leaves a group empty. It also stops if its
register count or mean insertion differs from the level's final latency
report by more than 0.5 ps, or if a cell added in the final round is a hold
buffer cell without a ``hold<N>`` name. ``make clock-tree-fails`` runs it on a
copy of the latency report with the slow mean raised by 1 ps, where it
fails::

   slow: 3419 registers with a mean of 256.8 ps here, 3419 with 257.8 ps in .../reports/6_final_latency.txt

Release 1.6's tables were made from the layouts of its release run (commit
ff9370b, built in a folder ``REL``), with the tree power taken from the whole
sign-off run of each level::

   make -f scripts/clock_tree.mk clock-tree DESIGN=dpoa_stream \
       TREE_RESULTS=REL/dpoa_stream \
       TREE_POWER=REL/signoff_full_dpoa_stream/power/instances.tsv TREE_OUT=FILE
   make -f scripts/clock_tree.mk clock-tree DESIGN=dpoa_top \
       TREE_RESULTS=REL/dpoa_top \
       TREE_POWER=REL/signoff_full_dpoa_top/power/instances.tsv TREE_OUT=FILE

Each run read ``6_final.odb``, ``6_1_eco.odb``, ``5_3_fill.odb`` and
``reports/6_final_latency.txt`` of its level, and the top's run also read the
partition's views in ``dpoa_stream/views``. Both runs took about two
seconds. The mean insertion of both levels agrees with the final latency
report to 0.1 ps at both corners. For that reason the written SPEF was not
tried in place of the extraction.

Release 1.6: the partition
--------------------------

The partition's registers have a mean insertion of 256.8 ps at SS. Of this,
29.2 ps is spent on the pin's net before the root buffer's input, and 61.0 ps
in the root buffer, a ``BUFx8``. The constraints drive the pin from a
``BUFx4``, as they drive all inputs. Four more levels take the ungated
registers to 253.6 ps. All ungated registers sit at level 5 and all gated ones
at level 6, because a gate counts as a level. Of the 74 logic gates, 19 drive
their registers directly from level 6 and 54 stand at level 5 with one buffer
behind them. ``u_ebuf.u_write_pair1_gate`` stands at level 4 with two. The
means of the registers behind each gate lie within 8.1 ps of one another.

.. list-table:: Partition clock tree, release 1.6 (ps)
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - SS
     - FF
   * - ``clk`` pin to the root buffer's input
     - 29.2
     - 14.9
   * - root buffer's output (``BUFx8``)
     - 90.2
     - 43.6
   * - pair buffers' outputs (``BUFx12f``, on the pin's net)
     - 70.1, 71.9
     - 35.3, 37.1
   * - register file gates, CLK to GCLK (eight ``ICGx4``)
     - 51.6 to 52.4
     - 23.6 to 24.8
   * - register file gates, rising slew at GCLK
     - 85.5 to 87.9
     - 41.0 to 42.3
   * - register file clock pins
     - 127.6 to 130.7
     - 65.2 to 67.9
   * - advance of each pin over the earliest register launching into its
       register file (the flow's single figure)
     - 119.1 to 122.4 (119.0)
     - 62.7 to 65.5 (61.9)
   * - logic gates' CLK pins (74 gates)
     - 177.9 to 240.5
     - 92.0 to 125.9
   * - logic gates, CLK to GCLK
     - 15.5 to 23.5
     - 8.9 to 13.4
   * - logic gates, rising slew at GCLK
     - 12.2 to 34.2
     - 6.6 to 19.0
   * - mean of each gate's registers (2,323 behind gates)
     - 253.8 to 261.9
     - 133.7 to 140.4
   * - mean of the 1,096 ungated registers
     - 253.6
     - 133.2
   * - all 3,419 registers, mean (min to max)
     - 256.8 (248.8 to 263.9)
     - 135.8 (129.2 to 141.2)
   * - skew
     - 15.0
     - 12.0

The tree has 429 cells, 101.8 um2 in all: 347 buffers, the eight register
file gates and the 74 logic gates. On the sign-off run's workload (typical
corner) they draw 1.744 mW of the partition's 12.22 mW.

.. list-table:: Partition tree cells by the registers they serve, release 1.6
   :header-rows: 1
   :widths: 46 18 18 18

   * - Cells
     - Count
     - Area (um2)
     - Power (mW)
   * - shared (root and the register tree above the gates)
     - 52
     - 13.72
     - 0.811
   * - serving ungated registers alone
     - 91
     - 10.67
     - 0.681
   * - logic gates
     - 74
     - 49.73
     - 0.118
   * - buffers behind logic gates
     - 202
     - 24.73
     - 0.072
   * - register file branch (pair buffers and gates)
     - 10
     - 2.97
     - 0.062

The partition's final repair round added 318 hold buffers: 195 in front of
registers of ``u_sdp_store``, 56 of ``u_ingress``, 22 of ``u_ebuf``, 17 of
``u_egress``, 16 of ``u_regs``, 10 of ``u_dpll`` and 2 at the scan inputs of
two spare flops. The layout holds 1,119 cells named ``hold<N>``.

Release 1.6: the top
--------------------

At SS the top's root buffer, a ``BUFx16f``, is reached 9.8 ps after the pin
and switches its output at 48.2 ps. The partitions' ``clk`` pins are at level
4, at 207.4 to 212.7 ps. The top's registers are at levels 10 to 12 (1,922,
547 and 66 registers), with a mean of 422.4 ps. Each partition pin is fed
209.7 to 215.0 ps ahead of that mean at SS, and the partition's registers
clock 256.8 ps after its pin (above).

.. list-table:: Top clock tree, release 1.6 (ps)
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - SS
     - FF
   * - ``clk`` pin to the root buffer's input
     - 9.8
     - 5.2
   * - root buffer's output (``BUFx16f``)
     - 48.2
     - 23.1
   * - partitions' ``clk`` pins, ``u_stream0`` to ``u_stream7`` (level 4)
     - 207.4 to 212.7
     - 115.1 to 122.7
   * - the same pins ahead of the top's register mean
     - 209.7 to 215.0
     - 115.0 to 122.6
   * - logic gates' CLK pins (11 gates, levels 9 to 11)
     - 352.7 to 401.8
     - 194.8 to 237.0
   * - logic gates, CLK to GCLK
     - 16.6 to 32.3
     - 9.5 to 18.7
   * - mean of the 1,401 ungated registers (levels 10 and 11)
     - 423.9
     - 236.9
   * - all 2,535 registers, mean (min to max)
     - 422.4 (410.1 to 438.7)
     - 237.7 (226.7 to 257.4)
   * - skew
     - 28.6
     - 30.7

The top's tree has 172 cells, 44.6 um2, and draws 1.927 mW of the top's own
6.95 mW. The 82 cells that serve ungated registers alone take 1.195 mW of it,
and the 10 that feed only the partitions' pins 0.154 mW.

The final repair round added 193 hold buffers. Of these, 191 stand in front
of the registers that capture the router inputs (``rtr_*``), at their data or
scan inputs, and 2 in front of registers that capture ``scan_in``. None feeds
a partition input or a register of a link assembler. The layout holds 964
cells named ``hold<N>`` and 764 hold buffer cells (HB). Of the former, 203
have been resized to plain buffers, and 3 of the latter carry other names.

The partition's clock tree
--------------------------

.. image:: ../doc/images/dpoa_stream_clock_tree.png
   :width: 700
   :alt: partition clock tree: register files in yellow, clock nets and tree
      buffers in cyan, logic clock gates in magenta, register file gates and
      buffers in green

Register files are yellow, clock nets and tree buffers cyan, the 74 logic
clock gates magenta, and the register files' gates and buffers green. The
register files and the entry buffer beside the pin are named. Release 1.8.1
dropped the labels of the four register file buffers, because they repeated
the register files' names and touched each other. The picture is drawn from a
final DEF by ``make -f flow/flow.mk DESIGN=dpoa_stream picture-clock-tree
CLOCK_TREE_DEF=DEF``. The one in ``doc/images`` is revision D's, from commit
2487487's final DEF.

Revision D
----------

Revision D builds both trees again for less insertion, on the same placed
netlists. The tables below come from ``make clock-tree`` on the partition's
layout of commit 2487487 and on the top built on its views. The tree power
comes from the sign-off runs made with ``--record`` on the same layouts. The
release run rebuilds these layouts byte for byte (*Release 1.7 run*).

The partition
~~~~~~~~~~~~~

A ``BUFx12f`` now stands beside the ``clk`` pin and drives the trunk to the
tree and to the register files' branches. The pin's net is therefore only a
few microns long. The tree is built on that buffer's net alone, and each logic
gate is the leaf driver of its group. The three widest groups (both write
pairs and the store's read data) drive two ``BUFx8`` each, and the other 71
gates drive their registers directly. All 3,419 registers sit at level 5,
where release 1.6 had 1,096 at level 5 and 2,323 at level 6.

.. list-table:: Partition clock tree, release 1.6 and revision D (ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - 1.6 SS
     - 1.6 FF
     - D SS
     - D FF
   * - ``clk`` pin to the first cell's input
     - 29.2
     - 14.9
     - 4.8
     - 2.6
   * - first cell's output (1.6 root ``BUFx8``, D entry ``BUFx12f``)
     - 90.2
     - 43.6
     - 34.0
     - 16.0
   * - register file buffers' outputs (1.6 two pair buffers, D one a
       register file)
     - 70.1 to 71.9
     - 35.3 to 37.1
     - 79.9 to 82.6
     - 46.4 to 49.2
   * - register file gates, CLK to GCLK (1.6 ``ICGx4``, D ``ICGx8DC``)
     - 51.6 to 52.4
     - 23.6 to 24.8
     - 30.3 to 31.2
     - 13.6 to 14.8
   * - register file gates, slew at GCLK
     - 85.5 to 87.9
     - 41.0 to 42.3
     - 44.5 to 47.3
     - 21.6 to 22.8
   * - register file clock pins
     - 127.6 to 130.7
     - 65.2 to 67.9
     - 115.6 to 119.8
     - 65.7 to 69.4
   * - advance, each pin (the flow's single figure)
     - 119.1 to 122.4 (119.0)
     - 62.7 to 65.5 (61.9)
     - 88.0 to 90.2 (85.3)
     - 46.5 to 49.2 (45.5)
   * - logic gates, CLK to GCLK
     - 15.5 to 23.5
     - 8.9 to 13.4
     - 16.1 to 31.7
     - 8.3 to 16.1
   * - mean of the ungated registers
     - 253.6
     - 133.2
     - 211.5
     - 119.0
   * - all 3,419 registers, mean (min to max)
     - 256.8 (248.8 to 263.9)
     - 135.8 (129.2 to 141.2)
     - 211.9 (203.2 to 221.1)
     - 120.4 (112.3 to 130.2)
   * - skew
     - 15.0
     - 12.0
     - 17.9
     - 17.9

.. list-table:: Partition tree cells, release 1.6 and revision D
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Cells
     - 1.6 count
     - 1.6 power (mW)
     - D count
     - D power (mW)
   * - shared (entry, root and the tree above the gates)
     - 52
     - 0.811
     - 33
     - 0.738
   * - serving ungated registers alone
     - 91
     - 0.681
     - 92
     - 0.683
   * - logic gates
     - 74
     - 0.118
     - 74
     - 0.085
   * - buffers behind logic gates
     - 202
     - 0.072
     - 6
     - 0.034
   * - register file branch
     - 10
     - 0.062
     - 12
     - 0.104
   * - all
     - 429
     - 1.744
     - 217
     - 1.643

The logic gates are now 9 ``ICGx2``, 6 ``ICGx4``, 12 ``ICGx6p67DC`` and 47
``ICGx8DC``, all LVT, and the flow's repair may not resize them. The final
repair round added 257 hold buffers (318 in release 1.6), 180 of them in
front of registers of ``u_sdp_store``. Sign-off's hold at the 320 register
file inputs is 34.3 ps at FF and 129.1 ps at SS in both modes (``make
sram-hold``), against 50.1 and 157.3 ps before. It came down with the
advance, which fell from 61.9 to 45.5 ps at FF.

Three targets of revision D are met. The registers' mean insertion at SS is
211.9 ps (at most 217), the advance at FF is 45.5 ps (45 to 55), and all
register file inputs hold in both modes. Two targets are missed. The register
file pins are reached at up to 119.8 ps at SS against at most 110 ps, and the
skew among the registers is 17.9 ps at both corners, where release 1.6 had
15.0 and 12.0. Both misses stand in ``signoff/pending``.

The top
~~~~~~~

The top's flow is unchanged apart from reading its constraints on wires
(``flow/eco.tcl`` and the other stages). The tree builder fed the
partitions' pins at 162.2 to 170.8 ps at SS, earlier than release 1.5's 190.6
to 209.8 ps, and the top's registers follow 196.7 to 205.3 ps later.

.. list-table:: Top clock tree, release 1.6 and revision D (ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - 1.6 SS
     - 1.6 FF
     - D SS
     - D FF
   * - root buffer's output
     - 48.2
     - 23.1
     - 38.7
     - 18.8
   * - partitions' ``clk`` pins (level 4)
     - 207.4 to 212.7
     - 115.1 to 122.7
     - 162.2 to 170.8
     - 94.7 to 103.5
   * - the same pins ahead of the top's register mean
     - 209.7 to 215.0
     - 115.0 to 122.6
     - 196.7 to 205.3
     - 104.7 to 113.5
   * - all 2,535 registers, mean (min to max)
     - 422.4 (410.1 to 438.7)
     - 237.7 (226.7 to 257.4)
     - 367.5 (355.7 to 392.5)
     - 208.2 (196.3 to 215.5)
   * - skew
     - 28.6
     - 30.7
     - 36.8
     - 19.2
   * - levels of the registers, min / mean / max
     - 10 / 10.27 / 12
     - 
     - 9 / 9.25 / 10
     - 
   * - hold buffers of the final round
     - 193
     - 
     - 141
     - 

The top's tree has 175 cells and draws 1.720 mW, against 172 cells and 1.927
mW before. Of the 141 hold buffers of the final round, 132 stand in front of
the registers that capture the router inputs, 7 in front of partition inputs,
1 at a ``scan_in`` capture register and 1 in the demux. The extra 20 ps of
hold margin on the router and scan inputs has been dropped (``flow/eco.tcl``),
and these buffers are what the flow itself needs.

The boundary skew and the budget margins by port group are in *Release 1.7
run*.

Attempts
~~~~~~~~

Each attempt ran the partition's flow from its placed database to the final
stage in a scratch folder, which took about 20 s. It was judged on the final
latency report, the flow's advance figure and the final summary. Numbers
are ps at SS unless marked FF.

.. list-table:: Partition tree attempts
   :header-rows: 1
   :widths: 44 56

   * - Attempt
     - Result
   * - logic gates as ``ICGx8DC`` leaf drivers at their centroid, tree built
       on the pin's net alone, register files as in release 1.6
     - 245.9 mean at the tree stage (282.4 there in 1.6) and 128 tree
       buffers in place of 345. The root ``BUFx12`` takes 96 ps behind the
       pin's 82 ps slew
   * - an entry buffer beside the pin (``BUFx24``, ``BUFx16f``, ``BUFx12f``)
     - 204.6 to 212.0 final. The register files, joined to its net after
       the tree, reach their pins at 120 to 124 ps with 42 to 44 ps of
       advance at FF
   * - a second buffer for the tree after the entry, at the pin or at the
       middle
     - one more level, 237 to 244 at the tree stage
   * - register file gates on the entry net with no buffer of their own
     - their 46 fF of clock pins delay the whole tree by 17 to 40 ps
   * - one buffer at the pin for all register files, or the pair buffers at
       the pin
     - the east pair, 83 um from the pin, clocks 20 ps after the west one,
       and the advance falls to 17 to 22 ps at FF
   * - pair buffers on the pin's net, behind the entry buffer's tap
     - the pin's net slows again, 260 mean
   * - one buffer a register file (kept), ``BUFx12f``, ``BUFx16f``, ``BUFx8``
     - register file pins at 116.4 to 122.7, the best reached
   * - register file latency set on the pins and built as skew by the tree
       builder
     - the registers were delayed instead (136 to 239 spread)
   * - gates sized by register count (16: ``ICGx4``, 32: ``ICGx6p67DC``,
       more: ``ICGx8DC``, commit debab11)
     - 212.8 mean, 17.3 / 18.1 skew; sign-off's clock slew check failed at
       62.9 ps against 60 at TT on 11 registers of ``u_sdp_store.g_word[7]``
   * - gates sized by slew on estimated wires, widest groups split (kept)
     - 211.9 mean, 17.9 / 17.9 skew, clock slew at most 56.9 ps at TT (own
       probe)
   * - for the skew: tree builder's skew limit 10 ps
     - the tree comes 13 ps later, advance 61 ps at FF, out of its band
   * - for the skew: ``repair_clock_tree`` after global routing
     - 30.6 / 17.6, and it also evens out the register files' intended
       advance
   * - for the skew: clock nets or gated nets kept to M3 to M5 or M4 to M5
     - 31 to 38 at SS
   * - for the skew: double width and spacing on the gated nets, or on all
       clock nets
     - 17.0 / 16.4 and 15.8 / 16.9
   * - for the skew: every group wider than 10 um split in two
     - 18.6 / 16.7
   * - no entry buffer, register files' buffers on the pin's net
     - 228.4 mean in the partition's run. Its timing model's latest
       register, however, comes 195.3 ps after the pin against 218.8 with
       the entry buffer, because the top drives the pin without the
       constraints' ``BUFx4``. The entry buffer was kept for the
       partition's own target.

The skew that remains comes from routing, not from the tree. At the tree stage
the skew is 14.6 ps at SS and 15.2 ps at FF, and the routes then move the
groups by 8 to 19 ps against their estimates. The latest registers sit in the
upper half of ``u_sdp_store.g_word[7]``. Its 70 um net is routed as long M3
spines in the crowded west region and spreads its 32 registers by 17 ps at FF.
``set_wire_rc -clock`` in the tree stage has no effect on this router's
estimates (M2 to M5 gave the same layout).

.. list-table:: Top tree attempts
   :header-rows: 1
   :widths: 44 56

   * - Attempt
     - Result
   * - tree builder's skew limit 10, 15 or 30 ps (on the partitions of
       debab11 and 2487487)
     - the same layout as 20 ps
   * - clock gates kept from resizing after the tree (partition of debab11)
     - top skew 43.9 / 32.8
   * - latency of -15 ps set on the partitions' pins and built as skew
       (partition of 2487487, as all below)
     - the pins lead the top's mean by 226 to 230 ps, boundary skew 37.2 /
       20.5, earliest margins at FF above release 1.6's on every group but
       ``alarm`` (7.9), ``rst_n`` (34.1) and ``scan_in`` (21.4)
   * - the same with +15, -20 and -25 ps
     - boundary skew 31.8 to 50.2 at SS
   * - the same with -4, -6, -8 and -11 ps (on 7af143b's identical
       partition)
     - the top's mean moves between 401.8 and 502.0 ps, in no order with
       the setting. The best, -4 ps, gives boundary skew 30.6 / 12.5 at a
       top mean of 401.8 ps. It raises the earliest margin at FF of all
       groups but ``rst_n`` (27.3) and ``scan_in`` (24.5) to release 1.6's.
       It was not taken, because a later change could not rely on the
       builder answering the setting in the same way
   * - the tree stage reading its constraints before the wires are
       estimated, as in release 1.6 (partition of debab11)
     - top skew 41.2 / 31.1, the same pins

What failed or went unchecked
-----------------------------

* The advance of a register file pin counts all registers that launch into
  its register file, on both ports. The flow's figure takes the earliest
  launch into any register file against the latest pin and is therefore the
  smaller one.
* Hold buffers are recognised by the timer's ``hold<N>`` names. A hold buffer
  that a later repair resized into a plain buffer still counts by its name.
  One inserted under another name would stop the script if it is an HB cell,
  and would be missed if it is not.
* The tree power is sign-off's figure for each cell on the workload run at
  the typical corner. It was not compared with the power table of
  *Power of revision C*.
* Sign-off's latency figures were not compared, because they count the
  registers of one level only.
* The tree is measured in the functional mode alone. The shift mode runs the
  same tree at 100 MHz.

Revision E
----------

Revision E keeps these trees and builds them in the flow at the fast grade's
constraints. Three settings had to be fixed on the netlist synthesized at 750
ps, each recorded with its run in *Fast grade: closing 750 ps*. The two write
pair groups are always split, the partition's leaves hold 28 registers (the
tree builder's own clusters gave 221.4 ps of mean insertion), and the top's
root is a ``BUFx16f``. Timing repair is kept off the trees' nets.

On the release 1.8 layouts the partition's registers clock at 206.3 ps at SS
and 116.6 ps at FF, with a skew of 19.5 and 20.1 ps. Its register file pins
are reached at 119.5 to 123.8 ps, with 45.6 ps of advance at FF, and its tree
has 183 cells drawing 1.587 mW. The top feeds the partitions' pins at 182.8
to 192.2 ps and clocks its registers at 389.3 ps with a skew of 20.1 ps. Its
tree has 192 cells at levels 9 / 10.15 / 11 and draws 1.773 mW, and the
final round added 134 hold buffers.
