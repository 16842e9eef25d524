Mutant survivors
================

Sign-off draws 30 mutants over all modules and 20 more in control logic at
each level. The figures below come from ``make ci`` on commit 1014dc1's RTL
(partition 29 of 30 and 20 of 20 caught, top 26 of 30 and 19 of 20), and
each survivor was read against the RTL.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Mutant
     - Level
     - Reading
   * - ``u_ebuf.rd_en_q[0]`` stuck at 1
     - partition
     - bank 0 is read in every cycle. The read data register takes a bank's
       data only in the cycle after that bank's own read, so the extra reads
       reach no output. No test can show it.
   * - ``|step[46:0]`` stuck at 1 in ``step_up``
     - top
     - the integrator is held when the sum is over its limit and ``Q`` is
       zero. Adding a zero ``Q`` leaves ``I`` as it is, so no output can
       change.
   * - ``in_eop_q`` stuck at 0 (three copies)
     - top
     - the ingress then never ends a packet at ``eop``; the next ``sop``
       ends it instead. The demux forwards no valid word outside a packet, so
       at the top nothing can tell the two apart. The partition bench kills
       this mutant.
   * - ``u_stream0`` bank 1 read enable inverted
     - top
     - bank 1 then reads in every cycle but the one it is asked to. The
       cycle before a requested read of word 4k+1 has the read row at k
       already, from the read count of word 4k or 4k+1, so the macro has
       latched row k of bank 1 one edge early and holds it. The write side
       cannot reach that row before the real read, so the word is the same.
       No test can show it.

The reading of the bank 1 read enable was first listed as a weakness of the
top bench, on the belief that the partition bench kills it. It does not. The
mutant was applied by hand to ``rtl/stream_ebuf.sv`` (``.rd_en
(~rd_en_q[1])`` on ``u_bank1``), and every run of both benches passed on it
in the simulator: the partition's 11 runs and the top's 9. The same check on
``in_eop_q`` stuck at 0 failed the partition's random run at cycle 13,601
(``MISMATCH ... out_valid/sec/ctrl/last 1000, model 0000``), as the table
says.

Alarm mask in the random run
----------------------------

The partition's random run writes ``ALARM_MASK`` a few times with random
values. In seed 1, whenever a mask bit hid a set flag, another flag was set
and unmasked, so those writes changed ``alarm`` in no checked cycle and a mask
bit that was ignored went through the run unseen. The record of ECO 1 says
this, though not for the reason it gives: the four flags were never all set
at once in that run.

The run now also walks the mask, in 17 of its 24 segments of 1,000 cycles.
A walk masks every flag, lets each flag through alone in a random order,
writes one random mask and then puts back the mask that was there before.
Each value is held for 4 to 12 cycles and carries random bits above bit 3.
The walks meet whatever flags the traffic has set at the time (0x4, 0xD, 0x5,
0x2 and 0xA in seed 1), so each set flag is seen with its mask bit both set
and clear while the other set flags are masked. The walks draw from their own
generator, so the traffic, the other register writes and every expected
output but ``alarm`` are as before. ``alarm`` differs only inside the walks,
in 516 of the 24,000 cycles, and the run keeps its length.

We tried the random run alone (seed 1) in the simulator on copies of
``stream_regs`` with one wrong term in the ``alarm`` assignment, with the old
vectors and the new. The copies are not committed.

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

The run ``signoff --only lock,design,bench,coverage,mutants`` with the new
vectors (default draw, 2026-12-24) passed all five checks:

* bench: 12 of 12 runs pass;
* coverage: lines 100 % (353 of 353), branches 99.3 % (141 of 142, the miss
  at ``stream_dpll`` line 61);
* mutants: 29 of 30 caught (one proved equivalent), and 20 of 20 in control
  logic. The survivor is ``u_ebuf.rd_en_q[0]`` stuck at 1, read above.

Every line and branch of the mask logic is reached, but the coverage check
counts all runs together and does not say which run reaches them. No mutant
of the default draw falls in the mask logic (``alarm_mask``, ``write_mask``
and the ``alarm`` output). Its four mutants in ``stream_regs`` are elsewhere
and are caught. We therefore drew five more sets with ``--seed 2`` to
``--seed 6`` (mutants check only, same date). Four of their mutants fall in
the mask logic and all four are caught by the full bench. We then ran each of
them in the random run alone:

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
not cause them. They are read in the next section.

Survivors of the extra draws
----------------------------

The draws of seeds 2 to 6 left 14 survivors besides ``rd_en_q[0]`` stuck at
1, which is read at the top of this record. We read each of them against the
RTL. Nine can be seen at the ports and five cannot. All nine are now killed.

The seven need states that no run reached: a stream reset of exactly one
cycle while a word is in the egress pipeline, a stream reset after which
acquisition ends at a chosen cycle, secondary lengths of 8k+1 and of 249 or
more, idle cycles inside a secondary packet while the store pointer is at
words 8 to 15, and a KI with bits above 23.
The other two need the loop to run on its reset values.
The partition already has 12 bench runs, the most that sign-off allows, so
the new stimulus goes at the end of the ``enable`` run, in two blocks that
``tests/cases/gen_stream.py`` writes (``edge_cases``). Each starts with a
reset from the pins. The first starts at cycle 15,518 and adds 4,254 cycles,
and the second starts at cycle 19,772 and adds 180. Neither block changed the
cycles before it or any other run's vectors.

