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
     - not yet explained. The partition bench kills the same mutant in its
       own runs; the top bench sends too little video through stream 0's
       bank 1 to see it. This is a weakness of the top bench and is listed
       as open.
