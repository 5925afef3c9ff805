==============================
Donnerel-AHS integration notes
==============================

Each DDR5 channel of the processor has one Donnerel-AHS block, placed as one
hard macro, ``ahs_top``, between the channel's mesh stop and its eight
protocol engines. The block is 562.14 x 242.19 um (``runs/ahs_top_signoff.rst``).
It routes signals on M1 to M7 and carries its own power grid on M8 and M9.
Its abstract obstructs M1 to M9 over the whole block (``runs/handoff.rst``), so
the chip must not route over it.
Its ports, registers and behaviour are specified in *Donnerel-AHS interface*,
and its design in *Donnerel-AHS specification*.

Measured figures in these notes come from the records under ``runs/``, each
named where it is used. Figures that include the SRAMs are estimates (section What the
figures rest on).


Hand-off views
==============

``make handoff`` writes the views of both levels into ``$(BUILD)/handoff/ahs_top``
and ``$(BUILD)/handoff/ahs_part``, from the results that the sign-off runs
judged, and ``make signoff`` runs it after the top's sign-off and its IR maps.
It builds nothing of the layout. A view that is missing or cannot be written
stops the target. What was handed over from the signed-off build, and the check
of the SDC files, is recorded in ``runs/handoff.rst``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - file (``LEVEL`` is ``ahs_top`` or ``ahs_part``)
     - contents and source
   * - ``LEVEL.gds``
     - the level's final GDS (``6_final.gds``). The top's holds the
       partition's own GDS, merged by the top's GDS step, and every standard
       cell and the partition's cells are drawn in it. The SRAM
       ``fakeregfile_128x64`` is an empty cell, since the kit gives it as an
       abstract only.
   * - ``LEVEL.lef``
     - the abstract. The partition's is the one that the top was built on.
       The top's is written from its final database in the same way: outline,
       signal pins, the supply pins with the shapes of the grid, and M1 to M9
       obstructed.
   * - ``LEVEL_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - timing views at SS 0.63 V 100 C, FF 0.77 V 0 C and TT 0.70 V 25 C, each
       written in a session of its own from the flow's SDC without its
       driving cells, on the final database and the flow's parasitics. The
       top's views read the partition's view of the same corner.
   * - ``LEVEL.v``
     - the final netlist (``6_final.v``), without the physical cells
   * - ``LEVEL_slow.spef``, ``_fast.spef``, ``_typical.spef``
     - the parasitics that the level's sign-off run extracted and timed with
   * - ``LEVEL_func_CORNER.sdc``, ``LEVEL_shift_CORNER.sdc``
     - the constraints of each mode, resolved for each corner (section
       Constraints)
   * - ``LEVEL_virus_ir_vdd_before.png``, ``_vss_before.png``
     - the static drop of the virus run on the grid before the change, as
       committed in ``runs/``
   * - ``LEVEL_virus_ir_vdd_after.png``, ``_vss_after.png``
     - the same on the signed-off grid, drawn by ``make signoff`` from the
       level's sign-off run

Parasitics
----------

Every SPEF comes from the kit's ``rcx_patterns.rules``, which holds a single
process corner. The sign-off run of each level extracts once, with the cut
layers' resistance set, and writes that extraction for SS, FF and TT, so the
three files of a level are the same. The flow's own extraction in its final
report uses the same rules file and feeds the timing views and flat timing, and
it is not handed over. Wire resistance and capacitance therefore do not change
with the corner, and the corners differ only in the cells' Liberty.

Constraints
-----------

The project's mode constraints take each port budget from the register whose
clock arrives nearest the mean of the built tree, which the timing session
measures at its corner. The register differs from corner to corner, so each
mode is written back once for every corner, with the reference register named
in ``-reference_pin``. The files of one mode differ only in those pins. Each
file stands alone: it sources nothing, names no path, sets the propagated
clocks itself and gave the same worst setup and hold slack on the final netlist
as the project's SDC, at both levels, in both modes and at every corner
(``runs/handoff.rst``). Times are in ps and loads in fF, the units of the kit's
Liberty, which the files do not state.


