Release 1.7 run
===============

Release 1.7 is revision D, built at commit 771426d. Revision D is release
1.6's RTL with both clock trees built again for less insertion delay
(*Design plan*, Clocking). The partition's ``clk`` pin now feeds an entry
buffer, every logic clock gate is the leaf driver of its group, and each
register file takes its own buffer and two ``ICGx8DC`` gates on the entry
net. The flow reads its constraints on estimated or extracted wires at every
stage from the tree on, the 20 ps extra hold margin on the router and scan
inputs is gone, the partition's M5 straps moved to a 0.45 um offset, the
benches read ``tests/cases`` and gained the ``table_reset`` run, and the
model check has its tolerance.

The release run is one ``make signoff`` on a clean clone of commit 771426d,
with an empty ``build/`` (24 min 30 s of wall time). It built the partition
and then the top, signed both off whole and ran ``make checks`` and
``make checks-fail``, and ended with status 0. Its DEFs, the partition's
LEF and the top's GDS are byte for byte those of the working build from
which ``runs/signoff.csv`` was recorded (``cmp``). The sign-off figures of
the two levels::

   figures: bench_in_words_per_cycle=1 bench_out_words_per_cycle=1 bench_cycles=2885 synth_cells=10507 die_area_um2=7054.4 core_area_um2=6307.9 cell_area_um2=2230.2 wire_length_um=75910 power_mw=12.108 period_ns=0.8 setup_slack_ns=0.021622 hold_slack_ns=0.011427 timed_endpoints=14582 exceptions=3 excepted_endpoints=4 logic_power_mw=5.908
   figures: bench_cycles=6191 bench_rtr_words_per_cycle=1 bench_phy_data_words_per_cycle=0.4975 bench_rtr_to_phy_cycles=26 synth_cells=7234 die_area_um2=82730 core_area_um2=79687 cell_area_um2=1757.3 wire_length_um=1.2149e+05 power_mw=103.61 period_ns=0.8 setup_slack_ns=0.048693 hold_slack_ns=0.008031 timed_endpoints=12196 exceptions=2 excepted_endpoints=0 own_power_mw=6.742

The verdicts::

   SIGNOFF PASS dpoa_stream: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpoa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The three rows of ``signoff/pending`` are the project's own (keys without a
colon), so sign-off reads none of them. The layouts are release-1.7 stream
and top of the run table.

After the run, the commits up to the release's landing changed documents
and records only, and one check: the target check's bad inputs now write
logs of their own, since they overwrote the real check's log. Run by hand on
the working build, whose layouts are the release run's, the target check
passes at both levels and fails on both bad inputs as before.

