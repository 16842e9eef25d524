Design review
=============

The design was reviewed twice before its RTL, first as an architecture and
then as a plan with its interface specification. The spare cells of revision
B, a change to the architecture, were reviewed the same way before their
layout was closed. The reviews worked concrete cases through the design step
by step and recorded only the faults that a case could show. Each fault is
now fixed in the plan and in *Ports, registers and behaviour*, and a row
stays open until the test or run that covers it passes. The statuses below
come from the benches on the RTL of commit 1014dc1 and from the layouts
stream-12 and top-8 of the run table.

Tests are named by bench and run (``+test=NAME``). The partition testbench
drives one ``dpoa_stream``, and the top testbench drives ``dpoa_top`` from the
router port.

Architecture
------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 28 24 8

   * - Case
     - Severity
     - Fix
     - Covered by
     - Status
   * - A stream at 0.49 words per cycle on slots 1 to 32 earns 15.7 credits in
       the gap between its runs. A small credit counter dropped the excess,
       but ``R`` still counted it. The loop saw no error while the fill grew
       by about 12 words per MTP and overflowed within about 1.1 us.
     - serious
     - A 6-bit credit counter. A dropped credit is not counted in ``R`` and
       sets the credit drop flag.
     - partition ``test=halfrate``
     - closed, passes
   * - A 5-word SDP waiting behind a stream at 0.24 words per cycle on 16
       slots left one word at a time over about 10 MTPs, with video words in
       between. A DP sink cannot take that.
     - serious
     - Once the first word of a packet is sent, the rest take the next slots
       of the stream and video credits wait.
     - partition ``test=secondary``, top ``test=random``
     - closed, passes
   * - After reset, with ``base`` 0 and a fill target of 256, the negative
       increment read as almost full rate. Near full rate the sum wrapped to
       a tiny increment. A stopped stream or a fill target write did the same.
     - serious
     - The sum saturates to its 32-bit range. Acquisition at reset, at
       enable and after an underflow holds the loop until the fill first
       reaches the target.
     - partition ``test=startup``, ``test=enable``
     - closed, passes
   * - The slot table was read at the request stage but swapped at the
       MTP boundary of the framer, and a stream moved from slots 1 to 10 lost
       8 words. Swapping two tables also brought back an old table, and a
       write after the trigger went live half done.
     - serious
     - The table is read only at the request stage, and the stream number
       travels with the slot. The trigger copies the shadow table at the MTP
       boundary of the request stage. A write between trigger and copy is
       dropped and sets the link alarm.
     - top ``test=realloc``
     - closed, passes
   * - With the accumulator reset to 0, the first increment did not carry, so
       the first read came a cycle later than the 12-cycle path. A large
       ``KP`` also gave several credits for one word.
     - moderate
     - The accumulator resets to 2^31, and the latency test uses one request
       against a written trace.
     - partition ``test=latency``
     - closed, passes
   * - Two facing pairs of SRAMs measure 49.4 um, wider than the middle third
       (41 um) of the partition that the plan gave them.
     - moderate
     - SRAM row of about 50 um, centred, with west and east regions of about
       37 um.
     - placement run of the partition with its picture, and the floorplan
       check script
     - closed, floorplan check passes
   * - The scan swap and the usual growth to routing put the planned
       124 x 62 um partition at 55 to 61% utilization against 54%.
     - moderate
     - 25% growth allowed, partition 128 x 64 um, die about 165 x 590 um.
     - utilization of the routed partition, by the project's check script
     - closed, 53.7% after routing
   * - The SRAM clock advance was given at SS. At FF it falls to about 33 ps
       while the SRAM's 55 ps hold stays, and an SLVT launch register missed
       hold by up to 5 ps in flat timing.
     - moderate
     - The advance is specified at FF (at least 45 ps), and registers that
       drive SRAM pins are kept off SLVT.
     - hold at FF on all SRAM input pins, in partition sign-off and in flat
       timing
     - closed, sign-off and flat hold at FF pass

Plan
----

