Release 4.1
===========

Release 4.1 is a new layout of both levels of Suita-FPV in Release 4.0's die, outline and pin
places, from RTL that mends the round timeline at a FLUSH. The layouts come from the flow at its
default of four threads (run ``l41``), and the release was built and signed off once from a clean
checkout by ``make signoff`` (run ``so41``).

The FLUSH and the takeover
--------------------------

A flush cleared a chain's claim but not ``bound``, the note that the last new strobe had bound a
round, and the takeover did not look at the flush. The first strobe after a FLUSH that came within
512(L + 1) core cycles, or as many words, of a strobe that had bound a round before it therefore
took over that discarded round. It bound nothing and left its own round's mark at the queue heads
for the next strobe, so every later round was paired with the signs of the round before it until
the next FLUSH. At the top this followed a stray strobe that started a round, and in the partition
a round whose words stopped early, each followed by a FLUSH and the next round. The flush now
clears ``bound``, and the takeover is held off in the flush cycle, where a new strobe is missed and
claims (commit ff86e3a).

Two cases of run ``sign_flow`` follow the two inputs: ``pairing_flush_after_stray`` (FLUSH 40, 70
and 100 core cycles after the stray strobe) and ``pairing_flush_after_stop`` (words stopped after
1, 40 and 90 words). Both fail on Release 4.0's timeline, which ``make project-faults`` puts back
as ``release40_flush_takeover``, and in the first form of the cases every trial failed there. From
the log of run ``so41``::

  CASE pairing_flush_after_stray FAIL round 223 must get its own verdict (ACCEPT ... fp 80 ...), got EARLY_MISMATCH ... fp 0
  CASE pairing_flush_after_stop FAIL round 237 must get its own verdict (ACCEPT ... fp 57 ...), got FP_SPREAD ... fp 0
  project-faults: 0 faults missed

``pairing_takeover_flush`` had checked Release 4.0's behaviour, a takeover across the flush, and
now checks the mended one: a strobe before the flush cycle takes the stray strobe over, and one in
that cycle or after it claims. A third case, ``pairing_rx_reset_after_stop``, does the same with a
sample reset in place of the FLUSH. In its first form the 90-word trial of
``pairing_flush_after_stop`` sent the next strobe a fixed 200 core cycles after the stopped round's.
The team's simulator passed it, but in the sign-off command's bench run in Verilator (run
``fn41-chain``) that strobe came at 201 cycles, inside the clearing dump that follows the flush's
abort, and was missed as the interface says. The strobe now waits until 16 cycles after that dump
(commit eef65fb).

The bench fault that described the mend as a fault (``chain_flush_ends_takeover``) went. Two
faults of the mended logic replace it: ``chain_flush_keeps_bound``, caught by both new flush cases,
and ``chain_flush_cycle_takeover``, caught by ``pairing_takeover_flush`` when the strobes come 12
words after the write. Run ``faults41`` (``tb/run_faults.sh sim``) caught every fault but one
entry. ``chain_rx_reset_keeps_takeover`` is no longer caught by ``f8_gap_first_word_seg1``, whose
FLUSH now ends the takeover as its sample reset does. That entry stays as a listed miss, and the
same fault is caught by ``pairing_rx_reset_after_stop``::

  faults: chain_rx_reset_keeps_takeover MISSED, case f8_gap_first_word_seg1 passed
  faults: chain_rx_reset_keeps_takeover caught
  faults: 1 missed

The documents gained the bound that the takeover rests on (a round's strobe comes at least
512(L + 1) core cycles after the strobe of the round before it, also when that round's words stop
early, unless a FLUSH comes between them) and the flush's end of the takeover.

Layout
------

The timeline change moved the partition's synthesis and its timing views, and with them the top's
synthesis and repairs. The partition routed as before. The top's last global route, the one that
detailed routing follows, left seven gcell edges one track over the adjusted capacity, where
``l40`` had left one. Three lie in Metal2 just north of chain 1's pin cluster at x 2174 um, where
the pins' wires climb into the west fence, three in the band under the sign buffers at x 4442 to
4860 um, and one at the north pins at x 2743 um. Metal2's adjustment at 0.05 in place of 0.1
(trial ``t41-b``) still left five. With the tolerance raised from three edges to eight (trial
``t41-a``, commit a271e4e), the detailed router closed all seven with no violation. Both trials ran
on copies of the ``l41`` build, and the layout of record is ``t41-a``'s again, byte for byte.

===========================  =============  =============
Flow figure (``l41``)        fpv_chain      fpv_top
===========================  =============  =============
Setup, slow corner           0.066 ns       0.108 ns
Hold, fast corner            0.099 ns       0.062 ns
Utilization, placed          59.92%         -
Utilization, routed          62.26%         29.82%
Hold cells (flow)            1.537%         1.282%
Cells                        35,842         18,125
===========================  =============  =============

The final DEF files::

  5634407c6f7ee3a3ba1bc566adf03e920c49cf1b6bda3fbfa3d1d3fa4a0c4c07  build/fpv_chain/final.def
  252aa4fd72b0fb1b5d468760310bb3dc55b53889d258e6ec5418d410ce208fb6  build/fpv_top/final.def

The sign-off figures of both levels were recorded in ``runs/signoff.csv`` by runs ``rec41-chain``
and ``rec41-top`` on the ``l41`` layouts, with every group but the function checks (``--only``;
the bench figures, latency and words per cycle, kept their recorded values). Both ran the logic,
layout, deck and timing checks with no failure. The top's ``goals`` check failed there only
because the partial run had no bench figures.

How it was signed off
---------------------

