Virus drop: hot spots and the second grid
=========================================

The first grid of both levels passed its share of the static drop in the
sign-off run of a clean ``make signoff``, at the virus run's power from 158 to
726 ns, with the figures that ``runs/ahs_part_signoff.rst`` and
``runs/ahs_top_signoff.rst`` record. Every figure of the first grid below comes
from that run's layouts, voltages and power per instance.
The specification (*Donnerel-AHS specification*, section Power) still asks for a
second grid with straps and vias over the virus run's hot spots, and for the
clock buffers there to be spread. This record gives the maps and worst spots of
the first grid, the straps, vias and clock placement added for the second, their
cost in routing tracks, and an estimate of their effect. The sign-off run on the
final layouts will give the figures of the second grid.

=====  ====  ===================  ==========  =======
Level  Rail  Drop (sign-off run)  Share       Power
=====  ====  ===================  ==========  =======
part   VDD   1.46 mV, 0.209%      0.3%        24.82 mW
part   VSS   1.54 mV, 0.220%      0.3%        24.82 mW
top    VDD   11.6 mV, 1.66%       2.1%        217.87 mW
top    VSS   11.0 mV, 1.57%       2.1%        217.87 mW
=====  ====  ===================  ==========  =======

The sign-off reports' lines::

    ahs_part drop/VDD 0.20929 % (at most 0.3), 1.46 mV at input436 (24.165, 86.67)
    ahs_part drop/VSS 0.22014 % (at most 0.3), 1.54 mV at input437 (24.165, 86.94)
    ahs_top  drop/VDD 1.6554 % (at most 2.1), 11.6 mV at u_part1 (211.086, 48.957)
    ahs_top  drop/VSS 1.5734 % (at most 2.1), 11 mV at u_part1 (211.086, 48.573)

Maps of the first grid
----------------------

The maps are drawn by ``flow/common/ir_picture.tcl`` from the sign-off run's
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, as ``make signoff`` draws
them, in half-micron squares from blue (no drop) to red at the level's share:
0.3% (2.1 mV) for the partition and 2.1% (14.7 mV) for the top. White would be
over the share, and the bar below each map runs to twice it.

.. image:: ahs_part_virus_ir_vdd_before.png

.. image:: ahs_part_virus_ir_vss_before.png

.. image:: ahs_top_virus_ir_vdd_before.png

.. image:: ahs_top_virus_ir_vss_before.png

Worst spots
-----------

``make ir-hot-spots`` (``scripts/ir_hot_spots.tcl``) reads a level's layout, the
sign-off run's voltages of each rail and its power per instance
(``power/instances.tsv``), and lists the worst spots at least 3 um apart in the
partition and 10 um apart at the top, with each drop in mV and as a part of the
level's share. For each spot it gives the cells within
3 um by group and share of their power, the leading cell types, the clock
buffers, the macro corners within 6 um, and the distance to the nearest strap
of the rail on M5 to M9 and to the nearest via of each level. Input, output,
hold and repair buffers are named by the flow, and other cells by the module in
their register or net names. Cells of the flat netlist whose nets carry no
module name are counted as unnamed logic. The target reads the run under
``HOT_SPOTS_RUN`` (by default ``$(BUILD)/signoff``), writes its tables under
``$(BUILD)/checks/hot_spots``, and fails on a missing or empty input. ``make
signoff`` runs it after both sign-off runs (step ``virus_hot_spots``), so the
second grid's tables come with its maps.

A macro's node in the voltage file is where the analysis sinks the macro's
whole current, so it is listed as a model row where it ranks, and ten spots of
the design are listed beside it.

Partition
~~~~~~~~~

The worst spots of the partition lie in the top four rows under the spine edge's
west pins, above the last M6 pin pair (85.5 to 86.2 um). They hold the input
buffers of the 192 ``disp_msg`` inputs and of 63 of the 80 ``lkq_line`` inputs,
which toggle at every message of the virus run, with their hold buffers. The
rails there reach an M5 strap only every 2.7 um of each net. Next come the
buffer that clocks each SRAM (``sram_clock_buffer_0`` and ``_1``), at the end of
its row next to the SRAM's halo, up to 1 um from the nearest M5 strap, and a
column of clock buffers at x = 89.5 um on the east edge of the table bank's
placement region (section Clock buffers below). The SRAMs' own nodes are model
rows.

.. list-table:: ahs_part VDD: worst spots at least 3 um apart, with the load within 3 um
   :header-rows: 1

   * - rank
     - x, y (um)
     - drop (mV, share)
     - load, cell types, clock buffers and macros
     - nearest straps (um)
     - nearest vias (um)
   * - 1
     - 24.2, 86.7
     - 1.46 (70%)
     - 205 cells, 0.204 mW: input buffers 84%, hold buffers 12%, unnamed logic 2%, u_staging 2%, output buffers 0%; mostly BUFx2, BUFx4, BUFx3; no clock buffer
     - M5 0.9, M6 0.8
     - M4-M5 0.9, M5-M6 1.3
   * - 2
     - 60.2, 33.2
     - 1.42 (68%)
     - 64 cells, 0.032 mW: clock buffers 83%, unnamed logic 10%, hold buffers 7%, g_sram[0] 0%; mostly BUFx10, BUFx4, AOI21x1; 1 clock buffer; north-east corner of g_sram[0].u_sram.u_macro, 2.8 um
     - M5 0.7, M6 1.0
     - M4-M5 0.7, M5-M6 1.2
   * - 3
     - 27.2, 86.7
     - 1.26 (60%)
     - 188 cells, 0.190 mW: input buffers 83%, hold buffers 13%, unnamed logic 2%, u_staging 2%, output buffers 0%; mostly BUFx2, BUFx4, BUFx3; no clock buffer
     - M5 1.3, M6 0.8
     - M4-M5 1.3, M5-M6 1.5
   * - 4
     - 30.2, 86.1
     - 1.08 (51%)
     - 158 cells, 0.161 mW: input buffers 82%, hold buffers 14%, u_staging 2%, unnamed logic 2%, output buffers 0%; mostly BUFx2, BUFx4, BUFx3; no clock buffer
     - M5 1.1, M6 0.3
     - M4-M5 1.1, M5-M6 1.1
   * - 5
     - 16.4, 86.7
     - 1.02 (48%)
     - 154 cells, 0.122 mW: input buffers 76%, hold buffers 10%, unnamed logic 5%, repair buffers 5%, u_staging 4%; mostly BUFx4, BUFx3, BUFx2; no clock buffer
     - M5 1.3, M6 0.8
     - M4-M5 1.3, M5-M6 1.5
   * - 6
     - 21.1, 86.7
     - 0.99 (47%)
     - 174 cells, 0.156 mW: input buffers 82%, hold buffers 10%, unnamed logic 3%, u_staging 3%, repair buffers 1%; mostly BUFx4, BUFx2, BUFx3; no clock buffer
     - M5 0.6, M6 0.8
     - M4-M5 0.6, M5-M6 1.0
   * - model
     - 53.6, 18.0
     - 0.92 (44%)
     - analysis model: the whole current of g_sram[0].u_sram.u_macro (fakeregfile_128x64) sinks at this node
     - M5 0.2, M6 0.0
     - M4-M5 0.4, M5-M6 0.2
   * - model
     - 78.3, 18.0
     - 0.92 (44%)
     - analysis model: the whole current of g_sram[1].u_sram.u_macro (fakeregfile_128x64) sinks at this node
     - M5 0.2, M6 0.0
     - M4-M5 0.4, M5-M6 0.2
   * - 7
     - 89.5, 85.0
     - 0.83 (39%)
     - 201 cells, 0.127 mW: clock buffers 63%, u_bank 23%, output buffers 6%, input buffers 4%, unnamed logic 2%; mostly BUFx16f, SDFHx1, BUFx10; 10 clock buffers
     - M5 1.1, M6 0.5
     - M4-M5 1.1, M5-M6 1.2
   * - 8
     - 89.7, 73.7
     - 0.76 (36%)
     - 171 cells, 0.069 mW: clock buffers 35%, u_bank 33%, unnamed logic 18%, repair buffers 13%, input buffers 1%; mostly SDFHx1, BUFx10, BUFx12; 21 clock buffers
     - M5 0.9, M6 1.0
     - M4-M5 0.9, M5-M6 1.3
   * - 9
     - 71.7, 32.7
     - 0.76 (36%)
     - 47 cells, 0.032 mW: clock buffers 82%, unnamed logic 11%, u_bist 7%, repair buffers 0%, hold buffers 0%; mostly BUFx10, SDFHx1, OA21x2; 1 clock buffer; north-west corner of g_sram[1].u_sram.u_macro, 3.2 um
     - M5 0.1, M6 0.8
     - M4-M5 0.1, M5-M6 0.9
   * - 10
     - 81.4, 53.2
     - 0.73 (35%)
     - 169 cells, 0.036 mW: clock buffers 56%, unnamed logic 22%, u_bank 19%, repair buffers 3%, hold buffers 0%; mostly BUFx24, SDFHx1, XOR2x2; 9 clock buffers
     - M5 1.1, M6 0.0
     - M4-M5 1.1, M5-M6 1.1

