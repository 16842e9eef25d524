Mutant survivors
================

Sign-off draws 30 mutants over all modules and 20 more in control logic at
each level. The figures below come from ``make ci`` on the RTL of commit
1014dc1, where the partition caught 29 of 30 and 20 of 20 and the top 26 of
30 and 19 of 20. We read each survivor against the RTL.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Mutant
     - Level
     - Reading
   * - ``u_ebuf.rd_en_q[0]`` stuck at 1
     - partition
     - bank 0 is read in every cycle. The read data register takes the data of
       a bank only in the cycle after a requested read of that bank, and the
       extra reads reach no output. No test can show it.
   * - ``|step[46:0]`` stuck at 1 in ``step_up``
     - top
     - the integrator is held when the sum is over its limit and ``Q`` is
       zero. Adding a zero ``Q`` leaves ``I`` as it is, and no output can
       change.
   * - ``in_eop_q`` stuck at 0 (three copies)
     - top
     - the ingress then ends a packet at the next ``sop`` instead of at
       ``eop``. The demux forwards no valid word outside a packet, so
       at the top nothing can tell the two apart. The partition bench kills
       this mutant.
   * - ``u_stream0`` bank 1 read enable inverted
     - top
     - bank 1 then reads in every cycle except the one in which it is asked
       to. In the cycle before a requested read of word 4k+1 the read row is
       already at k, from the read count of word 4k or 4k+1. The macro has
       latched row k of bank 1 one edge early and holds it. The write side
       cannot reach that row before the real read, and the word is the same.
       No test can show it.

The bank 1 read enable mutant was first listed as a weakness of the top
bench, in the belief that the partition bench kills it. It does not. The
mutant was applied by hand to ``rtl/stream_ebuf.sv`` (``.rd_en
(~rd_en_q[1])`` on ``u_bank1``), and all runs of both benches passed on it in
the simulator (the partition's 11 runs and the top's 9). The same check on
``in_eop_q`` stuck at 0 failed the partition's random run at cycle 13,601
(``MISMATCH ... out_valid/sec/ctrl/last 1000, model 0000``), as the table
says.

Alarm mask in the random run
----------------------------

The partition's random run writes ``ALARM_MASK`` a few times with random
values. In seed 1, whenever a mask bit hid a set flag, another flag was set
and unmasked. Those writes therefore changed ``alarm`` in no checked cycle,
and a mask bit that was ignored went through the run unseen. The record of
ECO 1 notes this, but its reason is wrong, because the four flags were never
all set at once in that run.

The run now also walks the mask in 17 of its 24 segments of 1,000 cycles. A
walk masks all flags, lets each flag through alone in a random order, writes
one random mask and then restores the mask that was there before. Each value
is held for 4 to 12 cycles and carries random bits above bit 3. The walks meet
whatever flags the traffic has set at the time (0x4, 0xD, 0x5, 0x2 and 0xA in
seed 1). Each set flag is seen with its mask bit both set and clear while the
other set flags are masked. The walks draw from a separate generator, so the
traffic, the other register writes and all expected outputs except ``alarm``
are as before. ``alarm`` differs only inside the walks, in 516 of the 24,000
cycles, and the run keeps its length.

We ran the random run alone (seed 1) in the simulator on uncommitted copies of
``stream_regs``, each with one wrong term in the ``alarm`` assignment, with
the old vectors and the new.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Wrong copy
     - Old vectors
     - New vectors
   * - mask bit 0 ignored
     - passes
     - fails at cycle 2,351
   * - mask bit 1 ignored
     - passes
     - fails at cycle 8,630
   * - mask bit 2 ignored
     - passes
     - fails at cycle 348
   * - mask bit 3 ignored
     - passes
     - fails at cycle 2,351
   * - mask bit 0 inverted
     - fails at cycle 5,084
     - fails at cycle 2,351
   * - mask bit 2 stuck at 1
     - fails at cycle 278
     - fails at cycle 278
   * - mask bits 1 and 2 swapped
     - fails at cycle 4,822
     - fails at cycle 372

With the new vectors, ``signoff --only lock,design,bench,coverage,mutants``
(default draw, 2026-12-24) passed all five checks:

* bench: 12 of 12 runs pass
* coverage: lines 100 % (353 of 353), branches 99.3 % (141 of 142, the miss
  at ``stream_dpll`` line 61)
* mutants: 29 of 30 caught (one proved equivalent), and 20 of 20 in control
  logic. The survivor is ``u_ebuf.rd_en_q[0]`` stuck at 1, read above.

