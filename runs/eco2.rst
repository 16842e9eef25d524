ECO 2: truncated packet flag in metal alone
===========================================

Systems that drive the partition asked to see truncated packets, which the
ingress already ends when a start word arrives inside an open packet.
``ALARM`` and ``ALARM_MASK`` gain bit 4 for it (Ports, registers and
behaviour, *Registers*). Revision B's base layers are taken as made, so the
change is built from revision B's spare cells on its routed partition and
wired in metal alone. ``make`` rebuilds revision B first and then runs the
ECO on its DEF; the layout is ``stream-eco2`` in the run table and is signed
off under ``signoff/dpoa_stream_eco2.toml``.

The patches
-----------

``eco/eco2/rtl.patch`` adds the event to the ingress
(``first_word & in_packet & !srst``) and widens the flags and mask in
``stream_regs`` to five bits. ``model.patch`` gives the stream model the same
bit, with a packet state of its own at the input register, and
``benches.patch`` points both benches at the copy's vectors, appends the
truncation cases to the end of the ``mask`` run and lets the random run
truncate packets while ``ALARM_MASK`` walks five bits (``runs/mutants.rst``,
*ECO 2*). ``make eco2-sources`` applies them to a copy in
``build/dpoa_stream_eco2/src`` without fuzz and writes the vectors there, and
``designs/dpoa_stream_eco2.json`` names that copy. The patched RTL
synthesizes to 10,642 cells; that netlist is ``files.synth`` of the ECO's
sign-off, against which equivalence is judged.

The mapping as built
--------------------

``flow/dpoa_stream/eco2_map.txt`` joins 13 spares, 12 from the register
block's cluster and one from the ingress cluster, as the plan's table gives
(doc/plan.rst, *ECO 2: truncated packet flag*). The flag is
``spare_regs_sdfhx1_0`` and the mask ``spare_regs_sdfhx1_1``. Both keep
their clock leaf, scan enable and place in their scan chain, where each ``QN`` now also
feeds the new gates.

A first mapping took ``srst`` and the ``alarm`` net itself, as the RTL names
them. Its trial run met timing and equivalence, but the frozen check failed
on the upper masks::

   fail layer/V4: 2 changes: _04020_ (VIA45 gone from 4.188 45.948), net113 (VIA45 gone from 5.868 34.476)
   fail layer/M5: 2 changes: _04020_ (VIA45 gone from 4.188 45.948), net113 (VIA45 gone from 5.868 34.476)

Both nets are wired on M5 and M6 in revision B, and a net that gains or loses
a pin is routed again whole on M2 to M4. The second mapping formed ``!srst``
again from ``enable`` and ``rst_q`` with a spare NOR2, and joined bit 4 at
the third input of the gate that forms ``alarm``, in place of the term of
bits 1:0. It passed the frozen check with 29 nets. The independent review of
the plan then showed that revision B already forms ``!srst`` in a NOR2 beside
the register block, on a net wired on M3 and below (``doc/design_review.rst``,
*ECO 2*). The mapping as built takes that net, which frees the NOR2 and
leaves two nets of revision B untouched: 27 nets, each of the 12 of revision
B wired on M4 and below.

.. image:: ../doc/images/dpoa_stream_eco2.png
   :width: 700
   :alt: north-west of the partition after ECO 2: the spares in use and the 27 nets routed again in green, unused spares in red

The layout stage
----------------

``flow/metal_eco.tcl`` reads revision B's final DEF, joins the mapped pins,
takes the wiring off the 27 changed nets and writes that DEF. It then turns
every other routed net (13,623) into a special net whose shapes are its old
segments and vias, so that the router keeps them and spaces from them, and
routes the changed nets on M2 to M4. ``flow/def_splice.py`` copies the 27
routed entries into the edited DEF, whose other lines are revision B's, and
``flow/metal_eco_load.tcl`` reads the result back, checks it and times it::

   changed nets: 27, new: 11
   held nets: 13623
   router markers: 0
   wiring faults: 0

The router ended with no violation and 388 um of new wire, 82 um on M2, 84
on M3 and 221 on M4 (``tools/log_excerpts.rst``).

The supply pins stand last in the spliced DEF's PINS section, as in revision
B's database. Read back in the DEF writer's order, they came first and the
abstract listed them first, 74 lines away from revision B's; with the order
kept, the ECO's LEF is byte for byte revision B's. The stage takes a few
seconds, and the views and GDS another half minute.

Cells, nets and layers
----------------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (sign-off ``frozen`` and ``goals``)
     - Goal
     - ECO 2
   * - cells added, removed, moved, resized
     - 0 each
     - 0 each
   * - nets rerouted
     - 27 at most
     - 27
   * - layers V4, M5, V5, M6
     - unchanged
     - unchanged
   * - base layers, ports, pins, pin order, outline, clock tree
     - unchanged
     - unchanged

