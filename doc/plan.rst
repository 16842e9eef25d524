Design plan
===========

The adapter takes DisplayPort traffic that a USB4 router has tunneled to it
and regenerates up to eight display streams on two DP OUT links, four MST
streams on each. It is built in ASAP7 and runs on one clock, ``clk``, at
1.25 GHz (800 ps), which is the UHBR20 lane rate at 16 bits per lane per
cycle. There are no other clocks. The router and PHY crossings live in those
blocks.

The design has two levels. The stream partition, ``dpoa_stream``, regenerates
one stream. It is hardened once and placed eight times, ``u_stream0`` to
``u_stream7``, in a single column from south to north. The top,
``dpoa_top``, holds the transport demux on the west side of the column and
the two link assemblers on the east side. Streams 0 to 3 go to link 0 and sit
in the south half of the column, and streams 4 to 7 go to link 1 in the north
half. The estimate was 22,000 cells for a partition and 14,000 for the top's
own logic, about 190,000 cells and 32 SRAMs in all. The first synthesis gave
about 10,600 and 7,300, so the design as built is about 92,000 cells with the
same 32 SRAMs (see Floorplan).

Data crosses the die from west to east. A tunnel word enters at the router
port in the middle of the west edge. The demux checks the tunnel header, maps
its HopID to a stream and sends the word down the column, with a valid for
that stream only. Configuration packets are decoded in the demux into
register writes for the partitions, the link assemblers and the demux itself.
In the partition, the ingress strips the header and the fill bytes, packs the
video payload into 64-bit stream words and writes them into the elastic
buffer. MSA and SDP packets are kept whole in the secondary store. Rate
recovery compares the words written with the words owed to the link and
steers an NCO, so that reads follow the source's stream rate. The link
assembler asks each partition for a word in each MTP slot that its stream
owns, and the egress answers with a video word, a secondary word, a marker or
stuffing. The assembler frames the MTP, scrambles each lane and drives a PHY
port of four 16-bit lanes on the east edge.

Each partition accepts one 64-bit word per cycle and can send one word per
cycle (80 Gbps each way). Its input has no back-pressure. What is seen at the
ports and registers of both levels, cycle by cycle, is specified in *Ports,
registers and behaviour*, and this plan does not repeat it.

Units
-----

.. list-table:: Stream partition
   :header-rows: 1
   :widths: 18 62 20

   * - Module
     - Job
     - Place
   * - ``stream_ingress``
     - parses tunnel packets, sorts them by type (video, MSA, SDP,
       timestamp), compacts video payload into stream words and keeps the
       residual bytes between packets
     - west region
   * - ``stream_ebuf``
     - four ``sram_2p_128x64`` (512 words, interleaved over the banks by the
       two low pointer bits), the write count ``W`` and the read count ``Rd``
     - SRAM row on the south edge
   * - ``stream_sdp_store``
     - ``SDP_WORDS`` words of flip-flops holding MSA and SDP packets until the
       egress sends them
     - band north of the SRAM row
   * - ``stream_dpll``
     - phase detector, PI filter with two multipliers, 32-bit NCO and the
       credit counter
     - east region
   * - ``stream_egress``
     - answers each slot request with a video word, a secondary word, a
       marker or stuffing
     - east region
   * - ``stream_regs``
     - enable, fill target, loop gains, alarm flags and, from release 1.2, the alarm mask
     - left to placement

.. list-table:: Top
   :header-rows: 1
   :widths: 18 62 20

   * - Module
     - Job
     - Place
   * - ``xport_demux``
     - registers the router port, checks the HEC, maps HopIDs to streams,
       decodes configuration and sends data and register writes down the
       column
     - west strip
   * - ``reset_sync``
     - two-stage synchronizer of ``rst_n``, inside the demux
     - west strip, middle
   * - ``link_assembler`` (``u_link0``, ``u_link1``)
     - slot table, slot requests, slot multiplexer, MTP framing and the four
       lane scramblers of one link
     - east strip, one in each half

SRAMs, clock gates and the reset synchronizer sit behind the wrappers
``sram_2p_128x64``, ``clock_gate`` and ``reset_sync``. The SRAM is the kit's
``fakeregfile_128x64`` with both ports on ``clk``.

Pipelines
---------

In the tables below, cycle 0 is the cycle in which a word is on the input
pins of the path (on the read side, the cycle of the read enable), and cycle
n is the cycle in which the named result is held in its register.

Stream partition
~~~~~~~~~~~~~~~~

The write side and the loop run from the west edge to the east edge.

.. list-table:: Partition write side and loop
   :header-rows: 1
   :widths: 12 58 30

   * - Cycle
     - Held in the register
     - Place
   * - 1
     - tunnel word (input register)
     - west edge
   * - 2
     - header and packet type decoded
     - west region
   * - 3
     - payload bytes compacted
     - west region
   * - 4
     - bytes merged with the residual, a whole stream word with its write
       address
     - west region, at the SRAM row
   * - 5
     - word held in the SRAM, ``W`` advanced
     - SRAM pin channels
   * - 6, 7
     - ``W`` carried east (the east copy ``W_e``)
     - band north of the SRAM row
   * - 8
     - ``e``, formed and saturated to 16 bits
     - east region
   * - 9, 10
     - ``KP * e`` and ``KI * e``, each split over two stages
     - east region
   * - 11
     - ``I`` and the three-term sum ``S``
     - east region
   * - 12
     - NCO increment ``inc``
     - east region

The read side starts from the read enable, which is decided in the east
region in the same cycle as the NCO carry.

.. list-table:: Partition read side
   :header-rows: 1
   :widths: 12 58 30

   * - Cycle
     - Held in the register
     - Place
   * - 0
     - read enable (a request meets a credit)
     - east region
   * - 1
     - SRAM read address
     - SRAM pin channels
   * - 2
     - none, the SRAM access (218 ps in its typical-only view)
     - SRAM
   * - 3
     - read data
     - SRAM pin channels
   * - 4
     - egress choice merged (video, secondary, marker or stuffing)
     - east region
   * - 5
     - output register, on the ``out_`` pins
     - east edge

The secondary store is read with the same latency, so every answer lands in
its slot. The read side sees ``W`` only through the two registers of cycles 6
and 7, and the write side sees ``Rd`` two cycles late, so a read and a write
of one SRAM address never fall in the same cycle.

Transport demux
~~~~~~~~~~~~~~~

.. list-table:: Demux stages
   :header-rows: 1
   :widths: 12 58 30

   * - Cycle
     - Held in the register
     - Place
   * - 1
     - R1, the router word
     - west edge, middle
   * - 2
     - R2, the router word once more, with its HEC result
     - west strip, middle
   * - 3
     - R3, one copy for each half of the column
     - west strip, middle of each half
   * - 4
     - R4, one copy for each pair of partitions, driving their ``in_`` and
       ``cfg_`` pins
     - west strip, at the channel between the pair

The HopID is looked up and a configuration entry decoded while the word sits
in R2, and the result goes into R3. A HopID entry is written at the end of
its R2 cycle, so the header of a packet right behind it is looked up in the
new table.

Link assemblers
~~~~~~~~~~~~~~~

