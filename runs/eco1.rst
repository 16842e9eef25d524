ECO 1: alarm mask on the routed partition
=========================================

System software asked for a way to keep a flag out of ``alarm`` while it
stays visible and clearable. The specification now has ``ALARM_MASK`` at
partition register 5 (*Ports, registers and behaviour*, Registers). The
change was made as a functional ECO on the routed partition of release 1.1
(stream-13), with the frozen RTL, scripts and database left as they are.
``make`` rebuilds release 1.1 first and then applies the ECO to its
database. The layout is ``stream-eco1`` in the run table and is signed off
under ``signoff/dpoa_stream_eco1.toml``.

The patch
---------

``eco/eco1/stream_regs.patch`` adds four flops to ``stream_regs``. They are
loaded from ``cfg_data_q[3:0]`` when index 5 is written and cleared by
``rst_q``. The patch also changes ``alarm = |flags`` to
``alarm = |(flags & ~alarm_mask)``. The model and both benches have their own
patches (``model.patch``, ``benches.patch``). ``make eco1-sources`` applies
all three to a copy in ``build/dpoa_stream_eco1/src`` without fuzz, and a
patch whose context has moved stops the build. The partition bench has one
more run, ``mask``, and the random runs of both benches now write index 5.

Synthesized with the flow's script, the patched RTL has 10,696 cells
against 10,628. ``scripts/eco_cones.py`` takes from that netlist the fan-in
cones of the new registers and of the one endpoint that the change names,
the ``alarm`` port, back to register outputs::

   changed endpoints: 5
     pin:u_regs.alarm_mask[0..3]$_SDFFE_PP0P_/D
     port:alarm
   new registers: 4
   cone gates: 22
   new nets: 22

The goals in the ECO's sign-off configuration were set from this count before
the ECO's first sign-off run. The first runs of the ECO stage had been made by
then, and the goals were not moved after any run. They allow 26 cells plus a
quarter for buffers (32 added at most) and no moved start cell. They also
allow 62 rerouted nets at most. The comment in the ECO's configuration lists
the nets behind that figure as the 26 new nets, the 16 register outputs that
the cones read, a clock, scan enable and scan net for each new flop, the
chain's next link, the alarm net and the two nets of the old alarm gates, "57
in all", and "a few" for buffers that isolate new loads. Counted with three
nets for each of the four flops, that list comes to 58, and the comment does
not show how it reached 57. The four new flops sit on two leaf nets of the
tree (below), so the list counts more clock nets than the change touches. In
the ECO's sign-off, equivalence of the final netlist with the patched netlist
shows that no other endpoint changed.

The layout stage
----------------

``flow/functional_eco.tcl`` reads the frozen database and does the following:

* It creates the 22 gates and four flops, the flops as ``SDFHx1``.
* It connects the cone leaves to the register outputs of the same names.
* It drives the net in front of the ``alarm`` output buffer from the new
  cone, and removes the two old gates that were left without loads
  (``_11532_`` and ``_11533_``).
* It places each new cell at the centre of the cells that it connects to.
  The detailed placer then gives it free sites, with all start cells
  locked.

The new flops take the clock leaf net and scan enable net of the nearest
start flop on the free-running clock. They join chain 0 behind
``u_regs.ki[20]``, the start flop nearest to them whose output drives the
next scan input directly. Only the nets whose pins changed lose their wires
(24 existing, 26 new). Incremental global routing and detailed routing then
reconnect them, and the fill goes back in::

   isolated the new loads of u_regs.cfg_addr_q[0]$_DFF_P_/QN (11.9 ps) behind eco1_isolate_0
   removed cells: 2 (_11533_ _11532_)
   scan: 4 flops after u_regs.ki\[20\]$_SDFF_PP0_, ahead of u_regs.ki\[18\]$_SDFF_PP0_
   nets touched: 24, new nets: 26
   antenna violations: 0
   router markers: 0
   wiring faults: 0

The whole stage, from the frozen database to the views, takes about half a
minute. The partition's LEF comes out byte for byte equal to release 1.1's.
``doc/images/dpoa_stream_eco1.png`` shows the west part of the partition with
the ECO cells and their nets in green.

Three runs came before this one:

* **Clock of the new flops.** In the first run they took the clock of their
  nearest flop, which was a ``KI`` register behind its clock gate. We found
  this in the database before any sign-off. The stage now traces each
  candidate's clock to its root and takes only flops on the free-running
  clock, as the synthesized flops are.
* **Load on ``cfg_addr_q[0]``.** This register also ends chain 1 and drives
  ``scan_out[1]``. With two new gates on its output, the flow timed that
  port at -1.6 ps (11.9 ps before). New loads of a register output with less
  than 30 ps of setup slack are now driven through one buffer beside the
  register. This gave +3.4 ps in the flow and +38.0 ps in sign-off (46.3 ps
  before).
* **Names of the new flops.** The first sign-off found 14 nets without
  parasitics, and power and IR could not map the parasitics. The new flops
  had been created with bare brackets in their names, which DEF and SPEF
  read as bus bits. They are now named with escaped brackets, as the
  netlist reader names the other registers. In the same run the partition's
  random bench run failed on 3,110 ``alarm`` mismatches, because the bench
  patch was not complete yet. The finished patch passes.

Before and after
----------------

Figures of release 1.1 come from its release run (stream-13). Those after
the ECO come from the ECO's whole sign-off run. The flow's figures are
OpenROAD's on the final database at SS (setup) and FF (hold).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO 1
   * - cells (sign-off's count of the synthesized netlist)
     - 10,628
     - 10,696
   * - cell area (um2)
     - 2,215.9
     - 2,219.2
   * - cells added, removed, resized, moved (sign-off)
     -
     - 27, 2, 0, 0
   * - nets rerouted (sign-off)
     -
     - 55
   * - scan chains (flops)
     - 846, 846, 846, 847
     - 850, 846, 846, 847
   * - setup, worst, SS (sign-off)
     - +22.5 ps (``in_data[0]``)
     - +22.6 ps (``in_data[0]``)
   * - output setup, worst, SS (sign-off)
     - +46.3 ps (``scan_out[1]``)
     - +38.0 ps (``scan_out[1]``)
   * - hold, worst, FF (sign-off)
     - +10.4 ps
     - +10.4 ps
   * - ``alarm`` setup against its 190 ps budget, SS (flow)
     - +286.9 ps
     - +194.7 ps
   * - ``alarm`` hold against its -5 ps budget, FF (flow)
     - +68.1 ps
     - +73.0 ps
   * - new endpoints, worst setup and hold with scan enable free (flow)
     -
     - +294.2 ps (mask ``D``), +23.9 ps (mask ``SI``)
   * - power on the workload, TT (sign-off)
     - 34.40 mW
     - 34.41 mW
   * - static IR drop, VDD and VSS (sign-off)
     - 0.70 %, 0.65 %
     - 0.70 %, 0.65 %
   * - sign-off
     - PASS
     - PASS

On the ``alarm`` path the new logic sits between the flag registers and the
output buffer, where the two OR gates were. It is an inverter on each flag's
output, then ``AO32`` and ``AO221`` (flag and not mask, ORed), and then the
existing output buffer ``output113``. The mask flops feed the AND terms
directly. The path became about 92 ps slower at SS, mostly in the two AO
gates and the wire from the flags at x = 27 um to the gates at x = 12.5 um.
It still leaves the partition 194.7 ps ahead of its budget. In flat timing of
the top, the worst ``alarm`` setup slack over the eight instances fell from
396.5 ps to 304.3 ps.

The earliest ``alarm`` change seen at SS went from 3.5 ps to 3.4 ps against
the budget's -5 ps. The least margin of the budget table is therefore 8.4 ps,
0.1 ps less than in release 1.1. That is the figure the top asks for, and it
is counted from the partition's mean clock arrival, which the four new
registers moved. In the partition's own timing the earliest ``alarm`` change
came later with the new gates, and hold against the budget went from +68.1 to
+73.0 ps at FF in the flow. In flat timing the hold slack at FF fell from
83.1 to 79.4 ps, a figure that takes in the top's side and the clock as well.
*Partition port budgets* (The rebudget) gives the refreshed figures.

The ``frozen`` table's start is the routed DEF of release 1.1
(``build/dpoa_stream/6_final.def``), which the final stage writes from the
same database that the ECO stage reads. Sign-off takes a layout as DEF, not
as the router's database. The ``frozen`` check of the ECO's sign-off::

   ports       0 changes
   pins        0 changes
   pin_order   0 changes
   outline     0 changes
   placement   0 changes
   clock_tree  0 changes
   listed      0 frozen.except names that match no change
   goals: cells_added 27 (at most 32), cells_moved 0 (at most 0), nets_rerouted 55 (at most 62)

The exceptions are the two removed alarm gates and the four mask flops, which
are new sinks of leaf nets ``clknet_leaf_29_clk`` and ``clknet_leaf_30_clk``.
The first try also listed the fill as an exception. The check reported that
this entry matched no change, and it was taken out.

Function
--------

The ECO's whole sign-off ran the patched benches on the patched RTL and on
both netlists, with these results:

* The bench passes 12 of 12 runs, ``mask`` included.
* All runs pass at gate level (``gatesim``) on both netlists from four start
  states.
* Coverage is 100 % of lines (353 of 353) and 99.3 % of branches (141 of
  142).
* Of the mutants, 29 of 30 are caught (one proved equivalent), and 20 of 20
  in control logic.

No mutant of that draw fell in the new mask logic. The ``mask`` run was
therefore also tried against ten hand-made wrong copies of ``stream_regs``,
which are not committed. They were: no mask, mask not reset, mask cleared by
a stream disable, two mask bits swapped, bit 3 stuck, the mask loaded a cycle
early or a cycle late, the register at index 7, and a mask write that also
clears flags. The run failed on all ten. The last copy passed until the bench
masked a set flag and unmasked it again. At the top, the random configuration
traffic now writes index 5, and masks hide a set alarm in 116 partition-cycles
of seed 1 and 456 of seed 2. In the partition's random run the mask writes
change no output, because the flags there are almost always all set. The
``mask`` run is the partition's real test.

The scan flush check expected each chain to hold an equal share of the flops.
It now accepts chains of any length in a partition. It checks that the pattern
passes through each chain intact and that the chains together hold all scan
flops of the netlist. On the ECO's netlist the four chains hold 850, 846, 846
and 847 flops. The cut-chain bad input still fails the check, on both counts.

The top on the ECO partition
----------------------------

The top of release 1.2 takes the ECO partition in all eight places. It reads
the partition's LEF, GDS and Liberty views (for the final reports and
sign-off), takes its patched RTL and bench into the top's design list, and
uses its whole sign-off run as the partition's report.