.. list-table::
   :header-rows: 1
   :widths: 30 10 28 24 8

   * - Case
     - Severity
     - Fix
     - Covered by
     - Status
   * - At a fill target of 256 and half rate on 40 of 64 slots, an MSA or SDP
       left as soon as a slot was free, ahead of the video buffered before it,
       and landed inside active pixels.
     - serious
     - Each secondary packet is tagged with the video write count ``W`` and
       starts only when the reads reach that count.
     - partition ``test=secondary``
     - closed, passes
   * - With ``KP`` 2^20, ``KI`` 256, a target of 256, a stream at 0.7 words
       per cycle and a late first timestamp, the sum saturated high and the
       held integrator kept the loop at full speed for good.
     - serious
     - ``I`` is held only when ``KI*e`` would push the sum further past the
       limit that it has reached.
     - partition ``test=startup``
     - closed, passes
   * - At the PHY port a secondary word could not be told from a video word.
     - serious
     - The egress frames each packet with start and end marker words in the
       slots of its stream. The markers are flagged on ``out_ctrl`` and then
       on ``phyN_ctrl``, and they count in the credit depth.
     - partition ``test=secondary``, top ``test=random`` with the top
       testbench's check of control words
     - closed, passes
   * - One lost tunnel packet shifted the video bytes across the lanes for
       good.
     - serious
     - The ``align`` flag of the tunnel header makes the ingress discard its
       residual bytes, as enabling the stream does.
     - partition ``test=align``
     - closed, passes
   * - The sink was not told the scrambler state, nor when the slot table
       changed.
     - serious
     - MTP header codes. ``sr`` reseeds all lanes every 512 MTPs, the
       scrambler advances in every cycle, and ``act`` marks the first MTP
       with the new table.
     - top ``test=scrambler``, ``test=realloc``
     - closed, passes
   * - The router port could not refuse words while the demux was still in
       reset, and they were lost.
     - moderate
     - ``rtr_ready`` is the output of the reset synchronizer, so no word is
       accepted while the logic behind the port is in reset.
     - top ``test=reset``
     - closed, passes

Revision B
----------

The spare cell section of the plan was reviewed after the first placement
with spares, with only the requirements and the plan as input. The review
worked a metal-only change the size of ECO 1 through the clusters, the spare
flops through the tree and the chains, and the ties, area and checks through
the figures of the plan. The statuses come from the layouts of revision B.

.. list-table::
   :header-rows: 1
   :widths: 30 10 28 24 8

   * - Case
     - Severity
     - Fix
     - Covered by
     - Status
   * - The demux had two clusters, near R1 and R2 only. A gate in front of
       the pins of ``u_stream0`` would be built at least 127 um from its R4
       and back (188 um in the first placement). It would add some 450 ps at
       SS against an input budget with 40 ps in hand, and one budget would no
       longer fit all eight places.
     - serious
     - A small cluster stands at the planned place of each R3 and R4 copy
       and of the outer pair registers of each assembler, found from the
       positions of the partitions. Up to release 1.8.4 the flow did not
       hold R3 and R4 to those places, and the clusters for R3 and for R4
       of the outer pairs stood 43.4 to 80.9 um from their registers.
       Revision F holds every copy there (Revision F, below).
     - the floorplan check, which since revision F fails a cluster with
       fewer than four registers of its stage within 10 um, on the placed
       and final top
     - closed: 59 to 68 registers of its copy within 10 um of each R3 and
       R4 cluster in the release 1.9 layout (*Integration notes*, Spare
       cells)
   * - One cluster of 26 gates could not build ECO 1. Mapped onto spare
       kinds, its 22 gates need 33, most of them inverters.
     - moderate
     - ECO 1 is mapped by hand in the plan. The mix gains NAND3 and NOR3 and
       more inverters, and a change of that size takes two neighbouring
       clusters, which together hold all of it.
     - the plan's mapping table (no layout builds the change)
     - closed
   * - No check covers a netlist that uses spares. A spare flop has no reset,
       and a missed reset gate leaves an output unknown in the changed layout
       alone, while the RTL and its synthesized netlist pass.
     - moderate
     - A metal-only change has a separate sign-off configuration with
       equivalence against the changed RTL, and the four-state check is run
       on its final netlist.
     - sign-off's ``equiv`` and ``rtl`` on the final netlist of ECO 2, and
       the four-state check on that netlist, which fails once the flag's
       spare flop loses its reset gate
     - closed, passes
   * - The ties were said to carry 29 pins each, and a cluster had 60 tied
       pins for two ties.
     - minor
     - The figures follow the new mix, with 29 and 28 pins on the ties of a
       full cluster and 11 on those of a small one.
     - the floorplan check, which fails on any spare input off a tie
     - closed
   * - ECO 1 was given as 22 gates and four flops and as 27 cells.
     - minor
     - The 27th cell was the buffer that isolated new loads, as the plan now
       says.
     - the plan
     - closed
   * - The plan still gave chains of 846 or 847 flops.
     - minor
     - 852 or 853 in revision B, with the four mask flops and 20 spare
       flops.
     - scan flush check on the final partition and top
     - closed, passes
   * - The plan placed the loop east and the spare section placed it west.
     - minor
     - The floorplan section gave the placement as built in revision B,
       with the loop west beside the write side. In revision E the
       placer put the loop in the east region (*Fast grade: closing
       750 ps*), and in revision F west of the SRAM row again. Since
       revision F the partition's clusters follow their units.
     - partition sign-off (setup at SS)
     - closed, passes
   * - No point was given for the partition's clusters inside their regions.
     - minor
     - The plan listed the centre of each cluster, and five regions with one
       cluster each. Since revision F each cluster is placed where its unit's
       registers stand, and the plan lists where it landed.
     - the floorplan check's count by cluster and its distance to the unit
     - closed, passes

