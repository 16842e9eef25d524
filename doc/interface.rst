Ports, registers and behaviour
==============================

Both levels, the stream partition ``dpoa_stream`` and the top ``dpoa_top``,
run on the rising edge of ``clk``. "Cycle n" is the clock period in which a
value is on a pin or in a register. A register that is loaded at the end of
cycle n holds the new value in cycle n+1. All counters wrap at their width
unless saturation is stated. The behaviour at the ports and registers of
both levels is given below cycle by cycle, fully enough for a testbench or a
model to be written from it alone.

Byte ``i`` of a 64-bit word is bits ``8i+7`` to ``8i``. Lane ``n`` of a PHY
word is bits ``16n+15`` to ``16n``.

Tunnel packets
--------------

The router sends packets of one to 32 words, framed by ``sop`` on the first
valid word and ``eop`` on the last (both on a one-word packet). Valid words
may have gaps between them. The header is bytes 0 to 3 of the first word.

.. list-table:: Tunnel header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``length``
     - payload bytes, 0 to 252
   * - 18:8
     - ``hopid``
     - path identifier (0 is the configuration path)
   * - 22:19
     - ``pdf``
     - payload type: 0 video, 1 MSA, 2 SDP, 3 timestamp, others are discarded
   * - 23
     - ``align``
     - the first payload byte starts a new stream word (video only)
   * - 31:24
     - ``hec``
     - CRC-8 of bits 23:0

The payload is bytes 4 to 7 of the first word, then bytes 0 to 7 of each later
word, of which the first ``length`` bytes count. Bytes after them are fill.
The HEC uses the polynomial x^8 + x^2 + x + 1 with an initial value of zero.
For each header bit, from bit 23 down to bit 0, the update is
``fb = crc[7] ^ bit``, then ``crc = (crc << 1) & 0xff``, and ``crc ^= 0x07``
when ``fb`` is 1. The header is good when ``crc`` equals bits 31:24.

A timestamp packet carries ``M``, the source's count of stream words over the
last 32,768 link cycles, in payload bytes 0 and 1 (bits 47:32 of its first
word, little-endian).

A configuration packet (``hopid`` 0) carries one entry in each word after its
first word, up to and including ``eop``. The first word's payload bytes and
``length`` are not used.

.. list-table:: Configuration entry
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - data
   * - 47:32
     - address
   * - 63:48
     - reserved, ignored

.. list-table:: Configuration address map
   :header-rows: 1

   * - Address
     - Target
   * - ``0x0N00`` to ``0x0N3F``
     - register 0 to 63 of partition N (N = 0 to 7, bits 10:8)
   * - ``0x1L00`` to ``0x1LFF``
     - register 0 to 255 of link assembler L (L = 0 or 1, bit 8)
   * - ``0x2000`` to ``0x200F``
     - demux register 0 to 15

Other addresses, and unlisted registers within a target, are ignored.
Registers are write-only, and state is seen through ``irq`` and the data
ports.

Stream partition ``dpoa_stream``
--------------------------------

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``in_valid``, ``in_sop``, ``in_eop``
     - in
     - 1 each
     - tunnel word strobe and framing
   * - ``in_data``
     - in
     - 64
     - tunnel word
   * - ``cfg_valid``
     - in
     - 1
     - register write strobe
   * - ``cfg_addr``
     - in
     - 6
     - register index
   * - ``cfg_data``
     - in
     - 32
     - register value
   * - ``alarm``
     - out
     - 1
     - OR of the alarm flags
   * - ``out_req``
     - in
     - 1
     - slot request
   * - ``out_valid``
     - out
     - 1
     - a word is present (low: stuffing)
   * - ``out_sec``
     - out
     - 1
     - the word belongs to a secondary packet, its markers included
   * - ``out_ctrl``
     - out
     - 1
     - the word is a control word (secondary start or end marker)
   * - ``out_last``
     - out
     - 1
     - the word is the secondary end marker
   * - ``out_data``
     - out
     - 64
     - stream word, zero whenever ``out_valid`` is low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains (``scan_out`` is driven only once chains are stitched)

