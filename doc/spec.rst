==========================
Donnerel-AHS specification
==========================

Donnerel-AHS is the address hazard scoreboard of one DDR5 channel's
coherence controller. It takes two message streams from the mesh stop, finds
for each message the protocol engine that owns its line, and holds the message
in that engine's wait queue until the line's previous message has completed.
At most one message of a line is at its engine at a time, and every message is
issued exactly once. The block runs on the channel's DFI clock at 900 MHz and
is built in ASAP7 as a top level (``ahs_top``) with eight identical hardened
partitions (``ahs_part``, instances ``u_part0`` to ``u_part7``), one for each
protocol engine, and 16 SRAM macros.

Every partition serves one engine and contains three things. The first is a
table bank that tracks the lines in flight of one eighth of the address space.
The second is a home stage that holds the messages the dispatcher sent to this
engine while their lookups are in progress. The third is the engine's wait
queue. Partition ``p`` is bank ``p``, home ``p`` and owner ``p`` at once, and
engine ``p`` connects to it. The top level holds the mesh receivers, the
dispatcher, a register stage on the spine, the lookup crossbar, the migration
crossbar, the counters and the AHB-Lite registers.

The ports, registers, hashes and all outcomes that can be seen from outside are
specified in *Donnerel-AHS interface*. The chip-level requirements are in
*Donnerel-AHS integration notes*.


Messages and tags
=================

A message has 96 bits and passes the block unchanged.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - field
     - bits
     - use
   * - line
     - [39:0]
     - line address, hashed to the bank
   * - source
     - [47:40]
     - hashed with the transaction ID to the home
   * - transaction
     - [59:48]
     - hashed with the source to the home
   * - opcode
     - [63:60]
     - not interpreted
   * - payload
     - [95:64]
     - not interpreted

A line in flight is named by its table tag, which is the bank number and the
entry index in that bank. A message in a wait queue is named by its queue
index (7 bits). The queue index leaves the block with the message as
``issue_tag`` and returns on the completion port.


Parameters
==========

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - name
     - value
     - meaning
   * - ``ENTRIES``
     - 24
     - table entries per bank. This is the sizing parameter, set from the
       first synthesis within the accepted range of 24 to 48 (section
       Partition area).
   * - ``EW``
     - 5
     - entry index width, ``$clog2(ENTRIES)``
   * - ``SLOTS``
     - 16
     - staging slots per home, shared by both channels (4-bit index)
   * - ``LKQ_DEPTH``
     - 8
     - lookup FIFO places per bank
   * - ``MESH_DEPTH``
     - 8
     - mesh input buffer places per channel, and the initial credits
   * - ``QUEUE``
     - 128
     - wait-queue entries per engine (7-bit index)
   * - ``COUNT_W``
     - 11
     - width of the per-entry message count

The section Sizes and margins derives each value from the loop or the contents
that it must cover.


Operation
=========

Edges are rising edges of ``core_clk``. E0 is the edge at which a message is
captured in its channel's input register, and cycle ``n`` is the cycle that
ends at edge E\ *n*.

1. The mesh input register captures every valid message at E0, with nothing
   decoded ahead of it, because the mesh inputs arrive late in the cycle.
2. In cycle 1 the dispatcher takes the head of each channel. The head is the
   input register when the channel's buffer is empty, and the buffer head
   otherwise. Every captured message is also written into the buffer at E1,
   so that the write does not wait for the dispatch decision, and a dispatch
   in cycle 1 only moves the read side past it. The dispatcher hashes the line to a bank and the source
   and transaction ID to a home, checks the credits and arbitrates between
   the channels. A dispatched message leaves its buffer place and returns one
   credit to the mesh stop.
3. The dispatch and the lookup are registered at E1, and again at E2 in the
   spine register stage (``u_spine_stage``), which drives them along the
   spine to the partitions. At E3 the home writes the message into the
   staging slot that the dispatcher chose, and the bank writes the lookup into
   its FIFO. When both lanes write one FIFO in the same cycle, lane 0 is
   written first.
4. In cycle 4 the bank compares the FIFO head with all valid entries and
   updates the table in the same cycle, so the next lookup sees the result. A
   miss allocates the lowest free entry with the home as owner. A hit on a
   line owned by another engine counts a conflict. The result is registered at
   E4.
5. The top broadcasts every bank's result to every home on its own lane
   (lane ``b`` is bank ``b``). The home registers its lanes at E5, marks the
   matching slots ready in cycle 6 and registers one crossbar request at E6.
6. In cycle 7 the migration crossbar grants at most one request for each
   owner, only against a free entry of that owner's queue, and the granted
   message is registered at the owner's input at E7. A message whose owner is
   its home takes the crossbar's diagonal like any other.
7. At E8 the owner's queue writes the message and its state into both SRAMs at
   the lowest free index and appends the entry to its line's chain. An entry
   with no earlier message of its line in the queue is ready at once.
8. Ready entries issue in the order in which they became ready, one per cycle.
   The queue reads the SRAMs for the ready head at E9 and loads the issue
   register at E10. The entry is marked in service on the handshake.
9. A completion frees the queue entry, makes the next entry of the chain
   ready, returns the queue credit to the crossbar and sends a release to the
   bank. The bank decrements the entry's count and frees the entry when the
   count reaches zero.

Each table entry counts the messages that hold it. Every cycle every entry is
updated once, as count plus hit minus release, and it is freed and its credit
returned only when that sum is zero. A lookup and a release on one entry in one
cycle therefore need no priority rule.

The dispatcher holds a credit for every staging slot, FIFO place and table
entry, and the migration crossbar one for every queue entry, so nothing stalls
after dispatch except a crossbar request that waits for its turn.


Pipeline
========

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - edge
     - place
     - registered
   * - E0
     - top, west end
     - mesh input register
   * - E1
     - top, west end
     - dispatch lane and lookup lane of each channel, credit pulse
   * - E2
     - top, spine
     - spine register stage, dispatch and lookup lanes
   * - E3
     - home and bank
     - staging slot (waiting), bank FIFO
   * - E4
     - bank
     - table entries, result (``lkr_*``)
   * - E5
     - home
     - result lanes (``lkh_*``)
   * - E6
     - home
     - slot ready, crossbar request (``mig_out_*``)
   * - E7
     - owner
     - crossbar output (``mig_in_*``), request choice at the home
   * - E8
     - owner
     - queue entry in both SRAMs, chain and ready list
   * - E9
     - owner
     - SRAM read of the ready head
   * - E10
     - owner
     - issue register

