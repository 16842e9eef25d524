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
elsewhere, which have not yet been read against the RTL. The seed 2 draw
misses the bar with 25 of 30 caught. Its five survivors also pass the random
run with the old vectors, so the mask walks did not cause them.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Draw
     - Survivors
   * - seed 2
     - ``u_dpll.error`` reset constant bit 7 inverted, ``u_ingress.lo_ptr[3]``
       stuck at 0 in its load, ``rst_n`` stuck at 1 in ``in_valid_q``,
       ``u_ingress.m_stamp`` reset constant bit 8 inverted,
       ``u_ingress.s3_size[5]`` stuck at 0 in ``need``
   * - seed 3
     - ``srst`` stuck at 0 for ``u_ebuf.wr_en_q``, ``u_ebuf.rd_en_q`` reset
       constant bit 2 inverted, ``u_dpll.u_mult_q.partial`` product
       inverted, ``rd_en_q[0]`` stuck at 1 at bank 0 (as above)
   * - seed 4
     - ``srst`` stuck at 0 for ``u_dpll.base``
   * - seed 5
     - ``!srst`` stuck at 1 in ``u_egress.take_pair0`` and in
       ``u_egress.merge_valid`` (control), a clock inverted at the read
       clock of bank 2
   * - seed 6
     - a clock inverted at one clock gate of ``u_sdp_store``,
       ``u_ingress.header_length[0]`` stuck at 0 in ``header_size``