All lines and branches of the mask logic are reached, but the coverage check
counts all runs together and does not say which run reaches them. No mutant of
the default draw falls in the mask logic (``alarm_mask``, ``write_mask`` and
the ``alarm`` output). The draw's four mutants in ``stream_regs`` are
elsewhere, and all are caught. We therefore drew five more sets with
``--seed 2`` to ``--seed 6`` (mutants check only, same date). Four of their
mutants fall in the mask logic, and the full bench catches all four. We then
ran each of them in the random run alone:

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Mutant
     - Draw
     - Random run, old vectors
     - Random run, new vectors
   * - ``write_mask`` stuck at 0 as the load condition of ``alarm_mask``
     - seed 4
     - passes
     - fails at cycle 348
   * - ``MASK_INDEX`` bit 1 inverted in the write decode
     - seed 6
     - passes
     - fails at cycle 348
   * - ``write_mask`` stuck at 1
     - seed 5
     - fails at cycle 279
     - fails at cycle 279
   * - ``alarm`` stuck at 0
     - seed 2
     - fails at cycle 278
     - fails at cycle 278

No mutant in the mask logic survived. The extra draws did leave survivors
elsewhere, and the seed 2 draw missed the bar with 25 of 30 caught. Its five
survivors also pass the random run with the old vectors, so the mask walks did
not cause them.

Survivors of the extra draws
----------------------------

The draws of seeds 2 to 6 left 14 survivors besides ``rd_en_q[0]`` stuck at 1,
which is read at the top of this record. We read each against the RTL. Nine
can be seen at the ports and are now killed, and five cannot.

Seven of the nine need states that no run reached: a one-cycle stream reset
while a word is in the egress pipeline, a stream reset after which acquisition
ends at a chosen cycle, secondary lengths of 8k+1 and of 249 or more, idle
cycles inside a secondary packet while the store pointer is at words 8 to 15,
and a KI with bits above 23. The other two need the loop to run on its reset
values. The partition already has 12 bench runs, the most that sign-off
allows. The new stimulus therefore goes at the end of the ``enable`` run, in
two blocks that ``tests/cases/gen_stream.py`` writes (``edge_cases``). Each
block starts with a reset from the pins. The first starts at cycle 15,518 and
adds 4,254 cycles, and the second starts at cycle 19,772 and adds 180. Neither
block changed the cycles before it or the vectors of any other run.

.. list-table::
   :header-rows: 1
   :widths: 10 34 56

   * - Draw
     - Mutant
     - Reading
   * - seed 2
     - ``u_ingress.lo_ptr[3]`` stuck at 0 in its load
     - a held pointer is used only after an idle cycle inside a secondary
       packet. Killed in ``enable`` at cycle 15,695 by an SDP of 60 bytes at
       store word 8 with two idle cycles between its tunnel words.
   * - seed 2
     - ``u_ingress.m_stamp`` reset constant bit 8 inverted
     - reaches the increment five cycles after a stream reset. Killed at
       cycle 15,779. The fill target is 1 for three cycles after the reset
       and then 0, so acquisition ends just as that increment is used. The
       NCO phase moves by 2^25, and M = 0x3F80 then gives the first carry one
       cycle early.
   * - seed 2
     - ``u_ingress.s3_size[5]`` stuck at 0 in ``need``
     - bit 5 is set only for 32 words (length 249 to 255). Killed at cycle
       15,531 by an SDP of 255 bytes, which must be dropped with the flag.
   * - seed 3
     - ``u_dpll.u_mult_q.partial`` write inverted
     - the partial product of KI bits 31:24 is then loaded only under
       ``srst``. All other runs keep KI below 2^20. Killed at cycle 18,752
       by KI = 0x01003E5B for 300 cycles.
   * - seed 5
     - ``!srst`` stuck at 1 in ``u_egress.take_pair0``
     - shows only when ``srst`` lasts one cycle and a video word from bank 0
       or 1 is at the merge. Killed at cycle 17,139 by CTRL written to 0 and
       then 1, so that ``srst`` is high for one cycle, three cycles after
       such a read.
   * - seed 5
     - ``!srst`` stuck at 1 in ``u_egress.merge_valid`` (control)
     - the same, with a secondary word at the merge. Killed at cycle 18,033.
   * - seed 6
     - ``u_ingress.header_length[0]`` stuck at 0 in ``header_size``
     - gives one word less for lengths of 8k+1, which no run sent. Killed at
       cycle 15,585 by an MSA of 9 bytes.
   * - seed 2
     - ``rst_n`` stuck at 1 in ``in_valid_q``
     - equivalent. A word taken with ``rst_n`` low reaches the parser in a
       cycle of ``rst_q``, and therefore of ``srst``, which clears
       ``in_packet`` and the stage 2 valid bits. The data registers that it
       loads are read only behind those bits.
   * - seed 3
     - ``srst`` stuck at 0 for ``u_ebuf.wr_en_q``
     - equivalent. The word at stage 4 in the first ``srst`` cycle is then
       written to the SRAM at its old address. ``W`` restarts at 0 and
       ``Rd`` never passes it, so each address is written again before it is
       read.
   * - seed 3
     - ``u_ebuf.rd_en_q`` reset constant bit 2 inverted
     - equivalent, for the reason given for ``rd_en_q[0]``. Bank 2 reads
       once more after ``srst``, and its data is used only after a read of
       ``Rd`` = 4k+2, which reloads the output first.
   * - seed 5
     - read clock of bank 2 inverted
     - equivalent. The bank reads with the same enable and address half a
       cycle early, and ``pair1_data`` changes one cycle early. In that cycle
       pair 1 would be taken only for a read two cycles before. Reads step
       through the banks in order, so that read was of bank 1.
   * - seed 6
     - clock of ``u_sdp_store.g_word[16].u_hi_gate`` inverted
     - equivalent. The upper half of store word 16 loads the same data half a
       cycle early. A store word is read only while its packet is sent.
       Sending starts three cycles after the packet is stored and ends before
       its words are freed, so the half is not read in the cycle in which it
       changes.
   * - seed 2
     - ``u_dpll.error`` reset constant bit 7 inverted (``e`` resets to
       -32,640)
     - reaches ``I`` through ``Q`` when acquisition ends in the second cycle
       after a reset. Killed at cycle 19,792, 20 cycles into the second
       block. With a fill target of 0, KP = 0, KI = 2^16 and M = 0x8000, the
       larger ``I`` drains the buffer faster, and the underflow alarm rises
       one cycle before the model's.
   * - seed 4
     - ``srst`` stuck at 0 for ``u_dpll.base``
     - ``base`` then keeps its value through a one-cycle stream reset. Killed
       at cycle 19,856 by such a reset after M = 0x8000 has saturated
       ``base``, with a fill target of 0. The loop leaves acquisition at once
       and the saturated increment underflows the empty buffer, so the alarm
       rises where the model's stays low.