A message therefore reaches its owner's queue at E8, one cycle inside the
bound of nine given in *Donnerel-AHS interface*, section Latency and
throughput, which also says how the testbench measures it at the ports.

The plan kept two spare cycles for spine registers that placed timing might
ask for. In the first placed top the dispatch and lookup lanes took about
890 ps from the dispatcher at the west end to the far partitions, against
about 280 ps of budget (``runs/ahs_top_floorplan.rst``, run 3, and finding D-5
of *Donnerel-AHS design review*). A spine register stage (instance
``u_spine_stage``, module ``ahs_spine_stage``) therefore sits between the
dispatcher and the partitions on the dispatch and lookup lanes and spends one
spare cycle. It moves the slot and FIFO writes and every later step by one
edge, and lengthens every credit loop through a staging slot or a bank FIFO by
one cycle (section Credits and buffer depths). One spare cycle remains.

The cycles that limit the clock are cycle 1 (the head mux, the two hashes, the
remap lookup, the credit checks and the channel arbitration), cycle 4 (the line
fans out to all comparators of the bank, and the hit, allocate, count update
and credit sum follow in the same cycle) and cycle 7 (request wires to the
middle of the spine, arbitration, the data multiplexer and the wires to the
owner, together with the grant back to the home).


Units
=====

Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - unit
     - place
     - contents
   * - mesh receive (two)
     - west end
     - input register, buffer of ``MESH_DEPTH`` places, credit return
   * - dispatcher
     - west end
     - hashes, home remap table, applied and pending images, slot maps,
       FIFO and entry credits, channel priority, drain for image and BIST
   * - spine stage
     - along the spine
     - one register on each dispatch and lookup lane, between the dispatcher
       and the partitions
   * - lookup crossbar
     - along the spine
     - two request lanes decoded per partition, eight result lanes to every
       home, eight release lanes to every bank
   * - migration crossbar
     - middle of the spine
     - per owner a round-robin arbiter over the eight homes, a turn
       mask, a queue-credit counter and a one-hot AND-OR multiplexer of
       108 bits
   * - counters
     - east end
     - per-bank conflicts, per-home migrations, per-engine dropped
       completions, 32 bits, wrapping
   * - registers
     - east end, ``fabric_clk``
     - AHB-Lite slave, SEED and ENABLE copies, request and acknowledge
       channel to the core

The dispatcher keeps a free-slot map for each home, and FIFO credits and
entry credits for each bank. A lookup needs one FIFO credit and one entry
credit, so the allocated entries and the queued lookups of a bank never exceed
``ENTRIES`` and a miss always finds a free entry. A hit returns its entry
credit with the result. Channel 0 takes the lowest free slot of its home and
channel 1 the lowest other free slot. The slot index travels with the lookup
and comes back with the result, so the home never matches results to slots by
order. This is decision D-4 of *Donnerel-AHS design review*, taken because
results from different banks return out of order.

When both channels could go alone but not together (one home with one free
slot, or one bank with one FIFO or entry credit left), the channel that lost
the previous such conflict wins, and the priority passes to the loser. Each
channel keeps its own order, because its head waits until it can go.

The home hash indexes a remap table that names, for each raw home, the first
enabled engine at or after it. The table is computed when an image is applied,
so cycle 1 only reads it.

Every bank's result goes to every home on a lane of its own. Two lanes per
home, one for each channel, are not enough, because with a FIFO in front of
every bank the lookup latency varies, and two banks can answer one home for
lookups of one channel in the same cycle (decision D-1). A home can therefore
mark up to eight slots ready in one cycle.

The migration crossbar sits at the middle of the spine, so that both the
request wires and the combinational grant back to the home are at most half
the die long. Each output holds a credit for every free entry of its queue and
grants only against one, so its arbiter is the only writer of that queue.
Every message passes the crossbar, including one whose owner is its home, so a
queue never takes two writes in one cycle. The output's credit state (not
zero) is registered and broadcast to every home as a hint.

Each home reports the owners for which it holds a ready message
(``mig_out_wait``), from a register loaded with its slots' state, so a
message counts from the cycle after its slot became ready. Each owner keeps a
turn, a registered mask of the turn's home and the homes above it, whose
lowest home is decoded and sent to that home (``mig_out_turn``). The turn
rests on a home with a message for the owner until that home is granted
there, whatever it requests meanwhile. After that grant, or in any cycle in
which its home has no such message, it goes straight to the next home above
it that has one, or from home 7 on to the lowest such home, so it skips the
homes without one. It stays where it is while no home has a message for the
owner. The arbiter grants round-robin from the turn, so the turn's home wins
when it requests. The last free entry goes only to the turn's home while that
home has a message for the owner.

The arbiter is built as a priority matrix over the registered mask. A
requesting home in the mask beats every home outside it, and within each
group the lower home wins. The next mask is the prefix OR of the waiting
homes above the turn, or of all waiting homes when none is above it. The queue
credit is folded into the request, and the grant, which is one-hot, selects
the message in an AND-OR multiplexer. Every grant is then a request gated by
a flat OR of the requests that beat it. A search that steps from the turn
home by home was built as a chain of ten gates, about 730 ps, and with it
the first placed top missed cycle 7 by about 360 ps
(``runs/ahs_top_floorplan.rst``, run 3).

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - contents
   * - table bank
     - lookup FIFO (two writes, one read per cycle), ``ENTRIES`` entries of
       valid, line, owner and count, one-cycle compare and allocate,
       per-entry count update, result register
   * - staging
     - ``SLOTS`` slots of state (free, waiting, ready), message, owner and
       table tag, an age matrix, the crossbar request register, the
       owners' owed and served masks
   * - wait queue
     - input register, per-entry flops (valid, table tag, next index,
       has-next, is-tail, in-service, issuing), ready list of 128 places,
       two SRAMs of 128 x 64
   * - issue and completion
     - SRAM read, issue register and skid register, completion input register
   * - BIST
     - March C- sequencer over both SRAMs

A home offers one crossbar request per cycle. It picks from its ready slots
in three classes, in this order, and the oldest slot of a class first, older
meaning earlier ready and, within a cycle, lower bank:

1. a slot whose owner owes the home a freed entry. An owner owes it from the
   cycle in which the owner's space bit rises while its turn names the home,
   until the home requests it or the turn or the space goes.
