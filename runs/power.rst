Power of revision C
===================

Power is sign-off's figure on the bench's workload run at each level. The
run is in the functional mode at the typical corner and 1.25 GHz, with a word
in and out in every cycle, extracted parasitics and the activity of the final
netlist's simulation. Release 1.5 and release 1.6 (revision C) ran the same
held benches and the same workload, and the two figures in each cell below
differ by the design alone.

The tables come from ``make power-table``, which sums sign-off's per-instance
power (``power/instances.tsv``) by unit and by class. It splits off each
register's clock pin by timing it again at half its clock's activity. The full
outputs are in ``runs/power/``. The ``release_1_5_*.txt`` files come from
release 1.5's sign-off runs, and the ``release_1_6_*.txt`` files from the run
recorded in *Release 1.6 run*. On the workload run,
``make register-duty`` gives the load duty of each register group of eight
bits or more and the enable duty of each clock gate. ``make gate-savings``
gives the clock pin power behind each gate of revision C.

Partition
---------

.. list-table:: dpoa_stream in mW, release 1.5 and 1.6
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Unit
     - Clock tree
     - Register clock pins
     - Register data and output
     - Combinational
     - Register files
     - Total
   * - ``u_ebuf``
     - 0.389 / 0.277
     - 0.534 / 0.322
     - 0.341 / 0.237
     - 0.458 / 0.356
     - 27.478 / 6.200
     - 29.200 / 7.392
   * - ``u_ingress``
     - 0.223 / 0.233
     - 0.547 / 0.420
     - 0.349 / 0.323
     - 0.277 / 0.235
     -
     - 1.396 / 1.210
   * - ``u_dpll``
     - 0.370 / 0.363
     - 0.827 / 0.660
     - 0.014 / 0.016
     - 0.053 / 0.048
     -
     - 1.264 / 1.087
   * - ``u_sdp_store``
     - 0.523 / 0.595
     - 0.330 / 0.024
     - 0.485 / 0.490
     - 0.258 / 0.262
     -
     - 1.596 / 1.371
   * - ``u_egress``
     - 0.061 / 0.145
     - 0.261 / 0.214
     - 0.114 / 0.137
     - 0.069 / 0.077
     -
     - 0.505 / 0.572
   * - ``u_regs``
     - 0.055 / 0.055
     - 0.086 / 0.063
     - 0.070 / 0.068
     - 0.073 / 0.132
     -
     - 0.284 / 0.318
   * - shared, ports, spares
     - 0.152 / 0.077
     - 0.028 / 0.031
     - 0 / 0
     - 0.109 / 0.164
     -
     - 0.289 / 0.272
   * - total
     - 1.774 / 1.744
     - 2.613 / 1.735
     - 1.373 / 1.269
     - 1.297 / 1.273
     - 27.478 / 6.200
     - 34.535 / 12.222

The partition comes down from 34.54 to 12.22 mW, and its logic (all but the
register files) from 7.06 to 6.02 mW. The register files are 21.28 mW of the
gain. Their write ports run on 23% of the workload's cycles and their read
ports on 19%, and each register file takes 1.55 mW where it took 6.87 mW.
This saving is measured on the kit's view of the register file, which
charges 1.345 pJ on each edge of each port clock regardless of the enable. A
compiled SRAM that gates its clock internally would draw less than 6.87 mW
ungated and would show a smaller saving.

Register clock pins draw 0.88 mW less. The clock tree class draws only
0.03 mW less, because it holds the gates themselves as well as the buffers.
The secondary store alone holds 54 gates and draws 0.07 mW more in this
class. Its 1,536 word bits still draw 0.49 mW without a clock edge, from
their data pins on the busy write bus, and gating cannot recover that.