ECO 2
-----

The specification change for the truncated packet flag, and the plan's
mapping of it onto the spares of revision B, were reviewed independently of
their writer before the release run. The review had only the specification,
the RTL patch, the plan and the routed netlist and DEF of revision B as
input. It traced each net that the mapping names back to its registers and
compared the functions of the flag, the mask and ``alarm`` with the RTL patch
over their full truth tables, with no mismatch. It also checked the ties, the
chain, the layers of each touched net and the count of 29 nets, and found no
functional or layer fault.

.. list-table::
   :header-rows: 1
   :widths: 30 10 28 24 8

   * - Case
     - Severity
     - Fix
     - Covered by
     - Status
   * - The plan formed ``!srst`` again from ``enable`` and ``rst_q`` because
       ``srst`` is wired on M5 and M6. Revision B already has ``!srst`` on a
       NOR2 beside the register block, wired on M3 and below. The mapping
       therefore used a spare NOR2 and touched two nets more than it needed.
     - minor
     - The flag takes revision B's ``!srst``. One spare NOR2 stays free, and
       27 nets are routed again in place of 29.
     - sign-off's ``frozen`` (27 nets at most) and ``equiv`` on the ECO
     - closed, passes
   * - The specification said that a start word "while ``srst`` is asserted"
       opens no packet, without saying which cycle counts. With the stream
       enabled by a write on the pins in cycle m, a start word on the pins in
       m+1 opens a packet and one in m+2 truncates it, although ``srst`` was
       still high in m+1.
     - minor
     - Each cycle in the rules of the flag is the one in which the word
       stands in the input register, one cycle after the pins.
     - the ``mask`` run's truncation cases, with that case and its mirror
     - closed
   * - The open packet was defined by its start and end words alone, but a
       cycle with ``srst`` asserted also closes it. With ``srst`` high for one
       cycle between two start words, the definition gives a truncation and
       the RTL none.
     - minor
     - The definition says that a cycle with ``srst`` asserted closes the
       packet, with this case as its example.
     - the ``mask`` run's truncation cases, with that case
     - closed
   * - The specification said that the flags are held at 0 in each cycle in
       which the ``rst_n`` pin is low. In that cycle ``alarm`` can still be
       high, because the flags are loaded with 0 at its end.
     - minor
     - The text says "loaded with 0 at the end of" that cycle.
     - the ``mask`` run's pin reset case
     - closed
   * - The Ingress section said that a start word inside a packet sets the
       flag, without the ``srst`` exception.
     - minor
     - The exception is stated there too.
     - the ``mask`` run's cases in the first cycle of ``srst``
     - closed