Assembly of the top
===================

The top holds eight instances of one hardened partition, ``ahs_part``, in two
rows of four along a central spine that runs west to east. ``u_part0`` to
``u_part3`` form the south row, west to east, in R0, and ``u_part4`` to
``u_part7`` the north row in MX, so that every partition has its engine edge
outward and its spine edge inward. Engine ``e`` connects to ``u_part<e>``. The
places are given in *Donnerel-AHS specification*, section Floorplan.

Each partition is 131.868 x 88.56 um (``runs/ahs_top_floorplan.rst``). Its
abstract has the signal pins on M5, the supply pins on M6 and obstructions on
M1 to M6 (``runs/ahs_part_views.rst``), so the top routes over a partition only
on M7 and runs every east-west wire in the 54.81 um spine
(*Donnerel-AHS specification*, section Spine width). The top's own cells sit mostly in the
spine, and the engine ports' buffers in the strips along the north and south
edges.

The partition is timed at the top by its Liberty views in the top's own
sign-off, and flat, from the final netlists and parasitics of both levels, in
``make flat-timing``. Flat timing is the one that counts for the top:

=====  ======  ============  ===========
mode   corner  setup (ps)    hold (ps)
=====  ======  ============  ===========
func   SS      +9.4          +26.8
func   FF      +208.8        +3.2
shift  SS      +5,048.3      +26.8
shift  FF      +6,006.7      +1.6
=====  ======  ============  ===========

These are the figures of the release 1.5 run (``runs/release_1_5.rst``). The
top's sign-off with the partitions by their views gave +31.6 ps setup at SS,
from ``eng5_issue_ready`` into ``u_part5``, and +16.2 ps hold at FF, on a
scan path of the spine stage. A chip that times the block
by the top's Liberty views sees the paths from and to the block's ports, with
the partitions by their own views. The inner paths are covered by flat timing
and by the two levels' sign-off runs (the partition's gave +5.2 ps setup and
+8.0 ps hold in the same run).


Placement and pins
==================

The block is placed so that its west edge faces the mesh stop and its north
and south edges face the engines. Engines 0 to 3 abut the south edge and
engines 4 to 7 the north edge, each beside the partition that serves it,
because the engine ports have no retiming stage. The pins, as read from the
top's abstract (``runs/handoff.rst``), are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - edge
     - layer
     - pins
   * - west
     - M4
     - ``mesh0_*`` at y 96.88 to 120.40 um and ``mesh1_*`` at y 120.11 to
       143.44 um
   * - south
     - M5
     - engines 0 to 3, each beside its partition, from x 60.11, 200.08,
       340.04 and 480.01 um. ``core_clk``, ``scan_clk``, ``core_rst_n`` and
       ``test_mode`` in the channel between ``u_part1`` and ``u_part2``, at x
       280.76 to 281.34 um.
   * - north
     - M5
     - engines 4 to 7, at the same x as engines 0 to 3
   * - east
     - M4
     - ``ahb_*`` at y 96.78 to 134.12 um, ``fabric_clk`` and
       ``fabric_rst_n`` at y 130.67 to 134.80 um, ``scan_en``, ``scan_in``
       and ``scan_out`` [35:0] at y 93.71 to 146.03 um


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - clock
     - period
     - source and use
   * - ``core_clk``
     - 1,111 ps
     - the channel's DFI clock, a quarter of the DDR5-7200 clock, delivered
       at the pin undivided. The block does no division. The mesh stop's and
       the engines' port registers must run on this clock.
   * - ``fabric_clk``
     - 2,000 ps
     - the AHB-Lite fabric's clock, asynchronous to ``core_clk``
   * - ``scan_clk``
     - 10,000 ps
     - the tester's shift clock, selected for both trees by ``test_mode``
       and held low otherwise

