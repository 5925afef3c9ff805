==========================
Donnerel-AHS design review
==========================

The plan was reviewed from the requirements and the plan alone, before any
design work. Every finding below was shown with a failing case and the plan
was changed as stated. Findings DR-1 to DR-16 come from that review, and
DR-17 to DR-21 from a second reading of the plan against the requirements. D-1
to D-6 are faults that the project found itself, recorded in the same form: D-1
to D-4 while fixing the microarchitecture, D-5 in the placed timing of the
first layout, D-6 in the pipeline model, D-7 while checking an open
question of the review below against the RTL, D-8 and D-9 after release
1.1, in directed cases of the migration crossbar and in the reset
synchronizer's RTL, and D-10 after release 1.4, in a directed case of the
crossbar. DR-22 to DR-26 come from an
independent review of the two changes made after the first layout, the spine
register stage of D-5 and the partitions' clock trunk. It read the
requirements and the specification's sections on the operation, the pipeline,
the top-level units, the credit loops, clocking with the trunk and the timing
budgets, and the interface's sections on resets and on latency, and no RTL,
run record or row of this table. Each of its findings was then checked
against the design. The same review worked the slot, FIFO, table entry and
queue credit loops with the stage, a lookup and a release of one line meeting
across it, a core reset with messages inside it, the latency bound, and hold
at both corners, and found that they hold. Serious findings break function,
throughput or a limit of the specification, and minor ones cost margin or
robustness.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Channels 0 and 1 carry messages with one home and different banks.
       Both lookup results reach the home in one cycle over one response
       path, and one is lost. Serializing such pairs caps the rate at 1.875
       per cycle.
     - serious
     - one response lane per channel into every home and two staging writes
       per cycle, since widened to one lane per bank by D-1
     - hazard, virus (rate figure)
   * - DR-2
     - An entry with count 1 gets a hit and a release in one cycle. If the
       release wins, the entry frees while the hit's message travels and the
       line gets a second owner. If the hit wins, the count leaks.
     - serious
     - one update per entry per cycle, count plus hit minus release, freeing
       the entry and returning its credit only at zero
     - pipeline model, hazard
   * - DR-3
     - Channel 0 streams to one bank. With a fixed priority channel 1's head
       for that bank loses every cycle and its whole channel waits without
       bound.
     - serious
     - the loser of a conflict wins the next one
     - hotbank (bound on channel 1's wait)
   * - DR-4
     - Clearing an engine's enable in traffic leaves lines owned by that
       engine that never end.
     - minor
     - enable changes take the same drain as the seed (DR-8)
     - registers (enable change in traffic)
   * - DR-5
     - A repeated or stale completion frees a free queue entry and releases
       a count that no message holds. Two messages later share an index and
       a line gets two owners.
     - serious
     - an in-service bit per entry. Such a completion is dropped without a
       release and sets a sticky error bit and a count. Engines and mesh stop
       share the core reset.
     - badcpl
   * - DR-6
     - After a core reset alone the core's seed and enables are reset values
       while AHB reads the old ones, and a counter read pending at the reset
       hangs the fabric.
     - serious
     - the domain not reset is the source of the image. The core fetches it
       before returning credits, the fabric reloads from the core after its
       own reset, and a core access pending at a core reset ends in ERROR.
     - core_reset, fabric_reset (each with an access in the first cycle after
       the reset)
   * - DR-7
     - A queue with one free entry gets a local write and a crossbar
       delivery in one cycle. One message is lost and its line never frees.
     - serious
     - every message passes the crossbar, the diagonal for a local one, and
       each output holds the credits of its queue's free entries
     - full (a queue with all 128 entries in service, whose next message
       waits until a completion frees one entry and then takes its tag)
   * - DR-8
     - A lookup dispatched under the old seed allocates after the switch, and
       the line then lives in two banks.
     - serious
     - stop, wait until every credit is home and every bank is empty, and
       apply seed and mask together. A mask of all zeros gets ERROR and is
       not written.
     - registers (seed and mask writes in traffic, drain end under register
       reads), pipeline model
   * - DR-9
     - A core reset with no traffic leaves gated entry registers unreset, so
       a table keeps stale lines that the dispatcher's credits do not count.
     - serious
     - every clock gate is held open while its domain's reset is asserted
     - core_reset from a loaded state, four-state reset simulation
   * - DR-10
     - Chains that cross between the core and fabric trees in shift, and
       ``scan_en`` held at 1 in the flow's SDC, leave shift hold unrepaired.
     - minor
     - each top chain in one domain, ``scan_en`` free in the flow's SDC, no
       chain ending on a synchronizer's first stage
     - scan shift simulation, shift-mode hold at sign-off
   * - DR-11
     - At 0.12 um2 per instance the partition had no room for its scan flops
       at 0.36 um2 and sat near 66% utilization.
     - serious
     - the partition is sized from flops at 0.365 um2 and other cells at
       0.085 um2, with 10 to 20% for the tree and repair
     - utilization at first placement (floorplan check in CI,
       ``runs/ahs_part_floorplan.rst``)
   * - DR-12
     - One lookup per bank per cycle with a stalling head gives 1.875
       messages per cycle with random lines.
     - serious
     - a lookup FIFO with credits in front of each bank. The rate run draws
       each cycle's two lines from different banks.
     - virus (rate figure), random (seeds 1 and 2, reported rate)
   * - DR-13
     - With VDD and VSS bumps alternating on a 50 um pitch each bump feeds
       twice the area assumed, and the top grid alone drops 2.0 to 4.6%
       against a 1.8% share.
     - serious
     - 2.1% for the top and 0.3% for a partition, dense M8 and M9 straps,
       each bump feeding over its pad, M8 and M9 resistance set in the flow,
       a first IR map at the floorplan
     - IR map at the floorplan, sign-off IR at both levels
   * - DR-14
     - The SRAM's Liberty charges 1.345 pJ per clock edge on two clocks,
       about 5 mW each, and the 2.0 mW setting adds to it.
     - serious
     - power and IR runs use a run-time copy of the Liberty without power
       tables, and count 2.0 mW per SRAM
     - power report's macro figure at sign-off
   * - DR-15
     - A clock root at the west end adds about 270 ps of insertion to every
       sink, and the derate on it.
     - minor
     - clock pins on the south edge between ``u_part1`` and ``u_part2``,
       mux at the middle of the spine
     - insertion and skew at the clock tree stage
   * - DR-16
     - A narrow channel between the two SRAMs gets no taps and no room for
       about 50 ps of hold buffering on each input.
     - minor
     - the channel is at least 14 um wide, and the wrapper ties the write
       mask
     - placement check in CI, hold at FF at sign-off
   * - D-1
     - With a FIFO ahead of each bank the lookup latency varies. Channel 0
       sends a line of a busy bank and, three cycles later, a line of an idle
       bank, both with home 1. Both results reach home 1 on channel 0's lane
       in one cycle, and one is lost.
     - serious
     - every bank's result goes to every home on its own lane, eight lanes
       per home, and a home marks up to eight slots ready per cycle
     - random (seeds 1 and 2), hotbank, pipeline model
   * - D-2
     - A home that moves to another owner whenever its request loses can be
       absent each time the owner's round-robin pointer reaches it, so its
       message waits without bound.
     - serious
     - each owner's turn rests on each home that reports a message for it
       until that home is granted, whatever it requests, and skips the
       other homes, and the turn's home wins. The turn reaches a waiting
       home in the cycle after its message counts or after at most seven
       others with a message, and a home with
       the turn at an owner with space is granted there in the next cycle,
       plus one cycle for each of its older messages that holds a turn
       elsewhere and at most one per other owner ahead of each of these for
       the freed entries owed to it (D-10). A losing request is held while
       its owner has space and no other owner gives the home its turn.
     - full (offers of a home whose messages wait at an owner with space
       while it follows another owner's freed entries), hotbank
   * - D-3
     - With the ready order taken from arrival, a ready message waits behind
       an earlier one whose line's predecessor is still at the engine, so
       independent messages do not pass it.
     - serious
     - the ready list is ordered by the time an entry became ready, which is
       its arrival, or the completion of its predecessor
     - hazard, random (seeds 1 and 2)
   * - D-4
     - With the home choosing the slot on dispatch, the lookup that left in
       the same cycle cannot name it, and results that return out of order
       from different banks cannot be matched.
     - serious
     - the dispatcher chooses the slot from its free-slot map, and the slot
       index travels with the lookup and returns with the result
     - random (seeds 1 and 2), hotbank
   * - D-5
     - In placed timing of the first layout the dispatch and lookup lanes
       took about 890 ps from the dispatcher at the west end to the far
       partitions, against about 280 ps of budget
       (``runs/ahs_top_floorplan.rst``, run 3).
     - serious
     - a spine register stage (``u_spine_stage``) on the dispatch and lookup
       lanes spends one of the two spare cycles. The queue latency is 8 of
       the 9 cycles allowed, and the slot and FIFO credit loops grow by one
       cycle, still covered by 16 slots and 8 places.
     - latency, placed timing of the top
   * - D-6
     - The pipeline model presents a stale completion in the cycle in which
       its tag is handed to the engine with a new message. The in-service
       bit is set at that edge, so the completion passes one cycle later and
       frees the message at the engine, and the line's next message issues
       while the first is still there.
     - serious
     - the completion is marked stale at capture and dropped, with the
       error bit and count, like any completion whose tag is not in service
     - badcpl (replays the model's counterexample), both protocol models
   * - DR-17
     - Two banks answer lookups of one home in the same cycle when a lookup
       waits a cycle in its bank's FIFO behind another channel's. The plan's
       two response lanes per home carry only one of them, nothing may stall
       after dispatch, so the other is lost and its line hangs.
     - serious
     - already built by D-1: every bank answers every home on its own lane
     - hazard (thirty groups in which two or three banks answer one home in
       one cycle)
   * - DR-18
     - All engines complete messages of lines in one bank at once, so up to
       eight releases a cycle reach a bank that the plan lets take one. The
       plan bounds neither the backlog nor the buffer, and a lost release
       never frees its entry.
     - serious
     - a bank takes one release lane from every queue and updates every
       entry in the same cycle, so releases never wait and need no ready
     - hotbank (eight completions a cycle to bank 0 from all engines)
   * - DR-19
     - The plan counts table entries both as dispatcher credits and as
       credits returned at a free. If each lookup takes one and only a free
       returns it, a hit leaks a credit and a drain never ends. If none is
       taken, a miss in a full bank cannot allocate.
     - serious
     - every lookup takes an entry credit at dispatch, and a hit returns it
       at its lookup. A message whose bank has no entry credit waits before
       dispatch.
     - full (same-line pairs with drains, and a full bank that holds a new
       line at the input)
   * - DR-20
     - A reset of one domain clears the data that the other domain is about
       to capture behind a synchronized request, so the core can take a
       mixture of the old mask and the reset value.
     - serious
     - the crossing data registers have no reset in either direction. After
       its reset the fabric, which owns the request, starts no new one until
       it has waited seven cycles and sees the core's acknowledge low.
     - fabric_reset (271 resets swept across an ENABLE write), core_reset
       (sweeps across a counter read and the fabric's reload)
   * - DR-21
     - In a capture cycle between scan shifts, registers of the core tree take
       data from the fabric tree on the same ``scan_clk`` edge. The functional
       mode treats the two clocks as asynchronous and the shift mode held
       ``scan_en`` high, so no analysis checked hold on these paths.
     - serious
     - the shift mode's sign-off constraints leave ``scan_en`` free, so shift
       and capture paths are both timed on ``scan_clk``. The flow's
       constraints already time them and repair their hold.
     - shift mode sign-off timing of the top, flat timing in shift mode
   * - DR-22
     - The spine shares of section Timing budgets add up to the whole
       1,078 ps, each counted from the mean clock arrival of its own level.
       The 5% OCV on the separate clock branches of the top and a partition
       (about 40 ps at SS by the measured arrivals) and their lead or lag are
       budgeted nowhere, so a bank's credit return whose two halves each met
       their share would miss setup by about 53 ps.
     - serious
     - the specification states that the shares are targets for each
       level's own closure and that the whole path is held by the top's
       sign-off through the partitions' views and by flat timing. The
       partition's SDC and sign-off configuration hold its shares as port
       delays, all but the crossbar's deliveries, which keep 208 ps against
       198 (section Timing budgets). The shares were not cut.
     - flat timing (fails on the late path of ``flat_heavy_wire``), the top's
       sign-off slack
   * - DR-23
     - The interface counted port delays from the clock pin, while the top's
       registers, the mesh port registers among them, are balanced behind
       the partitions' insertion (429 to 437 ps at SS against the planned
       200 ps). Read that way, the mesh credit output misses its 391 ps by
       about 150 ps. The constraints and the integration notes count from the
       mean arrival at the port registers.
     - serious
     - the interface's section Port timing now counts from the clock at the
       port registers, and the specification gives the measured insertion,
       the credit output's margin and the hold repair on that reference. The
       integration notes give the insertion that the chip balances.
     - the sign-off command's port register skew item and flat timing's
       port register check (fails on ``flat_port_skew``)
   * - DR-24
     - The interface promised the rate to a mesh stop that turns each credit
       into a message within 8 cycles. A mesh stop that sends 8 cycles after
       it sees the pulse makes the credit loop 11 cycles, and the 8 credits
       then carry 145 messages per 100 cycles on two channels against the
       limit of 200.
     - serious
     - the interface gives the allowance in edges: a message accepted at
       most 6 cycles after the edge that samples the credit pulse that paid
       for it, which is the 4 spare cycles of the mesh loop in section Credits
       and buffer depths
     - virus (its stream is sent again with the mesh stop at 6 cycles of
       turnaround and must keep 200 messages per 100 cycles, and fails at 7)
   * - DR-25
     - The clock trunk section named a 30 ps lead of the top's registers and
       only the launch from the top into a partition as the hold pair. On
       the routed layouts the lead is 13.9 ps at SS and -5.5 ps at FF, and at
       FF the clocks of a partition flop launching into a top register differ
       by up to 27.9 ps, against 17.4 ps the other way.
     - minor
     - the specification gives the lead per corner as measured and names
       hold in both directions at FF. Hold is met at +13.4 ps at FF.
     - flat timing hold at FF, the top's sign-off hold slack
   * - DR-26
     - The latency figure took the acceptance edge as the edge that samples
       ``meshN_valid`` and the issue edge as the first edge at which the
       message is on ``eng<e>_issue_valid``. A monitor that samples both ports
       at rising edges sees the issue at E11 and prints 9, and a design that
       spent the spare cycle would print 10 against the bound of 9.
     - minor
     - the interface names both as the edges that load the register behind
       the port, so a monitor that samples at rising edges counts the issue
       from the edge before the one at which it first sees it
     - latency (prints 8 and fails on any other value)
   * - D-7
     - The credit table counted a missed line's entry credit as 14 + S cycles
       and a queue credit as 6 + S. The completion is captured in an input
       register and the release and the queue credit leave one edge later,
       and the bank registers releases at its port, so the loops are 15 + S
       and 7 + S, and 24 entries and 128 queue entries hold the rate while S
       is at most 81 and 121 cycles, not 82 and 122. The FIFO loop is 5
       cycles, not 6, since the decision counts a return beside the credit
       register.
     - minor
     - the specification derives each loop edge by edge from the RTL's
       registers, with the corrected bounds
     - virus (engines serve within 64 cycles, inside both bounds). No run
       sits at a bound.
   * - D-8
     - A home presents one request per cycle, and an owner that ranks only
       the homes requesting it passes over every home whose request is
       elsewhere when its pointer reaches it. A home that held a losing
       request for engine 2 lost each entry that a full engine 6 freed. A
       home that left its request for engine 2 at each entry freed by engine
       6 was absent each time engine 2's pointer reached it, for as long as
       engine 6 kept freeing entries. Of two full owners that free an entry in
       the same cycle, the one whose message was younger passed the home
       over.
     - serious
     - the turn of D-2. An owner's last free entry is kept for the turn's
       home while that home has a message for it, so when entries free one at
       a time at most seven entries go to other homes before a waiting home's
       turn, at either of two owners that free together, and a home requests
       a slot whose owner gives it a turn before any other. The turn skips
       homes with no message for the owner, so a home alone with one holds
       it from the cycle after its message counts, and its message keeps the
       7-cycle offer whatever else the home requests (D-10, *Donnerel-AHS
       specification*, section Partition)
     - full (rounds of eight grants at a full owner under a stream elsewhere,
       the 7-cycle offer for 40 completions, two full owners freeing
       together, the 7-cycle offer of a home that also streams to another
       engine)
   * - D-9
     - The reset synchronizer's second stage took the raw reset on
       assertion (``second <= first & raw``), so a reset that fell inside
       that flop's setup window could leave it metastable with only the reset
       tree's slack to settle. The top's registers and the eight partitions'
       reset registers could then take the reset one edge apart, and the
       core's held answer to the fabric could load once more after its
       acknowledge was reset.
     - serious
     - both stages sample in turn on assertion as on release, so the reset
       tree is driven from a flop whose input is the first stage alone. The
       assertion takes one more edge (*Donnerel-AHS interface*, section
       Resets).
     - crossings (the reset entries' reasons), core_reset and fabric_reset
   * - D-10
     - A home requested its oldest slot among those whose owners gave it
       the turn. A message alone at a full engine 6 waited behind an older
       message of its home for engine 3, whose turn reached the home in the
       cycle in which engine 6's space rose, and behind one for engine 2
       whose turn came a cycle later. It was offered 8 or 9 cycles after
       the completion in 21 to 26 of 60 trials, where the interface gives 7.
     - serious
     - an owner whose space rises while its turn names a home owes that
       home the freed entry, and the home requests owed entries before
       every turn, oldest slot first, one per cycle, and each owner at most
       once between two of its other requests. When two full owners
       complete at the same edge, the younger message is offered one cycle
       later (*Donnerel-AHS specification*, section Partition)
     - full (the 7-cycle offer of a home whose older messages hold turns at
       two other owners)