Revision C
----------

The power recovery of revision C was reviewed twice. The review of its
architecture found four faults (C1 to C4 below). The plan for it, with the
gate tables of both levels, was then reviewed before the release layout by a
reviewer who had not written it and who read only the requirements, the
*Design plan* and *Ports, registers and behaviour*. That review worked the
enable of each gate, resets in mid-traffic, register file hold, scan, the
power figures and the verification policy through concrete cases, and
reported nine cases. Where a case showed a gap in the text of the plan and
not in the design, the fix is to the text, and the run that shows the design
right is named.

.. list-table:: Review of the revision C architecture
   :header-rows: 1
   :widths: 30 10 28 24 8

   * - Case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1. Gated register file clocks balanced with the registers that
       launch into them lose the 45 ps advance. All 320 register file inputs
       then miss hold by about the delay of the gate, in both modes.
     - high
     - Both gates of a register file hang on the early branch beside the
       buffer of its pair and are kept out of the balancing of the tree
       builder. The advance is taken at the register file's pin, after the
       gate, and the clock tree stage stops if it is under 45 ps at FF.
     - clock tree and final stage reports, sign-off's hold in both modes,
       ``make sram-hold``
     - closed: in the *Release 1.6 run* the advance after the gate is
       119.0 ps at SS and 61.9 ps at FF, and the 320 register file inputs
       hold with 50.1 ps at FF and 157.3 ps at SS in both modes
   * - C2. A register block gated by its write strobe alone is never reset.
       Its settings stay unknown after reset, or keep their old values after
       a reset in mid-traffic.
     - moderate
     - Each gated group with a reset value has the registered reset in the
       enable of its gate.
     - four-state check on the RTL and both final netlists (its gate model
       passes no edge on an unknown enable, and a bad input without that
       reset fails it), the benches' ``reset`` and ``enable`` runs, and the
       lockstep check against the ungated RTL
     - closed: the four-state check passes on the RTL and both final
       netlists and fails on its bad input, and the lockstep check passes
   * - C3. A mutant of an enable that only saves power changes no output, and
       no held bench can catch it.
     - moderate
     - None to the design. The mutant check replaces such a mutant once its
       proof shows it harmless, and the others are read in *Mutant
       survivors*.
     - sign-off's mutants on revision C, *Mutant survivors*
     - closed for the design. One survivor at the top is a real fault that
       the held benches miss and the lockstep check catches (*Mutant
       survivors*).
   * - C4. The partition's IR and the top's were judged at different register
       file power, so the two drops could be summed on different bases.
     - low
     - Both levels are judged at the power of each run. The top's sign-off
       takes each partition at the figure of its own run, and the IR check
       gives the 1.5 mW case beside it.
     - both levels' sign-off IR, ``make check-ir``
     - closed: sign-off IR and ``check-ir`` pass on both bases (*Release 1.6
       run*)