The last two mutants were out of reach because the model gave ``e``, ``P``,
``Q``, ``S`` and ``inc`` no value at a stream reset, and the generator stopped
on any run in which one of them reached an output. The specification does give
them (*Ports, registers and behaviour*, Rate recovery). ``e`` is loaded with
-32,768, so that acquisition cannot end in the first cycle after a reset, and
the others with zero. The RTL loads the same values, and so do the partial
product registers of the multipliers, which the model holds as one stage
before ``P`` and ``Q``. The model now loads these values at each stream reset,
and its checks for an undefined loop value are gone.

With the fixed model and no stimulus change, ``gen_stream.py`` and
``gen_top.py`` wrote all committed vector files unchanged. The new block lies
in the partition bench alone, and the top's vectors are still unchanged with
it. The second block in ``enable`` is the 180-cycle run that showed both
mutants on a patched copy of the model. It has a fill target of 0, KP 0, KI
2^16, M = 0x8000 and requests in every cycle, then a one-cycle stream reset 60
cycles after the first underflow.

After the change, ``signoff --only lock,design,bench,coverage,mutants`` on
the partition (default draw) passed all five checks with 12 of 12 runs, lines
at 100 % (353 of 353), branches at 141 of 142 (the miss at ``stream_dpll``
line 61, as before), 29 of 30 mutants caught (one proved equivalent) and
20 of 20 in control logic. On the top, ``signoff --only lock,design,bench``
passed with 12 of 12 items in the bench check.

The five equivalent readings rest on reading the RTL, and no proof was run
for them. The draws were run again on 2026-12-24 after each block was added
(``signoff run signoff/dpoa_stream.toml --only mutants --seed N -j 8``):

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Draw
     - No new block
     - First block
     - Both blocks
     - Survivors now
   * - seed 2
     - 25 of 30 (fail)
     - 28 of 30
     - 29 of 30
     - ``rst_n`` (equivalent)
   * - seed 3
     - 26 of 30
     - 27 of 30
     - 27 of 30
     - ``wr_en_q``, ``rd_en_q`` bit 2, ``rd_en_q[0]`` (equivalent)
   * - seed 4
     - 29 of 30
     - 29 of 30
     - 30 of 30
     - none
   * - seed 5
     - 28 of 30, control 19 of 20
     - 29 of 30, control 20 of 20
     - 29 of 30, control 20 of 20
     - bank 2 read clock (equivalent)
   * - seed 6
     - 28 of 30
     - 29 of 30
     - 29 of 30
     - word 16 clock gate (equivalent)

With both blocks, every draw gave 20 of 20 in control logic. The first run of
seed 2 with both blocks passed at 28 of 30 caught, because the proof that
``u_sdp_store.hi_addr[3]`` stuck at 0 is equivalent (the store has no word 24)
did not finish within its CPU limit of 20 s. The earlier runs of that draw
took 16.3 s and 16.6 s for it, and the second run with both blocks 16.8 s.
When the proof does not finish, the mutant counts as a survivor and the draw
does not take ``s3_size[5]`` in its place. The table gives the second run.

The kill cycles in the table of readings come from simulator runs of the
draws' mutated netlists on the ``enable`` run. On 2026-12-25 we ran the five
draws again at commit 84d4a0b, which added the second block
(``signoff run signoff/dpoa_stream.toml --only mutants --seed N -j 6``). Each
draw caught as many mutants as the table above gives with both blocks and left
the same survivors. Sign-off names ``enable`` as the killing run for all nine
mutants that the table of readings gives as killed, and its logs of those runs
fail at the cycles given there.

