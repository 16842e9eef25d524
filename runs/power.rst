Power of revision C
===================

Power is sign-off's figure on the bench's workload run at each level:
functional mode, typical corner, 1.25 GHz, a word in and out in every cycle,
extracted parasitics, and the activity of the final netlist's simulation.
Release 1.5 and release 1.6 (revision C) ran the same held benches and the
same workload, so the two columns below differ by the design alone.

The tables come from ``make power-table``, which sums sign-off's
per-instance power (``power/instances.tsv``) by unit and by class and splits
each register's clock pin off by timing it again at half its clock's
activity. The full outputs stand in ``runs/power/``: ``release_1_5_*.txt``
from release 1.5's sign-off runs, ``release_1_6_*.txt`` from the release 1.6
run (``runs/release_1_6.rst``). ``make register-duty`` gives the load duty of
every register group of eight bits or more and the enable duty of every
clock gate on the workload run, and ``make gate-savings`` the clock pin power
behind each gate of revision C.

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
     - 0.389 / 0.257
     - 0.534 / 0.323
     - 0.341 / 0.237
     - 0.458 / 0.333
     - 27.478 / 6.200
     - 29.200 / 7.351
   * - ``u_ingress``
     - 0.223 / 0.261
     - 0.547 / 0.421
     - 0.349 / 0.324
     - 0.277 / 0.228
     -
     - 1.396 / 1.234
   * - ``u_dpll``
     - 0.370 / 0.490
     - 0.827 / 0.666
     - 0.014 / 0.016
     - 0.053 / 0.047
     -
     - 1.264 / 1.218
   * - ``u_sdp_store``
     - 0.523 / 0.594
     - 0.330 / 0.024
     - 0.485 / 0.490
     - 0.258 / 0.257
     -
     - 1.596 / 1.365
   * - ``u_egress``
     - 0.061 / 0.127
     - 0.261 / 0.215
     - 0.114 / 0.137
     - 0.069 / 0.073
     -
     - 0.505 / 0.552
   * - ``u_regs``
     - 0.055 / 0.036
     - 0.086 / 0.063
     - 0.070 / 0.068
     - 0.073 / 0.128
     -
     - 0.284 / 0.295
   * - shared, ports, spares
     - 0.152 / 0.126
     - 0.028 / 0.031
     - 0 / 0
     - 0.109 / 0.159
     -
     - 0.289 / 0.316
   * - total
     - 1.774 / 1.890
     - 2.613 / 1.745
     - 1.373 / 1.272
     - 1.297 / 1.225
     - 27.478 / 6.200
     - 34.535 / 12.333

The partition comes down from 34.54 to 12.33 mW, and its logic (all but the
register files) from 7.06 to 6.13 mW. The register files are 21.28 mW of the
gain. Their write ports run on 23% of the workload's cycles and their read
ports on 19%, so each register file takes 1.55 mW where it took 6.87 mW.
This saving is measured on the kit's view of the register file, which
charges 1.345 pJ on every edge of each port clock whatever the enable. A
compiled SRAM that gates its own clock inside would draw less than 6.87 mW
ungated, so it would show a smaller saving.

Register clock pins lose 0.87 mW. The clock tree class grows by 0.12 mW,
since it holds the gates themselves and the buffers below them: 58 gates in
the secondary store's unit and the loop alone, where release 1.5 had 50.
The secondary store's 1,536 word bits still draw 0.49 mW without a clock
edge, from their data pins on the busy write bus, which gating cannot
recover.

