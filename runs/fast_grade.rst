Fast grade: closing 750 ps
==========================

Revision E signs the same layouts off at 800 ps and at 750 ps (1.333 GHz).
The fast grade is margin. At 1.25 GHz the silicon keeps about 50 ps more
setup slack at SS than release 1.7 had. We started from release 1.7's layouts
timed at 750 ps and closed the grade class by class. Times are in ps at SS
unless marked FF.

Release 1.7 at 750 ps
---------------------

We timed release 1.7's layouts (commit 771426d, rebuilt byte for byte) with
the fast configurations and 750 ps functional constraints, before any layout
change. The partition's run used the nominal port budgets, since the fast
ones did not exist yet. Flat timing used the flow's extraction, as
``make check-flat`` does. The endpoints were summed by class with
``scripts/endpoint_classes.py`` from sign-off's timing tables and from flat
timing's endpoint table (``FLAT_ENDPOINT_SLACK``).

.. list-table:: Failing setup endpoints at 750 ps, release 1.7 layouts
   :header-rows: 1
   :widths: 34 12 12 10 32

   * - Class
     - WNS
     - TNS
     - Count
     - Worst path
   * - partition alone: inputs (nominal budgets)
     - -28.4
     - -359.7
     - 38
     - ``in_data[52]`` to ``u_ingress.in_data_q[52]``
   * - partition alone: the loop's multipliers
     - -21.1
     - -392.1
     - 48
     - ``u_regs.ki[28]`` to ``u_dpll.u_mult_q.partial[3][20]``
   * - partition alone: error, integrator and sum
     - -18.9
     - -130.7
     - 16
     - ``u_dpll.integ[25]`` to ``u_dpll.sum[35]``
   * - partition alone: NCO carry to the read side
     - -13.6
     - -23.9
     - 2
     - ``u_dpll.increment[12]`` to ``u_ebuf.rd_count[14]``
   * - partition alone: outputs
     - -8.0
     - -8.0
     - 1
     - ``u_ingress.s3_data[3]`` to ``scan_out[2]``
   * - partition alone: gate enables
     - -5.9
     - -5.9
     - 1
     - ``u_ingress.wa_count[0]`` to
       ``u_sdp_store.g_word[23].u_lo_gate`` ``ENA``
   * - partition alone: register file read data
     - none
     -
     - 0
     -
   * - top alone: demux to the column's ends
     - -1.3
     - -1.3
     - 1
     - ``u_demux.r2_data[15]`` to ``u_demux.g_half[0].r3_in_valid[1]``
   * - top alone: router inputs, assemblers to PHY, boundary
     - none (least +48.8)
     -
     - 0
     -
   * - flat: multipliers, eight instances
     - -29.4
     - -6914.2
     - 696
     - ``u_stream1/u_dpll.u_mult_q.partial[2][14]`` to ``product[47]``
   * - flat: error, integrator and sum
     - -23.5
     - -2676.0
     - 264
     - ``u_stream6/u_dpll.integ[25]`` to ``sum[35]``
   * - flat: NCO carry to the read side
     - -20.5
     - -378.9
     - 40
     - ``u_stream2/u_dpll.increment[12]`` to ``u_ebuf.rd_count[14]``
   * - flat: gate enables
     - -12.5
     - -233.6
     - 72
     - ``u_stream0/u_ingress.wa_count[0]`` to a store gate's ``ENA``
   * - flat: top's own paths
     - -8.1
     - -8.1
     - 1
     - the same demux path as the top alone
   * - flat: other paths in the partitions
     - -1.1
     - -8.8
     - 8
     - ``u_egress.packets_freed[0]`` to ``u_egress.send_ptr[2]``

Both levels kept their release 1.7 hold at 750 ps, +11.4 ps in the partition
and +8.0 ps at the top at FF, and flat timing met hold at FF in all
instances.