The request stage reads the active slot table and raises the slot owner's
``out_req``. It runs ahead of the output by the partition's fixed response
time, and the 2-bit stream number travels with the slot to the multiplexer.
The answer then passes five stages.

.. list-table:: Assembler stages
   :header-rows: 1
   :widths: 12 58 30

   * - Cycle
     - Held in the register
     - Place
   * - 1
     - pair register, the words of both partitions of a pair
     - east strip, at the channel between the pair
   * - 2
     - slot multiplexer, the word of the stream that was asked
     - east strip, middle of the half
   * - 3
     - framing (MTP header, stuffing, control words)
     - east strip, middle of the half
   * - 4
     - scrambler
     - east strip, middle of the half
   * - 5
     - output register, on the PHY port
     - east edge, middle of the half

Fixed latencies
---------------

The four paths below are upper bounds without contention. The NCO
accumulates in one cycle on top of the second path.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Path
     - Cycles
     - Shown by
   * - router port to partition input
     - 4
     - the latency bench of ``xport_demux``
   * - partition input to the NCO increment it affects
     - 12
     - partition testbench, ``test=latency``
   * - read enable to word at the east edge
     - 5
     - partition testbench, ``test=latency``
   * - partition output to PHY port
     - 5
     - the latency bench of ``link_assembler``

The partition's internal points are not visible at its pins, so the latency
run shows the middle two paths through their effect on ``out_``. It sets the
fill target to 1, ``KP`` to 2^31, ``KI`` to 0 and sends no timestamp. The
first stream word ends acquisition with ``e`` at 0 and the accumulator at
its reset value of 2^31. The next stream word makes ``e`` = 1, so the first
increment is 2^31 and carries at once, exactly 12 cycles after that tunnel
word was on the pins. A single slot request placed to meet that carry is the
read enable, and the word must be on ``out_data`` five cycles later. An extra
stage anywhere on either path moves the word and fails the run. The expected
trace is written out in *Ports, registers and behaviour*, section "Latency
trace".

The two top paths are shown at the boundaries of their own units, by the
unit latency benches of the demux and the assembler.

Rate recovery
-------------

Rate recovery is a digital PLL. The NCO adds its 32-bit increment every
cycle, and every carry out is one credit, a word owed to the link. The
increment is a feed-forward term from the source's timestamp plus the output
of a PI filter on the buffer's phase error. The registers and their exact
update rules are in *Ports, registers and behaviour*, section "Rate
recovery".

Feed-forward
~~~~~~~~~~~~

A timestamp packet carries ``M``, the source's count of stream words over
the last 2^15 link cycles (as Mvid does for Nvid = 32768). A rate of r words
per cycle needs an increment of r x 2^32, and r = M / 2^15, so the
feed-forward term is M x 2^17, that is ``M << 17``. For example, a 4K stream
at 60 Hz with 24 bits per pixel (594 MHz pixel clock) makes 222.75 million
words per second. That is 0.178 words per link cycle, so M is about 5,839 and
``base`` about 7.65 x 10^8. A stream at full rate has M = 2^15, whose term of
2^32 is one more than the register holds, and ``base`` saturates at
2^32 - 1. Because M is a whole number, the feed-forward term can be off by up
to 2^-15 words per cycle, and the PI loop removes that.

PI loop
~~~~~~~

The phase error is ``e = W_e - R - FILL_TARGET``. ``W_e`` counts the words
written at the west side, two cycles late. ``R`` counts the credits made at
the east side, whether they have been served or still wait in the credit
counter. Slot timing on the link therefore does not disturb the loop, and the
fill settles at the target. The increment is ``base + KP*e + I``, and ``I``
accumulates ``KI*e``. The gains are unsigned 32-bit register values.

One word of fill error changes the rate by KP / 2^32 words per cycle. For
example, ``KP`` = 2^20 gives 2^-12 words per cycle for each word of error,
so a loop with the proportional term alone pulls the fill back with a time
constant of 2^32 / KP = 4,096 cycles (3.3 us). That is far longer than the
12-cycle delay through the pipeline, which therefore costs the loop little
phase.

Saturation and the integrator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sum ``S`` saturates to 0 and 2^32 - 1 before it becomes ``inc``.
Without that, a negative sum at start-up would read as almost full rate, and
a sum above 2^32 near full rate would wrap to a tiny increment.

``I`` keeps accumulating unless the loop is in acquisition, or ``KI*e``
would push ``S`` further past the limit that it has already reached (``S``
above 2^32 - 1 with a positive ``KI*e``, or ``S`` below 0 with a negative
one). A plain hold whenever ``S`` is saturated is not enough. If the sum
saturates high while the fill is falling, ``KI*e`` is negative but ``I`` is
held, so it never comes down and the loop can stay at full speed for good.
The directional rule lets ``I`` move back towards range in every case.

The rule also bounds ``I``, which sets its width. ``KP*e`` and ``KI*e`` are
each below 2^47 in size, because a 32-bit unsigned gain is multiplied by a
16-bit signed error. ``I`` can rise only in a cycle in which the registered
``S`` is at most 2^32 - 1. That needs ``I`` below 2^32 + 2^47 one cycle
earlier, because ``S`` is formed from ``I`` one cycle late. After ``I`` first
passes 2^32 + 2^47 it can therefore take at most one more step up, and it
stays below 2^32 + 3 x 2^47, which is less than 2^49. The negative side is
the same. A 50-bit signed ``I`` therefore never overflows, and the sum ``S``
fits in 52 bits.

Acquisition
~~~~~~~~~~~

The loop starts in acquisition at reset, when the stream is enabled, and
after an underflow. In acquisition the accumulator sits at 2^31, ``R`` and
``I`` are held, and no credits are made. The buffer fills from the input with
no video reads until ``e`` first reaches zero, that is, until the fill
seen at the east side reaches the fill target, and the loop runs from the
next cycle. For the 4K stream above and the reset fill target of 256, that
takes about 1,440 cycles (1.2 us). A timestamp that has arrived by then has
already set ``base``. One that arrives later steps ``base``, and the
directional rule keeps ``I`` from locking the sum at a limit.

Credits
~~~~~~~

Every carry is counted in ``R`` and added to the credit counter ``C``. A
slot request reads a video word when there is a credit, the carry of the
same cycle included, and the buffer is not empty. The 32-bit carry must
therefore reach the read enable within the period, through a fast adder.

``C`` has 6 bits, so it holds up to 63 credits. DP MST gives a stream one
contiguous run of n slots in the 64-slot MTP. At a rate near n/64 words per
cycle, the stream earns up to n(64 - n)/64 credits in the gap between its
runs, which is largest at n = 32, with 16 credits. While a secondary packet
of k words is sent, its words and its two markers take k + 2 of the stream's
requests, and video credits wait. One packet thus adds up to
``SDP_WORDS`` + 2, and the store holds at most four packets, which can leave
back to back and add up to ``SDP_WORDS`` + 8. At the largest accepted
``SDP_WORDS`` of 24 the worst case is 16 + 24 + 8 = 48 credits (42 with a
single packet), below 63 across the whole accepted range.

