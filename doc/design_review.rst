Design review
=============

The design was reviewed twice before its RTL, first as an architecture and
then as a plan with its interface specification. The spare cells of revision
B, a change to the architecture, were reviewed the same way before their
layout was closed. Both reviews worked concrete
cases through the design step by step and recorded only faults that a case
could show. Every fault is now fixed in the plan and in *Ports, registers and
behaviour*. Each row stays open until the test or run that covers it
passes. The statuses below come from the benches at commit 1014dc1's RTL and
from the layouts stream-12 and top-8 of the run table.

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
       the gap between its runs. A small credit counter dropped the excess but
       ``R`` still counted it, so the loop saw no error while the fill grew by
       about 12 words per MTP and overflowed within about 1.1 us.
     - serious
     - 6-bit credit counter. A dropped credit is not counted in ``R`` and
       sets its own alarm.
     - partition ``test=halfrate``
     - closed, passes
   * - A 5-word SDP waiting behind a stream at 0.24 words per cycle on 16
       slots left one word at a time over about 10 MTPs, with video words
       between, which a DP sink cannot take.
     - serious
     - Once a packet's first word is sent, the rest take the stream's next
       slots and video credits wait.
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
       framer's MTP boundary, so a stream moved from slots 1 to 10 lost 8
       words. Swapping two tables also brought back an old table, and a write
       after the trigger went live half done.
     - serious
     - The table is read only at the request stage, the stream number travels
       with the slot, the trigger copies the shadow at the request stage's MTP
       boundary, and a write between trigger and copy is dropped with the link
       alarm.
     - top ``test=realloc``
     - closed, passes
   * - With the accumulator reset to 0, the first increment did not carry, so
       the first read came a cycle later than the 12-cycle path, and a large
       ``KP`` gave several credits for one word.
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
     - Advance specified at FF (at least 45 ps), and registers that drive
       SRAM pins kept off SLVT.
     - hold at FF on every SRAM input pin, in the partition's sign-off and in
       flat timing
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
     - The egress frames every packet with start and end marker words in the
       stream's own slots, flagged on ``out_ctrl`` and then on ``phyN_ctrl``.
       The markers are counted in the credit depth.
     - partition ``test=secondary``, top ``test=random`` with the top
       testbench's check of control words
     - closed, passes
   * - One lost tunnel packet shifted the video bytes across the lanes for
       good.
     - serious
     - The tunnel header's ``align`` flag makes the ingress discard its
       residual bytes, as enabling the stream does.
     - partition ``test=align``
     - closed, passes
   * - The sink was never told the scrambler state, nor when the slot table
       changed.
     - serious
     - MTP header codes. ``sr`` every 512 MTPs reseeds all lanes, the
       scrambler advances in every cycle, and ``act`` marks the first MTP
       with the new table.
     - top ``test=scrambler``, ``test=realloc``
     - closed, passes
   * - The router port could not refuse words while the demux was still in
       reset, so they were lost.
     - moderate
     - ``rtr_ready`` is the reset synchronizer's output, so no word is
       accepted while the logic behind the port is in reset.
     - top ``test=reset``
     - closed, passes

Revision B
----------

The plan's section on spare cells was reviewed with only the requirements and
the plan as input, after the first placement with spares. The review worked a
metal-only change of ECO 1's size through the clusters, the spare flops
through the tree and the chains, and the ties, area and checks through the
plan's figures. The statuses come from the layouts of revision B.