.. list-table:: ahs_part VSS: worst spots at least 3 um apart, with the load within 3 um
   :header-rows: 1

   * - rank
     - x, y (um)
     - drop (mV, share)
     - load, cell types, clock buffers and macros
     - nearest straps (um)
     - nearest vias (um)
   * - 1
     - 24.2, 86.9
     - 1.54 (73%)
     - 199 cells, 0.203 mW: input buffers 84%, hold buffers 12%, unnamed logic 2%, u_staging 2%, output buffers 0%; mostly BUFx2, BUFx4, BUFx3; no clock buffer
     - M5 1.1, M6 1.5
     - M4-M5 1.1, M5-M6 1.9
   * - 2
     - 27.3, 86.9
     - 1.36 (65%)
     - 177 cells, 0.185 mW: input buffers 83%, hold buffers 13%, unnamed logic 2%, u_staging 2%, output buffers 0%; mostly BUFx2, BUFx4, BUFx3; no clock buffer
     - M5 1.0, M6 1.5
     - M4-M5 1.0, M5-M6 1.8
   * - 3
     - 60.2, 32.9
     - 1.19 (57%)
     - 58 cells, 0.031 mW: clock buffers 84%, unnamed logic 9%, hold buffers 7%, g_sram[0] 0%; mostly BUFx10, BUFx4, AOI21x1; 1 clock buffer; north-east corner of g_sram[0].u_sram.u_macro, 3.0 um
     - M5 0.5, M6 0.9
     - M4-M5 0.5, M5-M6 1.0
   * - 4
     - 21.0, 86.9
     - 1.15 (55%)
     - 166 cells, 0.156 mW: input buffers 83%, hold buffers 10%, unnamed logic 3%, u_staging 3%, repair buffers 1%; mostly BUFx4, BUFx2, BUFx3; no clock buffer
     - M5 0.7, M6 1.5
     - M4-M5 0.7, M5-M6 1.7
   * - 5
     - 30.4, 86.9
     - 1.10 (52%)
     - 141 cells, 0.152 mW: input buffers 83%, hold buffers 14%, unnamed logic 2%, u_staging 1%, output buffers 0%; mostly BUFx2, BUFx4, BUFx3; no clock buffer
     - M5 0.6, M6 1.5
     - M4-M5 0.6, M5-M6 1.6
   * - 6
     - 16.7, 86.4
     - 1.08 (51%)
     - 162 cells, 0.128 mW: input buffers 75%, hold buffers 10%, unnamed logic 5%, u_staging 5%, repair buffers 4%; mostly BUFx4, BUFx3, BUFx2; no clock buffer
     - M5 0.8, M6 1.0
     - M4-M5 0.8, M5-M6 1.2
   * - 7
     - 71.7, 32.4
     - 0.96 (46%)
     - 37 cells, 0.031 mW: clock buffers 85%, unnamed logic 11%, u_bist 4%, repair buffers 0%, hold buffers 0%; mostly BUFx10, OA21x2, OAI21x1; 1 clock buffer; north-west corner of g_sram[1].u_sram.u_macro, 3.4 um
     - M5 0.0, M6 1.0
     - M4-M5 0.0, M5-M6 1.0
   * - model
     - 53.6, 17.7
     - 0.94 (45%)
     - analysis model: the whole current of g_sram[0].u_sram.u_macro (fakeregfile_128x64) sinks at this node
     - M5 0.4, M6 0.0
     - M4-M5 0.5, M5-M6 0.4
   * - model
     - 78.3, 17.7
     - 0.94 (45%)
     - analysis model: the whole current of g_sram[1].u_sram.u_macro (fakeregfile_128x64) sinks at this node
     - M5 0.4, M6 0.0
     - M4-M5 0.5, M5-M6 0.4
   * - 8
     - 89.5, 85.3
     - 0.93 (44%)
     - 192 cells, 0.124 mW: clock buffers 64%, u_bank 23%, output buffers 5%, input buffers 4%, unnamed logic 2%; mostly BUFx16f, SDFHx1, BUFx10; 9 clock buffers
     - M5 0.9, M6 0.0
     - M4-M5 0.9, M5-M6 0.9
   * - 9
     - 89.4, 81.0
     - 0.83 (40%)
     - 211 cells, 0.150 mW: clock buffers 67%, u_bank 23%, output buffers 5%, unnamed logic 3%, repair buffers 1%; mostly BUFx10, SDFHx1, BUFx16f; 23 clock buffers
     - M5 1.0, M6 1.0
     - M4-M5 1.0, M5-M6 1.4
   * - 10
     - 129.4, 29.2
     - 0.77 (37%)
     - 93 cells, 0.043 mW: u_queue 72%, clock buffers 24%, unnamed logic 4%, repair buffers 0%; mostly SDFHx1, BUFx10, AO32x1; 1 clock buffer
     - M5 1.1, M6 0.4
     - M4-M5 1.1, M5-M6 1.2

Top
~~~

The top's eight worst points are the partitions' sink nodes. The analysis
feeds a partition's 24.82 mW through the middle of each of its M6 supply pins,
which are full-width straps, so the whole current runs to one column in the
partition's middle. The ten worst spots of the top's own cells are engine strip
and spine edge cells on the same columns: the straps that carry a partition's
current to its sink also feed them. The table names each such spot as raised by
the model (``HOT_SINK_COLUMN``, 20 um at the top).