Reset
~~~~~

``rst_n`` is sampled on every edge. The three input strobes are registered
with ``rst_n`` itself. Transfers on ``in_``, ``cfg_`` and ``out_req`` are
therefore accepted in each cycle in which ``rst_n`` is high, including the
first one after reset, and in no cycle in which it is low. The rest of the
partition is reset by ``rst_n`` registered once (``rst_q``). It leaves reset
one cycle after the pin, which is when the first accepted word reaches it.
While ``rst_q`` is asserted, all outputs are low and ``out_data`` is zero.
Reset returns every register below to its reset value. The minimum length is
one cycle at this level, and the top holds reset for at least 16 (see Reset
under the top).

Registers
~~~~~~~~~

A write on the ``cfg_`` pins in cycle n changes the register at the end of
cycle n+1, and the new value is used from cycle n+2. A value in use by the
loop simply changes in that cycle. The loop applies the new gain or target
from its next computation, and nothing is restarted.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0
     - ``CTRL``
     - 0
     - 0
     - stream enable
   * - 1
     - ``FILL_TARGET``
     - 8:0
     - 256
     - elastic buffer fill target in words
   * - 2
     - ``KP``
     - 31:0
     - 0
     - proportional gain
   * - 3
     - ``KI``
     - 31:0
     - 0
     - integral gain
   * - 4
     - ``ALARM``
     - 4:0
     - 0
     - sticky alarm flags, write 1 to clear (bit 4 from release 1.5)
   * - 5
     - ``ALARM_MASK``
     - 4:0
     - 0
     - flags kept out of ``alarm``, in the bit order of ``ALARM`` (from
       release 1.2, bit 4 from release 1.5)

.. list-table:: Alarm flags
   :header-rows: 1

   * - Bit
     - Flag
     - Set by
   * - 0
     - overflow
     - a video word written to a full buffer (the word is dropped)
   * - 1
     - underflow
     - a request that finds a credit and an empty buffer
   * - 2
     - credit drop
     - an NCO carry that finds the credit counter at 63
   * - 3
     - secondary drop
     - a secondary packet that finds no room in the store, or is longer than
       the store
   * - 4
     - truncated packet
     - a valid word with ``in_sop`` that arrives inside a packet (see Ingress)

An event sets its flag at the end of the cycle in which it is detected (given
below for each). This holds in a cycle with ``srst`` asserted too, except for
bit 4, and except in a cycle with ``rst_q`` asserted, whose end clears every
flag. If a clear and an event meet in one cycle, the flag stays set.
``alarm`` is the OR of the five flag registers, each taken only while its
``ALARM_MASK`` bit is 0, with no further delay
(``alarm = |(flags & ~ALARM_MASK)``).

The truncated packet flag is detected in the input register. Each cycle in the
rules below is one in which the word stands there, one cycle after it was on
the pins. A packet is open from the cycle after its start word until its end
word, and a cycle with ``srst`` asserted closes it at its end. A one-word
packet (``in_sop`` and ``in_eop`` together) opens no packet, and neither does
a start word in a cycle with ``srst`` asserted. A valid word with ``in_sop``
that finds a packet open, in a cycle with ``srst`` low, sets bit 4 at the end
of that cycle. With the word on the pins in cycle n, the bit is set at the end
of cycle n+1 and ``alarm`` rises in cycle n+2 when the bit is not masked.

Bit 4 is not set in a cycle with ``srst`` asserted. The ingress discards every
word in such a cycle and closes the open packet at its end, and the new start
word truncates nothing that the stream would have used. For example, with
``CTRL.enable`` written to 0 on the pins in cycle n and to 1 in cycle n+1,
``srst`` is asserted in cycle n+2 alone. A start word on the pins in cycle n
and another in cycle n+2 (in the input register in n+3) set no flag, because
the first packet was closed at the end of n+2. The flag is raised once for
each truncated packet, and the new packet goes on as usual.

