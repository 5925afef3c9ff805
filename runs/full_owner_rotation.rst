Crossbar: homes passed over at a full owner, and the reset's assertion
=====================================================================

Two faults of release 1.1 were found in the RTL after its sign-off: a home's
crossbar request could keep it away from a full owner for as long as other
traffic lasted (D-8 of *Donnerel-AHS design review*), and the reset
synchronizer took an assertion through one stage (D-9). Both are mended in the
RTL, and the full run holds two new cases for D-8.

Homes at a full owner
---------------------

A home has one request register. It was reloaded only on a grant or when the
requested owner showed no space, and each owner's round-robin ranked only the
homes that requested it in that cycle. A home whose request kept losing at one
owner was therefore absent from the arbitration of every other owner. With
engine 6 full and five messages for it in every home, a stream for engine 2
from homes 7, 0, 1, 2, 3, 4 and 5 kept some homes' requests losing at engine 2
in each cycle in which engine 6's space bit rose, and those homes got none of
engine 6's freed entries until the stream stopped.

The home now gives up its held request when the space bit of another owner
rises while it holds a ready slot for that owner, and requests its oldest
such slot (commit a96ad90, ``rtl/part/ahs_staging.sv``). The registered space
bits of the last cycle are kept in the home for this, and the pick ranks the
slots of a returned owner ahead of the others. Nothing changes at the top.

The full run holds two new cases (commits b1da550 and 3bb55af):

``full_rotation``
  Engine 6 holds 128 messages, engine 2 holds one message on each of 8 lines,
  every home sends 5 messages for engine 6, and channel 1 then carries the
  stream above while engine 6 completes one message every 7, 9 and 10 cycles
  in three rounds. The tag that each waiting message takes tells which freed
  entry it got, and every home with a message waiting must get one within the
  first 8 freed entries and within 8 of its previous one.
``refill_offer``
  In each of 40 trials one message of home 1 waits alone for engine 6 while the
  stream runs, with its send time and the completion stepped against the
  stream's rotation. Its issue register must load 7 cycles after the
  completion's edge with the freed tag.

On the release RTL (commit ee9a843, with the new bench) both cases fail::

    full rotation, period 7: home 0, with 5 messages waiting for engine 6, got none of freed entries 1 to 8 (grants by home: 7 1 2 3 4 5 6 1)
    full rotation, period 10: home 2 / home 4 / home 5 ... got none of freed entries 1 to 8 (grants by home: 7 0 1 3 6 7 0 1)
    refill offer 1: the message waiting alone at home 1 loaded engine 6's issue register 8 cycles after the completion at edge 39837 (first sampled 9 edges after) with tag 1, expected 7 cycles and the freed tag 1
    refill offer: 35 of 40 waiting messages were offered 7 cycles after the completion

These lines come from a build of the bench one edit before its final commit
(a printed count that was taken out); the final commit was not run on the
release RTL. On the repaired RTL the freed entries go to the homes in turn,
7 0 1 2 3 4 5 6 five times at each of the three periods, and 40 of 40 trials
give 7 cycles. All twelve runs pass, with 200 messages per 100 cycles in the
virus run and a queue latency of 8 cycles. The bench's total simulation time
went from 17.7 s to 27.7 s.

The cases rest on one freed tag at a time, which holds because each freed
entry is taken well within a period, and take a message's lookup edge as its
credit edge plus 3, with no queue at the bank. They use engines 6 and 2 and
home 1 at seed 1 only.

Reset assertion
---------------

``ahs_reset_sync`` had ``second <= first & raw_rst_n``, so the raw reset
reached the second stage directly on assertion, and that flop drives its
domain's whole synchronous reset tree. A reset that fell inside the second
stage's setup window could leave it metastable with only the tree's setup
slack to settle. The second stage now samples the first alone (commit
5b1c3f0), and the crossing entries of both resets in ``signoff/ahs_top.toml``
name the first stage as the only destination of the raw reset.

The assertion takes one edge more. Over the 78 core resets and 275 fabric
resets of the core_reset and fabric_reset runs, counting edges from the first
after the reset falls (the bench drops the reset just after a rising edge):

================================================  ============  ==========
last edge at which it is seen                     release 1.1   now
================================================  ============  ==========
``mesh_credit`` pulse                             1             2
``issue_valid`` high                              3             4
``cpl_ready`` high                                4             5
``ahb_hreadyout`` low or ``ahb_hresp`` high       2             3
================================================  ============  ==========

The bench's core reset check allowed 4 edges, exactly the old figure, and now
allows 5 (commit 1f2b348). Its fabric check allowed 3 and still holds, now
exactly. A metastable first stage cannot be shown in simulation, so the test
of the repair is the crossings check with the new reasons, beside the two
reset runs.
