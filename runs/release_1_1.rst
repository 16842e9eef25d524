Release 1.1 run
===============

Release 1.1 is commit 2fd3c72. We cloned it into an empty folder, linked an
empty ``build/`` and ran ``make signoff`` once. The run rebuilt both levels to
GDS with all hand-off views, ran the whole sign-off of each level at eight
cores and ended with ``make checks``. It took 22 minutes 17 seconds and exited
0. The GDS, DEF and timing views of both levels are byte for byte those of the
layouts stream-13 (the partition of release 1.0) and top-12.

::

   SIGNOFF PASS dpoa_stream: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN dpoa_top (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   scan shift: all 36 chains pass
   signoff VDD sum: top 1.55% and partition 0.70%, 2.26% in all, within the specification's 3.0%
   signoff VSS sum: top 1.30% and partition 0.65%, 1.95% in all, within the specification's 3.0%

The lock check reads as not applicable in a clone outside the project's
working folder. The top's setup slack is +22.8 ps at SS with a TNS of 0, and
its hold slack +8.3 ps at FF and +24.2 ps at SS. The project's own checks all
passed. They cover scan flush, four-state reset, the floorplan with all unit
cells in their strips, flat timing with all port budgets met (least margin
8.5 ps), the boundary skew (at most 23.7 ps at SS and 19.9 ps at FF), the
views, the models, the IR sums and the fixed latencies 4, 12, 5, 5.

``make checks-fail`` was not part of this run. The work behind the release is
in *Top: units held to their strips, hold padded to the margin*.