A masked flag is still set by its event, stays set, and is cleared by a write
of 1 to ``ALARM``. Only its part in ``alarm`` is removed, and clearing its
mask bit while it is set raises ``alarm`` again. ``ALARM_MASK`` is loaded like
the other registers. A mask write and an ``ALARM`` clear written in the same
position of the configuration stream therefore take effect together. With the
write on the pins in cycle n, both registers change at the end of cycle n+1
and ``alarm`` shows the result in cycle n+2. The ``cfg_`` pins carry one write
a cycle, so a mask write and a clear never meet in one cycle. An event in the
cycle in which a mask write or a clear is loaded is taken as follows, all at
the end of that cycle:

.. list-table::
   :header-rows: 1

   * - Loaded in the cycle
     - Flag after the edge
     - Mask after the edge
   * - clear of bit i, event i
     - set
     - unchanged
   * - mask write, event i
     - set
     - the written value
   * - clear of bit i, event j (j not i)
     - flag i cleared, flag j set
     - unchanged
   * - clear of bit 4, truncated packet
     - bit 4 set
     - unchanged
   * - mask write, truncated packet
     - bit 4 set
     - the written value, bit 4 included
   * - clear of bit 4, event j (j below 4)
     - bit 4 cleared, flag j set
     - unchanged
   * - clear of bit i (i below 4), truncated packet
     - flag i cleared, bit 4 set
     - unchanged

``alarm`` in the next cycle then follows the flags and mask after the edge.
Both registers, bit 4 included, return to 0 with the partition's reset
(``rst_q``), like the other registers, and ``srst`` does not clear the mask.
The flags are also loaded with 0 at the end of each cycle in which the
``rst_n`` pin is low, so ``alarm`` is low in the first cycle of ``rst_q``.

In the partition of release 1.1, which has no ``ALARM_MASK``, a write to index
5 is ignored. The partition of revision B (release 1.4), like those of
releases 1.2 and 1.3, has bits 3:0 of both registers only. In these, bit 4 of
a write to ``ALARM`` or ``ALARM_MASK`` is ignored, a truncated packet sets no
flag, and ``alarm`` is the OR over bits 3:0. Release 1.5 is revision B with
bit 4 added by ECO 2, in metal alone. Revision C (release 1.6) carries bit 4
in its RTL, and nothing that is seen at a port changes against release 1.5.

Stream enable
~~~~~~~~~~~~~

The stream reset is ``srst = rst_q | !CTRL.enable``, taken in each cycle. In a
cycle with ``srst`` asserted, each register behind the input register is
loaded with its reset value at the end of the cycle, except the registers
above and their alarm flags. This covers the packet parser, the residual
bytes, the counts of the elastic buffer, the secondary store, the loop and the
egress. Their counts and registers, ``M`` and the delayed copies (``W_e``,
``Rd_w``, ``M_e``) included, load 0, except ``e`` (-32768) and ``acc`` (2^31).
The first stage of both multipliers is cleared too, so ``P`` and ``Q`` are 0
in both cycles after ``srst``. A disabled stream therefore discards its input,
answers every request with stuffing, and starts in acquisition with an empty
buffer when it is enabled again. A word that is still in the input register
when ``srst`` is asserted is lost.

Ingress
~~~~~~~

A packet starts with a valid word that has ``in_sop`` and ends with a valid
word that has ``in_eop``. Valid words outside a packet are discarded. A word
with ``in_sop`` inside a packet ends the old packet at once. An incomplete
secondary packet is discarded, video bytes already taken are kept, and the
truncated packet flag is set unless ``srst`` is asserted.

The payload bytes of each video packet are appended to the stream in order.
Bytes left over from earlier packets (the residual, zero to seven bytes) come
first, at the low byte lanes, and each eight bytes make one stream word. A
video packet with ``align`` set discards the residual before its bytes.

Each MSA or SDP packet is stored whole in the secondary store. Its payload is
packed into ``k = ceil(length/8)`` words of its own (payload byte ``8j+i`` in
byte ``i`` of word ``j``, unused bytes of the last word zero). A packet with
``length`` 0 is ignored.

