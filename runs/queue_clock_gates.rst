Partition: clock gates on the wait queue's chains and ready places
===================================================================

The power breakdown of release 1.0.1 (``runs/power_breakdown.rst``) found
4,308 registers of the partition on the ungated core clock, drawing 4.62 mW at
their clock pins, and 4.55 mW of that in cycles in which their output did not
change. The largest group were the per-line chains of the wait queue
(``entry_tag``, ``is_tail``, ``has_next`` and ``next_index``, 2,176 flops,
2.35 mW), which change in 0.11% of cycles, followed by the ready places
(``ready_place``, 896 flops). Both are written only at an arrival (a chain
entry is taken or linked behind a tail) or at a completion that wakes the next
message (a ready place is pushed).

Change
------

Commit 792f625 clocks both through ``ahs_clock_gate``, one gate for each group
of eight entries (16 gates for the chains, 16 for the ready places):

- a chain group's gate opens when the registered arrival (``in_valid``) finds
  the lowest free entry or a matching tail in the group, which is exactly the
  set of cycles in which one of its entries is written;
- a ready group's gate opens when the registered arrival or completion
  (``in_valid``, ``cpl_held``) meets a write pointer in the group. The push
  count itself comes too late in the cycle for the gate's setup, so the
  enable is a superset of the writes.

The registers keep their write conditions behind the gate, so a gate that
opens without a write changes nothing. Groups of eight keep the gate count
at 32 and the enables shallow.

The locked testbench passed with the change (``signoff run
signoff/ahs_part.toml --only lock,design,bench``, 3 of 3 checks, the bench at
the top level with all eight partitions: 200 messages per 100 cycles, queue
latency 8 cycles). Synthesis gave 30,788 cells against 30,590, the 32 gates and
their enables. The whole sign-off run of release 1.1 judges the rest.

Figures
-------

Sign-off runs of the partition (``--only power,slack,clocks,electrical``) on
layouts of the same flow, before and after the gates alone:

======================================  ===========  ==========
figure                                  release      gates
                                        1.0.1        (792f625)
======================================  ===========  ==========
virus power (``power_mw``)              24.49 mW     20.23 mW
clock power (``clock_power_mw``)        2.27 mW      1.17 mW
sequential power                        5.49 mW      2.26 mW
setup, sign-off                         +22.3 ps     +24.3 ps
hold, sign-off                          +13.8 ps     +14.1 ps
cells in the layout                     35,340       35,520
======================================  ===========  ==========

The power figures count each SRAM at its Liberty power plus 2.0 mW, as the
sign-off command does (``runs/power_breakdown.rst``), so the 4.26 mW saved
is 29% of the 14.51 mW that the partition draws with 2.0 mW for each SRAM.
