Release 1.5 run
===============

Release 1.5 is revision B with ECO 2, built at commit faabeef. The ECO adds
bit 4 of ``ALARM`` and ``ALARM_MASK``, the truncated packet flag, in metal
alone on revision B's routed partition (*ECO 2: truncated packet flag in
metal alone*). The top is not laid out again.

We cloned the commit into an empty folder beside the working folder, linked
an empty ``build/`` and ran ``make signoff`` once. It rebuilt revision B's
partition from ``rtl/``, made the ECO on its DEF, built the top, signed all
three off whole, and ran ``make checks`` and ``make checks-fail``. It finished
in 42 minutes 42 seconds with exit 0, at a peak memory use of 6.3 GB::

   SIGNOFF PASS dpoa_stream: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpoa_stream_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dpoa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

In the run table these layouts are release-1.5 stream, stream-eco2 and top.
The ECO partition's DEF is byte for byte that of the last trial build in the
working folder, from which the ECO's figures were first read.

A first release run, at commit 75d4c07, stopped after 11 minutes. ``make``
had not synthesized the patched RTL, so the ECO's ``size``, ``equiv`` and
``gatesim`` checks found no ``files.synth``, and its record lacked
``synth_cells``::

   error run: files.synth: there is no file build/dpoa_stream_eco2/1_synth.v
   SIGNOFF FAIL dpoa_stream_eco2 (not signed off): 26 passed; failed: gatesim, size, equiv, record

In the working folder that netlist had been built by hand. ``make`` now
builds it with the ECO's views (faabeef), and the second run passed. The
commits after faabeef change only documents and CI's placed checks. The first
landing check found that the placed top's scan and four-state checks looked
for a placed netlist of the ECO partition, which has none. They now take
revision B's, and the landing check then passed in 7 minutes 51 seconds.

What stayed byte for byte
-------------------------

Compared with ``cmp`` against the release 1.4 run (commit 5586f1f), and with
the layout comparison of ``make checks``:

.. list-table::
   :header-rows: 1
   :widths: 56 44

   * - File
     - Against release 1.4
   * - revision B's partition DEF
     - equal
   * - the ECO partition's LEF
     - equal (and so release 1.3's)
   * - the top's DEF and LEF
     - equal
   * - the top's GDS merged with revision B's partition
       (``6_final_revb.gds``)
     - equal to release 1.4's top GDS
   * - the top's GDS
     - differs only inside ``dpoa_stream``, on M2 to M4 and their vias::

          cells compared: 254, differing: 1
          allowed: cell dpoa_stream differs in instances (VIA_VIA12 +61 -50, ...), layer 20/0, layer 30/0, layer 40/0

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.4
     - Release 1.5
   * - partition setup slack at SS (sign-off)
     - +24.8 ps
     - +27.2 ps (the same input path, counted from another reference
       register, as the ECO's record explains)
   * - partition hold slack at FF and SS (sign-off)
     - +9.9 ps, +23.7 ps
     - +9.9 ps, +26.2 ps
   * - partition power (sign-off, Liberty register files)
     - 34.53 mW
     - 34.54 mW
   * - partition IR drop VDD, VSS (sign-off)
     - 0.70%, 0.65%
     - 0.70%, 0.65%
   * - partition wire
     - 72,522 um
     - 72,796 um
   * - partition cells placed, spares in use
     - 12,776, none
     - 12,776, 13
   * - top setup, hold at FF and SS (sign-off)
     - +109.6, +5.0, +20.3 ps
     - +109.6, +5.0, +20.3 ps
   * - top power (1.5 mW per SRAM)
     - 113.1 mW, 13.05 mW a partition
     - 113.2 mW, 13.06 mW a partition
   * - top IR drop VDD, VSS (sign-off)
     - 1.09%, 1.25%
     - 1.09%, 1.25%
   * - ``check-ir``, top and both levels
     - 1.11% / 1.07%, 1.37% / 1.32%
     - 1.11% / 1.07%, 1.37% / 1.32%
   * - flat timing, into each instance
     - +23.3 ps SS, +10.4 ps FF
     - +23.3 ps SS, +10.4 ps FF
   * - flat timing, top paths at SS and whole design at FF
     - +92.8 ps, +8.3 ps
     - +92.8 ps, +8.3 ps
   * - ``alarm`` setup slack into the instance (flat, SS)
     - 344.4 ps
     - 240.9 ps
   * - least port budget margin
     - 7.2 ps (``alarm``, earliest at SS)
     - 7.2 ps (the same)
   * - boundary skew at SS and FF
     - 30.1 ps, 23.9 ps
     - 30.1 ps, 23.9 ps
   * - fixed latencies at ``u_stream0`` and ``u_stream7``
     - 4, 12, 5, 5
     - 4, 12, 5, 5
   * - partition bench, coverage, mutants
     - 12 runs; 100% lines, 141 of 142 branches; 29/30, 20/20
     - 12 runs (ECO bench); the same figures

Budgets by port group
---------------------

The ECO keeps the partition's abstract and every budget, and what the top
gives each port is unchanged. Flat timing over the eight instances was run
again with the ECO's netlist and parasitics in every place, on the router's
extraction of both levels. The figures that moved are below, with the
instance ``u_streamN`` in brackets, and every other figure of the port
groups is as in *Release 1.4 run*. Times are in ps.

.. list-table::
   :header-rows: 1
   :widths: 30 26 22 22

   * - Ports
     - Figure
     - Release 1.4
     - Release 1.5
   * - ``alarm``
     - setup slack, SS; hold slack, FF
     - 344.4 (6); 81.2 (5)
     - 240.9 (6); 81.3 (5)
   * - ``rst_n``
     - setup slack, SS
     - 250.8 (0)
     - 235.7 (0)
   * - ``cfg_valid``, ``cfg_addr[5:0]``, ``cfg_data[31:0]``
     - hold slack, FF
     - 55.9 (4)
     - 56.0 (4)
   * - ``in_valid``, ``in_sop``, ``in_eop``, ``in_data[63:0]``
     - hold slack, FF; latest seen, SS
     - 54.6 (4); 427.9 (0)
     - 54.5 (4); 427.8 (0)
   * - ``out_req``
     - earliest seen, FF
     - 18.5 (2)
     - 18.4 (2)

``alarm`` now passes an inverter and an OAI21 in the register block's spare
cluster, 25 um from the gate that forms it. ``rst_n`` drives the new flag's
reset term through the same gate as the other flags, whose net now reaches
the cluster too. The configuration inputs end at their input registers, as
before, and the tenths of a picosecond on the other groups come from the new
loads on nets of the register block. No margin moved, so the least is still
7.2 ps, on ``alarm`` at its earliest at SS.

Spares left
-----------

The floorplan check on the ECO's final DEF, with the mapping::

   spares of west-south: 0 in use, 32 unused
   spares of west-north: 12 in use, 20 unused
   spares of band: 1 in use, 31 unused
   spares of east-south: 0 in use, 32 unused
   spares of east-north: 0 in use, 32 unused

The register block's cluster keeps one NOR2, one NOR3, one NAND3, three
NAND2, five inverters, a buffer, one OAI22, one AOI22, an XOR2, an XNOR2 and
two flops, and no AOI21 or OAI21. The other four clusters of the partition and
all 216 spares of the top are unused.

What failed or went unchecked
-----------------------------

* The first release run, which stopped for want of the ECO's synthesized
  netlist (above).
* The top's DEF and the revision B partition were compared with the release
  1.4 run's files kept on the build machine, which a fresh machine does not
  have. ``make checks`` itself compares the top's GDS with the one merged
  from revision B's partition of the same run, which here equals release
  1.4's GDS.
* Coverage does not see bit 4, and no mutant draw put a mutant on the event
  or on bit 4 of the flags. The wrong copies in *Mutant survivors* stand in
  for them.
* The IR figures rest on the assumed SRAM power and the typical-only
  register file views, as in every release.