2. a slot whose owner has queue space and gives the home its turn.
3. a slot whose owner has queue space.

An owner is requested from the first class at most once between two of the
home's requests from the other classes, and its slot otherwise waits in the
second. A request that loses arbitration is held unchanged while its owner
has space, unless another owner with space gives the home its turn. The
owner of the request in hand is left out of the first two classes, because
its turn register still names the home in the cycle of the grant. Same-line
messages reach a home from one bank, one per cycle, so the age order keeps
their lookup order through the home.

A home takes part in the arbitration of every owner for which it holds a
message through the turn, not through its request, so no pattern of requests
or completions at other owners can keep it from a turn (decisions D-2 and
D-8). Its wait at one owner has two bounds:

* The turn reaches the home in the cycle after its message counts, or after
  at most seven other homes with a message for the owner, each of which holds
  it until granted there. Homes without one are skipped. Because the homes
  report a cycle late, the turn can also rest one cycle on a home whose last
  message for the owner was granted in the cycle before.
* A home that holds a turn at an owner with space is granted there in the
  cycle after the turn reaches it, or in the same cycle when it already
  requests that owner. Each older message of the home that holds a turn at
  another owner with space goes first and adds one cycle, and ahead of each
  of these requests and of its own the home's owed requests add at most one
  cycle per other owner.

At a full owner the turn waits for space. While only one entry is free, it
goes to the turn's home if that home has a message for the owner, and
otherwise round-robin from the turn, which then moves on. Each home that
the turn passes takes at most one entry, so when entries free one at a
time at most seven entries go to other homes before a waiting home's turn.
When several are free, the others go round-robin to the homes that request.
A message alone at a full owner holds the turn from the cycle after it
counts. Once its slot is ready at a completion's edge, the owner owes its
home the freed entry from the cycle in which the owner's space bit rises,
and the home requests it in that cycle, whatever else it requests and
whichever turns its other messages hold. The message keeps the offer of
*Donnerel-AHS interface*, section Shared addresses and resources. The one
exception comes from the single request per cycle. When the space bits of
two owners at which a home's messages wait alone rise in the same cycle,
because the two completions came at the same edge, the younger message is
requested one cycle later, and the other owner keeps its last entry for the
turn meanwhile. Requests owed in this way go in age order with those owed
in later cycles.

The queue appends a new entry behind the tail of its line, found by comparing
the table tag of every valid tail. Ready entries join a ready list of 128
places that takes up to two pushes per cycle, a completion's wake-up first and
then an arrival. The list is ordered by the time an entry became ready, which is
its arrival when the line had no earlier message in the queue and the
completion of its predecessor otherwise (decision D-3). Ordering by arrival
alone would hold a ready message behind one whose predecessor is still at the
engine, so independent messages would not pass it.

SRAM 0 holds message bits [63:0]. SRAM 1 holds bits [95:64] and 32 bits of
state (home, bank and entry of the table tag, zero-padded). The SRAMs are
``fakeregfile_128x64`` macros behind the ``ahs_sram_128x64`` wrapper, which
ties the write mask. Read data is registered in the macro and reaches the issue
register without logic. The macro's Liberty is one typical view, so its access
time (218 ps), its setup and hold, and every margin derived from them are
estimates.

A completion is captured in an input register and processed in the next
cycle. When its entry is valid and in service, the entry is freed, the next
entry of the chain is woken, the release goes to the bank and the queue credit
to the crossbar. Otherwise the completion is dropped with an error event and
neither a release nor a credit. A tag is in service from the edge after its
issue handshake, so a completion taken at the edge of its own tag's handshake
is stale. The in-service bit alone would pass it one cycle later, so the
completion register marks it stale at capture, and it is dropped like any
other (finding D-6 of *Donnerel-AHS design review*). An append and a
completion of the same line in one cycle see each other, and an index freed by
a completion becomes free only from the next cycle.

Wrappers
--------

SRAMs, clock gates, the clock mux and the synchronizers are instantiated only
through ``ahs_sram_128x64``, ``ahs_clock_gate``, ``ahs_clock_mux``,
``ahs_sync`` and ``ahs_reset_sync``. ``ahs_clock_gate`` holds its gate open
while its domain's reset is asserted, so every gated register sees its
synchronous reset, and takes ``scan_en`` as test enable. ``ahs_reset_sync``
enters and leaves reset through two flops, so that a metastable first stage
has a whole cycle to settle (decision D-9), and is bypassed when ``test_mode``
is high.


Ordering and shared resources
=============================

Each channel keeps its own order. Same-line messages from one home keep their
lookup order up to the engine. Across homes the order on one line is free.
Every case in which two requests meet on one address or resource is listed,
with its outcome, in *Donnerel-AHS interface*, section Shared addresses and
resources.

The message protocol and the pipeline are model-checked at the smallest sizes
at which requests collide. The models, what they leave out and the
counterexamples that became testbench runs are described in *Protocol
models*. The pipeline model has no spine register stage, which delays the
dispatch and lookup lanes by one cycle and holds no protocol state.


Sizes and margins
=================

Credits and buffer depths
-------------------------

A credit loop runs from the dispatch decision that takes a credit to the first
dispatch decision that can use it again. Returns from the partitions are
registered once more at the west end, because the farthest partition is
about 490 um away, and the decision of the next cycle counts them beside the
credit register. The engine's handshakes are taken at the earliest edge: the
issue at E11, one edge after the issue register loads, and the completion S
cycles later.

.. list-table::
   :header-rows: 1
   :widths: 18 42 12 28

   * - credit
     - loop
     - cycles
     - depth and what it covers
   * - mesh, per channel
     - credit pulse at E1, mesh stop captures it, sends at its next edge,
       input register, dispatch
     - 4
     - 8 places. Full rate needs 4. The other 4 cover a mesh stop that takes
       up to 4 more cycles to turn a credit into a message.
   * - staging slot, per home
     - decision, spine stage, slot write, grant in cycle 7, slot return
       registered at the home, at the west end, in the slot map
     - 9
     - 16 slots. One message per cycle into one home needs 9, and 16 with a
       seven-cycle crossbar wait. Both channels into one home fill the slots
       after 8 cycles, and the rate needs no more than one message per cycle
       into a home on average.
   * - FIFO place, per bank
     - decision, spine stage, FIFO write at E3, head consumed in cycle 4,
       pop registered at the bank (E4) and at the west end (E5), counted in
       cycle 6
     - 5
     - 8 places. One lookup per cycle needs 5. The other 3 absorb pairs that
       land on one bank with random lines.
   * - table entry on a hit
     - as the FIFO place
     - 5
     - covered by the entries below
   * - table entry on a miss
     - issue handshake at E11, completion at E(11 + S), release registered
       at the queue (E(12 + S)) and at the bank's port (E(13 + S)), entry
       freed and its credit registered (E(14 + S)), at the west end
       (E(15 + S)), counted in cycle 16 + S, for a line of one message
     - 15 + S
     - 24 entries. New lines reach a bank at 0.25 per cycle when two
       messages per cycle spread over eight banks, so 24 entries hold full
       rate while S is at most 81 cycles.
   * - queue entry, per owner
     - grant in cycle 7, issue handshake at E11, completion at E(11 + S),
       credit registered at the queue (E(12 + S)) and in the crossbar's
       counter (E(13 + S)), granted again in cycle 14 + S
     - 7 + S
     - 128 entries. One message per cycle into one owner is held while S is
       at most 121 cycles.

