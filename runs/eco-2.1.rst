Release 2.1 metal-only ECO
==========================

Release 2.1 fixes two faults of the partition's round timeline (F6 and F7 in the Suita-FPV design
review, section Release 2.0 functional review) as a metal-only change of Release 2.0's routed
partition, with the spare cells that Release 2.0 placed for it. F8 is a fault of the text alone.
Release 2.0's RTL, testbench, constraints and layout scripts stay as they are, and make still
rebuilds its final databases from them. The RTL fix and the new bench cases are patches in
``eco/`` that ``make eco-sources`` applies to copies in ``build/eco``. The ECO stage
(``eco/fpv_chain.tcl``) starts only once the rebuilt final DEF files of both levels carry Release
2.0's recorded sums (``eco/release-2.0.sha256``), and writes ``build/eco/fpv_chain/eco.odb``,
from which the flow's own final, GDS, abstract and timing model stages make the partition's views.
The top's database is taken over unchanged, and its final stage writes it again around those
views. The layout runs were made at four threads in a build that held Release 2.0's databases
(their sums checked), on commits 911e3c7 to 83d1e98.

The rule
--------

A chain that misses a strobe sets its skip flag, and the flag later takes the next mark that
reaches the queue's head and drops that round's entries. Release 2.0 left the flag clear for a
strobe missed while any of the 256L entries of the taken round were still to be dropped. When a
missed round's signs came late, the next round's strobe fell in that count, so the flag stayed
clear, and every later round started on the round before's signs (F6). A strobe missed in the very
cycle of the mark's drop also set the flag again (F7).

The patch (``eco/rtl_f6_f7_skip_exempt.patch``) adds one register, ``skip_exempt``. It is set in
the cycle after the flag takes a mark, holds while bit 5 of the drop count is set, that is until
32 entries behind the mark have been dropped, and is cleared by a flush in the flush cycle. A
missed strobe sets the flag unless the exemption holds or the flag takes its mark in that cycle.
A queue that takes no signs stops at 30 entries, so a stray strobe's recovery (R15) keeps working.
The specification's section Missed strobe gives the outcome at every lateness of the signs.

Netlist change
--------------

The script finds the flag's next-state logic through the registers and checks it before it
changes anything: a NAND2 of a set term (O21AI of the flush, the count's zero test and the missed
strobe, the last being the D net of the ``missed`` register) and a keep term (NAND3 of the flag,
the inverted flush and the inverted ``skip_pop``). The zero test's cone must hold the 14 count
registers, and the inverted ``skip_pop``'s cone the ``drop``, ``in_round`` and ``skip``
registers. Only the set term's A2 pin moves, to the new exemption's term::

  eco: set term u_timeline._674_, keep term u_timeline._675_
  eco: count zero u_timeline._193_, not skip_pop _0844_, not flush net746, count bit 5 u_timeline.skip_left\[5\], core reset _0852_

The spare register comes from the group nearest the flag that has one, and each gate is the
nearest unused spare of its cell to that register. All five are in group 15, at about 200 um from
the round timeline's registers and within 40 um of each other:

==================  =====================  ===================  ================  ===================================
Spare               Cell                   Centre, um           From the flag     Function
==================  =====================  ===================  ================  ===================================
``spare_15_flop``   ``sg13g2_sdfrbpq_1``   1,158.00, 814.59     232.6 um          ``skip_exempt``
``spare_15_1``      ``sg13g2_inv_2``       1,117.92, 814.59     192.5 um          ``skip_pop``
``spare_15_4``      ``sg13g2_nor2_1``      1,123.68, 814.59     198.3 um          set term: no exemption, no pop
``spare_15_7``      ``sg13g2_a21o_1``      1,131.12, 814.59     205.7 um          exemption held or set
``spare_15_5``      ``sg13g2_and2_1``      1,125.84, 814.59     200.5 um          exemption cleared by a flush
==================  =====================  ===================  ================  ===================================

The register keeps its clock, scan enable, scan input and chain place. Its D moves from a tie to
the AND2, and its reset from its ``sg13g2_tiehi`` to the leaf of the flag's reset tree nearest it
that has room for a load (``net3748``, a load 15.3 um away). The used gates leave dont_touch, their
inputs leave the tie nets, and the tie nets are held again. The tie-high net was then left
without a load: run ``eco21-a`` kept it, and the flat timing failed on it::

  FLAT TIMING FAIL: 4 drivers unannotated and 0 partly unannotated (list in .../flat_timing_shift_fast.annotation)
   u_chain0/spare_15_tiehi/L_HI

Run ``eco21-b`` removes a tie net that has no load left, so the tie cell's output is open like an
unused spare's. No cell was added, removed, resized or moved, and the fillers stayed.

