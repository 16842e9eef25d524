Integration notes
=================

``dpoa_top`` is handed to chip integration as a hard block with its own
power mesh up to M9. Inside it, the eight copies of ``dpoa_stream`` are hard
blocks too, each with its own abstract and timing views. This note gives what
the chip needs to place the block, power it, clock it, reset it and test it.
Ports and their behaviour are specified in *Ports, registers and behaviour*,
and the floorplan and budgets in the *Design plan*.

Deliverables
------------

``make`` builds both levels and writes every view into ``build/``. Nothing
built is committed. Times are in ps in the constraints and in the Liberty
files.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - View
     - Top
     - Partition
   * - layout
     - ``build/dpoa_top/6_final.gds``
     - ``build/dpoa_stream/6_final.gds``
   * - abstract
     - ``build/dpoa_top/views/dpoa_top.lef``
     - ``build/dpoa_stream/views/dpoa_stream.lef``
   * - timing model, one file a corner
     - ``build/dpoa_top/views/dpoa_top_{slow,typical,fast}.lib``
     - ``build/dpoa_stream/views/dpoa_stream_{slow,typical,fast}.lib``
   * - netlist
     - ``build/dpoa_top/6_final.v``
     - ``build/dpoa_stream/6_final.v``
   * - parasitics
     - ``build/dpoa_top/6_final.spef``
     - ``build/dpoa_stream/6_final.spef``
   * - constraints
     - ``constraints/dpoa_top.func.sdc``, ``constraints/dpoa_top.shift.sdc``
     - ``constraints/dpoa_stream.func.sdc``, ``constraints/dpoa_stream.shift.sdc``
   * - placed DEF
     - ``build/dpoa_top/6_final.def``
     - ``build/dpoa_stream/6_final.def``

Each timing model is written in a session with its own corner alone, from a
copy of the constraints without ``set_driving_cell``, so that the port driver
is not counted into every arc. The top's netlist names the partitions as
``dpoa_stream`` cells, so a flat netlist needs both files, and a flat timing
run reads the partition's SPEF once for each instance (``read_spef -path``),
as ``make checks`` does.

The 32 register files (``fakeregfile_128x64``) have no layout in the kit.
They are empty cells in both GDS files, and the chip must put the real
macro's layout in their place before DRC and LVS of the chip. Their timing is the kit's typical-only view,
derated by 10% at every corner.

Outline and pins
----------------

The block is 147.312 x 561.6 um, class BLOCK, with signal routing on M1 to
M7 and the supply mesh on M8 and M9. Its abstract obstructs M1 to M9 over
the whole outline, so the chip routes nothing across it. The stream
partitions stand in one column, ``u_stream0`` at the south.

.. list-table::
   :header-rows: 1
   :widths: 18 10 14 58

   * - Port
     - Width
     - Layers
     - Place
   * - ``clk``, ``rst_n``
     - 1 each
     - M4
     - west edge, y = 280.8 and 268.5 um
   * - ``rtr_valid``, ``rtr_sop``, ``rtr_eop``, ``rtr_ready``, ``rtr_data``
     - 68
     - M4, M6
     - west edge, y = 272 to 300 um
   * - ``phy0_data``, ``phy0_ctrl``
     - 68
     - M4, M6
     - east edge, y = 134 to 155 um, the middle of the south half
   * - ``phy1_data``, ``phy1_ctrl``
     - 68
     - M4, M6
     - east edge, y = 410 to 430 um, the middle of the north half
   * - ``irq``
     - 10
     - M4, M6
     - west edge, ``irq[n]`` beside ``u_stream<n>``, the two link alarms
       (``irq[8]``, ``irq[9]``) near the middle
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 36, 36
     - M4, M6
     - west edge, each chain's pins beside the partition that it passes

Power
-----