The engine's service time ``S`` is the number of cycles from the issue
handshake to the completion handshake. It is not known to the block, and the
entry loop is why ``ENTRIES`` was left for the first synthesis to set.

Count width
-----------

An entry's count must never saturate, so it is sized for every message that
the block can hold at once. Those are 8 x 128 queue entries, 8 x 16 staging
slots, the 8 crossbar output registers and the 8 release registers, which
hold a message that has left its queue but not yet been released. That is
1,168 messages, so 11 bits (2,047) suffice. The lookup FIFO holds no counted
message, because the count rises only at the lookup.

Partition area
--------------

The first estimate of the partition counted its flops from the units above
at ``ENTRIES`` = 32.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - unit
     - registers
     - flops
   * - table bank
     - 32 entries of valid, line 40, owner 3, count 11
     - 1,760
   * -
     - FIFO, 8 places of line 40, home 3, slot 4, and pointers
     - 386
   * -
     - result and credit outputs
     - 22
   * - staging
     - 16 slots of state 2, message 96, owner 3, bank 3, entry 5
     - 1,744
   * -
     - age matrix (16 x 15 / 2)
     - 120
   * -
     - result lanes, 8 x 13
     - 104
   * -
     - crossbar request and held slot, slot return
     - 117
   * - wait queue
     - input register
     - 108
   * -
     - 128 entries of valid, tag 8, next 7, has-next, is-tail, in-service,
       issuing
     - 2,560
   * -
     - ready list, 128 x 7, and pointers
     - 918
   * -
     - SRAM read stage, issue register, skid register
     - 216
   * -
     - completion input, release and credit outputs
     - 20
   * - BIST
     - sequencer and status
     - 25
   * - total
     -
     - 8,100

At 24 entries the total is about 7,660 flops and at 48 about 9,100. The
logic around them was estimated at about 13,900 cells: about 3,000 for the
compare, allocate and count update, 4,000 for the slot writes and the
request selection, 5,000 for the tail search, free list and ready list, and
the rest for clock gates, BIST and the hold buffers on the SRAM inputs. That
kept the partition near the planned 22,000 instances. The first synthesis
counted 30,943 cells at 32 entries and 29,152 at 24, both above the plan, so
``ENTRIES`` is 24, the value in the accepted range that comes nearest.
Synthesis at 24 entries gives 7,671 flops (``runs/ahs_part_floorplan.rst``).

The first estimate of the area, at 32 entries, was as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - basis
     - area (um2)
   * - scan flops, 8,100
     - 0.365 um2 (``SDFHx1``)
     - 2,957
   * - other cells, 13,900
     - 0.085 um2 average
     - 1,182
   * - two SRAMs
     - 8.36 x 33.6 um
     - 562
   * - cells and SRAMs at synthesis
     -
     - 4,701
   * - partition at 54% utilization
     -
     - 8,705

At 1.5:1 this gave about 114 x 76 um, which cannot hold the netlist at 24
entries. The partition is therefore sized from its placed cells, 6,059 um2
with taps, port buffers and both SRAMs, at 54% utilization.
Utilization counts standard cells, taps and SRAMs over the core area. The
core is 2,402 sites by 320 rows (129.7 x 86.4 um), and the partition is
131.9 x 88.6 um (1.49:1) with the long side on the spine. Placed, it holds
33,816 cells and 1,769 taps at 54.0% (``runs/ahs_part_floorplan.rst``, run
6). The clock tree, hold buffers and repair are expected to add 10 to 20% to
the cell area, which would take the routed partition to about 59 to 64%.

Instance counts
---------------

The specification's estimates were 22,000 placed instances per partition and
16,000 of the top's own, about 192,000 placed in all. They stand as the
estimates. The design is built from the units above and is neither padded
nor cut to meet them, so the plan is corrected to the counts of the release
1.0 layouts below, about 30,600 cells at synthesis and 35,300 in the layout
per partition, and about 18,000 and 32,900 at the top, about 315,000 in the
block. Counts are standard cells without taps and fillers, from the
synthesized netlists and the final layouts, and the repair classes are those
of ``make repair-classes`` (``runs/repair_buffers.rst``).

.. list-table:: Partition, ``ENTRIES`` = 24
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - class
     - estimate
     - synthesis
     - layout
     - layout less estimate
   * - flops of the tables, slots, queues and BIST
     - 7,660
     - 7,671
     - 7,671
     - +11
   * - logic around them, with clock gates and synthesis buffers
     - 13,900
     - 22,917
     - 22,826
     - +8,926
   * - hold buffers
     - in the logic
     - --
     - 1,662
     - +1,662
   * - port buffers (spine and engine pins)
     - --
     - --
     - 873
     - +873
   * - repeaters and buffers on local nets and SRAM inputs
     - --
     - --
     - 1,369
     - +1,369
   * - scan_en, reset and test_mode trees
     - --
     - --
     - 397
     - +397
   * - clock tree
     - --
     - --
     - 542
     - +542
   * - total, with two SRAMs besides
     - 22,000
     - 30,588
     - 35,340
     - +13,340

The flops came out as estimated. The logic around them is where the estimate
fell short: the per-entry compares and count updates of the bank, the
slot-write and age-matrix selection of the staging and the tail search and
ready list of the queue synthesize to about 9,000 more cells than the 13,900
counted. In the layout the repair removed or merged 91 synthesized cells
net. The estimate's classes add up to 21,560, which the plan rounded to
22,000.