A timestamp packet sets ``M`` from bits 47:32 of its first word, whatever its
``length``. Packets of other types are discarded. The partition does not
check the HEC or the HopID, because the demux has done so. ``align`` discards
the residual even in a packet of ``length`` 0.

With a tunnel word on the pins in cycle n, its effects are taken at the end of
cycle n+4 ("stage 4"):

* a video stream word that it completes is written to the elastic buffer if
  ``W - Rd_w < 512``, where ``W`` is the write count in cycle n+4 and ``Rd_w``
  is the read count ``Rd`` as it was in cycle n+2. Otherwise it is dropped
  and the overflow flag is set. ``W`` counts written words only.
* the first word of a secondary packet reserves ``k`` words. The packet is
  taken if ``k <= SDP_WORDS - used_w`` and ``pkts_w < 4``, where ``used_w`` is
  the number of store words held by stored packets and by a packet being
  written, and ``pkts_w`` the number of stored packets, each as seen with
  frees taken from cycle n+2. Otherwise it is dropped and the secondary drop
  flag is set. The packet's tag is ``W`` in cycle n+4.
* a secondary packet whose last payload byte arrives is stored, and becomes
  the youngest stored packet. One whose ``eop`` or a new ``sop`` arrives
  first is discarded and frees its words.
* a timestamp sets ``M``.

Elastic buffer
~~~~~~~~~~~~~~

Video words are kept in write order in four 128-word SRAMs, 512 words in all.
``W`` and ``Rd`` are 16-bit counts of words written and read, and the fill
is ``W - Rd``. A word written at the end of cycle t can be read from cycle
t+3, because the read side sees ``W`` only through two registers. The east
copy is ``W_e(t) = W(t-2)``, and the buffer is empty for the read side when
``W_e = Rd``. The same holds for stored secondary packets. A packet stored at
the end of cycle t is seen by the egress from cycle t+3.

The bookkeeping of the store, which decides when a packet is dropped, uses
four counts: ``WA`` (words reserved by packets taken, less those of packets
discarded), ``WF`` (words freed by end markers), ``PS`` (packets stored) and
``PF`` (packets freed). At the first word's stage 4 in cycle t,
``used_w = WA(t) - WF(t-2)`` and ``pkts_w = PS(t) - PF(t-2)``, after a packet
that this word discards has returned its words. A packet's ``k`` words are
freed, and ``PF`` advances, at the end of the cycle in which its end marker
is chosen.

Rate recovery
~~~~~~~~~~~~~

The loop is a chain of registers, each loaded at the end of every cycle
from the values of that cycle:

.. list-table::
   :header-rows: 1

   * - Register
     - Next value
   * - ``e`` (16 bits, signed)
     - ``W_e - R - FILL_TARGET``, where ``W_e - R`` is taken modulo 2^16 as a
       signed 16-bit value (it lies between -63 and 512), and the result is
       saturated to -32768 and 32767
   * - ``base`` (32 bits)
     - ``min(M_e << 17, 2^32 - 1)``, with ``M_e(t) = M(t-2)``
   * - ``P``, ``Q`` (48 bits, signed)
     - ``KP * e`` and ``KI * e``, two cycles after ``e`` and the gains that
       they use
   * - ``S`` (52 bits, signed)
     - ``base + P + I``
   * - ``inc`` (32 bits)
     - ``S`` saturated to 0 and 2^32 - 1
   * - ``I`` (50 bits, signed)
     - ``I + Q``, held when the loop is in acquisition, or when
       ``S > 2^32 - 1`` and ``Q > 0``, or when ``S < 0`` and ``Q < 0``
   * - ``acc`` (32 bits)
     - ``acc + inc`` modulo 2^32; 2^31 in acquisition

The NCO carry is ``carry = (acc + inc >= 2^32)`` and is zero in acquisition.
Gains are unsigned. The stream reset loads ``e`` with -32768, so that
acquisition cannot end in the first cycle after it, and loads ``base``, ``P``,
``Q``, ``S``, ``inc`` and ``I`` with zero. ``I`` cannot leave its range,
because once ``S`` is out of range ``I`` moves only towards bringing it back.

