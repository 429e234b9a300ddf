Release 4.1.1
=============

Release 4.1.1 is a new layout of both levels of Suita-FPV from Release 4.1's RTL and constraints,
in the same die, outline and pin places. ``make signoff`` of Release 4.1 (run ``so41``) gave
``SIGNOFF PASS`` at both levels but failed two project checks, the flat timing across the
hierarchy and the partition's floorplan check, so Release 4.1 was not signed off. Three changes to
the partition's flow mend the floorplan miss, and the new layouts pass the flat timing. The
release was built and signed off once from a clean checkout by ``make signoff`` (run ``so44``).

The flat setup miss
-------------------

In run ``so41`` the flat timing missed setup at the slow corner by 0.031 ns, from chain 2's
``u_correlator.minus[11]`` to ``g_column[11].g_row[2].u_pair.even_q[17]``, where the partition's
own sign-off gave the same path 0.071 ns. In both reports the clock paths leave the same margin
once reconvergence pessimism is taken back (0.111 ns), and every stage of the data path has the
same load and slew; the flat report's data path is 0.10 ns longer, in two cells near the end of
the accumulator's adder and a little in the two after them::

  cell                   partition sign-off   flat timing
  _468_ (a22oi_1)        0.2186               0.258
  _469_ (o21ai_1)        0.1179               0.161
  _471_, _472_           0.1244, 0.1377       0.128, 0.150

The probes of run ``p44-joint`` read the layouts of run ``so41`` in the router's timer, which the
flat check uses:

- The partition alone, with the flow's extraction or the sign-off command's, gives the two cells
  0.2179 and 0.1171 ns and the path 0.069 ns, as sign-off does. The parasitics are not the cause.
- In the flat session, the delay calculation of ``_468_`` (``report_dcalc``) in ``u_chain2``
  adds a joint-input term, a delay for inputs that switch at once, of up to 0.039 ns, and that of
  ``_469_`` one of 0.04 ns. The same gates in ``u_chain0``, ``u_chain1`` and ``u_chain3``,
  which have the same netlist and parasitics, get no such term, and neither does the partition
  alone. The input windows of ``_468_``, read in chain 0 and chain 2, differ only by about
  0.07 ns, the difference of their clock arrivals. The copy that gets the term does not change
  with the order in which the parasitics are read or with 1, 2, 4 or 8 threads.
- With that term turned off in the flat session, chain 2's path reads 0.070 ns, within 1 ps of
  the partition's sign-off, and the other copies read as before (chain 0's 0.055 ns).

The 0.10 ns is therefore the router's timer's joint-input delay, applied to one of the four
copies of the path; the sign-off command's timer has no such term. The flat check was left as it
is. The new layouts below pass it with the term applied to one copy again (chain 1, 0.036 ns,
where the copies without it read 0.077 ns).

The floorplan miss
------------------

The partition placed at 59.92% of its free core in run ``so41``, 2.12 points over its placed
target of 57.8% where the floorplan check allows 2. Of the 610,486 um2 of placed cells, 4,568
buffers (34,722 um2) came from the repairs of the timing-driven placement, and 777 cells
(7,582 um2) were the scan enable tree. The first placement, on which the scan chains are
stitched, still held the 1,485 buffers that synthesis had put inside the partition, as the
placer's own report counts them. Trials from Release 4.1's
synthesis, each a partition layout at four threads:

==========  ==============================================  ==========  ===========================
Trial       Change in the placement stage                   Placed      Result
==========  ==============================================  ==========  ===========================
``so41``    none (Release 4.1)                              59.92%      setup 0.066, routed 62.26%
``t44-a``   every buffer of synthesis taken out first       59.86%      stopped at route: shift
                                                                        setup -7.11 ns
``t44-c``   placement keeps only its later repair pass      60.01%      placed setup -0.917 ns
``t44-d``   placement keeps none of its repairs             60.25%      placed setup -0.702 ns
``t44-e``   scan enable leaves of drive 1                   59.79%      setup 0.055, routed 61.81%;
                                                                        flat -0.017 ns
``t44-f``   ``t44-e`` and the buffers of synthesis taken    59.71%      setup 0.077, routed 61.79%;
            out but for those on port nets                              bank 0 clock edge 0.370 ns
``t44-f1``  ``t44-f`` and a clock buffer for each far bank  59.71%      setup 0.069, routed 61.82%;
                                                                        flat 0.036 ns
==========  ==============================================  ==========  ===========================

Setup is the flow's slack at the slow corner on the final extraction. Flat figures of ``t44-e``
and ``t44-f`` were read with Release 4.1's top; that of ``t44-f1`` with its own new top.