Waiting credits drain only in slots that the stream's video does not need,
so the allocation must give a stream slightly more than its video rate. A
stream at 0.49 words per cycle on 32 slots, for example, has 0.64 spare slots
in each MTP.

A carry that finds ``C`` at 63 is dropped, is not counted in ``R`` and sets
its own alarm. Counting it in ``R`` would hide the missing read from the
loop while the fill grows. A credit that meets an empty buffer is an
underflow, which sets its alarm and returns the loop to acquisition. A video
word that finds the buffer full is dropped with the overflow alarm.

Secondary data
~~~~~~~~~~~~~~

The ingress writes each MSA or SDP packet whole into the store and tags it
with the video write count ``W`` at its first word. The egress starts the
oldest stored packet when the reads reach its tag, so a packet never
overtakes the video that came before it. Once started, the packet takes the
stream's next requests, framed by start and end markers that are flagged on
``out_ctrl``, because a DP sink takes every MSA and SDP whole. The assembler
passes the markers on ``phyN_ctrl`` unscrambled.

Floorplan
---------

Partition
~~~~~~~~~

The partition's size is planned from the cell estimate. The first synthesis
will give the real figure.

.. list-table:: Partition area plan
   :header-rows: 1
   :widths: 46 34 20

   * - Item
     - Basis
     - um2
   * - logic
     - 22,000 cells x 0.12 um2
     - 2,640
   * - growth
     - 25% of the logic
     - 660
   * - SRAMs
     - 4 x 8.36 x 33.6 um
     - 1,124
   * - tap and end cells
     - about 1,400 cells of 0.029 um2
     - 40
   * - placed area
     -
     - 4,464
   * - core at 54% utilization
     - 4,464 / 0.54
     - 8,267

The growth allowance covers the scan swap and the clock tree, repair and
hold buffers. The swap adds 0.073 um2 to every flip-flop (SDFHx1 against
DFFHQNx1), which for about 2,700 flip-flops is 7.5% of the logic. The rest of
the 25% leaves about 16% for the buffers, which is the middle of the 8 to
24% that designs in this kit grow from the scan netlist to routing. At the top
of that range the cells would take 3,519 um2 and the outline below would be
at 57%, and ``SDP_WORDS`` is then the first thing we reduce.

At the 2:1 aspect that the specification asks for, 8,267 um2 gives 128.6 x
64.3 um, which was the planned outline.

The first synthesis changed this. With ``SDP_WORDS`` at 16 the partition came
to 9,847 cells, and at 24, the top of the accepted range, to 10,830, so we set
``SDP_WORDS`` to 24, which comes nearest the estimate. The estimate of 22,000
was about twice the real logic, because the datapath is mostly wide registers
and multiplexers rather than random logic, so the planned partition size is
now about 11,000 cells. We did not add logic to reach the old figure. The
floorplan stage sizes the core from the synthesized netlist, as the table
shows for the build of the trial netlist.

.. list-table:: Partition area from the first synthesis
   :header-rows: 1
   :widths: 46 34 20

   * - Item
     - Basis
     - um2
   * - standard cells
     - 10,619 cells as synthesized
     - 1,779
   * - scan swap
     - 3,385 flip-flops
     - 247
   * - growth
     - 17.5% (the 25% above less the scan swap)
     - 355
   * - SRAMs
     - 4 x 8.36 x 33.6 um (placed with their halo)
     - 1,101
   * - core at 54% utilization
     - 3,482 / 0.54
     - 6,447

The routed layouts grew less than that. Their cells and taps came to 1.11 to
1.14 times the synthesized and swapped area, with a mean of 1.122, and we
fixed the outline at RTL freeze from the frozen netlist and that growth. The
top, its channels, its supply crossings and the integration notes are built
around this outline, so the floorplan stage takes the core as fixed
dimensions and no longer derives it from the netlist.

.. list-table:: Partition outline at RTL freeze
   :header-rows: 1
   :widths: 46 34 20

   * - Item
     - Basis
     - um2
   * - standard cells
     - 10,628 cells as synthesized
     - 1,778
   * - scan swap
     - 3,385 flip-flops, SDFHx1 against DFFHQNx1
     - 247
   * - growth
     - 12.2% of cells and swap, measured
     - 247
   * - SRAMs
     - 4 x 8.36 x 33.6 um
     - 1,124
   * - placed area after routing
     -
     - 3,396
   * - core at 54% utilization
     - 3,396 / 0.54
     - 6,289

At 2:1 the core would be 112.1 x 56.1 um. The height is rounded up to 26 rows
of 2.16 um, which keeps the SRAM pins on their track grid, and the width to
260 groups of eight sites, so the core is 112.32 x 56.16 um (6,308 um2). With
a 2.16 um margin on every side the die is 116.64 x 60.48 um, 7,054 um2, and
its long side runs east to west.

The band that the floorplan check holds a placed partition to follows from
the same figures. The routed core must stay within a point of 54%, and in
stream-12 the cells grew from 51.8% after placement to 53.7% after routing,
by a factor of 1.037. A placed partition between 51% and 53% therefore lands
between 53% and 55% after routing. A netlist that leaves the band, for
example after ``SDP_WORDS`` is raised, needs a new outline and a new top. The
check on the routed layout holds the core to 53% to 55% directly.

The four SRAMs stand in one row, centred and flush with the south edge. The
kit's SRAM has all its signal pins on its west side on M4, so we place them
as two facing pairs. The west SRAM of each pair is mirrored, and the pins of
both face an 8 um channel between them. The two pairs abut back to back,
where the SRAMs have no pins. The row is 2 x (8.36 + 8 + 8.36) = 49.4 um
wide. In the 112.3 um core that leaves about 31 um on each side. We planned
the ingress in the west region and the loop and the egress in the east. The
placer put the loop west too, beside the write side where ``W`` and the phase
error are formed, and the secondary store east (see Spare cells). The
band north of the SRAM row is 56.2 - 33.6 = 22.6 um tall. It carries ``W`` and
the timestamp east and holds the secondary store.

The ``in_`` and ``cfg_`` pins sit at the middle of the west edge, and the
``out_`` pins at the middle of the east edge, all on M4 and M6. The partition
routes on M1 to M6.

Top
~~~

The eight partitions stack north to south in one column with 10 um
channels, none flipped, with ``u_stream0`` at the south. With the planned
128 x 64 um partition the column would be 8 x 64 + 7 x 10 = 582 um tall and
the die about 165 x 590 um. With the partition as built (116.6 x 60.5 um die)
the partitions stand at a pitch of 70.7 um, and the floorplan stage gives a
core of 143.0 x 557.3 um. The demux takes a west strip of about 12 um and the
assemblers an east strip of about 14 um.

The router port and ``clk`` enter at the middle of the west edge, and each
PHY port leaves at the middle of its half on the east edge. The distances
along the column follow from the sizes above. R2 sits at the middle of the
column, about 145 um from each R3 at the middle of a half. Each R3 is about 73 um from
the two R4s of its half. Each R4 sits at the channel between its pair, about 36 um
(half a partition and half a channel) from the pins of both partitions, so
every partition sees the same wire from the demux and one input budget fits
all eight places. The pair registers of the assemblers sit in the same way
on the east side. The top routes on M1 to M7, and its signals may cross the
partitions on M7.

