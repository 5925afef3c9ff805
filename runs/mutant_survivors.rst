Mutant survivors
================

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic at each level, and passes when the testbench catches 26
and 14 of them. Both levels pass, but each leaves survivors, which were only
argued about in the landing check records. This record takes every survivor
of the current draw either to a run that kills it, to a proof that it changes
no port, or to an open entry with its reason.

Mutant runs
-----------

Both levels ran on commit b3a352e with two cores each::

    signoff run signoff/ahs_top.toml -D build=build -j 2 --only lock,design,bench,mutants --out build/signoff/mut_top
    signoff run signoff/ahs_part.toml -D build=build -j 2 --only lock,design,bench,mutants --out build/signoff/mut_part

=========  ============  ================  ==========  ==================  ========
Level      Caught (all)  Caught (control)  Equivalent  Survivors           Time (s)
=========  ============  ================  ==========  ==================  ========
ahs_top    29 of 30      19 of 20          107         8, 99               2,015
ahs_part   27 of 30      18 of 20          20, 93      4, 23, 27, 90, 95   986
=========  ============  ================  ==========  ==================  ========

"Equivalent" names the mutants that the command proved itself and replaced.
Top mutant 9, which an earlier draw left alive, is now the reload condition of
the AHB-Lite registers (``rtl/top/ahs_ahb_regs.sv:279``) and is caught by the
``core_reset`` run. The partition's mutants are judged through the top
testbench, in the partition instances ``ahs_tb.dut.u_part0`` to ``u_part7``, as
the command reports (``tested through a level above``).

Survivors
---------

=========  ===================================  ==========================================================  ==============================
Mutant     Place                                Change                                                      Verdict
=========  ===================================  ==========================================================  ==============================
top 8      ``rtl/top/ahs_core_regs.sv:63``      ``chan_kind[1]`` read as 1 in the image-written strobe       killed by the registers run
top 99     ``rtl/top/ahs_dispatcher.sv:386``    drain ignores ``crossbar_idle`` and the slot maps            argued equal, proof open
part 4     ``rtl/part/ahs_bist.sv:117``         BIST write enable held high in read operations              changes the SRAM pins, open
part 23    ``rtl/part/ahs_bank.sv:88``          fifo place written when nothing is pushed                   argued equal, proof open
part 27    ``rtl/part/ahs_queue.sv:219``        bit 7 of the ready count never set                           argued equal, proof open
part 90    ``rtl/part/ahs_queue.sv:169``        an arrival no longer holds the entry's in-service bit        argued equal, proof open
part 95    ``rtl/part/ahs_bist.sv:92``          BIST fail cleared in every cycle without a start            changes ``bist_fail``, open
=========  ===================================  ==========================================================  ==============================

None of the seven was proved equal. Every attempt to prove one equal ended
without an answer. Top 8 changes the ports and is now killed by the registers
run, part 4 changes the SRAM pins, and part 95 a port, but only with a faulty
memory.

Method
------

Each mutant is written as a patch, ``tests/cases/mutant_LEVEL_NUMBER.patch``,
that makes the same change to the RTL text as the command's mutant makes to
its netlist. ``make mutant-equal-NAME`` applies it to a copy of ``rtl/`` under
``build/mutants/NAME``, synthesizes the copy, and checks the netlist against
the original RTL sequentially from reset: both designs start with the resets
held for 8 cycles and are compared at every port and at the SRAM pins in every
later cycle, with ``scan_en`` and ``test_mode`` held at 0. Registers are not
paired, so a mutant that changes a next state only in states that no input
sequence reaches proves equal. Registers that no reset sets power up alike in
both designs, and a clock gate counts as the load enable of its registers. The
settings are described in ``tools/README.rst``. Only exit 0 counts as a proof,
1 is a difference with its trace, and 2 is no answer. ``make mutant-proofs``
runs every proof that is expected to pass, and ``make mutant-differences``
every case that is expected to differ. The check counts two frames of its
trace per core cycle, and the resets are released at frame 16.

