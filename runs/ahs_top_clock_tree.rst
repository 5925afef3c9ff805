Top: clock tree against the partitions' insertion delay
=======================================================

These runs took the top from placement through the clock tree (``make top-cts``,
6 threads) with partition views written from the partition's clock tree stage,
so each view carries its insertion delay: 185 to 245 ps at SS from the pin to
the earliest flop and 289 to 348 ps to the latest (``min_clock_tree_path`` and
``max_clock_tree_path``). Timing is the flow's, at SS and FF with 5% derates,
propagated clocks and placement estimates. Run numbers go on from the wire
estimate record.

Run 15 placed the current RTL on these views: -98.9 ps at SS, at the bank
results from ``u_part2`` to ``u_part4``. With ideal clocks the timer sets each
partition's clock pin back by the view's earliest insertion delay, so placed
figures on these views do not compare with the earlier records.

The stock tree
--------------

Run 16 built the stock tree. Synthesis maps the clock mux to an OA222 that the
placer had left at x = 476 um, near the east end, because only its few data
nets pull it. The tree builder hung the partitions' pins on the core tree and
balanced the top's registers against the partitions' latest flop, which put
them behind up to 20 levels of buffers::

    Clock net "core_clk" has 3826 sinks.
    Latency 173.2 - 802.6 ps, skew 629.5 ps, largest slew at a register 57.6 ps
    slack at the slow corner: setup -50.6 ps, total -9030.1 ps
    slack at the fast corner: hold -12.8 ps, total -105.1 ps

Run 17 moved both muxes before the tree, the core mux to the middle of the
spine and the fabric mux to the east end (``cts_before.tcl``), and bounded the
skew at 40 ps. The registers still lay 207 ps apart, with the partitions' pins
at about 410 ps and the top's registers near 700 ps.

Trunk and balance
-----------------

From run 18 the partitions' clock pins leave the core clock net before the tree
is built, so that the tree serves the top's registers alone, and
``cts_after.tcl`` gives them a trunk of their own from the core mux. The side
that comes early then gets buffers at its root until the partitions' flops,
each its pin's arrival plus the view's mean insertion delay at the pin's slew,
meet the top's registers on average. The scan clock's input of the earlier mux
then gets buffers, since in shift both trees take scan_clk and the capture
cycles time core against fabric registers.

The tree builder took the first library's threshold for its cells. Run 19 gave
it SLVT buffers, which took the top's registers from 465 to 358 ps at SS before
the balance; the tree is about 200 clock buffers.

=====  ===========================================  ========  ========  =========
Run    Change                                       WNS (ps)  TNS (ps)  Hold (ps)
=====  ===========================================  ========  ========  =========
15     placement on the clock tree views            -98.9     -431      7.6
16     stock tree                                   -50.6     -9,030    -12.8
17     muxes placed, skew bound 40 ps               -70.6     -2,215    1.0
18     partition trunk and balance, RVT tree        -42.1     -926      0.9
19     SLVT tree                                    -19.0     -226      7.2
28     top registers lead the partitions by 30 ps   2.9       0         10.0
32     scan clock balance stops short, port buffer  -0.2      -0.2      10.1
=====  ===========================================  ========  ========  =========

WNS and TNS are the SS corner's and hold the FF corner's, after the repair that
follows the tree. The top's own registers lie 95 ps apart by the timer in run
28, derates included, against 207 ps in run 17.

The lead
--------

With the sides balanced on average (runs 19 to 27), the worst paths ran from the
crossbar's ``mig_out_space`` registers into every partition, -65 ps at global
route. The paths back from the partitions into top registers kept 32 ps at
least (``u_migration_xbar.credit[15]``) and their hold at FF 43 ps, and the
global route's wires left the top's registers 18 ps later at SS and 33 ps later
at FF than at the tree. Since run 28 the top's registers lead the partitions'
flops by 30 ps at SS (``TOP_PARTITION_LEAD_PS``)::

    core_clk at the slow corner: top registers 338.6 ps, partition pins 252.1 ps,
    their flops 247.3 ps later
    6 buffers ahead of clkbuf_0__05207_/A for core_clk, 4.8 ps left
    slack at the slow corner: setup 2.9 ps, total 0.0 ps, hold 23.2 ps
    slack at the fast corner: setup 187.6 ps, total 0.0 ps, hold 10.0 ps

Run 32 stops the scan clock's balance short of the core tree, not beyond it,
since in shift the AHB-Lite inputs count from the mean arrival of all registers
and a fabric tree 8 ps late failed their hold at FF by as much (routing
record). The fabric tree now comes 13 ps early at SS in shift.

The mesh input registers fell behind the mean by up to 170 ps at FF in run 20,
when the floorplan's regions still stood during the tree (routing record), and
took 5,931 hold buffers. The regions now go before the repair of placement.

Not checked
-----------

The balance uses the views of the partition's clock tree stage; the routed
views can move its insertion delay, and the balance is measured again on them
when the top is run once more. The views' insertion delay is taken midway
between their earliest and latest flop, not per flop. Flat timing, which counts
for the top, was not run here. The hold repair keeps 10 ps (HOLD_SLACK_MARGIN)
and put 5,390 buffers in at the tree and global route of run 31 and 10,842 in
run 32, most of them on scan paths between gated and ungated branches; the
chains are stitched before the tree and take no account of its leaves.
