The plan's instance counts, corrected
=====================================

The specification estimated 22,000 placed instances per partition and 16,000
of the top's own, about 192,000 in all. At ``ENTRIES`` = 24, the smallest
accepted value, the partition synthesizes to 30,588 standard cells and two
SRAMs and its final layout holds 35,340 cells, and the top's final layout
holds 32,872 of its own. The design is not padded or cut to meet the
estimate. The specification keeps the estimates as its own and now states
the corrected plan with the difference by class (*Donnerel-AHS
specification*, section Instance counts).

The counts come from the build of the ``make signoff`` run of commit
ccb89f8, whose layouts are those of release 1.0: the synthesized netlists
(``build/ahs_*/synth``), the final layouts and ``make repair-classes
REPAIR_FROM=<that build>``, which ran in about a minute on one thread and wrote the
same class totals as ``runs/repair_buffers.rst`` gives for release 1.0
(14,702 added buffers at the top, 4,843 in the partition). Flops and other
cells of the synthesized netlists were counted by cell type, and flops by
unit from their instance names.

=========================================  ===========  ===========  ============
partition                                  estimate     synthesis    layout
=========================================  ===========  ===========  ============
flops (bank 1,784, staging 2,069,          7,660        7,671        7,671
queue 3,799, BIST 19)
logic, clock gates, synthesis buffers      13,900       22,917       22,826
hold buffers                               --           --           1,662
port buffers                               --           --           873
repeaters, local nets, SRAM inputs         --           --           1,369
scan_en, reset and test_mode trees         --           --           397
clock tree                                 --           --           542
total                                      22,000       30,588       35,340
=========================================  ===========  ===========  ============

=========================================  ===========  ===========  ============
top                                        estimate     synthesis    layout
=========================================  ===========  ===========  ============
flops                                      --           3,969        3,969
logic, clock gates, synthesis buffers      --           14,065       14,201
spine repeaters                            --           --           10,659
hold buffers                               --           --           1,314
port buffers                               --           --           1,354
buffers on local nets                      --           --           874
scan_en, reset and test_mode trees         --           --           271
clock tree                                 --           --           230
total                                      16,000       18,034       32,872
=========================================  ===========  ===========  ============

Before this change the README's size rows gave only the estimate against the
layout count and kept the difference as an open item. They now give the
estimate, the corrected plan and the count, and the item is closed. The
whole block holds 8 x 35,340 + 32,872 = 315,592 standard cells.

Not checked: the counts of the release 1.0.1 run are taken from the same
layouts and are expected to be equal, which the release record confirms or
corrects.
