Release 1.1 outline
===================

Release 1.1 moves both levels to a smaller outline at 4.5 to 1. The partition keeps its core
area on 2,711 sites by 245 rows (1,307.04 x 932.76 um), and the die becomes 5,343.16 x 1,188.30
um, 6.349 mm2 against 6.632 mm2 in Release 1.0.1. The derivation is in the Suita-FPV
specification, section Cells and outline. The runs below were made at four threads on commits
between 23f0821 and d53bf10, in a scratch build that started from the synthesized netlists of
Release 1.0.1. The RTL did not change, and the top was synthesized again only because it reads
the partition's new timing model.

Partition
---------

The first run, ``r11-chain-a``, set the die to 1,307.04 x 931.86 um, the figure of 2.88 um of core
margin on every side. The floorplan snapped the core's lower edge from 2.88 to 3.78 um, the first
row boundary, and made 244 rows instead of 245::

  [WARNING IFP-0028] Core area lower left (2.880, 2.880) snapped to (2.880, 3.780).
  [INFO IFP-0001] Added 244 rows of 2711 site CoreSite.

The die height was raised to 932.76 um, so that the rows run from 3.78 to 929.88 um with 2.88 um
above them (``r11-chain-b``). That outline is 1,219,154 um2, within the partition's goal of
1,222,100 um2. The TopMetal1 straps moved to a pitch of 74.3 um from 20 um, so that the last of
the 18 straps ends 19.94 um short of the east edge.

The sign-off of ``r11-chain-b`` (run ``so-chain-b``) passed every check but ``record``, which
failed on the new setup slack (1.070 ns against the recorded 0.866 ns) and power (45.861 mW
against 44.952 mW). Its hold slack was 0.046 ns, under Release 1.0.1's 0.055 ns, on a scan input
in shift mode at the fast corner::

  hold/shift/fast_1p32V_m40C 0.046019 ns (at least 0), scan_in[5] to u_fifo.entry_data[1][2]$_DFFE_PP_/SCD

The ECO had read that path 0.014 ns better on its own extraction than the final stage's corner
extractions did. An ECO hold margin of 0.07 ns (``r11-chain-c``) took the hold cells to 1.676%,
over Release 1.0.1's 1.227%, and 0.05 ns (``r11-chain-d``) gave 0.075 ns for 1.193%, which was
kept. Spreading the partition's pins 2.88 um apart (``r11-chain-e``, for the top's routes into
the north pins, below) moved the placement so far that setup fell to 0.494 ns and the hold cells
rose to 1.507%, so the pins stay packed.

=============================  =============  =============  =============  =============  =============
Partition, flow's final stage  Release 1.0.1  r11-chain-a    r11-chain-b    r11-chain-c    r11-chain-d
=============================  =============  =============  =============  =============  =============
Outline, um                    1,337 x 914    1,307 x 931.9  1,307 x 932.8  1,307 x 932.8  1,307 x 932.8
Rows                           240            244            245            245            245
Utilization                    61.09%         61.62%         61.51%         -              -
Setup slack, slow              0.859 ns       0.743 ns       1.068 ns       1.068 ns       1.068 ns
Hold slack, fast               0.054 ns       0.055 ns       0.057 ns       0.096 ns       0.075 ns
Hold slack, shift, fast        -              -              0.041 ns       0.096 ns       0.075 ns
Hold cells, share of area      1.227%         1.105%         1.069%         1.676%         1.193%
Router violations              0              0              0              0              0
=============================  =============  =============  =============  =============  =============

Top
---

The top was judged at global route. The route stage stops when a global route leaves a gcell
edge over its adjusted capacity, so each run below that fails there reached global routing and
no further.

``r11-top-a`` put the macro row at the east end with the result log west of the tables, as in
Release 1.0.1 (log, geometry, calibration, sign buffer 0, sign buffer 1), 20 um apart. Its placed
slack was 0.533 ns, and 154 nets passed the sign buffers' west edge from pins below them, against
182 Metal3 and Metal5 tracks in the band. Global routing left 33 gcell edges over capacity in
three places: the 20 um gap between the sign buffers, where the 32 ``sts_data`` nets, the two
resets and the intake's own nets came down from the pins (capacity 8 to 12, usage 11 to 15), the
band at the log's west end, and the log's pin row::

  bbox = (4896.0000, 986.4000) - (4903.2000, 993.6000) capacity:8 usage:11 congestion:3
    srcs: ... net:rst_core_n net:sts_data[13] net:sts_data[17] ...

