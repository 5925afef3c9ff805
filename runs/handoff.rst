Hand-off views of both levels
=============================

``make -k -j 2 handoff`` ran on a copy of the build of the ``make signoff`` run
of commit 1ae0cad (``runs/ahs_top_signoff.rst``). The copy holds that run's
sign-off reports, SIGNOFF PASS at both levels with the recorded figures, and
its final databases: the partition's layout of run 13
(``runs/ahs_part_layout.rst``) and the top's of run 34, which that run laid out
again byte for byte in netlist, DEF and parasitics. It took 2 min 11 s and
built every view but the four IR maps before the grid change, which are not yet
in ``runs/``, so the target failed as it must::

    runs/ahs_part_virus_ir_vdd_before.png is missing: the IR map before the grid change is committed with that change's record
    make[1]: *** [mk/handoff.mk:129: runs/ahs_part_virus_ir_vdd_before.png] Error 1

With the views in place, ``make -n handoff`` lists only the recipes of those
four maps and the summary. ``make -n`` on the other 34 files finds each up to
date, and no stage of either level's layout appears.

What was built
--------------

=============================  =============  ==========================================================
File (``build/handoff/``)      Bytes          From
=============================  =============  ==========================================================
``ahs_part/ahs_part.gds``      55,897,244     partition's ``6_final.gds``
``ahs_part/ahs_part.lef``      134,686        partition's abstract in ``build/ahs_part/views``
``ahs_part/ahs_part.v``        4,708,691      partition's ``6_final.v``
``ahs_part/ahs_part_*.lib``    2,314,994      partition's views in ``build/ahs_part/views``, written from
                               2,269,528      ``6_final.odb`` (slow, fast, typical)
                               2,337,779
``ahs_part/ahs_part_*.spef``   68,985,935     the partition's sign-off run, ``parasitics/SS``, ``FF``, ``TT``
                               each
