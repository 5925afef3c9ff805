Protocol models
===============

The hazard protocol is checked by two Murphi models before the RTL is
trusted. The message model (``model/ahs_messages.m``) treats every unit as a
process whose steps are atomic and every return path as a message with any
delay. The pipeline model (``model/ahs_pipeline.m``) is one rule per core
clock cycle, with the registers, tables and bypasses of the microarchitecture
specification and nothing else. Both are explicit-state models for rumur. ``make
model`` generates the verifiers, compiles them with ``cc -O2 -mcx16`` and runs
them with four threads (``MODEL_THREADS``) under ``build/model``. It fails if
rumur is missing or if either model reports an error. The models are not run
in CI.

Size
----

Both models use the smallest block in which requests collide. Two entries
per bank are the minimum. With one entry, the entry credit that a lookup
needs is held by the line itself, so no second lookup can reach the bank
while the line is in flight and no lookup ever hits.

================================  ==================  ==================
item                              messages            pipeline
================================  ==================  ==================
lines                             2                   2
partitions (home, bank, engine)   2                   2
channels                          2                   2
table entries per bank            2                   2
bank FIFO places                  1                   1
staging slots per home            2                   2
wait-queue entries per engine     2                   2
mesh buffer places per channel    1                   1
messages per run                  3                   3
changes per run                   one enable mask     one seed
stale completions per run         one per engine      one, engine 0
engine issue stalls               any                 none
================================  ==================  ==================

The seed is reduced to two bank maps. Seed 0 places both lines in bank 0,
where they compete for its two entries, and seed 1 places line l in bank l.
The message model keeps seed 0 and changes the enable mask once, from both
engines enabled to engine 1 disabled, which stands for any disabled engine.
The pipeline model keeps both engines and changes the seed, so that a line
moves between banks. The home is the message's source field remapped by the
enable mask. A message is its identifier, line and source, and the checker
compares these at the engine with what was accepted.

The pipeline model has further cuts to stay within five minutes. Both engines
hold ``issue_ready`` high, so the skid path of the issue port is not
exercised (completions can still be held back for any time). Channel 1 sends
line l only with source l, while channel 0 sends any line with any source.
The seed write arrives in a cycle without a new mesh message.

Checks
------

Every receiving step checks that its state expects the message. A lookup
result for a slot that is not waiting, a release for an entry that no message
holds, a slot or credit returned twice, a write to a full FIFO, queue or ready
list, and a miss that finds no free entry are errors. In addition both models
check the following.

==================  ======================================================
property            check
==================  ======================================================
ownership           a line has at most one table entry in all banks; every
                    queued message sits in the queue of its entry's owner;
                    every owner is an enabled engine (messages model)
data                a message is issued exactly once, with the identifier,
                    line and source it was accepted with
order               same-line messages of one home issue in lookup order;
                    lookups of one channel reach each bank in acceptance
                    order
mutual exclusion    at most one message of a line is at the engines, from
                    the handover until the engine presents its completion
counts and credits  an entry's count equals the messages that hold it plus
                    releases in flight; entry, FIFO, slot and queue credits
                    are conserved
channel priority    a channel never loses two conflicts in a row (pipeline)
seed drain          the seed is applied only on an empty block (pipeline)
deadlock            every run that can no longer move has drained
==================  ======================================================

Deadlock freedom is checked on runs of finite length. Each run has a budget
of messages, one image and one stale completion per engine, so every run
ends. In the message model no rule is always enabled and the verifier reports
any state without an enabled rule (stuck detection), while a drained block
keeps one idle rule. In the pipeline model the clock rule always fires, so a
block that cannot move repeats its state, which the verifier reports
(stuttering detection), while a drained block toggles a marker bit.

Results
-------

=========  ===========  ===========  ========  ==========
model      states       rules fired  run time  result
=========  ===========  ===========  ========  ==========
messages   5,736,816    29,434,640   158 s     no error
pipeline   2,223,354    8,341,756    117 s     no error
=========  ===========  ===========  ========  ==========