The gap between the sign buffers was widened to 40 um (``r11-top-b``), which cleared it, and the
overflow fell to 21 edges, all at the log's west end and its pin row. A wider channel of 200 um
between the fence and the row (``r11-top-c``) made it worse (39 edges) and was dropped. A
placement density of 0.5 in place of 0.6 (``r11-top-d``) spread the band's cells and left 13
edges, 8 of them on TopMetal1 at the log's pins. The layer reserves on Metal3 and TopMetal1 were
then cut from 0.15 and 0.1 to 0.1 and 0 (``r11-top-e``, 4 edges), and on Metal3 and TopMetal2 to
0.05 and 0 (``r11-top-g``, none). The column at the row's west end carries about 545 nets whose
pins all lie below the macros, against about 500 Metal3 and Metal5 tracks in the 111 um band
under the first macro, so the rest must climb over the row, and the reserves on the upper layers
had held those tracks back. A density of 0.45 (``r11-top-f``, 6 edges) gained nothing.

``r11-top-g`` routed with no router violation but missed setup by 0.063 ns. The path ran from the
calibration table's read register, at the table's pins 1.35 mm east of the fence, to the checker's
evaluation, through two ``sg13g2_inv_1`` repair buffers of 1.40 and 1.88 ns::

  0.65    2.78 v u_angle_checker.cal_captured[0]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
  1.40    4.17 ^ rebuffer6277/Y (sg13g2_inv_1)
  1.88    6.06 v rebuffer6278/Y (sg13g2_inv_1)
  ...
 -0.06   slack (VIOLATED)

The spec calls this run ``r11-log-west``. The checker evaluates a table read in the cycle after
its capture, while the log's accesses are registered at both ends, so the tables were moved to
the row's west end, next to the fence, and the log east of them (``r11-top-h``). Setup then met
by 0.595 ns. Global routing left two edges one track over the adjusted capacity, with free
tracks on both (a partition clock pin and the bit select under sign buffer 0). Lower reserves
on Metal2 and Metal4 (``r11-top-i``, 3 edges) and a 40% density cap in the band under the sign
buffers (``r11-top-j``, 7 edges, and 190 nets past the buffers) made it worse, and were dropped.

Review finding O3 asks for a diode at the sink of each net that runs over the macros, where no
cell site lies under the wire. The route stage now takes the nets whose global route after the
repairs has a piece on Metal5 or above that lies over a macro, and puts a diode beside each of
their sink pins before the final global route (``r11-top-k``)::

  antenna: 166 diodes at the sinks of 113 nets routed over macros

With those diodes in place the final global route had no edge over capacity. Hold at the fast
corner came out at 0.038 ns, the worst on the ``sts_data`` inputs, where the ECO's own extraction
read 0.070 ns. A hold margin of 0.1 ns in the ECO (``r11-top-l``) gave 0.082 ns for 1.063% of
hold cells, and 0.07 ns (``r11-top-m``) gave 0.074 ns for 0.802%, which holds both figures of
Release 1.0.1 and was kept.

========================  =======  =========  ======  ======  =====  ========  =========
Run                       Placed   Nets past  GR      Setup   Hold   Hold      Router
                          setup    buffers    edges   slow    fast   cells     violations
========================  =======  =========  ======  ======  =====  ========  =========
Release 1.0.1 (top)       0.532    -          0       0.142   0.064  0.813%    0
r11-top-a                 0.533    154        33      -       -      -         -
r11-top-b                 -1.016   155        21      -       -      -         -
r11-top-c                 0.097    163        39      -       -      -         -
r11-top-d                 0.533    159        13      -       -      -         -
r11-top-e                 0.533    159        4       -       -      -         -
r11-top-f                 -        -          6       -       -      -         -
r11-top-g                 0.533    159        0       -0.063  0.049  0.611%    0
r11-top-h                 0.530    158        2       0.595   0.048  0.353%    0
r11-top-i                 0.530    158        3       -       -      -         -
r11-top-j                 -        190        7       -       -      -         -
r11-top-k                 0.530    158        0       0.730   0.038  0.507%    0
r11-top-l                 0.530    158        0       0.730   0.082  1.063%    0
r11-top-m                 0.530    158        0       0.730   0.074  0.802%    0
========================  =======  =========  ======  ======  =====  ========  =========

