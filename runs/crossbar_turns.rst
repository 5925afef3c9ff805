Crossbar: turns at every owner
==============================

Two cases of release 1.2 showed that a home could still be passed over at
an owner for as long as traffic elsewhere lasted (D-2 and D-8 of
*Donnerel-AHS design review*). Both are mended by one change, a turn at
each owner that does not depend on what the home requests, and the full run
holds both cases.

Cause
-----

A home presents one request per cycle, and each owner's round-robin ranked
only the homes that requested it in that cycle. Release 1.2 moved a home's
request to an owner whose space had just risen, so that the home took part
at a full owner's freed entries. That took the home out of every other
owner's arbitration in those cycles:

- With engine 6 freeing an entry every 7 cycles and home 1 holding messages
  for it, home 1 spent two cycles of each period at engine 6, and engine 2's
  pointer reached home 1 in exactly those two cycles. Home 1's sixth message
  for engine 2 was offered 388 cycles after its fifth, only once engine 6
  stopped completing.
- With engines 5 and 6 freeing an entry at the same edge, home 1 always
  requested the older message's owner, engine 6, and engine 5's round-robin
  passed it over. Its message for engine 5 took the 19th freed entry.

Repair
------

Each home now reports, from a register, the owners for which it holds a
ready message (``mig_out_wait``), and each owner keeps a turn, a registered
mask whose lowest home is decoded and sent to the homes (``mig_out_turn``).
The turn rests on a
home that has a message for the owner until that home is granted there, and
steps past any other home in one cycle. The round-robin starts at the
turn, so the turn's home wins when it requests, and the last free entry
goes only to the turn's home while that home has a message for the owner. A
home requests first its oldest ready slot whose owner has space and gives it
the turn. The bounds are stated in *Donnerel-AHS specification*, section
Partition.

The two new ports are 8 bits each, so the four far partitions add 64 wires
across the middle of the spine. The floorplan's count goes from 1,470 to
1,534 wires, the spine from 52.38 to 54.81 um and the die from 239.76 to
242.19 um high (136,144 um2, within the 137,600 um2 of the limits).

A first form kept a registered turn per owner and computed the next turn
with a second priority matrix over the waiting homes. It passed the same
cases, but synthesis counted 19,212 cells at the top and 31,490 in the
partition, against 17,846 and 30,914 in release 1.2, and its layout held
37,529 and 36,056 cells. A 3-bit pointer per owner needed no second matrix
(18,205 and 31,092 cells at synthesis, 33,121 at the top in the layout) and
passed the same runs, but the reset check of the final netlist lists the
crossbar's round-robin masks (``u_migration_xbar.above``) and found nothing
by that name. The turn is therefore kept as that registered mask: 18,494
cells at the top at synthesis.

Bench
-----

The full run holds two new cases (``passed_over`` and ``paired_refill`` in
``tb/ahs_tb.sv``). They were run first on the RTL of release 1.2, in the
four-state simulator and with seeds 2 to 6, and failed there in every run.

==========================================  ===================================  ===================================
figure                                      release 1.2 RTL                      turns
==========================================  ===================================  ===================================
home 1's offers for engine 2, cycles        18 23 29 37 42 429 434 443           11 17 23 31 35 42 49 57
after their lookups
gaps between those offers (limit 16)        6 7 9 8 388 6 10                     7 7 9 9 8 8 9
offers after engine 6's last completion     3 of 8                               0 of 8
engine 5 entry taken by home 1 (limit 8th)  19th, after 18 grants                5th, after homes 5, 6, 7 and 0
``full_rotation``, periods 7, 9 and 10      rounds of eight homes                rounds of eight homes
``refill_offer``                            40 of 40 at 7 cycles                 40 of 40 at 7 cycles
==========================================  ===================================  ===================================

The fail lines on the release 1.2 RTL::

    passed over: home 1's messages for engine 2 were offered at edges 42292 and 42680, 388 cycles apart, the bound is 16
    passed over: 3 of home 1's messages for engine 2 were offered after engine 6's last completion at edge 42660
    paired refill: home 1's message for engine 5 took freed entry 19, after 18 grants to other homes, the bound is entry 8

All twelve runs pass on the repaired RTL in the four-state simulator, with 200
messages per 100 cycles in the virus run and a queue latency of 8 cycles. The
runs whose printed cycle counts changed are those with migrations: random
seed 1 took 3,540 cycles (3,438 on release 1.2), seed 2 3,546 (3,402),
fabric_reset 19,002 (18,867) and registers 12,028 (11,960), for the same
messages. The random runs are about 3% and 4% longer, a cost of the turns'
order at owners with space that no figure of the specification bounds, and
it was not traced further.

The cases use engines 6, 5 and 2 and home 1 at seed 0 of the SEED register,
and the gap limit of 16 cycles is two rounds of eight grants, looser than
the bound of the specification for this pattern.

Hold at the ports
-----------------

The first layouts of the turns held 3,219 hold buffers on the 840 ends
between the partitions' pins and the engine ports, against 984 in release
1.2. ``scripts/port_offset.tcl`` on that routed top, with sign-off's
libraries, parasitics and constraints, reported ``eng3_issue_msg[40]``:

=====================  ====================  ====================
                       layout's timer        OpenROAD (sign-off)
=====================  ====================  ====================
hold slack at FF       +54.0 ps              +89.5 ps
reference arrival      357.2 ps (late)       309.5 ps (early)
reconvergence credit   12.0 ps               none
hold slack at SS       +167.5 ps             +225.7 ps
=====================  ====================  ====================

The layout's timer reads an output's hold against the late arrival of the
reference register, less the reconvergence credit, as it does for the
partition's outputs (``runs/partition_port_shares.rst``, section The outputs'
offset), 35.7 ps worse than sign-off at FF. Once the tree is built, the
top's flow constraints now count 30 ps of outside delay for the hold of the
core clock's outputs (``constraints/ahs_top.sdc``). A first trial took the
30 ps with the wrong sign, which made the reading 30 ps harder and gave
4,283 buffers on those ends; with the right sign the tree's repair added
1,361 hold buffers on the whole top, where it had added 3,879 in that trial.

Flat timing then read one mesh input, ``mesh0_msg[77]``, at -0.2 ps of hold
at FF in the shift mode and +0.6 ps in the functional one, with the other
mesh ends at 3 to 5 ps and their setup at SS at 6.7 ps and more. Flat timing
counts those inputs from the mean arrival of every register, the
partitions' included, and the layout from the top's own mean. Swapping the
last two hold buffers of that input to LVT, as an ECO on the routed top,
made it faster, -4.0 ps, because RVT is the slowest flavour in the flow's
libraries, so that ECO was dropped. Instead the mesh inputs come 4 ps
earlier for hold once the tree is built, and flat timing passed every mode
and corner on that layout: +1.7 ps of setup at SS and +3.9 ps of hold at FF.

Cells
-----

=====================================  ===========  ===========
cells in the layout                    release 1.2  turns
=====================================  ===========  ===========
partition                              35,357       35,325
top                                    33,116       33,811
=====================================  ===========  ===========

The partition holds fewer cells than in release 1.2. The top holds 695 more,
with 289 more at synthesis for the turn logic and masks than the pointer
form and 64 more wires across the spine; the rest of the difference was not
classed. This breaks the requirement that no figure get worse, and stays
open.
