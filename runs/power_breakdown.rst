Both levels: power breakdown of release 1.0.1
=============================================

Release 1.0.1 (commit 4b02b5d) is signed off at both levels. Before any power
is recovered, this record splits the virus power of each level by group,
threshold, unit and clock gate. Every figure comes from the clean
``make signoff`` run of commit 90118d8, which holds the same design as the
release, and was written by ``make power-breakdown POWER_FROM=<that run's
build>``. The tables are those that the target writes to
``build/power_breakdown/part.rst`` and ``top.rst``, in 11 s for the partition
and 21 s for the top on one thread.

Method
------

The target times the final database of each level at TT, with the TT
parasitics and the virus run's activity of that level's sign-off run (the
steady window from 158 to 726 ns), and asks the timer for each cell's
internal, switching and leakage power. The same session runs a second time
with the data pins and outputs of every register stilled and the clock below
every clock gate left running, so that a register's internal power is its
clock pin's alone and each cell below a gate draws what it would draw ungated.
A register's clock pin power as run is its stilled figure scaled by its own
clock activity. The final SDC names the slow library in its driving cells,
which the first session could not read at TT, so the target takes the library
off those lines in a copy.

A clock net's switching power is charged to its driver. It is split between
the wires and the pins that it drives by their capacitance from the parasitics.
The clock network is every cell from the clock ports down to the register clock
pins, with those pins' internal power. Repair buffers take the class that
``make repair-classes`` gives them, run by the target on the same layout.
Synthesis leaves logic cells without their module's name, so such a cell takes
the unit of the named cells that its output reaches first, as the repair
classes do. Logic that reaches an SRAM pin first is counted as SRAM inputs.

Each SRAM counts 2.0 mW, as the specification takes it. The sign-off command
counts it differently. Its ``power_mw`` is the timer's total over every cell,
the SRAMs at their Liberty power included, plus the 2.0 mW of
``[power.macro_mw]`` for each SRAM, so every SRAM counts twice there:

=====================================================  ========
partition figure of the sign-off run (report.json)     mW
=====================================================  ========
internal_power_mw                                      17.066
switching_power_mw                                     3.129
leakage_power_mw                                       0.293
sum, the SRAMs' Liberty power included                 20.488
the two SRAMs in instances.tsv, at their Liberty       9.980
``[power.macro_mw]``, 2 x 2.0                          4.000
power_mw (20.488 + 4.000)                              24.488
macro_power_mw (9.980 + 4.000)                         13.980
=====================================================  ========

With 2.0 mW for each SRAM the partition draws 14.51 mW, not 24.49 mW.

Partition
---------

The re-run gives 20.496 mW over all cells against 20.488 mW in the sign-off
run's ``instances.tsv``, and no cell differs by more than 2.4 uW (an SRAM at
its Liberty). With the 4.0 mW of ``[power.macro_mw]`` added as sign-off adds
it, the total is 24.496 mW against a ``power_mw`` of 24.488 mW (+0.03%, the
target fails beyond 3%).

=============================  =====  ========  =========  =======  ======  =========
group (mW)                     cells  internal  switching  leakage  total   share (%)
=============================  =====  ========  =========  =======  ======  =========
clock buffers and inverters      542     0.788      0.000    0.000   0.788        5.4
clock gates                       52     0.018      0.000    0.000   0.018        0.1
clock wires                        -     0.000      0.342    0.000   0.342        2.4
clock pin loads                    -     0.000      1.118    0.000   1.118        7.7
register clock pins                -     4.722      0.000    0.000   4.722       32.5
clock network                      -         -          -        -   6.989       48.2
registers                       7672     0.657      0.111    0.003   0.771        5.3
combinational logic            22773     0.730      0.587    0.023   1.340        9.2
hold buffers                    1662     0.237      0.083    0.000   0.320        2.2
port buffers                     873     0.150      0.490    0.001   0.641        4.4
other repair buffers            1369     0.063      0.379    0.007   0.449        3.1
control trees                    397     0.000      0.000    0.000   0.000        0.0
SRAMs                              2         -          -        -   4.000       27.6
total                          35342     7.365      3.110    0.035  14.511      100.0
=============================  =====  ========  =========  =======  ======  =========