The strips are sized by the buses they carry, not by cell area. The top's
own logic as synthesized (7,300 cells, 1,172 um2 of standard cells) takes
about 1,550 um2 once placed with its scan swap, and the two strips of the
built die offer about 15,000 um2.

Each unit is held to its strip by a placement region: the demux to the
west strip, ``u_link0`` to the south half of the east strip and ``u_link1``
to the north half, split at the row nearest the middle of the channel
between ``u_stream3`` and ``u_stream4``. Synthesis keeps the demux and
assembler modules apart so that every cell carries its instance path
(``u_link0._1234_``), and the floorplan finds a unit's cells by that path.
The placer keeps other cells out of a region, so each region leaves a
1.5 um lane free along both long sides of its strip. The lanes take the
port buffers, the clock trunk and buffers on nets towards the partitions'
pins. A buffer that the flow adds inside a region, or one that connects
only the cells of one unit, joins that unit's region. The channels then
carry only buffers on nets that cross the column, such as the clock and the
scan enable towards the east strip.

Without the regions the placer drew the slot tables towards the demux,
because a table's write side (64 entries, each with its own enable, and the
broadcast data) has more nets than its read side. In release 1.0, 842 of the
assemblers' 1,818 registers stood west of the column or in the channels at
``u_stream2``/``u_stream3`` and ``u_stream4``/``u_stream5``, and the request
stage's table read crossed the column and came back in every cycle. With the
regions the configuration write from the demux is the only assembler path
that crosses the column. It leaves R3 and is registered in the assembler's
configuration registers in the next cycle, with 300 ps of setup slack
at SS in layout top-12, so a write still takes effect at the end of cycle 4.

Pins
~~~~

Pins are placed on every second track of M4 (0.096 um) and M6 (0.128 um),
half on each layer, on the west and east edges.

.. list-table:: Pins against edge lengths
   :header-rows: 1
   :widths: 30 14 36 20

   * - Edge
     - Length
     - Pins
     - Span used
   * - partition west
     - 64 um
     - 118 (``in_`` 67, ``cfg_`` 39, ``scan_`` 9, ``clk``, ``rst_n``,
       ``alarm``)
     - 7.6 um
   * - partition east
     - 64 um
     - 69 (``out_data`` and its four flags 68, ``out_req``)
     - 4.4 um
   * - top west, router group
     - 590 um
     - 69 (``rtr_`` 68, ``clk``)
     - 4.4 um
   * - top west, other pins
     - 590 um
     - 84 (``scan_`` 73, ``irq`` 10, ``rst_n``)
     - 5.4 um
   * - top east, each PHY port
     - 295 um (a half)
     - 68
     - 4.4 um

Every group uses a small part of its edge, so the pins can stay at the
middle of their edges as the floorplan needs.

Clocking
--------

Inside the partition the clock pin is at the middle of the west edge. A
``BUFx12f`` beside the pin drives the trunk to the tree near the middle of
the partition, and the register files' branches. The pin's own net is then a
few microns long, so the driver that the constraints put on every input
(``BUFx4``) sees no long wire. The tree is built on the entry buffer's net
alone, with leaves of about 28 registers. Every register, gated or not,
sits five cells from the pin, and the registers' mean insertion is about
206 ps at SS and 117 ps at FF (the partition's final report, release 1.8.1
run).

.. image:: images/dpoa_stream_clock_tree.png
   :width: 700
   :alt: the partition's clock tree: register files in yellow, clock nets and tree buffers in cyan, logic clock gates in magenta, the register files' gates and buffers in green, the entry buffer beside the clk pin

The picture shows the partition's tree from the release layout (``make -f
flow/flow.mk DESIGN=dpoa_stream picture-clock-tree``), north up. Each
register file's buffer and gates stand at the north end of its pin channel.
The register files are named at their centres, and the buffers are left
unnamed so that no label touches another.

The SRAM clock pins are taken from an earlier branch, ahead of the registers
that drive the SRAM inputs. The SRAM's hold time is 50 ps, and 55 ps with the
10% derate that its typical-only view needs. Without the advance, each of the
576 SRAM inputs of a partition would need about five hold buffers. The
advance shrinks at FF while the SRAM's hold does not, so we specify it at
FF, between 45 and 55 ps (about 85 ps at SS). The low end is the SRAM's hold,
and every picosecond above the high end is added to the registers' insertion
for nothing. The remaining 10 ps of hold, plus the 8 ps hold uncertainty,
must come from the launching register and its wire. The registers that drive
SRAM pins are therefore kept off SLVT, whose clock-to-output is the
shortest. Each SRAM port is clocked through its own gate (an ``ICGx8DC``,
about 31 ps at SS on the 25 fF pin), and the two gates of an SRAM stand with
that SRAM's own buffer at the north end of its pin channel. The four buffers
hang on the entry buffer's net beside the tree, and are joined after the
tree is built, since the tree builder would otherwise balance them with the
registers. Each takes the fastest size that keeps the advance within the
band. The SRAM pins are reached through three cells, at about 121 ps at SS
in that report.

The logic's clock gates (see Revision C) are the leaf drivers of their
groups. Each stands at its registers' centroid, takes the smallest size
whose registers see a clock slew of at most 50 ps at SS on estimated wires,
and drives them with no buffer behind it, so a gated register sees as many
cells as an ungated one. The tree builder feeds each gate early by the time
behind it. A group that even an ``ICGx8DC`` leaves above 75 ps (the store's
read data and a write pair group, 64 to 71 registers) is halved along its
longer side, and its gate drives two buffers, one at each half's centroid.
The two write pair groups, which launch into the register files, are always
halved, so that the register file advance is measured against one structure
whatever their slew. A halved group's gate is fed a level earlier, and no
ungated register is padded to match it.