Run times are the verifiers' own wall-clock figures with four threads on a
shared 15-core machine. The whole ``make model``, with generation and
compilation, took 362 s.
Larger forms were stopped at five minutes without an error: the message model
with four messages per run and a seed change (more than 11.6 million states),
and the pipeline model with engine stalls, or with channel 1 free to send any
source (4.6 to 4.8 million states in 303 to 314 s).

To show that the checks can fail, the following changes were run as mutants
and reverted. Each was found.

============================================  =========  ==========================================  ===========
change                                        model      first error                                 states
============================================  =========  ==========================================  ===========
enable mask applied without the drain         messages   line owned by a disabled engine             4,379
new message ready at once, chain ignored      messages   two messages of one line at the engines     302,050
entry freed when a release meets a hit        pipeline   entry count differs from its messages       234,096
crossbar grant without a queue credit         pipeline   queue credit counter underflows             516,434
fixed channel priority                        pipeline   a channel loses two conflicts in a row      13,974
============================================  =========  ==========================================  ===========

Findings
--------

Stale completion in the issue cycle
  The specification as first written captures a completion and tests in the
  next cycle that its entry is valid and in service. The issue handshake
  sets the in-service bit at the same edge that captures the completion. A
  stale completion that an engine presents in the cycle in which the same
  tag is handed over therefore passes the test. The entry is freed while the
  engine holds the message, the next message of the line is woken and
  reaches the engine while the first is still there, and the real completion
  is later dropped as an error or frees a reused tag. Both models found it,
  the message model after 42,523 states (2 s) and the pipeline model after
  752,009 states (65 s on two threads). Setting ``CPL_CHECK_AT_CAPTURE`` to
  false in either model reproduces it. The fix tests the in-service bit
  twice: when the completion is captured, against the bits before that
  cycle's handshake and excluding an entry freed in the same cycle, and
  again when it is processed. A completion passes only if both tests pass.
  Both models pass with the fix (the results above). The replay is
  ``tests/cases/model_stale_completion.txt``.

The mutant runs give two further directed tests,
``tests/cases/model_mask_drain.txt`` and
``tests/cases/model_channel_priority.txt``. They exercise the drain and the
channel priority as specified.

Decisions
---------

The specification left the following open, and the models fix them as
stated here. The RTL must follow the same choices.

* A completion is stale if its engine does not hold the tag in the cycle in
  which it presents it. This includes the cycle of the tag's handover.
* "The tail is completed in this same cycle" in the chain append means a
  completion that passes the in-service tests and frees the tail. A dropped
  completion of the tail must not make the new message ready.
* A queue entry freed by a completion is free for allocation from the next
  cycle. The appending message never links behind an entry freed in its own
  cycle.
* The crossbar's space hint (``mig_out_space``) is the credit counter of the
  previous cycle. A home that holds a request whose owner shows no space
  picks again, and a grant in the same cycle takes precedence.
* Credit returns (``disp_free_*``, ``lkq_pop``, ``lkq_entry_credit``,
  ``mig_in_credit``) are registered once in the partition and counted by
  the dispatcher or crossbar at the following edge. A second register at
  the top, which the specification allows, was not modelled.
* A release (``rel_out_*``) is registered in the queue and applied by the
  bank in the next cycle.
* A new image stops dispatch from the cycle after it is captured. The drain
  compares the registered credit counters, which already include a dispatch
  of the capture cycle.
* The issue path is a read register and an output register. The ready list
  is popped when the read register is empty or moves to the output in the
  same cycle.
* Across homes the order of one line is free and is not checked.

Not modelled
------------

The models leave out core and fabric resets, the AHB-Lite registers and their
clock crossing, BIST, the conflict and migration counters, the nine-cycle
latency bound, the SRAM contents and scan. The mesh credit loop has one place
per channel, and the bank FIFO one place. The message model does not change
the seed and the pipeline model does not change the enable mask. The
pipeline model does not stall the issue ports and sends stale completions
only on engine 0, which stands for either engine by symmetry. Its crossbar
is a round-robin over the homes' requests, without the turns, the waiting
reports and the entry kept for the turn, so it checks the queue credits and
not the wait bounds of the arbitration.

Starvation is checked only as the conflict rule. A channel whose head needs
two resources that the other channel takes in turn, never both free in one
cycle, can wait without a conflict being counted. This needs traffic timed
against the credit returns and is not covered by any model.