.. list-table:: Register clock pins behind each gate of the partition
   (``runs/power/release_1_6_gates_dpoa_stream.txt``)
   :header-rows: 1
   :widths: 40 8 10 14 14 14

   * - Gate
     - Bits
     - Duty
     - Before (mW)
     - After (mW)
     - Net saving (mW)
   * - ``u_ebuf.u_write_pair0_gate``, ``_pair1_gate``
     - 71 each
     - 46.0%
     - 0.098 each
     - 0.045 each
     - 0.045, 0.047
   * - ``u_ebuf.u_read_pair0_gate``, ``_pair1_gate``
     - 64 each
     - 37.7%
     - 0.089 each
     - 0.033, 0.034
     - 0.049 each
   * - ``u_sdp_store.g_slot[0..3].u_desc_gate``
     - 29 each
     - 0%
     - 0.044 each
     - 0
     - 0.043 each
   * - ``u_sdp_store.u_read_select_gate``, ``u_read_data_gate``
     - 24, 64
     - 0%
     - 0.037, 0.097
     - 0
     - 0.035, 0.095
   * - ``u_ingress.u_s2_header_gate``, ``u_s3_header_gate``
     - 10, 9
     - 3.2%
     - 0.014, 0.012
     - 0
     - 0.012, 0.011
   * - ``u_ingress.u_store_gate``
     - 29
     - 0.2%
     - 0.044
     - 0
     - 0.042
   * - ``u_ingress.u_freed_gate``, ``u_egress.u_freed_gate``
     - 9 each
     - 0.2%
     - 0.014 each
     - 0
     - 0.013 each
   * - ``u_ingress.u_m_ahead_gate``, ``u_m_stamp_gate``,
       ``u_dpll.u_m_east1_gate``, ``u_m_east2_gate``
     - 16 each
     - 0.2%
     - 0.024 each
     - 0
     - 0.023 each
   * - ``u_dpll.u_base_gate``
     - 32
     - 0.2%
     - 0.048
     - 0
     - 0.047
   * - ``u_dpll.u_integ_gate``
     - 50
     - 0.3%
     - 0.076
     - 0
     - 0.074
   * - ``u_egress.u_send_gate``, ``u_tail_gate``
     - 10, 12
     - 0%
     - 0.015, 0.018
     - 0
     - 0.014, 0.017
   * - ``u_regs.u_settings_gate``
     - 15
     - 0.1%
     - 0.023
     - 0
     - 0.021
   * - 24 gates
     -
     -
     - 1.055
     - 0.159
     - 0.846

Each of the eight register file gates is enabled by its port's enable, on
23% (write) and 19% (read) of the cycles.

The duties are those of the workload run, and some are higher on other runs.
The plan of revision C gave the integrator's gate as open on 76% of the
cycles of the partition bench's secondary run, while the loop settles. It
did not say which release's RTL that figure comes from.

Top
---

.. list-table:: dpoa_top's own cells in mW, release 1.5 and 1.6
   :header-rows: 1
   :widths: 22 15 15 15 15 15

   * - Unit
     - Clock tree
     - Register clock pins
     - Register data and output
     - Combinational
     - Total
   * - ``u_demux``
     - 0.636 / 0.643
     - 0.987 / 0.843
     - 0.292 / 0.291
     - 0.463 / 0.476
     - 2.378 / 2.253
   * - ``u_link0``
     - 0.714 / 0.538
     - 1.332 / 0.650
     - 0.235 / 0.229
     - 0.440 / 0.432
     - 2.721 / 1.848
   * - ``u_link1``
     - 0.743 / 0.555
     - 1.331 / 0.649
     - 0.234 / 0.228
     - 0.429 / 0.451
     - 2.737 / 1.883
   * - buffers at the partitions' pins
     - 0.136 / 0.134
     - 0 / 0
     - 0 / 0
     - 0.303 / 0.310
     - 0.439 / 0.444
   * - shared, ports, spares
     - 0.060 / 0.059
     - 0.044 / 0.044
     - 0 / 0
     - 0.362 / 0.420
     - 0.466 / 0.523
   * - own cells
     - 2.287 / 1.927
     - 3.694 / 2.186
     - 0.762 / 0.748
     - 1.998 / 2.090
     - 8.742 / 6.950

The top's own cells come down from 8.74 to 6.95 mW. Release 1.5's top counted
each partition at a typed-in 13.06 mW, and revision C counts it at the
12.22 mW of the partition's run. The 11 gates save 1.48 mW of register
clock pins, nearly all of it in the slot tables (189 bits each, loaded on 1%
of the cycles) and the HopID table.

.. list-table:: Register clock pins behind each gate of the top
   (``runs/power/release_1_6_gates_dpoa_top.txt``)
   :header-rows: 1
   :widths: 40 8 10 14 14 14

   * - Gate
     - Bits
     - Duty
     - Before (mW)
     - After (mW)
     - Net saving (mW)
   * - ``u_demux.u_hop_gate``
     - 96
     - 0.2%
     - 0.145
     - 0.001
     - 0.144
   * - ``u_linkN.u_shadow_gate``
     - 189 each
     - 1.1%
     - 0.285, 0.284
     - 0.004 each
     - 0.279, 0.278
   * - ``u_linkN.u_active_gate``
     - 189 each
     - 0.1%
     - 0.284 each
     - 0.001 each
     - 0.282, 0.281
   * - ``u_linkN.u_mtp_gate``
     - 9 each
     - 1.6%
     - 0.013 each
     - 0
     - 0.012 each
   * - ``u_linkN.g_pair[0..1].u_pair_gate``
     - 67 each
     - 45 to 46%
     - 0.099 each
     - 0.045 to 0.046
     - 0.047 to 0.050
   * - 11 gates
     -
     -
     - 1.705
     - 0.195
     - 1.481

The plan of revision C had given these gates' enable duties on the top
bench's workload run as 0.1% for ``u_demux.u_hop_gate``, 1% for the shadow
table gates, 0.02% for the active table gates, 1.6% for the MTP count gates
and 46% for the pair gates, without naming the release they came from. The
table gives those of the release 1.6 run.

