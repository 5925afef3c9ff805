Release 1.0
===========

Release 1.0 is the design of commit 453b0ec. This record gives the run of
``make signoff`` whose figures the README, ``runs/signoff.csv`` and the other
records quote, and the release runs of the sign-off command on the same build.

The run
-------

On a clean checkout of commit 453b0ec, with a fresh build folder and an empty
``HOME``::

    SIGNOFF_JOBS=8 SIGNOFF_RECORD="ahs_part ahs_top" make signoff

It started at 13:59 and ended at 16:21 (2 h 22 min), with exit status 0. Its step lines::

    PASS part_layout (271 s)
    PASS ahs_part_signoff (2551 s)
    PASS part_virus_ir (4 s)
    PASS top_layout (968 s)
    PASS ahs_top_signoff (4413 s)
    PASS top_virus_ir (11 s)
    PASS virus_hot_spots (9 s)
    PASS handoff (94 s)
    PASS flat_timing (148 s)
    PASS layout_targets (4 s)
    PASS gate_checks (41 s)
    11 passed, 0 failed

The two sign-off verdicts::

    SIGNOFF PASS ahs_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ahs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's lock item was not applicable in this run, since the clean
checkout had no locked limits beside it when the partition's run started; they
were put beside it before the top's run, whose lock item passed (2 of 2), and
``signoff lock`` passed on the same checkout. The records of the two levels
are ``runs/ahs_part_signoff.rst`` and ``runs/ahs_top_signoff.rst``; the drop
maps and hot spots of the run are in ``runs/ir_hot_spots.rst``, the repair
buffers in ``runs/repair_buffers.rst`` and the further drc draws in
``runs/drc_coverage.rst``.

Figures
-------

=====================================================  ====================================
figure                                                 release 1.0
=====================================================  ====================================
partition sign-off setup and hold                      +22.3 ps, +13.8 ps
top sign-off setup and hold (partitions by views)      +42.7 ps, +8.8 ps
flat setup at SS, both modes                           +26.4 ps (func), +5,238.3 ps (shift)
flat hold at FF                                        +13.4 ps (func), +10.5 ps (shift)
partition drop at the virus power                      0.160% VDD, 0.143% VSS (24.49 mW)
top drop at the virus power                            1.619% VDD, 1.550% VSS (214.7 mW)
drop at 1.25 times the power, both levels              0.200% + 2.023% = 2.22% (limit 3%)
die                                                    11,678 um2 and 134,779 um2
cells                                                  35,340 (partition), 32,872 (top)
mutants caught, all and control                        28/30, 19/20 (part); 29/30, 19/20 (top)
gate-level runs                                        24 of 24 at each level
=====================================================  ====================================

BIST on the final netlists
--------------------------

The gatesim check of each level runs the bench on the synthesized and the
final netlists from three random starts and from all ones. On the final
netlists, ``final/test=registers`` runs BIST three times with every SRAM
healthy and needs it to pass in all eight partitions, and
``final/test=latency,sram_fault=coupling,stuck1,decoder,stuck0`` ends with BIST
on SRAMs with injected faults and needs it to fail in all eight
(``runs/bench_bist_fault_full_queue.rst``). Both items passed at both levels.

The release runs
----------------

``signoff run signoff/LEVEL.toml -D build=build -j N --release --out
build/signoff/release_LEVEL`` on the same checkout and build, with the
release bars, under which nothing may be open:

=========  =====  ===========================================================  ========
level      -j     verdict                                                      time
=========  =====  ===========================================================  ========
ahs_part   6      SIGNOFF PASS ahs_part: 29 passed; not applicable: frozen,     about
                  antenna, rebuilt, levels, faults                             50 min
ahs_top    3      SIGNOFF PASS ahs_top: 30 passed; not applicable: frozen,      3 h 0 min
                  antenna, rebuilt, faults
=========  =====  ===========================================================  ========