With the new vectors, ``signoff run signoff/dpoa_stream.toml --only
lock,design,bench,coverage,mutants -j 8`` (default draw, 2026-12-24) passed
all five checks. All 12 bench runs pass, lines are at 100 % (353 of 353) and
branches at 99.3 % (141 of 142, the same miss). The mutants check catches
29 of 30 and 20 of 20 in control logic, with ``rd_en_q[0]`` as the one
survivor.

ECO 2: truncated packet flag
----------------------------

ECO 2 gives ``ALARM`` and ``ALARM_MASK`` a bit 4, which is set when a valid
start word in the partition's input register finds a packet open while
``srst`` is low. The model and the benches change by patches in
``eco/eco2``, and ``make eco2-sources`` writes the vectors in the ECO copy.
The model keeps a separate packet state at the input register, because its
stage 4 packet state is three cycles late for the flag.

The truncation cases are placed at the end of the ``mask`` run, in cycles
7,617 to 8,094 (eleven truncations). They were first written as a separate
run, but sign-off takes at most 12 bench runs and revision B already has 12,
so they were folded into ``mask``. Its first 7,617 cycles are as in
revision B. Each case is placed at the cycle that the specification names,
and the generator asserts that the model sets bit 4 in the intended cycle:

* a packet open when a two-cycle reset falls, and start words in the first
  two cycles after it, while ``srst`` is still high (no flag)
* the earliest truncation after a one-cycle reset, with ``CTRL`` written in
  the first cycle out of reset, so that ``alarm`` rises four cycles after
  that cycle
* the set flag masked and unmasked, cleared by the pin (``alarm`` low in the
  first cycle of ``rst_q``), and a bit 4 mask that ``rst_q`` clears
* a clear of bit 4 loaded with a truncation, a mask write loaded with a
  truncation (setting and clearing bit 4), a clear of bit 4 loaded with a
  secondary drop, and a clear of bit 3 loaded with a truncation
* a truncation in the cycle in which ``srst`` rises, once for a disable and
  once for a one-cycle stream reset, and one a cycle before it, which sets
  the flag
* the first start word after a one-cycle stream reset, a one-word packet
  followed by a start word, and a one-word packet inside a packet, with a
  clear loaded with the start word after it
* three cases from cycle 8,026, each after a clear of bit 4 with the mask at
  0. The first is a start word on the pins with the write of 0 to
  ``CTRL.enable``, the write of 1 in the next cycle and a start word in the
  one-cycle ``srst`` after them (no flag). The second is a start word on the
  pins in the cycle after a write of 1 that ends a disable and another in the
  cycle after it (flag at cycle 8,057, ``alarm`` high from 8,058). The third
  is the same pair a cycle earlier, where the first word is still in the input
  register with ``srst`` high (no flag).

The random run (seed 1) walks five mask bits instead of four. The packets
that its traffic leaves without ``eop`` now give 17 truncations. Where the
run disables the stream, the disable is moved to the nearest idle cycle
inside an open packet, and a start word is put on the pins there, so that
the word is in the input register in the first cycle of ``srst``. Bit 4 is
cleared ten cycles before that word and let through alone for six cycles
after it. In seed 1 the first of the two disables moves from cycle 9,143 to
9,286, with the start word in cycle 9,287. No such cycle lies near the
second. The stream stays disabled until cycle 9,420 as before, and the data
outputs differ from revision B's run only in cycles 9,147 to 9,286, where
that run was already disabled. The other packets, words, resets and
requests on the pins are as before, and 14 of the 24 segments now have a
walk (17 before).

A first version placed one-cycle stream resets on four truncations of the
traffic instead. That changed the state of the stream for the rest of the
run, and the seed 7 draw then lost a mutant that revision B's random run kills
at cycle 23,422 (``hi_write`` stuck at 1 in ``g_word[0].hi_load`` of the
secondary store). With the disable moved instead, the random run kills it
again.

In the ``secondary`` run an SDP without ``eop`` is now cut by the next start
word, so the clear that follows writes 0x18 instead of 0x8. Its expected
outputs did not change.

Wrong copies
~~~~~~~~~~~~

We ran all bench runs in the simulator on uncommitted copies of the patched
RTL, each with one wrong term for bit 4 (2026-12-25, with the final vectors).
The table gives the first failing cycle in the ``mask`` and random runs.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Wrong copy
     - ``mask``
     - random, seed 1
   * - mask bit 4 left out of ``alarm``
     - fails at cycle 7,703
     - fails at cycle 3,193
   * - ``srst`` left out of ``truncate_event``
     - fails at cycle 7,927
     - fails at cycle 9,292
   * - bit 4 never set
     - fails at cycle 7,692
     - fails at cycle 3,241
   * - bit 4 not sticky
     - fails at cycle 7,693
     - fails at cycle 3,241
   * - clear of bit 4 ignored
     - fails at cycle 7,813
     - fails at cycle 9,292
   * - bit 4 stuck at 1, or inverted, in ``alarm``
     - fails at cycle 1
     - fails at cycle 1

