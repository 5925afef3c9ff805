======================
Donnerel-AHS interface
======================

The block has two mesh message channels on the west edge, eight protocol
engine ports on the north and south edges, an AHB-Lite register port on the
east edge, clocks, resets and scan ports. Every signal is active high unless
its name ends in ``_n``. The mesh and engine ports are synchronous to
``core_clk`` and the AHB-Lite port to ``fabric_clk``. The design behind these
ports is described in *Donnerel-AHS specification*.


Ports
=====

In the engine rows, ``<e>`` runs from 0 to 7. Engines 0 to 3 are on the south
edge and engines 4 to 7 on the north edge, each beside its own partition.

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 11 13 37

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - south, middle
     - core clock, 900 MHz, the channel's DFI clock
   * - ``scan_clk``
     - in
     - 1
     -
     - south, middle
     - scan shift clock, 100 MHz
   * - ``fabric_clk``
     - in
     - 1
     -
     - east
     - AHB-Lite clock, 500 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - none
     - south, middle
     - core reset, may be asserted and released at any time
   * - ``fabric_rst_n``
     - in
     - 1
     - none
     - east
     - fabric reset, may be asserted and released at any time
   * - ``test_mode``
     - in
     - 1
     - static
     - south, middle
     - selects ``scan_clk`` for both domains and bypasses the reset
       synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - east
     - scan shift enable
   * - ``scan_in[35:0]``
     - in
     - 36
     - ``scan_clk``
     - east
     - chain inputs, listed in *Donnerel-AHS integration notes*, section
       Scan
   * - ``scan_out[35:0]``
     - out
     - 36
     - ``scan_clk``
     - as ``scan_in``
     - chain outputs
   * - ``mesh0_valid``, ``mesh1_valid``
     - in
     - 1
     - core
     - west
     - a message is on the channel (uses one credit)
   * - ``mesh0_msg``, ``mesh1_msg``
     - in
     - 96
     - core
     - west
     - the message
   * - ``mesh0_credit``, ``mesh1_credit``
     - out
     - 1
     - core
     - west
     - high for one cycle per credit returned
   * - ``eng<e>_issue_valid``
     - out
     - 1
     - core
     - south or north
     - a message is offered to engine ``e``
   * - ``eng<e>_issue_ready``
     - in
     - 1
     - core
     - south or north
     - engine ``e`` takes the offered message
   * - ``eng<e>_issue_msg``
     - out
     - 96
     - core
     - south or north
     - the message, unchanged
   * - ``eng<e>_issue_tag``
     - out
     - 7
     - core
     - south or north
     - queue index of the message
   * - ``eng<e>_cpl_valid``
     - in
     - 1
     - core
     - south or north
     - engine ``e`` reports a completion
   * - ``eng<e>_cpl_ready``
     - out
     - 1
     - core
     - south or north
     - the block takes completions (low only in core reset)
   * - ``eng<e>_cpl_tag``
     - in
     - 7
     - core
     - south or north
     - tag of the completed message
   * - ``ahb_hsel``
     - in
     - 1
     - fabric
     - east
     - slave select
   * - ``ahb_haddr[11:0]``
     - in
     - 12
     - fabric
     - east
     - byte address within the block
   * - ``ahb_htrans[1:0]``
     - in
     - 2
     - fabric
     - east
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - fabric
     - east
     - write when high
   * - ``ahb_hsize[2:0]``
     - in
     - 3
     - fabric
     - east
     - transfer size, only 2 (word) is served
   * - ``ahb_hburst[2:0]``
     - in
     - 3
     - fabric
     - east
     - ignored
   * - ``ahb_hprot[3:0]``
     - in
     - 4
     - fabric
     - east
     - ignored
   * - ``ahb_hwdata[31:0]``
     - in
     - 32
     - fabric
     - east
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - fabric
     - east
     - the previous transfer on the bus has ended
   * - ``ahb_hreadyout``
     - out
     - 1
     - fabric
     - east
     - low to extend the data phase
   * - ``ahb_hrdata[31:0]``
     - out
     - 32
     - fabric
     - east
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - fabric
     - east
     - 0 OKAY, 1 ERROR

The block has one supply pair, ``VDD`` and ``VSS``, reached through bumps
over the whole die.


Port timing
===========

Delays are measured from the rising edge of the port's clock at the block's
port registers, which is the clock pin's edge plus the block's insertion delay
(*Donnerel-AHS integration notes*, section Clocks). An input may change from its minimum input delay on and is stable
from its maximum input delay to the next edge. An output is stable from the
cycle time less its maximum output delay after the edge, and holds past the
next edge by its minimum output delay.

