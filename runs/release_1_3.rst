Release 1.3 run
===============

Release 1.3 is commit 4af7dd1. It changes no RTL, layout script, constraint
or locked limit. The top's sign-off now counts each partition at the
specification's 1.5 mW per SRAM. Flat timing counts the top port budgets from
the top's registers and now judges the top's paths too.

We cloned the commit into an empty folder, linked an empty ``build/`` and ran
``make signoff`` once. It finished in 31 minutes 24 seconds with exit 0. The
GDS, DEF, netlist, SPEF and views of the frozen partition, the ECO partition
and the top are byte for byte those of the release 1.2 run, and the layouts
are still stream-13, stream-eco1 and top-12 of the run table.

::

   SIGNOFF PASS dpoa_stream: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpoa_stream_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dpoa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

This time the clone sat beside the project's working folder, and the lock
check ran and passed in all three.

The top's IR drop
-----------------

In release 1.2 the top was SIGNOFF OPEN on ``ir`` alone, at 2.72% on VDD and
3.30% on VSS against its 2% share. Two causes added up. Sign-off joins the
current of each hardened partition at one node, and it counted each partition
at the 34.41 mW of the partition's run. Of that, 27.48 mW is the four
register files at the kit's typical-only 6.87 mW each, while the
specification sets the static IR target at 1.5 mW per SRAM.
``signoff/dpoa_top.toml`` now sets ``power.macro_mw.dpoa_stream`` to
34.41 - 27.48 + 4 x 1.5 = 12.94 mW, from the ECO partition's sign-off report.
``check-ir`` derives the figure again from that report and fails if the
configured one is more than 0.05 mW off or missing::

   partition: 34.41 mW in its sign-off run, 12.94 mW with 4 SRAMs at 1.5 mW
   partition power in the top's configuration: 12.94 mW, within 0.05 mW of 12.94 mW

The top's report shows that the command took the figure as the partition's
power instead of adding it to the partition's run. Of the top's 112.32 mW
(``power_mw``), 103.52 mW is ``macro_power_mw`` (8 x 12.94) and 8.80 mW the
top's own cells, as in release 1.2. Had it been added, the total would have
read about 388 mW::

   PASS  power   total      112.3 mW on the run test=workload, mode func, corner TT
   figures       power_mw 112.3175, macro_power_mw 103.52 (release 1.2: 284.1071 and 275.3097)
   PASS  ir      drop/VDD   1.0231 % (at most 2), 7.16 mV at u_stream7 (72.528, 526.953)
   PASS  ir      drop/VSS   1.2419 % (at most 2), 8.69 mV at u_stream7 (72.528, 526.569)

``ir`` passed, and with its ``tool:`` row removed ``signoff/pending`` is
gone. The worst drop is still at the node where the command joins the current
of ``u_stream7``, so these figures still overstate the drop. ``check-ir``
draws each partition's current at the 99 crossings a rail where the top feeds
it, and gave these figures in the same run:

.. list-table::
   :header-rows: 1

   * - Result
     - Power assumed
     - VDD
     - VSS
   * - top, sign-off (release 1.3)
     - 1.5 mW per SRAM, 112.3 mW
     - 1.02%
     - 1.24%
   * - top, sign-off (release 1.2)
     - Liberty, 284.1 mW
     - 2.72%
     - 3.30%
   * - top, ``check-ir``
     - Liberty
     - 1.55%
     - 1.30%
   * - top, ``check-ir``
     - 1.5 mW per SRAM
     - 0.79%
     - 0.79%
   * - both levels, ``check-ir``
     - Liberty
     - 2.26%
     - 1.95%
   * - both levels, ``check-ir``
     - 1.5 mW per SRAM
     - 1.06%
     - 1.03%

The partition's own sign-off stays at the Liberty power (0.70% and 0.65%),
the more severe case, because ``power.macro_mw`` can only add to a memory's
Liberty power. ``check-ir`` now reads the run of the ECO partition, which the
top holds, in place of the frozen partition's. Its figures did not change.

Flat timing
-----------