.. list-table::
   :header-rows: 1
   :widths: 30 10 28 24 8

   * - Case
     - Severity
     - Fix
     - Covered by
     - Status
   * - The demux had two clusters near R1 and R2 only. A gate in front of the
       pins of ``u_stream0`` would be built at least 127 um from its R4 and
       back (188 um in the first placement), and would add some 450 ps at SS against an input budget with 40 ps in
       hand, so one budget would no longer fit all eight places.
     - serious
     - A small cluster stands beside every R3 and R4 copy and the outer pair
       registers of each assembler, found from the partitions' places.
     - the floorplan check's count of each strip's set on the placed and
       final top; it does not measure distances
     - closed
   * - One cluster of 26 gates could not build ECO 1. Mapped onto spare
       kinds, its 22 gates need 33, most of them inverters.
     - moderate
     - ECO 1 is mapped by hand in the plan. The mix gains NAND3 and NOR3 and
       more inverters, and a change of that size takes two neighbouring
       clusters, which hold all of it.
     - the plan's mapping table; no layout builds the change
     - closed
   * - No check covers a netlist that uses spares. A spare flop has no reset,
       so a missed reset gate leaves an output unknown in the changed layout
       alone, while the RTL and its synthesized netlist pass.
     - moderate
     - A metal-only change has its own sign-off configuration with
       equivalence against the changed RTL, and runs the four-state check on
       its final netlist.
     - ECO 2: sign-off's ``equiv`` and ``rtl`` on its final netlist, and the
       four-state check on that netlist, which fails once the flag's spare
       flop loses its reset gate
     - closed, passes
   * - The ties were said to carry 29 pins each, and a cluster had 60 tied
       pins for two ties.
     - minor
     - The figures follow the new mix: 29 and 28 pins on a full cluster's
       ties, 11 on a small one's.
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
     - The floorplan section gives the placement as built, with the loop
       west beside the write side.
     - partition sign-off (setup at SS)
     - closed, passes
   * - No point was given for the partition's clusters inside their regions.
     - minor
     - The plan lists each cluster's centre, and five regions, one cluster
       each.
     - the floorplan check's count by region
     - closed, passes

ECO 2
-----

The specification change for the truncated packet flag and the plan's
mapping onto revision B's spares were reviewed before the release run,
independently of their writing, with only the specification, the RTL patch,
the plan and revision B's routed netlist and DEF as input. The review traced every net that the
mapping names back to its registers, compared the flag's, the mask's and
``alarm``'s functions with the RTL patch over their full truth tables (no
mismatch), and checked the ties, the chain, the layers of every touched net
and the count of 29 nets. It found no functional or layer fault.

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
       NOR2 beside the register block, wired on M3 and below, so the
       mapping used a spare NOR2 and touched two nets more than it needed.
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
     - Every cycle of the flag is the one in which the word stands in the
       input register, one cycle after the pins.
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
   * - The specification said the flags are held at 0 in every cycle in
       which the ``rst_n`` pin is low; in that cycle ``alarm`` can still be
       high, since the flags are loaded with 0 at its end.
     - minor
     - The text says "loaded with 0 at the end of" that cycle.
     - the ``mask`` run's pin reset case
     - closed
   * - The Ingress section said a start word inside a packet sets the flag,
       without the ``srst`` exception.
     - minor
     - The exception is stated there too.
     - the ``mask`` run's cases in the first cycle of ``srst``
     - closed

Revision C
----------

Revision C's power recovery was reviewed twice. The architecture's review of
it found four faults (C1 to C4 below). The project's own plan for it, with
both levels' gate tables, was then reviewed before the release layout by a
reviewer who had not written it and read only the requirements, the *Design
plan* and *Ports, registers and behaviour*. That review worked each gate's
enable, resets in mid-traffic, the register files' hold, scan, the power
figures and the verification policy through concrete cases, and reported
nine cases. Where a case showed a gap in the plan's text and not in the
design, the fix is the text, and the run that shows the design right is
named.

