Design plan
===========

The adapter takes DisplayPort traffic that a USB4 router has tunneled to it
and regenerates up to eight display streams on two DP OUT links, four MST
streams on each. It is built in ASAP7 and runs on one clock, ``clk``, at
1.25 GHz (800 ps), which is the UHBR20 lane rate at 16 bits per lane per
cycle. There is no other clock, because the router and PHY crossings live in
those blocks. Sign-off also holds a faster grade as margin (see Speed grades).

The design has two levels. The stream partition, ``dpoa_stream``, regenerates
one stream. It is hardened once and placed eight times, ``u_stream0`` to
``u_stream7``, in a single column from south to north. The top, ``dpoa_top``,
holds the transport demux on the west side of the column and the two link
assemblers on the east side. Streams 0 to 3 go to link 0 and sit in the south
half of the column, and streams 4 to 7 go to link 1 in the north half. In the
release 1.9 run a partition synthesizes to 10,548 cells and the top logic
outside the partitions to 7,263, about 92,000 cells in all with 32 SRAMs. That
is about half the estimate in the specification, 22,000 and 14,000, because
the data path is mostly wide registers and multiplexers rather than random
logic (*First synthesis and SDP_WORDS*). No logic was added to reach the
estimate. Layout figures of the partition in this plan come from the release
1.9 run, whose partition layout the release 1.9.1 and 1.10 runs rebuilt byte
for byte. The top's held places, clock and wire are those of the release 1.10
run (revision G); other figures of the top that the plan names from the
release 1.9 run describe that earlier layout.

Data crosses the die from west to east. A tunnel word enters at the router
port in the middle of the west edge. The demux checks its header, maps its
HopID to a stream and sends it down the column with a valid for that stream
only, and decodes configuration packets into register writes. In the
partition, video payload is packed into 64-bit stream words in the elastic
buffer, and MSA and SDP packets wait whole in the secondary store. Rate
recovery steers an NCO that paces the reads at the stream rate of the source.
The link assembler asks a partition for one word in each MTP slot that its
stream owns, frames the MTP, scrambles the lanes and drives a PHY port of four
16-bit lanes on the east edge.

Each partition accepts one 64-bit word per cycle, with no back-pressure, and
can send one word per cycle (80 Gbps each way). The behaviour at the ports and
registers of both levels, cycle by cycle, is specified in
*Ports, registers and behaviour*, and this plan does not repeat it.

Units
-----

.. table:: Units of the stream partition

   ====================  ====================================================
   Module                Job
   ====================  ====================================================
   ``stream_ingress``    parses tunnel packets by type, packs video payload
                         into stream words and flags a packet cut short
   ``stream_ebuf``       four ``sram_2p_128x64`` (512 words, interleaved by
                         the two low pointer bits), counts ``W`` and ``Rd``
   ``stream_sdp_store``  MSA and SDP packets in ``SDP_WORDS`` words of flops
   ``stream_dpll``       phase detector, PI filter with two multipliers
                         (``stream_mult``), 32-bit NCO and the credit counter
   ``stream_egress``     answers each slot request with a video word, a
                         secondary word, a marker or stuffing
   ``stream_regs``       enable, fill target, gains, alarm flags and mask
   ====================  ====================================================

At the top, ``xport_demux`` checks the HEC (``hec_check``), maps HopIDs to
streams, decodes configuration and holds the reset synchronizer. Each
``link_assembler`` (``u_link0`` and ``u_link1``) holds the slot tables, the
slot requests, the MTP framing and the four lane scramblers
(``lane_scrambler``) of one link.

SRAMs, clock gates and the reset synchronizer sit behind the wrappers
``sram_2p_128x64``, ``clock_gate`` and ``reset_sync``. The SRAM is the
two-port register file of the kit, ``fakeregfile_128x64``, with both ports on
``clk``.

Pipelines
---------

The pipelines are laid out along the data flow, and each stage is given with
the place where it stands on the die. Cycle 0 is the cycle in which a word is
on the input pins of the path (on the read side, the cycle of the read
enable), and cycle n is the cycle in which the named result is held in its
register.

Stream partition
~~~~~~~~~~~~~~~~

.. table:: Partition write side and loop

   ======  ==================================================================
   Cycle   Held in the register
   ======  ==================================================================
   1       tunnel word, in the input register at the west edge
   2       header and packet type decoded
   3       payload bytes compacted
   4       bytes merged with the residual, a whole stream word with its write
           address, at the SRAM row
   5       word held in the SRAM, ``W`` advanced
   6, 7    ``W`` carried east across the band north of the SRAM row (the east
           copy ``W_e``)
   8       ``e``, formed and saturated to 16 bits, in the east region
   9, 10   ``KP * e`` and ``KI * e``, each split over two stages
   11      ``I`` and the three-term sum ``S``
   12      NCO increment ``inc``
   ======  ==================================================================

The read side starts from the read enable, which is decided in the east region
in the same cycle as the NCO carry. The secondary store is read with the same
latency, which puts its answers in their slots.

.. table:: Partition read side

   ======  ==================================================================
   Cycle   Held in the register
   ======  ==================================================================
   0       read enable (a request meets a credit)
   1       SRAM read address, in the SRAM pin channels
   2       none, the SRAM access (218 ps in its typical-only view)
   3       read data, in the SRAM pin channels
   4       egress choice merged (video, secondary, marker or stuffing)
   5       output register, on the ``out_`` pins at the east edge
   ======  ==================================================================

The port registers are held to these places. The flow keeps the input and
configuration registers in a region at the west edge and the output registers
in one at the east edge, each beside the span of the pins that they serve
(Floorplan, Partition). In the release 1.9 layout every one of them stands 4.3
to 8.3 um from its edge. Release 1.8 left them to the placer, which put the
configuration registers 76 to 114 um from their pins, and the partition's
worst setup path was then ``cfg_data[1]`` into its register.

Top
~~~