The top's constraints count each port budget from the register nearest the
mean clock arrival. In the top's sign-off the partitions are blocks, and the
mean is over the 2,507 top registers. In flat timing the constraints' helper
took in the 27,112 partition registers as well. ``rtr_data[40]`` to
``u_demux.r1_data[40]`` then read -4.0 ps, which is why the check had left
the top's paths to the top's sign-off. ``scripts/flat_timing.tcl`` now reads
the constraints after the parasitics, with the reference chosen over the
top's registers. It fails on any negative setup or hold slack at SS and FF,
on the top's paths as well::

   top registers: 2507, mean clock arrival 386.4 ps, reference u_demux.g_half[1].r3_data[46]$_DFF_P_/CLK at 386.3 ps
   worst setup slack of a path ending in the top 16.7 ps, from rtr_data[40] to u_demux.r1_data[40]$_DFF_P_/D
   top registers: 2507, mean clock arrival 216.6 ps, reference u_link0.active_stream[44]$_DFFE_PP_/CLK at 216.6 ps
   worst hold slack of a path ending in the top 9.4 ps, from u_link0.shadow_stream[99]$_DFFE_PP_/QN to u_link0.shadow_stream[101]$_DFFE_PP_/SI
   flat timing met at the slow corner in all eight instances
   flat timing met at the fast corner in all eight instances

.. list-table::
   :header-rows: 1

   * - Flat figure (ps)
     - Release 1.2
     - Release 1.3
   * - worst setup at SS, whole design
     - -4.0 (``rtr_data[40]``, not judged)
     - +16.7 (``rtr_data[40]``)
   * - worst hold at FF, whole design
     - +4.6 (``phy0_data[3]``)
     - +9.4 (top scan chain)
   * - worst setup at SS into an instance
     - +30.5
     - +30.5
   * - worst hold at FF into an instance
     - +10.4
     - +10.4
   * - least port budget margin
     - 8.4 (``alarm``, earliest at SS)
     - 8.4 (``alarm``, earliest at SS)
   * - largest boundary skew, SS and FF
     - 23.7, 20.0
     - 23.7, 20.0

The top's sign-off reads +22.8 ps on ``rtr_data[40]``, and flat timing reads
6.1 ps less, because the top's tree, loaded by the partitions' wires in
place of their Liberty pins, reaches the capturing register 9.5 ps earlier
and the reference register 4.3 ps earlier. Only the scan rows of the partition port
table moved, because their far ends are the top's scan ports. ``scan_out``
earliest at SS went from -8.9 to +11.8 ps, within its -20 ps budget. The
model check's scan rows now agree with flat timing to 4.1 ps (13.3 to
20.0 ps before). A new bad input makes the cells behind ``rtr_data`` three
times slower, and it fails a path of the top alone (-44.1 ps) and nothing
else.

*Partition port budgets* (The rebudget) gives this run's flat slack and
outside delays by port group, with the partition of ECO 1 in all eight
places of top-12, on the router's extraction of both levels. The earliest
delays seen at SS, which it leaves out, were these (ps, with the instance
``u_streamN`` in brackets):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Ports
     - Earliest seen, SS
   * - ``in_valid``, ``in_sop``, ``in_eop``, ``in_data[63:0]``
     - 62.1 (3)
   * - ``cfg_valid``, ``cfg_addr[5:0]``, ``cfg_data[31:0]``
     - 58.6 (3)
   * - ``rst_n``
     - 71.5 (1)
   * - ``out_req``
     - 68.9 (2)
   * - ``out_valid``, ``out_sec``, ``out_ctrl``, ``out_last``,
       ``out_data[63:0]``
     - 38.7 (5)
   * - ``alarm``
     - 3.4 (7)
   * - ``scan_in[3:0]``
     - 54.1 (0)
   * - ``scan_out[3:0]``
     - 11.8 (5)

Each lies above its group's earliest budget. ``alarm`` comes nearest and
sets the least margin, 8.4 ps above its budget of -5 ps.

Own checks
----------

``make checks`` passed on scan flush (4 chains in each partition, 36 at the
top), four-state reset, outline, utilization, channels and SLVT share, the
views of all three, flat timing, the models against flat timing, the IR check
above and the fixed latencies 4, 12, 5 and 5. ``make checks-fail`` saw each
check fail on its bad input::

   the patch check fails on a patch whose context no longer matches
   the floorplan and Vt checks fail on their bad inputs
   the scan shift check fails on a cut chain
   the four-state check fails on an output register without reset
   the target check fails on its bad input
   the views check fails on constraints that are not resolved
   flat timing in an instance and in the top, the boundary skew and the port budgets fail on their bad inputs alone
   the model check fails where the model passes a port that flat timing fails
   the IR check fails on one bump a rail, and on a partition power in the top's configuration that is wrong or missing
   demux_stage: only its own latency check fails
   increment_stage: only its own latency check fails
   read_stage: only its own latency check fails
   phy_stage: only its own latency check fails

The mutant survivors are those of release 1.2, each read in *Mutant
survivors*. Apart from IR and power, the sign-off figures are those of
release 1.2. The ECO partition has setup +22.6 ps and hold +10.4 ps at FF,
and the top setup +22.8 ps and hold +8.3 ps at FF and +24.2 ps at SS.