Timing of the new legs
----------------------

The script times the paths through the flag's set term and both registers before the change, on
placement estimates after it, and on the open timer's extraction of the routed wires. The worst
of those paths are far from the partition's floor (1.021 ns), so no spare buffer was needed:

==============  ==============  ==============  ==============  ==============
Scene           Before,         After, estimate After, routed   Hold, routed
                estimate (ns)   (ns)            (ns)            (ns)
==============  ==============  ==============  ==============  ==============
func, slow      3.805           3.474           3.738           0.684
func, fast      6.014           5.857           6.057           0.249
==============  ==============  ==============  ==============  ==============

Routing
-------

The 13 touched nets lost their wires and were routed again after an incremental global route,
with no antenna diode (a diode would be a new cell): 4 new nets, the inverted ``skip_pop``
(``_0844_``), the inverted flush (``net746``), count bit 5, the reset leaf, the spare register's
output, the old zero test and three tie-low nets. The router left 0 violations, and the flow's
antenna check found none. ``make eco-nets`` compares every net of the final DEF with Release 2.0's:
16 differ, the 13 touched, the removed tie-high net and 2 nets that the router moved
(``u_correlator.g_column[7].g_row[3].u_pair._245_`` and ``u_timeline._181_``), no clock net among
them. Sign-off's frozen check gives the same 16 nets rerouted, against a goal of 348 (1% of the
partition's 34,819 nets).

Views
-----

The partition's LEF is the same bytes as Release 2.0's (``make eco-lef-diff``: 0 lines differ,
``lef-pins: PASS`` over 186 pins). The new wires changed the extracted capacitance of 198 nets,
among them the round timeline's clock leaf ``clknet_leaf_132_clk_core`` (11.59 to 12.13 fF at the
slow corner). In the six timing models no arc was added or removed, and no table value moved by
more than 0.8 ps (``scan_out[0]`` from ``clk_core``, slow corner). The ``clk_core`` insertion delay
(``make eco-insertion``) is unchanged in every model, for example 1.271 to 1.753 ns rising and
1.218 to 1.683 ns falling at the slow corner and 0.554 to 0.811 ns rising at the fast one.

Proof
-----

``make eco-equivalence-fpv_chain`` proved the ECO's partition netlist equal to the patched RTL in
7 s (exit 0, registers matched freely, scan held off). ``make eco-equivalence-release`` runs the
same proof against Release 2.0's RTL, which failed as it must (not equivalent, exit 1, 29 s).
Sign-off's equiv check compares the netlist with the patched synthesis (``files.synth``) and passed.

Bench
-----

The new cases are in run ``sign_flow`` (``eco/tb_f6_f7_f8_skip_rule.patch``), which stays one of
the twelve runs:

=========================  ===================================================  ============  ==================
Case                       What it does                                         Patched RTL   Release 2.0's RTL
=========================  ===================================================  ============  ==================
``f6_late_signs_sweep``    lateness of a missed round's signs, 8 points at      PASS          FAIL
                           L = 1 and L = 2, all four chains
``f7_strobe_at_mark``      a strobe in the cycle of a flagged chain's mark      PASS          FAIL
``f8_gap_first_word_seg1`` gap-flagged first word of segment 1, then a strobe   PASS          PASS
``f6_exempt_flush_edge``   a FLUSH swept across strobes while a chain holds     PASS          PASS
                           the exemption
``r15_stray_strobe_empty`` R15's stray strobe with empty queues                 PASS          PASS
``r15_stray_strobe_mark``  R15's stray strobe with the next mark at the head    PASS          PASS
=========================  ===================================================  ============  ==================

The failing lines on Release 2.0's RTL (run ``eco21-bench-b``, ``make eco-bench-release``)::

  CASE f6_late_signs_sweep FAIL late signs at L = 1: chain 0 one round behind with M's mark 195 to 196 cycles ahead of N's strobe, expected loses M and N
  CASE f7_strobe_at_mark FAIL round 126 verdict 0x0000000000007e26 (MISSING chain 2 segment 0 round 126 ...), model 0xf1b4f8a432007e00 (ACCEPT ...)

``make eco-bench-faults`` (run ``eco21-bench-c``) plants ``chain_exempt_cleared_late``, which
clears the exemption a cycle after a flush, and ``f6_exempt_flush_edge`` catches it::

  CASE f6_exempt_flush_edge FAIL flush sweep at 12 words: skip flags 0b1011, expected 0b1111