The demux has four stages in the west strip. R1 takes the router word at the
middle of the west edge (cycle 1), and R2 holds it once more beside R1 with
its HEC result, while the HopID is looked up and a configuration entry decoded
(cycle 2). R3 makes one copy for each half of the column (cycle 3), and R4 one
copy for each pair of partitions, which drives the ``in_`` and ``cfg_`` pins
of both (cycle 4). R4 stands at the channel between its pair, so that every
partition sees about the same wire from R4. Each R3 stands just past the R4 of
the inner pair of its half on the way to the outer one: its held box abuts the
box of that R4 on the side away from R2 (revision G). Positions run north from
the south edge of ``u_stream0``, where partition k has its pins at
30.2 + 70.7k um and the channel above it its middle at 65.6 + 70.7k um. R2
stands at the middle channel (277.7 um), the R4 copies at 65.6, 207.0, 348.4
and 489.8 um, and the R3 copies at 190.8 and 364.6 um, one held box of
16.2 um from the middle of the inner R4's channel. R2 to R3 is then about
87 um, R3 to the inner R4 about 16 um and R3 to the outer R4 about 125 um,
the longest demux wire of a cycle, against 141 um from R2 to R3 when R3 stood
at the middle of its half (revision F, release 1.9.1). The flow holds each
R3 within 8 um of its place and each R4 within 3.5 um, so that the mean
centre of its 64 data registers stays within 4 um of the channel middle and
both of its pin wires stay between about 31 and 40 um. In boxes of 8 um the
placer drew those means 5.1 to 5.5 um towards R3, as it had in release 1.9.1.
In release 1.8 the placer had R3 and R4 near the middle of the column, 181
and 175 um from the pins of ``u_stream0`` and ``u_stream7``, and the end
instances set the input budgets of all eight.

In revision F each R3 stood about 61 um past the R4 of the inner pair of its
half, and the bits for that pair ran from R2 past their R4 to R3 and back:
the demux's R2 to R3 buses carried 23,118 um. At the revision G places they
carry 13,897 um (*Release 1.10 run*, The top's wire by net group). R3 now
stands beside a partition and not in a channel, so the configuration write to
the assemblers crosses the column in the inner pair's channel and runs back
along the east strip (Floorplan, Top).

In each link assembler the request stage reads the active slot table and
raises ``out_req`` of the slot owner ahead of the output by the fixed response
time of the partition. The answer then passes five stages in the east strip:
the pair register, which takes the words of both partitions of a pair, the
slot multiplexer, framing, the scrambler and the output register. The pair
register stands at the middle of the ``out_`` pins of the partition of its
pair that is nearer to the link's slot multiplexer (``u_stream1``,
``u_stream2``, ``u_stream5`` and ``u_stream6``, at 100.9, 171.6, 383.7 and
454.4 um), held within 8 um, so that it takes that partition's words over a
few um and the farther partition's over about 71 to 79 um, and then has a
short way to the slot multiplexer. In revision F it stood at the channel
between its pair, 23 to 39 um past the nearer partition's outputs, and the
pair registers to the slot multiplexers carried 18,467 um; at the revision G
places they carry 11,027 um. The last four stages are planned at the middle
of the half beside the PHY port, and the flow holds them to the assembler's
strip only.

Fixed latencies
---------------

The four fixed latencies of the specification, upper bounds without
contention, follow from these stages. The router port reaches the partition
input in 4 cycles (R1 to R4), the partition input reaches the NCO increment
that it affects in 12, the read enable reaches the east edge in 5, and the
partition output reaches the PHY port in 5. The NCO accumulates in one cycle
on top of the 12. The unit benches of the demux and the assembler show the two
top paths. Because the internal points of the partition are not visible at its
pins, its ``latency`` run shows the middle two through their effect on
``out_``, along the trace in *Ports, registers and behaviour* (Latency trace),
and an extra stage on either path moves the word and fails the run.

Rate recovery
-------------

Rate recovery is a digital PLL. The NCO adds its 32-bit increment in every
cycle, and each carry out is one credit, a word owed to the link. The
increment is a feed-forward term from the timestamp of the source plus the
output of a PI filter on the phase error of the buffer. The registers and
their update rules are in *Ports, registers and behaviour* (Rate recovery).

Feed-forward
~~~~~~~~~~~~

A timestamp packet carries ``M``, the count of stream words at the source over
the last 2^15 link cycles (as Mvid does for Nvid = 32768). A rate of r = M /
2^15 words per cycle needs an increment of r x 2^32, and the feed-forward term
is therefore M x 2^17 (``M << 17``). For example, a 4K stream at 60 Hz with 24
bits per pixel (594 MHz pixel clock) makes 222.75 million words per second.
That is 0.178 words per link cycle, which makes M about 5,839 and ``base``
about 7.65 x 10^8. At full rate, M = 2^15 gives a term of 2^32, which is one
more than the register holds, so ``base`` saturates at 2^32 - 1. Because M is
a whole number, the term can be off by up to 2^-15 words per cycle, and the PI
loop removes that.

PI loop
~~~~~~~

In the phase error ``e = W_e - R - FILL_TARGET``, ``R`` counts the credits
made at the east side, whether they have been served or still wait in the
credit counter. Slot timing on the link therefore does not disturb the loop,
and the fill settles at the target.

One word of fill error changes the rate by KP / 2^32 words per cycle. For
example, ``KP`` = 2^20 gives 2^-12 words per cycle for each word of error, so
the proportional term alone pulls the fill back with a time constant of 2^32 /
KP = 4,096 cycles (3.3 us). That is far longer than the 12-cycle delay through
the pipeline, which therefore costs the loop little phase.

Saturation and the integrator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sum ``S`` saturates to 0 and 2^32 - 1 before it becomes ``inc``, because a
negative sum at start-up would otherwise read as almost full rate, and a sum
above 2^32 near full rate would wrap to a tiny increment. Outside acquisition,
``I`` is held only while ``KI*e`` would push ``S`` further past a limit that
it has reached. A plain hold whenever ``S`` is saturated is not enough. If the
sum saturates high while the fill is falling, ``I`` would be held although
``KI*e`` is negative, and the loop could stay at full speed for good.

The rule also bounds ``I``, which sets its width. ``KP*e`` and ``KI*e`` are
each below 2^47 in size, because a 32-bit unsigned gain is multiplied by a
16-bit signed error. ``I`` can rise only in a cycle in which the registered
``S`` is at most 2^32 - 1, which needs ``I`` below 2^32 + 2^47 one cycle
earlier. After ``I`` first passes 2^32 + 2^47 it can therefore take at most
one more step up, and it stays below 2^32 + 3 x 2^47, which is less than 2^49.
The negative side is the same. A 50-bit signed ``I`` therefore cannot
overflow, and ``S`` fits in 52 bits.

