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
