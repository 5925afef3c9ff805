Placed slack by sign-off mode
=============================

``make part-mode-timing`` and ``make top-mode-timing`` time the placed database
of each level with the sign-off constraints of each mode (``constraints/*_func.sdc``
and ``*_shift.sdc``), at SS and FF, with estimated wires and ideal clocks. The
partition is run 7 of the views record, the top run 11 of the wire estimate
record, whose run 14 reports the same placement. The top counts the partitions by their views.

=========  =====  ======  ==============  ==============
Level      Mode   Corner  Setup WNS, TNS  Hold WNS, TNS
=========  =====  ======  ==============  ==============
ahs_part   func   slow    -11.9, -20.5    26.8, 0
ahs_part   func   fast    145.9, 0        8.5, 0
ahs_part   shift  slow    8,877.1, 0      26.8, 0
ahs_part   shift  fast    9,034.9, 0      8.5, 0
ahs_top    func   slow    -88.6, -2,175   20.7, 0
ahs_top    func   fast    234.6, 0        3.1, 0
ahs_top    shift  slow    6,029.4, 0      20.7, 0
ahs_top    shift  fast    6,523.8, 0      3.1, 0
=========  =====  ======  ==============  ==============

All figures are in ps. The top's functional setup reads -88.6 ps here against
-100.5 ps in the flow's own report, which times the flow's constraints, with
``scan_en`` and ``test_mode`` free.

The first run of the top's modes missed hold by 427 ps in func and 4,997 ps in
shift, at the two clock muxes::

    Startpoint: scan_clk (input port clocked by core_clk)
    Endpoint: _19225_ (rising clock gating-check end-point clocked by core_clk)
                   -427.09   slack (VIOLATED)

Each mode gave its unused clock ports input delays as data, which then met the
selected clock at the mux. The modes now hold those ports at 0 by case
analysis (commit 9393d33), and the table above is from after that change. The
early sign-off of the top passed on the same layout afterwards.

Not checked: the clock trees, and the partition's internal paths at the top,
which the views leave out.