Acquisition
~~~~~~~~~~~

The loop starts in acquisition at reset, when the stream is enabled, and after
an underflow. It makes no credits, and the buffer fills from the input with no
video reads, until the fill seen at the east side first reaches the fill
target. For the 4K stream above and the reset fill target of 256, that takes
about 1,440 cycles (1.2 us). A timestamp that has arrived by then has already
set ``base``. One that arrives later steps ``base``, and the directional rule
keeps ``I`` from locking the sum at a limit.

Credits
~~~~~~~

A slot request reads a video word when there is a credit, the carry of the
same cycle included, and the buffer is not empty. The 32-bit carry must
therefore reach the read enable within the period, through a fast adder.

The credit counter ``C`` has 6 bits and holds up to 63 credits. DP MST gives a
stream one contiguous run of n slots in the 64-slot MTP. At a rate near n/64
words per cycle, the stream earns up to n(64 - n)/64 credits in the gap
between its runs, which is largest at n = 32, with 16 credits. A secondary
packet of k words takes k + 2 requests of the stream (its words and two
markers) while video credits wait. The store holds at most four packets, which
can leave back to back and add up to ``SDP_WORDS`` + 8. At the largest
accepted ``SDP_WORDS`` of 24 the worst case is 16 + 24 + 8 = 48 credits (42
with a single packet), below 63 across the whole accepted range.

Waiting credits drain only in slots that the video of the stream does not
need. The allocation must therefore give a stream slightly more than its video
rate. A stream at 0.49 words per cycle on 32 slots, for example, has 0.64
spare slots in each MTP. A carry that finds ``C`` full is dropped and is not
counted in ``R``, because counting it would hide the missing read from the
loop while the fill grows.

Secondary data
~~~~~~~~~~~~~~

An MSA or SDP packet is stored whole with the video write count as its tag,
and it is sent between start and end markers once the reads reach its tag,
because a DP sink takes a packet whole and after the video that came before
it. The assembler passes the markers on ``phyN_ctrl`` unscrambled.

``SDP_WORDS``, the number of 64-bit words in the store, moves the partition
size more than any other choice, and the specification accepts 8 to 24. Each
word is 64 flip-flops with its share of the read multiplexer. The design uses
24 words (1,536 flip-flops), the value that came nearest the cell estimate
(*First synthesis and SDP_WORDS*). The store then holds four 5-word packets
(such as HDR metadata) at once, one in each of its packet slots.

Floorplan
---------

Partition
~~~~~~~~~

The partition core was derived at RTL freeze from the frozen netlist and the
growth that the routed layouts had shown. The floorplan stage takes it as
fixed dimensions, because the top, its channels and its supply crossings are
built around it.

.. table:: Partition outline at RTL freeze

   =========================  ========================================  =====
   Item                       Basis                                     um2
   =========================  ========================================  =====
   standard cells             10,628 cells as synthesized               1,778
   scan swap                  3,385 flip-flops, 0.073 um2 each (SDFHx1  247
                              against DFFHQNx1)
   growth                     12.2% of cells and swap, measured         247
   SRAMs                      4 x 8.36 x 33.6 um                        1,124
   placed area after routing                                            3,396
   core at 54% utilization    3,396 / 0.54                              6,289
   =========================  ========================================  =====

The growth covers the clock tree, the repair and hold buffers and the tap
cells. It is the mean of the routed layouts stream-4, stream-7 and stream-8,
whose cells and taps came to 1.11 to 1.14 times the synthesized and swapped
area (*Port rebudget and partition utilization*). At the 2:1 aspect of the
specification the core would be 112.1 x 56.1 um. The height is rounded up to
26 rows of 2.16 um, which keeps the SRAM pins on their track grid, and the
width to 260 groups of eight sites, which gives a core of 112.32 x 56.16 um
(6,308 um2). With a 2.16 um margin on each side the die is 116.64 x 60.48 um,
7,054 um2, and its long side runs east to west.

The routed core must stay within a point of 54%. In layout stream-12 the cells
grew from 51.8% after placement to 53.7% after routing, by a factor of 1.037.
At that factor a partition placed at 51% to 53% lands at 53% to 55% after
routing. The floorplan check holds the placed partition to the first band and
the routed one to the second. A netlist that leaves the band, for example
after ``SDP_WORDS`` is changed, needs a new outline and a new top.

The four SRAMs stand in one row, centred and flush with the south edge. The
SRAM of the kit has all its signal pins on its west side on M4. We therefore
place the four as two facing pairs, the west one of each pair mirrored, with
an 8 um pin channel between them. The pairs abut back to back. The row is
2 x (8.36 + 8 + 8.36) = 49.4 um wide, which leaves a west and an east region
of about 31 um in the 112.3 um core. The band north of the row is
56.2 - 33.6 = 22.6 um tall and carries ``W`` and the timestamp east.

The port registers stand in two placement regions. The west region holds the
67 input and 39 configuration registers and the east region the 68 output
registers. Each reaches 9 um in from the die edge and spans all the data pins
of its edge, widened by 1 um each way and rounded out to whole rows, which
gives y 19.98 to 40.50 um on both edges. A lane of 1.5 um between a region and
the core edge stays free for the port buffers, which sit between the pin and
the register. The ``in_`` pins lie at y 35.5 to 39.5 um and the ``cfg_`` pins
at 21.0 to 34.8 um, so one region serves both groups. On the east edge the
outputs lie at 21.0 to 25.0 um and ``out_req`` at 39.5 um. A region only as
tall as one group's pins would hardly hold it. The 67 input registers take
24.4 um2 as SDFHx1, and beside their 4 um of pins, widened by 1 um each way,
the region would be 5.3 x 6.0 um and 77% full before any buffer joined it.
Inside the region the placer puts each group beside its own pins. In the
release 1.9 layout the input registers stand at y 32.5 to 40.4 um, the
configuration registers at 20.1 to 33.9 um and the output registers at 20.1 to
27.9 um. The west region of 5.3 x 20.5 um is then 50% full with its registers
and the buffers that joined it, and the east one 23%.

