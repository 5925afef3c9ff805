Landing check: layout steps and their time
==========================================

The landing check's layout stream runs ``make part-place part-equivalence
part-early part-check part-check-fails top-early`` from a clean build folder.
Before the partition's views target existed, ``top-early`` could not pass on a
clean clone, since the top's floorplan needs the partition's abstract and no
rule made it. It now builds the views, then the top's synthesis, floorplan and
placement, and runs the early sign-off on the placed top.

Times
-----

The sequence was timed on a copy of the committed tree with this flow's files,
from an empty ``build``, with the default thread counts (4 for the partition
and for the equivalence check, 8 for the top's layout). Other jobs ran on the
machine at the same time, so the figures vary by some tens of seconds.

=====================  =========  =================================================
Step                   Time (s)   Contents
=====================  =========  =================================================
``part-place``         98         synthesis 15, floorplan 32, placement 51
``part-equivalence``   15         reference and proof
``part-early``         197        early sign-off of the partition
``part-check``         12         floorplan and scan targets
``part-check-fails``   7          the bad layouts of ``tests/cases``
``top-early``          284        views 25, synthesis 9, floorplan 20, placement
                                  47, early sign-off 183
total                  613        10.2 minutes, every step passed
=====================  =========  =================================================

The two early sign-off runs take 380 s, more than half of the total, and every
step after ``part-place`` needs only the placed partition. Run side by side in
three streams after ``part-place`` (the proof and both checks in one, each
early run with its own), the same steps on a second clean copy ended after
417 s, all passing:

=====================  =========  ==========
Step                   Time (s)   Ends at (s)
=====================  =========  ==========
``part-place``         115        115
``part-equivalence``   22         137
``part-check``         15         152
``part-check-fails``   10         162
``part-early``         205        320
``top-early``          302        417
=====================  =========  ==========

Changes
-------

The four sessions of the partition's views run side by side and take 25 s
with the flow's list of libraries. A single corner's session took 18 to 25 s
alone, so one after the other they would take about a minute more. The proof's budget is 120 s instead of
600 s, so a proof that stops converging fails the landing within two minutes
rather than ten. Both early runs write under the build folder, so that builds
in other folders do not overwrite each other's reports. An early run with four
cores (``-j 4``) took 255 s against 203 s with the default, so it was left as it
is.

No check was removed. Running the top's early sign-off on its synthesized
netlist would save the top's floorplan and placement (about 70 s) but would no
longer judge the taps of the top, so the top is still placed.

Not checked
-----------

The sequence was not timed beside the landing check's function stream, which
runs the testbench and mutants at the same time and competes for the same
cores. The top's early run judged the partition by its abstract alone, since the
top's sign-off configuration does not yet name the partition's Liberty. With the
views named in a run-time copy of the configuration, the early run on the same
placed top passed in 178 s, with 19 of 19 items of ``constrained`` against 12 of
12 without the Liberty, and 26,933 timed endpoints::

    PASS  constrained  19 of 19 items passed, 174 s
            note: timed by set_max_delay alone, with no port budget: core_rst_n, fabric_rst_n

When the configuration's path to the abstract does not exist, as with a build
folder other than ``build``, the early run does not fail: it places a 10 um
stand-in for each partition and judges the rest.

A whole landing check
---------------------

``bash .ci/run`` on a fresh clone of commit 83ad32f, with a copy of the
testbench then in progress, a copy of the locked limits beside it and an empty
home, passed every step in 25.5 minutes of wall time::

    PASS function_ahs_part (634 s)
    PASS function_ahs_top (1509 s)
    PASS part_place (122 s)
    PASS top_early (466 s)
    PASS part_equivalence (26 s)
    PASS part_check (26 s)
    PASS part_check_fails (19 s)
    PASS part_early (347 s)
    8 passed, 0 failed

The top's mutant check takes most of it (1,506 s of the 1,509), so the three
streams end when it does. Its draw caught 27 of 30 mutants over all modules and
17 of 20 in control logic. Of the six survivors, three were argued, not proved,
to change no port: a clock gate not held open in reset for registers that have
no reset and are read only behind a valid bit, a drain condition that the table
credits already imply, and the image-written strobe also decoding a register
write, which only delays an apply by two cycles. Three are not reached by the
testbench: bit 0 of the seeded bank map, an age relation of two responses that
never reach home 6 in one cycle in the runs, and a credit owed during the
initial credit return. They need better tests.

The landing check of commit e237233
-----------------------------------

``bash .ci/run`` on a fresh clone of commit e237233, with the testbench's new
checks and the four-state runs, passed every step in 21.4 minutes::

    PASS function_ahs_part (546 s)
    PASS bench_four_state (38 s)
    PASS function_ahs_top (1283 s)
    PASS part_place (101 s)
    PASS top_early (322 s)
    PASS part_equivalence (19 s)
    PASS part_check (21 s)
    PASS part_check_fails (18 s)
    PASS part_early (205 s)
    9 passed, 0 failed

The top's mutant draw caught 93.3% over all modules and 95% in control logic,
the partition's 90% and 90%. Survivors and what is known of them:

=====================================================  ========================================================
Survivor                                               Status
=====================================================  ========================================================
top 8, image-written strobe decodes a register write   argued to change no port: it delays an apply by two cycles
top 9, clock gate of ``u_part7``'s queue input open    argued to change no port: the gated registers have no
only outside reset                                     reset and are read only behind a valid bit
top 99, drain ignores crossbar and slot returns        argued to change no port: table credits return last
part 4 and 95, BIST read and start conditions          reach no port with a healthy memory model
part 23, FIFO write with two pushes into a full body   the credit loop keeps the body at 4 of 7 places or fewer
part 27, ready count's bit 7 after reset               the count reaches 125 at most, 128 is needed
part 90, entry valid never set for one entry           its other branches cannot fire for a free entry
=====================================================  ========================================================

None of these was proved; the bench cannot reach the BIST's fail path with the
project's memory model, which has no fault injection.

The landing check of commit cd712b3
-----------------------------------

CI now also runs the coverage check at both levels, the layout and flat-timing
checks on their bad inputs, and the scan shift and reset runs of the placed
netlists and of their broken copies. ``bash .ci/run`` on a fresh clone of
commit cd712b3, with an empty home, passed every step in 20.7 minutes, while
two whole sign-off runs shared the machine::

    PASS function_ahs_part (1000 s)
    PASS bench_four_state (44 s)
    PASS function_ahs_top (1242 s)
    PASS part_place (154 s)
    PASS top_early (458 s)
    PASS part_equivalence (45 s)
    PASS part_check (26 s)
    PASS part_check_fails (42 s)
    PASS part_early (292 s)
    PASS checks_layout_fails (15 s)
    PASS gate_checks (64 s)
    PASS gate_checks_fail (67 s)
    12 passed, 0 failed

An earlier clone of commit cf172db failed ``top_early``: with ``scan_en`` free
in the shift mode's constraints, the early sign-off asked for its port entry
(``fail input_delay/shift: scan_en: no [[timing.port]] gives input_ns``). The
entry was added in commit cd712b3. That clone's ``function_ahs_top`` step
was stopped by hand with a sign-off run of the top that was restarted, and did
not finish, so it counts for nothing.

The landing check of commit 1ae0cad
-----------------------------------

The stages of both levels now depend on stamps of their inputs' content
(``mk/stamps.mk``), and the partition's flow runs on six threads. ``bash
.ci/run`` on a fresh clone of commit 1ae0cad, with an empty home, passed
every step in 24.6 minutes, while ``make signoff`` ran on a second clone::

    PASS function_ahs_part (833 s)
    PASS bench_four_state (42 s)
    PASS function_ahs_top (1475 s)
    PASS part_place (113 s)
    PASS top_early (609 s)
    PASS part_equivalence (26 s)
    PASS part_check (19 s)
    PASS part_check_fails (39 s)
    PASS part_early (212 s)
    PASS checks_layout_fails (14 s)
    PASS gate_checks (58 s)
    PASS gate_checks_fail (57 s)
    12 passed, 0 failed

The landing check of commit bf0a091
-----------------------------------

``bash .ci/run`` on a fresh clone of commit bf0a091, with an empty home and
nothing else running, passed every step in 20.4 minutes::

    PASS function_ahs_part (674 s)
    PASS bench_four_state (30 s)
    PASS function_ahs_top (1223 s)
    PASS part_place (88 s)
    PASS top_early (456 s)
    PASS part_equivalence (21 s)
    PASS part_check (16 s)
    PASS part_check_fails (27 s)
    PASS part_early (179 s)
    PASS checks_layout_fails (8 s)
    PASS gate_checks (45 s)
    PASS gate_checks_fail (44 s)
    12 passed, 0 failed

The landing check of commit 69b165d, which failed
-------------------------------------------------

``bash .ci/run`` on a clean clone of commit 69b165d (records only, after
7bb1d81, whose own clean clone had passed) failed four of its 12 steps, after
1,452 s::

    PASS function_ahs_part (697 s)
    PASS bench_four_state (41 s)
    PASS function_ahs_top (1446 s)
    PASS part_place (86 s)
    FAIL top_early (8 s)
        mv: cannot stat '.../build/ahs_part/flow/logs/asap7/ahs_part/base/1_synth.tmp.log': No such file or directory
        make[2]: *** [/opt/orfs/flow/Makefile:406: do-1_synth] Error 1
    ...
    failed: gate_checks gate_checks_fail part_equivalence top_early
    8 passed, 4 failed

``top_early`` ran the partition's synthesis and floorplan stage again, 8 s
after ``part_place`` had built it, beside ``part_early`` and the partition's
proof, which read the same results: the flow's log of that stage was moved
away under it, and the proof failed on the results it had been reading.
``gate_checks`` and ``gate_checks_fail`` failed for want of the top's placed
netlist that ``top_early`` did not make.

Cause: the three makes of the layout stream check the same stamps at once.
Each stamp's rule wrote the new checksums to one shared file, ``STAMP.new``,
compared it with the stamp, and moved it over the stamp when they differed.
When one make compared the file while another was writing it, it read a
difference, renamed the file over the stamp, and so dated the stamp after the
stage's results, which made that stage stale for every make. With 30 makes
started at once on one stamp of a small test makefile, 30 rebuilt its target
and 18 stopped on ``mv: cannot stat``.

Fix (commit a047854, ``mk/stamps.mk``): each make writes its checksums to a
file named by its process, removes it when it equals the stamp and renames it
over the stamp only when it differs. With the same 30 makes, none rebuilt.

The landing check of commit a047854
-----------------------------------

``bash .ci/run`` on a clean clone of commit a047854, with an empty home, no
inherited environment but ``PATH``, and three one-core drc draws of the
partition running beside it, passed every step in 20.7 minutes::

    PASS function_ahs_part (674 s)
    PASS bench_four_state (34 s)
    PASS function_ahs_top (1239 s)
    PASS part_place (85 s)
    PASS top_early (445 s)
    PASS part_equivalence (25 s)
    PASS part_check (15 s)
    PASS part_check_fails (21 s)
    PASS part_early (175 s)
    PASS checks_layout_fails (8 s)
    PASS gate_checks (42 s)
    PASS gate_checks_fail (43 s)
    12 passed, 0 failed

The landing check of commit 9d66ab6
-----------------------------------

Commit 9d66ab6 holds the drain-resume case of the registers run and the
records up to the partition's longer proofs. ``bash .ci/run`` on a clean clone
of it, with no inherited environment but ``PATH``, and with a drc draw of the
top on four cores running beside it, passed every step in 17.8 minutes::

    PASS function_ahs_part (466 s)
    PASS bench_four_state (24 s)
    PASS function_ahs_top (1068 s)
    PASS part_place (55 s)
    PASS top_early (259 s)
    PASS part_equivalence (14 s)
    PASS part_check (13 s)
    PASS part_check_fails (18 s)
    PASS part_early (92 s)
    PASS checks_layout_fails (7 s)
    PASS gate_checks (24 s)
    PASS gate_checks_fail (33 s)
    12 passed, 0 failed

The commits after it change only records, documents and the README.