The placed slack of ``r11-top-b`` was set by ``rst_rx_n``, which runs from the gap between the sign
buffers to chain 0's south pin, about 5 mm, and took 7.02 ns against its 6.0 ns bound through the
placement's ``sg13g2_buf_1`` length buffers. The same path met in every other run, where
placement buffered it with larger cells, and timing repair holds it after placement. Review
finding O4 covers the reset pins' place.

The top was then synthesized again on the model of ``r11-chain-d`` and laid out on the
floorplan of ``r11-top-m`` (``r11-top-n``). Its final global route left one edge over the adjusted
capacity, above chain 1's north pins, where the partition's pin placer packs 55 pins into 29 um
of edge (x = 807 to 836 um in the partition, at its pitch of 0.96 um on Metal2 and Metal4)::

  2174.4000 979.2000 capacity:7 usage:7 congestion:1   srcs: ... net:scan_enable_buffer_0_71_out

Keeping the fence 60 um above the partitions, so that the band under it is taller
(``r11-top-o``), left 3 edges. A Metal2 reserve of 0.2 in place of 0.3, which gives the routes
that climb from those pins through the band more vertical tracks, left none (``r11-top-p``). The
route stage now tolerates no edge over capacity, where it had tolerated two.

========================  =======  =========  ======  ======  =====  ========  =========
Run                       Placed   Nets past  GR      Setup   Hold   Hold      Router
                          setup    buffers    edges   slow    fast   cells     violations
========================  =======  =========  ======  ======  =====  ========  =========
r11-top-n                 -        158        1       0.794   0.081  0.769%    0
r11-top-o                 -        175        3       -       -      -         -
r11-top-p                 -        158        0       0.738   0.081  0.776%    0
========================  =======  =========  ======  ======  =====  ========  =========

Scan enable slew
----------------

A sign-off run of the top on ``r11-top-p`` with every check but DRC (``so-top-a``) failed the
electrical check on five level-1 buffers of the scan enable tree::

  fail slew/func/slow_1p08V_125C: 5 pins over; worst scan_enable_buffer_1_24/A 2.956 ns (at most
    2.507), scan_enable_buffer_1_5/A 2.901 ns (at most 2.507)

Their nets run up to 1.9 mm from repair buffers of drive 2 that placement had put in the tree
(``fanout6839``, ``load_slew6836``). The ECO never saw them: its own extraction put the worst at
0.47 ns, and the open timer on the final corner extraction at 2.02 ns. Holding every pin to 1.5 ns
in the ECO (``r11-top-s1``) changed nothing for that reason. Larger drivers alone
(``r11-top-s2``, every buffer of the tree and its plain drivers as ``sg13g2_buf_8``) left 2.09 ns
on the open timer, so the wire dominates. A repeater every 800 um on every net of the top
(``r11-top-s3``) added about 750 buffers and broke setup (-0.519 ns). The ECO now does both only on
the scan enable tree's nets, with every other net held (``r11-top-s4``): 434 buffers resized and
26 repeaters, setup 0.740 ns, hold 0.094 ns, hold cells 0.857%, and the worst pin at 0.21 ns on
the open timer. Sign-off's slack and electrical checks then passed on it (``so-top-el``: setup
0.737 ns, hold 0.094 ns). Placement and global routing did not change.

A narrower fence of 1,400 um, from x = 1,269.6 um to the fence's east edge, was tried for the
clock skew below (``r11-top-q``). Its global route used 20.7% of the tracks against 24.1%, but left
3 edges over capacity and a placed slack of 0.188 ns, so the fence keeps the whole width.

Clock skew
----------

