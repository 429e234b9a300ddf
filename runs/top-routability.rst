Top routability
===============

A global route of the placed top overflowed on about a tenth of the die, worst in the band under
the sign buffers. The congestion report and a count of the nets that cross the strip at a few
places show why. With the result unit fenced east of the macro row and the checker, registers and
APB slave west of it, 220 nets between them ran the whole length of the macro row: the verdict
(65 bits) from the checker, and the last result, log read data, log pointer and count (155 bits)
to the registers. Together with the partitions' readback and report buses, 476 logical nets
crossed the centre of the strip, all through a band of 19 um under the 191 um tall sign buffers.

Two changes cure it. The result log moves to the west end of the macro row, and the result unit
joins the west fence beside it, so that the verdict and register traffic stays local and the
result pins sit north-west of the row; 288 nets then cross the centre. The top strip grows from
215 to 280 um, which widens the band under the sign buffers from 19 to 84 um; the partition
outline is derived again for it (run record Partition outline), and the die stays at 6.63 mm2. The core clock
pin moves to the gap between the two tables, at the strip's centre, and the sign intake and the
resets keep the gap between the sign buffers. The read registers of every macro now sit in a
20 um strip along its pins, as in the partition.

Each change was judged at global route of the placed top, with the route stage's layer
adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above). The first four rows hold the plan's
partition of 1,371 x 1,010 um, the last the new one.

========================================== ========== ======== ============ ==========
Run                                        Strip      Overflow Over 100%    Wire
========================================== ========== ======== ============ ==========
``top-plan-215``: plan's fences and row    215 um     70,747   13.8%        3.60 m
``top-plan-280``: plan's fences and row    280 um     18,358   3.1%         3.09 m
``top-west-215``: log and result west      215 um     18,502   4.3%         2.66 m
``top-west-280``: log and result west      280 um     156      0.0%         2.24 m
``top-1337``: both, partition 1,337 x 914  280 um     92       0.0%         2.19 m
========================================== ========== ======== ============ ==========

The last run's report::

    Metal3          206193         80960           39.26%             1 /  0 / 43
    Metal5          418902        120688           28.81%             1 /  0 / 12
    [INFO GRT-9011] Tightest area (1497.6, 1094.4) (1526.4, 1123.2) um: 113% of what detailed
    routing can fill; 0.0% of the die is above 100%.

Neither change alone is enough, since the plan's row at 280 um still overflows at the mouths of
the fences and the new row at 215 um under the sign buffers. The 92 tracks that remain lie at the
west end of the result log, where the fence meets the row. These runs route the placed design
only: the clock trees, hold cells and antenna cells come later and are judged in the route stage.
The plan's floorplan section still names the old macro order and strip height.