.. list-table:: ahs_top VDD: worst spots at least 10 um apart, with the load within 3 um
   :header-rows: 1

   * - rank
     - x, y (um)
     - drop (mV, share)
     - load, cell types, clock buffers and macros
     - nearest straps (um)
     - nearest vias (um)
   * - model
     - 211.1, 49.0
     - 11.59 (79%)
     - analysis model: the whole current of u_part1 (ahs_part) sinks at this node; on the column of straps that carries u_part5's current to its sink node, 0.0 um off it in x, so raised by the analysis model
     - M5 46.0, M6 46.4, M7 2.4, M8 1.6, M9 2.5
     - M4-M5 46.0, M5-M6 46.4, M6-M7 2.7, M7-M8 2.9, M8-M9 3.0
   * - model
     - 211.1, 190.8
     - 11.51 (78%)
     - analysis model: the whole current of u_part5 (ahs_part) sinks at this node; on the column of straps that carries u_part1's current to its sink node, 0.0 um off it in x, so raised by the analysis model
     - M5 44.8, M6 44.8, M7 2.4, M8 0.0, M9 2.5
     - M4-M5 46.0, M5-M6 44.8, M6-M7 2.7, M7-M8 2.4, M8-M9 2.5
   * - model
     - 351.1, 190.8
     - 10.77 (73%)
     - analysis model: the whole current of u_part6 (ahs_part) sinks at this node; on the column of straps that carries u_part2's current to its sink node, 0.0 um off it in x, so raised by the analysis model
     - M5 44.8, M6 44.8, M7 2.8, M8 0.0, M9 0.0
     - M4-M5 46.0, M5-M6 44.8, M6-M7 3.1, M7-M8 2.8, M8-M9 0.0
   * - model
     - 351.1, 49.0
     - 10.73 (73%)
     - analysis model: the whole current of u_part2 (ahs_part) sinks at this node; on the column of straps that carries u_part6's current to its sink node, 0.0 um off it in x, so raised by the analysis model
     - M5 46.0, M6 46.4, M7 2.8, M8 1.6, M9 0.0
     - M4-M5 46.0, M5-M6 46.4, M6-M7 3.1, M7-M8 3.2, M8-M9 1.6
   * - model
     - 491.0, 190.8
     - 9.73 (66%)
     - analysis model: the whole current of u_part7 (ahs_part) sinks at this node; on the column of straps that carries u_part3's current to its sink node, 0.0 um off it in x, so raised by the analysis model
     - M5 44.8, M6 44.8, M7 3.2, M8 0.0, M9 2.6
     - M4-M5 46.0, M5-M6 44.8, M6-M7 3.5, M7-M8 3.2, M8-M9 2.6
   * - model
     - 71.1, 190.8
     - 9.69 (66%)
     - analysis model: the whole current of u_part4 (ahs_part) sinks at this node; on the column of straps that carries u_part0's current to its sink node, 0.0 um off it in x, so raised by the analysis model
     - M5 44.8, M6 44.8, M7 1.9, M8 0.0, M9 0.0
     - M4-M5 46.0, M5-M6 44.8, M6-M7 2.3, M7-M8 1.9, M8-M9 0.0
   * - model
     - 491.0, 49.0
     - 9.57 (65%)
     - analysis model: the whole current of u_part3 (ahs_part) sinks at this node; on the column of straps that carries u_part7's current to its sink node, 0.0 um off it in x, so raised by the analysis model
     - M5 46.0, M6 46.4, M7 3.2, M8 1.6, M9 2.6
     - M4-M5 46.0, M5-M6 46.4, M6-M7 3.5, M7-M8 3.6, M8-M9 3.1
   * - model
     - 71.1, 49.0
     - 9.50 (65%)
     - analysis model: the whole current of u_part0 (ahs_part) sinks at this node; on the column of straps that carries u_part4's current to its sink node, 0.0 um off it in x, so raised by the analysis model
     - M5 46.0, M6 46.4, M7 1.9, M8 1.6, M9 0.0
     - M4-M5 46.0, M5-M6 46.4, M6-M7 2.3, M7-M8 2.5, M8-M9 1.6
   * - 1
     - 203.4, 0.8
     - 6.87 (47%)
     - 184 cells, 0.017 mW: hold buffers 86%, output buffers 14%, input buffers 0%; mostly BUFx2, BUFx4; no clock buffer; on the column of straps that carries u_part1's current to its sink node, 7.6 um off it in x, so raised by the analysis model
     - M5 0.4, M6 1.5, M7 1.5, M8 4.9, M9 5.4
     - M4-M5 0.4, M5-M6 1.5, M6-M7 1.5, M7-M8 4.9, M8-M9 5.4
   * - 2
     - 213.3, 2.4
     - 6.34 (43%)
     - 185 cells, 0.018 mW: hold buffers 87%, output buffers 13%; mostly BUFx2, BUFx4; no clock buffer; on the column of straps that carries u_part1's current to its sink node, 2.2 um off it in x, so raised by the analysis model
     - M5 0.4, M6 0.0, M7 0.1, M8 3.3, M9 3.3
     - M4-M5 0.4, M5-M6 0.4, M6-M7 0.1, M7-M8 3.3, M8-M9 3.3
   * - 3
     - 204.5, 237.9
     - 6.31 (43%)
     - 185 cells, 0.015 mW: hold buffers 87%, output buffers 13%; mostly BUFx2, BUFx4; no clock buffer; on the column of straps that carries u_part5's current to its sink node, 6.6 um off it in x, so raised by the analysis model
     - M5 0.6, M6 2.0, M7 1.3, M8 0.0, M9 1.2
     - M4-M5 0.6, M5-M6 2.1, M6-M7 2.4, M7-M8 1.3, M8-M9 1.2
   * - 4
     - 193.6, 3.0
     - 6.29 (43%)
     - no powered cell; on the column of straps that carries u_part1's current to its sink node, 17.5 um off it in x, so raised by the analysis model
     - M5 0.7, M6 0.4, M7 1.2, M8 2.8, M9 3.6
     - M4-M5 0.7, M5-M6 0.8, M6-M7 1.3, M7-M8 3.0, M8-M9 3.6
   * - 5
     - 73.3, 2.4
     - 6.22 (42%)
     - 195 cells, 0.017 mW: hold buffers 85%, output buffers 15%; mostly BUFx2, BUFx4; no clock buffer; on the column of straps that carries u_part0's current to its sink node, 2.1 um off it in x, so raised by the analysis model
     - M5 0.1, M6 0.0, M7 0.0, M8 3.3, M9 3.9
     - M4-M5 0.1, M5-M6 0.1, M6-M7 0.0, M7-M8 3.3, M8-M9 3.9
   * - 6
     - 207.8, 143.4
     - 6.13 (42%)
     - 45 cells, 0.123 mW: repair buffers 100%; mostly BUFx3, BUFx5, BUFx4; no clock buffer; on the column of straps that carries u_part5's current to its sink node, 3.3 um off it in x, so raised by the analysis model
     - M5 0.4, M6 1.5, M7 4.6, M8 0.0, M9 0.6
     - M4-M5 0.4, M5-M6 1.5, M6-M7 4.8, M7-M8 4.6, M8-M9 0.6
   * - 7
     - 355.9, 2.4
     - 5.98 (41%)
     - 182 cells, 0.017 mW: hold buffers 83%, output buffers 17%; mostly BUFx2, BUFx4; no clock buffer; on the column of straps that carries u_part2's current to its sink node, 4.8 um off it in x, so raised by the analysis model
     - M5 0.4, M6 0.0, M7 1.5, M8 3.3, M9 3.7
     - M4-M5 0.4, M5-M6 0.4, M6-M7 1.5, M7-M8 3.6, M8-M9 3.7
   * - 8
     - 489.1, 1.9
     - 5.91 (40%)
     - 187 cells, 0.019 mW: hold buffers 88%, output buffers 12%; mostly BUFx2, BUFx4; no clock buffer; on the column of straps that carries u_part3's current to its sink node, 2.0 um off it in x, so raised by the analysis model
     - M5 0.9, M6 0.4, M7 5.1, M8 3.9, M9 4.3
     - M4-M5 0.9, M5-M6 1.0, M6-M7 5.1, M7-M8 6.3, M8-M9 4.3
   * - 9
     - 73.1, 237.3
     - 5.79 (39%)
     - 198 cells, 0.017 mW: hold buffers 85%, output buffers 15%; mostly BUFx2, BUFx4; no clock buffer; on the column of straps that carries u_part4's current to its sink node, 2.0 um off it in x, so raised by the analysis model
     - M5 0.2, M6 1.5, M7 0.0, M8 0.4, M9 1.9
     - M4-M5 0.2, M5-M6 1.5, M6-M7 1.5, M7-M8 0.4, M8-M9 2.0
   * - 10
     - 208.4, 95.8
     - 5.78 (39%)
     - 38 cells, 0.083 mW: repair buffers 100%; mostly BUFx3, BUFx5, BUFx4; no clock buffer; on the column of straps that carries u_part1's current to its sink node, 2.6 um off it in x, so raised by the analysis model
     - M5 1.0, M6 1.5, M7 5.0, M8 0.5, M9 1.2
     - M4-M5 1.0, M5-M6 1.8, M6-M7 5.2, M7-M8 5.0, M8-M9 1.3