.. list-table::
   :header-rows: 1
   :widths: 10 34 56

   * - Draw
     - Mutant
     - Reading
   * - seed 2
     - ``u_ingress.lo_ptr[3]`` stuck at 0 in its load
     - a held pointer is used only after an idle cycle inside a secondary
       packet. Killed in ``enable`` at cycle 15,695 by an SDP of 60 bytes at store
       word 8 with two idle cycles between its tunnel words.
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
       ``srst``. Every other run keeps KI below 2^20. Killed at cycle 18,752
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
       cycle of ``rst_q``, so of ``srst``, which clears ``in_packet`` and the
       stage 2 valid bits. The data registers that it loads are read only
       behind those bits.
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
       cycle early, so ``pair1_data`` changes one cycle early. In that cycle
       pair 1 would be taken only for a read two cycles before, and reads
       step through the banks in order, so that read was of bank 1.
   * - seed 6
     - clock of ``u_sdp_store.g_word[16].u_hi_gate`` inverted
     - equivalent. The upper half of store word 16 loads the same data half a
       cycle early. A store word is read only while its packet is sent, which
       starts three cycles after the packet is stored and ends before its
       words are freed, so the half is never read in the cycle that it
       changes.
   * - seed 2
     - ``u_dpll.error`` reset constant bit 7 inverted (``e`` resets to
       -32,640)
     - reaches ``I`` through ``Q`` when acquisition ends in the second cycle
       after a reset. Killed at cycle 19,792, 20 cycles into the second
       block. With a fill target of 0, KP = 0, KI = 2^16 and M = 0x8000, the
       larger ``I`` drains the buffer faster, and the underflow alarm rises one
       cycle before the model's.
   * - seed 4
     - ``srst`` stuck at 0 for ``u_dpll.base``
     - ``base`` then keeps its value through a one-cycle stream reset. Killed
       at cycle 19,856 by such a reset after M = 0x8000 has saturated
       ``base``, with a fill target of 0. The loop leaves acquisition at once
       and the saturated increment underflows the empty buffer, so the alarm
       rises where the model's stays low.

The last two mutants were out of reach because the model gave ``e``, ``P``,
``Q``, ``S`` and ``inc`` no value at a stream reset, and the generator
stopped on any run in which one of them reached an output. The
specification does give them (Rate recovery: ``e`` is loaded with -32,768, so
that acquisition cannot end in the first cycle after a reset, and the
others with zero). The RTL loads the same values, and so do the multipliers'
partial product registers, which the model holds as one stage before ``P``
and ``Q``. The model now loads these values at every stream reset, and its
checks for an undefined loop value are gone.

With the fixed model and no stimulus change, ``gen_stream.py`` and
``gen_top.py`` wrote every committed vector file unchanged. The top's vectors
are still unchanged with the new block, since it lies in the partition bench
alone. The second block in ``enable`` is the 180-cycle run that showed both
mutants on a patched copy of the model: fill target 0, KP 0, KI 2^16,
M = 0x8000 and requests in every cycle, then a one-cycle stream reset
60 cycles after the first underflow.

After the change, ``signoff --only lock,design,bench,coverage,mutants`` on
the partition (default draw) passed all five checks, with 12 of 12 runs,
lines 100 % (353 of 353), branches 141 of 142 (the miss at ``stream_dpll``
line 61, as before) and mutants 29 of 30 caught (one proved equivalent) and
20 of 20 in control logic. ``signoff --only lock,design,bench`` on the top
passed, with 12 of 12 items in the bench check.

The five equivalent readings rest on reading the RTL. No proof was run for
them. The draws were run again on 2026-12-24 after each block was added
(command ``signoff run signoff/dpoa_stream.toml --only mutants --seed N -j
8``):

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

With both blocks every draw gave 20 of 20 in control logic. The first run of
seed 2 with both blocks passed at 28 of 30 caught, because the proof that
``u_sdp_store.hi_addr[3]`` stuck at 0 is equivalent (the store has no word 24)
did not finish within its CPU limit of 20 s. The earlier runs of that draw
took 16.3 s and 16.6 s for it, and the second run with both blocks 16.8 s.
When the proof does not finish, the mutant counts as a survivor and the draw
does not take ``s3_size[5]`` in its place. The table gives the second run.

The kill cycles in the first table come from the simulator runs of the
draws' own mutated netlists on the ``enable`` run. Sign-off names
``enable`` as the killing run for all seven.

With the new vectors, ``signoff run signoff/dpoa_stream.toml --only
lock,design,bench,coverage,mutants -j 8`` (default draw, 2026-12-24) passed
all five checks. All 12 bench runs pass, lines are at 100 % (353 of 353) and
branches at 99.3 % (141 of 142, the same miss), and the mutants check catches
29 of 30 and 20 of 20 in control logic, with ``rd_en_q[0]`` as the one
survivor.