.. list-table:: Review of the project's revision C plan
   :header-rows: 1
   :widths: 30 10 28 24 8

   * - Case
     - Severity
     - Fix
     - Covered by
     - Status
   * - The secondary sender's gate has no reset term. A reset in the middle
       of a packet would leave the sender on its old packet, and the first
       request after reset would get a word of an emptied packet.
     - high
     - None to the design. The ``sending`` flag keeps the plain clock and its
       reset, and the gated count and pointer are read only while it is
       set. The plan now says so.
     - the lockstep check (resets in mid-packet), the partition bench's
       ``reset`` run
     - closed, passes
   * - The store gate opens only on a secondary word. A secondary packet
       truncated by a video start word would then keep its reserved words
       counted, and after a few such packets all secondary packets would be
       dropped.
     - high
     - None to the design. The store count grows only when the last word of
       a packet is written, which is a secondary word, so a truncated packet
       is never counted.
     - the ``mask`` run's truncation cases, the lockstep check
     - closed, passes
   * - A pair's capture registers at the top hold their last word in slots
       that the pair does not own. An unowned slot could then repeat a stale
       word in place of stuffing.
     - moderate
     - None to the design. The multiplexer and the framer take the owner of
       the slot from the delay line of the request stage. The plan now says
       so.
     - the top bench's ``realloc`` and ``random`` runs, the lockstep check
     - closed, passes
   * - The gate's delay comes off the register files' advance, and the plan
       neither stated it nor kept the tree builder from balancing the gates.
     - moderate
     - The revision C plan stated the gate's delay (about 52 ps at SS, 24 ps
       at FF), the faster pair buffer that made it up, and that the gates
       are kept out of the tree while it is built. Revision D replaced that
       branch (*Clock trees by branch*).
     - as C1
     - closed: in the *Release 1.6 run* the advance after the gate is
       119.0 ps at SS and 61.9 ps at FF, and the 320 register file inputs
       hold with 50.1 ps at FF and 157.3 ps at SS in both modes
   * - A register file write enable registered a cycle ahead could write the
       oldest word of a full buffer if it lacked the drop test.
     - moderate
     - None to the design. The gate's enable is the write enable register of
       the register file, which carries the drop test as in release 1.5. The
       plan now says so.
     - the partition bench's ``fullfill`` run, the lockstep check
     - closed, passes
   * - "Registered reset" did not say which reset. The data path needs
       ``srst``, and the register block ``rst_q`` alone.
     - low
     - The plan names the reset of each kind of group.
     - the partition bench's ``enable`` run, the lockstep check (stream
       disabled and enabled in mid-traffic)
     - closed, passes
   * - The mutant proof and the four-state check can both pass a gate that a
       second reset does not open, and the held benches cannot gain a test.
     - moderate
     - A new project check runs the gated RTL of both levels in lockstep
       with the ungated RTL and compares all outputs in every cycle, under
       random traffic, register writes and resets in mid-traffic. It fails
       on a gate enable without its reset.
     - ``make check-gating`` and ``check-gating-fails``
     - closed: passes, and fails on all three bad inputs
   * - The register file power figures of the plan disagreed with each other
       and with the stated energy per edge. Judging IR at the power of each
       run is also conservative only while that stays above 1.5 mW a file.
     - low
     - The plan gives the measured figure (6.2 mW for four). The IR check
       judges both cases (the power of each run, and 1.5 mW a file) against
       the shares of both levels.
     - ``make check-ir``
     - closed: sign-off IR and ``check-ir`` pass on both bases (*Release 1.6
       run*)
   * - The plan's demux table put the HopID lookup in the R1 to R2 step,
       which contradicts the specification's rule that a packet right behind
       a HopID write is looked up in the new table.
     - low
     - The table was wrong, not the design. The lookup compares the header
       while it sits in R2. The table and text are corrected.
     - the top bench passes on every run, but no run was confirmed to put a
       packet right behind a HopID write
     - closed in the text, not shown by a run


Revision D
----------

The clock insertion of revision D was reviewed once, before any layout, by a
reviewer who had not written the plan and who read the requirements, the
whole plan and the records of release 1.6. It found five faults, all taken
into the plan. The runs named below are those of the *Release 1.7 run*, and
the tree figures are in *Clock trees by branch*.

