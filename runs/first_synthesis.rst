First synthesis and the size of the table bank
==============================================

The first synthesis of each level, at SS for the 1,111 ps core clock, counted
the cells before the table bank's size was set. ``ENTRIES`` may lie between 24
and 48; the plan's figure is 22,000 placed instances per partition.

=================================================  =======  =========  ======  ===========
Build                                              ENTRIES  Cells      Flops   Area (um2)
=================================================  =======  =========  ======  ===========
partition, RVT and LVT, balanced, trial script     32       30,943     7,981   4,813.3
partition, RVT and LVT, balanced, trial script     24       29,152     --      4,557.0
partition, ``make part-synth``                     24       30,893     7,671   5,194
top's own logic, ``make top-synth``                24       17,923     3,619   2,572
=================================================  =======  =========  ======  ===========

The partition's areas include the two SRAMs' Liberty area (about 550 um2).
The flow's build reads all three thresholds and bars the flops that have no
scan twin, so its count differs from the trial's. The top's count leaves out
the eight partitions, which it reads as hardened blocks.

Both partition counts lie well above 22,000, because the specified tables and
queues hold about 7,700 flops against the plan's 5,300: 128 queue entries with
their chain state and a 128-place ready list, sixteen 96-bit staging slots,
and the bank's lines and counts. The smallest bank, 24 entries, comes nearest
the plan, so ``ENTRIES`` is 24. It still covers the table's credit loop: a line
that misses holds its entry for 14 cycles plus the engine's service time, and
24 entries keep the full rate for a service time of up to about 82 cycles.

The partition's sign-off limit is 44,000 cells, and the size check allows 1.5
times that in the synthesized netlist, so neither level is near its limit.
Placed, the partition holds 33,809 cells and the top 31,629 (placement records).
