Review of the spine stage and the clock trunk
=============================================

The spine register stage on the dispatch and lookup lanes (finding D-5 of
*Donnerel-AHS design review*) and the partitions' own clock trunk from the
core mux were added after the first layout, and until now only the project's
own rows covered them. They were given to a reviewer who had no part in the
design, with the requirements and the specification's sections on the
operation, the pipeline, the top-level units, the credit loops, clocking
(with a new section on the trunk and its measured arrivals) and the timing
budgets, and the interface's sections on resets and on latency and
throughput. The reviewer saw no RTL, run record or review row, worked
concrete cases edge by edge and reported five faults, each with its case.
They are rows DR-22 to DR-26 of the review table.

Findings and what the design showed
-----------------------------------

======  ========  =========================================================  ==========================================
row     severity  fault, as checked against the design                        change and covering run
======  ========  =========================================================  ==========================================
DR-22   serious   the spine shares add up to the whole 1,078 ps, each from   text: the shares are each level's targets,
                  its own level's mean clock, so the OCV between the         the whole path is held by the top's
                  levels' clock branches (about 40 ps at SS) is budgeted     sign-off and flat timing. Flat timing at
                  nowhere. Confirmed: the partition's SDC takes its share    SS passes at +26.4 ps. The shares were not
                  as input or output delay from its own mean arrival         cut.
DR-23   serious   the interface counted port delays from the clock pin,      text: the interface counts from the port
                  while the constraints, the sign-off command and the        registers' clock, the specification gives
                  integration notes count from the port registers' mean      the measured insertion and the margins on
                  arrival. Confirmed: the mesh port registers sit at 429     that reference. Port register skew item of
                  to 437 ps at SS, not the planned 200 ps                    sign-off, flat timing's port check
DR-24   serious   the interface promised the rate to a mesh stop that turns  text: 6 cycles after the edge that samples
                  a credit into a message within 8 cycles, which can give    the pulse. The virus run sends its
                  an 11-cycle loop and 145 messages per 100 cycles.          stream again at that turnaround
                  Confirmed from the specification's mesh loop (4 spare      (``runs/mesh_turnaround.rst``)
                  cycles), which the interface did not state in edges
DR-25   minor     the trunk section named a 30 ps lead. Confirmed by flat    text: lead per corner, hold named in both
                  timing: 13.9 ps at SS, -5.5 ps at FF                       directions. Flat timing hold +13.4 ps (FF)
DR-26   minor     the latency definition mixed a sampling edge and a         text: both ends are the edges that load
                  loading edge. The bench's figure (8) follows the loading   the port's register. The latency run
                  convention at both ends                                    fails on any value but 8
======  ========  =========================================================  ==========================================

None of the five calls for a change of the RTL, so the RTL freeze at b233ca0
stands. DR-22 leaves the budget table as it was: cutting the shares by the
OCV would take about 40 ps from the partition's input and output delays,
where the partition's own setup slack is +22.3 ps, and both levels would have
to be laid out and closed again.

Cases that held
---------------

The reviewer also worked these through from the text and found them holding:
the staging slot loop (9 cycles, 16 slots cover it with 7 cycles of crossbar
wait, both channels into one home included), the FIFO place loop (6 cycles by
the text, 8 places, at most 5 lookups queued when pairs land on one bank),
the table entry loops (6 cycles on a hit, 14 + S on a miss by the text), the
queue entry loop (6 + S by the text), a lookup and the
release of the same line meeting across the stage in all three orders, a core
reset with messages in the stage and in the return registers, the queue
reached at E8 within the bound of nine, and hold at both corners.

Not settled by the review
-------------------------

The reviewer asked whether a completion is registered before the release and
the queue credit leave, since one more register would lower the bounds on the
engine's service time by one cycle. The RTL registers it (the queue's
completion input register), and the bank registers releases at its port, so
the miss loop is 15 + S and the queue loop 7 + S, and the bounds are 81 and
121 cycles, not 82 and 122. The FIFO loop is 5 cycles, not 6. The
specification's table was corrected (row D-7).

The reviewer could not place the spine stage from the text (the specification
puts it about halfway from the dispatcher to the far partitions, in section
Top placement, which it did not read), and found the table entry's count
width (11 bits, section Count width) and the order of one line's messages
across homes (free, section Ordering and shared resources) outside its
sections. These are stated in the specification and were not findings.