.. list-table:: Review of the revision D architecture
   :header-rows: 1
   :widths: 30 10 28 24 8

   * - Case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1. The register file pins arrive at 129 ps at SS through the tap,
       the pair buffer and an ``ICGx4``. With 55 ps of advance at FF the
       registers' mean at SS comes to 230 to 245 ps, above the 217 ps
       target.
     - high
     - The branch to the register file pins is cut to at most 110 ps at SS
       and the advance is held between 45 and 55 ps at FF. The design took
       an entry buffer beside the pin, a ``BUFx12f`` for each register file
       and ``ICGx8DC`` gates. The buffers are sized to the band, and the
       clock tree stage stops outside it.
     - the clock tree table (``make clock-tree``), the final latency report
       and ``make sram-hold``
     - open: the registers' mean of 211.9 ps at SS, the advance of 45.5 ps
       at FF and hold at all register file inputs (34.3 ps at FF) are met,
       but the pins arrive at 115.6 to 119.8 ps at SS, over the 110 ps. The
       miss stands in ``signoff/pending`` after the attempts in *Clock trees
       by branch*.
   * - D2. A fixed target of 372 ps for the top's mean contradicts the pin
       arrival of the partitions. Holding it would open the boundary skew to
       about 56 ps and take the earliest input margins to zero.
     - high
     - The top has no fixed figure. Its mean follows the pins plus the
       model insertion of the partition, and is judged by the boundary skew
       and the earliest margins of the budget table at both corners.
     - ``make check-flat`` (boundary skew and budget table), the clock tree
       table of the top
     - open: the pins arrive at 162.2 to 170.8 ps, and the top's mean is
       367.5 ps at SS with 9.25 levels and 141 final-round hold buffers
       (422.4 ps, 10.27 and 193 in release 1.6). The boundary skew is at most
       26.4 ps at SS and 26.0 ps at FF, within the 40 ps window, but the
       earliest margins of five groups at FF fell below release 1.6's. The
       miss stands in ``signoff/pending``.
   * - D3. Splitting a gated group by padding the ungated registers brings
       back release 1.6's regression.
     - moderate
     - Leaf gates go up to ``ICGx8DC``. A group that must split drives two
       buffers and its gate is fed a level earlier, without padding the
       ungated registers.
     - the clock tree table (gate delays and slews, cells on ungated
       branches), sign-off's clock slew check
     - closed: all registers sit at level 5 and three groups are split.
       Ungated registers alone are served by 92 cells against 91, and the
       clock slew is at most 56.9 ps at TT against sign-off's 60 ps.
   * - D4. The bench item for release 1.6's survivor could pass with the
       fault in place, if the table already held its reset values before the
       reset.
     - moderate
     - The item writes both slot tables with values other than their reset
       values and makes them active. It then resets in mid-traffic and
       triggers with no write, and the next MTP is checked against the model.
     - the top bench's ``table_reset`` run, sign-off's mutants
     - closed: the run passes on the design and kills the survivor (top
       mutants 29 of 30, *Mutant survivors*)
   * - D5. The model's agreement with flat timing had no tolerance, and
       nothing flagged the 11.1 ps ``scan_out`` offset.
     - low
     - Per port group at SS and FF, at most 5 ps optimistic and 10 ps
       pessimistic. ``check-model`` fails beyond that, and the limit is
       stated once, in the *Integration notes*.
     - ``make check-model`` and ``check-model-fails``
     - closed: within the limits at both corners, and the check fails on
       its bad input. The 11.1 ps came from the check's reference register,
       not from the model.

Revision E
----------

The fast grade of revision E was reviewed once, before any layout, by a
reviewer who had not written the plan and who read the requirements, the whole
plan and the records of release 1.7. It found five faults, all taken into the
plan. The runs named below are the revision E runs of
*Fast grade: closing 750 ps* and the *Release 1.8 run*.