At the top, ``clk`` enters beside the router port. A trunk runs north and
south in the west strip, and reaches the east strip through the middle
channel. Each partition's ``clk`` pin is fed ahead of the top's registers by
the partition's own insertion delay, taken from its timing model (in the
top's flow, the model under the budget views), so that
the registers on both sides of every boundary see the same clock arrival.
The top's mean has no fixed figure of its own: it follows the partitions'
pins plus their model insertion, and is judged by the boundary skew, within
the port window of 5% of the period, and by the earliest port budget margins
at both corners. The root is a ``BUFx16f``, since the trunk runs 280 um each
way along the west strip. In the release 1.8.1 run the pins are fed at 183
to 192 ps at SS (the top's final report), and the top's registers clock at
about 389 ps (389.4 ps in flat timing).

The trees serve both speed grades (see *Port budgets*, Speed grades). The
clock uncertainty and derates are the same at 750 and 800 ps, the skew
windows are 5% of each grade's period (37.5 and 40 ps), and the trees are
built once, in the flow at the fast grade's constraints.
Timing repair is kept off the trees' nets, because its last setup steps
otherwise buffer a leaf wire and move a register's clock.

Power
-----

The partition grid has rails on M1 and M2, M5 straps 0.12 um wide every
2.7 um (every 1.08 um over the SRAMs, whose M4 supply pins they cross), and
M6 straps 0.288 um wide every 5.4 um, eleven a rail, which are the
partition's supply pins. The top has the same rails and M5 and M6 straps over
its own rows. Over the whole die, M7 straps 0.544 um wide, a pair every
12.5 um, cross the partitions' M6 pins and the top's M6 straps and join them
with V6 arrays at a 0.078 um cut pitch. So each partition is fed at 99
crossings a rail. Above them, M8 and M9 straps 2 um wide, a pair every
6.25 um, form the mesh, and the M9 straps are the top's supply pins.

The grid is fed from bumps 50 um apart on each rail, 33 on each rail in
eleven rows over the 561.6 um die. We model each bump as three points along
the M9 strap under its 16 um pad. Each SRAM is taken as 1.5 mW, so a
partition's SRAMs draw 6 mW. Static IR drop is limited to 3% per rail.
Because the drops of the two levels add, the limit is shared out as 1% inside
the partition and 2% at the top, which carries the current of all eight
partitions.

Scan
----

Flip-flops are swapped for scan flops after the floorplan and stitched by
location after a first placement, at each level. The partition has four
chains on ``scan_in`` and ``scan_out``, of 854 or 855 flip-flops in the
routed partition of revision C, its 20 spare flops included. Each chain
begins and ends at a flop on the plain clock, because the partition's timing
model leaves a clock gate's delay out of a scan port's arcs. The top passes the 32 partition chains to its ``scan_in``
and ``scan_out`` bits 0 to 31 (4N to 4N+3 for partition N) and has four
chains of its own on bits 32 to 35. Shift runs at 100 MHz in the ``shift``
mode.

Clock gates are the kit's ICG behind ``clock_gate``, with the test enable on
``scan_en``, so every gated clock runs during shift. Resets are synchronous,
because no scan flop of the kit has an asynchronous reset. At the top, only
the reset synchronizer takes the asynchronous ``rst_n``.

Spare cells
-----------

A released block is most often changed late, once the base layers are made,
and then only its metal can change. Both levels therefore carry spare cells
from revision B on: small clusters of unused gates and scan flops, placed and
powered, that a metal-only change can wire into the logic. Release 1.3 had
none, so its alarm mask ECO (ECO 1) added 27 cells (22 gates, four flops and a
buffer) and needed new base layers.

The mix of a full cluster follows from ECO 1. Mapped by hand onto the kinds
of cell that a cluster holds, its 22 gates become 33 spare gates (an OR2 is a
NOR2 and an inverter, an AO221 an AOI22, an inverter and a NAND2, and so on).

.. list-table:: ECO 1 mapped onto spare cells
   :header-rows: 1
   :widths: 34 36 30

   * - ECO 1 gates
     - Spare cells
     - Count
   * - 8 INVx1, 1 BUFx2, 1 NAND2x1
     - the same
     - 10
   * - 4 OAI22x1
     - the same
     - 4
   * - 4 OR2x2
     - NOR2 and INV each
     - 8
   * - AND3x1
     - NAND3 and INV
     - 2
   * - AO221x1
     - AOI22, INV and NAND2
     - 3
   * - AO32x1
     - NAND3 and two NAND2
     - 3
   * - OR5x1
     - NOR3, NOR2 and NAND2
     - 3
   * - 22 gates and 4 flops
     - 14 INV, 1 BUF, 5 NAND2, 5 NOR2, 2 NAND3, 1 NOR3, 1 AOI22, 4 OAI22 and
       4 scan flops
     - 33 and 4

A full cluster holds about half of that, so a change of ECO 1's size takes
two neighbouring clusters. Two full clusters hold all of it, with their
NAND3 and OAI22 used up. The register block's cluster has the loop's 28 um
away, and the other neighbours in the partition stand 30 to 44 um apart. A cluster that runs short of a kind can often
stand in with another: an XNOR2 with one input low is an inverter, and a
NAND2 with both inputs joined is one too. The small cluster serves a change
of a few gates at one register stage, such as a qualified valid.

.. list-table:: Spare clusters
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Cell
     - Full
     - Small
     - Width (um)
     - Area (um2)
   * - INVx1
     - 8
     - 2
     - 1.296, 0.324
     - 0.350, 0.087
   * - BUFx2
     - 1
     -
     - 0.270
     - 0.073
   * - NAND2x1, NOR2x1
     - 4 + 4
     - 1 + 1
     - 2.592, 0.648
     - 0.700, 0.175
   * - NAND3x1, NOR3x1
     - 1 + 1
     -
     - 1.188
     - 0.321
   * - AOI21x1, OAI21x1
     - 1 + 1
     -
     - 0.864
     - 0.233
   * - AOI22x1, OAI22x1
     - 1 + 2
     - 1 + 0
     - 1.620, 0.540
     - 0.437, 0.146
   * - XOR2x1, XNOR2x1
     - 1 + 1
     -
     - 1.296
     - 0.350
   * - SDFHx1 (scan flop)
     - 4
     - 1
     - 5.400, 1.350
     - 1.458, 0.365
   * - TIELOx1 (tie)
     - 2
     - 1
     - 0.324, 0.162
     - 0.087, 0.044
   * - cluster
     - 32
     - 7
     - 14.850, 3.024
     - 4.010, 0.816

The gates and flops are LVT, as most of the logic is, so that a changed path
can still meet the clock. No spare is SLVT, which keeps each level's SLVT
share where it was. The ties are RVT, like the flow's own. The x1 gates are
the smallest that the flow may use, since the platform bars the xp sizes.

The partition has one full cluster over each of its five logic regions. The
register files split the core into the west and east regions, each cut at
the core's middle, and the band north of the row. Revision B's placement puts
the register block in the north-west, the loop in the south-west, the
ingress in the band, the secondary store in the north-east and the egress in
the south-east. Note that the loop stands west, beside the write side that
forms ``W`` and the phase error, and not east as the first floorplan
expected.

At the top, every register stage of the demux has a cluster beside it in the
west strip: a full one at R1 and R2, at the middle of the column, and a small
one at each R3 (the middle of each half) and each R4 (the channel between a
pair). Each link assembler has two full clusters in its half of the east
strip, at the 30% and 70% points of the span over which release 1.3 spread
its logic, which lie beside its PHY port and the pair registers of the inner
pair, and a small one at the pair registers of the outer pair. Without the
small clusters a gate in front of the pins of ``u_stream0`` would be built 190
um from R4 and back, some 450 ps at SS, far beyond the input budget.

.. list-table:: Spare clusters at each level
   :header-rows: 1
   :widths: 20 44 12 12 12

   * - Level
     - Clusters (place of the cluster's centre, um)
     - Cells
     - Area (um2)
     - Share
   * - partition
     - register block (14.3, 47.1), loop (17.4, 19.0), ingress (58.3, 47.5),
       secondary store (99.3, 41.5), egress (96.2, 12.0), all full
     - 160
     - 20.0
     - 1.3%
   * - top
     - demux R1 and R2 (7.7, 279.8) full, R3 and R4 at 67.9, 138.5, 209.2,
       350.5, 421.2 and 491.8 small; each assembler full at 140.9 and 182.6
       (link 0) or 377.6 and 419.6 (link 1), small at 67.9 (link 0) or
       491.8 (link 1), all at x = 7.7 and 138.5
     - 216
     - 26.6
     - 1.9%

Each share is taken against the placed cells of release 1.3 (12,496 and
11,185), and lies within the 1 to 2% that such blocks usually keep. In the
partition's fixed core of 6,308 um2 the spares add 0.3 points of
utilization, so the routed partition stays at about 54% and keeps its
outline.

The stage ``spares`` runs after the scan swap and before the timing-driven
global placement, so that the placer works round the clusters. It finds the
regions by query, from the register files and the core in the partition and
from the units' placement regions at the top, and the channels from the
partitions' places. It packs each cluster into rows of at most 5.4 um
around its point. Every region box keeps clear of the register files'
keep-out, and at the top of the column and the lanes, so no spare stands in a
channel or a halo. The spares are placed FIRM, which every placement, repair
and routing step leaves alone, and the gates and ties are marked untouchable
so that no repair resizes them or splits their tie nets. The spare flops are
not marked, because the tree builder will not take an untouchable sink.

Each input is tied low through one of the cluster's ties (29 and 28 pins on
the two ties of a full cluster, 11 on a small one's), and each gate output is
left open. A spare flop has its data input tied, its clock on ``clk``, so
that the tree builder hangs it on a leaf like any other flop, and its scan
enable on ``scan_en``. The scan stitch takes it into the nearest chain like
any other scan flop. A metal-only change that uses a flop therefore leaves
the tree's balance and the chain as they are: the flop keeps its clock and
its place in the chain, and only its data input moves from the tie to the new
logic. A reset, where the change needs one, is a gate in front of the data
input, as everywhere in this design. A constant 1 is an inverter on a tie.

A change uses the spares on the routed database of the level. The new logic
is mapped by hand onto the nearest clusters, their inputs are taken off the
tie nets and joined to the logic's nets, their outputs drive the new loads,
and only the nets that changed are routed again. Cells, placement and fill
stay as they are, which sign-off's ``frozen`` check holds with its
``base_layers`` item. Such a change has its own sign-off configuration, whose
equivalence compares the changed layout with the changed RTL synthesized,
and the four-state check must then run on the changed final netlist too,
since the spare flops have no reset of their own and a missed reset gate
shows only there.

In revision B the spares need no sign-off setting. In the netlist they are
gates whose outputs drive nothing, and flops that read a constant and feed
only a scan path. Equivalence compares in the functional mode with
``scan_en`` held low, where no compared point sees a spare, and the placed
partition's proof in CI and sign-off's ``equiv``, ``rtl`` and ``structure``
checks passed with them and no entry. The four-state check simulates the RTL
and the synthesized netlist, which hold no spares. The scan flush check runs
on the final netlists, where the spare flops stand in their chains and are
filled and emptied like every other flop. The floorplan check counts the
spares of each region against this plan on the placed and the final layout,
and fails where a region lacks its set, a spare drives a net other than its
chain, an input is not tied, a flop is off the clock, a spare is not fixed or
a spare is SLVT.

ECO 2: truncated packet flag
----------------------------

Release 1.5 added bit 4 to ``ALARM`` and ``ALARM_MASK`` (see Ports,
registers and behaviour, Registers) as a metal-only change on revision B's
spare cells. Revision C carries it in the RTL, the model and the benches,
exactly as release 1.5's patched copy had them, so the spares are all free
again. The mapping and the record of that change are in the ECO 2 run record.

Revision C: power recovery
--------------------------

Revision C is release 1.5 laid out again with less power. The function, the
ports and their budgets, the clock, the outline, the floorplan, the pins, the
spare cells and every limit stay as they are, and the benches, the register
file model and the vectors are held at release 1.5's.

Power is sign-off's figure on the bench's workload run: functional mode,
typical corner, 1.25 GHz, a word in and a word out every cycle, extracted
parasitics. In release 1.5 the partition took 34.54 mW, of which 27.48 mW
were the four register files, because the kit's view charges 1.345 pJ on
each edge of ``rclk`` and ``wclk`` whether the port is enabled or not. The
partition's logic took 7.05 mW and the top's own cells 8.74 mW. The split by
unit and class is in the power record (``runs/power.rst``), and the changes
below follow it.

Register file clocks
~~~~~~~~~~~~~~~~~~~~

``sram_2p_128x64`` clocks each port through its own ``clock_gate``, the
write clock with ``wr_en`` and the read clock with ``rd_en``. Both enables
are registered a cycle ahead of the access, so each gate's latch sees a flop
output. The test enable is ``scan_en``, so every register file clocks during
shift. Words are interleaved over the four banks, so at one word per cycle
each port of a bank runs on at most a quarter of the cycles. On the workload
run the write ports run on 23% of the cycles and the read ports on 19%, and
the four register files came to 6.2 mW in the release 1.6 layout, in place
of 27.48 mW. The read data holds in the macro between reads, so
a stopped read clock leaves a bank's output as its last read left it, which
is all that the read data registers take.

Each gate's enable is the register file's own enable register, the one that
already drives its ``wen_in`` or ``ren_in``. The write enable therefore
carries the drop test of a full buffer, made a cycle ahead as before, and the
gate adds no function: a port that is not enabled takes no edge, where it
took one and ignored it.

The register files' 55 ps hold is met by clocking them ahead of the registers
that launch into them (see Clocking). Both gates of a register file therefore
stand beside their pair's buffer on the early branch, and the advance is
measured at the register file's pin, after the gate: at least 45 ps at FF, as
before. The gates are taken off the tree while it is built, so the tree
builder never balances them with the registers, and hung on the pair's
buffer afterwards. They are sized once, as ``ICGx4`` in LVT, for the 25 fF
clock pin. A gate and its wire to the pin take about 52 ps at SS and 24 ps at
FF, and the pair's buffer, which now drives four gate inputs in place of four
register file pins, got faster by about as much, so the release 1.6 layout
measured an advance of 119 ps at SS and 62 ps at FF. A gate's enable
is launched from the ordinary tree, later than the gate's own clock, so its
hold is easy and its setup still has about 650 ps.

Logic clock gates
~~~~~~~~~~~~~~~~~

A register group of eight or more bits that loads on fewer than about half of
the workload's cycles and has one enable gets a ``clock_gate`` of its own. A
group whose enable is high on most cycles keeps the plain clock, since the
gate and its latch cost more than they save. The loop's error, products, sum
and NCO keep the plain clock too. A gate's enable comes from a register or a
short function of one, because the gate's latch must settle in the low phase
before the edge. A group with a reset value has the registered reset in its
enable, so that a reset clocks it whether or not a write comes. In the
partition that reset is ``srst`` (``rst_q`` or a disabled stream) for the
groups of the data path, and ``rst_q`` alone for the register block, whose
settings survive a disable. At the top it is the unit's own registered reset.
A group without a reset value that is only read under a state flag (the
secondary sender's count and pointer, read only while its ``sending`` flag is
set) keeps that flag on the plain clock and with its reset. Every gate is
placed beside the registers that it drives, so the gated branch carries most
of the tree's wire.

.. list-table:: Clock gates of the partition's logic, with their enable duty on the workload run
   :header-rows: 1
   :widths: 28 36 8 28

   * - Gate
     - Registers
     - Bits
     - Enable (duty)
   * - ``u_ebuf.u_write_pair0_gate``, ``_pair1_gate``
     - write address and data of each bank pair
     - 71 each
     - a write to that pair (46%)
   * - ``u_ebuf.u_read_pair0_gate``, ``_pair1_gate``
     - read data of each pair
     - 64 each
     - a read of that pair, registered (38%)
   * - ``u_sdp_store.g_slot[0..3].u_desc_gate``
     - start, size, tail and tag of one packet slot
     - 29 each
     - a descriptor write to that slot (0%)
   * - ``u_sdp_store.u_read_select_gate``, ``u_read_data_gate``
     - word select and read data
     - 24, 64
     - a secondary word read, one and two cycles on (0%)
   * - ``u_ingress.u_s2_header_gate``, ``u_s3_header_gate``
     - alignment, size and tail of a packet's header
     - 10, 9
     - a packet's first word (3%)
   * - ``u_ingress.u_store_gate``
     - secondary store pointers and counts
     - 29
     - reset or a secondary word (0.2%)
   * - ``u_ingress.u_freed_gate``, ``u_egress.u_freed_gate``
     - freed packet and word counts on each side
     - 9 each
     - reset or a packet freed (0.2%)
   * - ``u_ingress.u_m_ahead_gate``, ``u_m_stamp_gate``, ``u_dpll.u_m_east1_gate``, ``u_m_east2_gate``
     - timestamp count on its way east
     - 16 each
     - reset or a new timestamp at that stage (0.2%)
   * - ``u_dpll.u_base_gate``
     - feed-forward term
     - 32
     - reset or a new timestamp (0.2%)
   * - ``u_dpll.u_integ_gate``
     - integrator I
     - 50
     - reset or a step that the integrator takes (0.3%)
   * - ``u_egress.u_send_gate``, ``u_tail_gate``
     - secondary packet sender and tail trim
     - 10, 12
     - a request with a packet waiting or being sent, a word being answered (0%)
   * - ``u_regs.u_settings_gate``
     - stream enable, fill target and alarm mask
     - 15
     - reset or a write to one of them (0.1%)

The top gets the same treatment where its power table shows a gain. Its
slot tables and its HopID table load a handful of times on a run, and each
link assembler takes a partition pair's answer in fewer than half of the
cycles.

.. list-table:: Clock gates of the top's own logic, with their enable duty on the top bench's workload run
   :header-rows: 1
   :widths: 28 36 8 28

   * - Gate
     - Registers
     - Bits
     - Enable (duty)
   * - ``u_demux.u_hop_gate``
     - HopID table, valid bits and HopIDs
     - 96
     - reset or a HopID write (0.1%)
   * - ``u_linkN.u_shadow_gate``
     - shadow slot table
     - 189
     - reset or a table write (1%)
   * - ``u_linkN.u_active_gate``
     - active slot table
     - 189
     - reset or the copy at an MTP boundary (0.02%)
   * - ``u_linkN.u_mtp_gate``
     - MTP count
     - 9
     - reset or the last slot of an MTP (1.6%)
   * - ``u_linkN.g_pair[0..1].u_pair_gate``
     - valid, control and data taken from a partition pair
     - 66 each
     - a slot owned by that pair, at the request's delay (46%)

A pair's capture registers hold their last word in the slots that the pair
does not own. The slot multiplexer and the framer take a slot's owner and
whether it is owned from the request stage's delay line, never from a pair
register, so an unowned slot still becomes stuffing.

The router's data copies for each half and each pair (R3 and R4) keep the
plain clock. R3 loads on about half of the cycles, and gating R4 would leave
a partition's ``in_`` pins at their last value between its words, which the
partition ignores but the mutant check cannot prove, since it cuts the
partitions out.

Release 1.5 already had a gate for each half word of the secondary store
(48) and for each loop gain (2). The duties above are those of the partition
bench's workload run. On other runs some are higher, for example the
integrator's gate is open on 76% of the cycles of the secondary run, while
the loop settles.

A gate that only saves power changes no output, so a mutant of its enable
survives every bench. The mutant check replaces such a mutant once its proof
shows that, and one that the proof leaves undecided is read in the mutant
record and listed, since the benches are held.

Leakage is a few percent of the partition's power, so no cell changes its
threshold voltage for power, and the SLVT share must not grow.

Power targets
~~~~~~~~~~~~~

The specification's targets and what we expect of them:

.. list-table::
   :header-rows: 1
   :widths: 40 18 18 24

   * - Figure
     - Release 1.5
     - Target
     - Expected
   * - partition, register files at their Liberty figure
     - 34.54 mW
     - 15.0 mW
     - about 12.5 mW
   * - partition logic (power less the register files)
     - 7.05 mW
     - 6.7 mW
     - about 6.2 mW
   * - top's own cells (power less the partitions)
     - 8.74 mW
     - 8.3 mW
     - about 7.3 mW

With the register files gated, their Liberty power on the workload (about
1.55 mW each) comes close to the 1.5 mW that the specification assumes for IR
drop. Both levels are judged on one basis, each run's own power: the
partition at its Liberty register files, and the top with each partition at
its own run's power. The project's IR check takes the same basis and, beside
it, the case of 1.5 mW per register file, and each case must meet both
levels' shares and the 3% in all.

Port budgets
------------

The top's port budgets are locked by the specification. Router inputs arrive
440 ps into the cycle, because the router core sits across the die. That
leaves 800 - 440 - 25 = 335 ps from the pin to R1 after the setup
uncertainty. PHY outputs must leave 320 ps for the PHYs that abut the east
edge, and the output register has the other 455 ps. The other top ports have 400 ps
outside in the ``func`` mode and 4 ns in the ``shift`` mode.

The partition's budgets are ours, and one constraint set must hold in all
eight placed contexts. We start with 40% of the period outside on every
partition port, 320 ps, which leaves 455 ps inside after the 25 ps setup
uncertainty. The 5% derate then applies to the inside path itself. That is
far more than the partition needs, because every port meets a register at
the pin, or passes a single gate on the way (the ``alarm`` OR of the flags,
and the reset gating of the input strobes).

After the first flat timing with extracted parasitics of both levels, we set
the budgets once more from the outside delay that each group of ports actually
sees, worst over the eight instances, with 40 ps added to the latest arrival
and 10 ps taken from the earliest. Most inputs from the top arrive far later
than 320 ps, because the top's registers clock after the partition's at SS,
and the partition meets them since its port paths are short. *Partition port
budgets* lists each group's budget and its worst flat slack before and after,
with the reason for each change.

The top is laid out after the partition, so it must be built to the
partition's budgets rather than to its real port paths, which are short and
would let the top spend more than the budget. Up to its ECO the top's flow
times each partition by a budget view, a Liberty model of the routed
partition timed on the router's own extraction, with every port arc set from
these budgets. That model is not handed off. The hand-off models are timed on
sign-off's extraction (*Partition port budgets*, How the top holds the
budgets). Flat timing then checks every port of every instance against its
budget at both corners.

The scan inputs are the one exception to a full timing check. The kit's scan
flop keeps setup and hold arcs on SI that do not depend on SE, so holding
``scan_en`` low by case analysis does not remove them. In the functional mode
SI is never selected, and the partition takes no setup check from
``scan_in``. Its hold check stays, and the shift mode times the whole path.
Both benches assert that ``scan_en`` stays low in every functional run.

Speed grades
~~~~~~~~~~~~

The design is signed off at two grades on one layout of each level. The
nominal grade is the product's 1.25 GHz (800 ps). The fast grade is 750 ps
(1.333 GHz), which is no DisplayPort rate: it is margin that sign-off holds,
so that at 1.25 GHz the silicon keeps about 50 ps more setup slack at SS
for supply droop, ageing or a slow process split. Both grades use the clock
``clk``, the modes ``func`` and ``shift`` (10 ns), 25 ps setup and 8 ps hold
uncertainty and 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 16 14 30 40

   * - Grade
     - Period
     - Sign-off configurations
     - Functional constraints
   * - nominal
     - 800 ps
     - ``dpoa_stream``, ``dpoa_top``
     - ``constraints/dpoa_stream.func.sdc``, ``constraints/dpoa_top.func.sdc``
   * - fast
     - 750 ps
     - ``dpoa_stream_fast``, ``dpoa_top_fast``
     - ``constraints/dpoa_stream_fast.func.sdc``,
       ``constraints/dpoa_top_fast.func.sdc``

The flow closes at the fast grade's constraints, and the nominal
configurations judge the same DEF, GDS and views. The router input delay
stays 440 ps and the PHY output delay 320 ps at both grades, since one is
wire flight across the die and the other the PHY's setup. At 750 ps that
leaves R1 750 - 440 - 25 = 285 ps. The top's other ports (``rst_n``,
``rtr_ready``, ``irq`` and the scan ports) take half the period, 375 ps. The partition's fast budgets lie within 50 ps
below the nominal ones, so that closing the fast set also closes the
nominal one, and its earliest budgets are the nominal ones (*Partition port
budgets*, Revision E). The fixed latencies stay 4, 12, 5 and 5 cycles at both
grades, and no register stage was added.

