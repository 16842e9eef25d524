Closure: new limits, fixed outline, scan inputs and port budgets
================================================================

The partition signed off and the top was open on the IR drop alone.
``signoff/pending`` held two more rows, one on the register files' power in
the locked limits and one on the scan inputs' earliest arrival in flat
timing. The builds below took those rows out. The layouts are stream-13 and
top-9 to top-11 in the run table.

Locked limits
-------------

The partition's locked limits no longer add 1.5 mW to the Liberty power of
each register file, and they gain a goal of at most 7,100 um2 of die.
Sign-off now counts 6.87 mW per register file at the bench's activity. That
is still above the 1.5 mW that the specification assumes, and the power and
IR figures stay conservative. The partition's power fell from 40.4 to
34.4 mW and the top's from 332 to 284 mW. The partition's IR drop fell from
0.86% to 0.70% on VDD and from 0.79% to 0.65% on VSS. The row that said the
lock misstated the requirement is gone.

Fixed outline
-------------

The floorplan used to size the core from the synthesized netlist on each run.
It now takes 112.32 x 56.16 um from the partition's settings, derived once in
the *Design plan* (*Partition outline at RTL freeze*), and the layout came out
the same as stream-12. The die is 116.64 x 60.48 um, 7,054 um2. The floorplan
check holds a placed partition to 51% to 53% utilization, which lands at 53%
to 55% after routing. A netlist grown by a copy of every tenth cell fails
it::

   FAIL: utilization 55.2% is outside the planned band of 51% to 53%

Scan inputs in functional mode
------------------------------

The partition's worst functional setup paths ran from ``scan_in`` to the
chain heads under a 570 ps budget, although ``scan_en`` is low in that mode.
The kit's SDFHx1 has four conditioned setup and hold arcs on SI
(``when : "(D * SE)"`` and ``"(!D * SE)"``) and one more of each with no
condition. The case analysis on ``scan_en`` disables only the conditioned
arcs, and the scan inputs stayed timed into SI at the functional period. The
hold padding that an earliest budget below 0 asked for then broke that setup.
This is why three budgets had failed (*Port rebudget and partition
utilization*).

Because SI is not selected while ``scan_en`` is low, the partition's
functional constraints now drop the setup check from ``scan_in`` and keep the
hold check. Both sign-off benches assert ``scan_en`` low at each clock edge
of a functional run. The assertion was seen to fail on a copy of each bench
that pulses ``scan_en`` high once::

   %Error: dpoa_stream_tb_scan_high.sv:110: Assertion failed in dpoa_stream_tb: scan_en is high in a functional run
   %Error: dpoa_top_tb_scan_high.sv:65: Assertion failed in dpoa_top_tb: scan_en is high in a functional run

The earliest budget then follows what the top gives, by the rebudget's rule
(the earliest seen at FF less 10 ps, rounded down to 5 ps). A first build at
-30 ps showed that the top no longer needs to pad the feedthrough, since each
partition scan input is driven by the top's input buffer alone. With the
earliest arrival at -3.3 to -4.9 ps, the budget is -15 ps in both modes. The
partition pads its chain heads for it, and its sign-off passes with setup
+22.5 ps and hold +10.4 ps at FF.

We first set the same exception on the top's own scan inputs. Sign-off's
crossings check then took them as asynchronous inputs, since no setup check
started there, and failed top-10 on 32 unlisted crossings into the
partitions' ``scan_in`` pins::

   fail unlisted/func: 32 crossings with no [[crossing]] entry: scan_in[31] (asynchronous) to u_stream7.scan_in[3] (clk)

The top's constraints time their scan inputs again. Flat timing reads only the
top's constraints, and it now sets the partition's exception itself at the
``scan_in`` pins of each instance. Without the exception the padded chain
heads read -154 ps against the top's 400 ps.

The top held to the partition's budgets
---------------------------------------