.. list-table:: Review of the revision E architecture
   :header-rows: 1
   :widths: 30 10 28 24 8

   * - Case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1. A partition input with 320 ps outside at 800 ps leaves 455 ps
       inside. A fast set that gives it 260 ps outside lets the partition
       use 465 ps, close there and fail the nominal check by 10 ps.
     - moderate
     - Each fast latest delay lies between the nominal one less 50 ps and
       the nominal one, and the budget check fails outside that window.
       Earliest delays stay.
     - the fast budget table (*Partition port budgets*, Fast grade),
       ``make check-budgets`` and ``check-budgets-fails``
     - closed: every fast budget lies in its window, the check fails on a
       slot request budget 60 ps below its nominal one, and flat timing
       meets both sets in every instance
   * - E2. The top's run shows +48.7 ps and flat timing +41.9 ps on the same
       paths. A top closed to zero in its own run at 750 ps therefore leaves
       a path near -6.8 ps in flat timing.
     - moderate
     - Flat timing at 750 ps judges the closure, the offset is traced, and
       the top is closed with a margin that covers it.
     - flat timing at 750 ps at SS and FF (``make check-flat
       FLAT_GRADE=fast``), the trace in *Fast grade:
       closing 750 ps*
     - closed: 6.3 of the 6.8 ps is the flow's extraction against
       sign-off's, and the rest is the partitions' clock pins. The flow
       closes the top on its own extraction with a 10 ps margin, and flat
       timing gives +21.4 ps on the top's paths at 750 ps (+29.5 ps in
       release 1.8.1, where flat timing reads sign-off's extraction).
   * - E3. The fast power goals asked for less energy a word than the
       nominal ones. A partition at its nominal logic goal would then miss
       7.1 mW at 750 ps.
     - low
     - The fast goals are 16/15 of the nominal ones, rounded up: 16.0,
       7.15 and 8.86 mW.
     - power in the sign-off runs of all four configurations
     - closed: at 750 ps the partition takes 12.83 mW (logic 6.25 mW) and
       the top's own cells 7.31 mW, within 16.0, 7.15 and 8.86 mW. At
       800 ps the figures are 12.06, 5.86 and 6.85 mW, within 15.0, 6.7 and
       8.3 mW.
   * - E4. A fast-grade miss would take signed-off status from the grade
       that the product needs.
     - moderate
     - The grade is margin. The nominal configurations pass in full at each
       landing, and release 1.8 is cut only when all four pass. A fast miss
       stands pending under the name of the fast configuration.
     - the verdicts of the release run
     - closed: SIGNOFF PASS for all four configurations in the release 1.8
       and 1.8.1 runs, and no fast-grade row in ``signoff/pending``
   * - E5. The first means of revision E, SLVT on the critical cones, broke
       the rule of revision C that the SLVT share must not grow. The nominal
       goals also rested on no Vt swap.
     - moderate
     - For revision E the requirements' 35% cap replaces the rule. Cones are
       swapped in steps, with leakage at TT measured after each, and
       swapping stops before a nominal goal would be exceeded.
     - the SLVT share and leakage at TT of each step (``make leakage``),
       in *Fast grade: closing 750 ps*
     - closed: SLVT 4.3% to 7.1% in the partition and 5.6% to 5.8% at the
       top, 0.003 mW more leakage at TT at each level

Revision F
----------

Revision F holds the placement to the data flow of the plan: the port
registers of the partition at its edges, the copies of R3 and R4 and the pair
registers of the assemblers at their channels, and the spare clusters among
the registers that they serve. It changes no RTL, outline, pin, budget or
limit. The section was reviewed once by a reviewer who had not written it and
who read the requirements and the whole plan. The review came after the first
layouts of revision F were built, not before, and it found seven faults. All
are taken into the plan or listed. The runs named below are those of the
*Release 1.9 run*.

.. list-table:: Review of the revision F plan
   :header-rows: 1
   :widths: 30 10 28 24 8

   * - Case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1. The port region was given as the pin span widened by 1 um, which
       from the pin table's 7.6 um span would be 9.7 um tall, yet its height
       was given as 20.5 um. "Beside their pins" gave the check no figure.
     - moderate
     - The plan gives the pins' real spans (``in_`` 35.5 to 39.5 um,
       ``cfg_`` 21.0 to 34.8 um, outputs 21.0 to 25.0 um and ``out_req``
       39.5 um) and
       derives the 20.5 um region from them. The check holds each register
       within 5 um of the span of its own group's pins.
     - ``make check-floorplan`` on the placed and final partition, and its
       bad input with a configuration register 20 um inward
     - closed: inputs at y 32.5 to 40.4 um, configuration 20.1 to 33.9 um,
       outputs 20.1 to 27.9 um
   * - F2. The register of ``out_req`` and the alarm register are port
       registers too, and no region holds them.
     - moderate
     - none in this revision, which holds the registers of the tunnel data,
       configuration and stream output ports that it names. The plan states
       where ``req_q`` stands (63 um from the east edge).
     - the budget table, in which ``out_req`` and ``alarm`` keep their own
       budgets
     - listed (*Integration notes*, Status and open items)
   * - F3. The pipeline tables put the loop in the east region, and the
       release 1.9 layout has it west of the SRAM row. The NCO carry must
       then reach the read enable across the partition.
     - moderate
     - The plan states where the placer puts the loop and gives the slack of
       the carry to the read enable.
     - the partition sign-off at SS
     - closed: ``u_dpll.phase[3]`` to ``u_ebuf.rd_en_q[3]`` at +165.3 ps at
       800 ps
   * - F4. The full assembler clusters were said to stand beside the pair
       registers of the inner pair, and they stand about 19 um beyond that
       box.
     - low
     - The plan says where they stand. The check counts the assembler's own
       registers for them.
     - ``make check-floorplan`` on the final top
     - closed: 77 to 84 registers of the assembler within 10 um of each
   * - F5. The small clusters of the top stand in the stage boxes, which are
       cut out of their unit's region, so a check of "its logic region"
       would fail them.
     - low
     - A cluster's logic region is the unit's whole strip, stage boxes
       included, as the check already takes it. The plan says so.
     - ``make check-floorplan`` on the placed and final top
     - closed
   * - F6. A stage box was said to be as wide as the unit's strip and its
       fill was given as 25%, which neither width gives.
     - low
     - The box is as wide as the unit's region, 8.0 um in the west strip and
       10.3 um in the east strip, and the fill is measured with the cells in
       it.
     - the final top database
     - closed: 24 to 27% in the west strip and 20 to 26% in the east strip
   * - F7. The check's 10 um could be read from the channel's edge, and the
       spare check counts port registers, which the cluster's placement rule
       leaves out, so output registers alone could pass the egress cluster.
     - low
     - The check measures from the middle of the channel, as the plan now
       says. The spare check keeps counting every register of the unit, and
       the plan gives how many of the egress cluster's are not port
       registers.
     - ``make check-floorplan`` on the final partition
     - closed: 33 of the 65 registers within 10 um of the egress cluster
       are not output registers