- ``t44-a`` took out every buffer of synthesis before the first placement. The partition's
  ``scan_out`` ports are tied low in the RTL, and synthesis had given them buffers; with those
  gone the ports shared one net, so that chain 5's end drove ``scan_out[3]`` as well and its
  clock-to-port path missed the shift budget by 7.11 ns. A buffer on a port's net now stays
  (commit 6dc9fb1). This alone placed at 59.86%.
- ``t44-c`` and ``t44-d`` left the placement's timing repairs to the later steps. The repair after
  placement then spent more area than the placement's own (60.01% and 60.25%), and placed setup
  fell to -0.9 and -0.7 ns. Not taken.
- ``t44-e``: the scan enable is held by case analysis in both modes, and changes once before a
  40 ns shift. Leaves of drive 1 in place of drive 2 free 1,220 um2 (commit 34877dd); the
  slowest leaf load's slew at the slow corner rises from 0.45 to 1.11 ns, within the cells' 2.51
  ns limit. This alone placed at 59.79%, 0.01 point inside the band.
- ``t44-f`` joined both and placed at 59.71%. Its clock tree took bank 0's clock from a drive-2
  tap 406 um away, and the flat check found a 0.370 ns edge at the bank's clock pin, over the
  0.35 ns clock-path limit; the partition's own timer read the same. The partition's flow now
  gives a bank whose pin lies over 100 um from its tap a drive-8 buffer there, as the top's flow
  does for its memories and as the specification's section Clock-path transition states (commit
  b2519f2). In ``t44-f1`` the two banks' clock pins lead their read registers by 0.311 and
  0.384 ns.

Placed cell area fell from 610,486 to 608,256 um2: 2,484 um2 fewer repair buffers, 1,221 um2
less scan enable tree, and 1,003 um2 more logic from the repairs' sizing.

Layout
------

The layouts of record are ``t44-f1``'s, which run ``so44`` rebuilt byte for byte from a clean
checkout. The top was laid out again on the partition's new views; its last global route left two
gcell edges two tracks over the adjusted capacity (eight tolerated), which detailed routing
closed with no violation.

===========================  =============  =============
Flow figure (``t44-f1``)     fpv_chain      fpv_top
===========================  =============  =============
Setup, slow corner           0.069 ns       0.140 ns
Hold, fast corner            0.103 ns       0.084 ns
Utilization, placed          59.71%         -
Utilization, routed          61.82%         29.76%
Hold cells (flow)            1.17%          1.02%
Cells                        35,709         18,210
===========================  =============  =============

The final DEF files::

  9440947ddca785e7c50f278f2ac91aa0c403e01d8e5154fdf06510cbc6b63a52  build/fpv_chain/final.def
  e61f4125a7d760c478e44bb75c6f64155c1c44b0c6fcfc12ab1394ec214d5566  build/fpv_top/final.def

The sign-off figures of both levels were recorded in ``runs/signoff.csv`` by runs ``rec44-chain``
and ``rec44-top`` on the ``t44-f1`` layouts, with every group but the function checks (``--only``;
the bench figures kept their recorded values). The partition's wire length had fallen 4.6%,
beyond the 2% that the command's ``record`` check allows, so ``make signoff`` would have failed
without them. ``rec44-top`` ran without a passing run of the partition beside it, so its power
left out the four partitions (27.63 mW) and its deck check read inside the partition, where the
kit's SRAM layout has Metal1 pin shapes off the 5 nm grid (8,192 markers of rule 3.1 in the
banks, none in the partition's own run, which leaves the SRAMs as black boxes). Run
``rec44-top-power`` recorded the block's power again with ``rec44-chain``'s report in place
(225.98 mW). Both layouts' placed DEF files passed the early sign-off (run ``early44``, three
checks passed at each level).

How it was signed off
---------------------

``make signoff`` ran once in a clean clone of commit 9357801 beside the locked limits, with an
empty ``build/``, the layout at the default of four threads and the sign-off runs at twelve
(``SIGNOFF_THREADS=12``). It rebuilt both levels to the final DEF files above, byte for byte, ran
the sign-off command on both levels, the strict antenna check beside them, and then every project
check. It started at 18:49 on 2026-12-27 and ended after 122 minutes, at 20:51, with exit
0.

::

  SIGNOFF PASS fpv_chain: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS fpv_top: 31 passed; not applicable: frozen, rebuilt, faults

The partition's ``record`` check passed 17 of 17 items and the top's 18 of 18 against the figures
of ``rec44-chain``, ``rec44-top`` and ``rec44-top-power``. The top's ``levels`` check read the
partition's run of the same GDS, and its deck check left the passed partition as a black box.

