The core_reset run's order check
================================

The testbench checks that each home issues messages of one line in the order
in which they were dispatched. Two messages of one channel are ordered by
acceptance; messages of the two channels by the edges of their dispatches,
which the bench takes from the channels' credit pulses. The core_reset run
failed on this check where the block was right: at seed 10 in the two-state
simulator on the bench of commit c15056d, and at 4 of 12 seeds on a
registered crossbar grant (runs/ahs_top_registered_grant.rst).

Cause
-----

*Donnerel-AHS interface*, section Mesh channels: after a core reset the block
returns 8 credits on each channel, one per cycle, and then one credit for each
message that it dispatches, at the edge after the dispatch. A mesh stop may
send from the first credit, so dispatches start while initial credits are
still owed. The block then returns each dispatch's credit at the next edge and
pays the owed initial credits in the cycles without a dispatch; with both
channels sending, the pulses run unbroken, and a channel's ninth and later
pulses come after the dispatches that they stand for, by the initial credits
still owed. The old check took every pulse after the eighth as the edge of a
dispatch, so a channel whose credits still lagged looked as if it had
dispatched later than it did. At seed 10 this put id 1023 of channel 1 after
id 1024 of channel 0, and engine 0's correct issue of 1024 first failed::

    line 33094450a1: id 1024 (channel 0, home 0, accepted at edge 591) issued
    before id 1023 (channel 1, accepted at edge 590) of the same home, which
    was dispatched first

Fix
---

Commit 900fc19 (tb/ahs_tb.sv, tb/ahs_tb_model_pkg.sv). A channel's pulses
count as dispatch edges again only from an edge without a pulse, or from an
edge by which every message accepted before it has had its pulse; both mean
that no initial credit is owed any more. Until then a pulse gives only the
latest edge at which its message can have been dispatched, and the earliest
follows from the message's acceptance and the channel's order. Messages of the
two channels are ordered only where these windows do not overlap. Commit
8950c77 leads each channel with four messages of one line and one home from
the first credit of the third reset, while initial credits are still owed, so
that an order fault inside the window is exercised at every seed.

A probe run showed the window at seed 10: a display added where the fixed
check (applied to the bench of c15056d) finds a channel's pulses matching its
dispatches again printed edge 57 for both channels after the power-up reset,
edge 785 after the first core reset and 1257 after the second. Ids 1023 and
1024, accepted at edges 590 and 591, lie inside the window after the first
core reset, where the old check read lagging pulses as dispatch edges. The
probe is not in the repository.

The old failing cases
---------------------

Both are kept as patches in ``tests/cases/`` and were applied to clean
checkouts:

- ``core_reset_earlier_bench.patch``: the fix, applied to the bench of commit
  c15056d with that commit's own RTL;
- ``core_reset_registered_grant.patch``: the registered grant of the
  migration crossbar, with the bench's latency figures moved to 9 and 8, for
  the current tree. Applied to commit 07b8c20 it runs with the old check,
  applied to commit 4b02b5d with the fixed one.

Core reset runs, ``+test=core_reset +seed=N``:

====================================  ==============  ===================  =====================================
tree                                   simulator       seeds                result
====================================  ==============  ===================  =====================================
c15056d, old check                     two-state       1 to 400             397 pass; 10, 221, 357 fail
c15056d with the fix                   two-state       1 to 400             400 pass
c15056d, old check                     four-state      10                   pass
c15056d with the fix                   four-state      10                   pass
registered grant, old check (07b8c20)  two-state       1 to 12              8 pass; 1, 4, 7, 8 fail
registered grant, fixed check          two-state       1 to 400             400 pass
registered grant, fixed check          four-state      1 to 400             400 pass
====================================  ==============  ===================  =====================================

Every failure of the old check is the same message, for two messages of one
home on different channels accepted one to four edges apart shortly after a
core reset: at seeds 221 and 357 ids 1290 before 1289 (accepted at 724 and
723) and 1266 before 1263 (712 and 710); on the registered grant at seeds 1,
4, 7 and 8 ids 969 before 966, 1134 before 1127, 1001 before 992 and 1112
before 1109. The fixed check passes on all of them and at every other seed
run, so none of them was a fault of the registered grant; the change stays
left out for the reasons of runs/ahs_top_registered_grant.rst.

A bad input
-----------

``tests/cases/core_reset_order_swap.patch`` makes channel 1 of the mesh
receive unit swap two messages of one line and one home after a core reset.
On commit 4b02b5d with it applied, the core_reset run failed at every seed
from 1 to 12 in both simulators, with the order check's message, for example
at seed 1::

    two-state:  line af246a69ab: id 1803 (channel 1, home 6, accepted at edge
                2005) issued before id 1801 (channel 1, accepted at edge 2004)
                of the same home, which was ...
    four-state: line 3291f0bc0a: id 867 (channel 1, home 3, accepted at edge
                511) issued before id 865 (channel 1, accepted at edge 511) of
                the same home, which was dispatched first

The sign-off command's bench check failed on it too (16 of 17 items, the
core_reset run), and in the four-state simulator the fabric_reset run
failed as well.

The fixed bench over 400 seeds
------------------------------

On a clean checkout of commit 4b02b5d, the core_reset run passed at every seed
from 1 to 400 in both simulators: 400 of 400 in the two-state simulator and
400 of 400 in the four-state simulator. No seed failed, so there is nothing
to diagnose.

Commands
--------

The two-state runs use the binary that the sign-off command builds::

    signoff run signoff/ahs_top.toml --only lock,design,bench --out $OUT
    $OUT/bench/obj/bench +verilator+seed+1 +test=core_reset +seed=N +period_ns=1.111

started from the checkout, as in ``$OUT/bench/run.test=core_reset.log.cmd``.
The four-state runs::

    make BUILD=$BUILD bench-four-state
    make BUILD=$BUILD bench-four-state-run RUN='+test=core_reset +seed=N' LOG=$BUILD/N.log

Commit c15056d has no ``bench-four-state`` target; its four-state run used the
same simulator command with the file list of its ``designs/ahs_top.json``. A
run passes when the simulator exits with 0 and the bench prints
``BENCH PASS`` and no ``BENCH FAIL``.