``R`` is the 16-bit count of credits made. A carry is kept, counted in ``R``
and added to the credit counter ``C`` (6 bits) when ``C`` is below 63.
Otherwise it is dropped and sets the credit drop flag.

Acquisition starts at reset, at enable and after an underflow. At the end of
an underflow cycle the loop sets ``C`` to 0 and ``R`` to ``Rd``, and a cycle
with ``srst`` sets both to 0. In acquisition it holds ``C``, ``R`` and ``I``,
keeps ``acc`` at 2^31 and makes no carry. Acquisition ends at the end of a
cycle in which ``e >= 0`` (the register), and the loop runs from the next
cycle. ``P``, ``Q``, ``S``, ``base`` and ``inc`` keep running during
acquisition.

Egress
~~~~~~

``out_req`` on the pins in cycle t-1 is a request in cycle t. Each request
gets exactly one answer, on the ``out_`` pins in cycle t+5. The answer is
chosen in cycle t, in this order:

1. A secondary packet is being sent: its next word, or its end marker after
   its last word.
2. The oldest stored packet, if its tag equals ``Rd``: its start marker, and
   the packet is being sent from the next request on.
3. ``C > 0`` or a carry in this cycle: a video word if the buffer is not
   empty (``Rd`` advances and ``C`` loses the credit). Otherwise this is an
   underflow. The answer is stuffing, the underflow flag is set and
   acquisition starts in the next cycle.
4. Stuffing.

A packet of ``k`` words thus takes ``k + 2`` consecutive requests of the
stream, and video credits wait in ``C``. It is freed when its end marker is
chosen, and the ingress sees the freed words from the third cycle after that
one. The tag rule keeps each secondary packet after the video words that came
before it at the input. Video bytes that were still in the residual when it
arrived follow it.

.. list-table:: Answers on the ``out_`` pins
   :header-rows: 1

   * - Answer
     - ``out_valid``
     - ``out_sec``
     - ``out_ctrl``
     - ``out_last``
     - ``out_data``
   * - video word
     - 1
     - 0
     - 0
     - 0
     - the word
   * - start marker
     - 1
     - 1
     - 1
     - 0
     - ``0x005C`` in each lane
   * - secondary word
     - 1
     - 1
     - 0
     - 0
     - the word
   * - end marker
     - 1
     - 1
     - 1
     - 1
     - ``0x00FD`` in each lane
   * - stuffing, or no request
     - 0
     - 0
     - 0
     - 0
     - zero

Where requests meet
~~~~~~~~~~~~~~~~~~~

* An SRAM read and write of one address never fall in one cycle, because the
  read side sees ``W`` two cycles late and the write side sees ``Rd`` two
  cycles late.
* A register write while the loop uses the value: the loop uses the new value
  from cycle n+2, as above.
* A secondary packet that finds the store full, or too few descriptors
  because a packet is being sent, is dropped at its first word with the
  secondary drop flag. A packet being sent keeps its words until its end
  marker is chosen.
* A credit that meets an empty buffer is an underflow (egress rule 3).
* A carry that finds ``C`` at 63 is dropped, even if a video word is read in
  the same cycle, and is not counted in ``R``.
* A clear of an alarm flag and its event in one cycle leave the flag set.

Latency trace
~~~~~~~~~~~~~

Take ``FILL_TARGET`` 1, ``KP`` 2^31, ``KI`` 0, no timestamp, and the stream
enabled. A video packet of at least 16 payload bytes starts on the pins in
cycle -1, so its second word (cycle 0) completes stream word 0 and its third
word (cycle 1) completes stream word 1.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - second tunnel word on ``in_`` (completes stream word 0)
   * - 4
     - stream word 0 written, ``W`` = 1 from cycle 5
   * - 7
     - ``W_e`` = 1
   * - 8
     - ``e`` = 0 and acquisition ends, and the loop runs from cycle 9 with
       ``acc`` = 2^31
   * - 9
     - ``e`` = 1 from stream word 1 (tunnel word on the pins in cycle 1)
   * - 11
     - ``P`` = 2^31
   * - 12
     - ``S`` = 2^31, and ``out_req`` on the pins
   * - 13
     - ``inc`` = 2^31, the first carry, 12 cycles after the tunnel word of
       cycle 1. The request meets the carry, and stream word 0 is read (read
       enable)
   * - 18
     - stream word 0 on ``out_data`` with ``out_valid``, five cycles after the
       read enable

