==============================
Donnerel-AHS integration notes
==============================

Each DDR5 channel of the processor has one Donnerel-AHS block, placed as one
hard macro, ``ahs_top``, between the channel's mesh stop and its eight
protocol engines. The block is 562.1 x 239.8 um. It routes signals on
M1 to M7 and carries its own power grid on M8 and M9, fed from bumps over its
whole area. Its ports, registers and behaviour are specified in *Donnerel-AHS
interface*, and its design in *Donnerel-AHS specification*.


Placement and pins
==================

The block is placed so that its west edge faces the mesh stop and its north
and south edges face the engines. In the block's own frame engines 0 to 3
abut the south edge and engines 4 to 7 the north edge, each beside the
partition that serves it, because the engine ports have no retiming stage and 450 ps of budget
outside the block.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - pins
   * - west
     - ``mesh0_*`` and ``mesh1_*``, at the spine (y from 93.7 to 142.8 um)
   * - south
     - engines 0 to 3, each beside its partition. ``core_clk``,
       ``scan_clk``, ``core_rst_n`` and ``test_mode`` in the channel between
       the second and third partitions, at x near 281 um.
   * - north
     - engines 4 to 7, each beside its partition
   * - east
     - ``ahb_*``, ``fabric_clk``, ``fabric_rst_n``, ``scan_en``, and
       ``scan_in`` and ``scan_out`` [35:0], at the spine

The block obstructs M1 to M9 over its whole area. The chip must not route
over it.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - clock
     - frequency
     - what the chip must provide
   * - ``core_clk``
     - 900 MHz
     - the channel's DFI clock itself, a quarter of the DDR5-7200 clock,
       delivered at the pin undivided. The block does no division. The mesh
       stop's and the engines' port registers must run on the same clock,
       and the chip balances their clock pins against the block's internal
       insertion, which its timing views give.
   * - ``fabric_clk``
     - 500 MHz
     - the AHB-Lite fabric's clock, asynchronous to ``core_clk``
   * - ``scan_clk``
     - 100 MHz
     - the tester's shift clock, used only with ``test_mode`` high

The port budgets and uncertainties with which the block is closed are given
in *Donnerel-AHS interface*, section Port timing. The chip closes the paths
to the mesh stop and the engines with the block's timing views, which give
every port's timing against the clock pin.

Both clocks must run while their resets are asserted, because every register
in the block has a synchronous reset.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - what the chip must provide
   * - ``core_rst_n``
     - active low, asserted and released at any time. It must stay low for
       at least 8 ``core_clk`` cycles with the clock running. The engines and
       the mesh stop of the channel must take the same core reset as the
       block, asserted together with it, because a core reset clears every
       message and credit in the block.
   * - ``fabric_rst_n``
     - active low, asserted and released at any time. It must stay low for
       at least 8 ``fabric_clk`` cycles with the clock running. The AHB-Lite
       master and interconnect that reach the block must be in reset while it
       is, or must not address it then.

The block synchronizes both releases itself. The two resets are independent,
and the outcome of each alone is given in *Donnerel-AHS interface*, section
Resets. At power-up both clocks run, both resets are asserted, and they may
be released in any order.


Scan
====

Scan is full scan with muxed-D flops. ``test_mode`` high selects
``scan_clk`` for both the core and the fabric domain and bypasses the reset
synchronizers, so the tester drives ``core_rst_n`` and ``fabric_rst_n``
directly. ``scan_en`` also holds every clock gate open.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - mode
     - ``test_mode``
     - ``scan_en``
     - use
   * - functional
     - 0
     - 0
     - normal operation on ``core_clk`` and ``fabric_clk``
   * - shift
     - 1
     - 1
     - chains shift at up to 100 MHz on ``scan_clk``
   * - capture
     - 1
     - 0
     - one or more ``scan_clk`` pulses capture the logic's response

The functional and shift modes are timed at sign-off. Capture runs on the
shift clock and is not timed as a mode of its own.

.. list-table::
   :header-rows: 1
   :widths: 22 22 20 36

   * - chain ports
     - contents
     - planned length
     - pins
   * - ``[4p+k]``, p 0 to 7, k 0 to 3
     - partition ``p``, chain ``k``
     - about 1,920 flops
     - east edge
   * - ``[34:32]``
     - top level, core domain
     - about 1,140 flops
     - east edge
   * - ``[35]``
     - top level, fabric domain
     - about 200 flops
     - east edge

The chain lengths are planned values, and the stitched lengths are kept in
the run records. No chain ends on a synchronizer's first stage, and every top
chain stays in one functional domain.

``test_mode`` must be static. It is set before the clocks start and changed
only while both clocks are stopped or both resets are asserted, because the
clock muxes that it drives are not glitch-free.


Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - contents
   * - GDS
     - the routed top with its eight partitions merged
   * - LEF
     - outline, pins and M1 to M9 obstructions of ``ahs_top``
   * - Liberty
     - timing of every port against its clock pin, at SS 0.63 V 100 C for
       setup and at SS and FF for hold
   * - netlist
     - the final netlist of the top and of the partition
   * - SPEF
     - extracted parasitics of the top and of the partition
   * - SDC
     - the functional and the shift mode, arranged by clock and interface

Partition abstract
------------------

The top is built on an abstract of ``ahs_part``, which all eight instances
share. Its LEF has the 131.9 x 88.6 um outline, the spine-edge and
engine-edge pins on M5, the clock pin at the centre of the spine edge, the
supply pins on M6 and obstructions on M1 to M6, so the top routes over a
partition only on M7. The north row uses the same abstract in MX. The
partition's timing view for each corner is written in a session of its own
from an SDC without ``set_driving_cell``. The timing that counts for the top
is flat timing across the hierarchy, read from the final netlists and
parasitics of both levels, not the abstract's.


Power
=====

The block has one supply, ``VDD`` and ``VSS``, at the kit's nominal voltage,
with no power domains and no switches. Its grid runs from M1 rails in the
partitions to dense M8 and M9 straps at the top. The chip places bumps on a
50 um pitch over the whole block, VDD and VSS alternating. The sites are
centred on the block in 11 columns at x = 31.07 + 50i um and 5 rows at
y = 18.26 + 50j um, with VDD where i + j is even and VSS elsewhere (28 VDD
and 27 VSS bumps). Each bump lands on the block's M9 straps over its whole
pad.

The block's static drop, from its bumps to its cells, is at most 3% of each
rail at 1.25 times the virus power, shared as stated in *Donnerel-AHS
specification*, section Power. The drop outside the bumps belongs to the
chip's own budget. The virus power comes from the virus run and is handed
over with the IR maps. Figures in it that include the SRAMs rest on a
typical-only SRAM model and are estimates.


What a user must not do
=======================

* Send a mesh message without a credit, or expect credits before the block
  has returned its initial ones after a core reset.
* Reset the block's core without the channel's engines and mesh stop, or the
  reverse.
* Complete a message twice, or complete a tag that the engine was not given.
  A repeated completion after its tag has been issued again completes the
  wrong message.
* Hold a message at an engine without completing it while software waits
  for a seed, enable or BIST drain, which ends only when every issued message
  has completed.
* Write ENABLE with no engine enabled, or access the registers with other
  than 32-bit aligned words. These end in ERROR.
* Expect an order between messages of one line that come from different
  homes.
* Change ``test_mode`` while the clocks run, or use ``test_mode`` in
  functional operation.
* Stop ``core_clk`` or ``fabric_clk`` while its reset is asserted and expect
  the reset to take effect.
* Route over the block, or place bumps off its bump grid.