The top's layout did not change. Its flow times the partitions by budget
views up to its own ECO stage, and the ECO changes no port, pin, outline or
budget. The budget views therefore stay those of the frozen partition, and
the top's DEF, netlist and SPEF come out byte for byte equal to release 1.1.
The input pin loads of the ECO partition differ from the frozen ones by
0.007 fF at most (``in_data[43]``, a net that the detailed router moved), and
the final reports and sign-off time the top on the ECO partition's own views.
The top's GDS differs only in the partition layout that it merges.

The top's whole sign-off on the ECO partition ends SIGNOFF OPEN on the IR
drop alone, as in release 1.1. The drop is 2.72% on VDD and 3.30% on VSS in
sign-off's single-node model, and the ``tool:`` row in ``signoff/pending``
covers it. Setup is +22.8 ps at SS, and hold is +8.3 ps at FF and +24.2 ps
at SS. The ``levels`` check reads the ECO partition's whole run. The project's
``check-ir`` reads 1.55% and 1.30% for the top, and 2.26% and 1.95% with the
partition's own drop. Flat timing with the ECO netlist and parasitics in all
eight places meets at SS and FF, and the fixed latencies are 4, 12, 5 and 5
cycles at both ends of the column on the patched RTL.

We first built the budget views from the ECO partition's own views, as the
flow did before. Those views have a second ``alarm`` arc on other table
indices and differ slightly in many tables. With them the top's repair took
another course. It padded the ``alarm`` to ``irq`` paths with hold buffers
and missed setup by 37.6 ps at global routing on ``u_stream5/alarm`` to
``u_demux.irq[5]``. The flow stops there, because detailed routing may only
start within 16 ps. Because no budget or port had changed, we kept the
budget views of the frozen partition.