The other ten runs pass on the first four copies. On the copy that ignores
the clear of bit 4, ``secondary`` also fails, at cycle 2,417, where its
clear of 0x18 must take ``alarm`` low. The stuck and inverted copies fail
all runs in reset, where ``alarm`` is unknown until the mask is loaded, and
from cycle 2 on with ``alarm`` high. A replay of the random run on the model
with one mask bit ignored still differs for each bit (bit 0 at cycle 3,193,
bit 1 at 8,604, bit 2 at 3,193, bit 3 at 3,193).

For the last three cases we ran ``mask`` on seven more uncommitted wrong
copies of the patched ingress (2026-12-25, Verilator build as in sign-off).
Each copy already fails earlier in ``mask``. The new cases add failures, but
no copy rests on them alone. The registered ``srst`` in ``truncate_event``
differs only in the first cycle of a stream reset, which the new cases do not
reach.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Wrong copy
     - one-cycle ``srst``
     - after enable
     - a cycle earlier
     - first failure
   * - ``truncate_event`` with ``srst`` registered (judged a cycle early)
     - passes
     - passes
     - passes
     - 7,927
   * - ``truncate_event`` registered, with the next cycle's ``srst``
     - passes
     - 8,058
     - passes
     - 7,692
   * - ``srst`` term dropped, packet state cleared by ``srst`` or a
       registered ``srst``
     - passes
     - 8,058
     - passes
     - 1,854
   * - packet state cleared by a registered ``srst``
     - 8,034
     - 8,058
     - passes
     - 1,854
   * - packet state cleared by the pin reset on time and a registered
       disable
     - 8,034
     - 8,058
     - passes
     - 1,854
   * - packet state not cleared by ``srst``
     - 8,034
     - passes
     - 8,077
     - 7,126
   * - a start word in a cycle of ``srst`` opens a packet
     - passes
     - passes
     - 8,077
     - 7,651

With these cases in, ``make eco2-sources signoff-function-eco2`` passed all
five checks again on 2026-12-25 (``mask`` at 8,094 cycles, 12 runs, 29 of
30 mutants and 20 of 20 in control logic caught).

Sign-off run
~~~~~~~~~~~~

``make eco2-sources signoff-function-eco2`` (default draw, 2026-12-25, on
commit 86318a3 with ``eco/eco2/benches.patch`` as changed for the
``enable`` block described below) passed all five checks:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Result
   * - lock
     - pass, 2 of 2 items
   * - design
     - pass, 14 of 14 items (``bench/runs: 12 runs (at most 12)``)
   * - bench
     - pass, 12 of 12 runs (15 of 15 items)
   * - coverage
     - pass, lines 100 % (353 of 353), branches 99.3 % (141 of 142, the
       miss at ``stream_dpll`` line 61)
   * - mutants
     - pass, 29 of 30 caught (one proved equivalent) and 20 of 20 in
       control logic, with ``rd_en_q[0]`` as the one survivor

The 12 runs take 0.50 s of simulation together (``rtl_simulation_s``)
against the bench's budget of 20 s. The bench check took 17.4 s with the
Verilator build (16.3 s before the ``enable`` block).

Coverage counts lines and branches. Bit 4 sits on lines that were counted
before (the flag and mask registers), and ``truncate_event`` is a continuous
assignment, which is not counted. The coverage figure therefore says nothing
about the new logic, and the evidence for it is the wrong copies and the draws
below.

Extra draws
~~~~~~~~~~~

No mutant of the default draw falls in the new logic, so we drew nine more
sets with ``--seed 2`` to ``--seed 10`` (``signoff run
signoff/dpoa_stream_eco2.toml --only mutants --seed N -j 8``, same date, on
the final vectors). Seeds 2 and 7 to 10 were also run before the ``enable``
block was added.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 24 30

   * - Draw
     - All (before the block)
     - Control (before the block)
     - In the new logic
     - Survivors
   * - seed 2
     - 29 of 30 (28 of 30)
     - 20 of 20 (20 of 20)
     - ``alarm_mask`` reset value bit 4 inverted, caught
     - ``rst_n`` in ``in_valid_q``
   * - seed 3
     - 27 of 30
     - 20 of 20
     - none
     - ``wr_en_q``, ``rd_en_q`` bit 2, ``rd_en_q[0]``
   * - seed 4
     - 30 of 30
     - 20 of 20
     - none
     - none
   * - seed 5
     - 29 of 30
     - 20 of 20
     - none
     - bank 2 read clock
   * - seed 6
     - 29 of 30
     - 20 of 20
     - none
     - word 16 upper-half clock gate
   * - seed 7
     - 29 of 30 (29 of 30)
     - 20 of 20 (20 of 20)
     - none
     - bank 2 read enable
   * - seed 8
     - 30 of 30 (28 of 30)
     - 20 of 20 (19 of 20)
     - none
     - none
   * - seed 9
     - 29 of 30 (28 of 30)
     - 20 of 20 (18 of 20)
     - ``alarm_mask`` bit 4 load stuck at 0, caught
     - word 4 upper-half clock gate
   * - seed 10
     - 28 of 30 (28 of 30)
     - 20 of 20 (20 of 20)
     - none
     - ``wr_en_q`` reset value bit 1, word 16 lower-half clock gate