.. list-table:: Review of the revision C architecture
   :header-rows: 1
   :widths: 30 10 28 24 8

   * - Case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1. Gated register file clocks balanced with the registers that
       launch into them lose the 45 ps advance, and every one of the 320
       register file inputs misses hold by about the gate's delay, in both
       modes.
     - high
     - Both gates of a register file hang on the early branch beside its
       pair's buffer and are kept out of the tree builder's balancing. The
       advance is taken at the register file's pin, after the gate, and the
       clock tree stage stops if it is under 45 ps at FF.
     - clock tree and final stage reports, sign-off's hold in both modes,
       ``make sram-hold``
     - closed: in the release 1.6 run the advance after the gate is 119.0 ps at SS and 61.9 ps at FF, and the 320 register file inputs hold with 50.1 ps at FF and 157.3 ps at SS in both modes
   * - C2. The register block gated by its write strobe alone is never reset,
       so its settings stay unknown after reset or keep their old values
       after a reset in mid-traffic.
     - moderate
     - Every gated group with a reset value has the registered reset in its
       gate's enable.
     - four-state check on the RTL and both final netlists (its gate model
       passes no edge on an unknown enable; a bad input without that reset
       fails it), the benches' ``reset`` and ``enable`` runs, and the
       lockstep check against the ungated RTL
     - closed: the four-state check passes on the RTL and both final netlists and fails on its bad input; the lockstep check passes
   * - C3. A mutant of an enable that only saves power changes no output, so
       no held bench can catch it.
     - moderate
     - None to the design. The mutant check replaces such a mutant once its
       proof shows it harmless; the others are read in the mutant record.
     - sign-off's mutants on revision C, the mutant record
     - closed for the design; one survivor at the top is a real fault that the held benches miss and that the lockstep check catches (``runs/mutants.rst``)
   * - C4. The partition's IR and the top's were judged at different register
       file power, so the two drops could be summed on different bases.
     - low
     - Both levels at each run's own power; the top's sign-off takes each
       partition at its own run's figure, and the IR check gives the 1.5 mW
       case beside it.
     - both levels' sign-off IR, ``make check-ir``
     - closed: sign-off IR and ``check-ir`` pass on both bases (``runs/release_1_6.rst``)

.. list-table:: Review of the project's revision C plan
   :header-rows: 1
   :widths: 30 10 28 24 8

   * - Case
     - Severity
     - Fix
     - Covered by
     - Status
   * - The secondary sender's gate has no reset term. A reset in the middle
       of a packet would leave the sender on its old packet, so the first
       request after reset would get a word of an emptied packet.
     - high
     - None to the design: the ``sending`` flag keeps the plain clock and its
       reset, and the gated count and pointer are read only while it is
       set. The plan now says so.
     - the lockstep check (resets in mid-packet), the partition bench's
       ``reset`` run
     - closed, passes
   * - The store gate opens only on a secondary word, so a secondary packet
       truncated by a video start word would keep its reserved words
       counted, and after a few such packets every secondary packet would be
       dropped.
     - high
     - None to the design: the store count grows only when a packet's last
       word is written, which is a secondary word, so a truncated packet is
       never counted.
     - the ``mask`` run's truncation cases, the lockstep check
     - closed, passes
   * - A pair's capture registers at the top hold their last word in slots
       that the pair does not own, so an unowned slot could repeat a stale
       word in place of stuffing.
     - moderate
     - None to the design: the multiplexer and the framer take the slot's
       owner from the request stage's delay line. The plan now says so.
     - the top bench's ``realloc`` and ``random`` runs, the lockstep check
     - closed, passes
   * - The gate's delay comes off the register files' advance, and the plan
       neither stated it nor kept the tree builder from balancing the gates.
     - moderate
     - The plan states the gate's delay (about 52 ps at SS, 24 ps at FF), the
       faster pair buffer that makes it up, and that the gates are kept out
       of the tree while it is built.
     - as C1
     - closed: in the release 1.6 run the advance after the gate is 119.0 ps at SS and 61.9 ps at FF, and the 320 register file inputs hold with 50.1 ps at FF and 157.3 ps at SS in both modes
   * - A register file write enable registered a cycle ahead could write a
       full buffer's oldest word, if it lacked the drop test.
     - moderate
     - None to the design: the gate's enable is the register file's own
       write enable register, which carries the drop test as in release 1.5.
       The plan now says so.
     - the partition bench's ``fullfill`` run, the lockstep check
     - closed, passes
   * - "Registered reset" did not say which: the data path needs ``srst``,
       the register block ``rst_q`` alone.
     - low
     - The plan names the reset of each kind of group.
     - the partition bench's ``enable`` run, the lockstep check (stream
       disabled and enabled in mid-traffic)
     - closed, passes
   * - The mutant proof and the four-state check can both pass a gate that a
       second reset does not open, and the held benches cannot gain a test.
     - moderate
     - A new check of the project's own runs the gated RTL of both levels in
       lockstep with the ungated RTL and compares every output in every
       cycle, under random traffic, register writes and resets in
       mid-traffic. It fails on a gate enable without its reset.
     - ``make check-gating`` and ``check-gating-fails``
     - closed: passes, and fails on all three bad inputs
   * - The plan's register file power figures disagreed with each other and
       with the stated energy per edge, and judging IR at each run's own
       power is conservative only while that stays above 1.5 mW a file.
     - low
     - The plan gives the measured figure (6.2 mW for four). The IR check
       judges both cases, each run's own power and 1.5 mW a file, against
       both levels' shares.
     - ``make check-ir``
     - closed: sign-off IR and ``check-ir`` pass on both bases (``runs/release_1_6.rst``)
   * - The plan's demux table put the HopID lookup in the R1 to R2 step,
       which contradicts the specification's rule that a packet right behind
       a HopID write is looked up in the new table.
     - low
     - The plan's table was wrong, not the design: the lookup compares the
       header while it sits in R2. The table and text are corrected.
     - the top bench passes on every run, but no run was confirmed to put a
       packet right behind a HopID write
     - closed in the text, not shown by a run