.. list-table::
   :header-rows: 1
   :widths: 28 14 12 12 12 22

   * - ports
     - clock
     - period (ps)
     - input delay (ps)
     - output delay (ps)
     - output stable after the edge (ps)
   * - ``mesh*``
     - ``core_clk``
     - 1,111
     - 0 to 720
     - 0 to 720
     - 391
   * - ``eng*``
     - ``core_clk``
     - 1,111
     - 0 to 450
     - 0 to 450
     - 661
   * - ``ahb_*``
     - ``fabric_clk``
     - 2,000
     - 0 to 1,000
     - 0 to 1,000
     - 1,000

Setup is checked at SS, 0.63 V, 100 C with 5% OCV, and hold at SS and FF. The
clock uncertainty is 33 ps for setup and 8 ps for hold on ``core_clk``, and
60 ps and 8 ps on ``fabric_clk``. Every output is driven from a register.
No output depends combinationally on an input.


Mesh channels
=============

Each channel carries at most one message per cycle. A message is accepted at
every rising edge at which ``meshN_valid`` is high, and ``meshN_msg`` is read
only then. The channel has no ready signal. Flow control is by credits.

The mesh stop holds a credit count for each channel, which is zero after a
core reset. Every cycle in which ``meshN_credit`` is high adds one credit.
The mesh stop may assert ``meshN_valid`` in a cycle only while it holds a
credit, and each message uses one. A message sent without a credit is a
protocol error that the block does not check, and its outcome is undefined.

After a core reset, once the block has loaded its register image, it returns
8 credits on each channel, one per cycle. From then on it returns one credit
for every message that it dispatches, at the edge after the dispatch, so the
credit pulses of a channel follow the order of that channel's messages. The
credit output is high in at most one cycle per dispatched message and may be
high in consecutive cycles. While initial credits are still owed, the block
returns a dispatch's credit at the edge after the dispatch and pays the owed
initial credits in the cycles without one, so until a cycle without a pulse,
or until every accepted message has had its pulse, the pulses count credits
but do not mark dispatches one by one.

Each channel is served in its own order. When the block has room, a message
accepted at edge E0 is dispatched in the next cycle and its credit pulse is
high from E1, so the first edge that samples it is E2. A mesh stop that spends
each credit on a message accepted at most 6 cycles after the edge that samples
its pulse (by E8 in this example) keeps a channel at one message per cycle
with the 8 credits. Each further cycle lengthens the loop by one, and a
channel then carries 8 messages per loop.


Engine ports
============

Issue port
----------

The issue port is a valid and ready handshake. A message passes at every
rising edge at which ``eng<e>_issue_valid`` and ``eng<e>_issue_ready`` are
both high. Once ``issue_valid`` is high it stays high, with ``issue_msg`` and
``issue_tag`` unchanged, until that edge. ``issue_valid`` does not depend on
``issue_ready``, and ``issue_ready`` may be low for any number of cycles. The
port passes one message per cycle while ``issue_ready`` stays high.

``issue_msg`` is the message exactly as it was accepted from the mesh.
``issue_tag`` (0 to 127) is the message's index in the engine's wait queue.
No two messages in service at one engine have the same tag, and a tag is
issued again only after its completion has been taken.

Completion port
---------------

The completion port is also a valid and ready handshake. A completion is taken
at every rising edge at which ``eng<e>_cpl_valid`` and ``eng<e>_cpl_ready``
are both high. ``cpl_ready`` is low while the core is in reset and high
otherwise, so the port takes one completion per cycle. The engine sends
exactly one completion for every message it took, with that message's tag, in
any order.

A completion is checked one cycle after it is taken, against the state of its
tag at that time. A completion whose tag is in service releases the message,
and its line's next message becomes ready. A tag is in service from the edge
after its issue handshake, so a completion taken at the same edge as the
handshake of its tag is stale and is dropped. An engine can complete a message
at the earliest one cycle after it took it. A completion whose tag is not in
service is dropped, as described in the section Shared addresses and
resources.


AHB-Lite port
=============