The partition inputs failed on a hold buffer. ``in_data[52]`` reaches
``u_ingress.in_data_q[52]`` through ``input87``, an ``HB1xp67`` that drives
9.8 fF of wire to a register near the north edge. The buffer has 119 ps of
delay and a 226 ps slew, and the slow edge raises the register's setup time
to 70 ps. At 750 ps the nominal 520 ps budget leaves the register 230 ps.

Flat timing's endpoint table shows these hold buffers on endpoints with less
than 50 ps of setup slack:

* The worst top path, ``u_demux.r2_data[15]`` to
  ``u_demux.g_half[0].r3_in_valid[1]``, ends in ``hold5145`` (``HB3xp67``,
  70.4 ps). The buffer serves a short path into the same register from
  ``u_demux.packet_stream[0]``, whose clock arrives 39 ps before the capture
  register's at SS. Two more demux endpoints within 50 ps carry 103 ps of
  hold buffers on average.
* Five router input endpoints within 50 ps (the least +47.1 ps) carry two
  hold buffers each, 134 ps on average. They hold the 0 ps earliest budget
  against the demux's late capture clock.
* No partition path within 50 ps carries a hold buffer.

The top's own paths: sign-off and flat timing
---------------------------------------------

The top's sign-off gave +48.7 ps at 800 ps and flat timing +41.9 ps on the
same paths. At 750 ps the worst path is the same in both,
``u_demux.r2_data[15]`` to ``u_demux.g_half[0].r3_in_valid[1]``, at -1.3 ps
in sign-off and -8.1 ps flat. The two reports of that path compare as
follows::

                                   sign-off    flat (flow SPEF)
   launch clock at r2_data[15]      424.6        415.6
   data path, CLK to D              618.0        626.0
   capture clock at r3_in_valid     343.9        335.7
   reconvergence credit               6.7          6.8
   library setup                     34.4         33.9
   slack                             -1.3         -8.1

Each of the path's 16 cells is 0.3 to 1.1 ps slower in flat timing, and the
nets carry 2 to 3% more capacitance (``rebuffer1775`` drives 4.40 fF there
against 4.29 fF in sign-off). The clock arrives about 9 ps earlier at both
ends, which nearly cancels. The difference lies in the extraction. Flat timing
reads the flow's SPEF, while sign-off extracts afresh with its own via
resistances. With sign-off's parasitics of both levels read into the same
flat run, the path gives -1.8 ps, and the worst path into the instances
gives -22.8 ps where the flow's SPEF gives -29.4 ps. Of the 6.8 ps, 6.3 ps
is therefore extraction. The 0.5 ps left comes from the partitions' clock
pins, which flat timing loads with the partition's real entry buffer and
sign-off with the model's pin capacitance.

Flat timing keeps the flow's SPEF, which is the more pessimistic of the two.
The top's flow closes on the same extraction with a 10 ps setup margin
(``SETUP_MARGIN``) that covers the offset, and flat timing at 750 ps judges
the result.

Budgets
-------

The fast grade's partition budgets come from that first flat timing at
750 ps (*Partition port budgets*, Fast grade). Each latest delay is the
latest outside delay seen over the eight instances plus 40 ps, rounded up to
10 ps and held between the nominal budget less 50 ps and the nominal budget.
The earliest delays are unchanged. ``make check-budgets`` checks this window,
and it fails on a slot request budget 60 ps below its nominal one::

   FAIL: out_req latest delay 260 ps at the fast grade lies outside 270 to 320 ps

Runs
----