Until cycle 13 ``inc`` is zero, because ``e`` is -1 or 0. ``acc`` therefore
stays at 2^31 and no carry comes earlier.

Top ``dpoa_top``
----------------

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous to ``clk``
   * - ``rtr_valid``, ``rtr_sop``, ``rtr_eop``
     - in
     - 1 each
     - router word strobe and framing
   * - ``rtr_data``
     - in
     - 64
     - router word
   * - ``rtr_ready``
     - out
     - 1
     - the router port accepts a word in this cycle
   * - ``phy0_data``, ``phy0_ctrl``
     - out
     - 64, 4
     - link 0 word and per-lane control flags
   * - ``phy1_data``, ``phy1_ctrl``
     - out
     - 64, 4
     - link 1
   * - ``irq``
     - out
     - 10
     - bits 0 to 7 carry the alarm of partition 0 to 7, and bits 8 and 9 the
       alarm of link 0 and 1
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36 each
     - chains 0 to 31 pass through the partitions (4N to 4N+3 in partition N),
       and 32 to 35 belong to the top

A word is transferred in a cycle in which ``rtr_valid`` and ``rtr_ready`` are
both high. The router port has no other flow control.

Reset
~~~~~

``rst_n`` may change at any time. It passes through a two-stage synchronizer
(``rs1``, ``rs2``), whose output resets the demux in each cycle in which
``rs2`` is low. ``rtr_ready`` is ``rs2``. The reset then follows the data.
The ``rst_n`` pins of the partitions and the reset of the link assemblers are
two registers behind ``rs2``, so the first word accepted from the router
reaches a partition after the partition is out of reset. With ``rtr_ready``
falling in cycle t, ``irq`` is low from cycle t+1, and the PHY ports send
zeros with ``ctrl`` low from cycle t+3, when the reset of the link assemblers
has reached their output registers. Both stay that way until the reset ends.
Out of reset, the HopID table and both slot tables (shadow and active) have
all entries invalid.

The minimum reset is 16 cycles of ``rst_n`` low. Two edges are needed to
pass the synchronizer, one more can be lost to metastability, and each stage
of the reset pipeline (two in the top, one in each partition) must see the
reset while the stage before it is still held. This gives six cycles, and
the rest is margin, so that a glitch on the pin is not taken as a reset
request.

Transport demux
~~~~~~~~~~~~~~~

The demux registers an accepted router word in R1 (cycle 1), checks the
header and decodes configuration in R2 (cycle 2), copies the word for each
half of the column in R3 (cycle 3), and for each pair of partitions in R4,
whose outputs are the partitions' ``in_`` and ``cfg_`` pins (cycle 4).

At a word with ``sop``, R2 takes the header. A bad HEC drops the packet, and
a ``hopid`` of 0 makes it a configuration packet. Otherwise the HopID table
names the stream (the lowest valid entry that matches), and a packet with no
match is dropped. Words of a kept packet, from ``sop`` to ``eop``, go to
their partition with ``in_valid`` high only there. ``in_sop``, ``in_eop``
and ``in_data`` are broadcast. Valid words outside a packet are dropped, and
a ``sop`` inside a packet starts a new one.

A configuration entry decoded in R2 in cycle 2 reaches a partition's ``cfg_``
pins in cycle 4, on the same pipeline as data, so configuration and data
packets back to back keep their order. A demux register write takes effect
at the end of cycle 2, so the header of the next packet is looked up in the
new table. A link assembler register write takes effect at the end of cycle 4.