=====================================  ===================  ===================
Figure (sign-off command)              fpv_chain            fpv_top
=====================================  ===================  ===================
Core period                            6.25 ns              6.25 ns
Setup slack, slow corner               0.071 ns             0.143 ns
Hold slack, worst corner and mode      0.103 ns (fast)      0.084 ns (fast)
Cells at synthesis                     30,644               11,700
Static drop, worst rail                0.055%               0.180%
Power at the workload, 160 MHz         49.59 mW             225.98 mW
Power at the workload, 128 MHz         46.15 mW             220.63 mW
DRC violations, LVS                    0, clean             0, clean
Line and branch coverage               100%, 99.72%         99.89%, 99.49%
Mutants caught (all, control)          26 of 30, 14 of 20   27 of 30, 19 of 20
Verdict latency, words per cycle       321 cycles, 1.0      321 cycles, 1.0
=====================================  ===================  ===================

Both levels' worst hold is in shift mode at the fast corner: in the partition between two
accumulator registers of the correlator's scan chain (``g_column[7].g_row[0]`` to
``g_column[6].g_row[2]``), at the top from ``scan_in[26]``, the ``clk_apb`` chain's scan input, to
the APB slave's ``answer_rdata[25]``.

Project checks
--------------

All in the build of run ``so44``:

=========================  =======  ==============================================================
Check                      Verdict  Figure
=========================  =======  ==============================================================
``check`` (audit,          PASS     audit 26 files passed; the partition placed at 59.71%, 1.91
floorplan)                          points over its placed target of 57.8%; every other floorplan
                                    item passed at both levels
``pins``                   PASS     every signal pin on its table
``check-layout``           PASS     no router violation, no unrouted net, at both levels
``scan``                   PASS     27 chains shifted, the longest 1,464
``xprop``                  PASS     no control output unknown after reset
``flat``                   PASS     setup 0.036 ns (slow corner), hold 0.084 ns (fast corner,
                                    shift), skew 0.238 ns, clock slew 0.234 ns
``targets``                PASS     hold cells 1.169% and 1.022%, die 6.349 mm2 at 4.4965 to 1,
                                    drops within 1.5%
``equivalence``            PASS     last netlist of each level against the RTL
``gds-check``              PASS     every cell of both merged GDS files against its source
``model-check``            PASS     12 runs, both modes
``macro-resets``           PASS     2 macros in the partition, 5 at the top
``multicycle-proof``       PASS     8 assertions proved; its 3 bad copies fail
``project-faults``         PASS     0 faults missed
``power-128``              PASS     46.15 mW and 220.63 mW at 7.8125 ns
``reset-paths``            PASS     no reset reaches an ``apb_`` output; the faulty top fails
``reset-assertion``        PASS     both final netlists; Release 3.1's FIFO read side fails
``unit-checker``           PASS     12 seeds; 7 broken checkers, each detected
``survivor-proofs``        PASS     4 of 4 proved; 5 bad mutants fail
``pair-proofs``            PASS     7 of 7 proved; 8 bad copies fail
``antenna`` (strict deck)  PASS     worst ratio 179.8 (partition) and 181.1 (top), limit 200
=========================  =======  ==============================================================

``make signoff`` printed ``signoff: both levels and every check passed`` and make exited with 0,
so Release 4.1.1 is signed off. The clone's ``signoff/pending`` still listed Release 4.1's two
misses; no check of ``make signoff`` reads those rows (CI's floorplan step alone does), and both
checks passed. The list is now empty.

CI (``.ci/run``) on a clean clone of commit 4eab19d, which holds this record, with an empty home
folder (run ``ci44``) passed all 38 steps in 2,381 s, the partition's floorplan step among them.

Figures against Release 4.1
---------------------------

=====================================  ===================  ===================
Figure                                 Release 4.1          Release 4.1.1
=====================================  ===================  ===================
Flat setup, hold                       -0.031, 0.062 ns     0.036, 0.084 ns
Partition placed, routed               59.92%, 62.26%       59.71%, 61.82%
Partition setup, hold (sign-off)       0.071, 0.099 ns      0.071, 0.103 ns
Top setup, hold (sign-off)             0.108, 0.062 ns      0.143, 0.084 ns
Core-clock skew, clock slew            0.425, 0.218 ns      0.238, 0.234 ns
Hold cells, partition and top          1.537%, 1.282%       1.169%, 1.022%
Static drop, partition and top         0.060%, 0.145%       0.055%, 0.180%
Strict antenna, partition and top      192.3, 192.3         179.8, 181.1
Power at 160 MHz, partition and block  49.75, 226.67 mW     49.59, 225.98 mW
=====================================  ===================  ===================

The top's ``res_`` outputs keep the least setup of its ports across the hierarchy, 0.129 ns
(0.594 ns in Release 4.1), and its VSS rail drops 0.180%, where Release 4.1's worst rail dropped
0.145%; both within their limits.

The partition's timing views are new, and the top was synthesized again on them: 11,700 cells,
14 fewer than in Release 4.1.
