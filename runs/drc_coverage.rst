DRC coverage: windows drawn at each level
=========================================

The drc check of the sign-off command runs the flow's deck on windows of about
10 um: on 36 of them or a fifth of the die, whichever is more, drawn anew for
each ``--seed``. The partition's die is cut into 14 x 9 windows of 9.419 x
9.840 um, the top's into 57 x 24 of 9.862 x 9.990 um. Windows that no run has
drawn are not checked.

``scripts/drc_coverage.py`` places every window that a run left in its drc
folder (``window*.gds``) on that grid, by the median of the middles of its
layers whose box is under a window and a half (wiring is clipped to the window
with a margin, while cells and an SRAM's pin shapes are not), and prints the
union over the runs and the windows that none drew. It stops when a folder has
no window or when two windows of one run fall on one place of the grid; given a
folder of no drc run it ends with ``no window of a drc run``. Its first version
placed a window by its widest such layer, which beside the SRAMs was an
unclipped SRAM pin layer, and so moved windows of column 6 one column east;
the median places them where most of their layers lie (commit 6d5c91b). Of the
partition's windows, ten lie within 0.3 um of a grid line: they are the
windows over an SRAM, whose only wiring lies on one side of it.

Partition
---------

The partition of the release 1.0 run (commit 453b0ec,
``runs/ahs_part_signoff.rst``) was drawn by that run's sign-off (seed 1) and by
``signoff run signoff/ahs_part.toml --only drc --seed N -j 1`` or ``-j 2`` for N
= 2 to 22, each with its own ``--out``. Those further draws ran on a build of
the same partition from commit 3359bc6, whose partition files are the same:
its ``6_final.def`` and ``6_final.v`` have the release run's checksums, and
KLayout's layout comparison found its GDS equal to the release run's. Every
draw passed, with no marker outside the rules that stock blocks break too::

    PASS  drc          3 of 3 items passed, 1185 s
            note: the deck ran on 36 of the die's 126 windows; --seed draws others

=======  ================  ======================
seeds    windows drawn     new in these seeds
=======  ================  ======================
1        36 of 126         36
1-4      92                56
1-7      107               15
1-10     114               7
1-13     118               4
1-16     120               2
1-19     121               1
1-22     122               1
=======  ================  ======================

Seeds 23 to 29 ran on one core each, beside other runs, on the build of the
release run itself (clean checkout of commit 453b0ec). Every one passed, in
2,846 to 3,425 s, with 23,212 to 24,620 markers in 10 or 11 of the rules that
stock blocks break too, which the command does not judge. Together they drew
one window that no earlier seed had drawn, column 7, row 1, so seeds 1 to 29
have drawn 123 of the 126 windows. Seeds 30 and 31 were running when the
machine was restarted, which also removed the build folder with the drc
folders of seeds 23 to 29, so their window lists are not kept and the figures
above are those printed by ``scripts/drc_coverage.py`` before the restart.

=======  ================  ======================
seeds    windows drawn     new in these seeds
=======  ================  ======================
1-29     123 of 126        1
=======  ================  ======================

Windows drawn by no run before seeds 23 to 29, 4 of 126:

- column 5, row 0: x 47.10 to 56.51 um, y 0.00 to 9.84 um, the south end of
  ``g_sram[0]`` and the rows west of it
- column 6, row 7: x 56.51 to 65.93 um, y 68.88 to 78.72 um
- column 7, rows 1 and 2: x 65.93 to 75.35 um, y 9.84 to 29.52 um, the
  channel between the two SRAMs and the west edge of ``g_sram[1]``

Column 7, row 1 was then drawn by seeds 23 to 29, and the other three by
seeds 30 and later on the build of commit ccb89f8 (below). On the release
build, the last eighteen draws added five windows between them, so a window is not
drawn with equal chance; where the draw favours windows is not stated by the
command and was not looked for. Seeds 7 to 10, 13, 14 and 17 to 22 ran on
one core and the others on two.

Seeds 1 to 46 on the build of commit ccb89f8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run of ``make signoff`` on commit ccb89f8 (``runs/release_1_0.rst``) laid
the partition out again and drew seed 1. Seeds 2 to 46 were then drawn on its
build, each with ``--only drc --seed N -j 1`` and its own ``--out``, up to ten
side by side. Every draw passed, in 1,076 to 1,257 s, with 22,488 to 24,945
markers in 10 to 12 of the rules that stock blocks break too and none outside
them. Seeds 1 to 29 drew the same 123 windows as on the release build and left
out the same three, which shows that a seed draws the same windows on either
build. Seeds 30 to 32 drew column 6, row 7 and column 7, row 2, and seed 46
drew column 5, row 0:

=======  ================  ======================
seeds    windows drawn     new in these seeds
=======  ================  ======================
1-29     123 of 126        (as on the release build)
1-32     125               2
1-45     125               0
1-46     126               1
=======  ================  ======================

Every window of the partition has therefore been drawn at least once on one
build and passed. ``scripts/drc_coverage.py`` on the build's GDS and the 46
drc folders prints ``drawn 126 of 126 windows``.

Top
---

The top of the release 1.0 run was drawn once, by that run's sign-off (seed 1,
4,403 s on eight cores beside the other checks): 274 of its 1,368 windows,
with no marker outside the rules that stock blocks break too. By rows of the
die, the draw leans to the spine:

=====================================  =======  ===============
rows                                   windows  drawn by seed 1
=====================================  =======  ===============
0, engine strip (south)                57       7
1 to 8, south partitions               456      38
9 to 14, spine                         342      180
15 to 22, north partitions             456      42
23, engine strip (north)               57       7
=====================================  =======  ===============

The spine rows hold the top's own cells and wires and the strip rows its
engine port buffers; rows 9 and 14 also take in the partitions' spine edges.
162 of the spine's 342 windows and 100 of the strips' 114 have not been drawn
and are unchecked. A second draw (``--seed 2``, four cores) was started
beside the release runs and stopped after eight windows, to leave memory and
cores to the release runs after the kernel had ended one of them for want of
memory (``runs/release_1_0.rst``); at
about 75 minutes of eight cores a draw, covering the spine and strips in full
would take some ten more draws.

Seed 2 then ran alone on four cores on the release build (``--only drc --seed
2 -j 4``, its own ``--out``) and passed in 8,136 s, with 356,962 markers in 14
of the rules that stock blocks break too and none outside them. Seeds 1 and 2
together drew 413 of the 1,368 windows:

=====================================  =======  ===============
rows                                   windows  seeds 1 and 2
=====================================  =======  ===============
0 and 23, engine strips                114      23
1 to 8, south partitions               456      74
9 to 14, spine                         342      242
15 to 22, north partitions             456      74
=====================================  =======  ===============

Seed 3 was running when the machine was restarted and left no result.

On the build of commit ccb89f8, whose run drew seed 1, seeds 2 to 5 were
drawn on four cores each, beside other runs, in 3,022 to 3,312 s. Seed 2 left
356,962 stock markers again and seeds 1 and 2 drew the same 413 windows as on
the release build. Every draw passed, with 351,563 to 361,134 markers for
seeds 3 to 5, in 14 or 15 rules that stock blocks break too:

=====================================  =======  ==========  ==========  ==========  ==========
rows                                   windows  seeds 1-2   seeds 1-3   seeds 1-4   seeds 1-5
=====================================  =======  ==========  ==========  ==========  ==========
0 and 23, engine strips                114      23          31          44          51
1 to 8, south partitions               456      74          110         142         174
9 to 14, spine                         342      242         276         287         301
15 to 22, north partitions             456      74          103         129         152
all                                    1,368    413         520         602         678
=====================================  =======  ==========  ==========  ==========  ==========

Seeds 6 and 7 were drawn on the same build after its top GDS was written
again with each cell once (``runs/handoff_gds_cells.rst``), which changes no
drawn shape. Each ran with three jobs, side by side, for about 50 min
(2,998 and 3,036 s) and passed, with 354,797 and 356,662 stock markers:

=====================================  =======  ==========
rows                                   windows  seeds 1-7
=====================================  =======  ==========
0 and 23, engine strips                114      63
1 to 8, south partitions               456      223
9 to 14, spine                         342      315
15 to 22, north partitions             456      214
all                                    1,368    815
=====================================  =======  ==========

After seven draws, 27 of the spine's windows (18 of them in rows 11 and 12,
the middle of the spine) and 51 of the strips' are undrawn and unchecked.
Before seeds 6 and 7, 41 of the spine's windows (26 of them in rows 11 and
12) and 63 of the strips' were undrawn. The last three
draws added 34, 11 and 14 spine windows and 7 to 13 strip windows, so covering
both would take many more draws of close to an hour of four cores each. This
stays open.

A stand-in for the undrawn windows was tried and dropped. The flow's stock
deck was run by hand on windows clipped from the partition's GDS, and it
flagged rules (ACTIVE.LUP.1, M2.A.1, M5.W.5 and others) also in windows that
the command's draws had passed, because clipping and the cells' abstracts
differ from the command's windows. A stand-in that cannot tell a drawn-clean
window from a marked one checks nothing, so it is not part of the project.

Release 1.1
-----------

The layouts of release 1.1 (``runs/release_1_1.rst``) are new, so the draws
above do not cover them. On the release run's build (clean checkout of commit
21fe365), the partition was drawn by its sign-off run and by its release run,
both seed 1 (36 of 126 windows), and the top by its sign-off run (seed 1) and
by ``signoff run signoff/ahs_top.toml --only drc --seed 2 -j 4`` with its own
``--out``, beside the two release runs, in 2,241 s. Both top draws passed,
seed 2 with 349,155 markers in 15 rules that stock blocks break too and none
outside them. ``scripts/drc_coverage.py`` on the release GDS and the two
folders prints ``drawn 417 of 1368 windows``:

=====================================  =======  ===============
rows                                   windows  seeds 1 and 2
=====================================  =======  ===============
0 and 23, engine strips                114      23
1 to 8, south partitions               456      76
9 to 14, spine                         342      243
15 to 22, north partitions             456      75
all                                    1,368    417
=====================================  =======  ===============

The other 951 windows of the top and 90 of the partition's 126 are not drawn
on the release 1.1 layouts and are unchecked.

Release 1.2
-----------

The layouts of release 1.2 (``runs/release_1_2.rst``) are new again. On the
build of its second run (clean checkout of commit 58e41e1), the partition was
drawn by its sign-off run and its release run (both seed 1) and by
``signoff run signoff/ahs_part.toml --only drc --seed N`` for N = 2 to 8,
each with its own ``--out``: seed 2 on two cores (1,669 s), seeds 3 to 8 on
one core each, side by side and beside the top's release run (2,565 to
3,031 s). Every draw passed, with 24,301 to 26,671 markers in 10 to 12 of the
rules that stock blocks break too and none outside them.
``scripts/drc_coverage.py`` on the build's GDS and the drc folders prints:

=======  ================
seeds    windows drawn
=======  ================
1-2      59 of 126
1-4      89
1-8      107
=======  ================

The other 19 windows of the partition are not drawn on the release 1.2
layout and are unchecked.

The top was drawn by its sign-off run and its release run (both seed 1) and
by ``signoff run signoff/ahs_top.toml --only drc --seed 2 -j 4`` with its own
``--out``, beside the other draws (5,093 s). Both draws passed, seed 2 with
352,467 markers in 14 rules that stock blocks break too and none outside
them. ``scripts/drc_coverage.py`` on the top's GDS and the two folders prints
``drawn 409 of 1368 windows``:

=====================================  =======  ===============
rows                                   windows  seeds 1 and 2
=====================================  =======  ===============
0 and 23, engine strips                114      24
1 to 8, south partitions               456      71
9 to 14, spine                         342      245
15 to 22, north partitions             456      69
all                                    1,368    409
=====================================  =======  ===============

The other 959 windows of the top are not drawn on the release 1.2 layout and
are unchecked.