The block is an AHB-Lite slave with word registers. A transfer is taken when
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high at an edge (NONSEQ
or SEQ, served alike). IDLE and BUSY transfers get a zero-wait OKAY and change
nothing. ``ahb_hburst`` and ``ahb_hprot`` are ignored, so a burst is served as
a sequence of single transfers.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - access
     - data phase
   * - read of SEED or ENABLE, write of SEED
     - zero wait states, OKAY
   * - write of ENABLE
     - one wait state, while the block checks the write data, then OKAY or
       ERROR
   * - read of STATUS or a counter, write of CONTROL, read of CONTROL
     - wait states until the core answers, then OKAY. The answer comes
       after at most 32 wait states while the core is out of reset and has
       its image.

An ERROR response takes two cycles, the first with ``ahb_hreadyout`` low and
the second with it high, and ``ahb_hresp`` high in both. A transfer that
ends in ERROR changes nothing. Apart from the ENABLE data check, a transfer
that waits for the reload after a fabric reset and an access already waiting
at a core reset, the response starts with no wait state.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - transfer
     - response
   * - any offset not in the register map
     - ERROR
   * - ``ahb_hsize`` other than 2
     - ERROR
   * - ``ahb_haddr[1:0]`` not zero
     - ERROR
   * - write of STATUS, CONFLICT, MIGRATE or CPL_ERROR
     - ERROR
   * - write of ENABLE with ``hwdata[7:0]`` zero
     - ERROR, ENABLE keeps its value and no image is sent
   * - access to STATUS, CONTROL or a counter while the core is not ready
     - ERROR
   * - such an access already waiting when the core reset is asserted
     - ERROR

The core is not ready from the assertion of ``core_rst_n`` until the core has
left reset and loaded its image. Accesses to SEED and ENABLE never wait for
the core.

The block serves the transfers that reach the core in the order in which the
AHB-Lite port took them. An image written to SEED or ENABLE is therefore in
the core before any later access to STATUS, CONTROL or a counter is served.


Registers
=========

Offsets are byte offsets on ``ahb_haddr[11:0]``. Every access is a 32-bit
word.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 14 12 34

   * - offset
     - name
     - access
     - held in
     - reset
     - contents
   * - 0x000
     - SEED
     - RW
     - fabric, copied to the core
     - 0x0000_0000
     - hash seed [31:0]
   * - 0x004
     - ENABLE
     - RW
     - fabric, copied to the core
     - 0x0000_00FF
     - engine enables [7:0], bit ``e`` for engine ``e``. Bits [31:8] read 0
       and are ignored on writes.
   * - 0x008
     - STATUS
     - RO
     - core
     - 0x0000_0000
     - see the STATUS table
   * - 0x00C
     - CONTROL
     - WO, reads 0
     - core
     -
     - see the CONTROL table
   * - 0x100 + 4b
     - CONFLICT[b]
     - RO
     - core
     - 0
     - lookups of bank ``b`` (0 to 7) that hit a line owned by an engine
       other than the message's home. 32 bits, wrapping.
   * - 0x120 + 4h
     - MIGRATE[h]
     - RO
     - core
     - 0
     - messages of home ``h`` (0 to 7) that the crossbar granted to another
       owner. 32 bits, wrapping.
   * - 0x140 + 4e
     - CPL_ERROR[e]
     - RO
     - core
     - 0
     - completions of engine ``e`` (0 to 7) that were dropped. 32 bits,
       wrapping.

The core registers are reset by ``core_rst_n`` and by nothing else. The
counters are never cleared by software.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - STATUS bits
     - name
     - meaning
   * - [0]
     - apply pending
     - an image has reached the core and waits for the drain
   * - [1]
     - BIST busy
     - a BIST start has reached the core and its drain or run is in progress
   * - [2]
     - BIST done
     - a BIST run has ended on every partition
   * - [3]
     - BIST fail
     - a read mismatched in the last run, in any partition
   * - [7:4]
     - reserved
     - read 0
   * - [15:8]
     - BIST fail per partition
     - bit ``8 + p`` for partition ``p``
   * - [23:16]
     - completion error
     - bit ``16 + e`` is set when engine ``e`` had a completion dropped,
       and stays set until cleared
   * - [31:24]
     - reserved
     - read 0

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - CONTROL bits
     - action on a write of 1
   * - [0]
     - start BIST on every partition after a drain. Ignored while BIST is busy.
   * - [1]
     - clear STATUS[23:16], BIST done, BIST fail and the per-partition fail
       bits
   * - [31:2]
     - ignored

A clear and an error event in the same cycle leave the error bit set. A write
of both bits clears first and then starts BIST. STATUS[2] and STATUS[3] are
cleared by a new start as well.


Hashes
======

