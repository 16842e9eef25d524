Release 1.2 run
===============

Release 1.2 is commit 300ca23. We cloned it into an empty folder, linked an
empty ``build/`` and ran ``make signoff`` once. It finished in 29 minutes
51 seconds with exit 0. In order, the run:

* rebuilt the partition of release 1.1 to GDS with its views
* applied ECO 1 (the alarm mask) to the partition's routed database and built
  the top on the ECO partition
* ran the whole sign-off of the frozen partition, the ECO partition and the
  top, each at eight cores
* ended with ``make checks`` and ``make checks-fail``

The GDS, DEF, netlist, SPEF and views of all three are byte for byte those of
the layouts stream-13, stream-eco1 and top-12 of the run table. The frozen
partition's GDS and the top's DEF are also unchanged from the release 1.1 run,
and the ECO partition's LEF is the one of release 1.1.

::

   SIGNOFF PASS dpoa_stream: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpoa_stream_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF OPEN dpoa_top (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   frozen  ports, pins, pin_order, outline, placement, clock_tree: 0 changes
   goals   cells_added 27 (at most 32), cells_moved 0 (at most 0), nets_rerouted 55 (at most 62)
   levels  dpoa_stream build/signoff_full_dpoa_stream_eco1/report.json says PASS
   scan shift: all 36 chains pass
   flat timing met at the slow corner in all eight instances
   flat timing met at the fast corner in all eight instances
   signoff VDD sum: top 1.55% and partition 0.70%, 2.26% in all, within the specification's 3.0%
   signoff VSS sum: top 1.30% and partition 0.65%, 1.95% in all, within the specification's 3.0%

The lock check reads as not applicable in a clone outside the project's
working folder. The ``record`` check compared the figures of all three runs
with ``runs/signoff.csv`` and passed.

Sign-off gives the ECO partition setup slack of +22.6 ps at SS and hold slack
of +10.4 ps at FF, with 34.41 mW of power and an IR drop of 0.70% on VDD and
0.65% on VSS. The top has setup slack of +22.8 ps at SS, hold slack of
+8.3 ps at FF and +24.2 ps at SS, and a TNS of 0. Its IR drop in sign-off's
model is 2.72% on VDD and 3.30% on VSS, which is the ``tool:`` row.

The project's own checks all passed:

* scan flush of 4 chains in each partition (850, 846, 846 and 847 flops in
  the ECO partition) and 36 at the top
* four-state reset on the RTL and the netlists of all three
* outline, utilization (53.7% for the ECO partition), channels and SLVT share
  (8.8% in the ECO partition, 4.3% at the top)
* the views of all three
* flat timing with the ECO partition in all eight places, with all ports
  within their budgets (least margin 8.4 ps, ``alarm`` earliest at SS) and
  the boundary skew at most 23.7 ps at SS and 20.0 ps at FF
* the models against flat timing
* the IR sums above
* the fixed latencies 4, 12, 5 and 5 at ``u_stream0`` and ``u_stream7``, on
  the patched RTL

This was the first release run to include ``make checks-fail``, and each
check failed on its bad input as it must::

   the patch check fails on a patch whose context no longer matches
   the floorplan and Vt checks fail on their bad inputs
   the scan shift check fails on a cut chain
   the four-state check fails on an output register without reset
   the target check fails on its bad input
   the views check fails on constraints that are not resolved
   flat timing, the boundary skew and the port budgets fail on their bad inputs alone
   the model check fails where the model passes a port that flat timing fails
   the IR check fails on one bump a rail
   demux_stage: only its own latency check fails
   increment_stage: only its own latency check fails
   read_stage: only its own latency check fails
   phy_stage: only its own latency check fails

An earlier candidate, commit 2073bbc, passed the same run in 30 minutes with
the same results, but its ``make ci`` failed. The top's scan flush on the
placed netlists looked for a placed netlist of the ECO partition, which has
none. Commit 300ca23 makes the top's scan checks read the final netlist of
the ECO partition at every stage. We repeated the run on that commit, and CI
passed on a clean clone of it in 6 minutes.

The work behind the release is in *ECO 1: alarm mask on the routed
partition*.
