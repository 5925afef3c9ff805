AHB data-phase wait states
==========================

*Donnerel-AHS interface*, section AHB-Lite port, gives the number of wait
states of each access in its data-phase table. No run counted them: a write of
ENABLE that took a second wait state before its OKAY passed every run of the
testbench in both simulators. The testbench now times every data phase at the
rising edge of ``fabric_clk`` in every run and checks it against the table.

Check
-----

=====================================================  ====================================================
transfer                                               data phase that the testbench requires
=====================================================  ====================================================
read of SEED or ENABLE, write of SEED                  no wait state, OKAY
write of ENABLE, ``hwdata[7:0]`` not zero              one wait state, then OKAY
write of ENABLE, ``hwdata[7:0]`` zero                  one wait state, then the two-cycle ERROR
ERROR for the offset, size, alignment or direction     the two-cycle ERROR with no wait state before it
read of STATUS, CONTROL or a counter, write of CONTROL at most 32 wait states while the core is ready
=====================================================  ====================================================

Three kinds of transfer are counted apart and not timed, since the interface
gives them no exact figure (section Resets, the rows after the release):

- a transfer taken in the reload after a fabric reset, which waits until the
  reload is done. The window is the 32 reload cycles and the reset
  synchronizer's two stages, counted only while the core is ready, and it
  closes early when a read of SEED or ENABLE taken in it ends OKAY, since
  that read returns the reloaded values.
- a data phase cut by a fabric reset.
- a core-register access while the core is not ready. The testbench takes
  the core as ready from the first mesh credit pulse after the release of
  ``core_rst_n`` until its next assertion, because the core returns its
  credits only after it has applied its image.

The registers run also fails when it has timed no ENABLE write with accepted
data, so the check can't pass by timing nothing.

Runs
----

Every run of the bench (``designs/ahs_top.json``) on commit e98ef82 in the
four-state simulator ended with BENCH PASS. The counts are the runs' own
``ahb timing`` lines; the zero-wait class is the first row of the table above.

=============  =========  ============  ===============  =============  =============  ================
run            zero wait  ENABLE write  ENABLE, no data  address ERROR  core, bounded  left out
=============  =========  ============  ===============  =============  =============  ================
smoke          1          0             0                0              27             1
registers      36         8             4                16             358            1
core_reset     73         29            0                0              105            104
fabric_reset   3          204           0                0              101            333
=============  =========  ============  ===============  =============  =============  ================

The other eight runs read core registers alone (27 to 327 accesses each), with
none left out. The longest answer of a core register with the core ready was
19 wait states. Most of fabric_reset's left-out transfers are its crossing
sweep, whose read after each release waits for the reload (271) and whose
ENABLE writes the reset cuts on purpose (55).

The fault
---------

With ``tests/cases/mutant_top_enable_wait.patch`` applied to a copy of the
checkout, every timed ENABLE write with accepted data fails, in the registers
run (8), core_reset (29) and fabric_reset (177), with lines such as::

    ERROR: tb/ahs_tb.sv:249: AHB write at 004 size 2: OKAY after 2 wait states (hresp 00), expected OKAY after 1 (hresp 0)

and those three runs end with BENCH FAIL. The other nine runs write no ENABLE
and pass. The testbench before the check passes all three on the same copy.
The check was also seen to fail on three broken copies of itself (an ERROR
expected after no OKAY wait for a zero-data ENABLE write, a core bound of 6
wait states, and no ENABLE write taken as accepted).

The sign-off command's two-state runs of the bench passed on the change
(``signoff run signoff/ahs_top.toml -j 4 --only lock,design,bench``: lock 3 of
3, design 14 of 14, bench 17 of 17). They print the same counts except in two
runs: registers bounds 360 core-register answers against 358, and
fabric_reset bounds 100 and leaves out 4 against 101 and 3.

Sign-off with the check
-----------------------

``SIGNOFF_JOBS=8 make signoff`` with an empty ``HOME`` on a clone of commit
b2f3862, with the locked limits beside it, passed 11 of 11 steps in 62
minutes, with SIGNOFF PASS ahs_part (29 passed) and SIGNOFF PASS ahs_top (30
passed). The build was made in a clean clone of commit ae39245 by the same
command, stopped during the top's sign-off run and continued on b2f3862; the
two commits differ only in the testbench and documents, so the layouts were
kept and both sign-off runs were made again. Both runs' record checks
matched every figure of release 1.4 (19 of 19 and 20 of 20), and flat timing
gave +2.6 ps of setup at SS and +4.9 and +4.7 ps of hold at FF, as in that
release. The sign-off command's gate-level runs of the registers run on the
top's final netlist time the same 8 ENABLE writes, 4 zero-data ENABLE writes
and 16 address ERRORs at each of their four start states, all passing.
``bash .ci/run`` on a clean clone of b2f3862 passed its 12 steps in 17
minutes; its mutant checks left the survivors of release 1.4 (top 102,
partition 27, 30, 90 and 108).

Open
----

- A write held through the reload is not timed, because its wait depends on
  the reload, so the fault's extra wait state on such a write shows in no run.
- The interface states no bound for the reload while the core is not ready,
  and nothing at the ports shows when the core is ready; the credit pulse
  stands in for it.