``core_clk`` and ``scan_clk`` run from their south pins to the clock mux at
the middle of the spine, and ``fabric_clk`` from its east pin to a second mux
at the east end (*Donnerel-AHS specification*, section Clocking and reset).
Neither mux is glitch-free.

The port budgets count from the mean clock arrival at the block's port
registers, not from the clock pin. In flat timing of the release 1.0 run the
``core_clk`` port registers' mean arrival is 446.8 ps at SS and 275.1 ps at FF,
with every one within 20.2 ps and 16.5 ps of it, and the ``fabric_clk`` ones'
113.5 ps and 70.5 ps, within 1.2 ps and 0.8 ps (``runs/ahs_top_signoff.rst``). The chip must balance the clock of the mesh
stop's and the engines' port registers to that insertion, or take the
difference out of its side of each budget. The Liberty views carry the
insertion in their arcs, so a chip timed with them sees it directly.


Port budgets
============

Each budget is the part of the cycle spent outside the block, as an input or
output delay against the mean arrival above. The functional budgets are those
of *Donnerel-AHS interface*, section Port timing, and the test ports' come from
the mode constraints. All of them stand in the hand-off SDC, with the drivers
and loads that the block was closed with.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 20 22

   * - ports
     - clock
     - delay (ps)
     - driver
     - load
   * - ``mesh?_valid``, ``mesh?_msg``, ``mesh?_credit``
     - ``core_clk``
     - 720
     - ``BUFx4``
     - 10 fF
   * - ``eng?_issue_*``, ``eng?_cpl_*``
     - ``core_clk``
     - 450
     - ``BUFx2``
     - 4 fF
   * - ``ahb_*``
     - ``fabric_clk``
     - 1,000
     - ``BUFx4``
     - 10 fF
   * - ``scan_in``, ``scan_out`` in functional mode
     - ``core_clk``
     - 200
     - ``BUFx4``
     - 10 fF
   * - every port but the clocks, resets and ``test_mode`` in shift mode
     - ``scan_clk``
     - 3,000
     - ``BUFx4``
     - 10 fF

Minimum delays are 0, so hold at a port counts from the mean arrival. The
resets are bounded to one ``core_clk`` cycle from their pins, without a hold
check, and the paths between ``core_clk`` and ``fabric_clk`` are bounded to
one core cycle, without a hold check.


Resets and test mode
====================

``core_rst_n`` and ``fabric_rst_n`` are active low and may be asserted at any
time. The block synchronizes each reset in its own domain through two
stages, on assertion as on release, and the clock of a domain must run while
its reset is asserted. The outcome of each reset alone,
and how long each must be held, are given in *Donnerel-AHS interface*, section
Resets. The engines and the mesh stop of the channel must take the same core
reset as the block, asserted together with it, because a core reset clears
every message and credit in the block. The AHB-Lite master and interconnect
must be in reset while the fabric reset is asserted, or must not address the
block then. At power-up both clocks run, both resets are asserted, and they
may be released in any order.

Scan is full scan with muxed-D flops. ``test_mode`` high selects
``scan_clk`` for both the core and the fabric domain and bypasses the reset
synchronizers, so the tester drives both resets directly. ``scan_en`` also
holds every clock gate open.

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
     - chains shift at up to 100 MHz on ``scan_clk``, with both resets held
       inactive
   * - capture
     - 1
     - 0
     - one or more ``scan_clk`` pulses capture the logic's response

The functional and shift modes are timed. Capture runs on the shift clock and
is timed within the shift mode, where ``scan_en`` is left free.
``test_mode`` must be static. It is set before the clocks start and changed
only while both clocks are stopped or both resets are asserted, because the
clock muxes that it drives are not glitch-free.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - chain ports
     - contents
     - stitched length (flops)
   * - ``[4p+3:4p]``, p 0 to 7
     - partition ``p``, four chains
     - 1,918 each
   * - ``[34:32]``
     - top level, ``core_clk`` domain
     - 1,272, 1,272 and 1,273
   * - ``[35]``
     - top level, ``fabric_clk`` domain
     - 152