The fast grade's power goals are the nominal ones at the same energy a word,
16/15 of them rounded up: 16.0 mW for the partition, 7.15 mW for its logic
and 8.86 mW for the top's own cells. Leakage does not scale with the clock,
so a layout that meets the nominal goals meets these. The SLVT share may
grow up to the specification's 35% for the fast grade. The registers that
launch into the register files stay off SLVT.

Reset
-----

At the top, ``rst_n`` may change at any time. It passes a two-stage
synchronizer, whose output resets the demux and is also ``rtr_ready``, so no
router word is accepted while the demux is in reset. The reset then follows
the data through the R3 and R4 copies to the partitions' ``rst_n`` pins and
to the assemblers, two registers behind the synchronizer. The router's first
accepted word therefore reaches a partition after the partition is out of
reset.

In the partition, ``rst_n`` gates the input strobes directly, so a transfer
is accepted in every cycle in which the pin is high and in none in which it
is low. The rest of the partition is reset from ``rst_n`` registered once,
and leaves reset one cycle after the pin, which is when the first accepted
word reaches it. Disabling a stream (``CTRL``) resets everything behind the
input register except the configuration registers and the alarm flags, so
the stream starts again empty and in acquisition.

The minimum reset is 16 cycles of ``rst_n`` low. Six are needed: two edges
to pass the synchronizer, one that metastability may lose, and one for each
stage of the reset pipeline (two in the top and one in the partition), each
of which must see the reset while the stage before it is still held. The
rest is margin, so that a glitch on the pin is not taken as a reset. The
exact behaviour is in *Ports, registers and behaviour*, the sections "Reset"
of both levels and "Stream enable".

