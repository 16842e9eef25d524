Sign-off from a clean checkout
==============================

This is the first run of ``make signoff`` as one command. It started from a
fresh clone of commit 22c6f34 with an empty ``build/`` and rebuilt both levels
to GDS. It then ran the whole sign-off of the partition and then of the top,
at eight cores each, and ended with ``make checks``. It took 22 minutes 41
seconds and ended without an error.

The synthesized netlists, the final DEFs, the partition's LEF and its three
Liberty views are byte for byte those of the layouts stream-12 and top-8 in
the run table. The GDS files differ only in the time stamps of their library
and structure records, and all other records are equal.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup SS
     - Hold
     - IR drop
     - Time
   * - ``dpoa_stream``
     - SIGNOFF PASS, 29 passed
     - +15.0 ps
     - +12.3 ps (FF)
     - 0.86% VDD
     - about 4 minutes
   * - ``dpoa_top``
     - SIGNOFF OPEN, 29 passed, ir open
     - +67.2 ps
     - +4.5 ps (FF)
     - 3.19% VDD, 3.88% VSS
     - about 15 minutes

We ran the top's IR check again with the same sign-off version (1.6d), and it
read the same as before::

   fail drop/VDD: 3.1933 % (at most 2), 22.4 mV at u_stream7 (72.528, 526.953) [open: tool: ...]
   fail drop/VSS: 3.88 % (at most 2), 27.2 mV at u_stream7 (72.528, 526.569) [open: tool: ...]
   SIGNOFF OPEN dpoa_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

In the solver's output each partition is a single node at its centre
(``u_stream7,VDD,M1,72.5280,526.9530,0.677647``), and the current leaves that
node along the M6 straps to the nearest M7 column, 1.7 um west. In the same
solution the top's own cells drop 7.6 mV (1.09%) on VDD, at a clock buffer in
the channel at (72.9, 142.3), and 6.3 mV (0.90%) on VSS. The failing figure
thus comes from the path into the single node, which the layout does not have.
The row stays under ``tool:`` in ``signoff/pending``.

``make checks`` passed on the same build::

   scan shift: all 4 chains pass
   scan shift: all 36 chains pass
   rtl: no unknown output from cycle 10 to 1860
   netlist: no unknown output from cycle 10 to 1860
   flat timing met at the slow corner in all eight instances
   flat timing met at the fast corner in all eight instances
   signoff VDD: 1.86% (13.0 mV) at 332.4 mW, within this level's 2.0% share
   signoff VSS: 1.56% (10.9 mV) at 332.4 mW, within this level's 2.0% share
   spec VDD: 0.74% (5.2 mV) at 112.6 mW, within this level's 2.0% share
   spec VSS: 0.76% (5.3 mV) at 112.6 mW, within this level's 2.0% share

The flat timing of this run still reported the clock skew across the
boundaries without judging it. The check that judges it came in the next
commit. It passed on the same layouts, within 25 ps at SS and 19 ps at FF,
against a window of 40 ps (*Partition port budgets*, Clock across the
boundary).