``VDD`` and ``VSS`` are pins on M9: straps 2 um wide, one pair every
6.25 um across the whole die, running north to south. The block expects
bumps about 50 um apart on each rail. The sign-off configuration
(``signoff/dpoa_top.toml``) models 33 bumps a rail in eleven rows, 50 um
apart from y = 13.5 um, with VDD on the straps at x = 22.66, 72.66 and
122.66 um and VSS at x = 32.16, 82.16 and 132.16 um. Each bump is taken as
three points along the strap under its 16 um pad. A chip that feeds the
block more sparsely must run its own drop analysis.

The whole sign-off run counts 332 mW for the block at TT. Each partition
counts 40.4 mW, the power of its own bench's sustained workload, and the
top's own cells the power of the top bench's workload. Of that, 268 mW is the
register files, at 8.37 mW each, because the locked limits add 1.5 mW to the
macro's own 6.87 mW. At the specification's 1.5 mW per register file the
block takes 112.6 mW. The static drop is shared as 1% inside each partition
and 2% at the top. The top's share is open in sign-off's own model of
partitions; see the README and ``signoff/pending``.

Clock
-----

``clk`` is the only clock, 1.25 GHz in the functional mode and 100 MHz in
scan shift. The block's tree gives its own registers an insertion delay of
379 ps at SS, 271 ps at TT and 210 ps at FF, from the whole sign-off run of
top-8, and feeds each partition ahead of them by the partition's own
insertion, so that both sides of each partition boundary see the same
arrival. The timing models carry these delays. The chip's tree should feed
``clk`` so that the block's registers line up with the router's and the
PHYs'. The port budgets below count from the mean clock arrival at the
block's registers, not from the ``clk`` pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget, functional mode
   * - ``rtr_*`` inputs
     - arrive at most 440 ps after the clock edge
   * - ``phy0_*``, ``phy1_*`` outputs
     - 320 ps left outside the block, with a 4 fF load
   * - ``rst_n``, ``scan_en``, ``scan_in`` inputs
     - arrive at most 400 ps after the clock edge
   * - ``rtr_ready``, ``irq``, ``scan_out`` outputs
     - 400 ps left outside the block
   * - every port in scan shift
     - 4 ns, inputs and outputs alike

Reset
-----

``rst_n`` is active low and may be asserted and released at any time. Inside
the demux it passes a two-stage synchronizer, and the reset then follows the
data pipeline to the partitions and the link assemblers. The minimum reset is
16 cycles of ``rst_n`` low. ``rtr_ready`` is low while any logic behind the
router port is in reset, and the router may transfer a word only in a cycle
in which ``rtr_valid`` and ``rtr_ready`` are both high.

Scan
----

The block has 36 scan chains, shifted with ``scan_en`` high at 100 MHz.
Chains 4n to 4n+3 pass through ``u_stream<n>``, from ``scan_in`` to
``scan_out`` of the same index, and chains 32 to 35 hold the top's own
flip-flops. The kit's scan flip-flop has only an inverted output, so a chain
with an odd number of flip-flops shifts out the complement of what was
shifted in.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flip-flops
     - Shifted out
   * - 4n, 4n+1, 4n+2 (n = 0 to 7)
     - 846
     - as shifted in
   * - 4n+3 (n = 0 to 7)
     - 847
     - inverted
   * - 32, 33, 34
     - 626
     - as shifted in
   * - 35
     - 627
     - inverted

The chain lengths and inversions are those that ``make checks`` flushed
through the final netlists of stream-12 and top-8. Clock gates take their
test enable from ``scan_en``. The reset synchronizer's two stages are in no
chain.

Open items for the integrator
-----------------------------

The block is not signed off. The partition passes sign-off, and the top fails
only the static IR drop in sign-off's own model, which takes each partition's
whole current at one node. The project's own check, which feeds each
partition where the top's straps cross its supply pins, reads 1.86% on VDD
and 1.56% on VSS against the top's 2% share. ``signoff/pending`` lists this
and the other open items with their figures.