Both release runs passed their lock items (2 of 2) and their record items,
which compared this run's figures with the rows of ``runs/signoff.csv`` that
the run above wrote (19 of 19 for the partition, 20 of 20 for the top). Their
mutant checks drew as the run above did and passed: the partition 28 of 30 and
19 of 20 (survivors 23, 27 and 90), the top 29 of 30 and 18 of 20 (survivors
8, 99 and 107). Top mutant 107 (``rtl/part/ahs_queue.sv:211``, the ready
place written on no push) survived here because the command's own attempt to
prove the survivors equal was killed (exit -9); in the run above the same
attempt proved one control mutant equal and replaced it. It is listed in
``runs/mutant_survivors.rst``.

The first release run of the partition, started at 14:48 with four cores
beside the top's release run, the top's sign-off, further drc draws and the
CI run, was ended by the kernel for want of memory at about 15:15, with no
verdict; the kernel's log names a python3 process of about 7.6 GB and, within
the next four minutes, two synthesis processes of 10 to 11 GB. The top's
mutant checks in the run above and in its release run both note a synthesis
killed (exit -9). The run was started again at 17:11 with six cores and
ended as above. A second drc draw of the top (``runs/drc_coverage.rst``) was
stopped then to leave memory to it.

CI
--

``bash .ci/run`` on a clean clone of commit d4d3025, which holds the release
design and the records up to the hot spots, passed its 12 steps in 23.4
minutes, with an empty ``HOME`` and the machine loaded by the release runs.
On a clean clone of commit 7bb1d81, which adds the remaining records and the
README, it passed its 12 steps again in 22.3 minutes, the function checks of
the partition (690 s) and the top (1,337 s) among them. The commit that
follows changes only this record and the README.


The run on commit ccb89f8
-------------------------

Commit ccb89f8 adds to the release design the fix of the stamps' shared
temporary file (commit a047854, ``runs/landing_check.rst``) and the
drain-resume case of the registers run (``runs/mutant_survivors.rst``,
section Top 8), and changes nothing else that the flow or the sign-off
command reads. The same command ran on a clean checkout of it, with a fresh
build folder, an empty ``HOME`` and the locked limits beside the checkout, so
that the lock item applied at both levels. It started at 22:25 and ended at
23:40 (1 h 14 min) with exit status 0. Beside it ran three equivalence
proofs on one core each, drc draws of the partition on one core each (three,
then four, then two at a time, from 22:33), and from 23:31 a drc draw of the
top on four cores (``runs/drc_coverage.rst``)::

    PASS part_layout (143 s)
    PASS ahs_part_signoff (1379 s)
    PASS part_virus_ir (1 s)
    PASS top_layout (486 s)
    PASS ahs_top_signoff (2309 s)
    PASS top_virus_ir (6 s)
    PASS virus_hot_spots (3 s)
    PASS handoff (44 s)
    PASS flat_timing (73 s)
    PASS layout_targets (1 s)
    PASS gate_checks (19 s)
    11 passed, 0 failed

    SIGNOFF PASS ahs_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ahs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels were laid out again from the RTL, and every figure that the run
wrote to ``runs/signoff.csv`` (17 of the partition, 18 of the top) equals the
committed row, so the file came out unchanged. The flat-timing and
layout-target lines repeat the release run's to the last digit: flat setup
+26.4 ps at SS, hold +13.4 ps (func) and +10.5 ps (shift) at FF, SLVT 21.0%
at the top and 7.3% in the block, channels 8.100 um. The figures of the table
above therefore stand for this commit too.

The mutant checks differ, as the bench does:

=========  ============  ================  ==========================  ===========
level      caught (all)  caught (control)  proved equal by the command  survivors
=========  ============  ================  ==========================  ===========
ahs_part   28 of 30      19 of 20          20, 93                       23, 27, 90
ahs_top    30 of 30      19 of 20          107                          99
=========  ============  ================  ==========================  ===========

Top mutant 8 is now caught by the registers run, and top mutant 107 was
proved equal by the command's own check, as in the run of commit b3a352e.
Each step took about half as long as in the release run, which shared the
machine with the release runs and drc draws.