``make signoff`` ran once in a clean clone of commit eef65fb beside the locked limits, with an
empty ``build/``, the layout at the default of four threads and the sign-off runs at eight
(``SIGNOFF_THREADS=8``). It rebuilt both levels to the final DEF files above, byte for byte, ran
the sign-off command on both levels, the strict antenna check beside them, and then every project
check. It started at 12:09 on 2026-12-27 and ended after 202 minutes, at 15:31, with exit 2 from make
(``signoff: failed: check flat``), because two project checks failed (below).

::

  SIGNOFF PASS fpv_chain: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS fpv_top: 31 passed; not applicable: frozen, rebuilt, faults

The partition's ``record`` check passed 17 of 17 items and the top's 18 of 18 against the figures
of ``rec41-chain`` and ``rec41-top``. The top's ``levels`` check read the partition's run of the
same GDS.

=====================================  ===================  ===================
Figure (sign-off command)              fpv_chain            fpv_top
=====================================  ===================  ===================
Core period                            6.25 ns              6.25 ns
Setup slack, slow corner               0.071 ns             0.108 ns
Hold slack, worst corner and mode      0.099 ns (fast)      0.062 ns (fast)
Cells at synthesis                     30,644               11,714
Static drop, worst rail                0.060%               0.145%
Power at the workload, 160 MHz         49.75 mW             226.67 mW
Power at the workload, 128 MHz         46.34 mW             221.32 mW
DRC violations, LVS                    0, clean             0, clean
Line and branch coverage               100%, 99.72%         99.89%, 99.49%
Mutants caught (all, control)          26 of 30, 14 of 20   27 of 30, 19 of 20
Verdict latency, words per cycle       321 cycles, 1.0      321 cycles, 1.0
=====================================  ===================  ===================

The top's worst hold path runs from the sign intake's ``write_data[14]`` into sign buffer 0's data
pin (0.062 ns at the fast corner).

Project checks
--------------

All in the build of run ``so41``:

=========================  =======  ==============================================================
Check                      Verdict  Figure
=========================  =======  ==============================================================
``check`` (audit,          FAIL     audit 26 files passed; the partition placed at 59.92%, 2.12
floorplan)                          points over its placed target of 57.8% where the check allows
                                    2; every other floorplan item passed
``pins``                   PASS     every signal pin on its table
``check-layout``           PASS     no router violation, no unrouted net, at both levels
``scan``                   PASS     27 chains shifted, the longest 1,464
``xprop``                  PASS     no control output unknown after reset
``flat``                   FAIL     setup -0.031 ns (slow corner), hold 0.062 ns (fast corner),
                                    skew 0.425 ns, clock slew 0.218 ns
``targets``                PASS     hold cells 1.537% and 1.282%, die 6.349 mm2 at 4.4965 to 1,
                                    drops within 1.5% (50 items)
``equivalence``            PASS     last netlist of each level against the RTL
``gds-check``              PASS     every cell of both merged GDS files against its source
``model-check``            PASS     12 runs, both modes
``macro-resets``           PASS
``multicycle-proof``       PASS     8 assertions proved; its 3 bad copies fail
``project-faults``         PASS     12 entries, 0 faults missed
``power-128``              PASS     46.34 mW and 221.32 mW at 7.8125 ns
``reset-paths``            PASS     no reset reaches an ``apb_`` output; the faulty top fails
``reset-assertion``        PASS     both final netlists; Release 3.1's FIFO read side fails
``unit-checker``           PASS     12 seeds; 7 broken checkers, each detected
``survivor-proofs``        PASS     4 of 4 proved; 5 bad mutants fail
``pair-proofs``            PASS     7 of 7 proved; 8 bad copies fail
``antenna`` (strict)       PASS     worst ratio 192.3 (partition), 192.3 (top)
=========================  =======  ==============================================================

The floorplan check's miss is listed in ``signoff/pending`` under ``floorplan_chain``, so that CI,
which runs the same check, reports it as listed. The placed figure moved from Release 4.0's 59.65%
with the timeline's change (78 more cells at synthesis) and the new placement's buffering, and it
stays within the specification's 60%.

Flat setup
----------

The flat check times the whole block with the router's timer. Its worst path at the slow corner
runs inside chain 2's correlator, from ``minus[11]`` to ``g_column[11].g_row[2].u_pair.even_q[17]``
(-0.031 ns, and -0.027 ns to ``odd_q[17]``). The partition's own sign-off gives the same path
0.071 ns. Launch and capture clocks differ by the same amount in both, once the top's tree and its
pessimism credit are taken together, and the difference lies in the data path, which the flat
check reads 0.10 ns slower: 0.084 ns of it in two cells near the end of the adder (``_468_``, an
a22oi, and ``_469_``). The same script run with OpenSTA stopped with an error at the fast corner,
with 678 drivers partly unannotated, so it gives no figure that could stand in. Release 4.0 had
lost 0.050 ns between the partition and the flat figure on a path of chain 1's correlator. No ECO
was made for this release. A partition ECO on these two accumulator paths, followed by both
levels' sign-off again, is the repair.

Surviving mutants
-----------------

The timeline's change shifted the partition's draw by one from mutant 94 on. Its survivors are the
same mutants as in Release 4.0: 5, 6 and 7, 95 (the pending registers' load condition inverted),
104 (``dump_count`` never reset), all proved by ``make pair-proofs``; 102 (``readback_bank`` never
reset) and 100 (bank 0's enable stuck at 1), listed as before; and 20, 91 and 98 in the round
timeline (the timer's end of the takeover time stuck at 0, its start value 9 for 1, and the expiry
one word late), which have no case or proof yet. The top's survivors are 10, 16, 23 and 100, as in
Release 4.0, each proved by ``make survivor-proofs``.