.. list-table:: Register clock pins behind each gate of the partition (``runs/power/release_1_6_gates_dpoa_stream.txt``)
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
     - 0.046 each
   * - ``u_ebuf.u_read_pair0_gate``, ``_pair1_gate``
     - 64 each
     - 37.7%
     - 0.089 each
     - 0.033, 0.034
     - 0.051 each
   * - ``u_sdp_store.g_slot[0..3].u_desc_gate``
     - 29 each
     - 0%
     - 0.044 each
     - 0
     - 0.042 each
   * - ``u_sdp_store.u_read_select_gate``, ``u_read_data_gate``
     - 24, 64
     - 0%
     - 0.037, 0.097
     - 0
     - 0.036, 0.096
   * - ``u_ingress.u_s2_header_gate``, ``u_s3_header_gate``
     - 10, 9
     - 3.2%
     - 0.014, 0.012
     - 0
     - 0.013, 0.011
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
   * - ``u_ingress.u_m_ahead_gate``, ``u_m_stamp_gate``, ``u_dpll.u_m_east1_gate``, ``u_m_east2_gate``
     - 16 each
     - 0.2%
     - 0.024 each
     - 0
     - 0.024 each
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
     - 0.015, 0.017
   * - ``u_regs.u_settings_gate``
     - 15
     - 0.1%
     - 0.023
     - 0
     - 0.022
   * - 24 gates
     -
     -
     - 1.055
     - 0.159
     - 0.858

The eight register file gates are each enabled by their port's own enable,
at 23% (write) and 19% (read) of the cycles.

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
     - 0.636 / 0.608
     - 0.987 / 0.844
     - 0.292 / 0.292
     - 0.463 / 0.477
     - 2.378 / 2.221
   * - ``u_link0``
     - 0.714 / 0.564
     - 1.332 / 0.651
     - 0.235 / 0.227
     - 0.440 / 0.442
     - 2.721 / 1.883
   * - ``u_link1``
     - 0.743 / 0.565
     - 1.331 / 0.649
     - 0.234 / 0.230
     - 0.429 / 0.427
     - 2.737 / 1.871
   * - buffers at the partitions' pins
     - 0.136 / 0.114
     - 0 / 0
     - 0 / 0
     - 0.303 / 0.287
     - 0.439 / 0.401
   * - shared, ports, spares
     - 0.060 / 0.040
     - 0.044 / 0.044
     - 0 / 0
     - 0.362 / 0.434
     - 0.466 / 0.518
   * - own cells
     - 2.287 / 1.891
     - 3.694 / 2.187
     - 0.762 / 0.749
     - 1.998 / 2.065
     - 8.742 / 6.893

The top's own cells come down from 8.74 to 6.89 mW. Release 1.5's top
counted each partition at a typed-in 13.06 mW, revision C at its own run's
12.33 mW. The 11 gates save 1.49 mW of register clock pins, nearly all of it
in the slot tables (189 bits each, loaded on 1% of the cycles) and the HopID
table.

.. list-table:: Register clock pins behind each gate of the top (``runs/power/release_1_6_gates_dpoa_top.txt``)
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
     - 0.143
   * - ``u_linkN.u_shadow_gate``
     - 189 each
     - 1.1%
     - 0.285, 0.284
     - 0.004 each
     - 0.279 each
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
     - 0.049 to 0.051
   * - 11 gates
     -
     -
     - 1.705
     - 0.195
     - 1.487

The top's clock tree came out about 100 ps deeper at SS than in release 1.5
(12 levels in place of 9, registers at 475 ps mean latency), because the
partitions' own insertion delay grew by 28 ps behind their gates and the tree
builder took one or two more levels on the trunk to the partitions' pins.
The tree still draws 0.40 mW less, and setup at the top has 62.5 ps, but the
deeper tree took 185 hold buffers in the final round on extracted wires
where release 1.5 took 67. A tree that keeps release 1.5's depth was not
tried.

Groups left on the plain clock
------------------------------

The loop's error, products and sum change on about 17% of the workload's
cycles and its NCO on every one, and the plan keeps them on the plain clock.
Each partition's input and stage registers (``in_data_q``, ``s2_data``,
``s3_data``, the residual) and the demux's R1 to R4 copies load on nearly
every cycle of a run with a word in every cycle. The register block's
``cfg_addr_q`` and ``cfg_data_q`` (38 bits) follow the pins in every cycle
and are read only on a write, but their only early strobe is the
``cfg_valid`` pin, so they keep the plain clock. No cell changed its
threshold voltage for power.