.. list-table:: Top, the top's own cells
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - class
     - estimate
     - synthesis
     - layout
     - layout less estimate
   * - flops of the mesh buffers, dispatcher, spine stage, crossbar,
       counters and registers
     - --
     - 3,969
     - 3,969
     - --
   * - logic around them, with clock gates and synthesis buffers
     - 16,000 with the flops
     - 14,065
     - 14,201
     - +2,170 with the flops
   * - spine repeaters
     - --
     - --
     - 10,659
     - +10,659
   * - hold buffers
     - --
     - --
     - 1,314
     - +1,314
   * - port buffers (mesh, engine, AHB-Lite and scan ports)
     - --
     - --
     - 1,354
     - +1,354
   * - buffers on local nets
     - --
     - --
     - 874
     - +874
   * - scan_en, reset and test_mode trees
     - --
     - --
     - 271
     - +271
   * - clock tree
     - --
     - --
     - 230
     - +230
   * - total, with eight partitions besides
     - 16,000
     - 18,034
     - 32,872
     - +16,872

The top's estimate gave no split. Most of the difference is the spine
repeaters, which drive the dispatch, lookup, result, release and crossbar
lanes over 185 to 480 um of spine, and the hold buffers on the 192 mesh
inputs, whose registers sit late on their branch of the tree.

In release 1.2 the partition has 30,914 cells at synthesis and 35,357 in
the layout, 915 of them hold buffers, 647 clock buffers and 2,752 other
buffers and inverters of setup, slew, port and control-tree repair. The top
has 17,846 at synthesis and 33,116 in the layout, with 9,965 spine repeaters
and 2,386 hold buffers: 1,016 on the mesh inputs and 984 between the
partitions' pins and the engine ports, where 735 of the 780 ends would meet
hold without them. The targets of release 1.1, 34,300 and 30,500 cells, are
not met (``runs/release_1_2.rst``). In release 1.4 the partition has 31,090
cells at synthesis and 35,325 in the layout, 803 of them hold buffers, and
the top 18,366 and 32,617, with 10,347 spine repeaters and 927 hold buffers,
598 of them on the mesh inputs; the crossbar's turns add their logic and 64
spine wires, and the top pads hold with the kit's hold cells and buffers at
the port only the outputs that no repeater drives (``runs/release_1_4.rst``).
In release 1.5 the partition has 31,156 cells at synthesis and 35,485 in
the layout, 840 of them hold buffers, and the top 18,393 and 33,176, with
10,288 spine repeaters and 1,595 hold buffers, 952 of them on the mesh
inputs; the owed crossbar entries add 24 registers and their logic
(``runs/release_1_5.rst``).

Floorplan
=========

The die is a rectangle with two rows of four partitions along a central
spine that runs west to east. ``u_part0`` to ``u_part3`` form the south row,
west to east, in R0. ``u_part4`` to ``u_part7`` form the north row in MX, so
that every partition has its engine edge outward and its spine edge inward
and all eight are one layout. Engine ``e`` connects to ``u_part<e>``.

The sizes are those of the floorplan in ``runs/ahs_top_floorplan.rst`` and
are derived in the section Spine width.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - region
     - x (um)
     - y (um)
   * - die
     - 0 to 562.140
     - 0 to 242.190
   * - south engine strip
     - 0 to 562.140
     - 0 to 5.130
   * - south row (``u_part0`` to ``u_part3``)
     - from 5.184, 145.152, 285.120 and 425.088, each 131.868 wide
     - 5.130 to 93.690
   * - spine
     - 0 to 562.140
     - 93.690 to 148.500
   * - north row (``u_part4`` to ``u_part7``)
     - as the south row
     - 148.500 to 237.060
   * - north engine strip
     - 0 to 562.140
     - 237.060 to 242.190
   * - channels between partitions
     - 137.052 to 145.152, 277.020 to 285.120, 416.988 to 425.088
     - in each row

The mesh ports are on the west edge at the spine and the AHB-Lite port on the
east edge at the spine. Each engine's ports are on the die edge beside its
partition's engine edge, and the strips hold their buffers.

Spine width
-----------

Over the partitions the top routes only on M7, which runs north-south, so
every east-west top wire runs in the spine on M2, M4 and M6. The spine is
sized by the wires that cross its middle, beside the migration crossbar. The
floorplan script counts them from the pins of the partition's abstract.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - group
     - basis
     - wires
   * - dispatch and lookup lanes
     - shared by all partitions, ``disp_valid``, ``disp_slot``,
       ``disp_msg``, ``lkq_valid``, ``lkq_line``, ``lkq_home`` and
       ``lkq_slot``
     - 298
   * - bank results and releases
     - broadcast, 8 x (``lkr_*`` 17, ``rel_out_*`` 9)
     - 208
   * - migration crossbar
     - requests of the four far homes and deliveries to the four far
       owners, 4 x 108 + 4 x 108
     - 864
   * - credits, grants, space hints, waiting and turn bits, BIST and events
     - 4 x 41 for the four far partitions
     - 164
   * - total
     -
     - 1,534

M2 has 7 tracks per 0.27 um row, and M4 and M6 have 20.8 and 15.6 tracks per
um, about 62 tracks per um in all. About 48% of them are left for long wires
once the spine's own cells, the top's power straps and detours have theirs,
which is about 30 tracks per um. A spine sized at 48% (49.14 um for the 1,470
wires that crossed it before the turns were added) overflowed in the global
route by 74 to 102 tracks across the crossbar west of the middle, so only 45%
of the tracks are counted (``runs/ahs_top_routing.rst``). The 1,534 wires
then need 54.6 um, and the spine is 54.81 um, rounded up to whole rows.
The top's own cells take less than a fifth of the spine's area, so the spine
is set by routing, not by cells.

The channels are 8.1 um wide (the limit is 12 um), 8 um rounded up so that
the partition pitch of 139.968 um is a multiple of 1.728 um, the common grid
of the site and the M3, M5 and M7 pitches. The strips are 5.13 um (19 rows),
and the partition rows start 5.184 um from the west and east edges. The die
is then
2 x 5.184 + 4 x 131.868 + 3 x 8.100 = 562.14 um wide and
2 x 5.130 + 2 x 88.560 + 54.810 = 242.19 um high.

Top placement
-------------