.. list-table:: Demux registers
   :header-rows: 1

   * - Index
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0 to 7
     - ``HOPID0`` to ``HOPID7``
     - 31: valid, 10:0: HopID
     - 0
     - HopID of stream 0 to 7

``irq`` bit N is the alarm of partition N registered once, and bits 8 and 9
are the link alarm flags registered once.

Link assemblers
~~~~~~~~~~~~~~~

Link L carries streams 4L to 4L+3, numbered 0 to 3 locally. It sends MTPs of
64 slots, one 64-bit word per cycle, and slot 0 is the MTP header.

.. list-table:: Link assembler registers
   :header-rows: 1

   * - Index
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0 to 63
     - ``SLOT0`` to ``SLOT63``
     - 2: owned, 1:0: local stream
     - 0
     - shadow slot table (entry 0 is not used)
   * - 64
     - ``TRIGGER``
     - any
     -
     - allocation change trigger
   * - 65
     - ``ALARM``
     - 0
     - 0
     - link alarm flag, write 1 to clear

The request stage counts slots ``q`` from 0 to 63, from 0 in its first cycle
out of reset, and MTPs ``m`` (9 bits, 0 out of reset), which advances after
slot 63. In the cycle of slot q it reads the active table, and for an owned
slot it raises the ``out_req`` of that stream in the next cycle. At slot 0, a
pending trigger copies the whole shadow table into the active table at the end
of that cycle (slot 1 uses the new table), clears the trigger, and marks the
MTP's header with ``act``. A table write while a trigger is pending is dropped
and sets the link alarm, for every entry including ``SLOT0``. A trigger while
one is pending changes nothing. This also holds in the cycle of the copy, in
which the copy clears the pending trigger and the new one is lost.

The slot that the request stage handles in cycle t is on the PHY port in
cycle t+12. The request reaches the partition in t+1 and its answer is on
the partition's pins in t+7. From there the pair register, the slot
multiplexer, framing, the scrambler and the output register take five
cycles. The stream number travels with the slot, so each answer is taken
from the stream that was asked.

.. list-table:: Link words
   :header-rows: 1

   * - Slot content
     - ``ctrl``
     - Lane value (each lane)
   * - MTP header
     - 1111
     - ``0x00BC | sr << 8 | act << 9``, ``sr`` = (``m`` = 0)
   * - slot not owned, or stuffing answered
     - 1111
     - ``0x00F7``
   * - control word answered (start or end marker)
     - 1111
     - the partition's word, unscrambled
   * - video or secondary word
     - 0000
     - the word XOR the lane's scrambler
   * - first 12 cycles after reset
     - 0000
     - 0

Each lane has a 16-bit scrambler with the polynomial x^16 + x^5 + x^4 +
x^3 + 1. In each cycle it makes 16 bits. For bit k, from k = 0 to 15,
``out[k] = s[15]`` and then ``s = {s[14:0], s[15]^s[12]^s[11]^s[10]}``. It
advances in every cycle, whatever the word. In the cycle in which a header
with ``sr`` set is in the scrambler stage, the state is loaded with the seed
instead, so slot 1 of that MTP is scrambled from the seed. The seed of lane n
is ``0xFFFF - 0x1111 * n``, which is also the state out of reset. A sink locks
to the first header with ``sr`` (one in every 512 MTPs) and learns of an
allocation change from ``act``, in the MTP that first uses the new table.

Latency at the top
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
     - Stages
   * - ``rtr_`` to partition ``in_`` and ``cfg_``
     - 4
     - R1, R2, R3, R4
   * - partition ``out_`` to PHY port
     - 5
     - pair register, slot multiplexer, framing, scrambler, output

These are upper bounds without contention, and so are the partition's 12
cycles from ``in_`` to the NCO increment and 5 from read enable to ``out_``. A
directed bench of the integrated top (``make check-latency``) measures all
four at ``u_stream0`` on link 0 and ``u_stream7`` on link 1. It looks at the
partition pins and at the increment register inside the design, which a
sign-off bench may not do, and it therefore runs as a project check. It fails
when any of the eight figures is over its bound.
