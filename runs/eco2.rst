ECO 2: truncated packet flag in metal alone
===========================================

Systems that drive the partition asked to see truncated packets, which the
ingress already ends when a start word arrives inside an open packet.
``ALARM`` and ``ALARM_MASK`` gain bit 4 for it (*Ports, registers and
behaviour*, Registers). Revision B's base layers are taken as made. The
change is therefore built from revision B's spare cells on its routed
partition and wired in metal alone. ``make`` rebuilds revision B first and
then runs the ECO on its DEF. The layout is ``stream-eco2`` in the run table
and is signed off under ``signoff/dpoa_stream_eco2.toml``.

The patches
-----------

``eco/eco2/rtl.patch`` adds the event to the ingress
(``first_word & in_packet & !srst``) and widens the flags and mask in
``stream_regs`` to five bits. ``model.patch`` gives the stream model the same
bit, with its own packet state at the input register. ``benches.patch`` points
both benches at the copy's vectors and appends the truncation cases to the end
of the ``mask`` run. It also lets the random run truncate packets while
``ALARM_MASK`` walks five bits (*Mutant survivors*, ECO 2: truncated packet
flag). ``make eco2-sources`` applies the patches to a copy in
``build/dpoa_stream_eco2/src`` without fuzz and writes the vectors there, and
``designs/dpoa_stream_eco2.json`` names that copy. The patched RTL synthesizes
to 10,642 cells. That netlist is the ``files.synth`` of the ECO's sign-off,
and equivalence is judged against it.

The mapping as built
--------------------

``flow/dpoa_stream/eco2_map.txt`` joins 13 spares, 12 from the register
block's cluster and one from the ingress cluster, as the plan of ECO 2 had
mapped them. The flag is ``spare_regs_sdfhx1_0`` and the mask
``spare_regs_sdfhx1_1``. Both keep their clock leaf, their scan enable and
their place in the scan chain, and each ``QN`` now also feeds the new gates.

A first mapping took ``srst`` and the ``alarm`` net itself, as the RTL names
them. Its trial run met timing and equivalence, but the frozen check failed
on the upper masks::

   fail layer/V4: 2 changes: _04020_ (VIA45 gone from 4.188 45.948), net113 (VIA45 gone from 5.868 34.476)
   fail layer/M5: 2 changes: _04020_ (VIA45 gone from 4.188 45.948), net113 (VIA45 gone from 5.868 34.476)

Both nets are wired on M5 and M6 in revision B, and a net that gains or loses
a pin is routed again whole on M2 to M4. The second mapping formed ``!srst``
again from ``enable`` and ``rst_q`` with a spare NOR2. It joined bit 4 at the
third input of the gate that forms ``alarm``, in place of the term of bits
1:0, and passed the frozen check with 29 nets. The independent review of the
plan then showed that revision B already forms ``!srst`` in a NOR2 beside the
register block, on a net wired on M3 and below (*Design review*, ECO 2). The
mapping as built takes that net. This frees the NOR2 and leaves two nets of
revision B untouched, for 27 nets in all, and each of the 12 nets of
revision B among them is wired on M4 and below.

.. image:: ../doc/images/dpoa_stream_eco2.png
   :width: 700
   :alt: north-west of the partition after ECO 2: the spares in use and the
      27 nets routed again in green, unused spares in red

The layout stage
----------------

``flow/metal_eco.tcl`` reads revision B's final DEF, joins the mapped pins,
takes the wiring off the 27 changed nets and writes that DEF. It then turns
all other routed nets (13,623) into special nets whose shapes are their old
segments and vias. The router keeps those shapes and spaces its new wires from
them, and the changed nets are routed on M2 to M4. ``flow/def_splice.py``
copies the 27 routed entries into the edited DEF, whose other lines are
revision B's, and ``flow/metal_eco_load.tcl`` reads the result back, checks it
and times it::

   changed nets: 27, new: 11
   held nets: 13623
   router markers: 0
   wiring faults: 0

The router ended with no violation and 388 um of new wire, 82 um on M2, 84
on M3 and 221 on M4 (*Log excerpts*).

The supply pins stand last in the spliced DEF's PINS section, as in revision
B's database. When the DEF was read back in the DEF writer's order, they came
first, and the abstract listed them first, 74 lines away from revision B's.
With the order kept, the ECO's LEF is byte for byte revision B's. The stage
takes a few seconds, and the views and GDS another half minute.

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
(``scripts/gds_compare.py``) finds that only the partition's cell changed,
on M2, M3 and M4 (GDS layers 20, 30 and 40) and in its vias::

   allowed: cell dpoa_stream differs in instances (VIA_VIA12 +61 -50, VIA_VIA23 +132 -83,
   VIA_VIA34 +98 -20), layer 20/0, layer 30/0, layer 40/0

Fill and all cells are untouched, and M1 and the base layers are as made.

New paths
---------

``make -f flow/flow.mk DESIGN=dpoa_stream ECO=eco2 eco-paths`` times the
paths through every spare in use and through the driver of every touched net
of revision B, on each final layout with its extracted parasitics. Slack is
in ps, and a dash marks a path that revision B does not have.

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
elsewhere. Hold is +9.9 ps at FF, as in revision B, and setup is +27.2 ps at
SS against +24.8 ps, on the same input path (``in_data[41]`` to its input
register). The path itself is unchanged. Its budget counts from the register
nearest the mean clock arrival, and in the ECO's run sign-off chose another
one (clock arrival 237.6 ps against 240.0 ps), which gives the path 2.4 ps.

Sign-off and own checks
-----------------------

In the release 1.5 run the ECO's whole sign-off passes::

   SIGNOFF PASS dpoa_stream_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its checks include ``frozen`` (10 of 10 items, 0 changes each) and the goals
(``nets_rerouted`` 27 of at most 27, every cell figure 0). ``equiv`` compares
the final netlist with the patched netlist, with the flag and mask under
their spare names. ``rtl`` compares it with the patched RTL (229 of 10,838
points on random cycles, as for revision B). Its power is 34.54 mW
(34.53 mW before), and its IR drop 0.70% and 0.65%, as before. The project's
own checks run on its final netlist and DEF:

* The four-state reset check finds no unknown output from cycle 5 on. With
  the reset term taken off the flag's data gate
  (``tests/cases/xstate_spare_unreset.sed``), ``alarm`` stays unknown and
  the check fails.
* The scan flush passes all four chains (852/852/852/853 flops), with the two
  spare flops in use among them.
* The floorplan check with the mapping finds 12 of the register block's 32
  spare cells and one of the ingress cluster's in use, and 147 of the 160
  unused. It still fails on an unused spare that drives a net, and on a
  mapped pin off its net (``tests/cases/spares_mapped_wrong.tcl``).
* The target check reads 53.9% utilization and 6.5% SLVT, and the views
  read back at every corner.

What failed or went unchecked
-----------------------------

* The first mapping's frozen failure and the second's two needless nets,
  above, and the abstract's pin order.
* Trial runs of the ECO stage were made on the same start DEF while the
  scripts were written. The plan's expected slack was written with their
  paths in view, and its agreement with the table is therefore no
  independent prediction.
* Coverage counts lines and branches, and bit 4 adds none. The evidence for
  the new logic is the wrong copies and mutant draws in *Mutant survivors*.
* The antenna check has no rules to apply in this kit, as for all layouts
  here.