.. list-table:: ahs_top VSS: worst spots at least 10 um apart, with the load within 3 um
   :header-rows: 1

   * - rank
     - x, y (um)
     - drop (mV, share)
     - load, cell types, clock buffers and macros
     - nearest straps (um)
     - nearest vias (um)
   * - model
     - 211.1, 48.6
     - 11.01 (75%)
     - analysis model: the whole current of u_part1 (ahs_part) sinks at this node; on the column of straps that carries u_part5's current to its sink node, 0.0 um off it in x, so raised by the analysis model
     - M5 45.9, M6 46.4, M7 2.5, M8 1.2, M9 0.0
     - M4-M5 45.9, M5-M6 46.4, M6-M7 2.8, M7-M8 2.7, M8-M9 1.2
   * - model
     - 491.0, 48.6
     - 10.69 (73%)
     - analysis model: the whole current of u_part3 (ahs_part) sinks at this node; on the column of straps that carries u_part7's current to its sink node, 0.0 um off it in x, so raised by the analysis model
     - M5 45.9, M6 46.4, M7 1.6, M8 1.2, M9 0.0
     - M4-M5 45.9, M5-M6 46.4, M6-M7 2.0, M7-M8 2.0, M8-M9 1.2
   * - model
     - 351.1, 48.6
     - 10.63 (72%)
     - analysis model: the whole current of u_part2 (ahs_part) sinks at this node; on the column of straps that carries u_part6's current to its sink node, 0.0 um off it in x, so raised by the analysis model
     - M5 45.9, M6 46.4, M7 2.0, M8 1.2, M9 2.6
     - M4-M5 45.9, M5-M6 46.4, M6-M7 2.4, M7-M8 2.4, M8-M9 2.8
   * - model
     - 71.1, 48.6
     - 10.56 (72%)
     - analysis model: the whole current of u_part0 (ahs_part) sinks at this node; on the column of straps that carries u_part4's current to its sink node, 0.0 um off it in x, so raised by the analysis model
     - M5 45.9, M6 46.4, M7 2.9, M8 1.2, M9 2.5
     - M4-M5 45.9, M5-M6 46.4, M6-M7 3.2, M7-M8 3.1, M8-M9 2.8
   * - model
     - 211.1, 191.2
     - 10.53 (72%)
     - analysis model: the whole current of u_part5 (ahs_part) sinks at this node; on the column of straps that carries u_part1's current to its sink node, 0.0 um off it in x, so raised by the analysis model
     - M5 44.0, M6 44.0, M7 2.5, M8 2.6, M9 0.0
     - M4-M5 45.9, M5-M6 44.0, M6-M7 2.8, M7-M8 3.6, M8-M9 2.6
   * - model
     - 491.0, 191.2
     - 10.16 (69%)
     - analysis model: the whole current of u_part7 (ahs_part) sinks at this node; on the column of straps that carries u_part3's current to its sink node, 0.0 um off it in x, so raised by the analysis model
     - M5 44.0, M6 44.0, M7 1.6, M8 2.6, M9 0.0
     - M4-M5 45.9, M5-M6 44.0, M6-M7 2.0, M7-M8 3.0, M8-M9 2.6
   * - model
     - 351.1, 191.2
     - 10.00 (68%)
     - analysis model: the whole current of u_part6 (ahs_part) sinks at this node; on the column of straps that carries u_part2's current to its sink node, 0.0 um off it in x, so raised by the analysis model
     - M5 44.0, M6 44.0, M7 2.0, M8 2.6, M9 2.6
     - M4-M5 45.9, M5-M6 44.0, M6-M7 2.4, M7-M8 3.3, M8-M9 3.6
   * - model
     - 71.1, 191.2
     - 10.00 (68%)
     - analysis model: the whole current of u_part4 (ahs_part) sinks at this node; on the column of straps that carries u_part0's current to its sink node, 0.0 um off it in x, so raised by the analysis model
     - M5 44.0, M6 44.0, M7 2.9, M8 2.6, M9 2.5
     - M4-M5 45.9, M5-M6 44.0, M6-M7 3.2, M7-M8 3.9, M8-M9 3.6
   * - 1
     - 346.7, 2.7
     - 6.72 (46%)
     - 189 cells, 0.017 mW: hold buffers 87%, output buffers 13%; mostly BUFx2, BUFx4; no clock buffer; on the column of straps that carries u_part2's current to its sink node, 4.3 um off it in x, so raised by the analysis model
     - M5 0.8, M6 0.5, M7 1.8, M8 0.0, M9 0.0
     - M4-M5 0.8, M5-M6 0.9, M6-M7 1.8, M7-M8 1.8, M8-M9 0.0
   * - 2
     - 216.2, 2.7
     - 6.45 (44%)
     - 179 cells, 0.016 mW: hold buffers 84%, output buffers 16%; mostly BUFx2, BUFx4; no clock buffer; on the column of straps that carries u_part1's current to its sink node, 5.1 um off it in x, so raised by the analysis model
     - M5 0.4, M6 0.5, M7 2.6, M8 0.0, M9 1.4
     - M4-M5 0.4, M5-M6 0.6, M6-M7 2.7, M7-M8 2.6, M8-M9 1.4
   * - 3
     - 336.1, 2.7
     - 6.26 (43%)
     - 1 cells, 0.000 mW: hold buffers 100%; mostly BUFx2; no clock buffer; on the column of straps that carries u_part2's current to its sink node, 14.9 um off it in x, so raised by the analysis model
     - M5 0.5, M6 0.5, M7 1.5, M8 0.0, M9 1.5
     - M4-M5 0.5, M5-M6 0.7, M6-M7 1.6, M7-M8 1.5, M8-M9 1.5
   * - 4
     - 500.5, 2.2
     - 6.22 (42%)
     - 95 cells, 0.009 mW: hold buffers 71%, input buffers 15%, output buffers 14%; mostly BUFx2, BUFx4; no clock buffer; on the column of straps that carries u_part3's current to its sink node, 9.4 um off it in x, so raised by the analysis model
     - M5 0.4, M6 0.0, M7 0.3, M8 0.0, M9 1.2
     - M4-M5 0.4, M5-M6 0.4, M6-M7 0.3, M7-M8 0.3, M8-M9 1.2
   * - 5
     - 348.2, 237.1
     - 6.21 (42%)
     - 190 cells, 0.018 mW: hold buffers 87%, output buffers 13%; mostly BUFx2, BUFx4; no clock buffer; on the column of straps that carries u_part6's current to its sink node, 2.9 um off it in x, so raised by the analysis model
     - M5 0.6, M6 1.6, M7 1.6, M8 1.7, M9 2.0
     - M4-M5 0.6, M5-M6 1.7, M6-M7 1.6, M7-M8 1.7, M8-M9 2.0
   * - 6
     - 510.5, 1.1
     - 6.08 (41%)
     - no powered cell; on the column of straps that carries u_part3's current to its sink node, 19.5 um off it in x, so raised by the analysis model
     - M5 0.9, M6 0.8, M7 0.7, M8 0.7, M9 3.2
     - M4-M5 0.9, M5-M6 1.2, M6-M7 0.8, M7-M8 0.7, M8-M9 3.2
   * - 7
     - 215.1, 237.1
     - 6.05 (41%)
     - 187 cells, 0.018 mW: hold buffers 85%, output buffers 15%; mostly BUFx2, BUFx4; no clock buffer; on the column of straps that carries u_part5's current to its sink node, 4.0 um off it in x, so raised by the analysis model
     - M5 0.6, M6 1.6, M7 4.1, M8 1.7, M9 3.1
     - M4-M5 0.6, M5-M6 1.7, M6-M7 4.1, M7-M8 4.1, M8-M9 3.1
   * - 8
     - 356.7, 2.2
     - 5.98 (41%)
     - 180 cells, 0.017 mW: hold buffers 84%, output buffers 16%; mostly BUFx2, BUFx4; no clock buffer; on the column of straps that carries u_part2's current to its sink node, 5.6 um off it in x, so raised by the analysis model
     - M5 0.5, M6 0.0, M7 2.6, M8 0.0, M9 1.5
     - M4-M5 0.5, M5-M6 0.5, M6-M7 2.6, M7-M8 2.6, M8-M9 1.5
   * - 9
     - 206.2, 2.7
     - 5.97 (41%)
     - 189 cells, 0.018 mW: hold buffers 87%, output buffers 13%; mostly BUFx2, BUFx4; no clock buffer; on the column of straps that carries u_part1's current to its sink node, 4.9 um off it in x, so raised by the analysis model
     - M5 0.9, M6 0.5, M7 1.9, M8 0.0, M9 3.0
     - M4-M5 0.9, M5-M6 1.0, M6-M7 1.9, M7-M8 1.9, M8-M9 3.0
   * - 10
     - 226.2, 1.1
     - 5.88 (40%)
     - no powered cell; on the column of straps that carries u_part1's current to its sink node, 15.1 um off it in x, so raised by the analysis model
     - M5 0.3, M6 0.8, M7 3.5, M8 0.7, M9 0.7
     - M4-M5 0.3, M5-M6 0.9, M6-M7 3.6, M7-M8 3.5, M8-M9 0.7