The cell-by-cell comparison of the two GDS files
(``scripts/gds_compare.py``) finds only the partition's own cell changed, on
M2, M3 and M4 (GDS layers 20, 30 and 40) and in its vias::

   allowed: cell dpoa_stream differs in instances (VIA_VIA12 +61 -50, VIA_VIA23 +132 -83,
   VIA_VIA34 +98 -20), layer 20/0, layer 30/0, layer 40/0

Fill and every cell are untouched, so M1 and the base layers are as made.

New paths
---------

``make -f flow/flow.mk DESIGN=dpoa_stream ECO=eco2 eco-paths`` times the
paths through every spare in use and through the driver of every touched net
of revision B, on each final layout with its extracted parasitics. Slack in
ps; a dash is a path that revision B does not have.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Through
     - Setup SS before
     - Setup SS after
     - Hold FF before
     - Hold FF after
     - Hold SS after
     - Plan, setup SS
   * - start word (``spare_ingress_nor2x1_0``)
     - \-
     - 443.9
     - \-
     - 75.7
     - 166.1
     - about 440
   * - clear and flag feedback (``spare_regs_aoi21x1_0``)
     - \-
     - 304.6
     - \-
     - 47.7
     - 103.3
     - about 300
   * - flag data input (``spare_regs_nor2x1_3``, from ``rst_n``)
     - \-
     - 191.8
     - \-
     - 40.5
     - 83.7
     - about 190
   * - mask data input (``spare_regs_oai22x1_0``)
     - \-
     - 259.9
     - \-
     - 29.4
     - 69.1
     - about 260
   * - flag and mask outputs (chain links included)
     - 691.6, 639.5
     - 289.5, 272.1
     - 12.8, 19.7
     - 20.6, 29.4
     - 50.9, 69.1
     -
   * - ``alarm`` port
     - 241.4
     - 138.0
     - 75.9
     - 76.0
     - 185.9
     - about 140
   * - ``!srst`` (``remap1603``), now also into the flag
     - 143.8
     - 107.8
     - 39.8
     - 52.1
     - 117.2
     -
   * - ``!write_mask`` (``_18651_``)
     - 335.5
     - 237.2
     - 62.6
     - 76.5
     - 176.8
     -

Every new path meets with room at both corners, and no hold delay was needed.
``alarm`` loses the 103 ps that the plan expected for its detour through the
cluster. Of the other existing paths, the write decode of ``ALARM_MASK``
loses most, 98 ps, under the load of the 22 um to the register block's
cluster, and ``!srst`` 36 ps. The partition's worst figures in sign-off lie
elsewhere: hold +9.9 ps at FF as in revision B, and setup +27.2 ps at SS
against +24.8 ps, on the same input path (``in_data[41]`` to its input
register). The path itself is unchanged. Its budget counts from the register
nearest the mean clock arrival, and sign-off chose another one in the ECO's
run (clock arrival 237.6 ps against 240.0 ps), which gives the path 2.4 ps.

Sign-off and own checks
-----------------------

In the release 1.5 run the ECO's whole sign-off passes::

   SIGNOFF PASS dpoa_stream_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Among its checks are ``frozen`` (10 of 10 items, 0 changes each), the goals
(``nets_rerouted`` 27 of at most 27, every cell figure 0), ``equiv``
against the patched netlist, with the flag and mask under their spare names,
and ``rtl`` against the patched RTL (229 of 10,838 points on random
cycles, as for revision B). Its power is 34.54 mW (34.53 mW before), and its
IR drop 0.70% and 0.65%, as before. The own checks run on its final netlist and DEF:

* four-state reset: no unknown output from cycle 5 on; with the reset term
  taken off the flag's data gate (``tests/cases/xstate_spare_unreset.sed``)
  ``alarm`` stays unknown and the check fails;
* scan flush: all four chains, 852/852/852/853 flops, the two spare flops in
  use among them;
* floorplan check with the mapping: 12 of the register block's 32 spare cells
  and one of the ingress cluster's in use, 147 of the 160 unused; it still fails on an
  unused spare that drives a net, and on a mapped pin off its net
  (``tests/cases/spares_mapped_wrong.tcl``);
* targets: utilization 53.9%, SLVT 6.5%; the views read back at every corner.

What failed or went unchecked
-----------------------------

* The first mapping's frozen failure and the second's two needless nets,
  above, and the abstract's pin order.
* Trial runs of the ECO stage were made while the scripts were written, on
  the same start DEF; the plan's expected slack was written with their paths
  in view, so its agreement with the table is no independent prediction.
* Coverage counts lines and branches, and bit 4 adds none, so the new logic's
  evidence is the wrong copies and mutant draws of ``runs/mutants.rst``.
* The antenna check has no rules to apply in this kit, as for every layout
  here.
