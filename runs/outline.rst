Partition outline
=================

The partition outline is sized so that, once the clock trees are built and timing is repaired,
the standard cells fill 60% of the core less the two CIR banks. The strip follows from it: four
partitions in a row with three 25 um channels and 20 um margins at the west and east make the
die's width, and the partition height, the 20 um south margin and the top strip make its height.

Measurement
-----------

Run ``outline-plan`` placed the 104-tap partition at the plan's outline of 1,371 x 1,010 um and
then ran the clock tree stage (``flow/fpv_chain/cts.tcl``): trees of ``clk_core`` and ``clk_rx``,
the banks' clock taps, setup repair and hold repair at the slow and fast corners. These lines
come from its logs::

    place: 32725 cells, 2 macros, utilization 50.15%
    [INFO CTS-0018]     Created 863 clock buffers.
    [INFO CTS-0018]     Created 65 clock buffers.
    cts: 33749 cells, 2 macros, utilization 51.89%, hold cells 0.03% of cell area

The cell area grew from 592,364 um2 placed to 612,874 um2 after the tree and repair, by 3.5%.
The tree added 928 buffers, and repair removed about as many buffers as it added while it sized
2,300 cells.

Derivation
----------

The top strip keeps the plan's 215 um here.

==================================================== ===================
Figure                                               Value
==================================================== ===================
cell area after tree and repair (``outline-plan``)   612,874 um2
free core at 60%                                     1,021,457 um2
two CIR banks                                        186,361 um2
core needed                                          1,207,818 um2
partition outline                                    1,297 x 943 um
core of that outline (2,690 sites x 247 rows)        1,291.20 x 933.66 um, 1,205,542 um2
die width, 4 x 1,297 + 3 x 25 + 2 x 20               5,303 um
die height, 943 + 20 + 215                           1,178 um
die area                                             6.247 mm2, 4.50:1
==================================================== ===================

The width follows from the height at 4.5:1, so the partition height is the one free figure, and
the smallest height whose snapped core holds the cells at 60% was taken.

Check
-----

Run ``outline-1297`` rebuilt the partition at 1,297 x 943 um through the clock tree stage::

    place: 32374 cells, 2 macros, utilization 57.82%
    cts: 33460 cells, 2 macros, utilization 59.86%, hold cells 0.02% of cell area
      slow: WNS 0.891 ns, TNS 0.000 ns, hold WNS 0.081 ns, hold TNS 0.000 ns
      fast: WNS 2.339 ns, TNS 0.000 ns, hold WNS 0.050 ns, hold TNS 0.000 ns

=================== ================ ================
Figure              ``outline-plan`` ``outline-1297``
=================== ================ ================
outline             1,371 x 1,010    1,297 x 943
placed cell area    592,364 um2      589,252 um2
placed utilization  50.15%           57.82%
after tree, repair  612,874 um2      610,097 um2
utilization         51.89%           59.86%
setup WNS (slow)    1.002 ns         0.891 ns
die                 5,600 x 1,245    5,303 x 1,178
=================== ================ ================

The placed utilization of 57.8% is the figure that ``scripts/check_floorplan.py`` holds a placed
DEF to (``placed_utilization``).

A taller top strip
------------------

The top's routability fix (run record Top routability) needs a top strip of 280 um. At 4.5:1 and the
same core, the partition becomes shorter and wider:

==================================================== ===================
Figure                                               Value
==================================================== ===================
core needed, as above                                1,207,818 um2
partition outline                                    1,337 x 914 um
core of that outline (2,773 sites x 240 rows)        1,331.04 x 907.20 um, 1,207,519 um2
die width, 4 x 1,337 + 3 x 25 + 2 x 20               5,463 um
die height, 914 + 20 + 280                           1,214 um
die area                                             6.632 mm2, 4.50:1
==================================================== ===================

The core of that outline falls 299 um2 (0.02%) short of the core needed, so the cell area of
``outline-plan`` would fill it to 60.02%. One more row would have added 3.78 um of height for a
difference well inside the spread between runs, so the outline was kept. Run ``outline-1337``
placed it at 57.84%. After routing (run ``chain-route-b``, run record Partition routing)
the cells fill 59.94% of the core less the banks::

    final: 33863 cells, 2 macros, utilization 59.94%, hold cells 0.45% of cell area