The lengths are those that the scan shift check counted on the final netlists
(``runs/ahs_top_signoff.rst``). No chain ends on a synchronizer's first stage,
and every top chain stays in one functional domain. The chains invert at every
flop, since the scan flops have a QN output only.


Power
=====

The block has one supply, ``VDD`` and ``VSS``, at the kit's nominal voltage,
with no power domains and no switches. The chip places bumps on a 50 um
pitch over the whole block, VDD and VSS alternating, 28 VDD and 27 VSS bumps
with 16 um pads (``runs/ahs_top_ir.rst``). The sign-off run's feed points lie
under pads centred at x = 31.07 + 50i and y = 21.095 + 50j um in the block's
frame, with VDD where i + j is even (``runs/handoff.rst``). Each pad must land
on the block's M9 straps over its whole footprint.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - layer
     - straps
   * - M8, M9
     - 1.6 um every 8 um for each net, over the whole block
   * - M7
     - 0.544 um every 10.8 um, joined to the partitions' M6 supply pins
   * - M5, M6
     - 0.12 um every 2.16 um on M5 and 0.288 um every 4.32 um on M6,
       outside the partitions
   * - M1, M2
     - rails in the top's own rows
   * - inside a partition
     - M1 and M2 rails, M5 and M6 straps every 2.7 um, and M5 straps every
       1.08 um over each SRAM

The top's straps are those of ``runs/ahs_top_ir.rst`` and the partition's
those of ``runs/ahs_part_ir.rst``.

The specification allows a static drop of 3% per rail at 1.25 times the virus
power, which is 2.4% at the virus power itself. The drops of the two levels
add, so the limit is shared as 0.3% per rail inside a partition and 2.1% per
rail on the top's grid, from the bumps to the partitions' pins
(*Donnerel-AHS specification*, section Power). The drop outside the bumps
belongs to the chip's own budget.

============  ==========  ================  ================  ========================
level         power       VDD               VSS               worst rail, 1.25 times
============  ==========  ================  ================  ========================
``ahs_part``  20.29 mW    0.131%, 0.92 mV   0.135%, 0.94 mV   0.169%
``ahs_top``   180.22 mW   1.324%, 9.27 mV   1.238%, 8.66 mV   1.655%
============  ==========  ================  ================  ========================

Both levels' figures come from the release 1.5 run (``runs/release_1_5.rst``),
over the virus run's window from 158 to 726 ns at the typical corner, on the
second grid with its straps over the virus run's hot spots
(``runs/ir_hot_spots.rst``). The top's power counts each partition at 20.29 mW,
its own run's figure, which ``make signoff`` takes from the partition's run on
the same build, and its drop runs to the partitions' pins. Added, the two
levels' worst rails come to 1.82% at 1.25 times the virus power, against the
3% of the specification. The hand-off carries the maps of the first grid
(``_before``) beside those of the signed-off grid (``_after``).


What the figures rest on
========================

The SRAM ``fakeregfile_128x64`` has a single typical Liberty view, which the
partition's timing reads at every corner. Its access time, setup and hold,
and every slack through it, are therefore estimates, and the partition's
constraints derate the SRAM's delays more than other cells' to cover part of
that. Its Liberty also charges more power than the macro is taken to draw,
about 5 mW at 900 MHz (``runs/ahs_top_ir.rst``), and the sign-off power adds
2.0 mW for each SRAM to that, so every power and drop figure counts each SRAM
at about 7 mW (``runs/power_breakdown.rst``).
The partition's views, the top's views, flat timing and both levels' power and
drop all rest on that model and on that figure, and so are estimates wherever
the SRAMs enter. The SRAM's layout is not in the GDS, and the parasitics come
from a rules file with one process corner.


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


Changes since the freeze
========================