The regions hold the registers of the tunnel data, configuration and stream
output ports, as revision F asks. The register behind ``out_req``
(``u_egress.req_q``) and the alarm register are not held. In the release 1.9
layout ``req_q`` stands 63 um from the east edge, beside the loop, and its
input keeps its own budget (*Partition port budgets*).

Outside the port regions the placer is free, and it moves whole units from
one layout to the next. In the revision E layouts it put the loop in the east
region (*Fast grade: closing 750 ps*). In the release 1.9 layout it puts the
loop and the register block west of the SRAM row, the secondary store north
of the east half of the row and past its east end, and the egress at the east
edge
(``make unit-places``). The pipeline tables above put the loop in the east
region, and in this layout it stands west of the row instead. The NCO carry
then reaches the read enable (``u_ebuf.rd_en_q``) with 165.3 ps of setup slack
at SS at 800 ps in the partition sign-off of the release 1.9 run. We hold no
unit to a region, since the loop's multiplier cones close at 750 ps on the
placer's own choice, and a region that does not match its data flow would cost
slack that no run has measured.

Top
~~~

The eight partitions stack north to south in one column, none flipped, with
``u_stream0`` at the south. We give the channels 10 um and round the pitch up
until the partitions stand where the M4 and M6 track grids meet, which keeps
their pins on the top-level tracks. In the release 1.9 run the pitch is then
70.7 um and each channel 10.2 um, within the specification's 12 um, and the
floorplan stage gives a core of 143.0 x 557.3 um. The demux takes a west strip
of about 12 um and the assemblers an east strip of about 14 um. The strips are
sized by the buses they carry, not by cell area. The top logic as first
synthesized (7,300 cells, 1,172 um2 of standard cells) takes about 1,550 um2
once placed with its scan swap, and the two strips offer about 15,000 um2.

The router port and ``clk`` enter at the middle of the west edge, and each PHY
port leaves at the middle of its half on the east edge. The flow holds each
unit to its strip and the copies of R3 and R4 and the pair registers to their
channels (below). The partition routes on M1 to M6 and the top on M1 to M7,
and top-level signals may cross the partitions on M7.

Each unit is held to its strip by a placement region, the demux to the west
strip, ``u_link0`` to the south half of the east strip and ``u_link1`` to the
north half, split at the row nearest the middle of the channel between
``u_stream3`` and ``u_stream4``. Without the regions the placer draws the slot
tables towards the demux, because the write side of a table has more nets than
its read side, and the table read of the request stage then crosses the column
and back in each cycle
(*Top: units held to their strips, hold padded to the margin*). Each region
leaves a 1.5 um lane free along both long sides of its strip for the port
buffers, the clock trunk and buffers on nets towards the partition pins. A
buffer that the flow adds inside a region, or one that connects only the cells
of one unit, joins the region of that unit. The channels then carry only
buffers on nets that cross the column, such as the clock and the scan enable.

Each copy of R3 and R4 and each pair register has a region of its own, as
wide as its unit's region (8.0 um in the west strip and 10.3 um in the east
strip, the strip less its lanes). A box spans 8 um south to 8 um north of its
place rounded out to whole rows, 16.2 to 16.5 um tall, except those of the R4
copies, which span 3.5 um each way (7.3 um). A box that abuts another, as each
R3 box abuts its inner R4's, takes the edge that an 8 um box of that R4 would
have, so the R3 boxes span 182.7 to 198.9 um and 356.3 to 372.5 um from the
south edge of ``u_stream0``. The unit's region is the strip less these boxes.
The settings give each place as the channel above a partition (``chN``), the
middle of a partition's ``out_`` pins (``out:u_streamN``) or the side of an
earlier box (``south:NAME``, ``north:NAME``), so that the floorplan reads the
places from the partitions and their pins. In the release 1.10 layout the R3
boxes are 24 to 25% full, the R4 boxes 49 to 51% and the pair register boxes
20 to 22%, counting the cells that stand in them; the pair boxes hold 63 to
66 hold buffers each, on the nearer partition's short ``out_`` paths, and the
R3 and R4 boxes three in all (``make unit-places``).

The floorplan check reads each place from the floorplan as well: a channel's
middle from the partitions' boxes, the middle of a partition's ``out_`` pins
from its pins, and an R3 copy's place one held box beyond the middle of its
inner R4's channel. It holds every register of a stage within 10 um of its
place along the column and the mean centre of each R4 copy's data registers
within 4 um of its channel middle, and it fails on a bad input of each kind:
an R3, an R4 and a pair register off their places, and the data registers of
an R4 copy 5 um off their channel middle.

The configuration write from the demux is the only assembler path that crosses
the column. It leaves R3 and is registered in the assembler in the next cycle.
With R3 beside a partition it has 182.5 and 165.3 ps of setup slack at SS at
750 ps in the release 1.10 layout, south and north (300 ps at 800 ps in layout
top-12, with R3 in a channel).

Pins
~~~~

The ``in_`` and ``cfg_`` pins of the partition sit at the middle of its west
edge and its ``out_`` pins at the middle of its east edge. Pins are placed on
every second track of M4 (0.096 um) and M6 (0.128 um), half on each layer, on
the west and east edges of the built dies.

.. table:: Pins against edge lengths

   ======================  ========  =================================  ======
   Edge                    Length    Pins                               Span
   ======================  ========  =================================  ======
   partition west          60.48 um  118 (``in_`` 67, ``cfg_`` 39,      7.6 um
                                     ``scan_`` 9, ``clk``, ``rst_n``,
                                     ``alarm``)
   partition east          60.48 um  69 (``out_data`` and its four      4.4 um
                                     flags 68, ``out_req``)
   top west, router group  561.6 um  69 (``rtr_`` 68, ``clk``)          4.4 um
   top west, other pins    561.6 um  84 (``scan_`` 73, ``irq`` 10,      5.4 um
                                     ``rst_n``)
   top east, a PHY port    280.8 um  68                                 4.4 um
   ======================  ========  =================================  ======

Each group uses a small part of its edge and can stay at its middle, as the
floorplan needs.

Clocking
--------

Partition
~~~~~~~~~