The mesh input registers sit within about 20 um of the west edge, and the
dispatcher, the mesh buffers and the dispatch and lookup registers fill the
spine's west end. The spine register stage splits the run of the dispatch and
lookup lanes near the middle of the spine, about halfway from the dispatcher
to the far partitions. The migration crossbar and the core clock mux sit at the
middle of the spine, where the grid is thickened (section Power). The
registers, the clock-domain crossing, the counters and the fabric clock mux
sit at the east end. The lookup-lane decode and the release decode for each
partition are placed beside that partition's spine-edge pins, and the
partition's core reset register beside its clock pin.

Inside a partition
------------------

The table bank lies at the centre of the spine edge, next to the lookup pins,
with the staging slots beside it. The queue flops lie between them and the
SRAMs. The two SRAMs stand upright near the engine edge and flush with it, the
left one mirrored (MY) so that the pin edges face each other across the queue
datapath. They stand on either side of the partition's middle with a 1 um
placement halo. The channel between them is 16.272 um wide, so that its rows
are 14.3 um wide inside the halos, get taps and leave room for the hold buffers
on the SRAM inputs, about 50 ps on each at every corner. The width is a whole
number of 0.144 um, the common pitch of the M3 and M5 tracks, so that both
SRAMs' pin edges stand alike on the tracks that reach their pins. The issue path runs from
the channel to the engine pins.

Partition pins
--------------

All eight copies are one layout, so a partition holds no copy number. The top
routes by destination, and a partition never needs its own number. Signal
pins are on M5. The spine edge carries about 730 pins in groups beside the
unit that uses them: the home's to the west, the table bank's with the clock,
reset, test and scan pins in the middle, and the queue's to the east. The
engine edge carries the 114 engine pins, centred on the SRAM channel. The
supply pins are on M6.


Clocking and reset
==================

``core_clk`` and ``scan_clk`` enter on the south edge in the channel between
``u_part1`` and ``u_part2`` (x near 281 um) and run north in that channel to
the clock mux at the middle of the spine. The run from the pins to the mux is
therefore common to every core sink. From the mux the eight partition clock
pins get a trunk of their own, and the top's registers a tree of their own.
Each partition builds its own tree from its clock pin, and the top balances
the two against the insertion delay in the partitions' timing views, with the
top's registers 30 ps ahead of the partitions' flops at SS, since the
crossbar's space registers feed every partition (``runs/ahs_top_clock_tree.rst``).

``fabric_clk`` enters on the east edge at the spine and meets ``scan_clk`` in
a second mux at the east end. ``scan_clk`` runs along the spine from the
middle to that mux. Both muxes are selected by ``test_mode`` and are plain
muxes, not glitch-free ones, so ``test_mode`` changes only while the clocks
are stopped or the resets are asserted.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - planned figure
     - value
   * - core insertion, pin to any sink
     - 350 ps or less at the slow corner
   * - core insertion to the mesh port registers
     - 200 ps or less
   * - skew within a launch and capture pair
     - 30 ps or less
   * - fabric insertion
     - 150 ps or less

These are planned values that the clock tree stage measures. With 350 ps of
insertion, of which the run to the mux is common, the 5% OCV costs about 30
ps on a path between partitions.

Clock gates are ``ICGx1`` cells behind ``ahs_clock_gate``, placed per staging
slot, per table entry, per group of queue entries and per buffer place. Every
register has a synchronous reset, or is a data register behind a valid bit
that has one, because the kit's scan flops have no reset.

``core_rst_n`` and ``fabric_rst_n`` pass an ``ahs_reset_sync`` in their own
domain, at the spine middle and at the east end. The core reset then reaches
every partition through a register beside its clock pin, as ``core_rst_n`` on
the partition port. Crossings between ``fabric_clk`` and ``core_clk`` carry
held data qualified by a four-phase request and acknowledge, each passed
through an ``ahs_sync``, in both directions. The core also passes two levels
to the fabric through ``ahs_sync``, ``core_ready`` (out of reset with the
image loaded) and ``need_image``.

Clock trunk
-----------

The partitions' clock pins leave the core clock net before the top's tree is
built. From the core mux a root buffer (``clkbuf_partition_trunk``) drives a
trunk of two levels of four buffers to one leaf buffer beside each
partition's clock pin, and each leaf drives that pin alone. The top's own
registers hang on a tree of their own from the same mux output. The two sides
are then balanced at the slow corner. A partition's flops sit behind its pin
by its slow view's insertion delay, and delay buffers go in at the root of
whichever side comes early until the top's registers lead the partitions'
flops by 30 ps on average. In the final layout the top's side was early, and
five ``BUFx4`` delay buffers (``clkbuf_register_delay*``) stand between the
mux and the top tree's root. Everything from the clock pin to the mux output
is common to both sides.

The lead favours setup into the partitions, where the crossbar's space
registers and the spine stage launch. The balance is struck at the clock tree
stage on estimated wires and the partition's clock tree views. On the routed
layouts the lead is smaller, and it does not scale alike between corners,
since the top's tree is SLVT and the partitions' trees are RVT:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - mean arrival (ps)
     - partition flops
     - top registers
     - lead of the top
   * - SS
     - 446.1
     - 432.2
     - 13.9
   * - FF
     - 272.6
     - 278.1
     - -5.5

Hold must therefore hold in both directions at FF. Against a spine stage
register launching into a partition's port flop the clocks differ by up to
17.4 ps, and against a partition flop launching into a top register by up to
27.9 ps. Flat timing and the top's sign-off check both.

Measured in flat timing of the final netlists and parasitics of both levels
(``make flat-timing``, functional mode, arrival midway between early and late
with derates, ps):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - point
     - SS
     - FF
   * - partition clock pins (leaf outputs)
     - 222.0 to 235.5
     - 147.4 to 157.3
   * - partition flops on the spine and engine pins
     - 435.3 to 466.6
     - 261.3 to 291.6
   * - every partition flop
     - 433.3 to 501.4, mean 446.1
     - 257.9 to 306.7, mean 272.6
   * - spine register stage
     - 437.0 to 444.3, mean 438.8
     - 274.2 to 282.6, mean 275.5
   * - every top register on ``core_clk``
     - 420.8 to 445.3, mean 432.2
     - 269.3 to 289.2, mean 278.1
   * - functional hold, worst path in the block
     - +40.3
     - +13.4