The bank and the home of a message are computed from the applied seed and
engine enables as follows. ``fold3(v)`` takes ``v`` zero-extended to a
multiple of 3 bits and returns the XOR of its 3-bit groups, so that bit ``i``
of the result is the XOR over all ``k`` of ``v[3k+i]``.

.. code-block:: text

   bank     = fold3(line[39:0] ^ {seed[7:0], seed[31:0]})          40-bit operand
   home_raw = fold3({transaction[11:0], source[7:0]} ^ seed[31:12])  20-bit operand
   home     = first enabled engine among home_raw, home_raw+1, ... (mod 8)

With ENABLE at 0xFF the home is ``home_raw``. ``line``, ``source`` and
``transaction`` are the message fields [39:0],
[47:40] and [59:48]. The line's owner is the home of the message that
allocated its table entry. The engine that receives a message on its issue
port is the line's owner.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 16 18 8 12 10

   * - line
     - source
     - transaction
     - seed
     - operand of ``home_raw``
     - bank
     - ``home_raw``
     - home at ENABLE 0x0F
   * - 0x12_3456_789A
     - 0x5C
     - 0x3A7
     - 0x0000_0000
     - 0x3A75C
     - 1
     - 4
     - 0
   * - 0x12_3456_789A
     - 0x5C
     - 0x3A7
     - 0xDEAD_BEEF
     - 0xE4D87
     - 3
     - 4
     - 0
   * - 0x12_3456_789A
     - 0x5C
     - 0x3A7
     - 0x0000_A000
     - 0x3A756
     - 2
     - 7
     - 0


Seed, enables and the drain
===========================

The core keeps the image (SEED and ENABLE) that it has applied and the latest
image that it has received. Every write to SEED or ENABLE that is not an
ERROR updates the fabric copy and sends the whole image to the core, even
when the value does not change. When an image arrives, STATUS[0] rises and
the dispatcher stops dispatching. It waits until every credit is home, which
means every staging slot is free, every lookup FIFO is empty, every table
entry is free and every wait queue is empty, so that every issued message has
been completed. It then applies seed and mask together and resumes, and
STATUS[0] falls. An image that arrives during the drain replaces the one
waiting, and only the latest is applied. A seed and an enable written one
after the other may therefore be applied as one image or as two.

While dispatch is stopped, each mesh channel still accepts messages up to its
credits and returns no credits other than the initial credits still owed. A drain ends only when the engines have
completed every message issued to them. To find that the block is empty,
software can write SEED with its current value and wait for STATUS[0] to
fall.

Register reads (STATUS, CONTROL, the counters, SEED and ENABLE) have no effect
on dispatch, on the drain or on when an image is applied. The time from the
completion that ends a drain to the dispatch of the next waiting message does
not depend on them.

A message uses one image for both its bank and its home. Messages dispatched
before the dispatcher stops use the old image and all later ones the new
image. The stop follows the write's data phase by a few cycles of each clock,
so a testbench accepts either image for a message whose credit pulse comes
after the write's data phase and before the next read of STATUS completes.
Every later message uses the new image.

Clearing an engine's enable bit stops new lines from being given to it once
the image is applied. The drain has already ended every line it owned. A
disabled engine's issue port stays idle, and a completion on its port is
dropped as one whose tag is not in service.

BIST
----

A write of CONTROL[0] starts the same drain. When an image and a BIST start
are both waiting, the image is applied first. BIST then runs March C- over
both SRAMs of every partition (up w0, up r0 w1, up r1 w0, down r0 w1, down r1
w0, up r0, with solid data) at one operation per core cycle, 1,280 operations
in all, and dispatch resumes when every partition reports done. STATUS[1] is
high from the start's arrival in the core until then. The run ends within
2,048 core cycles of the end of its drain. BIST leaves the SRAMs' contents
undefined, which does no harm, because the queues are empty.

A partition fails when any read of either of its two SRAMs differs from the
value that March C- expects. Each partition has one fail bit, STATUS[8 + p],
so a result does not say which of the two SRAMs failed, and STATUS[3] is the
OR of the eight bits. A run that fails ends like a run that passes: STATUS[2]
rises, STATUS[1] falls and dispatch resumes. The block keeps using a failed
SRAM, and the fail bits stay set until CONTROL[1] or the next start clears
them.


