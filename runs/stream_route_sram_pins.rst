Partition detailed route: two register file pins
================================================

The first detailed route of the partition ended with six markers, all at two
input pins of ``u_ebuf.u_bank3.u_mem``. Five more passes and the router's own
clean-up could not remove them::

   violation type: Lef58SpacingEndOfLine
       srcs: net:_03804_ inst:u_ebuf.u_bank3.u_mem
       bbox = (74.3200, 13.5920) - (74.3360, 13.6960) on Layer M4
   violation type: Metal Spacing
       srcs: net:_03804_ net:VSS
       bbox = (74.2840, 13.6560) - (74.3200, 13.6800) on Layer M4

The register file's signal pins are 24 nm squares on its edge, one M4 track
from its M4 supply stripes. The wire into each of the two pins ran 60 nm past
the pin into the macro, to the next vertical track, and met the VSS stripe
there. Rerouting the two nets with other seeds and via-in-pin settings left
the same markers. The same pins on ``u_bank1`` routed clean, and the only
difference is the x offset. The pairs abutted at 24.72 um, which is not a
multiple of the M3 (0.036 um) or M5 (0.048 um) pitch, and the second pair met
the vertical tracks differently from the first.

The floorplan now steps the second pair 24.768 um east of the first. This is a
multiple of 0.144 um, where both pitches repeat, and it leaves a 48 nm gap
between the backs of the pairs. The pin channels stay 8.0 um.

.. list-table::
   :header-rows: 1

   * - Partition
     - Router markers after detailed route
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
   * - pairs abutted (first route)
     - 6
     - +29.6
     - +8.2
   * - second pair on the 0.144 um grid
     - 0
     - +22.0
     - +10.4

The slack figures come from the flow's timing on extracted wires after
detailed route (``reports/5_2_route_summary.txt``). The change in setup slack
comes from a new placement after the floorplan change, not from the pins.

No report of either route was kept, and no commit holds either layout. The
figures of both routes are therefore held by no kept output, and so are the
slack figures of the run table for them (stream-1 and stream-2, where the
setup of the second route reads +21.8 ps). Commit 3a03b13, the first to step
the pairs at 24.768 um, also holds the M5 grid over the register files and the
moved register file clock buffers of the next two runs. Rebuilt at 4 threads
on 2026-12-25, it gives layout stream-4 and that row of the run table::

   5_2_route_summary.txt:setup_wns_slow               22.6
   5_2_route_summary.txt:hold_wns_fast                10.2
   6_final_summary.txt:setup_wns_slow               22.5
   6_final_summary.txt:hold_wns_fast                10.2

For stream-4 the run table gives the final stage's figure, not the one after
detailed route. The two setup figures of stream-2 may therefore come from the
two stages, but no kept report shows it, and both stand as written.