``ahs_part/*_func_*.sdc``      379,346 to     ``constraints/ahs_part_func.sdc`` and ``_shift.sdc``, written
``ahs_part/*_shift_*.sdc``     382,714        back at each corner
``ahs_part/*_after.png``       90,638         the partition's sign-off run, drawn by ``make signoff``
                               91,367
``ahs_top/ahs_top.gds``        136,208,620    top's ``6_final.gds``
``ahs_top/ahs_top.lef``        14,759,055     top's ``6_final.odb``
``ahs_top/ahs_top.v``          4,462,466      top's ``6_final.v``
``ahs_top/ahs_top_*.lib``      5,963,640      top's ``6_final.odb`` and ``6_final.spef``, with the
                               5,835,673      partition's view of the same corner (slow, fast,
                               5,902,880      typical)
``ahs_top/ahs_top_*.spef``     80,372,729     the top's sign-off run, ``parasitics/SS``, ``FF``, ``TT``
                               each
``ahs_top/*_func_*.sdc``       541,192 to     ``constraints/ahs_top_func.sdc`` and ``_shift.sdc``, written
``ahs_top/*_shift_*.sdc``      570,093        back at each corner
``ahs_top/*_after.png``        317,599        the top's sign-off run, drawn by ``make signoff``
                               309,290
=============================  =============  ==========================================================

The folder holds 664 MB. Each sign-off run extracts its level once, with the
kit's ``rcx_patterns.rules``, which holds a single process corner, and after
setting the cut layers' resistance. It writes that extraction for SS, FF and
TT, and the three files of each level are the same byte for byte. The flow
extracts once more with the same rules file in its final report
(``6_final.spef``), and both levels' timing views and flat timing read that
file. No corner lacked a SPEF, so nothing was extracted for the hand-off.

GDS
---

The top's GDS step already reads the partition's ``6_final.gds``, so the top's
GDS holds the partition's layout and no merge was needed. The check reads both
files in KLayout::

    GDS ahs_part: 426647 shapes and 539106 instances of 247 cells, 426647 shapes and 539106 instances in its own GDS
    GDS ahs_part: 241 of its 247 cells hold every shape twice
    GDS ahs_top: PASS

KLayout joins cells of the same name when it reads the kit's cell GDS and then
the partition's, which carries its own copies, so 241 library cells in the top's
GDS hold each shape twice (``SDFHx1_ASAP7_75t_R`` has 596 shapes there and 298 in
the partition's). The copies lie on each other, so the drawn layout is the same,
and the top's sign-off run passed lvs and drc (on its drawn windows) on this
file. The SRAM
``fakeregfile_128x64`` is an empty cell at both levels, since the kit gives it
as an abstract only.

After release 1.0 the merge was changed so that the top's GDS holds each cell
once, and the check fails on a doubled cell (``runs/handoff_gds_cells.rst``).

SDC check
---------

The project's constraints source ``/opt/signoff/sdc.tcl`` and take each port
budget from the register whose clock arrives nearest the mean of the built
tree, which the session measures. One SDC per mode, written at SS, was first
read into FF and TT sessions of the partition, and missed the project's slack:

=====  =======  ==========================  ==========================
mode   corner   project's SDC               SDC written at SS
=====  =======  ==========================  ==========================
func   FF       setup 155.06, hold 11.70    setup 150.67, hold 12.27
func   TT       setup 100.38, hold 13.92    setup 97.02, hold 15.02
=====  =======  ==========================  ==========================

The reference register differs at every corner (at the top's functional mode,
``u_migration_xbar.credit[58]`` at SS, ``u_mesh_receive1.g_place[6].message[79]``
at FF and ``u_mesh_receive1.in_msg[34]`` at TT), so the hand-off has an SDC for
every mode and corner. The files of a mode differ only in those pins.

Each is written back by the router from the mode SDC on the level's final
netlist and SPEF, and then read alone in a fresh session, without the flag that
marks a built tree and without propagating the clocks by hand. The top is timed
with the partition's view of the corner. Slack is in ps:

========  =====  =======  =================  =================
level     mode   corner   project's SDC      written SDC
========  =====  =======  =================  =================
ahs_part  func   SS       +8.20, +15.51      +8.20, +15.51
ahs_part  func   FF       +155.06, +11.70    +155.06, +11.70
ahs_part  func   TT       +100.38, +13.92    +100.38, +13.92
ahs_part  shift  SS       +8,897.20, +15.51  +8,897.20, +15.51
ahs_part  shift  FF       +9,044.06, +11.70  +9,044.06, +11.70
ahs_part  shift  TT       +8,989.38, +13.92  +8,989.38, +13.92
ahs_top   func   SS       +23.13, +27.82     +23.13, +27.82
ahs_top   func   FF       +188.81, +12.75    +188.81, +12.75
ahs_top   func   TT       +133.27, +19.25    +133.27, +19.25
ahs_top   shift  SS       +4,574.39, +27.82  +4,574.39, +27.82
ahs_top   shift  FF       +5,672.11, +12.75  +5,672.11, +12.75
ahs_top   shift  TT       +5,294.28, +19.25  +5,294.28, +19.25
========  =====  =======  =================  =================

Each pair is setup, then hold. Every written SDC gave the same worst slack,
sourced no file and named no path under ``/opt``, the checkout or the build.
These sessions read the kit's libraries and the handed-over netlist and SPEF,
so their figures differ slightly from the sign-off runs' (+8.2 and +12.3 ps for
the partition, +22.8 and +12.7 ps for the top), which stay the figures of
record. The SPEF left 5 drivers of the partition and 37 of the top without
parasitics. None of them has a load: tie cells, unused full-adder outputs and
the eight AHB-Lite inputs that the register port does not read.

Abstract and pins of the top
----------------------------

The top's abstract is a block of 562.14 x 239.76 um with 1,280 signal pins and
the two supply pins, and it obstructs M1 to M9 over the whole block. Its pins,
read from the file:

==================================  ======  =====  ==========================================
pins                                edge    layer  place (um)
==================================  ======  =====  ==========================================
``mesh0_*`` (98)                    west    M4     y 96.88 to 120.40
``mesh1_*`` (98)                    west    M4     y 120.11 to 143.44
``eng0_*`` to ``eng3_*`` (114)      south   M5     x from 60.11, 200.08, 340.04 and 480.01,
                                                   each about 21.7 wide
``eng4_*`` to ``eng7_*`` (114)      north   M5     as engines 0 to 3
``core_clk``, ``core_rst_n``,       south   M5     x 280.76 to 281.34
``scan_clk``, ``test_mode``
``ahb_*`` (93)                      east    M4     y 96.78 to 134.12
``fabric_clk``, ``fabric_rst_n``    east    M4     y 130.67 to 134.80
``scan_en``, ``scan_in``,           east    M4     y 93.71 to 146.03
``scan_out`` (73)
==================================  ======  =====  ==========================================

The bump feed points of the sign-off run (``signoff/ahs_top_bumps.toml``) lie
under 28 VDD and 27 VSS pads centred at x = 31.07 + 50i and y = 19.88 + 50j um,
VDD where i + j is even.

Not handed over, and not checked
--------------------------------

* The IR maps before the grid change, which stop the target until they are
  committed. No grid change has been made (``runs/ahs_top_signoff.rst``), and
  the maps after it are the sign-off runs'.
* The SRAM's layout, which the kit does not have, and any Liberty of it but the
  kit's typical view.
* The flow's own SPEF and the partition's placed views; the sign-off run's
  other reports.
* The top's timing views were written by the router, which warned that they
  leave out path exceptions given with ``-through`` or ``-to``. In the top's
  flow SDC those are the bounds and hold exceptions between ``core_clk`` and
  ``fabric_clk``. No check compares the views with flat timing.
* The SDC files keep the kit's time and capacitance units (ps and fF) and do
  not state them.