Revision G
----------

Revision G moves the top's held stages onto their data's way: each R3 copy
into a box that abuts the box of the inner R4 copy of its half on the side
away from R2, and each pair register of the assemblers to the middle of the
``out_`` pins of the partition of its pair that is nearer to the slot
multiplexer. It changes no RTL, outline, pin, budget, limit or partition
layout. The section was reviewed once by a reviewer who read the requirements
and the whole plan and worked the section with the built specification for
its figures. The review found two faults, both taken into the plan, and
worked latencies, channel widths, box fill, routing tracks along the column,
hold on the short R3 to R4 paths and scan shift without finding a fault. The
runs named below are those of the *Release 1.10 run*.

.. list-table:: Review of the revision G plan
   :header-rows: 1
   :widths: 30 10 28 24 8

   * - Case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1. R3 beside the inner R4 on R2's side would lengthen the longest
       demux wire from 141.4 to 157.6 um (20 to 25 ps at SS), and the
       configuration write to the assemblers would leave R3 beside a
       partition. The plan's text and its table gave the check two places
       for R3.
     - moderate
     - R3's box abuts the inner R4's box on the side away from R2 (places
       190.8 and 364.6 um), so R2 to R3 is about 87 um and R3 to the outer
       R4 about 125 um. The place in the table is the one that the check
       holds. The configuration write's slack is read at both grades.
     - ``make stage-paths`` on the release layout, and ``make
       check-floorplan`` on the new places with its bad inputs
     - closed: at 750 ps at SS, R2 to R3 +179.0 and +140.0 ps, R3 to the
       outer R4 +230.6 and +162.1 ps, configuration write +182.5 and
       +165.3 ps (south and north)
   * - G2. With the pair register at its nearer partition's pins, the
       farther partition's ``out_`` wire grows to 71 to 79 um and the nearer
       one's falls under 8 um, which moves the earliest side at FF; an inner
       R4 that no longer ends the R3 net could stand 27 to 43 um from either
       partition's pins. The plan said that every partition context stays as
       revision F built it.
     - moderate
     - A place is accepted only when the flat budget check passes on all
       eight instances, latest at SS and earliest at FF, at both grades,
       with the budgets unchanged. The data registers' mean centre of each
       R4 copy is held within 4 um of its channel middle. Hold cells of the
       short paths are counted in box fill and power.
     - ``make check-flat`` at both grades on the release layouts, with each
       port group's latest seen delay and least margin before and after in
       the record
     - closed: flat timing met in all eight instances at both corners and
       both grades; R4 data registers' means 0.81 to 0.93 um from their
       channel middles