Shared addresses and resources
==============================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - two messages of one line, one on each channel, dispatched in the same
       cycle
     - both lookups go to one bank, and lane 0 (channel 0) is looked up
       first. With one home, channel 0's message issues first. With two
       homes, the order is free.
   * - messages of one line from one home
     - they reach the engine in lookup order, which is dispatch order with
       channel 0 first within a cycle. The dispatch order of a channel's
       messages is the order of its credit pulses.
   * - messages of one line from two homes (on one channel or two)
     - the order at the owner is free. Each message issues once, and no two
       are at the engine at the same time.
   * - messages of one line whose homes differ from the owner
     - each migrates to the owner's queue and counts in MIGRATE of its home.
       Its lookup counts in CONFLICT of the line's bank.
   * - lookup and release on one table entry in one cycle
     - the entry's count is updated once, as count plus one minus one. The
       entry stays allocated and the lookup hits it.
   * - release of a line's last message while a lookup of the line waits
       in the bank's FIFO
     - the entry is freed, and the waiting lookup misses and allocates the
       line again with its own home as owner
   * - append and completion of one line in one cycle
     - the new message sees the completion. When the completed message was
       the line's last one in the queue, the new message is ready at once.
   * - completion and arrival at one queue index in one cycle
     - cannot happen, because an index freed by a completion is free only
       from the next cycle
   * - both channels want the last credit of one bank (FIFO place or table
       entry) or the last free slot of one home
     - the channel that lost the previous such conflict wins, and channel 0
       wins the first after a core reset. The loser waits and keeps its
       order.
   * - several homes want the last free entry of one owner's queue
     - each owner passes a turn round-robin over the homes with a message
       waiting for it, resting on each until that home is granted, whatever
       its other messages wait for, and skipping the homes with none. It
       keeps its last free entry for the turn's home. When entries free one at a time, at most seven
       entries go to other homes before a waiting home's turn. When several
       are free at once, the others go to the homes that request, in
       round-robin order from the turn. A home that holds the turns of
       several owners with space offers its older message first, except
       that a message at a full engine whose entry has just freed goes
       ahead of the others (next row).
   * - a message for an engine that holds 128 messages, counting those in
       its queue and those issued and not yet completed
     - the message waits in its home's staging slot, and messages for other
       engines pass it. With 127 held it enters the queue at once. The first
       completion taken from that engine frees one entry, and the message is
       then offered with the freed tag, 7 cycles after the completion's edge
       (the issue register loads then, as in section Latency and throughput)
       when no other message waits for that engine and the message is ready
       in its home's staging slot at that edge, whatever else its home
       holds and whichever turns its other messages hold. A home sends one
       such offer per cycle, oldest message first, so the one exception is
       a home whose messages wait alone at two full engines that complete
       at the same edge. Its younger message for them is then offered at
       8 cycles. An offer delayed in this way goes in age order with the
       home's offers for later completions (*Donnerel-AHS specification*,
       section Partition).
   * - completion whose tag is not in service (never issued, issued but not
       yet taken, taken at the same edge, or already completed)
     - dropped with no release and no credit. STATUS[16 + e] is set and
       CPL_ERROR[e] counts one. ``cpl_ready`` stays high.
   * - completion repeated after its tag was issued again
     - not detectable. It completes the new message.
   * - seed or enable write during traffic
     - the drain of the section Seed, enables and the drain
   * - BIST start during traffic
     - the same drain, then the run, then dispatch resumes
   * - BIST start while BIST is busy
     - ignored
   * - AHB access to a core register while the core is in reset
     - ERROR
   * - lookup results of several banks for one home in one cycle
     - every bank answers every home on a lane of its own, so a home takes up
       to eight results in one cycle. Their slots become ready lower bank
       first.
   * - releases from several engines to one bank in one cycle
     - the bank takes one release from every engine in every cycle and
       updates all its entries in that cycle, so releases never wait
   * - a message for a bank whose table entries are all taken
     - every lookup, a hit included, takes an entry credit at dispatch, and a
       hit returns it at its lookup. With no credit left the message waits
       at the input and holds back the later messages of its channel. The
       other channel goes on with messages for other banks.

Messages that reach the block in the same cycle on both channels and on
different lines are independent, and a message never waits for another
line's message.


Resets
======