To see the top's own hot spots, the same analysis was run again with the
partition's abstract cut into pieces of about 5 um, each taking an equal share
of the partition's current, as ``ir_map.tcl`` does for the first IR map
(``runs/ahs_top_ir.rst``), with the sign-off run's power per instance (section
Estimated effect). Its worst spots lie at the spine's west end, over the mesh
receivers, the dispatcher and their leaf clock buffers (up to 15 within 3 um),
and at the middle, over the spine register stage, the east half of the
migration crossbar with the long-wire buffers at the spine edges beside
``u_part1`` and ``u_part5``, and the core clock mux with its leaf and trunk
buffers. The spine's own power gives the same two places: 5.7 mW of its
18.8 mW lies in the first 80 um, with 107 of the top's 231 clock buffers, and
4.8 mW from 200 to 280 um.

.. list-table:: ahs_top VDD with the partitions' current spread (estimate): worst spots at least 10 um apart, with the load within 3 um
   :header-rows: 1

   * - rank
     - x, y (um)
     - drop (mV, share)
     - load, cell types, clock buffers and macros
     - nearest straps (um)
     - nearest vias (um)
   * - 1
     - 65.7, 96.4
     - 3.56 (24%)
     - 122 cells, 0.179 mW: repair buffers 80%, u_dispatcher 13%, clock buffers 7%, output buffers 0%, unnamed logic 0%; mostly BUFx3, BUFx6f, SDFHx1; 1 clock buffer
     - M5 0.8, M6 0.9, M7 2.9, M8 1.0, M9 2.4
     - M4-M5 0.8, M5-M6 1.3, M6-M7 3.0, M7-M8 3.0, M8-M9 2.6
   * - 2
     - 66.1, 143.4
     - 3.36 (23%)
     - 128 cells, 0.178 mW: repair buffers 87%, u_dispatcher 10%, unnamed logic 2%, hold buffers 1%; mostly BUFx3, BUFx6f, BUFx2; no clock buffer
     - M5 0.7, M6 1.5, M7 3.3, M8 0.0, M9 2.9
     - M4-M5 0.7, M5-M6 1.6, M6-M7 3.6, M7-M8 3.3, M8-M9 2.9
   * - 3
     - 272.8, 124.5
     - 3.33 (23%)
     - 138 cells, 0.169 mW: repair buffers 46%, u_spine_stage 30%, unnamed logic 10%, clock buffers 8%, hold buffers 6%; mostly SDFHx1, BUFx3, BUFx2; 1 clock buffer
     - M5 0.6, M6 0.9, M7 4.8, M8 1.3, M9 1.5
     - M4-M5 0.6, M5-M6 1.1, M6-M7 4.8, M7-M8 4.9, M8-M9 2.0
   * - 4
     - 204.2, 96.9
     - 3.29 (22%)
     - 48 cells, 0.118 mW: repair buffers 100%; mostly BUFx3, BUFx5, BUFx4; no clock buffer
     - M5 0.9, M6 0.4, M7 1.0, M8 1.6, M9 1.4
     - M4-M5 0.9, M5-M6 1.0, M6-M7 1.1, M7-M8 1.9, M8-M9 2.1
   * - 5
     - 59.9, 107.7
     - 3.28 (22%)
     - 51 cells, 0.066 mW: clock buffers 44%, u_dispatcher 37%, repair buffers 9%, unnamed logic 6%, u_mesh_receive0 3%; mostly SDFHx1, BUFx12f, BUFx6f; 3 clock buffers
     - M5 0.4, M6 1.5, M7 2.3, M8 2.0, M9 1.7
     - M4-M5 0.4, M5-M6 1.5, M6-M7 2.8, M7-M8 3.1, M8-M9 2.6
   * - 6
     - 272.6, 139.6
     - 3.26 (22%)
     - 118 cells, 0.157 mW: u_spine_stage 37%, repair buffers 36%, unnamed logic 17%, clock buffers 8%, hold buffers 3%; mostly SDFHx1, BUFx3, BUFx2; 1 clock buffer
     - M5 0.4, M6 0.9, M7 4.6, M8 2.2, M9 1.4
     - M4-M5 0.4, M5-M6 1.0, M6-M7 4.7, M7-M8 5.1, M8-M9 2.6
   * - 7
     - 79.3, 116.9
     - 3.25 (22%)
     - 170 cells, 0.086 mW: clock buffers 40%, u_dispatcher 29%, unnamed logic 14%, repair buffers 13%, hold buffers 5%; mostly SDFHx1, BUFx24, BUFx6f; 2 clock buffers
     - M5 0.6, M6 2.0, M7 4.6, M8 0.8, M9 0.0
     - M4-M5 0.6, M5-M6 2.1, M6-M7 5.0, M7-M8 4.7, M8-M9 0.8
   * - 8
     - 206.0, 143.4
     - 3.22 (22%)
     - 46 cells, 0.121 mW: repair buffers 100%; mostly BUFx3, BUFx4, BUFx5; no clock buffer
     - M5 0.8, M6 1.5, M7 2.8, M8 0.0, M9 0.0
     - M4-M5 0.8, M5-M6 1.7, M6-M7 3.2, M7-M8 2.8, M8-M9 0.0
   * - 9
     - 272.2, 107.7
     - 3.16 (22%)
     - 116 cells, 0.154 mW: repair buffers 38%, u_spine_stage 31%, clock buffers 12%, unnamed logic 10%, hold buffers 7%; mostly SDFHx1, BUFx6f, BUFx2; 2 clock buffers
     - M5 0.0, M6 1.5, M7 4.2, M8 2.0, M9 0.9
     - M4-M5 0.0, M5-M6 1.5, M6-M7 4.4, M7-M8 4.6, M8-M9 2.2
   * - 10
     - 281.9, 120.2
     - 3.12 (21%)
     - 19 cells, 0.040 mW: clock buffers 76%, repair buffers 24%; mostly BUFx10, BUFx4, OA222x2; 7 clock buffers
     - M5 1.0, M6 0.9, M7 3.1, M8 0.8, M9 2.7
     - M4-M5 1.0, M5-M6 1.3, M6-M7 3.2, M7-M8 3.2, M8-M9 2.8

