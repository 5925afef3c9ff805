Partition floorplan: size, table bank and SRAM channel
======================================================

These runs took the partition from synthesis through global and detailed
placement (``make part-place``) and held the result to the floorplan targets
(``make part-check``). Timing is at SS with 5% derates and 33 ps of setup
uncertainty, on placement estimates with ideal clocks.

Size
----

The first floorplan was sized from the synthesis report's area, which already
holds the SRAMs' Liberty area. The SRAMs were therefore counted twice, and the
placed partition filled 49.2% of a 136.0 x 90.5 um core against the plan's 54%.
The core was sized again from the placed cells (6,059 um2 with taps, port
buffers and both SRAMs): 2402 sites by 320 rows, a die of 131.9 x 88.6 um at
1.49 to 1. The plan's 104 x 69 um cannot hold this RTL, whose synthesis gives
30,893 cells and 7,671 registers at ``ENTRIES = 24`` (the plan counted 22,000
cells and 5,300 flops). The top's floorplan grows to match, about 552 x 240 um,
and the port budgets of the constraints were derived from that floorplan.

Table bank
----------

In the same first run the placer put the bank's registers in the north-east
corner, 38 um east of its pins::

    FAIL table bank: bank registers centred at (106.9, 71.5) um, the plan at the middle of the north edge

The bank's registers now form a group in an inclusive region of 46 x 34 um at
the middle of the spine edge. A first region of 56 x 40 um was filled to about
half, since the placer kept other cells out of it.

SRAM channel
------------

With no blockage the channel between the SRAMs filled like the rest of the
core. A blockage with a maximum density of 50% emptied it completely, and its
end caps made the legalizer fail (DPL-0033) until the blockage kept 1.5 um clear
of the row ends. The final blockage is soft: global placement leaves the
channel to the hold buffers that the SRAM inputs will need, and legalization may
still use it.

Cells barred at the floorplan
-----------------------------

After the port budgets were derived from the larger floorplan, setup fell to
-196 ps on the BIST's address counter, through ``INVxp33`` cells. The flow's
first timing repair, at the floorplan, runs before any step bars cells, and it
had put 4,519 cells of the barred ``*xp*`` sizes into the design. A hook ahead of
the floorplan now bars them.

Results
-------

=====  ====================================  ========  ========  =================  ======  ============
Run    Change                                WNS (ps)  TNS (ps)  Hold SS/FF (ps)    SLVT    Utilization
=====  ====================================  ========  ========  =================  ======  ============
1      first size, no bank region            n/a       n/a       n/a                n/a     49.2%
2      resized, bank region 56 x 40 um       -44.1     -120.9    26.6 / 8.4         4.9%    54.0%
3      bank region 46 x 34, channel at 50%   +8.4      0.0       24.6 / 7.4         10.0%   not kept
4      budgets from the larger floorplan     -196.0    -1587.8   24.3 / 7.1         4.7%    54.1%
5      barred cells at the floorplan         -50.8     -50.8     24.4 / 7.3         6.5%    not kept
6      soft channel blockage                 +7.0      0.0       26.9 / 8.6         4.4%    54.0%
=====  ====================================  ========  ========  =================  ======  ============

Run 1 was not timed, and the utilization of runs 3 and 5 was not kept; both passed the check's band of 50% to 60%. The worst path of run 5 ran from the BIST's compare value
through a 128-bit comparison into ``bist_fail``; in run 6 it is the table bank's
entry count (``u_bank.entry_count[22][9]``, +7.0 ps). Run 6 has 33,816 cells and
1,769 taps and fills 54.0% of the core; all 22 targets of the floorplan check pass, the four scan chains
hold 1,917 or 1,918 flops, and scan enable reaches all 7,671 scan flops and 53
clock gates.

Not checked
-----------

Nothing here is routed, so congestion and wire length are unknown; the M6
straps take a quarter of that layer. Clock tree, hold repair and timing with
extracted parasitics belong to the later stages. The setup slack moved by up to
50 ps between runs with small changes, so the margin of +7 ps is thin.

.. image:: ahs_part_placed.png