Each run took the whole flow at the fast grade's constraints, synthesis
included, in about 2.5 minutes for both levels. It was judged on the flow's
reports, ``make clock-tree`` and ``signoff --only timing`` of all four
configurations.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Run
     - Change
     - Result
   * - reve-1
     - synthesis and layout at 750 ps with the fast budgets
     - The partition's tree stage stopped: the register file advance was
       43.0 ps at FF with the fastest buffer, below the 45 ps band. One write
       pair group's slew fell to 65 ps at SS, under the split slew. Its
       gate then drove the registers alone, and they clocked about 5 ps
       earlier.
   * - reve-2
     - both write pair groups always split (``CLOCK_GATE_SPLIT_GROUPS``)
     - Advance 46.6 ps at FF. Both levels closed 750 ps in their flows
       (+16.5 ps in the partition, +20.3 ps in the top), but the top failed
       sign-off's port skew at both grades: ``u_demux.irq[0]`` clocked
       40.6 ps after the mean, beyond 40 and 37.5 ps. The partition's mean
       insertion came to 221.4 ps, above revision D's 217 ps, and the skew
       among its registers to 12.1 ps at SS and 15.8 ps at FF (rerun of
       reve-2, below).
   * - reve-3
     - the tree's nets kept from timing repair
     - Setup repair's last steps had buffered the 22 um leaf wire to
       ``u_demux.irq[0]`` twice (two ``BUFx5``/``BUFx24`` cells, found by
       stepping through the global route stage). With ``set_dont_touch`` on
       the tree's nets during repair, the register sits 19.6 ps from the
       mean at most. The partition was unchanged.
   * - reve-4
     - partition leaves of 28 registers (``CTS_CLUSTER_SIZE``)
     - The tree builder's own clusters held about 40 registers a leaf on the
       750 ps netlist, against about 29 in release 1.7. At 28 the mean
       insertion fell to 206.3 ps (skew 19.5 ps, 20.1 ps at FF). The top's
       tree then took a ``BUFx8`` root and put the partition pins a level
       deeper at 227 to 239 ps, so the top's registers came to 446.4 ps.
   * - reve-5
     - the top's root a ``BUFx16f`` (``CTS_ROOT_BUFFER``), as in release 1.7
     - Pins at 182.8 to 192.2 ps, top mean 389.3 ps, skew 20.1 ps. All
       timing checks of the four configurations pass. This is the release
       layout.

The reports of reve-2 were not kept, and its skew was read later on a rerun.
Commit 997dcae brought in ``CLOCK_GATE_SPLIT_GROUPS`` together with the leaf
size of reve-4, so it was built again with the leaf size left to the tree
builder, at 4 threads::

   make THREADS=4 CTS_CLUSTER_SIZE= stream-final

The rerun took 32 seconds, synthesis included, and it reproduced reve-2. Its
final stage gave setup +16.5 ps at SS, hold +10.3 ps at FF and +32.1 ps at
SS, 3395 um2 of cells and a mean insertion of 221.4 ps, as in the run table.
``make clock-tree`` on its final layout gave the advance of 46.6 ps at FF and
the skew::

                                                        SS         FF
   mean insertion                                    221.4      122.2
     the final latency report's mean                 221.4      122.2
   min insertion                                     214.8      113.4
   max insertion                                     226.9      129.2
   skew                                               12.1       15.8

The commit also keeps the tree's nets from timing repair (reve-3's change),
and the rerun still matched reve-2's figures.

Closure by class
----------------

No class needed an RTL change, and no register stage moved. The table
compares run reve-5 with release 1.7 at 750 ps.

.. list-table:: Worst setup slack by class at 750 ps
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Release 1.7
     - Revision E, own run
     - Revision E, flat
   * - partition inputs
     - -28.4 (nominal budgets)
     - +6.9 (``cfg_data[1]``)
     - met (flat has no budget)
   * - the loop's multipliers
     - -21.1 (flat -29.4)
     - +18.4
     - +13.0
   * - error, integrator and sum
     - -18.9 (flat -23.5)
     - +25.8
     - +21.0
   * - NCO carry to the read side
     - -13.6 (flat -20.5)
     - above +30
     - +48.0
   * - gate enables
     - -5.9 (flat -12.5)
     - above +30
     - +37.2
   * - partition outputs
     - -8.0 (``scan_out[2]``)
     - above +30
     - met
   * - demux to the column's ends
     - -1.3 (flat -8.1)
     - above +40
     - above +50
   * - assemblers to the PHY ports
     - above +48
     - +30.6 (``u_link1.slot[5]`` to ``out_req[2]``)
     - +21.4
   * - router inputs
     - +48.8 (flat +47.1)
     - above +40
     - +38.4