The survivors of seeds 2 to 6 are the ones read for revision B above. In the
seed 2 run before the block, the proof for ``hi_addr[3]`` stuck at 0 ended
without an answer, and that mutant counted as a survivor. In the later run the
proof finished.

``mask`` catches both mutants in the new logic. The reset value of mask
bit 4 fails it at cycle 7,692, where the earliest truncation after the
one-cycle reset must raise ``alarm``. All other runs pass on it. The
random run cannot show it, because after each of its two resets a mask
write comes before the first truncation (cycle 201 before 915, and 8,602
before 8,978). The stuck load fails ``mask`` at cycle 7,703 and the random
run at cycle 3,193, as the wrong copy with mask bit 4 left out of ``alarm``
does, and passes the other ten runs. No draw put a mutant on
``truncate_event`` or on bit 4 of ``flags``, and for those we have only the
wrong copies.

Survivors of seeds 7 to 10
~~~~~~~~~~~~~~~~~~~~~~~~~~

Seeds 7 to 10 left ten survivors outside the new logic. The same four draws
on the configuration of revision B leave the same ten, so ECO 2 did not
bring them. We read each against the RTL. Six can be seen at the ports and
are now killed, and four are equivalent.

The six need states that no run reached. They test revision B's logic, but its
bench is frozen, so the tests go into the ECO's bench. The ``enable`` run ends
with a third block of edge cases (``more_edge_cases`` in the ECO copy of
``gen_stream.py``), from cycle 19,952 to 21,572. No vector before cycle 19,952
changed, and no vector of any other run. The block holds:

* two resets from the pins with a fill target of 0, KP = 0x01010101,
  M = 0x8000 and requests in every cycle, as in the last block of
  ``edge_cases`` but with KP not zero, first with KI = 2^16 (cycle 19,952)
  and then with KI = 2^29 + 2^16 (cycle 20,170)
* after a third reset (cycle 20,388), an SDP of 16 bytes that is sent, then
  three SDPs of 64 bytes with requests held low, so that the store is
  exactly full and its oldest packet starts at word 2, and a video packet
  through the ingress before requests resume at cycle 20,508
* a one-cycle stream reset at cycle 20,520, two cycles after the end marker
  of that oldest packet is answered
* traffic with a fill target of 16 and the loop gains of the other runs,
  and at cycle 20,889 a timestamp packet of 12 bytes with an idle cycle
  between its two words.

.. list-table::
   :header-rows: 1
   :widths: 10 34 56

   * - Draw
     - Mutant
     - Reading
   * - seed 8
     - ``srst`` stuck at 0 for ``u_dpll.u_mult_p.partial``, parts 1 and 2
       (two mutants)
     - the partial products of P keep loading during a stream reset, where
       e is -32,768. This shows only when KP is not zero and acquisition
       ends in the second cycle after the reset, before the stale product
       has left the sum. The sum is then below zero in the cycle in which I
       takes KI times the reset e, so I holds. Both killed at cycle 19,972,
       where the buffer underflows one cycle early.
   * - seed 8
     - ``lo_write`` stuck at 1 in ``u_sdp_store.g_word[2].lo_load``
     - the lower half of word 2 then loads whenever the lower-half address
       is 2. Between writes that address rests on a free word, or on the
       oldest packet's first word when the store is exactly full. Killed at
       cycle 20,515, where that packet's first word leaves with a lower
       half that stage 3 loaded later.
   * - seed 9
     - ``u_regs.ki[29]`` stuck at 0
     - all other runs keep KI below 2^25. Killed at cycle 20,191. With
       bit 29 set, I falls so far below zero that the increment stays at 0,
       and without it the buffer underflows as after the first reset.
   * - seed 9
     - ``srst`` stuck at 0 for ``u_egress.end_q``
     - ``end_q`` then keeps shifting through a stream reset, so an end
       marker answered just before a stream reset of one or two cycles
       still leaves after it. The one-cycle resets of ``edge_cases`` met a
       video word and a secondary word. Killed at cycle 20,523, where the
       marker leaves three cycles after the reset.
   * - seed 9
     - ``u_ingress.packet_kind[1]`` stuck at 0 in its hold
     - bit 1 of the packet kind clears in every cycle without a packet word.
       A timestamp packet (kind 2) then turns into video after an idle cycle
       inside it. An ignored packet (kind 3) turns into a secondary one,
       which writes nothing because no store write is open. No run sent a
       timestamp of more than one word. Killed at cycle 20,918, where the
       timestamp's second word has gone into the stream.
   * - seed 7
     - ``read & (rd_count[1:0] == bank)`` stuck at 1 for bank 2 of
       ``u_ebuf.rd_en_q``
     - equivalent, for the reason given for ``rd_en_q[0]``. Bank 2 reads in
       every cycle outside a stream reset, at the row of the last read
       count. The read data register takes bank 2's data only in the cycle
       after a requested read of ``Rd`` = 4k+2, and that read is at the same
       row.
   * - seed 9
     - clock of ``u_sdp_store.g_word[4].u_hi_gate`` inverted
     - equivalent, for the reason given for the word 16 clock gate of seed
       6. The upper half of word 4 loads the same data half a cycle early,
       and is never read in a cycle in which it loads.
   * - seed 10
     - ``u_ebuf.wr_en_q`` reset value bit 1 inverted
     - equivalent. Bank 1 is then written in each cycle of a stream reset
       after the first and in the first cycle after it, at the row of ``W``
       before the reset and then at row 0, with whatever stage 4 holds.
       ``W`` and ``Rd`` restart at 0 and ``Rd`` never passes ``W``, so each
       address is written again before it is read, as for ``wr_en_q`` in
       seed 3.
   * - seed 10
     - clock of ``u_sdp_store.g_word[16].u_lo_gate`` inverted
     - equivalent, as the word 4 clock gate. A lower half is written for a
       packet's first word or with a later tunnel word, both before the
       packet can be sent.