The RTL is frozen at commit b233ca0, and ``rtl/`` changed since only in
releases 1.1, 1.2, 1.3, 1.4 and 1.5, listed below. What
changed from then to release 1.0 is the layout, its constraints, the bench and
the hand-off:

* Layout of both levels from placement to GDS: clock trees, routing on M1 to
  M6 (partition) and M1 to M7 (top), fill, final reports and GDS, with each
  SRAM clocked by a buffer of its own and the supply vias that crowded the
  SRAMs' signal pins taken out (``runs/ahs_part_layout.rst``,
  ``runs/ahs_top_routing.rst``).
* Scan: the chains are stitched again by clock leaf after the tree, each
  chain keeping its last flop, so that neighbours share a leaf; the top's
  ``scan_en`` has a planned tree of 192 buffers in four levels; the fabric
  chain ends on the fabric reset synchronizer's second stage, as its listed
  crossing says (``runs/ahs_top_repair.rst``).
* Hold repair at the top: 5 ps of margin after the tree and only the misses on global
  routes, which took the hold buffers from 9,819 to 1,314 at the top and from
  3,186 to 1,662 in the partition (``runs/repair_buffers.rst``).
  The layout's constraints count the AHB-Lite and scan inputs 20 ps earlier for
  hold than the sign-off modes do; the modes themselves did not change.
* Power: straps and vias added over the virus run's hot spots at both levels,
  the partition's clock buffers moved off the table bank's edge, and the
  top's drop taken with each partition at its own sign-off run's power
  (``runs/ir_hot_spots.rst``).
* Bench: an SRAM model with injected faults (``+sram_fault``), a latency run
  in which BIST must fail on the faulty SRAM in every partition, and a full
  run that fills one queue to 128 messages
  (``runs/bench_bist_fault_full_queue.rst``).
* Hand-off: ``make handoff`` and these notes' views (``runs/handoff.rst``).

After release 1.0, the interface states that register reads have no effect on
dispatch, on the drain or on when an image is applied, and the registers run
checks it (``runs/mutant_survivors.rst``, section Top 8). Neither the RTL nor
the layout changed, and the run of ``make signoff`` on commit ccb89f8 repeated
every figure of release 1.0 (``runs/release_1_0.rst``).

Release 1.0.1 changes no RTL and no layout. For integration it changes:

* The top's GDS holds each cell once. The kit's cells come from the kit's
  GDS alone and the partition's vias are named under the partition
  (``ahs_part_VIA_VIA12`` and so on), so a tool that looks a via up by the
  DEF's name finds the top's own. The shapes drawn are the same
  (``runs/handoff_gds_cells.rst``).
* The interface counts port delays from the clock at the port registers, as
  these notes and the hand-off SDC already did. It states the mesh stop's
  allowance in edges (a credit spent on a message accepted at most 6 cycles
  after the edge that samples its pulse), and the engines' service time is
  bounded at 81 cycles for full rate with the table entries and 121 with the
  queue, one cycle below the figures given before
  (*Donnerel-AHS specification*, section Credits and buffer depths). It
  also states that while initial credits are owed after a core reset, the
  credit pulses count credits but do not mark dispatches one by one
  (*Donnerel-AHS interface*, section Mesh channels); the block behaves as
  before.
* The bench's core_reset order check takes the dispatch order after a reset
  from the messages sent after it, and a run holds the sustained rate with
  the mesh stop at the longest turnaround allowed
  (``runs/core_reset_order_check.rst``, ``runs/mesh_turnaround.rst``).

Release 1.1 takes back power and cells that the first closure spent where
sign-off does not need them. For integration it changes:

* RTL: the wait queue clocks its per-line chains and ready places through 32
  more clock gates, one for each group of eight entries
  (``runs/queue_clock_gates.rst``). Ports, registers and behaviour are
  unchanged, and the locked testbench passes at both levels.