Clock pin loads are the switching power of the clock nets' pin capacitance,
mostly register clock pins. Port buffers are the classes at the spine and
engine ports, other repair buffers the local nets, the repeaters on nets over
60 um, the SRAM inputs and the scan paths, and control trees the scan_en, reset
and test_mode trees, which hold still in the virus run. Hold buffers in the
reset tree (4) are counted there.

Nearly half of the partition is its clock network, and two thirds of that is
the internal power of the register clock pins. Registers draw 0.77 mW apart
from their clock pins. Leakage is 0.035 mW at TT, three quarters of it in
SLVT cells:

=========  =====  =========  ============  ===========  ==========
threshold  cells  cells (%)  leakage (uW)  leakage (%)  total (mW)
=========  =====  =========  ============  ===========  ==========
SLVT        1999        5.7         26.05         74.0       0.399
LVT         3917       11.1          4.68         13.3       0.409
RVT        29424       83.3          4.45         12.6       9.702
total      35340      100.0         35.18        100.0      10.511
=========  =====  =========  ============  ===========  ==========

The per-line chains of the wait queue are held in four registers of
``ahs_queue`` for each of its 128 entries: ``entry_tag`` (the line's bank and
entry, 8 bits), ``is_tail``, ``has_next`` and ``next_index`` (7 bits), 2,176
flops in all. They are clocked in every cycle and change in 0.11% of cycles,
so they draw 2.35 mW, almost all of it at their clock pins:

==================================  =====  =========  ==========  =====  ======
unit (mW)                           cells  registers  clock pins  logic  total
==================================  =====  =========  ==========  =====  ======
u_queue chains                       2176      0.005       2.345  0.000   2.350
u_queue, the rest                   13536      0.118       1.431  0.325   1.874
u_staging                            7087      0.462       0.499  0.575   1.536
u_bank                               5865      0.186       0.425  0.345   0.957
SRAM inputs                           590      0.000       0.000  0.068   0.068
no unit reached                       845      0.000       0.001  0.026   0.027
u_bist                                218      0.000       0.021  0.002   0.022
SRAM wrappers                         128      0.000       0.000  0.000   0.000
clock tree (buffers, gates, wires)      -          -           -      -   2.267
repair buffers                          -          -           -      -   1.411
SRAMs                                   -          -           -      -   4.000
total                                   -          -           -      -  14.511
==================================  =====  =========  ==========  =====  ======

The 52 clock gates (``ahs_clock_gate`` wrappers, one ICG cell each) serve 3,364
registers. In the virus run the gated clock is off in 74.6% to 100% of cycles,
and the gates save 5.47 mW against 0.018 mW of their own:

================================  =====  =========  =======  =============  =====  =======  ======  ====
gates (uW)                        count  registers  off (%)  off range (%)  below  ungated  saved   gate
================================  =====  =========  =======  =============  =====  =======  ======  ====
u_bank.g_entry[*].u_gate.u_icg       24       1032     99.0     75.1-100.0   17.8   1733.8  1715.9   7.9
u_bank.g_place[*].u_gate.u_icg        7        329    100.0    100.0-100.0    0.0    550.4   550.4   2.2
u_bank.u_head_gate.u_icg              1         47     75.1      75.1-75.1   20.7     83.4    62.7   0.8
u_queue.g_skid[*].u_gate.u_icg        2        206    100.0    100.0-100.0    0.0    320.3   320.3   0.6
u_queue.u_output_gate.u_icg           1        103     76.5      76.5-76.5   37.9    161.2   123.4   0.8
u_staging.g_slot[*].u_gate.u_icg     16       1536     98.4     92.0-100.0   41.2   2594.8  2553.6   5.5
u_staging.u_request_gate.u_icg        1        111     74.6      74.6-74.6   47.7    187.5   139.8   0.7
total                                52       3364        -              -  165.3   5631.3  5466.0  18.4
================================  =====  =========  =======  =============  =====  =======  ======  ====

Off is the share of clock cycles in which the gated clock does not rise. Below
is the clock power of the gated wires, buffers and register clock pins as run,
ungated the same with the clock left running, and gate the gate's own internal
and leakage power. The 4,308 registers on the ungated clock draw 4.62 mW at
their clock pins, and 4.55 mW of that falls in cycles in which their output
does not change:

==============  =========  ==========  ========================  ===============
unit (mW)       registers  clock pins  cycles with a change (%)  idle clock pins
==============  =========  ==========  ========================  ===============
u_queue chains       2176       2.345                      0.11            2.343
u_queue              1314       1.406                      2.58            1.371
u_staging             422       0.446                      5.92            0.420
u_bank                376       0.402                      2.73            0.392
u_bist                 19       0.021                      0.00            0.021
other                   1       0.001                      0.00            0.001
total                4308       4.622                         -            4.548
==============  =========  ==========  ========================  ===============

The ungated core clock reaches its registers through 206 leaf buffers, 205 of
them BUFx8, which draw 1.81 mW with the wires and pins they drive (0.64 mW of
it their own internal power). The 40 cells above the leaves draw 0.37 mW, and
the gated branches have trees of their own below each gate, which draw 0.07 mW
because their gates are mostly off:

==============  =====  ====================================  =====  ============  ===========  =====
place (mW)      count  commonest cells                       own    wires driven  pins driven  total
==============  =====  ====================================  =====  ============  ===========  =====
upper, ungated     40  BUFx5_R 10, BUFx4_R 7, BUFx8_R 7      0.123         0.107        0.144  0.373
leaf, ungated     206  BUFx8_R 205, BUFx12_R 1               0.640         0.221        0.950  1.810
clock gates        52  ICGx1_R 52                            0.018         0.000        0.001  0.019
below a gate      296  BUFx10_R 97, BUFx6f_R 80, BUFx8_R 49  0.026         0.015        0.024  0.065
==============  =====  ====================================  =====  ============  ===========  =====

A leaf drives register or block clock pins, an upper cell only other clock
cells.

Where power can be recovered
----------------------------

The gains below are for one partition at TT in the virus run, so eight times
each figure at the block. With the top's items further down, the largest are
the ungated registers of the partitions (up to 4.4 mW each, 35 mW for the
block) and the top's spine repeaters (up to 2.6 mW). They are estimates from the tables above, not
measured on a changed layout.

====================================================  ==========  ============================================
item                                                  gain (mW)   basis
====================================================  ==========  ============================================
gate the chain registers by entry (128 gates)         about 2.2   2.34 mW idle clock pins, less about 0.05 mW
                                                                  for the gates and their nets
gate the rest of u_queue's ungated registers          up to 1.4   idle clock pins of ``ready_place`` and the
                                                                  other entry state
gate u_staging and u_bank registers left ungated      up to 0.8   idle clock pins of both units
smaller clock leaves (BUFx8 to BUFx4 on 205 leaves)   about 0.3   half the leaves' 0.64 mW internal power
fewer upper clock levels                              about 0.1   all 40 cells above the leaves draw 0.37 mW
hold buffers whose ends keep the margin without them  about 0.09  class power times the share of ends that
                                                                  keep 15 ps without their buffers
port buffers of the spine inputs                      about 0.15  their internal power, since the nets'
                                                                  switching stays with whatever drives them
repeaters on nets over 60 um                          under 0.15  their whole power, 151 uW
SLVT to LVT where timing allows                       under 0.03  SLVT leakage at TT is 26 uW
idle gates                                            none        the gates cost 18 uW and none is off in less
                                                                  than 74% of cycles
====================================================  ==========  ============================================

The chain registers are the largest item. Their enables come from
``lowest_free`` and from the 128 tag compares of ``tail_hit``, late in the
cycle, so a gate by entry must be checked for the ICG's setup time before it is
planned (the input register of ``ahs_queue`` is left ungated for that reason).
The hold figure rests on the repair classes' own assumption that taking a
buffer out changes nothing else (``build/power_breakdown/repair/ahs_part.txt``).

The SRAMs' double count in ``power_mw`` is no power to recover, but it raises
the partition's sign-off figure by 9.98 mW (41%) and the block's by eight
times that wherever the partition's ``power_mw`` is used.

Top
---