A partition's own tree adds about 210 ps at SS and 120 ps at FF behind its
pin. The top's registers are balanced to it, the mesh and engine port
registers among them, so every core sink sits 420 to 500 ps behind the clock
pin at SS, against the planned 350 ps, and the mesh port registers 429 to 437
ps, against the planned 200 ps. The port budgets of *Donnerel-AHS interface*
count from the mean arrival at the port registers, so they do not depend on
the insertion, which the chip balances (*Donnerel-AHS integration notes*,
section Clocks).


Timing budgets
==============

The clock targets, corners and uncertainties are the limits of the
specification and stand in the sign-off limit files. The port budgets at the
top are given in *Donnerel-AHS interface*, section Port timing.

Port budgets count from the mean clock arrival at the level's port
registers, not from the clock pin (*Donnerel-AHS interface*, section Port
timing). The mesh credit output is the tightest port path. It must be stable
391 ps after that edge, less 33 ps of uncertainty. About 60 ps from clock to
output and 30 ps to the pin leave about 270 ps, less the credit register's
distance from the mean arrival. A minimum input delay of zero also counts from
that mean, so hold repair on the mesh and engine inputs covers the spread of
their registers about the mean, the hold time and the 8 ps of uncertainty,
rather than the insertion. Flat timing holds every port register within 5% of
the period, or 30 ps, of the mean.

Every spine path runs from a register to a register and is shared out between
the partition and the top as below. Shares are in ps of the 1,078 ps that the
1,111 ps cycle leaves after the setup uncertainty. The partition's SDC and its
sign-off configuration state its own share as input or output delay, 1,078 ps
less the share, with one exception: the crossbar's deliveries into the owner
keep 208 ps (an input delay of 870 ps) against their share of 198 ps, the
least that the layout meets with sign-off's 5 ps, because the hold repair of
those inputs and the 5% OCV between the reference register and the input
registers' branch take the rest (``runs/partition_port_shares.rst``). Engine
ports get the top's 450 ps plus 40 ps for the strip buffer and the wire.

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 14 16

   * - path
     - ports
     - source
     - top
     - destination
   * - dispatch and lookup lanes
     - ``disp_*``, ``lkq_*``
     - spine stage register
     - 600
     - 478
   * - bank result to home
     - ``lkr_*``, ``lkh_*``
     - 150
     - 650
     - 278
   * - crossbar request and grant
     - ``mig_out_*``, ``mig_out_grant``
     - 130
     - 530
     - 418
   * - crossbar request to owner
     - ``mig_out_*``, ``mig_in_*``
     - 130
     - 750
     - 198 (208 met)
   * - space hint and turn
     - ``mig_out_space``, ``mig_out_turn``
     - top register
     - 400
     - 678
   * - waiting owners
     - ``mig_out_wait``
     - 130
     - 948
     - top register
   * - release to bank
     - ``rel_out_*``, ``rel_in_*``
     - 130
     - 550
     - 398
   * - credit returns, queue credit, events, BIST status
     - ``disp_free_*``, ``lkq_pop``, ``lkq_entry_credit``,
       ``mig_in_credit``, ``evt_*``, ``bist_*`` out
     - 130
     - 948
     - top register
   * - BIST start, core reset
     - ``bist_start``, ``core_rst_n``
     - top register
     - 200
     - 878
   * - engine ports, outputs (inputs the other way round)
     - ``issue_*``, ``cpl_*``
     - 588
     - 40
     - engine 450

Each level's share counts from the mean clock arrival at its own registers,
so the shares fill the whole 1,078 ps and leave nothing for what lies between
the levels: the lead or lag of one level's clock against the other's and the
5% OCV on their separate branches below the core mux. By the arrivals of
section Clock trunk the OCV alone is about 40 ps at SS on a path between the
top and a partition, so two levels that each met their share exactly would
fail setup by about that much. The shares are therefore targets for each
level's own closure. The whole path is checked by the top's sign-off, which
times the partitions through their views, and by flat timing of both levels,
and both must pass. The final layouts pass flat timing at SS with a worst
slack of +26.4 ps, and the shares were not cut to make room for the OCV.

``scan_en`` and ``test_mode`` are timed in the shift mode only. The flow's SDC
leaves them free, so that shift paths get hold repair, and the sign-off SDC of
each mode holds them by case analysis.

Threshold voltages
------------------

Cells are mapped to the RVT, LVT and SLVT libraries. SLVT may take at most 35%
of the instances at each level and is planned well below that, spent first on
the compare and allocate of cycle 4 and on the grant path of cycle 7. The
measured share comes from the synthesis and repair runs.


Power
=====

Each partition has M1 rails and M5 and M6 straps, with its supply pins on M6.
The top adds M7 straps over the whole die, and M8 and M9 as dense straps fed
from bumps on a 50 um pitch, VDD and VSS alternating. Each bump feeds the grid
over its pad's footprint. The resistance of M8 and M9 is set in the flow, so
that its own drop analysis agrees with sign-off. There is one supply, with no
power domains.

The static drop limit is 3% of each rail at 1.25 times the virus power, so
2.4% at the virus power itself. The drops of the two levels add, so the limit
is shared as 2.1% on the top grid and 0.3% inside a partition. The top takes
the larger share. VDD and VSS bumps alternate, so each bump feeds twice the
area of its 50 um pitch, and its current spreads up to about 50 um in M9 and
M8 before it reaches M7. Inside a
partition the current rises through M7 to M6 vias that repeat every few
microns, so its lateral path is short. A first IR map on the floorplan checks
the split before the layout goes further.

The first grid is uniform. The virus run's activity then gives the hot spots,
which are expected over the migration crossbar and the clock mux at the
spine's middle and over the spine's clock buffers. The second grid adds
straps and vias there and spreads those clock buffers. Both IR maps are kept.

Each SRAM counts 2.0 mW. The macro's Liberty charges about 5 mW at 900 MHz on
its two clock pins, and the sign-off power adds the 2.0 mW to that, so its
figure counts each SRAM at about 7 mW. The release figures and targets are
kept as that figure counts them. With 2.0 mW for each SRAM a partition draws
14.51 mW in release 1.0.1 (``runs/power_breakdown.rst``). Power and IR
figures that include the SRAMs rest on a typical-only model and are
estimates.

In release 1.5 the virus run draws 20.29 mW in each partition and 180.22 mW
in the block as the sign-off power counts them, against 20.19 and 179.16 mW
in release 1.4, 20.27 and 180.4 mW in release 1.2, 19.98 and 178.0 mW in release 1.1 and 24.49 and 214.7 mW in
release 1.0.1. Nearly half of a partition's power was its clock network, and
the queue's per-line chains were clocked in every cycle, so the queue now
gates them by groups of eight entries (``runs/queue_clock_gates.rst``).


