Release 2.0 layout
==================

Release 2.0 is a new layout of both levels, from the RTL with Release 1.2's fixes folded in (run
record Release 1.2 fixes folded into the RTL), in Release 1.1's outline. It takes in the repair
stages' new parasitics (run record Flow parasitics against sign-off), the spare cells (run record
Spare cells), the shift-mode timing models (run record Shift-mode timing models) and the two moved
reset pins. This record covers what the layout itself needed: the pins, the top's routing
reserves and hold repair, the reset legs, and the figures against Release 1.2's floors. Every run
here is at four layout threads.

Pins
----

The first layout of the folded RTL (run ``r20-layout-a``) let the pin placer place the pins as
before, from constraints. A new synthesis gives the placer other nets to weigh, and it moved 175
of the partition's 184 signal pins, and ``clk_rx`` by 26.9 um::

    clk_rx      Release 1.1 ( 940320 360 ) N     r20-layout-a ( 967200 360 ) N

The top and the chip connect to those pins, so each level now places its signal pins from a table
of Release 1.1's final DEF (``flow/fpv_chain/pins.txt``, ``flow/fpv_top/pins.txt``), which
``scripts/pin_table.py`` wrote and whose header gives that DEF's SHA-256 sum. The top's table
leaves out ``rst_rx_n`` and ``rst_core_n``, which the floorplan then places within 5 um of
``clk_rx`` on the south edge and of ``clk_core`` at the strip's centre (outline review O4). ``make
pins`` compares each routed level with its table and fails on a moved, missing or unlisted pin.
``make pins-faults`` shows it failing on the partition's table with one pin a track off and on the
top without its two resets named as moved. The partition's abstract keeps every pin, layer and
size of Release 1.1, and its LEF differs only in the antenna areas of the pins' wires.

Routing reserves at the top
---------------------------

With the pins in place, the top's last global route left three gcell edges one track over the
adjusted capacity (run ``r20-top-a``), two on Metal4 and one on Metal5::

    Metal4   0 /  1 /  2        Metal5   1 /  0 /  1        Total   1 /  1 /  3

Three times the congestion iterations gave the same three edges (``r20-top-c``). A Metal4 reserve
of 0.05 in place of 0.1 and none on Metal5 left none, and detailed routing ended with no violation
in 12 s (``r20-top-b``). With the spare cells in, one Metal4 edge was again one track over, at x =
2,174 um in the band above chain 1's north pins, the place where Release 1.1 met the same limit
(``r20-top-h``)::

    bbox = (2174.4000, 979.2000) - (2181.6000, 986.4000)   capacity:9 usage:10 congestion:1

No Metal4 reserve at all moved the overflow to a Metal5 edge (``r20-top-i``). A Metal2 reserve of
0.1 in place of 0.2 gives the routes that climb from those pins more vertical tracks and left no
edge over capacity (``r20-top-j``), and it is kept. The stage still stops on any edge over
capacity.

Hold repair at the top
----------------------

With the correlated parasitics the top's ECO stage repairs all of the top's hold, and on the first
merged layout (``r20-merge-a``) it took setup from 0.524 ns after routing to 0.376 ns. Two delay
cells at ``u_intake.write_data[15]`` served the hold of ``sts_data[15]``, and sat on the path from
``sts_valid`` as well::

    0.14    8.05 v u_intake._361_/Y (sg13g2_inv_1)
    0.46    8.51 v hold7231/X (sg13g2_dlygate4sd2_1)
    0.43    8.95 v hold7232/X (sg13g2_dlygate4sd2_1)
    0.00    8.95 v u_intake.write_data[15]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
            0.38   slack (MET)

The hold repair now keeps 0.6 ns of setup slack where it can (``hold_setup_margin``), which gave
0.487 ns with hold still met at 0.053 ns (``r20-top-e``). A setup margin of 0.8 ns in every repair
of the top, to hold Release 1.2's 0.721 ns, stopped the route stage on one edge over capacity in
both forms tried (``r20-top-k``, ``r20-top-l``) and was dropped.

Two ideas for the sign buffer 1 read path, whose memory clock came only 0.059 ns ahead of its
capture registers, gained nothing. The tap search already had no tree net in reach near the
target arrival, so a tolerance of 0.03 ns in place of 0.1 ns picked the same tap (``r20-top-g``),
and a reach of 1,300 um found a tap 947 um away whose wire ate most of the gain (lead 0.148 ns) and
stopped the route stage on an edge over capacity (``r20-top-f``).

Partition setup
---------------

The partition's worst path runs from the correlator's ``odd_word`` register through its fan-out
buffers into a pair's accumulator. A setup margin of 1.1 ns in every repair of the partition gave
1.414 ns, but took the routed utilization to 63.47%, over the floorplan check's 62% (run
``r20-chain-m``), and 0.5 ns gave 0.764 ns (``r20-chain-n``). The partition keeps the margin of
0.05 ns.

Reset legs
----------

``make flat`` reports the longest leg of each reset, to the reset register farthest from its pin,
in each mode and corner. Before is Release 1.2's layout (run ``r20-flat-before``), after is this
layout (``release-2.0``), functional mode at the slow corner, against the 6.0 ns bound:

==========  ===================================  ========  ===================================  ========
Reset       Before, farthest register            Arrival   After, farthest register             Arrival
==========  ===================================  ========  ===================================  ========
rst_core_n  u_chain0 FIFO write reset, stage 2   4.304 ns  u_chain3 FIFO write reset, stage 1   4.060 ns
rst_rx_n    u_chain0 FIFO write reset, stage 2   3.298 ns  u_chain3 FIFO write reset, stage 1   2.273 ns
==========  ===================================  ========  ===================================  ========

The assertion of ``rst_rx_n`` gained 1.0 ns and that of ``rst_core_n`` 0.24 ns, with slack of
3.487 ns and 1.701 ns against the bound. The farthest register of each reset is now in chain 3,
whose pins lie 1.3 to 2.6 mm east of the new reset pins.

Against Release 1.2
-------------------

The plan asks that each of Release 1.2's figures be held or given back with a reason. The sign-off
figures are from the whole runs ``r20-record-chain`` and ``r20-record-top`` on this layout, the flat
figures from ``make flat``, the antenna figures from ``make antenna`` and the hold cells from ``make
targets``, all on the build of commit 8efcbef's layout:

=============================  ===========  ===========  =========================================
Figure                         Release 1.2  Release 2.0  Reason for a give-back
=============================  ===========  ===========  =========================================
Partition setup, slow          1.070 ns     1.021 ns     see below
Partition hold, fast           0.074 ns     0.104 ns     held
Top setup, slow                0.721 ns     0.686 ns     see below
Top hold, fast                 0.094 ns     0.057 ns     see below
Flat setup, slow               0.810 ns     0.554 ns     see below
Flat hold, fast                0.066 ns     0.057 ns     the top's hold, see below
Core-clock skew, slow          0.398 ns     0.516 ns     see below
Clock-path slew, slow          0.230 ns     0.332 ns     see below
Strict antenna, partition      175.5        179.9        see below
Strict antenna, top            189.4        190.1        see below
Hold cells, partition          1.193%       1.555%       see below
Hold cells, top                0.852%       1.014%       see below
Static drop, partition         0.057%       0.068%       see below
Static drop, top               0.153%       0.135%       held
=============================  ===========  ===========  =========================================

Every figure stays inside its limit. The reasons are these.

* Partition setup. The worst path runs from ``u_correlator.odd_word`` through its fan-out buffers
  to ``u_correlator.g_column[9].g_row[0].u_pair.odd_q[17]``. It is the same path as in Release 1.1,
  and its slack follows where placement puts the broadcast's buffers. A repair margin that held
  the floor cost 1.9 points of utilization and broke the 62% ceiling (``r20-chain-m``).
* Top setup. The worst path runs from ``u_angle_checker.u_eval.step[3]`` to the geometry table's
  address pins, 0.035 ns short of Release 1.2. A repair margin of 0.8 ns that would have held it
  stopped the route stage on an overflowing edge (``r20-top-k``, ``r20-top-l``).
* Top and flat hold. Release 1.2's 0.094 ns rested on the ECO stage's 0.07 ns hold margin, which
  made up for the old extraction's gap (run record Flow parasitics against sign-off). With the gap
  closed, the hold repair on extracted wires aims at 0.05 ns. The worst hold path runs from
  ``u_regs.round_early3[4]`` to ``u_regs.round_number2[4]``.
* Flat setup. The flat worst is a functional-mode path from a correlator register of chain 2, the
  last register of one of its scan chains, through the partition's ``scan_out`` pin to the top's
  ``scan_out[13]``. Stitching the spare flops into the chains changed which register ends each
  chain. The top's own sign-off reads that arc from the partition's model and finds 0.65 ns or more.
* Skew and clock-path slew. The latest core clock reaches ``u_apb_bridge.u_core.u_sync_req.stage1``
  at 2.289 ns and the earliest a queue register of chain 1 at 1.773 ns. The worst clock slew is at
  the input of the top's third-level buffer ``clkbuf_3_0_0_clk_core``, under the constraints' 0.35
  ns. The tree is built afresh on the new placement, spare flops included, and was not tuned to the
  old figures.
* Strict antenna. Antenna repair leaves each net 10% (partition) or 20% (top) below the limit as
  the flow judges it. The worst partition gate, ``u_first_path._2698_`` at 179.9 on Metal4, lies
  within the partition's repair target. The top's worst, ``rebuffer2277`` at 190.1 on TopMetal1, is
  above the top's target, because the flow's antenna check also credits a driver that only a higher
  metal joins, which the strict deck does not.
* Hold cells. Each level carries 16 spare ``sg13g2_dlygate4sd2_1`` cells (232 um2, 0.037 points of
  the partition's cell area), which count as hold cells. The partition's ECO stage, now on
  sign-off's parasitics, adds 0.45 points (1.11% after routing, 1.56% after the ECO; 0.16 points in
  Release 1.2). The top repairs all of its hold in the ECO stage (0.09% after routing).
* Partition drop. The rise from 0.057% to 0.068% was not traced to a cause. It stays far under the
  1.5% limit.