.. list-table:: ahs_top VSS with the partitions' current spread (estimate): worst spots at least 10 um apart, with the load within 3 um
   :header-rows: 1

   * - rank
     - x, y (um)
     - drop (mV, share)
     - load, cell types, clock buffers and macros
     - nearest straps (um)
     - nearest vias (um)
   * - 1
     - 27.2, 128.5
     - 3.88 (26%)
     - 173 cells, 0.107 mW: clock buffers 43%, u_mesh_receive1 18%, repair buffers 14%, u_dispatcher 13%, hold buffers 6%; mostly BUFx12f, SDFHx1, BUFx2; 8 clock buffers
     - M5 0.5, M6 1.1, M7 2.2, M8 1.2, M9 0.0
     - M4-M5 0.5, M5-M6 1.2, M6-M7 2.5, M7-M8 2.5, M8-M9 1.2
   * - 2
     - 9.6, 111.2
     - 3.86 (26%)
     - 181 cells, 0.126 mW: hold buffers 37%, u_mesh_receive0 25%, unnamed logic 11%, clock buffers 10%, input buffers 7%; mostly BUFx4, SDFHx1, BUFx8; 1 clock buffer
     - M5 1.0, M6 1.1, M7 4.1, M8 2.5, M9 0.1
     - M4-M5 1.0, M5-M6 1.4, M6-M7 4.2, M7-M8 4.8, M8-M9 2.5
   * - 3
     - 5.6, 138.2
     - 3.65 (25%)
     - 159 cells, 0.100 mW: u_mesh_receive1 37%, hold buffers 33%, clock buffers 12%, repair buffers 8%, input buffers 6%; mostly SDFHx1, BUFx4, BUFx6f; 1 clock buffer
     - M5 0.6, M6 1.9, M7 2.2, M8 0.0, M9 2.3
     - M4-M5 0.6, M5-M6 2.0, M6-M7 2.9, M7-M8 2.2, M8-M9 2.3
   * - 4
     - 34.3, 107.5
     - 3.62 (25%)
     - 194 cells, 0.121 mW: clock buffers 35%, u_mesh_receive0 26%, hold buffers 15%, u_dispatcher 14%, unnamed logic 7%; mostly SDFHx1, BUFx12f, BUFx2; 15 clock buffers
     - M5 0.0, M6 1.6, M7 0.9, M8 0.1, M9 0.0
     - M4-M5 0.0, M5-M6 1.6, M6-M7 1.8, M7-M8 0.9, M8-M9 0.1
   * - 5
     - 6.4, 124.2
     - 3.60 (25%)
     - 182 cells, 0.076 mW: u_mesh_receive1 40%, hold buffers 30%, clock buffers 15%, unnamed logic 10%, input buffers 5%; mostly SDFHx1, BUFx4, BUFx6f; 1 clock buffer
     - M5 0.1, M6 1.1, M7 3.0, M8 0.9, M9 3.2
     - M4-M5 0.1, M5-M6 1.1, M6-M7 3.2, M7-M8 3.1, M8-M9 3.3
   * - 6
     - 10.7, 100.4
     - 3.49 (24%)
     - 184 cells, 0.117 mW: hold buffers 43%, u_mesh_receive0 33%, clock buffers 11%, repair buffers 7%, input buffers 5%; mostly SDFHx1, BUFx4, BUFx2; 1 clock buffer
     - M5 0.1, M6 0.8, M7 3.0, M8 1.1, M9 0.0
     - M4-M5 0.1, M5-M6 0.8, M6-M7 3.1, M7-M8 3.2, M8-M9 1.1
   * - 7
     - 29.0, 96.1
     - 3.43 (23%)
     - 113 cells, 0.060 mW: repair buffers 57%, u_mesh_receive0 18%, u_dispatcher 10%, hold buffers 8%, unnamed logic 5%; mostly BUFx2, BUFx3, SDFHx1; no clock buffer
     - M5 1.0, M6 0.8, M7 4.0, M8 1.6, M9 1.7
     - M4-M5 1.0, M5-M6 1.3, M6-M7 4.1, M7-M8 4.3, M8-M9 2.4
   * - 8
     - 18.0, 122.0
     - 3.42 (23%)
     - 162 cells, 0.061 mW: u_mesh_receive1 34%, hold buffers 20%, clock buffers 12%, u_dispatcher 11%, unnamed logic 11%; mostly SDFHx1, BUFx4, BUFx12f; 3 clock buffers
     - M5 0.8, M6 0.8, M7 3.8, M8 0.0, M9 0.0
     - M4-M5 0.8, M5-M6 1.2, M6-M7 3.8, M7-M8 3.8, M8-M9 0.0
   * - 9
     - 22.7, 139.3
     - 3.39 (23%)
     - 159 cells, 0.080 mW: u_dispatcher 27%, u_mesh_receive1 21%, hold buffers 17%, unnamed logic 16%, clock buffers 14%; mostly SDFHx1, BUFx6f, BUFx2; 1 clock buffer
     - M5 0.7, M6 0.8, M7 1.7, M8 0.0, M9 2.9
     - M4-M5 0.7, M5-M6 1.1, M6-M7 1.9, M7-M8 1.7, M8-M9 2.9
   * - 10
     - 37.7, 143.6
     - 3.33 (23%)
     - 108 cells, 0.063 mW: repair buffers 76%, u_mesh_receive1 17%, unnamed logic 4%, hold buffers 3%, input buffers 0%; mostly BUFx3, BUFx2, SDFHx1; no clock buffer
     - M5 0.8, M6 0.8, M7 1.9, M8 2.1, M9 2.5
     - M4-M5 0.8, M5-M6 1.2, M6-M7 2.1, M7-M8 2.9, M8-M9 3.3