The proof fails on a bad input. Partition mutant 101 (``ahs_bank.sv:300``,
``lkq_pop`` inverted) is caught by the ``smoke`` run, and its proof ends as
expected::

    mutant part_101: exit 1, expected 1, 150 s: Verdict: NOT-EQUIVALENT (exit 1)
    Found difference for PO: lkq_pop (index 0)

A partition's inputs are free in the proof, whereas in the block they come
from the dispatcher and the crossbar, which never send a lookup without a fifo
credit or a message without a queue credit. Two proofs without that rule found
differences that only such overflows reach (part 23 and part 90 below). The
proofs of the partition therefore run on ``ahs_part_credit_rules``
(``tests/cases``), which passes a lookup only into a free place of the bank's
eight and a delivery only against one of the queue's 128 entries. It counts a
pop or a returned credit in the cycle it leaves the partition, a cycle or more
before the top can use it again, so it refuses no input sequence of the top.

Each proof ran alone on one core, with a budget of 1,200 s unless the table
says otherwise.

==========  =================================  ====  ========  ===============================================
Mutant      Command                            Exit  Time (s)  Result
==========  =================================  ====  ========  ===============================================
part 101    ``make mutant-differ-part_101``    1     150       difference at ``lkq_pop`` in frame 17, as expected
part 4      ``make mutant-differ-part_4``      1     674       difference at ``wen_in`` of both SRAMs, frame 276
                                                               (budget 900 s)
part 23     ``make mutant-equal-part_23``      2     1,163     no relation between the registers found
part 27     ``make mutant-equal-part_27``      2     1,154     no relation between the registers found
part 90     ``make mutant-equal-part_90``      2     1,179     no relation between the registers found
top 8       ``make mutant-differ-top_8``       2     1,004     no trace and no proof, partitions as boxes
top 99      ``make mutant-equal-top_99``       2     1,192     41,155 compare points not decided
top 99      the same, budget 5,400 s, 2 cores  2     5,396     budget used up, no relation between the
                                                               registers found
part 23     the same, budget 10,800 s          2     8,689     no relation between the registers found
part 27     the same, budget 10,800 s          2     8,176     no relation between the registers found
part 90     the same, budget 10,800 s          2     9,264     no relation between the registers found
==========  =================================  ====  ========  ===============================================

Top 8
-----

``image_written`` should mark only an image write (``chan_kind`` 2). With bit 1
read as 1, a register read (``chan_kind`` 0, ``REG_READ``) decodes as an image
write too. The strobe only restarts the dispatcher's ``image_age``, which must
reach 2 before an image is applied, so a STATUS or counter read served while an
image waits for its drain delays the apply by up to two cycles when the drain
ends within two cycles of that read. An image written with the block empty is
not affected, because a register read cannot follow the image write that
closely through the request and acknowledge channel.

This changes the ports. The earlier records called it a register write; it is
a register read. A sequence from reset that shows it, with ENABLE at 0xFF:

1. After the 8 initial credits on ``mesh0_credit``, send message A on mesh 0
   and take it on its engine's issue port, but hold its completion.
2. Write SEED with its current value. STATUS[0] rises and dispatch stops.
3. Send message B on mesh 0. It waits at the input, since dispatch is stopped.
4. Read STATUS over AHB-Lite, repeatedly.
5. Complete A. The drain ends a fixed number of core cycles after the
   completion handshake, the image is applied and B is dispatched.

In the original design the interval from A's completion handshake to B's
credit pulse on ``mesh0_credit`` is the same whatever the reads do. In the
mutant it grows by one or two cycles whenever a STATUS read is served in the
core in the two cycles before the drain ends. Sweeping the completion over
eight consecutive core cycles against the read's data phase hits that window.
STATUS[0] falls later by the same amount. *Donnerel-AHS interface*, section
Seed, enables and the drain, gives no cycle count from the end of the drain to
the resume, so a test that kills this mutant must hold the interval to a
figure that the interface does not yet state.

The check at the top with the partitions as boxes found neither a trace nor a
proof in 1,004 s. The whole top, at 268,000 cells, was not tried for this
mutant.