``make flat`` on ``r11-top-s4`` gives a core-clock skew of 0.397 ns at the slow corner, against
0.334 ns in Release 1.0.1 and the limit of 0.8 ns. The latest register is in the fence
(``u_regs.event_bits[1]``, 2.334 ns), the earliest in chain 2 (1.937 ns). In Release 1.0.1 they
were a register of the same unit (2.203 ns) and a register of chain 1 (1.869 ns), so both ends
came later and the top's end by more. The cause was not traced further than that. The 63 ps are
given back against a limit of 0.8 ns for the smaller outline, and the narrower fence, which would
have brought the fence's registers nearer the clock pin, did not route (``r11-top-q``).

Antennas at the input ports
---------------------------

The strict antenna check on ``r11-top-s4`` passed, but its worst ratios, 198.9 on ``scan_in[11]``
(Metal5, at ``scan_in_buffer_11429``) and 198.6 on ``sts_data[22]`` (TopMetal2), stood above Release
1.0.1's 195.8. Both are input port nets, whose pins bring no diffusion into the block, so only a
diode guards their gates. Antenna repair with 20% of margin in place of 10% left both as they were,
since its own check counted them safe. The ECO now puts a diode beside every gate that a signal
input port drives (323 diodes), and the strict check then found 195.0 at worst
(``u_streamer.capture0[24]``, Metal4). The margin of 20% was kept. Sign-off's slack and
electrical checks passed on that layout (setup 0.721 ns, hold 0.094 ns).

Sign-off ahead of the release
-----------------------------

``so-chain-d`` signed off the partition of ``r11-chain-d`` whole with ``--record``, which renewed
the partition's figures in ``runs/signoff.csv`` (setup 1.070 ns, hold 0.074 ns, 45.86 mW), and
passed. ``so-top-b``, a whole run of the top with ``--record``, was stopped, because the top's
layout was rebuilt under it for the port diodes. The partition's GDS had also been streamed again
from the same DEF by then, and the top's ``levels`` check refused it: the new file differed from
the judged one in its time stamps alone. The GDS is now written without time stamps, so that the
same layout always gives the same file, and ``so-chain-e`` signed off the partition again (30
checks passed, record included, in 20 minutes at ten threads). ``so-top-rec`` then ran the top's
figure checks with ``levels`` and ``--record`` (setup 0.721 ns, hold 0.094 ns, 206.05 mW, die
6,349,277 um2), whose figures the release run is held to. No whole run of the top's final layout
came before the release run.

Chosen floorplan
----------------

``r11-top-p`` with the ECO of ``r11-top-s4`` and the port diodes, on the partition of
``r11-chain-d``, is the layout of Release 1.1 (commit d53bf10). Its placement and route stages report::

  sign buffers: 158 nets pass their west edge at x = 4449.76 um from pins below them; the band
    of 38.42 um has 182 Metal3 and Metal5 tracks
  sign path: bit select to spine 4.482 ns
  sign path: spine to u_chain0 2.679 ns, queue level 5.177 ns
  sign path: spine to u_chain1 5.149 ns, queue level 6.458 ns
  sign path: spine to u_chain2 5.213 ns, queue level 6.481 ns
  sign path: spine to u_chain3 4.354 ns, queue level 4.721 ns
  antenna: 149 diodes at the sinks of 103 nets routed over macros
  antenna: 323 diodes beside the gates that input ports drive

The spine register sits at x = 3,030.86 um, midway between chain 0's queue pins (1,032.80 um)
and chain 3's (5,028.92 um). Both outer legs meet the partition budget with 2.7 ns or more of
placed slack, and the bit-select leg from the sign buffers with 4.5 ns. The count of nets past the
sign buffers is 158, near the review's estimate of about 165, and 24 fewer than the band's
tracks. The rest of the figures of this layout are those of the release run, in the run record
Release 1.1.

Not done
--------

No run tried an outline other than the one derived in the specification, since the first
outline closed. Jumps to a top metal at the sinks of the over-macro nets, the review's other fix
for O3, were not tried. The overflow counts above are the router's edge counts, not a share of
the die, and the runs that stopped at global routing have no routed figures.
