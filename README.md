# Donnerel-AHS

Donnerel-AHS is the address hazard scoreboard of one DDR5 channel's coherence
controller. It takes two credit-based 96-bit message streams from the mesh
stop, finds for each message the protocol engine that owns its line, and holds
the message in that engine's wait queue until the line's previous message has
completed, so that at most one message of a line is at its engine. It is built
in ASAP7 at 900 MHz as a top level with eight identical hardened partitions,
one per engine, each with a 24-entry table bank, 16 staging slots and a
128-message wait queue in two 128x64 SRAMs. The specification is
[doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and chip integration is described in
[doc/integration.rst](doc/integration.rst).

![routed top](runs/ahs_top_layout.png)

The picture is the routed top of release 1.5: eight partitions in two rows of
four along the spine, which holds the top's own cells and wires
([runs/release_1_5.rst](runs/release_1_5.rst)).

## Release 1.5

Release 1.5 is the design of commit 03b28cf, and it is signed off at both
levels. `SIGNOFF_JOBS=8 SIGNOFF_RECORD="ahs_part ahs_top" make signoff` on a
clean checkout of that commit, with an empty `HOME`, a fresh build folder and
the locked limits beside the checkout, ended with SIGNOFF PASS at both levels
and every one of the project's own checks passing (11 of 11, 72 minutes),
with the two missed cell targets reported as open by the layout check.
`signoff run --release` passed at both levels on the same build
([runs/release_1_5.rst](runs/release_1_5.rst)). `bash .ci/run` passed its
12 steps on a clean clone of that commit in 20 minutes. The commits after it
change records, documents and the reasons of the two open rows in
`tb/pending`.

What changed since release 1.4:

- A message alone at a full engine is offered 7 cycles after the completion
  that frees its entry whatever turns its home's other messages hold, as in
  release 1.2. An owner whose space rises while its turn names a home owes
  that home the freed entry, and the home requests owed owners before every
  turn, oldest first and one per cycle; only when two full engines that a home
  waits for complete at the same edge does the younger message go a cycle
  later. Each owner is requested from that class at most once between two of
  the home's other requests, so the turn's bound at an owner with space
  grows by at most one cycle per other owner (D-10). The full run holds three
  new cases: `turned_refill`, which fails on the RTL of release 1.4 with 24
  of its 60 trials at 8 or 9 cycles, `paired_exception` and `owed_chain`
  ([runs/crossbar_owed_entries.rst](runs/crossbar_owed_entries.rst)).
- The top's layout counts the mesh inputs 18 ps earlier for hold, where 4 ps
  left flat timing 10.6 ps short on the mesh registers with the new partition.

| figure | release 1.4 | release 1.5 |
|---|---|---|
| virus power, partition and top (`power_mw`) | 20.19 mW, 179.16 mW | 20.29 mW, 180.22 mW |
| setup and hold, partition sign-off | +7.3 ps, +8.6 ps | +5.2 ps, +8.0 ps |
| setup and hold, top sign-off | +22.4 ps, +12.6 ps | +31.6 ps, +16.2 ps |
| flat setup at SS, flat hold at FF (func, shift) | +2.6 ps, +4.9 ps, +4.7 ps | +9.4 ps, +3.2 ps, +1.6 ps |
| static drop at 1.25 times the virus power, partition and top | 0.200%, 1.648% | 0.169%, 1.655% |
| cells in the layout, partition and top | 35,325, 32,617 | 35,485, 33,176 |
| cells at synthesis, partition and top (sign-off's count) | 31,090, 18,366 | 31,156, 18,393 |
| sustained rate, queue latency | 200 per 100 cycles, 8 cycles | the same |
| die area, partition and top | 11,678 um2, 136,145 um2 | the same |

Every limit and goal is met but the two cell targets, which stay listed.
Against release 1.4, the partition's setup slack, the top's virus power and
drop, flat timing's hold, the cells at synthesis and the cells in the
layout at both levels are worse; they are listed open below.

## Release 1.4

Release 1.4 is the design of commit 47a78e9, and it is signed off at both
levels. `SIGNOFF_JOBS=8 SIGNOFF_RECORD="ahs_part ahs_top" make signoff` on a
clean checkout of that commit, with an empty `HOME`, a fresh build folder and
the locked limits beside the checkout, ended with SIGNOFF PASS at both levels
and every one of the project's own checks passing (11 of 11, 125 minutes),
with the two missed cell targets reported as open by the layout check.
`signoff run --release` passed at both levels on the same build
([runs/release_1_4.rst](runs/release_1_4.rst)). `bash .ci/run` passed its 12
steps on a clean clone of that commit in 22 minutes. The commits after it
up to release 1.5 change the testbench, which times every AHB data phase
from commit e98ef82, and documents, records and the reasons of the open
rows. `make signoff`
on commit b2f3862, with the check, again ended with SIGNOFF PASS at both
levels and 11 of 11 steps, its record checks matching every figure of
release 1.4 ([runs/ahb_wait_states.rst](runs/ahb_wait_states.rst)).

What changed since release 1.2:

- Each home reports the owners for which it holds a ready message, and each
  owner keeps a turn, a registered round-robin mask over those homes: the
  turn goes straight to the next home that has a message for the owner,
  rests there until that home is granted, whatever it requests meanwhile,
  and keeps the owner's last free entry for it. A home's wait at one owner
  no longer depends on its requests or on completions at other owners
  (D-2, D-8), and a message alone at a full engine keeps its 7-cycle offer
  whatever else its home holds. The full run holds three cases of this:
  offers passed over for 388 cycles and the 19th freed entry on the RTL of
  release 1.2, and an offer 8 to 11 cycles after the completion on the turn
  of release 1.3, which walked one home per cycle; each case fails on the
  RTL before its repair ([runs/crossbar_turns.rst](runs/crossbar_turns.rst)).
- The partition has two more 8-bit ports on its spine edge, `mig_out_wait`
  and `mig_out_turn`, so the spine is 54.81 um and the die 562.14 x
  242.19 um.
- The partition's flow mends the ends that its routed hold repair leaves
  under 7 ps of setup by moving their hold cells to a faster flavour
  (`flow/ahs_part/setup_goal.tcl`).
- The top pads hold with the kit's HB hold cells after the tree, buffers at
  the port only the outputs that no repeater drives, counts 30 ps of outside
  delay for the hold of its core clock outputs, since its timer reads those
  outputs 35.7 ps worse than sign-off at FF, and asks 4 ps more hold of the
  mesh inputs, which flat timing counts from another mean arrival.

| figure | release 1.2 | release 1.4 |
|---|---|---|
| virus power, partition and top (`power_mw`) | 20.27 mW, 180.4 mW | 20.19 mW, 179.16 mW |
| setup and hold, partition sign-off | +8.5 ps, +8.3 ps | +7.3 ps, +8.6 ps |
| setup and hold, top sign-off | +25.0 ps, +13.6 ps | +22.4 ps, +12.6 ps |
| flat setup at SS, flat hold at FF (func, shift) | +8.0 ps, +10.1 ps, +10.1 ps | +2.6 ps, +4.9 ps, +4.7 ps |
| static drop at 1.25 times the virus power, partition and top | 0.169%, 1.681% | 0.200%, 1.648% |
| cells in the layout, partition and top | 35,357, 33,116 | 35,325, 32,617 |
| cells at synthesis, partition and top (sign-off's count) | 30,914, 17,846 | 31,090, 18,366 |
| sustained rate, queue latency | 200 per 100 cycles, 8 cycles | the same |
| die area, partition and top | 11,678 um2, 134,779 um2 | 11,678 um2, 136,145 um2 |

Every limit and goal is met. Against release 1.2, the partition's setup
slack and drop, the top's slacks, flat timing's margins, the cells at
synthesis and the top's die are worse; they are listed open below.

## Release 1.2

Release 1.2 is the design of commit 158d4b7. It mends two faults of the RTL and
closes the partition to the spine shares of the specification, and both
levels are laid out again on the same outline, pins and partition LEF.
`SIGNOFF_JOBS=8 SIGNOFF_RECORD="ahs_part ahs_top" make signoff` on a clean
checkout of that commit, with an empty `HOME`, a fresh build folder and the
locked limits beside the checkout, ended after 133 minutes with SIGNOFF PASS
at both levels and all 11 of its steps passing
([runs/release_1_2.rst](runs/release_1_2.rst)). The figures below come from
that run. The same command on a clean checkout of commit 58e41e1, which
changes only documents, records and the reasons of the open list, passed
again in 134 minutes and wrote every recorded figure unchanged, and
`signoff run --release` passed at both levels on its build, with 29 checks
at the partition and 30 at the top.

What changed since release 1.1:

- A home gives up a losing crossbar request when the space of another owner
  for which it holds a ready message comes back, so every home that waits for
  a full engine takes part in that engine's round-robin at each freed entry.
  Before, a home whose request kept losing at one engine got none of a full
  engine's entries for as long as that lasted, and a message alone at a full
  engine could be offered 8 cycles after the completion instead of 7 (D-8).
  The full run holds both cases, and both fail on the RTL of release 1.1
  ([runs/full_owner_rotation.rst](runs/full_owner_rotation.rst)).
- The reset synchronizers take the assertion through both stages, as the
  release, so the domain's reset tree is never driven by a flop that sampled
  the raw reset (D-9). A reset reaches its domain one edge later, the
  interface gives the counts at the ports, and the crossing entries give that
  reason.
- The partition's SDC and sign-off configuration state its spine shares as
  port delays, derived from the floorplan, where they had left the partition
  up to 628 ps more on some paths. All shares are met but the crossbar's
  deliveries into the owner, which keep 208 ps against 198 (an input delay of
  870 ps against 880). To meet them, the partition's port flops are SLVT,
  outputs have no port buffer, the routed hold repair keeps the crossbar's
  inputs out of its 15 ps allowance, and the flow counts the port budgets as
  sign-off does ([runs/partition_port_shares.rst](runs/partition_port_shares.rst)).

| figure | release 1.1 | release 1.2 |
|---|---|---|
| virus power, partition and top (`power_mw`) | 19.98 mW, 178.0 mW | 20.27 mW, 180.4 mW |
| setup and hold, partition sign-off | +17.6 ps, +7.5 ps | +8.5 ps, +8.3 ps |
| setup and hold, top sign-off | +21.2 ps, +15.1 ps | +25.0 ps, +13.6 ps |
| flat setup at SS, flat hold at FF (func, shift) | +6.9 ps, +10.1 ps, +9.9 ps | +8.0 ps, +10.1 ps, +10.1 ps |
| static drop at 1.25 times the virus power, partition and top | 0.169%, 1.657% | 0.169%, 1.681% |
| cells in the layout, partition and top | 34,646, 32,580 | 35,357, 33,116 |
| SLVT share, partition, top, block | 1.2%, 5.1%, 1.6% | 3.6%, 1.6%, 3.4% |
| partition utilization, routed | 55.3% | 56.2% |
| sustained rate, queue latency | 200 per 100 cycles, 8 cycles | the same |
| die area, partition and top | 11,678 um2, 134,779 um2 | the same |

## Release 1.1

Release 1.1 is the design of commit 21fe365. It takes back power and cells
that the first closure spent where sign-off does not need them, on the same
outline, pins and partition LEF. `SIGNOFF_JOBS=8 SIGNOFF_RECORD="ahs_part
ahs_top" make signoff` on a clean checkout of that commit, with an empty
`HOME`, a fresh build folder and the locked limits and testbench beside the
checkout, ended after 59 minutes with SIGNOFF PASS at both levels and all 11
of its steps passing ([runs/release_1_1.rst](runs/release_1_1.rst)). The
figures below come from that run. `signoff run --release` then passed at
both levels on the same build, with 29 and 30 checks passing.

What changed since release 1.0.1:

- The power breakdown of both levels ([runs/power_breakdown.rst](runs/power_breakdown.rst),
  `make power-breakdown`) found 2,176 flops of the wait queue's per-line
  chains clocked every cycle while they change in 0.11% of cycles. The queue
  now clocks its chains and ready places through 32 more clock gates
  ([runs/queue_clock_gates.rst](runs/queue_clock_gates.rst)), an RTL change
  with that reason; the locked testbench passes at both levels.
- The partition repairs hold once more after detailed routing, on extracted
  wires and with a margin derived from the measured differences to sign-off
  and flat timing, and swaps cells to higher threshold voltages where setup
  keeps 10 ps ([runs/partition_hold.rst](runs/partition_hold.rst)).
- The top swaps cells to higher threshold voltages on its routed layout
  ([runs/ahs_top_threshold_recovery.rst](runs/ahs_top_threshold_recovery.rst))
  and clocks its mesh input registers one level higher in its tree
  ([runs/ahs_top_mesh_input_hold.rst](runs/ahs_top_mesh_input_hold.rst)).
  The spine repeaters stay; the trials without them are in
  [runs/ahs_top_spine_repeaters.rst](runs/ahs_top_spine_repeaters.rst).

| figure | release 1.0.1 | release 1.1 | target of 1.1 |
|---|---|---|---|
| virus power, partition (`power_mw`) | 24.49 mW | 19.98 mW | 23.26 mW or less, met |
| virus power, top (`power_mw`) | 214.7 mW | 178.0 mW | 203.9 mW or less, met |
| leakage at TT, partition cells (SRAMs aside) | 35.2 uW | 12.8 uW | lower, met |
| leakage at TT, the top's own cells | 122.0 uW | 48.7 uW | lower, met |
| cells in the layout, partition | 35,340 | 34,646 | 34,300 or fewer, missed (open) |
| hold buffers, partition | 1,662 | 714 | |
| cells in the layout, top | 32,872 | 32,580 | 30,500 or fewer, missed (open) |
| spine repeaters, hold buffers of the top | 10,659, 1,314 | 10,689, 1,152 | |
| SLVT share, partition, top, block | 5.7%, 21.0%, 7.3% | 1.2%, 5.1%, 1.6% | top 10% or less, met |
| setup and hold, partition sign-off | +22.3 ps, +13.8 ps | +17.6 ps, +7.5 ps | +5 ps or more |
| setup and hold, top sign-off | +42.7 ps, +8.8 ps | +21.2 ps, +15.1 ps | +5 ps or more |
| flat setup at SS, flat hold at FF (func, shift) | +26.4 ps, +13.4 ps, +10.5 ps | +6.9 ps, +10.1 ps, +9.9 ps | +5 ps or more |
| static drop at 1.25 times the virus power, both levels | 0.169% + 1.657% = 1.83% | 0.169% + 1.657% = 1.83% | 3% or less |
| die area, partition and top | 11,678 um2, 134,779 um2 | the same | the same |

`power_mw` counts each SRAM at its Liberty power (about 5 mW) plus the 2.0 mW
of the limits, so every SRAM counts twice there; with 2.0 mW for each SRAM, as
the specification takes it, the partition drew 14.51 mW in release 1.0.1
([runs/power_breakdown.rst](runs/power_breakdown.rst)). The targets above
are taken as the command counts. The two cell targets are missed and stand in
`tb/pending` with their causes: the partition's 32 new clock gates, its port
buffers and placement's setup repair, and the top's spine repeaters, which
answer the slew, load and length limits of the broadcast lanes.

Virus drop of release 1.1, at one scale per level as below (blue at no drop,
red at the level's share):

| partition | top |
|---|---|
| ![partition VDD, release 1.1](runs/ahs_part_virus_ir_vdd_1_1.png) | ![top VDD, release 1.1](runs/ahs_top_virus_ir_vdd_1_1.png) |
| ![partition VSS, release 1.1](runs/ahs_part_virus_ir_vss_1_1.png) | ![top VSS, release 1.1](runs/ahs_top_virus_ir_vss_1_1.png) |

## Release 1.0.1

Release 1.0.1 is the design of commit 4b02b5d. It changes no RTL and no
layout stage of release 1.0; what it changes is listed below. `SIGNOFF_JOBS=8
SIGNOFF_RECORD="ahs_part ahs_top" make signoff` on a clean checkout of that
commit, with an empty `HOME`, a fresh build folder and the locked limits
beside the checkout, rebuilt both levels from the RTL to GDS, ran the
sign-off command on the partition and then on the top, and ended after
1 h 7 min with SIGNOFF PASS at both levels and all 11 of its steps passing: the
virus IR maps, the hot-spot tables, the hand-off views with the GDS check,
flat timing, the layout targets and the scan shift and four-state reset runs
of the final netlists. `signoff run --release` then passed at both levels on
the same build, with 29 and 30 checks passing
([runs/release_1_0_1.rst](runs/release_1_0_1.rst)). Every figure that the run
recorded equals release 1.0's.

What changed since release 1.0 (commit 453b0ec):

- The top's GDS holds each cell once: the kit's cells come from the kit's GDS
  alone and the partition's vias are named under the partition, and the GDS
  check fails on a doubled cell ([runs/handoff_gds_cells.rst](runs/handoff_gds_cells.rst)).
- An independent review of the spine stage and the partitions' clock trunk,
  from the requirements and the specification alone, found five faults (DR-22
  to DR-26), all in the specification's text and budgets; checking one of its
  open questions corrected the credit loops (D-7). No RTL change was needed
  ([runs/review_spine_trunk.rst](runs/review_spine_trunk.rst)).
- The bench's core_reset order check is fixed at its cause
  ([runs/core_reset_order_check.rst](runs/core_reset_order_check.rst)), and
  the virus run sends its stream again with the mesh stop at the longest
  turnaround that the interface allows
  ([runs/mesh_turnaround.rst](runs/mesh_turnaround.rst)).
- The specification keeps its size estimates and states the corrected plan
  by class ([runs/plan_sizes.rst](runs/plan_sizes.rst)).
- The top's die is 134,779 um2; release 1.0's records gave 134,780.

Release 1.0 stays the design of commit 453b0ec, signed off by the same command
on its own clean checkout ([runs/release_1_0.rst](runs/release_1_0.rst)).

## Targets

The figures of this table are release 1.5's, from its `make signoff` run on
a clean checkout of commit 03b28cf ([runs/release_1_5.rst](runs/release_1_5.rst));
the flat-timing and layout rows come from that run's own steps, the buffer
counts from `make repair-classes` on its build.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, lines spread over banks | 200 messages per 100 cycles or more | 200 | partition sign-off, bench |
| acceptance to the owner's queue | 9 cycles or fewer | 8 | partition sign-off, bench |
| setup at SS, flat across both levels | met in both modes | +9.4 ps (func) | `make flat-timing` in the run |
| hold at FF, flat across both levels | met in both modes | +3.2 ps (func), +1.6 ps (shift) | `make flat-timing` in the run |
| partition setup and hold, sign-off | met | +5.2 ps and +8.0 ps | partition sign-off |
| top setup and hold, sign-off (partitions by their views) | met | +31.6 ps and +16.2 ps | top sign-off |
| clock arrival at the top's core port registers, flat | within 55.6 ps of their mean | 42.0 ps at SS, 30.9 ps at FF | `make flat-timing` in the run |
| static IR drop at the virus power, partition share | 0.3% per rail | 0.131% VDD, 0.135% VSS at 20.29 mW | partition sign-off |
| static IR drop at the virus power, top share | 2.1% per rail | 1.324% VDD, 1.238% VSS at 180.22 mW, at the partitions' sink nodes of the analysis | top sign-off |
| static IR drop at 1.25 times the virus power | 3% per rail, both levels together | 0.169% + 1.655% = 1.82% | sign-off goals of both levels |
| SLVT share | 35% of instances or less | 5.6% partition, 5.4% top, 5.6% block | `make layout-targets` in the run |
| partition utilization | 54% placed | 56.3% routed (53.5% to 64.8% allowed) | `make layout-targets` in the run |
| channels between partitions | 12 um or less | 8.100 um | `make layout-targets` in the run |
| die area | 11,700 um2 partition, 137,600 um2 top | 11,678 um2 (131.868 x 88.560 um), 136,145 um2 (562.14 x 242.19 um) | sign-off goals |
| instances, partition | 22,000 estimated; corrected plan about 30,600 at synthesis and 35,300 in the layout | 31,156 cells at synthesis, 35,485 in the layout and 2 SRAMs, 840 of them hold buffers | [runs/plan_sizes.rst](runs/plan_sizes.rst), [doc/spec.rst](doc/spec.rst) (Instance counts) |
| instances, top | 16,000 estimated; corrected plan about 18,000 at synthesis and 32,900 in the layout | 18,393 cells at synthesis, 33,176 in the layout, 10,288 of them spine repeaters and 1,595 hold buffers | [runs/plan_sizes.rst](runs/plan_sizes.rst), [runs/repair_buffers.rst](runs/repair_buffers.rst) |
| DRC and LVS | clean | 0 violations on the windows drawn of the release 1.5 layouts, one draw each: the partition on 36 of its 126 windows, the top on 285 of 1,425; LVS passing at both levels | sign-off runs and further draws on the build, [runs/drc_coverage.rst](runs/drc_coverage.rst) |
| BIST | passes on the final netlists | passes in all eight partitions in `final/test=registers`, and fails on the faulty SRAMs in all eight in `final/test=latency,sram_fault=coupling,stuck1,decoder,stuck0`, at both levels | sign-off gatesim |

Timing and drop rest on the SRAM's typical-only Liberty and on 2.0 mW per
SRAM, so the figures that touch the SRAMs are estimates. The top's own
sign-off times the partitions by their Liberty views; flat timing is the one
that counts for the top.

## Virus drop before and after the second grid

The second grid adds straps and vias over the virus run's hot spots at both
levels and moves the partition's clock buffers off the table bank's edge
([runs/ir_hot_spots.rst](runs/ir_hot_spots.rst)). Static drop over the virus
run's window, from the sign-off runs of commit 1ae0cad (first grid) and of
the release run (second grid); at 1.25 times the power the two levels' worst
rails add up against 3%:

| level | rail | first grid | second grid | worst rail at 1.25 times the power, first and second grid |
|---|---|---|---|---|
| partition | VDD | 1.46 mV, 0.209% at 24.82 mW | 1.12 mV, 0.160% at 24.49 mW | 0.275%, 0.200% |
| partition | VSS | 1.54 mV, 0.220% | 1.00 mV, 0.143% | |
| top | VDD | 11.6 mV, 1.66% at 217.9 mW | 11.3 mV, 1.62% at 214.7 mW | 2.069%, 2.023% |
| top | VSS | 11.0 mV, 1.57% | 10.8 mV, 1.55% | |

The top's worst points are the nodes where the analysis sinks each
partition's whole current; its own cells' worst spots fell from 6.87 to
6.60 mV (VDD) and 6.72 to 6.50 mV (VSS). Maps at one scale per level, blue at
no drop and red at the level's share, first grid left:

| first grid | second grid |
|---|---|
| ![partition VDD, first grid](runs/ahs_part_virus_ir_vdd_before.png) | ![partition VDD, second grid](runs/ahs_part_virus_ir_vdd.png) |
| ![partition VSS, first grid](runs/ahs_part_virus_ir_vss_before.png) | ![partition VSS, second grid](runs/ahs_part_virus_ir_vss.png) |
| ![top VDD, first grid](runs/ahs_top_virus_ir_vdd_before.png) | ![top VDD, second grid](runs/ahs_top_virus_ir_vdd.png) |
| ![top VSS, first grid](runs/ahs_top_virus_ir_vss_before.png) | ![top VSS, second grid](runs/ahs_top_virus_ir_vss.png) |

## What is closed and what is open

Closed: the specification, interface and review table (DR-1 to DR-26, D-1
to D-10; DR-22 to DR-26 and D-7 from the independent review of the spine stage
and clock trunk, [runs/review_spine_trunk.rst](runs/review_spine_trunk.rst),
and D-8 and D-9 from the crossbar cases and the reset synchronizer of release 1.2,
D-2 and D-8 restated with the crossbar's turns of release 1.4, and D-10
from the owed entries of release 1.5);
the specification's corrected size plan ([runs/plan_sizes.rst](runs/plan_sizes.rst));
the protocol models; the RTL at full size (`ENTRIES` = 24), frozen;
the testbench with twelve runs, among them a run that fills one queue to 128
messages and one in which BIST must fail on a faulty SRAM in every partition
([runs/bench_bist_fault_full_queue.rst](runs/bench_bist_fault_full_queue.rst)),
a case of the registers run that holds a drain's end against register
reads ([runs/mutant_survivors.rst](runs/mutant_survivors.rst)), and the
timing of every AHB data phase against the interface's wait states in
every run ([runs/ahb_wait_states.rst](runs/ahb_wait_states.rst));
both levels laid out to GDS on the designed floorplan, with the scan chains
stitched again by clock leaf after the tree, a planned scan_en tree at the top
and hold mended where it fails ([runs/ahs_top_repair.rst](runs/ahs_top_repair.rst)),
the second grid over the virus run's hot spots
([runs/ir_hot_spots.rst](runs/ir_hot_spots.rst)), routing on M1 to M6 and M1
to M7, fill, and the partition's abstract and one timing view for each corner;
both levels' whole sign-off runs; the hand-off views (`make handoff`,
[runs/handoff.rst](runs/handoff.rst)), with each cell once in the top's GDS
([runs/handoff_gds_cells.rst](runs/handoff_gds_cells.rst)); the bench's
core_reset order check, fixed at its cause and passing seeds 1 to 400 in both
simulators ([runs/core_reset_order_check.rst](runs/core_reset_order_check.rst)).

Release 1.5 is signed off at both levels: its run ended with SIGNOFF PASS
at each level and every one of the project's own checks passing, with the
two missed cell targets reported as open by the layout check, and `signoff
run --release` passed at both levels on the same build
([runs/release_1_5.rst](runs/release_1_5.rst)). Release 1.4
([runs/release_1_4.rst](runs/release_1_4.rst)) and release 1.2 were the
signed-off designs before it ([runs/release_1_2.rst](runs/release_1_2.rst));
release 1.3 was not signed off ([runs/release_1_3.rst](runs/release_1_3.rst)).
Earlier releases and their landing checks are in
[runs/release_1_1.rst](runs/release_1_1.rst),
[runs/release_1_0_1.rst](runs/release_1_0_1.rst),
[runs/release_1_0.rst](runs/release_1_0.rst) and
[runs/landing_check.rst](runs/landing_check.rst).

Open, each with its cause in the named record:

- Figures of release 1.5 that are worse than release 1.4's, each within its
  limit or goal: the partition's setup slack (+5.2 ps against +7.3 ps), the
  top's virus power and drop at 1.25 times it (180.22 mW and 1.655% against
  179.16 mW and 1.648%), flat timing's hold at FF (+3.2 and +1.6 ps against
  +4.9 and +4.7 ps), the spread of the core port registers' clock in flat
  timing (42.0 ps at SS against 18.0 ps, bound 55.6 ps), the SLVT shares
  (5.6%, 5.4% and 5.6% against 4.1%, 3.0% and 4.0%, limit 35%) and the cells
  at synthesis (31,156 and 18,393 against 31,090 and 18,366; the top's RTL
  did not change and the cause of its 27 more was not traced)
  ([runs/release_1_5.rst](runs/release_1_5.rst)). Against release 1.2, the
  partition's setup slack, flat timing's hold, the cells at synthesis and
  the top's die, 2.43 um higher for the turns' spine wires, are worse too.
- The cells in the layout are worse than release 1.4's, 35,485 against
  35,325 in the partition and 33,176 against 32,617 at the top, where the
  repair of release 1.5 was to keep every figure of the listed misses. The
  owed entries add 24 registers and their logic, layouts of functionally
  equal forms of the partition differ by up to 450 cells, and the best form
  found was kept
  ([runs/crossbar_owed_entries.rst](runs/crossbar_owed_entries.rst), section
  Cells). At the top, the mesh inputs' hold buffers went from 598 to 952:
  the repair after global routing, which may use only buffers, added 562 of
  them ([runs/release_1_5.rst](runs/release_1_5.rst)).
- Flat timing reads the mesh inputs' hold worse than the top's layout does,
  since it counts them from the partitions' registers and the layout sees
  the partitions by their views; the layout counts them 18 ps earlier for
  hold, and its repair does not follow that offset one for one (24 ps gave
  less margin than 18 ps). The spread between the two readings was not
  traced ([runs/crossbar_owed_entries.rst](runs/crossbar_owed_entries.rst)).
- Cells. The partition holds 35,485 cells against the target of 34,300 and
  the top 33,176 against 30,500. Both stand in `tb/pending`
  ([runs/partition_port_shares.rst](runs/partition_port_shares.rst),
  [runs/ahs_top_spine_repeaters.rst](runs/ahs_top_spine_repeaters.rst),
  [runs/crossbar_turns.rst](runs/crossbar_turns.rst)).
- The crossbar's turn can rest for a cycle on a home whose last message for
  the owner has just been granted, since a home reports its waiting owners a
  cycle late. The random runs take 3,499 and 3,366 cycles for the messages
  that took 3,438 and 3,402 in release 1.2; the difference was not traced
  ([runs/crossbar_turns.rst](runs/crossbar_turns.rst)).
- The pipeline model (`model/ahs_pipeline.m`) does not model the crossbar's
  turns; the bench's crossbar cases are their only check.
- The crossbar's deliveries into the owner keep 208 ps of the partition
  (input delay 870 ps) against their share of 198 ps; at 880 ps the layout of
  the release misses setup by 1.5 ps
  ([runs/partition_port_shares.rst](runs/partition_port_shares.rst)).
- The flow's timer reads the partition's outputs about 30 ps worse than
  sign-off on the same layout, for setup and for hold: it takes the reference
  register's early clock arrival for an output's setup check and its late one
  for hold, with the reconvergence credit, where sign-off takes the late one
  for setup and the early one for hold (`scripts/port_offset.tcl`,
  [runs/partition_port_shares.rst](runs/partition_port_shares.rst)). The
  flow counts outputs a fixed 26 ps shorter, not that spread as each step
  could read it at its reference register. The top's layout reads its core
  clock outputs' hold the same way, 35.7 ps worse than sign-off at FF, and
  counts a fixed 30 ps for it ([runs/crossbar_turns.rst](runs/crossbar_turns.rst)).
- The crossbar cases of the full run use engines 6, 5 and 2 and home 1 at one
  seed each, but for `turned_refill`, which runs in all eight rotations of
  its roles, and `owed_chain`, which uses engines 6, 5, 3 and 2 (the lone message's case draws its delays from the bench's seed,
  and sign-off runs one), and the reset counts of the interface come from resets that fall just
  after a rising edge ([runs/full_owner_rotation.rst](runs/full_owner_rotation.rst)).
- `turned_refill` takes its input as the issue states only in part: the
  busy engine's input is to be wanted by several homes in every cycle, which
  no port shows, so the case checks that the busy engine took a message in
  90% or more of the cycles of all trials of a configuration. A single trial
  with less demand is not caught by itself; under the two-state simulator 28
  of the 144 trials have 1 to 3 cycles without a message taken, which a
  trace of one trial put down to the engine's queue, not to the crossbar
  ([runs/crossbar_owed_entries.rst](runs/crossbar_owed_entries.rst)).
- Both levels pad hold with the kit's HB hold cells (HB1xp67 to HB4xp67),
  which the flow's list of barred cells (`*xp*_ASAP7*`) keeps out of every
  other step: the partition's routed hold repair, where that list is not
  applied, and the top's repair after the tree, which lifts it for hold
  alone. Sign-off's routing, LVS, electrical and timing checks passed with
  them and the drc windows drawn found nothing; why the flow bars those
  cells was not established ([runs/release_1_1.rst](runs/release_1_1.rst),
  [runs/crossbar_turns.rst](runs/crossbar_turns.rst)).
- DRC coverage. The drc check draws 285 of the top's 1,425 windows and 36
  of the partition's 126 in each run; only the first seed was drawn on the
  release 1.5 layouts. On the release 1.2 layouts, seeds 1 to 8 drew 107 of
  the partition's windows and seeds 1 and 2 409 of the top's, all passing
  ([runs/drc_coverage.rst](runs/drc_coverage.rst)).
- `power_mw` counts each SRAM at its Liberty power and again at the 2.0 mW of
  the limits, where the specification takes 2.0 mW in all
  ([runs/power_breakdown.rst](runs/power_breakdown.rst)). The figures and
  targets are kept as the command counts them.
- Mutant survivors. The top's 102 and the partition's 28, 31, 90 and 107
  (the places of the top's 99 and the partition's 23, 27 and 90 in that
  record, numbered again with the RTL) are argued to change no port, but the
  sequential equivalence proofs of those places gave no answer, the top's in
  5,396 s and the partition's three in 8,176 to 9,264 s with a budget of
  10,800 s, so they stay listed
  ([runs/mutant_survivors.rst](runs/mutant_survivors.rst)). Top mutant 8 is
  now caught by the registers run, and the sign-off command proves top
  mutant 107 equal when its own proof is not killed.
- The testbench does not time an AHB write held through the reload after a
  fabric reset, whose wait the interface does not fix, and it takes the
  core as ready from its first credit pulse after the release, since no port
  shows it ([runs/ahb_wait_states.rst](runs/ahb_wait_states.rst)).
- The SRAM `fakeregfile_128x64` has a typical-only Liberty view, so timing,
  power and drop through the SRAMs are estimates.
- The port shares of the specification's timing budgets leave the
  inter-level OCV, about 40 ps, to the top's sign-off and to flat timing,
  which both pass (DR-22, [doc/design_review.rst](doc/design_review.rst)).
- The sign-off command reads one list of open items, `tb/pending`, which
  stands beside the testbench that the lock compares and holds the two cell
  targets.

## RTL freeze

The RTL is frozen at commit b233ca0. A later change to `rtl/` needs a
reason from a report, a review or a failing test, written in its commit and in
`runs/`. The changes since are the wait queue's clock gates of release 1.1
(commit 792f625), whose reason is the power breakdown
([runs/queue_clock_gates.rst](runs/queue_clock_gates.rst)), and the two
fault repairs of release 1.2, the home's request choice (commit a96ad90) and
the reset synchronizer (commit 5b1c3f0), whose reasons are the failing cases
and the RTL ([runs/full_owner_rotation.rst](runs/full_owner_rotation.rst)),
the crossbar's turns of release 1.3 (commits 1a46592, 53d5df6 and
a0e501f), whose reason is the two failing cases of the full run, and the
turn's move straight to the next waiting home of release 1.4 (commit
7b9fe44), whose reason is the full run's failing case of a lone message at a
full engine ([runs/crossbar_turns.rst](runs/crossbar_turns.rst)), and the
owed entries of release 1.5 (commits 264c880, 7774788, ae91d11 and b356ffd),
whose reason is the full run's failing case `turned_refill` and D-10
([runs/crossbar_owed_entries.rst](runs/crossbar_owed_entries.rst)).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks at both levels, the
partition's flow through global placement, the equivalence proof of its placed
netlist, the early sign-off of both levels, the floorplan check, the layout
and flat-timing checks on their bad inputs, the scan shift and reset runs of
the placed netlists and of their broken copies, and the testbench's runs in the
four-state simulator. `make signoff` rebuilds both levels from the checkout to
GDS, runs the sign-off command on the partition and then on the top, draws the
virus IR maps, writes the hand-off views and runs the project's own checks; the
design is signed off only when it ends with SIGNOFF PASS at both levels and
every check passed (`SIGNOFF_JOBS` sets the sign-off command's parallel jobs, 4 by default, and
`SIGNOFF_RECORD` names the levels whose figures go to `runs/signoff.csv`;
the other levels' figures are compared with the rows there).

Results go to `$(BUILD)`, by default `build/`, made by hand as a link to a
folder outside the checkout. Each stage of the flow depends on a stamp in
`$(BUILD)/stamps` that holds the checksums of its inputs and its settings
([mk/stamps.mk](mk/stamps.mk)); the stamp is written again only when one of
them changes, so a stage is redone when an input's content changes, not when
only its date does, and each stage starts from the database that the stage
before it saved. Other targets:

| target | does |
|---|---|
| `make bench` | the testbench's twelve runs through the sign-off command |
| `make bench-four-state` | the same runs in the four-state simulator |
| `make part-final`, `make top-final` | each level from synthesis through the tree, routing and fill to the final report and GDS |
| `make part-views` | the partition's abstract and a timing view for each corner |
| `make flat-timing` | timing of both levels' final netlists and parasitics together, every mode and corner |
| `make layout-targets` | SLVT share, utilization, sizes and channels from the final layouts |
| `make repair-classes` | every buffer added after synthesis at both levels, classed by the path it serves, from the final layouts of `REPAIR_FROM` (by default `$(BUILD)`), and `make repair-classes-fails` runs it on bad inputs ([runs/repair_buffers.rst](runs/repair_buffers.rst)) |
| `make power-breakdown` | the virus power of both levels by group, threshold, unit and clock gate, from the final layouts and sign-off runs of `POWER_FROM` (by default `$(BUILD)`), held to each run's `power_mw` within 3%, and `make power-breakdown-fails` runs it on bad inputs ([runs/power_breakdown.rst](runs/power_breakdown.rst)) |
| `make gate-checks` | scan shift through every chain and the four-state reset run, on the final netlists |
| `make top-bumps` | the bump feed points of the top's drop analysis, from its routed layout |
| `make handoff` | the hand-off views of both levels in `$(BUILD)/handoff` (GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode and corner, virus IR maps), from the signed-off results alone ([doc/integration.rst](doc/integration.rst)) |
| `make model` | the two protocol models (needs the rumur package; outside CI) |

Needed: the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, OpenROAD,
KLayout, Verilator, and the synthesis, layout, simulation and equivalence
tools that [tools/README.rst](tools/README.rst) names with their versions.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `part/` the partition, `top/` the top level |
| `models/` | simulation models of the SRAM macro and the clock gate cell |
| `tb/` | the testbench and its reference model, locked; `tb/gates/` the scan and reset harnesses; `tb/pending` the open items |
| `model/` | the protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and picture scripts |
| `mk/`, `tools/` | make rules; everything that names the tools is under `tools/` |
| `signoff/` | sign-off configurations, the locked limits and the bump feed points |
| `scripts/` | the project's own checks, `make ci` and `make signoff` |
| `tests/cases/` | bad inputs of the project's checks, all written here |
| `runs/` | the table of runs, the sign-off record and a record of each run that decided something |
| `doc/` | specification, interface, integration notes, review table, models |