Flat timing now also reads the partition's budgets from its functional
constraints and fails any port outside them. top-9, built on the partition's
own views after the scan change, met all flat slacks but missed three
budgets::

   FAIL: u_stream7 out_req outside delay 365.2 ps at slow, past its latest budget of 320 ps
   FAIL: u_stream4 scan_out[0] outside delay 571.7 ps at slow, past its latest budget of 550 ps
   FAIL: u_stream4 alarm outside delay -8.4 ps at fast, past its earliest budget of -5 ps

The cause is the view by which the top's flow times the partition. It shows
the partition's real port paths, which are short, and the top saw slack at all
partition ports. The slot request for ``u_stream7`` left a register that
placement had put 135 um south of the pin, and it passed five buffers to
arrive 352 ps after its clock. The budget had not been a constraint of the
top.

Up to its ECO, the top's flow now times the partition by budget views
(``scripts/budget_view.py``). These are the partition's views with each port
arc set from the budgets, counted from the mean clock arrival at its
registers. The final reports, sign-off and flat timing keep the partition's
own views. Timed on the budget views, top-9 showed the same three groups
short, which confirmed the views before any rebuild::

   out_req    max slow     -8.7 u_stream7/out_req
   alarm      min fast     -9.6 u_demux.irq[4]$_SDFF_PP0_/D
   scan_out*  max slow    -69.1 scan_out[18]

The flat budget check was seen to fail on a copy of the budgets with the slot
request's latest delay at 200 ps::

   FAIL: u_stream0 out_req outside delay 236.9 ps at slow, past its latest budget of 200 ps

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14 18

   * - Figure (ps)
     - Budget
     - top-9
     - top-11
     - Run
   * - ``out_req`` latest seen, SS
     - 320
     - 365.2
     - 213.9
     - flat timing
   * - ``scan_out`` latest seen, SS
     - 550
     - 571.7
     - 488.5
     - flat timing
   * - ``alarm`` earliest seen, FF
     - -5
     - -8.4
     - 20.0
     - flat timing
   * - largest boundary skew, SS
     - 40
     - 35.7 (top-10)
     - 29.6
     - flat timing

The row ``dpoa_stream-scan-in-earliest`` is removed, because flat timing now
holds all budgets at both corners.

The top's IR drop
-----------------

The top's whole sign-off on top-10, and again on top-11, read 2.72% on VDD and
3.30% on VSS at 284 mW, against its 2% share. The solver's output
(``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of the run) still holds
each partition as one node at its centre, for example::

   u_stream7,VDD,M1,72.5280,526.9530,0.680989
   u_stream7,VSS,M1,72.5280,526.5690,0.023098

The worst drop is at that node. In the same solution of top-11, the top's own
cells drop 9.6 mV (1.37%) on VDD and 9.2 mV (1.31%) on VSS, at a clock buffer
in the west strip at (12.5, 337.2). The grid is unchanged, and the row stays
under ``tool:`` with the project's ``check-ir`` standing in. ``check-ir`` now
also adds the partition's own drop to the top's and holds the sum on each rail
to the specification's 3%, at the Liberty power and at 1.5 mW per register
file. On top-11::

   signoff VDD sum: top 1.55% and partition 0.70%, 2.26% in all, within the specification's 3.0%
   signoff VSS sum: top 1.36% and partition 0.65%, 2.01% in all, within the specification's 3.0%
   spec VDD sum: top 1.27% and partition 0.26%, 1.54% in all, within the specification's 3.0%
   spec VSS sum: top 1.26% and partition 0.24%, 1.50% in all, within the specification's 3.0%

The sum fails with the top fed from one bump a rail (``make checks-fail``).

What failed or was not checked
------------------------------

* The flow reports of top-9 were overwritten before they were read, and the
  run table gives only its flat figures.
* The budget views take each output's delay at a 4 fF load and a 20 ps clock
  slew, and each constraint as one number. The top's flow therefore sees the
  budgets only to within a few ps, and flat timing judges the result.
* The partition's own IR drop at 1.5 mW per register file is an estimate,
  its sign-off figure scaled with its power.