Repair closed every class once the flow timed 750 ps, with the fast budgets on
the partition's inputs. Synthesis, placement and repair worked against the
shorter period. They sized and buffered the failing cones and swapped cells on
them to SLVT (below). The input registers have not moved, and the input paths
now meet with the 40 ps that the fast budget takes off the outside. The
partition's worst path is now ``cfg_data[1]`` into its input register, at +6.9
ps at both grades, because the fast budget of 460 ps leaves the same 290 ps
inside the partition as the nominal 510 ps at 800 ps. The window of 50 ps
allows no more.

Among the endpoints under 50 ps in flat timing at 750 ps, the multipliers,
the sum and the demux paths carry no hold buffers. Eleven router input
endpoints (least +38.4 ps) carry two hold buffers each (136 ps on average),
one assembler path (``u_link1.rst_q`` to ``u_link1.alarm_flag``, +32.3 ps)
carries two, and the secondary store's gate enables (+37.2 ps) three. All
keep more than 30 ps.

SLVT and leakage
----------------

Leakage is the library figure at TT of every cell (``make leakage``),
without the register files or partitions. Each step is a whole flow run.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Step
     - SLVT, partition
     - Leakage at TT, partition
     - SLVT, top
     - Leakage at TT, top
   * - release 1.7 (800 ps)
     - 4.3% (610)
     - 0.0083 mW
     - 5.6% (1,113)
     - 0.0151 mW
   * - reve-2, repair free to swap
     - 8.5%
     - not measured
     - 6.6%
     - not measured
   * - reve-5, repair free to swap
     - 7.1% (999)
     - 0.0115 mW
     - 5.8% (1,158)
     - 0.0169 mW
   * - partition with SLVT barred everywhere
     - 0% (15,060 cells)
     - 0.0064 mW
     -
     -

Timing repair swaps to SLVT only on cells of failing or nearly failing
paths, and the swaps of each run lie in its critical cones. The SLVT cells
draw 0.0072 mW of the partition's 0.0115 mW at TT. The step from release 1.7
costs 0.003 mW at each level, under 0.1% of any power goal. Swapping
therefore stopped where timing closed, and no goal came near. The registers
that launch into the register files stay off SLVT (the tree stage swaps them
back, and flops are barred from SLVT in the platform settings).

The partition with SLVT barred in synthesis and repair also closed 750 ps
(+13.7 ps on the flow's extraction). It had 1,003 more cells, 3,503 um2 of
cell area against 3,394 um2 and 56% utilization after routing. That is
outside the partition's planned band around 54%, and SLVT remains the cheaper
means.

Clock trees, reported again
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.7
     - Revision E (reve-5)
   * - partition registers' mean insertion at SS (FF)
     - 211.9 (120.4)
     - 206.3 (116.6)
   * - skew among the partition's registers, SS and FF
     - 17.9, 17.9
     - 19.5, 20.1
   * - register file clock pins at SS
     - 115.6 to 119.8
     - 119.5 to 123.8
   * - register file advance at FF (the flow's figure)
     - 45.5
     - 45.6
   * - partition tree cells, their power
     - 217, 1.643 mW
     - 183, 1.587 mW
   * - partitions' ``clk`` pins at SS
     - 162.2 to 170.8
     - 182.8 to 192.2
   * - top registers' mean at SS, skew
     - 367.5, 36.8
     - 389.3, 20.1
   * - top levels min / mean / max, tree cells and power
     - 9 / 9.25 / 10, 175, 1.720 mW
     - 9 / 10.15 / 11, 192, 1.773 mW
   * - top's final-round hold buffers
     - 141
     - 134

What was not done
-----------------

No RTL change was tried, because no path needed one. The placement of the
multiplier cone was left to the placer. At 750 ps its registers stand beside
the loop in the east region, and the cone closes with 13 ps in flat timing.
The partition's tree is reported against revision D's targets in the record
*Release 1.8 run*. Its register file pins and register skew stay open as
before.
