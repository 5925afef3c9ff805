Release 1.0.1
=============

Release 1.0.1 is the design of commit 4b02b5d. It changes no RTL and no
layout stage of release 1.0 (commit 453b0ec): the top's GDS is written with
one copy of each cell, the GDS check fails on a doubled cell, the bench's
core_reset order check is fixed, the virus run sends its stream again at the
mesh stop's longest turnaround, and the specification and interface state the
review's corrections and the corrected size plan. Later commits change only
records, documents and the README.

The run
-------

On a clean checkout of commit 4b02b5d, with a fresh build folder, an empty
``HOME`` and the locked limits beside the checkout::

    SIGNOFF_JOBS=8 SIGNOFF_RECORD="ahs_part ahs_top" make signoff

It started at 09:43 and ended at 10:51 (1 h 7 min), with exit status 0. Its
step lines::

    PASS part_layout (133 s)
    PASS ahs_part_signoff (1371 s)
    PASS part_virus_ir (2 s)
    PASS top_layout (468 s)
    PASS ahs_top_signoff (1925 s)
    PASS top_virus_ir (6 s)
    PASS virus_hot_spots (3 s)
    PASS handoff (43 s)
    PASS flat_timing (72 s)
    PASS layout_targets (1 s)
    PASS gate_checks (18 s)
    11 passed, 0 failed

The two sign-off verdicts::

    SIGNOFF PASS ahs_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ahs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With the locked limits beside the checkout from the start, the partition's
lock item ran and passed (2 of 2), where release 1.0's run had it not
applicable. The figures that the run wrote to ``runs/signoff.csv`` left the
file unchanged: every one of them equals release 1.0's.

The handoff step ran the GDS check of ``flow/common/gds_contents.py`` on both
levels' hand-off GDS::

    GDS ahs_part: 228 kit cells, 228 with the kit's shapes
    GDS ahs_part: PASS
    GDS ahs_top: 268 kit cells, 268 with the kit's shapes
    GDS ahs_part: 401233 shapes and 514759 instances of 242 cells, 401233 shapes and 514759 instances in its own GDS
    GDS ahs_part: 14 cells of its own, 14 with the shapes of its GDS
    GDS ahs_top: PASS
        53084182  ahs_part/ahs_part.gds
       142335034  ahs_top/ahs_top.gds

The top's GDS has the size that runs/handoff_gds_cells.rst gives for the file
with one copy of each cell, and its lvs (7 of 7 items) and drc (3 of 3, 274
windows, 366,926 markers in rules that stock blocks break too) passed in the
top's sign-off run.

Release runs
------------

On the same build, after the run above::

    signoff run signoff/ahs_part.toml -D build=build -j 4 --release --out build/signoff/release_ahs_part
    signoff run signoff/ahs_top.toml -D build=build -j 6 --release --out build/signoff/release_ahs_top

started together at 11:37, with an empty ``HOME``::

    SIGNOFF PASS ahs_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ahs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's run ended at 12:08 (31 min), the top's at 12:16 (39 min).
Both record items passed (19 of 19 items at the partition, 20 of 20 at the top), comparing the
figures with ``runs/signoff.csv``.

Figures
-------

=====================================================  ====================================  ====================================
figure                                                 release 1.0                           release 1.0.1
=====================================================  ====================================  ====================================
partition sign-off setup and hold                      +22.3 ps, +13.8 ps                    +22.3 ps, +13.8 ps
top sign-off setup and hold (partitions by views)      +42.7 ps, +8.8 ps                     +42.7 ps, +8.8 ps
flat setup at SS, both modes                           +26.4 ps (func), +5,238.3 ps (shift)  +26.4 ps (func), +5,238.3 ps (shift)
flat hold at FF                                        +13.4 ps (func), +10.5 ps (shift)     +13.4 ps (func), +10.5 ps (shift)
partition power at the virus run                       24.49 mW                              24.488 mW
top power at the virus run                             214.7 mW                              214.72 mW
drop at 1.25 times the power, both levels              0.200% + 2.023% = 2.22%               0.20018% + 2.0234% = 2.22%
die                                                    11,678 um2 and 134,779 um2            11,678 um2 and 1.3478e+05 um2
cells at synthesis                                     30,588 and 18,034                     30,588 and 18,034
timed endpoints                                        39,352 and 31,113                     39,352 and 31,113
top GDS                                                140,620,648 bytes, cells doubled      142,335,034 bytes, each cell once
=====================================================  ====================================  ====================================

The top's die is 562.14 x 239.76 um = 134,778.7 um2; the sign-off command
prints it as 1.3478e+05, and release 1.0's records gave 134,780, corrected to
134,779.

New flat-timing lines
---------------------

Flat timing now prints the clock arrival at each partition's clock pin and at
the spine register stage (``scripts/flat_timing.tcl``). From this run,
functional mode, early to late arrival with derates::

    FLAT func slow clock unit u_spine_stage core_clk: 214 registers, insertion 437.0 to 444.3 ps, mean 438.8 ps, skew 7.3 ps
    FLAT func slow clock pin u_part0/core_clk: arrival 217.0 to 253.9 ps
    FLAT func slow clock pin u_part3/core_clk: arrival 204.6 to 239.4 ps
    FLAT func fast clock unit u_spine_stage core_clk: 214 registers, insertion 274.2 to 282.6 ps, mean 275.5 ps, skew 8.4 ps
    FLAT func fast clock pin u_part0/core_clk: arrival 145.3 to 169.3 ps
    FLAT func fast clock pin u_part3/core_clk: arrival 136.3 to 158.5 ps

The midpoints of the eight pins run from 222.0 to 235.5 ps at SS and from
147.4 to 157.3 ps at FF, the figures of the specification's section Clock
trunk.

Landing check
-------------

``bash .ci/run`` on a clean clone of commit 2769026, which differs from
4b02b5d only in records and documents, with an empty ``HOME``, passed its 12
steps in 15.8 minutes (14:28 to 14:44)::

    PASS function_ahs_part (398 s)
    PASS bench_four_state (15 s)
    PASS function_ahs_top (945 s)
    PASS part_place (49 s)
    PASS top_early (214 s)
    PASS part_equivalence (11 s)
    PASS part_check (9 s)
    PASS part_check_fails (11 s)
    PASS part_early (85 s)
    PASS checks_layout_fails (16 s)
    PASS gate_checks (22 s)
    PASS gate_checks_fail (26 s)
    12 passed, 0 failed

Open
----

The README's open list stands: the top's DRC coverage (815 of 1,368 windows
over seven draws, runs/drc_coverage.rst), the mutant survivors, the
partition's hold buffers that follow the flow's estimate, the SRAM's
typical-only view, and the port shares of the specification's timing budgets,
which leave the inter-level OCV to the top's sign-off and flat timing
(DR-22). ``signoff/pending`` is empty.