The four equivalent readings rest on reading the RTL, and no proof was run for
them. Revision B's frozen bench still leaves the six killed mutants as
survivors of these draws, because the new block is in the ECO's bench alone.
The kill cycles come from the draws' mutated benches on the ``enable`` run,
and the mutants check names ``enable`` as the killing run for all six.

Revision C: clock gates for power
---------------------------------

Revision C adds 43 clock gates and keeps the benches of release 1.5 byte for
byte, so no survivor can get a new bench item. The draws come from the
revision C RTL, and the figures below are those of the *Release 1.6 run*. The
partition caught 29 of 30 and 20 of 20, and the top 28 of 30 and 20 of 20.
Sign-off's proof replaced two partition mutants as equivalent, one of them in
a gate enable. It set aside two partition mutants in the gate enables of the
timestamp chain, and one at the top on the test pin of a gate, which shows
only in shift.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Mutant
     - Level
     - Reading
   * - ``u_ebuf.rd_en_q[0]`` stuck at 1
     - partition
     - as in release 1.5, bank 0 is read in every cycle. The register now also
       feeds the enable of the read data gate of pair 0, so the register
       behind that gate loads in every cycle too. The egress takes it only in
       the cycle after a real read of pair 0, and only power changes.
   * - ``u_sdp_store.read_q2`` stuck at 1
     - partition
     - replaced by the proof as equivalent. The read data gate of the store
       opens in every cycle, and its register is taken only after a real read.
   * - ``srst`` stuck at 0 in ``m_east1_load``, ``srst`` inverted in
       ``m_east2_load``
     - partition
     - set aside by the check, not proved. Each stage of the timestamp chain
       loads only behind the stage before it, whose reset holds, and a
       stale value cannot reach ``base``. The lockstep check against the
       ungated RTL shows no difference for either in its 6 million cycles
       (the probe that found this was run by hand, not in make).
   * - ``|step[46:0]`` stuck at 1 in ``step_up``
     - top
     - as in release 1.5, adding a zero step leaves ``I`` as it is.
   * - ``!rst_q`` inverted in ``shadow_load`` (link 0)
     - top
     - a real fault that the held benches miss. The gate of the shadow table
       no longer opens at reset. After a reset in mid-traffic with no table
       write, the table keeps its old entries and a later trigger copies them.
       The benches trigger a copy only after writing the table again. The
       proof ran out of time and left it a survivor. The lockstep check
       (``make check-gating-fails``) catches the same fault with the reset
       term removed, where phy0 data differs 408 cycles after the second
       reset.

Revision D: the shadow table across a reset
-------------------------------------------

Both benches now read their vectors from ``tests/cases`` in the checkout,
and the top bench has a new run, ``table_reset``, written for the one real
survivor of revision C. The run first writes both slot tables with all
slots from 1 to 63 owned, triggers and copies them, and lets all eight
streams send their words in them. A reset of 16 cycles then comes in the
middle of a video packet. After it we set up the HopID table and the streams
again, send video and secondary packets, and trigger both links with no
table write in between. The copy must then take the reset shadow table, and
the first MTP with ``act`` after the reset is a header and 63 stuffing words
on both links. If the shadow table kept its entries through the reset, that
MTP would carry the buffered words of the streams instead. The run ends
with the tables written again and the streams back in their slots (3,559
cycles in all).

``gen_top.py`` writes the vectors from the top model, as for the other runs.
For this run it also simulates the model with a link assembler whose shadow
table survives a reset, and it fails unless that MTP differs on each link. On
the real vectors 63 of the 63 slots differ on link 0 and 46 on link 1. The
table written before the reset thus differs from the reset table in the slots
that the MTP uses. In a scratch copy of the generator with both tables left at
their reset values before the reset, the check stopped with "link 0: a shadow
table kept through the reset changes nothing". The vectors that this copy
wrote without the check passed on the mutant below.

