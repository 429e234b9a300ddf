Release 4.0 layout
==================

Release 4.0 lays out both levels again from the RTL that holds Release 3.1's fix of the APB bridge
and the three fixes of the run record Release 4.0. The floorplan, pin tables, supply grid and flow
settings are Release 3.0's but for the two changes below. Trial layouts of the partition were run
at eight threads while the round timeline was written, and the layouts of record at four, the
flow's default, which every later run repeats.

Partition area and the start of a round
---------------------------------------

The first trials of the new timeline gave a partition of 62.17% after routing (trial ``t40-a``),
and in ``t40-e`` its synthesized area was 4,300 um2 over Release 3.1's (502,020 against 497,719
um2). Of that, the
timeline held 1,624 um2 and the correlator 2,077 um2, although its RTL did not change. The
correlator grew because the start of a round, which feeds every accumulator's enable through
``feed`` and ``sign_enter``, waited on a 7-bit compare of the word count with the round length.
Synthesis then duplicated and buffered the enables. The window's state became a register, closed
at the word that completes the round's 512(L + 1) words (commit 7e716b7), and the correlator came
back to 370,547 um2, below Release 3.1's. One timer now serves both the takeover time and the head
mark's wait, which never run at once, and a register of its own for the window's length went.

=========================  ============  =============  ==========  ==========
Trial (eight threads)      Synthesized   Placed         Routed      Setup, ns
=========================  ============  =============  ==========  ==========
``t40-a`` (two counters)   -             -              62.17%      0.069
``t40-b`` (shared timer)   -             -              62.01%      0.086
``t40-d`` (claim counter)  -             -              62.02%      0.057
``t40-e`` (FIFO fix)       502,020 um2   59.87%         62.09%      0.051
``t40-f`` (window reg)     499,004 um2   59.50%         61.45%      0.059
=========================  ============  =============  ==========  ==========

Routing
-------

In ``t40-c`` the first global route, which only prices the wires for the repairs, left two gcell
edges one track over the adjusted capacity (the CORDIC at the west edge and a column of the
correlator). That route is replaced after the repairs, so, as at the top, it now only reports
overflow (commit 785a1b3). In ``t40-d`` the route that detailed routing follows left three Metal1
edges one track over at the bank's readback pins, where Metal1's adjustment leaves a fifth of its
tracks. Detailed routing closes such edges with no violation, as at the top, so the partition now
tolerates three (commit ffc991f), and the layout check still wants no router violation.

Layouts of record
-----------------

With the RTL of commit 06d31bb and the flow's four threads (run ``l40``), both levels routed with no
router violation and no overflow edge beyond the tolerated ones. The final DEF files::

  1a13a7ceecd15595209fc4ec2731f11f047651cf3c870edf48931330346469fd  build/fpv_chain/final.def
  bb054fea3a82acd616462039ddace19b4c580906959ca65a2b713d1c4d4e1db9  build/fpv_top/final.def

==========================  =============  =============
Flow figure (``l40``)       fpv_chain      fpv_top
==========================  =============  =============
Setup, slow corner          0.060 ns       0.105 ns
Hold, fast corner           0.095 ns       0.091 ns
Utilization, placed         59.65%         -
Utilization, routed         62.08%         29.75%
==========================  =============  =============

The partition's placed utilization is within 2 points of its placed target of 57.8%, which the
floorplan check holds. Its routed figure is 0.08 points over the 62% against which the spare set was
sized, and the specification's section Spare set says why the set stays whole. Over the trials the
routed figure moved by 0.8 points with small changes of the RTL and the thread count, mostly in the
hold and setup repairs.