The top counts each partition at the 24.488 mW of the partition's own
sign-off run, as its sign-off run does. Its own cells give 18.824 mW in the
re-run against 18.815 mW in ``instances.tsv`` (no cell differs by more than
0.8 uW), and with the eight partitions the total is 214.727 mW against a
``power_mw`` of 214.718 mW (+0.00%). The partitions' typical views carry a
little power of their own (65 uW for one), which the re-run leaves out, since
sign-off counts each partition by its run alone.

=============================  =====  ========  =========  =======  =======  =========
group (mW)                     cells  internal  switching  leakage  total    share (%)
=============================  =====  ========  =========  =======  =======  =========
clock buffers and inverters      232     0.587      0.000    0.008    0.596        0.3
clock gates                       44     0.027      0.000    0.000    0.027        0.0
clock wires                        -     0.000      0.367    0.000    0.367        0.2
clock pin loads                    -     0.000      0.550    0.000    0.550        0.3
register clock pins                -     1.873      0.000    0.000    1.873        0.9
clock network                      -         -          -        -    3.413        1.6
registers                       3969     0.897      0.274    0.002    1.172        0.5
combinational logic            14155     0.647      1.205    0.042    1.894        0.9
hold buffers                    1314     0.318      0.081    0.000    0.400        0.2
spine repeaters                10659     2.641      8.649    0.058   11.347        5.3
port buffers                    1193     0.103      0.117    0.001    0.222        0.1
other repair buffers            1035     0.084      0.281    0.010    0.375        0.2
control trees                    271     0.000      0.000    0.000    0.000        0.0
partitions                         8         -          -        -  195.903       91.2
total                          32880     7.178     11.524    0.122  214.727      100.0
=============================  =====  ========  =========  =======  =======  =========

With 2.0 mW for each SRAM, as the specification takes it, a partition draws
14.511 mW and the block 18.824 + 8 x 14.511 = 134.91 mW, 79.8 mW below the
top's ``power_mw``.

Of the top's own 18.8 mW, the spine repeaters draw 11.3 mW, three quarters of
it the switching of the long nets that they drive. The four repeater classes
are top cells to partitions (4,757 buffers, 6.99 mW), partitions to top cells
(2,947, 1.64 mW), between top cells (1,195, 1.40 mW) and partition to partition
(1,760, 1.32 mW). The clock network draws 3.4 mW, and all of its buffers are
SLVT, like a fifth of the top's cells, which hold 92% of its leakage:

=========  =====  =========  ============  ===========  ==========
threshold  cells  cells (%)  leakage (uW)  leakage (%)  total (mW)
=========  =====  =========  ============  ===========  ==========
SLVT        6902       21.0        111.68         91.8       5.673
LVT         5438       16.5          6.91          5.7       4.059
RVT        20532       62.5          3.07          2.5       9.092
total      32872      100.0        121.67        100.0      18.824
=========  =====  =========  ============  ===========  ==========

The lookup crossbar has no register of its own, so its logic reaches the
partition pins first and is counted as partition inputs, together with the
last gates of the migration crossbar ahead of the partitions. The AHB-Lite
registers and counters (``u_ahb_regs``, ``u_core_regs`` and ``u_counters``)
draw 0.455 mW together:

==================================  =====  =========  ==========  =====  =======
unit (mW)                           cells  registers  clock pins  logic  total
==================================  =====  =========  ==========  =====  =======
u_dispatcher                         4879      0.251       0.698  0.499    1.448
u_mesh_receive (both)                2322      0.689       0.440  0.136    1.266
partition inputs                     4038      0.000       0.000  0.887    0.887
u_spine_stage                         431      0.177       0.212  0.211    0.600
u_counters                           3871      0.032       0.182  0.053    0.267
u_migration_xbar                      987      0.023       0.141  0.098    0.262
u_core_regs                           673      0.000       0.096  0.001    0.097
u_ahb_regs                            710      0.000       0.091  0.000    0.091
no unit reached                       197      0.000       0.000  0.010    0.010
part_reset_n                            8      0.000       0.009  0.000    0.009
u_core_reset_sync                       4      0.000       0.002  0.000    0.002
u_fabric_reset_sync                     4      0.000       0.001  0.000    0.001
clock tree (buffers, gates, wires)      -          -           -      -    1.540
spine repeaters                         -          -           -      -   11.347
other repair buffers                    -          -           -      -    0.997
partitions                              -          -           -      -  195.903
total                                   -          -           -      -  214.727
==================================  =====  =========  ==========  =====  =======