Sizing parameter
----------------

``SDP_WORDS``, the number of 64-bit words in the secondary store, moves the
partition's size more than any other choice. We plan 16, and 8 to 24 are
accepted. Each word is 64 flip-flops with its share of the read
multiplexer, so the range spans 512 to 1,536 flip-flops. At 16 the store
holds three 5-word packets (such as HDR metadata) at once. A packet that is
longer than the store, or finds no room, is dropped with its alarm.

The area plan above assumes 16. The first synthesis sets the value. If the
partition comes out larger than the outline holds at 54%, the store is
reduced towards 8, and if it comes out smaller, the store may grow towards
24. The credit counter depth holds across the whole range, as shown under
Credits.

Verification
------------

A reference model of each level comes before the RTL. The partition
testbench drives the partition's ports directly, and the top testbench
drives the router port and checks both PHY ports against the model. The
demux and the assembler also have unit benches that show their own latency.
Each run below is selected with ``+test=NAME``.

.. list-table:: Partition testbench runs
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it exercises
   * - ``workload``
     - ``in_valid`` high in every cycle and, with credits stored up, a
       request in every cycle. It prints ``in_words_per_cycle`` and
       ``out_words_per_cycle``, each of which must be at least 1.0, and gives
       the activity for power.
   * - ``latency``
     - the latency trace
   * - ``reset``
     - reset alone, in mid-traffic and at its minimum length, with an access
       in the first cycle after it ends
   * - ``enable``
     - a stream disabled and enabled again in mid-traffic
   * - ``halfrate``
     - one stream at about half rate on one run of 32 slots for at least 100
       MTPs, with the fill held near the target and no alarm
   * - ``secondary``
     - MSA and SDP packets under a tight allocation, their order against
       video and their markers
   * - ``startup``
     - fill targets of 1 and 256, a stream stopped and restarted, a fill
       target write in mid-traffic, a late first timestamp and a rate near
       full speed
   * - ``align``
     - a lost tunnel packet followed by one with ``align`` set
   * - ``alarms``
     - every alarm flag, and a clear that meets its event
   * - ``random``
     - random traffic and register writes against the model

.. list-table:: Top testbench runs
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it exercises
   * - ``workload``
     - a router word in every cycle. It prints ``rtr_words_per_cycle``, which
       must be at least 1.0.
   * - ``latency``
     - the partition's latency trace driven from the router port
   * - ``reset``
     - ``rst_n`` at any time and at its minimum length, ``rtr_ready``, and
       a router word in the first cycle after reset
   * - ``table_reset``
     - both slot tables written with values other than their reset values
       and made active, a reset in mid-traffic, then a trigger with no table
       write. The next MTP must be all stuffing, and every slot of it is
       judged.
   * - ``realloc``
     - live streams moved between slot ranges and a stream added, a table
       write between a trigger and its copy, and ``act`` in the header
   * - ``scrambler``
     - lane seeds, reseeding by ``sr`` every 512 MTPs and the scrambler
       advancing in every cycle
   * - ``config``
     - configuration packets to every target, the HopID table and the order
       of configuration and data
   * - ``random``
     - random traffic against the model, including every control word on
       the PHY ports
