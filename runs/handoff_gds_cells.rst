The top's GDS with one copy of each cell
========================================

The top's GDS step reads the top's DEF, clears the cells that came from LEF,
and then reads the kit's three cell GDS files and the partition's
``6_final.gds``. KLayout joins cells of the same name when it reads them, and
the partition's GDS carries its own copies of every kit cell that it uses and
of the vias that its DEF made. Each of those cells therefore held its shapes
twice in release 1.0's top GDS: 228 kit cells, and 8 vias that the top's DEF
makes under the same names (``VIA_VIA12`` to ``VIA_VIA56`` and three arrays).
The copies lay on each other, so DRC and LVS saw the same layout, but a
hand-off GDS holds each cell once.

Fix
---

The partition's GDS now passes through ``flow/common/gds_block_cells.py``
before the merge (``mk/top.mk``, ``build/ahs_top/ahs_part_cells.gds``). Every
cell that the kit's GDS defines is left out of that copy as a ghost cell,
which stays referenced but is not written, so the merge binds it to the
kit's own copy, which it has read first. The partition's 13 vias are renamed
under the partition (``ahs_part_VIA_VIA12`` and so on), since the top's DEF
makes vias of the same names. The kit's GDS files are the ones that the top's
flow lists in ``GDS_FILES``.

``flow/common/gds_contents.py`` counted doubled cells and passed. It now
compares every kit cell of a level's GDS with the kit's GDS and every cell of
a partition with the partition's own GDS, and fails on any difference,
naming the cells that hold every shape twice. A plain search for repeated
shapes would not do, because 57 of the kit's own cells hold some shapes twice
(``AND2x4_ASAP7_75t_L`` holds 16 of its boxes twice in the kit's GDS).

Before and after
----------------

Both files were written from the layouts of the ``make signoff`` run of
commit ccb89f8, which are those of release 1.0. The new one was written by
the changed GDS step alone, with no other stage redone.

==========================================  ==================  ==================
top GDS                                     release 1.0 merge   new merge
==========================================  ==================  ==================
cells                                       293                 301
shapes in all cells                         1,088,268           1,061,112
shapes of the top cell                      604,527             604,527
instances in the top cell                   898,771             898,771
bytes                                       140,620,648         142,335,034
kit cells with the kit's shapes             40 of 268           268 of 268
partition cells with its own GDS's shapes   6 of 14             14 of 14
GDS check                                   FAIL (236 cells)    PASS
==========================================  ==================  ==================

The new file holds 8 more cells (the partition's renamed vias beside the
top's) and 27,156 fewer shapes. It is larger by 1.7 MB because each of the
partition's via references now names the longer cell. The check's lines::

    release 1.0 merge
    GDS ahs_top: 268 kit cells, 40 with the kit's shapes
    GDS ahs_part: 401233 shapes and 514759 instances of 242 cells, 401233 shapes and 514759 instances in its own GDS
    GDS ahs_part: 14 cells of its own, 6 with the shapes of its GDS
    FAIL cell AO211x2_ASAP7_75t_SL holds every shape of the kit twice
    ...
    FAIL and 216 more
    GDS ahs_top: FAIL

    new merge
    GDS ahs_top: 268 kit cells, 268 with the kit's shapes
    GDS ahs_part: 401233 shapes and 514759 instances of 242 cells, 401233 shapes and 514759 instances in its own GDS
    GDS ahs_part: 14 cells of its own, 14 with the shapes of its GDS
    GDS ahs_top: PASS

The partition's own GDS passes unchanged (228 kit cells, each with the kit's
shapes). The layout checks' bad inputs (``make checks-layout-fails``, in CI)
now include a small GDS with one kit cell placed twice, written by
``tests/cases/gds_kit_doubled.py``: read once, the check passes it, and with
the kit's GDS read a second time on top of it, the check fails it with
``FAIL cell INVx1_ASAP7_75t_R holds every shape of the kit twice``.

The sign-off command's lvs, levels and drc checks passed on the new top GDS
on that build (``--only lvs,levels`` and ``--only drc``, 7 of 7, 1 of 1 and 3
of 3 items). The drc check drew the same 274 windows as the ccb89f8 run and
found the same 366,926 markers in 15 stock rules, which it does not judge, so
removing the doubled shapes changed no marker. The whole runs of both levels
are in the release 1.0.1 record.