The partition clock pin is at the middle of the west edge. A ``BUFx12f``
beside the pin, the entry buffer, drives the trunk to the tree near the middle
of the partition and the branches of the register files. Because the pin net
is then short, the driver that the constraints put on each input (``BUFx4``)
sees no long wire. The tree is built on the net of the entry buffer alone,
with leaves of about 28 registers, and a register, gated or not, sits five
cells from the pin. In the release 1.9 run that holds for 3,311 of the 3,419
registers. The other 108, ungated registers that stand near the root, sit one
cell deeper, behind two buffers that the tree builder added to balance their
short branch. The mean insertion of the registers is 214.7 ps at SS and
124.5 ps at FF (the final report of the partition), and 216.2 and 125.8 ps on
the sign-off extraction. *Clock trees by branch* shows the tree, and the run
record *Release 1.9.1 run* traces the deeper branch. Timing repair is kept
off the clock tree nets of both levels, because its last setup steps otherwise
buffer a leaf wire and move the clock of a register.

The register file clock pins are taken from an early branch, ahead of the
registers that drive the register file inputs. The register file hold time is
50 ps, and 55 ps with the 10% derate that its typical-only view needs. Without
the advance, each of the 576 register file inputs of a partition would need
about five hold buffers. The advance shrinks at FF while the register file
hold does not, so we specify it at FF, between 45 and 55 ps (about 85 ps at
SS). The low end is the register file hold, and each picosecond above the high
end is added to the register insertion for nothing. The remaining 10 ps of
hold, plus the 8 ps hold uncertainty, must come from the launching register
and its wire. To keep that hold, the registers that drive register file pins
are kept off SLVT, whose clock-to-output is the shortest.

Each register file is fed by a separate buffer on the entry buffer net, at the
north end of its pin channel, and each of its two ports is clocked through a
gate beside that buffer (an ``ICGx8DC``, about 32 ps at SS on the 25 fF pin in
the release 1.9 run). The buffers are joined after the tree is built, because
the tree builder would otherwise balance them with the registers, and they
take the fastest sizes that keep the advance within the band. The register
file pins are reached through three cells, at 121.0 to 123.7 ps at SS in the
release 1.9 run. The enable of each gate is launched from the ordinary tree,
later than its clock, which makes its hold easy.

The tree has four targets at the partition level. The mean insertion of the
registers must be at most 217 ps at SS (the release 1.5 figure), the register
file clock pins must be reached within 110 ps at SS, and the advance must stay
between 45 and 55 ps at FF with no negative hold at the register file inputs.
The tree is balanced to about 30 ps among the registers at all corners to keep
the port registers within the skew that sign-off allows them (5% of the
period). The skew target is the release 1.6 skew, 15.0 ps at SS and 12.0 ps at
FF. The release 1.9 run misses the pin and skew targets
(*Integration notes*, Status and open items).

The clock gates of the logic (see Power, Clock gating) are the leaf drivers of
their groups. Each stands at the centroid of its registers, takes the smallest
size whose registers see a clock slew of at most 50 ps at SS on estimated
wires, and drives them with no buffer behind it. A gated register then sees as
many cells as an ungated one. The tree builder feeds a gate early by the time
behind it. A group that even an ``ICGx8DC`` leaves above 75 ps (the store read
data and a write pair group, 64 to 71 registers) is halved along its longer
side, and its gate, fed a level earlier, drives a buffer at the centroid of
each half. No ungated register is padded to match. The two write pair groups
are always halved, whatever their slew, so that the register file advance is
measured against one structure.

Top
~~~

At the top, ``clk`` enters beside the router port. A trunk from a ``BUFx16f``
root runs 280 um north and south in the west strip and reaches the east strip
through the middle channel. Each partition ``clk`` pin is fed earlier than the
top registers by the partition insertion delay, which is taken from the
partition timing model. The registers on both sides of a boundary then see the
same clock arrival. The top insertion therefore has no fixed figure, and it is
judged by the boundary skew, within 5% of the period, and by the earliest port
budget margins at both corners. In the release 1.10 run the pins are fed at
177 to 185 ps at SS and the top registers clock at 385.0 ps on average, on the
sign-off extraction (the latency report of the views). The final report of the
top's flow, on the router's own extraction, gives 172 to 179 ps and 381.7 ps,
because that extraction reads less capacitance on the trunk's long M7 wires
(*Release 1.9.1 run*).