Revision D
----------

Revision D's clock insertion was reviewed once, before any layout, by a
reviewer who had not written the plan and read the requirements, the whole
plan and release 1.6's records. It found five faults, all taken into the
plan. The runs named below are release 1.7's (``runs/release_1_7.rst``), and
the tree figures are in *Clock trees by branch* (``runs/clock_tree.rst``).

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
       and ``ICGx8DC`` gates; the buffers are sized to the band, and the
       clock tree stage stops outside it.
     - the clock tree table (``make clock-tree``), the final latency report
       and ``make sram-hold``
     - open: registers' mean 211.9 ps at SS, advance 45.5 ps at FF and every register file input holding (34.3 ps at FF) are met, but the pins arrive at 115.6 to 119.8 ps at SS, over the 110 ps; in ``signoff/pending`` after the attempts in the tree record
   * - D2. A fixed target of 372 ps for the top's mean contradicts the
       partitions' pin arrival, and holding it would open the boundary skew
       to about 56 ps and take the earliest input margins to zero.
     - high
     - No fixed figure for the top. Its mean follows the pins plus the
       partition's model insertion, judged by the boundary skew and the
       budget table's earliest margins at both corners.
     - ``make check-flat`` (boundary skew and budget table), the clock tree
       table of the top
     - open: the pins arrive at 162.2 to 170.8 ps and the top's mean is 367.5 ps at SS (422.4 in release 1.6), 9.25 levels and 141 final-round hold buffers (10.27 and 193); the boundary skew is at most 26.4 ps at SS and 26.0 ps at FF, within the 40 ps window, but five groups' earliest margins at FF fell below release 1.6's; in ``signoff/pending``
   * - D3. Splitting a gated group by padding the ungated registers brings
       back release 1.6's regression.
     - moderate
     - Leaf gates up to ``ICGx8DC``; a group that must split drives two
       buffers and its gate is fed a level earlier, never padding the
       ungated registers.
     - the clock tree table (gate delays and slews, cells on ungated
       branches), sign-off's clock slew check
     - closed: every register sits at level 5; three groups are split; 92 cells serve ungated registers alone against 91; clock slew at most 56.9 ps at TT against sign-off's 60 ps
   * - D4. The bench item for release 1.6's survivor could pass with the
       fault in place, if the table already held its reset values before the
       reset.
     - moderate
     - The item writes both slot tables with values other than their reset
       values and makes them active, resets in mid-traffic and triggers with
       no write, and the next MTP is checked against the model.
     - the top bench's ``table_reset`` run, sign-off's mutants
     - closed: the run passes on the design and kills the survivor (top mutants 29 of 30, ``runs/mutants.rst``)
   * - D5. The model's agreement with flat timing had no tolerance, so
       nothing flagged the 11.1 ps ``scan_out`` offset.
     - low
     - Per port group at SS and FF, at most 5 ps optimistic and 10 ps
       pessimistic; ``check-model`` fails beyond that, with the limit stated
       once in the integration notes.
     - ``make check-model`` and ``check-model-fails``
     - closed: within the limits at both corners, and the check fails on its bad input; the 11.1 ps was the check's own reference register, not the model

