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

The turn's walk
---------------

The turns above move one home per cycle from where they rest, past the
homes without a message for the owner. A home keeps a losing request unless
another owner gives it the turn, so a message alone at a full owner was
requested only once that owner's turn had walked to its home. When the
completion came soon after the message counted and the turn had far to
walk, the freed entry's space bit rose before the turn arrived, and the
offer came late. The full run's ``lone_refill`` case (home 1 sends one
message for a full engine 6 while it also holds messages of a stream for
engine 2; engine 6 completes the line's held message 3 to 12 cycles after
the lookup, 60 trials, delays drawn from the bench's seed) failed on that
RTL at seeds 1 and 3 to 12 of the four-state simulator, with 1 to 8 trials
at 8 cycles and one at 11, each with the completion 3 to 6 cycles after the
lookup::

    lone refill 31: completion at edge 45705, lookup + 4, and the message waiting alone at home 1 loaded engine 6's issue register 8 cycles after it (first sampled 9 edges after), expected 7

The turn now goes straight to the next home above it that reports a
message for the owner, or from home 7 on to the lowest such home, when its
home is granted or has no such message. The next mask is the prefix OR of
the waiting homes above the turn, or of all waiting homes when none is above
it. A home alone with a message holds the turn from the cycle after its
message counts: its slot is marked ready at E6 of a message captured at E0
(*Donnerel-AHS specification*, section Operation), the waiting register
loads at E7 and the turn at E8. The issue register loads four edges after
the request register, so an offer 7 cycles after a completion at edge C
needs the request loaded at C + 3, from the cycle that ends there; with the
turn at the home from cycle 9, a completion at E6 or later is offered in
time. The committed case draws completions at E7 to E16 (3 to 12 cycles
after the lookup). A copy of it with every completion 2 cycles after the
lookup (E6), and one with 1 cycle (E5), each gave 60 of 60 offers at 7
cycles at seed 1. Those copies are not part of the bench, and the E5
result, earlier than the turn's reasoning covers, was not traced.

==========================================  ====================  ====================
figure (four-state simulator)               walking turn          turn to next waiter
==========================================  ====================  ====================
``lone_refill``, seeds 1 to 12              fails at 11 seeds     60 of 60 at 7 cycles,
                                                                  every seed
``passed_over``, gaps between offers        7 to 9 cycles         6 to 10 cycles
(limit 16)
``paired_refill``, engine 5 entry taken     5th                   2nd
``refill_offer``                            40 of 40 at 7 cycles  40 of 40 at 7 cycles
``full_rotation``, periods 7, 9 and 10      rounds of eight       rounds of eight
random seed 1, seed 2 (cycles)              3,540, 3,546          3,499, 3,366
virus rate, queue latency                   200, 8                200, 8
top at synthesis (cells)                    18,494                18,495
==========================================  ====================  ====================

The random runs took 3,438 and 3,402 cycles on the RTL of release 1.2. The
turn logic is the same size as the walk's: the shift gives way to two
8-bit prefix ORs and a select per owner.

Layout
------

The partition's RTL is that of the walking turn. Its routed hold repair had
left the crossbar delivery ``mig_in_msg[83]`` at +4.5 ps of setup, under
the 5 ps goal, through a hold buffer and an input buffer sized to a hold
cell; the repair's setup margin is an aim, not a bound. A step after the
hold repair (``flow/ahs_part/setup_goal.tcl``) now takes each end under
7 ps of setup and moves the hold cells on its worst path to a faster cell,
a lower threshold voltage first, while the worst hold keeps the 10 ps
margin. It moved four cells to LVT: ``mig_in_msg[83]`` went from 4.5 to
18.0 ps in the flow's timer, ``lkq_line[42]`` from 6.1 to 36.9 ps,
``mig_in_msg[82]`` from 6.9 to 30.5 ps and ``mig_in_msg[25]`` from 7.0 to
27.9 ps, with hold at 10.1 ps before and after. Three outputs under 7 ps in
the flow's timer carry no hold cell and were left; sign-off reads the
outputs better than the flow (``runs/partition_port_shares.rst``).

The top's cells came down in two steps, each laid out from placement:

- Placement buffers only the inputs. Of the 840 engine output buffers, most
  sat behind a spine repeater that the repair of placement had put on the
  same net. With no output buffers the top held 33,274 cells, but sign-off's
  electrical check found 237 ports that met logic with no buffer or pad
  between (``port_buffers``). After the tree, an output that a partition pin
  or a register drives directly now gets a ``BUFx2`` at its port, held as
  placed (``flow/ahs_top/output_buffers.tcl``): 352 outputs.
- The top's hold repair after the tree uses the kit's HB hold cells, which
  the list of barred cells keeps out elsewhere; setup is repaired first with
  the list as it stands. The 192 mesh inputs had taken 1,102 buffers for
  78 ps of padding each.

======================================  ================  =================  ==============
top layout                              walking turn      no output buffers  both steps
                                        (release 1.3 run) (trial)
======================================  ================  =================  ==============
cells                                   33,811            33,274             32,617
hold buffers                            1,584             1,736              930
buffers added by the repair after the   661 (432          1,650 (1,744       1,506 (1,915
tree (removed)                          removed)          removed)           removed)
======================================  ================  =================  ==============

On the layout of both steps, sign-off's parasitics, electrical, slack and
corners checks passed at the top with +22.4 ps of setup at SS and +12.6 ps
of hold at FF, and flat timing passed every mode and corner with +2.6 ps of
setup at SS and +4.7 ps of hold at FF (shift mode; +4.9 ps in the
functional one). Flat timing's turn paths at SS: 40.4 ps from the turn
masks, 40.9 ps through ``mig_out_wait``.