The sweep's edges were measured in debug runs that looked inside the design, which are not
committed: with k the cycles from the flag's taking of the missed round M's mark to the pop of the
next round N's strobe, a chain loses M alone for k of 256L + 1 or more, M and N for k of 34 to
256L, and every round until FLUSH for k of 33 or less. Four hand-made variants of the new logic
(no F7 gate, bit 4 or bit 6 of the count in place of bit 5, an exemption that never starts) were
each failed by one of the cases in those runs. The reference model holds no queue state and needed
no change.

Mutants and coverage on the patched RTL and bench (sign-off runs of both ECO configurations with
``--only lock,design,bench,mutants,coverage``, and again in the release run) gave 100% of lines and
99.69% of branches with 27 of 30 mutants caught in the partition, and 99.88%, 99.45% and 26 of 30
at the top, as in Release 2.0. Two mutants were drawn in the new ``skip_exempt`` logic (numbers 93
and 94 of the top's control draw), and ``sign_flow`` caught both. The survivors all lie in logic that
the ECO does not touch, and none got a new test in this release:

- partition: ``fpv_cir_bank_ctrl.v`` lines 47, 75 and 108 (``readback_bank`` and ``rb_reading``
  never reset, ``u_bank0.en`` stuck at 1), ``fpv_correlator.v`` lines 91 and 127 (``dump_count``
  never reset, ``g_column[6].active`` stuck at 1), ``fpv_sign_queue.v`` lines 58 and 72, and
  ``fpv_first_path.v`` line 97,
- top: ``fpv_sign_queue.v`` line 52, ``fpv_sign_streamer.v`` line 178, ``fpv_reset_sync.v`` line 14,
  ``fpv_sync_bit.v`` line 13, ``fpv_angle_eval.v`` line 183, and ``fpv_report.v`` line 183, the
  mutant 95 of Release 2.0 that the record Mutant 95 of the top's control draw proves equal at
  every partition output.

Runs
----

============  ==============================================================  ===================================
Run           Command                                                         Result
============  ==============================================================  ===================================
eco21-a       ``make eco`` at 911e3c7 to 85d618c                              ECO and views written, flat timing
                                                                              failed on the loadless tie net
eco21-b       ``make eco`` at 83d1e98                                         3 min 25 s, 13 nets touched, 0
                                                                              router violations, top final DEF
                                                                              equal to Release 2.0's
eco21-bench-a ``make eco-bench`` (simulator "sim")                            12 of 12 runs passed
eco21-bench-b ``make eco-bench-release ECO_BENCH_ARGS="sim sign_flow"``       0 cases gave another outcome
eco21-bench-c ``make eco-bench-faults``                                       0 faults missed
eco21-chain   ``signoff run signoff/fpv_chain_eco2.toml --record``            SIGNOFF PASS, 30 passed
eco21-top     ``signoff run signoff/fpv_top_eco2.toml --record``              see the release record
eco21-checks  ``make eco-scan eco-gds-check eco-macro-resets eco-model-check  all passed: the first seven on
              eco-check eco-pins eco-check-layout``, then ``make eco-flat      eco21-a's layout, the last three on
              eco-xprop eco-antenna``                                         eco21-b's
============  ==============================================================  ===================================

Against Release 2.0
-------------------

The partition's figures are those of run ``eco21-chain``, the top's and the flat ones of the
project checks after run ``eco21-b``. Slack is in ns, hold at the fast corner.

================================  ===============  ===============
Figure                            Release 2.0      Release 2.1
================================  ===============  ===============
Partition setup, hold             1.021, 0.104     1.021, 0.104
Top setup, hold                   0.686, 0.057     0.686, 0.057
Flat setup, hold                  0.554, 0.057     0.548, 0.057
Core-clock skew                   0.516 ns         0.516 ns
Clock-path transition             0.332 ns         0.332 ns
Strict antenna, partition, top    179.9, 190.1     179.9, 190.1
Partition cells, utilization      34,769, 61.61%   34,769, 61.61%
Verdict latency, words a cycle    314, 1.0         314, 1.0
================================  ===============  ===============

Flat setup is given back by 6 ps. The worst flat path is the same functional path as in Release
2.0, from chain 2's ``u_correlator.g_column[1].g_row[2].u_pair.odd_q[6]`` to the top's
``scan_out[13]``, and its data arrival is the same to the picosecond (5.014 ns). The output
budget counts from the register nearest the mean clock arrival, which was chain 3's
``even_i[1]`` (9.638 ns) and is now chain 3's ``odd_i[12]`` (9.633 ns). The new wires changed the
capacitance of 198 nets of each partition, the timeline's clock leaf among them, and that moved
the mean arrival enough to pick another register. The path itself did not change.

Open
----

- The typical corner's timing of the new legs was not reported by the ECO stage (sign-off timed
  it and passed).
- The edge latencies of the F6 sweep rest on debug runs that are not committed; the committed
  cases hold points on each side of each edge.