The tree is estimated on M5 from the clock tree stage on, and its trunk, the
nets of the tree that reach no register's or macro's clock pin, is routed on
M5 to M7 to match. The tree's cells are held in place while the clock tree,
global route and ECO stages repair, and the legalizer gets them back after
each repair. Without both, the router put the trunk on M3 and the first repair
at global route placed tree cells again up to 138 um away, and two layouts
whose boxes differed by 1.62 um clocked their registers 269 and 372 ps apart
at global route (*Release 1.10 run*, The top's clock at global route). The
clock tree and global route stages write the tree by net, and the global route
stage the register clock spread of both stages side by side.

Port budgets
~~~~~~~~~~~~

The top port budgets are the specification's. Router inputs arrive 440 ps into
the cycle, because the router core sits across the die. That leaves
800 - 440 - 25 = 335 ps from the pin to R1 after the setup uncertainty. PHY
outputs must leave 320 ps for the PHYs that abut the east edge, and the output
register has the other 455 ps. The other top ports are ours, and take half the
period outside in the ``func`` mode (400 ps) and 4 ns in the ``shift`` mode.

The partition budgets are ours, and one constraint set must hold in all eight
placed contexts. The first set gave all partition ports 40% of the period
outside, 320 ps, which leaves 455 ps inside after the 25 ps setup uncertainty.
That is far more than the partition needs, because each port meets a register
with at most a single gate on the way (the ``alarm`` OR of the flags, and the
reset gating of the input strobes), and the registers were planned at the
pins. After the first flat timing with extracted parasitics of both levels,
the port groups were set once more from the outside delay that they actually
see, worst over the eight instances. *Partition port budgets* gives the rule,
the budget of each group and its worst flat slack before and after with the
reason for each change, and how the top flow is held to the budgets. Flat
timing checks each port in all eight instances against its budget at both
corners.

Power
-----

Grid and IR drop
~~~~~~~~~~~~~~~~

The partition grid has rails on M1 and M2, M5 straps 0.12 um wide every 2.7 um
(every 1.08 um over the SRAMs, whose M4 supply pins they cross), and M6 straps
0.288 um wide every 5.4 um, eleven a rail, which are the supply pins of the
partition. The top logic has the same rails and M5 and M6 straps over its
rows. Over the whole die, M7 straps 0.544 um wide, a pair every 12.5 um, cross
the M6 pins of the partitions and the M6 straps of the top and join them with
V6 arrays at a 0.078 um cut pitch, and each partition is fed at 99 crossings a
rail. Above them, M8 and M9 straps 2 um wide, a pair every 6.25 um, form the
mesh, and the M9 straps are the supply pins of the top.

The grid is fed from bumps 50 um apart on each rail, 33 a rail in eleven rows
over the 561.6 um die. We model each bump as three points along the M9 strap
under its 16 um pad. Static IR drop is limited to 3% per rail. Because the
drops of the two levels add, the limit is shared out as 1% inside the
partition and 2% at the top, which carries the current of all eight
partitions. The specification assumes 1.5 mW per SRAM, 6 mW for the four in a
partition.

Power targets
~~~~~~~~~~~~~

Power is the sign-off figure for the workload run of the testbench, in the
functional mode at the typical corner with extracted parasitics, at the clock
of the grade and with a word in and a word out in every cycle.

.. table::

   ===============================  ========  ========
   Goal                             800 ps    750 ps
   ===============================  ========  ========
   partition                        15.0 mW   16.0 mW
   partition logic                  6.7 mW    7.15 mW
   top logic                        8.3 mW    8.86 mW
   ===============================  ========  ========

The partition is counted with its register files at their Liberty figure,
which is an estimate because the register file view of the kit has no layout
and a typical-only timing view. Partition logic is the partition less the
register files. Top logic is the top less its partitions, which enter the top
run at the power of the partition run. The fast goals are the nominal ones at
the same energy per word, 16/15 of them rounded up. Because leakage does not
scale with the clock, a layout that meets the nominal goals meets these too.
No cell changes its threshold voltage for power, because leakage is a few
percent of the partition power. Our IR check judges both levels at the power
from their runs and, beside it, at 1.5 mW per register file. Both cases must
meet the shares of the two levels and the 3% in all.

Clock gating
~~~~~~~~~~~~

The register file view of the kit charges 1.345 pJ on each edge of a port
clock whether the port is enabled or not. An ungated register file drew 6.87
mW on the workload run in release 1.5, and a gated one 1.55 mW in release 1.6
(*Power of revision C*). ``sram_2p_128x64`` therefore clocks each port through
a ``clock_gate``, enabled by the register that drives ``wen_in`` or ``ren_in``
of the port, so the latch of the gate sees a flop output and the gate adds no
function. With words interleaved over the four banks, a port of a bank runs on
at most a quarter of the cycles at one word per cycle. The read data holds in
the macro between reads, which is all that the read data registers take. In
the release 1.9 run the four register files draw about 6.2 mW (11.85 mW for
the partition less 5.65 mW for its logic), close to the 1.5 mW each that the
specification assumes for IR drop.

In the logic, a register group of eight or more bits that loads on fewer than
about half of the workload cycles and has one enable gets a ``clock_gate``.
Busier groups keep the plain clock, because the gate and its latch cost more
than they save, and so do the error, products, sum and NCO of the loop. The
enable of a gate comes from a register or a short function of one, because the
gate latch must settle in the low phase before the edge. A group with a reset
value has the registered reset in its enable, and a reset then clocks it
whether or not a write comes. That reset is ``srst`` (``rst_q`` or a disabled
stream) on the partition data path, ``rst_q`` alone for the partition register
block, whose settings survive a disable, and the registered reset of the unit
at the top. A group without a reset value that is only read under a state flag
(the count and pointer of the secondary sender, read only while its
``sending`` flag is set) keeps that flag on the plain clock and with its
reset.

The partition logic has 74 gates (24 on its data path and register block, 48
on the half words of the secondary store and 2 on the loop gains), and the top
has 11 on its HopID table, slot tables, MTP counts and pair capture registers.
*Power of revision C* lists the gates with their registers, duty and saving.

The capture registers of a pair load only in the slots that the pair owns and
hold their last word in the others. The slot multiplexer and the framer
therefore take the owner of a slot, and whether it is owned, from the delay
line of the request stage and not from a pair register. An unowned slot then
still becomes stuffing. R3 and R4 of the demux keep the plain clock. R3 loads
on about half of the cycles, and a gated R4 would hold the ``in_`` pins of a
partition at their last value between its words, which the partition ignores
but the mutant check, which cuts the partitions out, cannot prove.

Scan
----

Flip-flops are swapped for scan flops after the floorplan and stitched by
location after a first placement, at both levels. The partition has four
chains on ``scan_in`` and ``scan_out``, of 854 or 855 flip-flops in the
release 1.9 run, its 20 spare flops included. Each chain begins and ends at
a flop on the plain clock, because the partition timing model leaves clock
gate delay out of the scan port arcs. The top passes the 32 partition chains
to its ``scan_in`` and ``scan_out`` bits 0 to 31 (4N to 4N+3 for partition N)
and has four chains for the top logic on bits 32 to 35. Shift runs at 100 MHz
in the ``shift`` mode. Clock gates are ICG cells of the kit behind
``clock_gate``. Their test enable on ``scan_en`` runs all gated clocks during
shift, the register file clocks included.

The scan inputs are the one exception to a full timing check. Because the scan
flop of the kit keeps setup and hold arcs on SI that do not depend on SE,
holding ``scan_en`` low by case analysis does not remove them. In the
functional mode SI is never selected, and the partition takes no setup check
from ``scan_in``. Its hold check stays, and the shift mode times the whole
path. Both benches assert that ``scan_en`` stays low in all functional runs.

Reset
-----

At the top, ``rst_n`` may change at any time and passes a two-stage
synchronizer in the demux, whose output is also ``rtr_ready``. The reset then
follows the data through the R3 and R4 copies to the partitions and the
assemblers. The first accepted router word therefore reaches a partition after
the partition is out of reset. In the partition, ``rst_n`` gates the input
strobes directly, and the rest of the logic is reset from it registered once.
Disabling a stream resets the data path behind the input register but not the
configuration registers and alarm flags, and the stream starts again empty and
in acquisition. Resets behind the synchronizer are synchronous, because no
scan flop of the kit has an asynchronous reset.
*Ports, registers and behaviour* gives the behaviour of each reset and the
minimum reset of 16 cycles with its derivation (Reset under both levels, and
Stream enable).

Spare cells
-----------

Both levels carry spare cells, clusters of unused gates and scan flops, placed
and powered, that a metal-only change can wire into the logic. The mix of a
full cluster is sized from ECO 1, the alarm mask change
(*ECO 1: alarm mask on the routed partition*), which took 27 cells (22 gates,
four flops and a buffer that isolated the new loads). Mapped by hand onto the
kinds of cell that a cluster holds, its 22 gates become 33 spare gates.

.. table:: ECO 1 mapped onto spare cells

   ============================  =====================================  ======
   ECO 1 gates                   Spare cells                            Count
   ============================  =====================================  ======
   8 INVx1, 1 BUFx2, 1 NAND2x1   the same                               10
   4 OAI22x1                     the same                               4
   4 OR2x2                       NOR2 and INV each                      8
   AND3x1                        NAND3 and INV                          2
   AO221x1                       AOI22, INV and NAND2                   3
   AO32x1                        NAND3 and two NAND2                    3
   OR5x1                         NOR3, NOR2 and NAND2                   3
   22 gates and 4 flops          14 INV, 1 BUF, 5 NAND2, 5 NOR2, 2      33
                                 NAND3, 1 NOR3, 1 AOI22, 4 OAI22 and 4  and 4
                                 scan flops
   ============================  =====================================  ======

Two neighbouring full clusters hold all of it, with their NAND3 and OAI22 used
up. The small cluster serves a change of a few gates at one register stage,
such as a qualified valid. The gates and flops are LVT, as most of the logic
is, the ties are RVT, and no spare is SLVT. The x1 gates are the smallest that
the platform allows.

.. table:: Spare clusters

   ==================  =====  =====  ==============  ============
   Cell                Full   Small  Width (um)      Area (um2)
   ==================  =====  =====  ==============  ============
   INVx1               8      2      1.296, 0.324    0.350, 0.087
   BUFx2               1             0.270           0.073
   NAND2x1, NOR2x1     4 + 4  1 + 1  2.592, 0.648    0.700, 0.175
   NAND3x1, NOR3x1     1 + 1         1.188           0.321
   AOI21x1, OAI21x1    1 + 1         0.864           0.233
   AOI22x1, OAI22x1    1 + 2  1 + 0  1.620, 0.540    0.437, 0.146
   XOR2x1, XNOR2x1     1 + 1         1.296           0.350
   SDFHx1 (scan flop)  4      1      5.400, 1.350    1.458, 0.365
   TIELOx1 (tie)       2      1      0.324, 0.162    0.087, 0.044
   cluster             32     7      14.850, 3.024   4.010, 0.816
   ==================  =====  =====  ==============  ============

The partition has one full cluster for each of its five units: the register
block, the loop, the ingress, the secondary store and the egress. The placer
moves units between layouts (Floorplan, Partition), so a cluster at a fixed
point ends up far from the unit that it is named for. In release 1.8 four of
the five had no register of their unit within 10 um, and the loop's cluster
stood 62 um from the nearest loop register. The clusters therefore follow
their units. Global placement runs first, and each cluster then goes to the
register of its unit that has the most other registers of the unit within
5 um, not counting the port registers held at the edges. The legalizer moves
the cells under the cluster aside. We chose this over holding each unit to a
region of the plan, which would take the placer's freedom on the loop's
timing (Floorplan, Partition).

At the top, the demux has a full cluster beside R1 and R2 in the west strip
and a small one at each of the six held copies of R3 and R4. Each link
assembler has two full clusters in its half of the east strip, near its PHY
port, at the 30% and 70% points of the span over which release 1.3 spread its
logic. They stand among the assembler's own registers, and the one nearer the
middle of the column stands at the edge of the box of the inner pair register
(0.5 um beyond it in ``u_link0`` and at it in ``u_link1``). A small one stands
at the pair registers of the outer pair. The small clusters of R3 and of the
outer pair registers are placed at the middle of their stage's box and move
with it, so each small cluster stands among the registers that it serves. The small clusters
serve a change in front of the partition pins. In the first placement
with spares, when the demux had clusters only beside R1 and R2, a gate in
front of the pins of ``u_stream0`` would have been built 188 um from R4 and
back, some 450 ps at SS, far beyond the input budget (*Design review*,
Revision B). No kept layout holds that placement. The *Integration notes*
(Spare cells) give how far the clusters stand from their registers in the
release 1.9 layout.

.. table:: Spare clusters at each level

   =========  ============================================  =====  ====  =====
   Level      Clusters (point packed around, um)            Cells  um2   Share
   =========  ============================================  =====  ====  =====
   partition  register block (26.7, 29.7), loop (22.8,      160    20.0  1.3%
              46.6), ingress (40.0, 42.4), secondary store
              (71.6, 47.6), egress (105.9, 18.0), all
              full, as placed in release 1.9
   top        demux R1 and R2 (7.7, 279.8) full, R3 and R4  216    26.6  1.9%
              at 67.9, 138.5, 209.2, 350.5, 421.2 and
              491.8 small, each assembler full at 140.9
              and 182.6 (link 0) or 377.6 and 419.6 (link
              1) and small at 67.9 (link 0) or 491.8 (link
              1), all at x = 7.7 and 138.5
   =========  ============================================  =====  ====  =====

The shares are taken against the placed cells of release 1.3 (12,496 and
11,185, *Release 1.4 run*), and lie within the 1 to 2% that such blocks
usually keep. In the fixed partition core of 6,308 um2 the spares add 0.3
points of utilization, and the routed partition stays at about 54% and keeps
its outline.

The stage ``spares`` runs after the scan swap and before the timing-driven
global placement. It makes every cluster and places those of the top, so that
the placer works round them. It packs a cluster into rows of at most 5.4 um
around its point, clear of keep-outs, channels and lanes, and places the
spares FIRM. The partition's clusters are packed in the same way at the end of
global placement, where their units stand, clear of the port regions too. The
gates and ties are also marked untouchable to keep repair from resizing them
or splitting their tie nets. The flops are not, because the tree builder will
not take an untouchable sink.

Each spare input is tied low by a tie cell in its cluster. A full cluster has
two ties, with 29 and 28 pins, and a small one has one tie with 11. The gate
outputs are left open. A spare flop has its data input tied, its clock on
``clk`` and its scan enable on ``scan_en``. It therefore hangs on a tree leaf
and sits in the nearest scan chain. A change is mapped by hand onto the
nearest clusters of the routed database, and only the nets that changed are
routed again (the ``frozen`` check of sign-off with its ``base_layers`` item).
The change has a separate sign-off configuration, whose equivalence compares
the changed layout with the changed RTL synthesized. Because the spare flops
have no reset, the four-state check must also run on the changed final
netlist.

The floorplan check counts the spares of each cluster against this plan on
the placed and the final layout, and fails where a cluster lacks its set or
stands outside its logic region, where fewer than four registers of the unit
or stage that it serves lie within 10 um of its centre, or where a spare
drives a net other than its chain, an input is not tied, a flop is off the
clock, a spare is not fixed or a spare is SLVT. A cluster's logic region is
its unit's whole strip at the top, stage boxes included, and the core in the
partition. The registers counted are every register and clock gate of the
unit, port registers included. Of the 65 that stand within 10 um of the egress
cluster, 33 are not output registers. The same check holds each port register
of the partition within 10 um of its edge and within 5 um of the span of its
own group's pins along the edge, and each register of a held top stage within
10 um along the column of the middle of its channel.

Speed grades
------------

The design is signed off at two grades on one layout of each level. The
nominal grade is the product clock of 1.25 GHz (800 ps). The fast grade of 750
ps (1.333 GHz) is no DisplayPort rate. It is margin that sign-off holds, so
that the silicon keeps about 50 ps more setup slack at SS at 1.25 GHz for
supply droop, ageing or a slow process split. The sign-off configurations
``dpoa_stream`` and ``dpoa_top`` judge the nominal grade and
``dpoa_stream_fast`` and ``dpoa_top_fast`` the fast one. Both grades use the
same clock, modes, uncertainties and 5% OCV.

The flow closes at the constraints of the fast grade, clock trees included.
The skew windows are 5% of the period at the two grades (37.5 and 40 ps). The
router input delay stays 440 ps and the PHY output delay 320 ps at both
grades, because one is wire flight across the die and the other the setup of
the PHY. At 750 ps that leaves R1 750 - 440 - 25 = 285 ps. The other top ports
(``rst_n``, ``rtr_ready``, ``irq`` and the scan ports) take half the period,
375 ps. Because the fast partition budgets lie within 50 ps below the nominal
ones, closing the fast set also closes the nominal one. The earliest budgets
of the fast set are the nominal ones (*Partition port budgets*, Fast grade).
Both grades have the same register stages and the same fixed latencies of 4,
12, 5 and 5 cycles. The SLVT share may grow up to the specification's 35% for
the fast grade, except in the registers that launch into the register files.

Verification
------------

The testbench of each level checks it against its reference model. The
partition testbench drives the partition ports, and the top testbench drives
the router port and checks both PHY ports. A run is selected with
``+test=NAME``.

.. table:: Partition testbench runs

   =============  ============================================================
   Run            What it must show
   =============  ============================================================
   ``workload``   a word in and a request in every cycle, with
                  ``in_words_per_cycle`` and ``out_words_per_cycle`` at least
                  1.0, and the activity for power
   ``latency``    the latency trace
   ``reset``      reset alone, in mid-traffic and at its minimum length, with
                  an access in the first cycle after it
   ``enable``     a stream disabled and enabled again in mid-traffic, and a
                  fill target write in mid-traffic
   ``halfrate``   about half rate on one run of 32 slots for at least 100
                  MTPs, with the fill near the target and no alarm
   ``secondary``  MSA and SDP packets under a tight allocation, their order
                  against video and their markers
   ``startup``    fill targets of 1 and 256, a restart, a late first
                  timestamp, a rate near full
   ``align``      a lost tunnel packet followed by one with ``align`` set
   ``alarms``     alarm flags 0 to 3, and a clear that meets its event
                  (flag 4, the truncated packet, in ``secondary`` and
                  ``mask``)
   ``fullfill``   the buffer held full with a read and a write in most
                  cycles, and an overflow
   ``mask``       mask writes from the first cycle out of reset, against
                  flags that are set or being set
   ``random``     random traffic and register writes against the model
   =============  ============================================================

.. table:: Top testbench runs

   ===============  ==========================================================
   Run              What it must show
   ===============  ==========================================================
   ``workload``     a router word in every cycle, with
                    ``rtr_words_per_cycle`` at least 1.0
   ``latency``      the partition latency trace from the router port
   ``reset``        ``rst_n`` at any time and at its minimum length,
                    ``rtr_ready``, and a router word in the first cycle after
   ``table_reset``  a reset in mid-traffic with both slot tables in use,
                    then a trigger with no table write, after which all
                    slots of the next MTP must be stuffing
   ``realloc``      live streams moved between slot ranges, a stream added,
                    a table write between a trigger and its copy, and ``act``
                    in the header
   ``scrambler``    lane seeds, reseeding by ``sr`` every 512 MTPs and the
                    scrambler advancing in every cycle
   ``config``       configuration packets to all targets, the HopID table
                    and the order of configuration and data
   ``secondary``    secondary packets on all eight streams, a full store,
                    and packets cut short by their end or by a new start
   ``random``       random traffic against the model, with all control
                    words on the PHY ports
   ===============  ==========================================================

A clock gate that only saves power changes no output, so a mutant of its
enable survives the benches. The mutant check replaces such a mutant once its
proof shows that, and one that the proof leaves undecided is read in the
mutant record (*Mutant survivors*) and listed. The lockstep check
(``make check-gating``) runs the gated RTL of each level beside the RTL of
release 1.5 with ECO 2, from which revision C started, on random stimulus, and
fails where an output differs.