Scan
====

Scan is full scan with muxed-D flops, swapped in after the floorplan and
stitched by placement. Once the clock tree is built, each chain keeps its flops
and ports and is stitched again leaf by leaf, so that neighbours in a chain
share a clock leaf and need no hold buffers for skew between leaves. Each
partition has four chains of about 1,920 flops.
The top has three core chains of about 1,140 flops and one fabric chain of
about 200, and every top chain stays in one functional domain. The longest
chain sets the shift time, so the shorter top chains cost nothing. No chain
ends on a synchronizer's first stage. ``scan_en`` drives the test enable of
every clock gate and gets its own buffer tree. At the top that tree is planned
ahead of placement's repair: a leaf buffer for each group of at most 24 loads,
and a buffer for each group of at most 8 buffers above, up to the port's
buffer. The chain ports are listed in
*Donnerel-AHS integration notes*, section Scan.


Verification
============

The reference model and this specification come before the RTL. The
self-checking testbench at the top level is written from *Donnerel-AHS
interface* by an author other than the RTL's, and checks every issued message
against the model. Its runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - workload
   * - smoke
     - a few messages on both channels, misses and hits
   * - virus
     - two messages per cycle over all banks, every message migrating and
       waiting, address and data bits toggling. It measures the throughput
       and gives the activity for power, then sends the same stream with the
       mesh stop spending each credit 6 cycles after it samples the pulse,
       which must keep the rate.
   * - latency
     - single messages on an empty block, measures the queue latency. It
       then runs BIST with a fault in one SRAM of every partition, which
       every partition must report, and sends messages after it.
   * - random (seeds 1 and 2)
     - random lines, sources and engine timing, reports its rate
   * - hazard
     - same-line messages from both channels and from one and two homes,
       lookup and release on one entry, append and completion on one line,
       two and three bank results for one home in one cycle
   * - hotbank
     - one bank and one home loaded from both channels, bounds channel 1's
       wait, and a burst of releases to one bank from all engines at once
   * - full
     - full tables, slots and queues, local and migrating messages together,
       entry credits across same-line hits, a full bank that holds a new
       line at the input, and one queue with all 128 messages in service
       while a further message waits for a completion
   * - badcpl
     - completions whose tag is not in service
   * - core_reset
     - core reset alone in mid-traffic, and an access in the first cycle
       after it. Core resets swept across a core-register read and across
       the fabric's reload.
   * - fabric_reset
     - fabric reset alone in mid-traffic, and an access in the first cycle
       after it. Fabric resets swept across an ENABLE write and its crossing.
   * - registers
     - every register and ERROR case, seed and enable changes in traffic,
       BIST

Every run also times each AHB data phase at the rising edge of
``fabric_clk`` and checks its wait states and response against the
data-phase table of *Donnerel-AHS interface*, section AHB-Lite port, and a
core register's answer against its bound of 32 wait states. Transfers in the
reload after a fabric reset, data phases cut by a fabric reset and
core-register accesses while the core is not ready are counted apart, since
the interface gives them no exact figure.

SRAM faults
-----------

The SRAM model (``models/fakeregfile_128x64.sv``) is healthy unless a run
gives it ``+sram_fault=`` with a list of fault kinds. The 16 macros are then
ranked by instance name, so that the two macros of a partition form a pair,
and one macro of every pair gets the kind at the pair's place in the list,
taken in turn. The faulty macro is SRAM 0 in partitions 0, 2, 5 and 7 and
SRAM 1 in partitions 1, 3, 4 and 6, and the other macro of the pair stays
healthy. The choice rests on the instance names alone, so it is the same in
the RTL and in the netlists.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - kind
     - fault
   * - ``stuck0``, ``stuck1``
     - bit 45 of word 93 reads 0 or 1
   * - ``coupling``
     - every write of 1 to bit 12 of word 77 inverts bit 12 of word 78,
       whether or not bit 12 of word 77 changes
   * - ``decoder``
     - address 85 reaches word 69, so word 69 has two addresses and word 85
       none

The latency run gives ``coupling,stuck1,decoder,stuck0``, so that each kind
is in two partitions, once in each SRAM, and expects BIST to report a fail
in every partition. Its messages use only the lowest queue indices and never
reach a faulty word. The coupling fault is also triggered by writes that do
not change the bit. A BIST that wrote a word twice in one March element would
invert the next word twice before reading it and miss the fault, which March
C- as specified finds. The registers and badcpl runs give no faults and
expect BIST to pass in every partition.

The project's own checks of the netlists and layouts are a scan shift
simulation through every chain (``part-scan-shift``, ``top-scan-shift``), a
four-state simulation in which no control output and no bank, queue, staging
or credit register is unknown after reset (``part-reset-state``,
``top-reset-state``), flat timing across the hierarchy in every mode and
corner (``flat-timing``) and the layout targets that the sign-off command
does not measure (``layout-targets``). Each is run on a broken input by
``gate-checks-fail`` or ``checks-layout-fails`` and must fail there. BIST
runs on the final netlists in the sign-off command's gate-level runs of the
registers and badcpl runs, where it must pass, and of the latency run, where
it must fail in every partition.

Figures in this document that come from a run name its record under
``runs/``. Insertion, skew, slack, SLVT share, chain lengths of the top and
IR drop are still planned values here, and their measured figures are kept
in the run records.

RTL freeze
==========

The RTL is frozen at commit b233ca0, after the first whole layout and sign-off
of both levels. The last changes before it came from those runs: the wait
queue's input register loads at every edge without a clock gate, whose enable
missed its setup after the first clock tree, and the RTL's invariant checks
start once the reset has been held for seven edges, since the sign-off gate
runs start every register unknown. A later change to the RTL needs a reason
from a report, a review or a failing test, given in its commit and in a record
under ``runs/``. Release 1.1 made one such change: the wait queue clocks its
per-line chains and ready places through a clock gate for each group of eight
entries, since the virus run's power breakdown found them clocked in every
cycle and changed in 0.11% of cycles (``runs/queue_clock_gates.rst``). Release
1.2 made two, each for a fault that a directed case or the RTL showed: a home
gives up a losing crossbar request for a slot whose owner's space has just
come back (D-8), and the reset synchronizer's second stage samples the first
alone (D-9, ``runs/full_owner_rotation.rst``).