The top's clock tree came out about 50 ps deeper at SS than in release 1.5,
with 12 levels in place of 9 and registers at 422 ps mean latency against 372.
The cause is the partitions' insertion delay, which grew by 40 ps behind their
gates (257 ps mean at SS against 217). The top feeds each partition's pin
ahead of its registers by that delay. The partitions' pins are clocked at 209
ps, as in release 1.5. The tree still draws 0.36 mW less, and setup at the top
has 60.9 ps. The later registers, however, took 193 hold buffers in the final
round on extracted wires, where release 1.5 took 67. A partition tree with
less insertion delay behind its gates was not tried.

Groups left on the plain clock
------------------------------

The loop's error, products and sum change on about 17% of the workload's
cycles and its NCO on every cycle. The plan keeps them on the plain clock.
Each partition's input and stage registers (``in_data_q``, ``s2_data``,
``s3_data``, the residual) and the demux's R1 to R4 copies load on nearly
every cycle of a run with a word in every cycle. The register block's
``cfg_addr_q`` and ``cfg_data_q`` (38 bits) follow the pins in every cycle
and are read only on a write. They keep the plain clock because their only
early strobe is the ``cfg_valid`` pin. No cell changed its threshold voltage
for power.

Revision E
----------

Revision E signs the same layouts off at 800 ps and at 750 ps, and each
level has one layout with two power figures. The fast configurations run the
same workload at 750 ps, and sign-off counts their power at TT like the
nominal ones. The figures come from the sign-off of the release 1.8 run
(``report.json`` of all four configurations). The cell leakage comes from
``make -f flow/flow.mk DESIGN=dpoa_stream leakage`` and the same target with
``DESIGN=dpoa_top``, which sum the library leakage at TT of each cell of
``6_final.def`` without the register files or partitions. Release 1.7's
power is that of the record *Release 1.7 run*, and its sign-off leakage
comes from the same sign-off runs. Its cell leakage and SLVT share are those
of the record *Fast grade: closing 750 ps*.

.. list-table:: Power and leakage at TT in mW, release 1.7 and the release
   1.8 run
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Partition (logic)
     - Top's own cells
     - Top in all
   * - power at 800 ps, release 1.7
     - 12.11 (5.91)
     - 6.74
     - 103.61
   * - power at 800 ps, release 1.8
     - 12.06 (5.86)
     - 6.85
     - 103.36
   * - goal at 800 ps
     - 15.0 (6.7)
     - 8.3
     - none
   * - power at 750 ps, release 1.8
     - 12.83 (6.25)
     - 7.31
     - 109.97
   * - goal at 750 ps
     - 16.0 (7.15)
     - 8.86
     - none
   * - sign-off leakage, release 1.7
     - 0.527
     - 0.0170
     - 4.235
   * - sign-off leakage, release 1.8
     - 0.531
     - 0.0185
     - 4.269
   * - cell leakage, release 1.7
     - 0.0083
     - 0.0151
     - 0.0815
   * - cell leakage, release 1.8
     - 0.0115 (SLVT cells 0.0072)
     - 0.0169 (SLVT cells 0.0148)
     - 0.1089
   * - SLVT share, release 1.7
     - 4.3% (610 cells)
     - 5.6% (1,113 cells)
     -
   * - SLVT share, release 1.8
     - 7.1% (999 of 14,057 cells)
     - 5.8% (1,158 of 20,076 cells)
     -

Sign-off's leakage of the partition includes its four register files, which
``make leakage`` puts at 0.516 mW of the 0.531 mW. That of the top covers its
own cells alone, because the partitions enter the top's run at the power of
the partition's run. The top in all is eight partitions and the top's own
cells. Leakage
is the same at both grades. The SLVT share is that of the one layout of each
level and serves both grades.

The fast grade draws more because the workload spends the same energy on each
word in a shorter cycle. The partition's run takes 27.83 nJ at 800 ps and
27.76 nJ at 750 ps, and the top's 511.95 and 510.63 nJ. The power therefore
rises by the ratio of the clocks, 16/15. The partition's logic and the top's
own cells rise by 6.6%, the register files by 6.1%, and the partition as a
whole by 6.4%, a little less than 16/15 because its leakage does not scale.
Each figure meets its grade's goal, the partition at 12.83 mW against 16.0,
its logic at 6.25 against 7.15 and the top's own cells at 7.31 against 8.86.

Leakage is small at TT. The cells leak 0.0115 mW in the partition and
0.0169 mW at the top, about 0.1% of the partition's power and 0.25% of the
top's own at 800 ps. The SLVT cells that timing repair added to close 750 ps
cost 0.003 mW at the partition and 0.002 mW at the top against release 1.7.
They were therefore no reason to stop swapping before timing closed. Most of
the partition's leakage comes from the register files' view.

Leakage was read at TT only, as sign-off counts power. The slow and fast
corners' leakage was not measured, and ``make power-table`` was not run on
the release 1.8 layouts, so there is no split by unit or class for them.