The top's 44 gates save 3.35 mW against 0.027 mW of their own. The lane gates
of the dispatcher and the spine stage never close in the virus run, which
offers two messages in every cycle:

=======================================  =====  =========  =======  =============  ======  =======  ======  ====
gates (uW)                               count  registers  off (%)  off range (%)  below   ungated  saved   gate
=======================================  =====  =========  =======  =============  ======  =======  ======  ====
u_counters.g_count[*].u_gate.u_icg          24        792     83.6     72.4-100.0   198.3   1210.5  1012.1  14.3
u_dispatcher.g_lane[*].u_gate.u_icg          2        212      0.0        0.0-0.0   345.4    345.4     0.0   1.7
u_mesh_receive0.g_place[*].u_gate.u_icg      8        816     87.5      87.5-87.7   167.7   1341.4  1173.7   4.4
u_mesh_receive1.g_place[*].u_gate.u_icg      8        816     87.5      87.5-87.7   166.8   1334.1  1167.3   4.5
u_spine_stage.g_lane[*].u_gate.u_icg         2        212      0.0        0.0-0.0   296.0    296.0     0.0   1.7
total                                       44       2848        -              -  1174.1   4527.3  3353.2  26.7
=======================================  =====  =========  =======  =============  ======  =======  ======  ====

The top's 1,121 registers on the ungated clock draw 1.11 mW at their clock
pins, 0.97 mW of it in cycles in which their output does not change (0.46 mW
in the dispatcher). Its clock reaches them and the partitions through 75 upper
cells (0.50 mW), 53 leaves (0.59 mW) and 104 buffers below the gates (0.41 mW).

==============  =====  ========================================  =====  ============  ===========  =====
place (mW)      count  commonest cells                           own    wires driven  pins driven  total
==============  =====  ========================================  =====  ============  ===========  =====
upper, ungated     75  BUFx6f_SL 25, BUFx4_SL 22, BUFx12f_SL 13  0.246         0.151        0.105  0.503
leaf, ungated      53  BUFx6f_SL 28, BUFx8_SL 14, BUFx10_SL 5    0.218         0.110        0.264  0.592
clock gates        44  ICGx1_R 44                                0.027         0.000        0.005  0.032
below a gate      104  BUFx12f_SL 50, BUFx6f_SL 27, BUFx8_SL 18  0.131         0.106        0.176  0.413
==============  =====  ========================================  =====  ============  ===========  =====

At the top, the items are:

===============================================  ==========  ============================================
item                                             gain (mW)   basis
===============================================  ==========  ============================================
fewer or smaller spine repeaters                 up to 2.6   their own internal power, since the
                                                             switching of the spine nets stays
gate the dispatcher's ungated registers          up to 0.46  idle clock pins
gate the other ungated registers                 up to 0.5   idle clock pins of the other units
SLVT to LVT where timing allows                  under 0.11  SLVT leakage at TT is 112 uW
clock leaf sizes and levels                      under 0.2   own power of the 128 ungated clock buffers
                                                             is 0.46 mW
hold buffers                                     under 0.01  no end of the largest class (1,107 buffers,
                                                             0.39 mW at the mesh input registers) meets
                                                             hold without them
idle gates                                       0.003       the lane gates never close in the virus run
===============================================  ==========  ============================================

The lane gates cost 3.4 uW and may save power at lighter traffic, which no run
here measures, so they are best left in.

Measured, estimated and unchecked
---------------------------------

Measured in the re-run: each cell's power, the split of register power at the
clock pin, the ungated figures below the gates and the gates' off shares (from
the activity of their clock outputs). The wire and pin shares of clock
switching follow from the parasitics' capacitance. Estimated: every gain in the
two tables of items, and the block's 134.91 mW with 2.0 mW for each SRAM,
which adds the two levels' tables.

Unchecked: which copy of the partition in the virus run gave the partition's
activity (the sign-off run records one activity for the level), power at any
corner but TT, the effect of any proposed change on timing, and how much the
top's drop check rises with the partitions counted at 24.49 mW each, SRAMs
twice, where 14.51 mW would do. The ungated figures assume that a register's
clock pin power scales with its clock activity alone.