* Netlists, timing views, SPEF and GDS of both levels are new. The
  partition's hold is repaired once more on the routed wires, and both
  levels move cells off SLVT and LVT where setup keeps its margin
  (``runs/partition_hold.rst``, ``runs/ahs_top_threshold_recovery.rst``).
  The mesh input registers' clock leaves hang one level higher in the top's
  tree (``runs/ahs_top_mesh_input_hold.rst``).
* The partition's LEF is the same as release 1.0.1's, and so are the die,
  the pins and the bump grid of the top.
* Virus power, drop and timing figures are those of the release 1.1 run
  (``runs/release_1_1.rst``).

Release 1.2 mends two faults of the RTL and closes the partition to the
specification's spine shares. For integration it changes:

* RTL: a home gives up a losing crossbar request for a ready slot whose
  owner's space has just come back, so every home with a message waiting for
  a full engine takes part in that engine's round-robin at each freed entry
  (D-8 of *Donnerel-AHS design review*, ``runs/full_owner_rotation.rst``).
  Ports, registers and the rate and latency figures are unchanged.
* RTL: each reset synchronizer takes the assertion through both stages, so
  a reset reaches its domain one edge later than before. The counts at the
  ports are in *Donnerel-AHS interface*, section Resets (D-9).
* The partition's SDC and sign-off configuration state its spine shares as
  port delays (``runs/partition_port_shares.rst``). Its timing views,
  netlist, SPEF and GDS are new, and its outputs have no port buffers, except
  the scan outputs.
* Virus power, drop and timing figures are those of the release 1.2 run
  (``runs/release_1_2.rst``).

Release 1.4 mends the crossbar's arbitration across owners. Release 1.3
(commit 3206280) made the same repair with a turn that walked one home per
cycle; it was not signed off, and release 1.4 replaces it. For integration
it changes:

* RTL: each home reports the owners for which it holds a ready message, and
  each owner's turn goes round-robin over those homes, skipping the others,
  and rests on each until it is granted there, with the last free entry kept
  for it. A home's wait at one owner no longer depends on its requests or on
  completions at other owners, and a message alone at a full engine keeps
  its 7-cycle offer whatever else its home holds (D-2 and D-8 of
  *Donnerel-AHS design review*, ``runs/crossbar_turns.rst``). The top's
  ports and registers and the rate and latency figures are unchanged.
* The partition has two more 8-bit ports on its spine edge,
  ``mig_out_wait`` (output) and ``mig_out_turn`` (input). Its LEF, timing
  views, netlist, SPEF and GDS are new.
* The spine is 54.81 um and the die 562.14 x 242.19 um, 2.43 um higher, so
  the north row of partitions and the bump grid move with it
  (*Donnerel-AHS specification*, section Floorplan).
* The top's outputs have a buffer at the port only where no repeater of
  the spine drives them, and its hold is padded with the kit's HB hold
  cells, as the partition's routed hold repair already was.
* Virus power, drop and timing figures are those of the release 1.4 run
  (``runs/release_1_4.rst``).

Release 1.5 mends the order of a home's crossbar requests, so that a
message alone at a full engine keeps its 7-cycle offer whatever turns its
home's other messages hold. For integration it changes:

* RTL: an owner whose space rises while its turn names a home owes that home
  the freed entry, and the home requests owed owners before every turn,
  oldest first and one per cycle. When two full engines that a home waits
  for complete at the same edge, the younger message is offered a cycle
  later; a turn's bound at an owner with space grows by at most one cycle
  per other owner (D-10 of *Donnerel-AHS design review*,
  ``runs/crossbar_owed_entries.rst``). Ports, registers, the partition's LEF
  and pins, and the rate and latency figures are unchanged.
* The partition's timing views, netlist, SPEF and GDS are new, and so are
  the top's. The top's layout counts the mesh inputs 18 ps earlier for hold,
  which adds hold buffers on them.
* Virus power, drop and timing figures are those of the release 1.5 run
  (``runs/release_1_5.rst``).