A reset of one domain leaves the other running, and the domain that was not
reset is the source of the register image. No port takes a transfer while the
logic behind it is in reset. Both resets may be asserted at any time and are
asserted and released through a two-stage synchronizer in their own domain,
so a reset reaches the domain's registers at the second edge that samples
it. The clock of a domain
must run while its reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - core reset alone
     - fabric reset alone
   * - during the reset
     - tables, queues, slots, buffers, credits, counters, STATUS and the
       core's image copies are cleared. Counting ``core_clk`` edges from the
       first at which the synchronizer takes the reset, no credit pulses from
       the 3rd edge, ``issue_valid`` low from the 5th and ``cpl_ready`` low
       from the 6th. Every message in the block is lost. AHB accesses to
       SEED and ENABLE are served. Accesses to core registers end in ERROR,
       and so does one waiting at the assertion, unless the core answered it
       before its reset took effect. It then ends OKAY with the value from
       before the reset.
     - the fabric's copies of SEED and ENABLE return to their reset values.
       From the 4th ``fabric_clk`` edge, counted in the same way,
       ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY, and no transfer is
       taken. Core traffic goes on. A SEED or ENABLE write that overlaps the
       reset may take effect or not. SEED and ENABLE then read the old or
       the new value, never a mixture, and the core applies the same image.
   * - after the release
     - the core fetches the image from the fabric and applies it, then
       returns 8 credits per channel, one per cycle. ``cpl_ready`` rises
       within 8 core cycles of the release. When the reset cut the crossing
       of an image, the core applies that image first, and a later image
       follows with a drain of its own. A core released while the fabric is
       in reset fetches the image after the fabric's release and returns no
       credits until then.
     - the fabric reloads SEED and ENABLE from the core's latest image. If the
       core is in reset or not ready, the fabric keeps its reset values and
       the core fetches them after its own reset.
   * - an access in the first cycle after the release
     - an AHB access to a core register ends in ERROR until the core is
       ready. A completion is not taken while ``cpl_ready`` is low, and one
       taken later is dropped, because no tag is in service.
     - an AHB transfer is taken and waits (``ahb_hreadyout`` low) until the
       reload is done, then completes with the reloaded values. The reload
       takes at most 32 ``fabric_clk`` cycles while the core is ready.

Each reset must be held low for at least 8 cycles of its own clock. A core
reset that comes after the fabric's reload was answered leaves the fabric
with the reloaded image, and the core fetches it after its release.

The register image crosses between the domains as held data behind a
synchronized request and acknowledge, and the held data is not reset in
either domain. After its own reset the fabric starts no new request until
the core's acknowledge of the last one has fallen, so a reset of either
domain during a crossing leaves the other with the old or the new image.

The engines and the mesh stop must take the same core reset as the block,
because their credits and the messages they hold are lost with it.


Latency and throughput
======================

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - figure
     - limit
     - measured at the ports
   * - queue latency
     - 9 cycles at most, 8 by design
     - the edge that puts the message on ``eng<e>_issue_valid`` (E10 by
       design), less its acceptance edge E0, less 2 for the SRAM read and
       the issue register. Both are the edges at which the register behind
       the port takes its value, so a monitor that samples the ports at
       rising edges sees the message on ``eng<e>_issue_valid`` first at the
       edge after (E11) and counts from the one before. The message is alone
       in the block, its credits are free and its line has no earlier
       message. The latency run prints it as ``FIGURE queue_latency_cycles``.
   * - sustained rate
     - 200 messages per 100 cycles at least
     - accepted messages (edges with ``meshN_valid`` high, both channels)
       over the virus run's steady window, scaled to 100 cycles and rounded
       to the nearest integer. The virus run prints it as
       ``FIGURE msgs_per_100_cycles``.
   * - issue rate
     - one per cycle per engine
     - handshakes on one issue port while ``issue_ready`` stays high and
       ready messages wait
   * - completion rate
     - one per cycle per engine
     - handshakes on one completion port

The sustained rate holds when the two lines of every cycle fall in different
banks, when no home, owner or bank receives more than one message per cycle
on average over its credit loop, when the engines complete each message within the service time
that the table entries and queues cover (see *Donnerel-AHS specification*,
section Credits and buffer depths) and when the
mesh stop spends each credit within the 6 cycles given in section Mesh
channels. A home's 16 staging slots take both messages of at most 8 cycles
in a row before the first slot returns, 9 cycles after its dispatch, and a
bank's 8 FIFO places take both lookups of at most 4 cycles in a row before
the first place returns after 5 (*Donnerel-AHS specification*, section Credits
and buffer depths). A longer run into one home or bank holds back a channel
and lowers the rate. An owner takes at most one message per cycle from the
crossbar. The virus run
meets these conditions with every message migrating to an owner other than
its home. The random runs report their rate against no limit.