The interface now states that register reads have no effect on dispatch, on
the drain or on when an image is applied (*Donnerel-AHS interface*, section
Seed, enables and the drain), and the registers run checks it. It holds one
message at its engine, writes SEED with its current value, sends a second
message behind it, and completes the first at a chosen edge, once without
reads and then 20 times while STATUS is read back to back, with the
completion moved one core edge further each time. The interval from the
completion to the second message's credit pulse must equal the one measured
without reads, and the 20 edges must span the period of the read train (17
core cycles at the 1.111 ns clock). On the design every interval is 7 cycles
in both simulators, for seeds 1 to 7 and at clock periods of 1.0 and 1.25 ns
as well. With the patch ``tests/cases/mutant_top_8.patch`` applied to a copy
of the checkout, the registers run fails in the four-state simulator with::

    ERROR: tb/ahs_tb.sv:247: drain resume: with STATUS read back to back and the completion at offset 4, the next message's credit pulse came 9 cycles after the completion, 7 without reads
    ERROR: tb/ahs_tb.sv:247: drain resume: with STATUS read back to back and the completion at offset 5, the next message's credit pulse came 8 cycles after the completion, 7 without reads
    +test=registers: BENCH FAIL

and the sign-off command's bench check on that copy fails on the same run
(``FAIL bench 16 of 17 items passed``) with the offset-4 line, the other eleven
runs passing. No other check of the bench fired on the mutant.

Top 99
------

The drain waits for every credit to be home: the crossbar's queue credits
(``crossbar_idle``), the slot maps and every bank's fifo and entry credits. The
mutant drops the first two. A message holds an entry credit from its dispatch
to its lookup, and its table entry from the lookup to its release, and the
entry credit of that entry comes back only when the entry is freed. So while
any message is between dispatch and release, some bank's entry credits are not
all home. A slot returns at the crossbar grant, long before the release. The
queue credit returns to the crossbar the cycle after the completion, with the
release, and reaches the credit counter one edge later, while the entry credit
needs the release lane, the bank's release register, the free, the result
register and the west end's return register. Entry credits all home therefore
imply ``crossbar_idle`` and full slot maps in every state reached from reset,
and the mutant would change no port.

The proof needs that whole chain and so runs on the flat top (267,967 cells
and 65,345 registers after synthesis). It gave no answer in 1,192 s, with
41,155 compare points left open, among them the SRAM read addresses of
``u_part1``, which the mutant does not touch. The whole top is too large for
the check to relate its registers in that time. A second proof with a budget
of 5,400 s on two cores (``make mutant-equal-top_99 MUTANT_PROVE_SECONDS=5400
MUTANT_CORES=2``) ended the same way after 5,396 s, exit 2, without finding a
relation between the registers of the two designs, so a longer budget alone
does not reach this proof.

Part 4
------

In a BIST read operation the mutant also writes the element's write value to
the address being read, and the next operation writes the same value there.
With the project's memory model BIST still passes, so the testbench sees
nothing. The check finds the difference at the SRAM pins: ``wen_in`` of both
SRAMs differs in frame 276, the first read of the second March element, 130
cycles after a start that the trace holds from reset on. A memory that
corrupts a read during a write would fail BIST here, so the mutant is left to
the BIST run with a faulty SRAM model that the testbench is gaining.

Part 23
-------

The bank writes a fifo place whenever its write pointer selects it, also when
no lookup is pushed. The place under the write pointer is free, or, with seven
places taken, it is the head that is read and freed at the same edge. Every
place the bank reads was written by a push after the mutant's last write to
it, so the stored lookups that are read are the same, as long as the fifo
never holds more than its eight lookups.

Run by hand without the credit rule, the same check found a difference at
``lkr_home[2]`` in frame 71. Its trace gives the bank two lookups in most cycles and holds more
than 8 lookups that were not popped from frame 54 on, up to 15. That overflow
is outside the dispatcher's credits. With the rule, the proof gave no
answer in 1,722 s (unreset registers free in each design), 1,158 s (unreset
registers alike) and 1,163 s (clock gates as enables). The relation it needs
holds only for the occupied places, which the check did not find.

Part 27
-------