Targets against release 1.6
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 22 18

   * - Figure
     - Release 1.6
     - Release 1.7
     - Revision D target
   * - partition registers' mean insertion at SS (FF)
     - 256.8 ps (135.8)
     - 211.9 ps (120.4)
     - at most 217 ps: met
   * - register file clock pins at SS
     - 127.6 to 130.7 ps
     - 115.6 to 119.8 ps
     - at most 110 ps: missed
   * - register file advance at FF (the flow's figure)
     - 61.9 ps
     - 45.5 ps
     - 45 to 55 ps: met
   * - hold at the 320 register file inputs, FF and SS, both modes
     - 50.1 ps, 157.3 ps
     - 34.3 ps, 129.1 ps
     - positive: met
   * - skew among the partition's registers, SS and FF
     - 15.0 ps, 12.0 ps
     - 17.9 ps, 17.9 ps
     - no worse than 1.6: missed
   * - partition tree cells, their power
     - 429, 1.744 mW
     - 217, 1.643 mW
     -
   * - partitions' ``clk`` pins at SS
     - 207.4 to 212.7 ps
     - 162.2 to 170.8 ps
     - as early as release 1.5's 190.6 to 209.8 ps: met
   * - top registers' mean at SS (FF), levels min / mean / max
     - 422.4 ps (237.7), 10 / 10.27 / 12
     - 367.5 ps (208.2), 9 / 9.25 / 10
     -
   * - top's final-round hold buffers, tree cells and power
     - 193, 172 cells, 1.927 mW
     - 141, 175 cells, 1.720 mW
     -
   * - boundary skew at SS and FF (flat)
     - 26.4 ps, 18.3 ps
     - 26.4 ps, 26.0 ps
     - within 40 ps: met
   * - least earliest budget margin at FF (flat)
     - 16.2 ps (``alarm``)
     - 12.7 ps (``out_req``)
     - none below 1.6's: missed on five groups
   * - partition model against flat timing
     - +11.1 ps on ``scan_out`` setup at SS (the check's own reference)
     - within +0.0 / -0.8 ps on every group
     - 5 ps optimistic, 10 ps pessimistic: met
   * - setup / hold slack in sign-off, partition
     - +24.5 / +10.3 ps
     - +21.6 / +11.4 ps
     - no negative slack: met
   * - setup / hold slack in sign-off, top
     - +60.9 / +8.1 ps
     - +48.7 / +8.0 ps
     - no negative slack: met
   * - flat timing into each instance, SS setup and FF hold
     - +21.2 ps, +10.4 ps
     - +20.6 ps, +11.4 ps
     - met
   * - power: partition (logic), top's own cells
     - 12.22 mW (6.02), 6.95 mW
     - 12.11 mW (5.91), 6.74 mW
     - 15.0 (6.7), 8.3 mW: met
   * - IR drop in sign-off, partition VDD / VSS, top VDD / VSS
     - 0.34 / 0.43 %, 0.97 / 1.17 %
     - 0.32 / 0.26 %, 0.96 / 1.16 %
     - 1 % and 2 %: met
   * - ``check-ir``, both levels summed, own power and 1.5 mW a file
     - 1.35 / 1.46 %, 1.34 / 1.45 %
     - 1.09 / 1.03 %, 1.09 / 1.02 %
     - 3 %: met
   * - SLVT share, partition and top
     - 6.2 %, 3.9 %
     - 4.3 %, 5.6 %
     - at most 35 %: met
   * - fixed latencies at ``u_stream0`` and ``u_stream7``
     - 4, 12, 5, 5
     - 4, 12, 5, 5
     - met
   * - mutants, partition and top
     - 29 / 30, 28 / 30
     - 29 / 30, 29 / 30 (``table_reset`` kills the top's survivor)
     -

The tree figures by branch, and every attempt at the two missed partition
targets and the top's margins, are in *Clock trees by branch*
(``runs/clock_tree.rst``). The budget table with a revision D column is in
*Partition port budgets*, and the integration notes give the new timing
models' insertion.

Runs before the release
-----------------------

``revd-stream-1`` (commit debab11) built the tree with the gates sized by
their register count. Sign-off failed its clock slew check at TT::

   fail slew/func/TT: 62.905 ps (at most 60), u_sdp_store.g_word[7].hi_half[16]$_DFF_P_/CLK; 11 of 3419 pins over

That group of 32 registers had an ``ICGx6p67DC``, and its net is routed as
long M3 spines in the crowded west region. The gates are now sized by the
slew their registers see on estimated wires, and the three groups that even
an ``ICGx8DC`` leaves above 75 ps at SS are split in two (commit 8c44326).
That layout's sign-off then failed max slew in both modes::

   fail slew/func/SS: 10 pins over; worst rebuffer991/A 0.3482 ns (at most 0.32), rebuffer993/A 0.3482 ns (at most 0.32)

``rebuffer957``, an ``INVx1`` of the scan enable's tree, drove nine
inverters, and the flow's functional timing holds the scan enable at 0 and
so sees no slew on those nets. The partition now repairs the scan enable's
tree on extracted wires, as the top already did (commit 2487487), and its
sign-off passed. The two levels were then signed off with ``--record`` and
``runs/signoff.csv`` committed (771426d).

What failed or went unchecked
-----------------------------

* Three revision D targets are missed and stand in ``signoff/pending`` with
  their figures: the register file pins (up to 119.8 ps against 110), the
  partition's register skew (17.9 ps at both corners against 15.0 and
  12.0), and five groups' earliest budget margins at FF.
* The partition's entry buffer costs the top about 23 ps of insertion; a
  partition without it put its own mean at 228.4 ps, over the 217 ps target,
  so it was kept.
* The top's SLVT share rose from 3.9 to 5.6 %, from its repairs.
* The sign-off runs' TT clock slew is judged by sign-off; the flow's own
  probe of it, used while building the tree, is not a committed check.
* The top's flow and sign-off still take their reference register in one
  session for both corners against one session a corner; the difference left
  on the router inputs was 1.5 to 3.8 ps at FF on release 1.6's top.