The bench also counts the judged slots of that MTP and fails the run unless
all 63 are judged on both links. With those 63 slots of link 0 marked
unjudged in a copy of the vectors, the run failed with "link 0: the MTP
after the copy was not judged whole".

We applied the mutant by hand in a scratch copy of the RTL
(``assign shadow_load = rst_q || table_write;`` in ``u_link0`` alone) and ran
the top bench on it in the simulator. ``table_reset`` failed at the first
slot of that MTP, and the other nine runs passed, as before::

   MISMATCH cycle 1852: phy0 0/1aa11b77fcd20829, expected f/00f700f700f700f7 (F)
   MISMATCH cycle 1852: link 0 slot 1: data word in a slot nobody owns
   ...
   2814 mismatches
   BENCH FAIL

On the real RTL the run passes. With the mutant in both links, phy1 fails
from the same cycle too.

Sign-off run
~~~~~~~~~~~~

On 2026-12-25, on commit 789301c with the new benches and vectors, we ran
``signoff run signoff/dpoa_stream.toml --only lock,design,bench,coverage``
and the same for ``dpoa_top``, then both again with
``--only lock,design,bench,coverage,mutants -j 4``. All checks passed. The
top's design file did not list the new run yet, so sign-off ran the nine
older runs of the top and the survivor stayed. We then ran the top's mutants
once more with a copy of the design file that adds ``+test=table_reset``
after ``+test=reset``, which is the run list that ``designs/dpoa_top.json``
needs. The draws were the same in both runs. ``designs/dpoa_top.json`` has
listed the run since. The mutant check of the *Release 1.7 run*, with all
runs, left only the two survivors below, one at each level::

   note: survivor 27 (all): rtl/stream_ebuf.sv:82: u_ebuf.rd_en_q[0] stuck at 1 (Yosys's $dff, pin Q, bit 0 of 4)
   note: survivor 1 (all): rtl/stream_dpll.sv:163: '|step[46:0]' stuck at 1, in the logic of u_stream2.u_dpll.step_up

::

   PASS  bench        13 of 13 items passed, 49 s
   PASS  coverage     3 of 3 items passed, 49 s
   PASS  mutants      2 of 2 items passed, 244 s
   5,all,caught,test=table_reset,"rtl/link_assembler.sv:127: '!rst_q' inverted in '!rst_q || table_write', in the logic of u_link0.shadow_load"

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Before (nine top runs)
     - After (with ``table_reset``)
   * - top mutants, all
     - 28 of 30 (93.3 %), 1 set aside
     - 29 of 30 (96.7 %), 1 set aside
   * - top mutants, control logic
     - 20 of 20
     - 20 of 20
   * - top lines, branches
     - 100 % (628 of 628), 99.55 % (221 of 222)
     - 100 % (628 of 628), 99.55 % (221 of 222)
   * - partition mutants, all and control logic
     - 29 of 30 (1 proved equivalent), 20 of 20 (1 proved equivalent, 2 set
       aside)
     - unchanged, since the partition bench has no new run
   * - partition lines, branches
     - 100 % (391 of 391), 99.34 % (150 of 151)
     - unchanged

The one branch that is not covered at either level is the same as before,
at ``stream_dpll`` line 108. The top's ten runs take 3.9 s of simulation
together (``rtl_simulation_s``).

Remaining survivors
~~~~~~~~~~~~~~~~~~~

Two survivors remain, one at each level, and both are the ones that
revision C left. We read both against the RTL again.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Mutant
     - Level
     - Reading
   * - ``|step[46:0]`` stuck at 1 in ``step_up`` (``u_stream2``)
     - top
     - ``step_up`` feeds only ``integ_hold`` and ``integ_load``. With a zero
       step the mutant may clock ``I``, but it loads ``I`` plus zero, so
       no output changes.
   * - ``u_ebuf.rd_en_q[0]`` stuck at 1
     - partition
     - bank 0 is read in every cycle at the row of the current read count,
       and the read data register of pair 0 loads in every cycle. The egress
       takes that register only in the cycle after a real read, whose row and
       data are the same, so only power changes.

Both readings rest on the RTL alone, and no proof was run for them. The
mutants set aside by sign-off are as in revision C: at the top a gate's test
pin stuck at 1, which shows only in shift, and in the partition the
``srst`` terms of the two timestamp chain gate enables.

Revision E: the fast grade
--------------------------

Revision E changes no RTL and no bench, so the draw is the same. In the
release 1.8 run both levels catch 29 of 30 mutants at both grades, with all
control mutants caught. The two survivors are the two read above
(``u_ebuf.rd_en_q[0]`` stuck at 1 in the partition, ``step_up`` at the
top). Line coverage is 100% at both levels, and branch coverage misses only
``rtl/stream_dpll.sv`` line 108, as before.