Revision E
----------

The fast grade of revision E was reviewed once, before any layout, by a
reviewer who had not written the plan and read the requirements, the whole
plan and release 1.7's records. It found five faults, all taken into the
plan. The runs named below are the revision E runs of the fast grade record
(``runs/fast_grade.rst``) and release 1.8's run (``runs/release_1_8.rst``).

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
     - the budget table's fast column (*Partition port budgets*, Revision
       E), ``make check-budgets`` and ``check-budgets-fails``
     - closed: every fast budget lies in its window, the check fails on a
       slot request budget 60 ps below its nominal one, and flat timing
       meets both sets in every instance
   * - E2. The top's own run shows +48.7 ps and flat timing +41.9 ps on the
       same paths, so a top closed to zero in its own run at 750 ps leaves a
       path near -6.8 ps flat.
     - moderate
     - Flat timing at 750 ps judges the closure, the offset is traced, and
       the top is closed with a margin that covers it.
     - flat timing at 750 ps at SS and FF (``make check-flat
       FLAT_GRADE=fast``), the trace in the fast grade record
     - closed: 6.3 of the 6.8 ps is the flow's extraction against
       sign-off's, the rest the partitions' clock pins; the flow closes the
       top on its own extraction with a 10 ps margin, and flat timing gives
       +21.4 ps on the top's paths at 750 ps (+29.5 ps from release 1.8.1,
       where flat timing reads sign-off's extraction)
   * - E3. The fast power goals asked for less energy a word than the
       nominal ones, so a partition at its nominal logic goal would miss
       7.1 mW at 750 ps.
     - low
     - The fast goals are 16/15 of the nominal ones, rounded up: 16.0,
       7.15 and 8.86 mW.
     - power in the sign-off runs of all four configurations
     - closed: at 750 ps the partition takes 12.83 mW (logic 6.25 mW) and
       the top's own cells 7.31 mW, within 16.0, 7.15 and 8.86 mW; at
       800 ps 12.06, 5.86 and 6.85 mW, within 15.0, 6.7 and 8.3 mW
   * - E4. A fast-grade miss would take signed-off status from the grade
       that the product needs.
     - moderate
     - The grade is margin. The nominal configurations pass in full at
       every landing, release 1.8 is cut only when all four pass, and a
       fast miss stands pending under the fast configuration's name.
     - the verdicts of the release run
     - closed: SIGNOFF PASS for all four configurations in the release 1.8
       and 1.8.1 runs, and no fast-grade row in ``signoff/pending``
   * - E5. Revision E's first means, SLVT on the critical cones, broke
       revision C's rule that the SLVT share must not grow, and the nominal
       goals rested on no Vt swap.
     - moderate
     - The requirement's 35% cap replaces the rule for revision E, cones
       are swapped in steps with leakage at TT measured after each, and
       swapping stops before a nominal goal would be exceeded.
     - the SLVT share and leakage at TT of each step (``make leakage``),
       in the fast grade record
     - closed: SLVT 4.3% to 7.1% in the partition and 5.6% to 5.8% at the
       top, 0.003 mW more leakage at TT at each level
