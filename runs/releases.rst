Releases
========

Releases 1.0 to 1.8.1, 1.9, 1.9.1 and 1.10 were each made by one ``make signoff``
on a clean checkout of the commit below, and ``make signoff`` at that commit
rebuilds it. Releases 1.8.2 to 1.8.4 change nothing that the flow builds, and
hand off the views of release 1.8.1. Note that sign-off's lock check of an
older commit compares it with today's lock, which has since gained the fast
grade's limits files. The run record of each release gives its verdicts and
figures.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 46 20

   * - Release
     - Revision
     - Commit
     - Change
     - Run record
   * - 1.0
     - first plan
     - dce1b83
     - first release of both levels, with the top open on IR drop
     - *Release 1.0 run*
   * - 1.1
     - first plan
     - 2fd3c72
     - the top's units held to their strips and router inputs padded to the
       hold margin, with the top still open on IR drop
     - *Release 1.1 run*
   * - 1.2
     - first plan
     - 300ca23
     - ECO 1 (alarm mask) in a partition ECO stage, with the top still open
       on IR drop
     - *Release 1.2 run*
   * - 1.3
     - first plan
     - 4af7dd1
     - the top judged at 1.5 mW a register file and flat timing on the top's
       own registers, with both levels signed off
     - *Release 1.3 run*
   * - 1.4
     - B
     - 5586f1f
     - ECO 1 in the RTL, spare cells in both layouts
     - *Release 1.4 run*
   * - 1.5
     - B
     - faabeef
     - ECO 2 (truncated packet flag) in metal alone, with its ECO stage
     - *Release 1.5 run*
   * - 1.6
     - C
     - ff9370b
     - power recovery: register file port gates and logic clock gates
     - *Release 1.6 run*
   * - 1.7
     - D
     - 771426d
     - both clock trees built again for less insertion
     - *Release 1.7 run*
   * - 1.8
     - E
     - 8bb39fc
     - a 750 ps speed grade, signed off with the nominal grade on one
       layout of each level
     - *Release 1.8 run*
   * - 1.8.1
     - E
     - e4a6b81
     - hand-off timing views timed as sign-off times them, on release 1.8's
       layouts
     - *Release 1.8.1 run*
   * - 1.8.2
     - E
     - 2d2fb81
     - documents and records only (no RTL, flow, bench, limit or layout
       change), with figures from the release 1.8.1 run
     - none, since nothing built changed
   * - 1.8.3
     - E
     - 12a9e6e
     - documents and records only, with figures from the release 1.8.1
       run. The plan, the port budgets and the integration notes describe
       the block as it stands, and their history moved to the run records.
     - none, since nothing built changed
   * - 1.8.4
     - E
     - 08e58a8
     - documents and records, with figures from the release 1.8.1 run, and
       a read-only report of the placement (``make unit-places``). Errata
       in the run records, the plan, the integration notes, the design
       review and the README, each resolved against a kept output or a
       rerun of the same step or marked as held by no kept output, and the
       spare clusters, demux stages and partition port registers measured
       on the release 1.8.1 layout
     - none, since nothing built changed
   * - 1.9
     - F
     - 1908841
     - the placement held to the plan's data flow: the partition's port
       registers at its edges, the demux's R3 and R4 copies and the
       assemblers' pair registers at their channels, and the partition's
       spare clusters where their units stand, with the floorplan check
       holding all three. The documents with the release's figures came in
       the commits after 1908841, which change nothing that the flow
       builds.
     - *Release 1.9 run*
   * - 1.9.1
     - F
     - e9a0549
     - the four changes that release 1.9 left untraced, each traced to its
       cause, with the same layouts as release 1.9. The flow adds a register
       latency report on sign-off's extraction, and the project two layout
       reports (``make wire-groups``, ``make register-levels``) and a DRC
       window picture. The documents came in the commits after e9a0549.
     - *Release 1.9.1 run*
   * - 1.10
     - G
     - 7d2f1c0
     - the top's held stages on their data's way: each R3 copy abutting the
       inner R4 copy's box on the side away from R2, the pair registers at
       the nearer partition's ``out_`` pins and the R4 copies held within
       3.5 um; the top's clock trunk routed on M5 to M7 and the tree's cells
       held in the repairs, with the clock network reported at the clock
       tree and global route stages. The partition's layout is release
       1.9.1's byte for byte. The documents, and the box fill in the demux
       stage report, came in the commits after 7d2f1c0.
     - *Release 1.10 run*