``ready_count`` counts ready entries that have not been launched. A launch
happens whenever the count is not zero and at most two messages are between
the SRAM read and the engine, so 128 ready entries would need the whole queue
ready with none in the issue pipeline, and the count stops at 125 while the
engine holds ``issue_ready`` low. Bit 7 is then never set, and the mutant is
equal under the queue credit. A delivery without a credit into a full queue
can push the ready list past 128. With the rule, the proof gave no answer in
1,154 s, since the bound of 125 rests on every entry of the queue at once. The
mutant is also left to the full-queue run that the testbench is gaining.

Part 90
-------

The mutant lets a completion or an issue handshake change ``in_service`` of an
entry that an arrival takes in the same cycle. An arrival takes only a free
entry, and a completion is good only for a valid entry, so the completion case
cannot occur. The handshake case needs the issue register's tag to name a free
entry, but an entry stays valid from its arrival until the completion that
follows its handshake, so it cannot occur either while the queue never
receives a message without a credit.

Without the credit rule, the check found a difference at ``evt_cpl_error`` in
frame 572. Its trace delivers about 150 messages to the queue and returns no
credit, so messages arrive at a full queue, which the crossbar never allows.
With the rule, the proof gave no answer in 1,179 s. The invariant that every tag in the ready
list, the read stage, the skid places and the issue register names a valid
entry is beyond what the check found.

Part 95
-------

The mutant clears ``bist_fail`` in every cycle without a start, so a failed run
reads as passed. With a healthy memory ``bist_fail`` is always low and the
testbench sees nothing. A difference needs a failing read and the end of a
whole March C- run, more than 1,280 cycles after the start, which is far beyond
the depth the check reaches, so no proof was run. It is left to the BIST run
with a faulty SRAM model.

Not checked
-----------

No survivor was proved equal, so the arguments for top 99 and parts 23, 27
and 90 are still arguments. Two smaller proofs, run by hand with a budget of
900 s on one core, gave no answer either: part 23 on the table bank alone
(7,555 cells) under the fifo credit, in 843 s, and part 90 on the wait queue
alone (16,466 cells) under the queue credit, in 815 s. Their wrappers are not
kept. Longer budgets gave no answer either: 5,400 s for top 99, and 10,800 s on
one core each for parts 23, 27 and 90 (``make mutant-equal-part_N
MUTANT_PROVE_SECONDS=10800``, the three side by side on the frozen RTL), whose search for a relation between the registers
gave up after 8,176 to 9,264 s. Hints to the check that name the occupied
places were not tried. Top 8 ran before the job counted clock gates
as enables, with the gates compared at their pins. The check did not reach its
counterexample, which the registers run's drain-resume case now shows in
simulation (section Top 8). Mutant 95 was not run at all.


The release 1.0 runs
--------------------

The sign-off runs of the release (``runs/release_1_0.rst``, commit 453b0ec)
drew the same mutants. The partition's survivors were 23, 27 and 90 in both
the run of ``make signoff`` and the release run. The top's were 8 and 99 in
the run of ``make signoff``, and 8, 99 and 107 in its release run (18 of 20
control mutants caught, against 70% asked). Top mutant 107
(``rtl/part/ahs_queue.sv:211``: ``ready_place[p]`` is written only when
``ready_pushes`` is not zero and ``ready_write`` selects ``p``; the mutant
never writes it) is in a partition's queue, reached through the top's bench.
The command's own attempt to prove the survivors equal was killed in both top
runs (exit -9); in the run of ``make signoff`` it had first
proved one control mutant equal and replaced it, which the release run could
not do. Mutant 107 was not analysed or written as a patch.

The run on commit ccb89f8
-------------------------

The run of ``make signoff`` on commit ccb89f8 (``runs/release_1_0.rst``), whose
registers run holds the drain-resume case, drew the same mutants. The top
caught 30 of 30 and 19 of 20: mutant 8 was caught by ``test=registers``, and
the command proved mutant 107 equal itself and replaced it, as in the run of
commit b3a352e, so 99 is the top's only survivor. The partition caught 28 of
30 and 19 of 20, with 20 and 93 proved equal by the command and 23, 27 and 90
surviving, as before.

