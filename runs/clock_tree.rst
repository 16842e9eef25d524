Clock trees by branch
=====================

The partition's clock enters at ``clk`` in the middle of the west edge. The
port's net feeds the root buffer, ``clkbuf_0_clk``, near the middle of the
core, and two pair buffers on the same net, one at the north end of each pin
channel between a facing pair of register files. Each pair buffer drives the
four ``ICGx4`` gates of its pair, and their outputs are the register files'
``wclk`` and ``rclk``. Everything behind the root is the tree builder's
register tree. It holds the 74 logic clock gates (the 48 half-word gates of
the secondary store and 26 others), each with a subtree of its own, and the
builder balances each gated branch with the rest of the register tree.

At the top, ``clk`` enters beside the router port. The trunk feeds the eight
partitions' ``clk`` pins early, by the insertion that the partition's model
carries, and the top's own registers later, 1,134 of them behind 11 logic
gates. The last repair round on extracted wires adds hold buffers, which the
timer names ``hold<N>``. Those of that round are the ``hold<N>`` cells of the
repair round's database that the fill stage's database lacks.

We are rebuilding both trees for less insertion. This record keeps the
trees as release 1.6 built them and leaves room for revision D's figures.

How the trees are measured
--------------------------

``make clock-tree`` (``scripts/clock_tree.mk``) runs ``scripts/clock_tree.tcl``
in the router on a level's final database, timed as the final stage times it
(both corners, extracted wires, the functional constraints, and at the top
the partition's own views). It walks the tree from ``clk`` through buffers,
inverters and clock gates and writes one plain-text table. An arrival is the
rising clock edge midway between its early and late edge, as in the final
latency report, and a level is a tree cell between the port and a pin. The
script stops with an error where the tree misses a register, reaches a pin
that is no register's clock, leaves a group empty, or where its register
count or mean insertion differs from the level's final latency report by
more than 0.5 ps. It also stops where a cell added in the final round is a
hold buffer cell without the ``hold<N>`` name. ``make clock-tree-fails`` runs
it on a copy of the latency report with the slow mean raised by 1 ps, and
sees it fail::

   slow: 3419 registers with a mean of 256.8 ps here, 3419 with 257.8 ps in .../reports/6_final_latency.txt

Release 1.6's tables were made from the release layouts that the build
machine keeps in ``/var/cache/buru-dpoa/rel16_build``, with the tree power
taken from the whole sign-off run of each level::

   make -f scripts/clock_tree.mk clock-tree DESIGN=dpoa_stream \
       TREE_RESULTS=/var/cache/buru-dpoa/rel16_build/dpoa_stream \
       TREE_POWER=/var/cache/buru-dpoa/rel16_build/signoff_full_dpoa_stream/power/instances.tsv TREE_OUT=FILE
   make -f scripts/clock_tree.mk clock-tree DESIGN=dpoa_top \
       TREE_RESULTS=/var/cache/buru-dpoa/rel16_build/dpoa_top \
       TREE_POWER=/var/cache/buru-dpoa/rel16_build/signoff_full_dpoa_top/power/instances.tsv TREE_OUT=FILE

Each read ``6_final.odb``, ``6_1_eco.odb``, ``5_3_fill.odb`` and
``reports/6_final_latency.txt`` of its level, and the top also read the
partition's views in ``dpoa_stream/views``. Both runs took about two
seconds. The mean insertion of both levels equals the final latency report
to 0.1 ps at both corners, so the written SPEF was not tried in place of the
extraction.

Release 1.6: the partition
--------------------------

Of the partition's 256.8 ps of mean insertion at SS, 29.2 ps pass before
the root buffer's input, on the pin's net (which the constraints drive from a
``BUFx4``, like every input), and 61.0 ps in the root buffer, a ``BUFx8``.
Four more levels take the ungated registers to 253.6 ps. Every ungated
register sits at level 5 and every gated one at level 6, since a gate counts
as a level. Of the 74 logic gates, 19 drive their registers directly from
level 6, 54 stand at level 5 with one buffer behind them, and
``u_ebuf.u_write_pair1_gate`` stands at level 4 with two. The means of the
registers behind each gate lie within 8.1 ps of one another.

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

The top's root buffer, a ``BUFx16f``, is 9.8 ps from the pin and gives
48.2 ps at SS. The partitions' ``clk`` pins hang at level 4, at 207.4 to
212.7 ps, and the top's registers at levels 10 to 12 (1,922, 547 and 66
registers), with a mean of 422.4 ps. Each partition pin is fed 209.7 to
215.0 ps ahead of that mean at SS, while the partition's own registers clock
256.8 ps after its pin (above).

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

The final repair round added 193 hold buffers. 191 of them stand in front of
the registers that capture the router inputs (``rtr_*``), at their data or
scan inputs, and 2 in front of registers that capture ``scan_in``. None feeds
a partition input or a register of a link assembler. The layout holds 964
cells named ``hold<N>`` and 764 hold buffer cells (HB). Of the former, 203
have been resized to plain buffers, and 3 of the latter carry other names.

The partition's clock tree
--------------------------

.. image:: ../doc/images/dpoa_stream_clock_tree.png
   :width: 700
   :alt: partition clock tree: register files in yellow, clock nets and tree buffers in cyan, logic clock gates in magenta, register file gates and pair buffers in green

Register files are yellow, clock nets and tree buffers cyan, the 74 logic
clock gates magenta, and the register files' gates and pair buffers green,
with the root and the pair buffers named.

The picture is drawn from a final DEF by ``make -f flow/flow.mk
DESIGN=dpoa_stream picture-clock-tree CLOCK_TREE_DEF=DEF``. Release 1.6's
was drawn from ``/var/cache/buru-dpoa/rel16_build/dpoa_stream/6_final.def``
into a scratch folder, and ``doc/images`` does not hold it yet.

Revision D
----------

What failed or went unchecked
-----------------------------

* The advance of a register file pin counts every register that launches
  into its register file, on both ports. The flow's own figure takes the
  earliest launch into any register file against the latest pin, so it is
  the smaller one.
* Hold buffers are recognised by the timer's ``hold<N>`` names. A hold buffer
  that a later repair resized into a plain buffer still counts by its name,
  and one inserted under another name would stop the script if it is an HB
  cell, but would be missed if it is not.
* The tree power is sign-off's figure for each cell on the workload run at
  the typical corner. It was not compared with the power table of the
  *Power record*.
* Sign-off's own latency figures were not compared, since its latency counts
  the registers of one level only.
* The tree is measured in the functional mode alone. The shift mode runs the
  same tree at 100 MHz.
