Partition: whole sign-off run
=============================

The run of release 1.0
----------------------

``SIGNOFF_JOBS=8 SIGNOFF_RECORD="ahs_part ahs_top" make signoff`` on a clean
checkout of commit 453b0ec, with an empty ``HOME``, rebuilt the partition from
its RTL with the scan chains stitched again by clock leaf
(``runs/ahs_top_repair.rst``), the second grid and the tree built with the
table bank's region off (``runs/ir_hot_spots.rst``), and ran ``signoff run
signoff/ahs_part.toml -j 8 --record`` on it, which ended after 2,551 s::

    SIGNOFF PASS ahs_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: ... die_area_um2=11678 ... power_mw=24.488 period_ns=1.111 setup_slack_ns=0.022251 hold_slack_ns=0.013773 ... ir_drop_at_125pct_power_pct=0.20018

The run wrote the partition's row of ``runs/signoff.csv``. Its lock item was
not applicable, since the clean checkout had no locked limits beside it; the
same checkout's ``signoff lock`` and the release run below compared them and
passed.

=============  ===========================================  ===========================
check          release 1.0 (453b0ec)                        before (1ae0cad)
=============  ===========================================  ===========================
slack          setup +22.3 ps, hold +13.8 ps                +8.2 ps, +12.3 ps
ir             0.160% VDD (1.12 mV), 0.143% VSS (1.00 mV)   0.209%, 0.220%
power          24.49 mW                                     24.82 mW
mutants        28 of 30, 19 of 20 (survivors 23, 27, 90)    27 of 30, 18 of 20
drc            0 violations on 36 windows                   0 on 36
gatesim        24 of 24                                     24 of 24
goals          die 11,678 um2 (at most 11,700), drop at     --
               1.25 times the power 0.200% (at most 0.375)
=============  ===========================================  ===========================

The worst setup path is ``mig_in_msg[14]`` into the queue's input register and
the worst hold path ``disp_msg[161]`` into a staging slot, both at the
partition's edge, where the ports' budgets bind. The worst drop on VDD is
beside the buffer that clocks the east SRAM (``sram_clock_buffer_1``), and on
VSS beside a leaf buffer of the tree; the home's input rows, the worst spots
before, no longer lead (``runs/ir_hot_spots.rst``). Further draws of the drc
check are in ``runs/drc_coverage.rst``; the release run is in
``runs/release_1_0.rst``.

The run of commit 1ae0cad
-------------------------

``SIGNOFF_JOBS=8 SIGNOFF_RECORD=ahs_top make signoff`` on a clean checkout of
commit 1ae0cad rebuilt the partition from its RTL (run 13 of
``runs/ahs_part_layout.rst``, run 12 with 25 supply vias taken out beside the
west SRAM's pins) and ran ``signoff run signoff/ahs_part.toml -j 8`` on it,
which ended after 2,800 s::

    SIGNOFF PASS ahs_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check compared the run's 19 main figures with the row of the run
below and found each within 2%; they are equal, since the netlist and the
parasitics are unchanged. The drop on VDD stayed 0.209%; the drawn map
``ahs_part_virus_ir_vdd.png`` is this run's. The drc check drew the same 36
windows as before and found no violation, with 25,911 stock markers (four
fewer, where vias went). Two more draws of 36 windows each, ``--only drc --seed
2`` and ``--seed 3`` on the same layout, passed too. The partition's M4.S.2 markers
were found by the top's run, whose windows fall on the partitions' copies
(``runs/ahs_part_layout.rst``, run 13).

The run on run 12
-----------------

``signoff run signoff/ahs_part.toml -j 4 --record`` on the layout of run 12
(``runs/ahs_part_layout.rst``), from the configuration of commit e889dc5, ended::

    SIGNOFF PASS ahs_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 76 minutes beside sign-off runs of the top. The row it wrote is in
``runs/signoff.csv``.

=============  =========================================================================
check          result
=============  =========================================================================
slack          setup +8.2 ps at SS (``mig_out_grant`` to the staging request gate's
               enable), hold +12.3 ps at FF (a scan path inside the bank), both modes
clocks         slew 31.9 ps at TT (limit 60); port registers within 31.3 ps of their mean
               at SS (limit 55.6)
power          24.82 mW over the virus run's steady window (158 to 726 ns), TT, with
               2.0 mW for each SRAM
ir             0.209% on VDD (1.46 mV) and 0.220% on VSS (1.54 mV), limit 0.3%; 0.275%
               at 1.25 times the virus power
drc            no violation; 25,915 markers in 12 rules that stock blocks break too, not
               judged; the deck ran on 36 of 126 windows
lvs, routing   no open, no short, no router violation, no net above M6
gatesim        all twelve runs on the synthesized and the final netlist, from three random
               starts and all ones, BIST included
coverage       lines 100%, branches 97.3%
mutants        27 of 30 and 18 of 20 in control logic
=============  =========================================================================

Runs before this one
--------------------

The first whole run failed four checks::

    fail slew/func/TT: 82.274 ps (at most 60), u_bist.element[0]$_DFFE_PP_/CLK; 56 of 7672 pins over
    fail synth/test=smoke: fails from seed1, seed2, seed3, ones: %Error: ahs_mesh_receive.sv:148:
         Assertion failed in ahs_tb.dut.u_mesh_receive1: mesh buffer read place does not trail the write place by the count

The clock slew came from the SRAM clock pins on a leaf net, mended in the
layout (``runs/ahs_part_layout.rst``). The gate runs start every register
unknown, and the reset synchronizer can release a block for its first edges
before the reset arrives, so the RTL's invariant checks fired at 1 ns; they
now start once the reset has been held for seven edges (commit b233ca0). The
coverage check had read a testbench that was being edited, and ``record`` had
no row yet.

The second whole run passed, but took its power and drop from the first run,
smoke, since the configuration named no workload: 21.37 mW and 0.202% on
VDD. The configurations now name the virus run and its window, and this run
is the third.

Drop maps
---------

``ahs_part_virus_ir_vdd.png`` and ``ahs_part_virus_ir_vss.png`` show the drop
of this run, drawn by ``flow/common/ir_picture.tcl`` from the sign-off run's
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, from blue (none) to red at
the 0.3% share, in half-micron squares. The worst spot is the input buffers
of the spine edge's west pins; the grid is the first one, unchanged, since
no spot reaches the share, so these maps stand for the grid before and after.