Grid additions
--------------

The additions are made once pdngen has built each level's grid, by
``flow/ahs_part/pdn_hot_spots.tcl`` (the partition's ``POST_PDN_TCL``) and
``flow/ahs_top/pdn_hot_spots.tcl`` (sourced by the top's ``floorplan_def.tcl``,
its ``POST_PDN_TCL``), with the procedures of ``flow/common/pdn_straps.tcl``.
Each existing strap of a net in an area gets a twin of the same width half its
net's pitch away, or a quarter where the other net's straps stand at the half
(M7 at the top), moved by a whole number of routing tracks and kept clear of the
macros' halos and of every other supply shape by the layer's spacing. Vias are
copies of the via stacks that pdngen built at a crossing of the same layers and
widths, so the new cuts keep the pitches of ``add_pdn_connect``: 0.078 um
between M5 and M6 in the partition, ``{0.34 0.08}`` between M6 and M7 and
0.114 um between M8 and M9 at the top (``signoff help closing``, asap7).
The areas are found from the layout: the spine from the partitions' places,
the partition's rows from its ``disp_*`` and ``lkh_*`` input pins and the SRAM
areas from each SRAM's ``rclk`` pin.

=====  ==================================================================  =========  =========
Level  Area (um)                                                           M5 straps  M7 straps
=====  ==================================================================  =========  =========
top    spine's west end: x 0 to 80, y 93.69 to 146.07                      74         16
top    spine's middle: x 200 to 290, y 93.69 to 146.07                     84         16
part   home's rows: x 13.3 to 46.6, y 79.4 to 87.5                          26
part   beside ``g_sram[0]``'s clock pins: x 57.8 to 65.8, y 28.9 to 36.9   7
part   beside ``g_sram[1]``'s clock pins: x 66.1 to 74.1, y 28.9 to 36.9   7
=====  ==================================================================  =========  =========

The via stacks added, counting VDD and VSS together, are:

=====  ========  ========  ========  ========
Level  M2 to M5  M5 to M6  M6 to M7  M7 to M8
=====  ========  ========  ========  ========
top    14,191    1,872     362       196
part   568       111
=====  ========  ========  ========  ========

At the top the twins halve the pitch of M5 (2.16 to 1.08 um for each net) and of
M7 (10.8 to 5.4 um) over the spine's west end, where the mesh receivers, the
dispatcher and their leaf buffers stand, and over its middle, where the east
half of the migration crossbar, the long-wire buffers at the spine edges, the
spine register stage and the core clock mux with the partitions' trunk stand.
The new M5 straps take the rails' current up through M2 to M5 stacks at every
crossing, and the new M7 straps bring the bumps' current down through more M7 to
M8 cuts. A second M6 strap of each net gained 0.14 mV of 3.4 on VSS and 0.04 mV
on VDD in the estimate, for 132 of the spine's 819 M6 tracks over each area; M6
carries the spine's east-west wires, whose count set the spine's width
(*Donnerel-AHS specification*, section Spine width), so M6 keeps its pitch.

In the partition the twins halve the M5 pitch (2.7 to 1.35 um for each net)
over the home's rows and beside each SRAM's clock pins, where the SRAM's clock
buffer stands. The drop there lies in the rails between M5 straps: a second M6
strap over the home's rows gained 0.02 mV of 0.76 for 46 of the 126 M6 tracks
across them, so M6 keeps its pitch too.

Both levels were laid out to their floorplan and grid with these scripts in
the local build folder (``make part-floorplan``, run 14 of the partition, and
``make top-floorplan``, run 35 of the top, on the signed-off partition's
views), and their logs give the counts above and below.

Track cost
~~~~~~~~~~

A track counts as taken where a wire of the layer's minimum width on it would
come within the layer's spacing of a strap. The floorplan logs of both levels
(``FLW-0973``, ``make part-floorplan`` and ``make top-floorplan``) give the
counts across each area; each taken track is lost over the area's length.

========  =========================  ======  ======  ==============  ==============  =======
Level     Area                       Layer   Length  Tracks across   Taken before    Added
========  =========================  ======  ======  ==============  ==============  =======
top       west end, x 0 to 80        M5      52.4    1,667           222 (13.3%)     222 (13.3%)
top       west end                   M7      52.4    1,250           159 (12.7%)     149 (11.9%)
top       middle, x 200 to 290       M5      52.4    1,875           252 (13.4%)     252 (13.4%)
top       middle                     M7      52.4    1,407           170 (12.1%)     160 (11.4%)
part      home's rows                M5      8.1     693             90 (13.0%)      98 (14.1%)
part      beside ``g_sram[0]``       M5      8.0     166             22 (13.3%)      26 (15.7%)
part      beside ``g_sram[1]``       M5      8.0     167             22 (13.2%)      25 (15.0%)
========  =========================  ======  ======  ==============  ==============  =======

Lengths are in um. At the top both layers run north-south, across the spine,
and carry the short runs between the spine's cells and the partitions' M5 pins
on the spine edges. The spine's east-west tracks on M2, M4 and M6 are
unchanged. In the partition the home's rows lie under 326 signal pins on M5 at
a pitch of 0.096 um, so about one pin in seven more stands over a strap and
must step aside before it reaches the rows.

Clock buffers
-------------

In the partition the worst clock spots stand in one column at x = 89.1 to
89.5 um, on the east edge of the table bank's placement region
(``placement.tcl``). The legalizer keeps cells outside the region's group out of
it, so the tree's buffers for the bank's flops and clock gates were placed on
its edge: in the signed-off tree 26 clock buffers stood within 3 um of one at
(89.1, 76.7) um, among them the root buffers of 12 gated branches, each 15 to
25 um from the one clock gate it drives. The top met the same wall with its
own regions and takes them off before timing repair (``runs/ahs_top_routing.rst``).
The partition now does the same ahead of its clock tree: its ``cts_before.tcl``
sources ``flow/common/regions_off.tcl``, which moves from ``flow/ahs_top``, after
the bank's cells have been placed.

A first attempt moved the walled buffers after the tree, halfway towards their
sinks and into the bank's group. It broke up the column but lengthened the
upper levels' wires and shifted the tree's balance. The three runs below start
from one placed partition of this build (run 14), synthesized and placed here on
three threads, so their figures are not those of the signed-off layout; each
ends after the tree's timing repair (``make part-cts``).

=========================================  ==============  ==============  ==============
Figure                                     Region kept     Region kept,    Region off
                                                           buffers moved   before the tree
=========================================  ==============  ==============  ==============
run                                        15              14              16
tree latency (ps)                          242.8 to 332.2  242.8 to 332.2  244.8 to 255.0
tree skew (ps)                             89.4            89.4            10.2
tree wire (um)                             18,882          18,882          16,335
clock buffers                              597             597             542
most clock buffers within 3 um of one      25              16              19
worst setup slack after repair (ps)        -5.23           -14.23          +3.41
worst hold slack after repair (ps)         +15.01          +15.00          +15.00
=========================================  ==============  ==============  ==============

The tree's figures are the tree builder's own report (``CTS-0901``), taken
before any buffer was moved. With the region off the column is gone, and the
largest bunch left stands among the bank's clock gates at (66.9, 61.3) um, which
it drives. The tree is also tighter, so the region is taken off and the buffers
are not moved.

At the top the regions are already off before the tree. Of the 231 clock
buffers of the signed-off tree only two stood more than 6 um from the centre of
their sinks inside a bunch of 8 or more. The leaf buffers at the west end stand
among the mesh receivers' 1,882 flops (up to 15 within 3 um), and the
partitions' trunk ends in pairs of ``BUFx24`` leaves, one for each row, 6.5 um
apart on the spine's centre line at x = 78, 218, 358 and 497 um, of which the
first two pairs lie in the areas with added straps. The settings that would
spread them are:

* the top's register tree: ``-sink_clustering_size 16`` and
  ``-sink_clustering_max_diameter 10`` in ``CTS_ARGS``, so that each leaf buffer
  drives fewer flops, is smaller and stands among them;
* the partitions' trunk (``cts_after.tcl``): each leaf placed beside the clock
  pin of its own partition on the spine edge, about 21 um from the centre line,
  so that the two of a pair stand some 48 um apart. Both legs of the trunk
  change alike, so its balance holds.

Both change the top's clock latencies and hold repair, and need a run of the
top's clock tree and flat timing before they are taken. Neither was tried.

Estimated effect
----------------

``make ir-estimate`` (``flow/common/ir_estimate.tcl``) runs OpenROAD's
``analyze_power_grid`` on a level's final DEF as signed off, once as it stands
and once with the level's ``pdn_hot_spots.tcl`` applied to it. Every instance
draws the power that the sign-off run gave it (``power/instances.tsv``), each
SRAM 2.0 mW more and each partition the 24.82 mW of its own run, as the sign-off
run counted them. The partition is fed over its M6 pins and the top at the bump
points of ``plan.tcl``, as sign-off feeds them. Sheet resistances are the
platform's wire resistance per um at each layer's minimum width, with the
extraction rules' figures for M8 and M9 that the flow's final report uses. The
added straps lie over the routed signal wires in these runs, which the analysis
does not see. The router's own ``analyze_power_grid`` read the partition a fifth
higher than sign-off on the same inputs (``tools/logs/ir_estimate.rst``), so the
estimates run in OpenROAD.

On the partition the method gives the sign-off run's figures for the first grid
exactly. At the top it reads 7% and 9% below them. With M8 and M9 at the
sign-off run's 0.401 ohm a square, in place of the extraction rules' 0.336 and
0.356, it read 11.588 mV on VDD, the sign-off run's own figure, and 10.757 mV on
VSS against 11.01; the rest of the difference on VSS was not traced. The bump
points are the same 448 and 432. Both grids are estimated by the same method,
so the change between them is the estimate's result.

All figures are estimates: the SRAM's Liberty is a typical view only, and each
partition's current at the top is its own run's total.

============================================  ================  ================
Estimate (mV, share of the supply)            First grid        Second grid
============================================  ================  ================
part VDD, worst spot of the design            1.465 (0.209%)    0.910 (0.130%)
part VSS, worst spot of the design            1.541 (0.220%)    0.934 (0.133%)
part VDD / VSS, home's rows                   1.465 / 1.541     0.743 / 0.747
part VDD / VSS, SRAM clock buffers            1.419 / 1.192     0.741 / 0.704
part VDD / VSS, SRAM nodes (model)            0.921 / 0.945     0.921 / 0.945
top VDD, partition sink node (model)          10.784 (1.54%)    10.708 (1.53%)
top VSS, partition sink node (model)          10.053 (1.44%)    10.040 (1.43%)
top VDD / VSS, worst own cell                 6.12 / 5.99       6.08 / 5.99
top VDD / VSS, spine west end                 5.08 / 4.74       4.45 / 4.02
top VDD / VSS, spine middle                   5.28 / 4.56       4.73 / 4.14
top, spread: VDD worst                        3.563 (0.509%)    3.047 (0.435%)
top, spread: VSS worst                        3.875 (0.554%)    3.425 (0.489%)
top, spread: VDD / VSS, spine west end        3.56 / 3.88       2.93 / 3.43
top, spread: VDD / VSS, spine middle          3.33 / 3.01       2.93 / 2.57
top, spread: VDD / VSS, rest of the spine     3.09 / 3.16       3.05 / 3.17
============================================  ================  ================

In the partition the drop of the home's rows and of the SRAM clock buffers
halves, and the worst spot of the design is then the clock column at the bank's
edge (0.91 mV at ``clkbuf_leaf_87_core_clk``, 89.3, 85.1 um), which these runs
keep where the signed-off tree left it; the tree built with the bank's region
off leaves no column there. The worst figure is then the SRAMs' model nodes,
0.945 mV, 0.135%.

At the top the sign-off figure is set by the partitions' sink nodes, which the
straps over the spine barely touch (0.7% less on VDD). Over the spine the
drop falls by 9 to 18% in both models. With the partitions' current spread over
their area, the spine's west end and middle fall by 0.4 to 0.6 mV, and the
worst spot moves to the rest of the spine on VDD (3.05 mV at x = 186.9 um) and
stays at the west end's mesh receivers on VSS (3.43 mV at x = 9.6 um).

Partition power at the top
--------------------------

The top's configuration gave each partition ``macro_mw.ahs_part = 24.82``, typed
from the partition's run. ``signoff help levels`` and ``signoff help settings``
say that a hardened block counts with its own run's power by default, and that
``macro_mw`` is added to each instance. Two runs of the levels and power checks
alone, on copies of the signed-off layouts in the local build folder and a copy
of the configuration without ``macro_mw``, show when the default holds:

* with the layouts under another build folder, where the partition's run had
  judged no GDS of that path, the levels check failed and the power left the
  partitions out::

      note: the power of ahs_part is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
      figures: power_mw=19.306

* with them under ``build``, where the partition's run had judged the same GDS
  and RTL, the levels check passed and each partition counted its own run::

      note: each ahs_part counts with the 24.82 mW of its own run
      PASS  levels       1 of 1 items passed, 0 s
      figures: power_mw=217.88

``make signoff`` runs the partition first, on the same build folder, so the
command's default is what it needs: ``macro_mw.ahs_part`` is taken out of
``signoff/ahs_top.toml``, and the top's power follows the partition's run with
nothing to copy. Where no run of the partition has judged its GDS, the top's
power would miss the partitions, but the levels check then fails the top. The
default gives 217.88 mW where the typed figure gave 217.87, since the run's
figure is 24.8212 mW.

Not checked
-----------

* The second grid has not been routed. The added straps' effect on routing
  (spine-edge pin access on M5 at the top, and the spine-edge pins over the
  partition's home rows) is counted in tracks only, and detailed routing, DRC
  and LVS of the added shapes are left to the final layouts and their sign-off
  run.
* Timing with the second grid and the bank's region off has been read only
  after the partition's clock tree (runs 14 to 16), on a partition synthesized
  and placed on three threads. The drop of the new tree was not estimated. The
  partition's and the top's routed timing, flat timing and sign-off are open
  until the final layouts.
* The drop figures are estimates on the signed-off layouts with the straps laid
  over their routing. The figures of the second grid, and its maps, come from
  the sign-off run on the final layouts.
* The top's CTS settings and trunk placement proposed under Clock buffers were
  not tried.
* The top's floorplan with the added straps was read only for its counts: the
  top has no supply terminals before the bump points are given, so
  ``check_power_grid`` does not run on it there. The estimate's analysis found
  every shape of both nets connected, with the straps added, at both levels.
* Each SRAM draws 7.0 mW in the sign-off run (4.99 mW of its Liberty and the
  2.0 mW of the locked ``[power.macro_mw]``), where the specification counts
  2.0 mW. The estimates keep the sign-off run's figure.
