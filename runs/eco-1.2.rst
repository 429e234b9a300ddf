Release 1.2 functional ECO
==========================

Release 1.2 corrects five functional faults of Release 1.1 (F1 to F5 in the Suita-FPV design
review, section Release 1.2 functional ECO) without a new layout. Release 1.1's RTL, testbench,
constraints and layout scripts stay as they are, and make still builds its databases from them.
Each RTL fix and each new testbench case is a patch in ``eco/`` that ``make eco-sources`` applies
to copies in ``build/eco/rtl``, ``build/eco/tb`` and ``build/eco/model``. A script per level,
``eco/fpv_chain.tcl`` and ``eco/fpv_top.tcl``, then changes Release 1.1's routed database
(``build/LEVEL/final.odb``) into ``build/eco/LEVEL/eco.odb``, and the flow's own final, GDS,
abstract and timing model stages take it from there in ``build/eco``. The runs below were made
at four layout threads in a scratch build that held Release 1.1's databases, on commits from
9154d60 to b48c252, and the bench runs in a build of their own.

Findings and patches
--------------------

================  =============================================  =========================================
Finding           Patch                                          Change
================  =============================================  =========================================
F1, skip flag     ``eco/rtl_f1_flush_strobe_sets_skip.patch``    a strobe missed in the flush cycle sets
                                                                 the skip flag
F2, withdrawn     ``eco/rtl_f2_abort_holds_beat0.patch``         beat 0 of a segment report waits for no
report                                                           abort in its cycle (``cancel_now``) or
                                                                 the cycle before (``cancel``)
F3, calibration   ``eco/rtl_f3_cal_sel_clock_edge_reset.patch``  ``round_cal_sel`` is reset at a clock
address                                                          edge
F4, clearing      none (specification and interface)             the text now gives the RTL's rule
dump
F5, CIR block     none (interface)                               the text now gives the true outcome and
read                                                             the rule for software
================  =============================================  =========================================

Netlist change
--------------

Synthesis names the registers of both levels, but no combinational net of the changed logic. Each
script therefore finds its nets through the registers and checks what it found before it changes
anything.

In the partition, the skip flag's next state gives 0 whenever the flush is high, so OR-ing in
flush AND miss gives the patched function. One ``sg13g2_a21o_1`` takes the flush, the miss (the
next state of the ``missed`` register) and the old next state, and drives the flag's D pin. The
first run of the script stopped there, because the flush register already drove eight loads::

  eco: fanout   9  _0703_
  Error: fpv_chain.tcl, 68 eco: 1 touched nets drive more than 8 loads

The script now takes a buffered copy of the flush with room for a ninth load (``net684``, seven
loads). The report start is one net in the routed netlist, ``u_report._004_``, the OR4 decode of
NOT(scheduled AND timer == 223), which reads timer bit 5 and whose cone holds only the
``scheduled`` and ``timer`` registers. Its eight loads move to a new net that is also high when the
round aborts in this cycle or aborted in the cycle before.

The top's ECO keeps the six ``round_cal_sel`` registers in their cells. Each reset pin moves to a
new ``sg13g2_tiehi``, and each register's next state goes through an ``sg13g2_and2_1`` whose other
input is the reset net that drove its reset pin, the synchronized core reset.

Both scripts place the new cells in the free sites nearest the pins that they join, with every
other cell locked, and put back every filler that no new cell overlaps. They check fanout, route
the touched nets incrementally, extract, and then repair slew, capacitance, fanout and hold with
every other net and cell held. The repair found nothing to do at either level.

=====================================  ==================  ==================
Netlist change                         fpv_chain           fpv_top
=====================================  ==================  ==================
Cells added                            3                   7
Cells removed                          0                   0
Cells resized                          0                   0
Cells moved                            0                   0
Fillers removed                        3 of 40,462         8 of 50,123
Nets whose pins changed                10                  18
Nets rerouted (sign-off)               11 of 34,883        30 of 16,963
Placed cells (flow)                    34,653 to 34,656    17,291 to 17,298
=====================================  ==================  ==================

The partition's cells are ``eco_skip_flush`` (``sg13g2_a21o_1``), ``eco_report_cancelled``
(``sg13g2_or2_1``) and ``eco_report_withhold`` (``sg13g2_a21o_2``). The top's are
``eco_cal_sel_tie`` and ``eco_cal_sel_reset_0`` to ``_5``. The router moved one more net in the
partition and twelve more in the top, beside the ones that the scripts changed, so sign-off
counts 11 and 30 nets rerouted. The frozen check of both ECO configurations found no change of
ports, pins, pin order, outline, clock tree or placement. Both abstracts came out as the same
bytes as Release 1.1's, which ``make eco`` checks with ``cmp``.

Timing of the report start
--------------------------

The first form of the F2 change was one ``sg13g2_or3_1`` of the decode, ``cancel`` and the
``cancel`` register's next state (run ``eco12-chain-a``). The ECO stage's own extraction gave the
path through it 1.118 ns, but sign-off gave the partition 0.963 ns, 0.107 ns under Release 1.1,
on a path from the sign queue's read pointer through the abort decision and the new gate into the
report's data register::

  4.9666 v u_timeline._676_/Y (sg13g2_nor2b_1)
  5.3713 v eco_report_withhold/X (sg13g2_or3_1)
  ...
  0.9633   slack (MET)

The OR3 drove eight loads with 0.40 ns of delay, and the abort came through two more buffers and
the ``nor2b`` of the ``cancel`` register's next state. A double-drive OR3 with the abort on its
faster input (``eco12-chain-b``) gave 1.013 ns at sign-off. The form that was kept
(``eco12-chain-c``) takes the abort from its driver ahead of the buffers and ANDs it with
``segment_live`` in an ``sg13g2_a21o_2``, whose third input is an OR2 of the decode and
``cancel``. That is the same function, and sign-off gave 1.0696 ns, the slack of Release 1.1, on
Release 1.1's own worst path.

=======================  ==============  ==================  ==================  =====
F2 form                  Run             ECO stage, slack    Sign-off, setup     Cells
                                         through the gate    slack of the level
=======================  ==============  ==================  ==================  =====
OR3, single drive        eco12-chain-a   1.118 ns            0.963 ns            1
OR3, double drive        eco12-chain-b   1.217 ns            1.013 ns            1
A21O and OR2             eco12-chain-c   1.975 ns            1.0696 ns           2
=======================  ==============  ==================  ==================  =====

Proofs
------

``make eco-equivalence-fpv_chain`` and ``make eco-equivalence-fpv_top`` prove each ECO'd routed
netlist equal to the patched RTL in ``build/eco/rtl``, with scan held off as for Release 1.1. Both
proofs ended with exit 0, after 6 s and 1 s. The same proofs against Release 1.1's RTL fail, as
they must, and each names a cell of the ECO::

  NOT-EQUIVALENT | the designs differ at sq_level[0] in frame 12; suspect cell eco_skip_flush (sg13g2_a21o_1)
  NOT-EQUIVALENT | the designs differ at u_angle_checker.u_cal_table.u_macro.A_ADDR[7] in frame 1678;
                   suspect cell eco_cal_sel_reset_0 (sg13g2_and2_1)

The sign-off command's own equivalence checks (``equiv`` against the resynthesized patched RTL,
``rtl`` against the patched RTL) passed at both levels in the sign-off runs below.
``make macro-resets`` fails on Release 1.1's top netlist and names exactly the six bits of
``round_cal_sel``::

  async: u_angle_checker.round_cal_sel[0..5] -> A_ADDR; !RESET_B from rst_core_n, test_mode, u_rst_core.stage2

On the ECO'd netlists it passes at both levels, with the CIR banks' and sign buffers' drivers
listed as exempt.

Sign-off and figures
--------------------

The sign-off runs of the ECO configurations (``so-eco-chain-rec`` and ``so-eco-top-rec``, with
``--record``) ended::

  SIGNOFF PASS fpv_chain_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS fpv_top_eco1: 31 passed; not applicable: rebuilt, faults, record

The project checks ran on the ECO'd layouts with ``make eco-CHECK``. Against Release 1.1:

===============================  ===============  ===============
Figure                           Release 1.1      ECO
===============================  ===============  ===============
Partition setup, slow            1.0696 ns        1.0696 ns
Partition hold, fast             0.0743 ns        0.0743 ns
Top setup, slow                  0.7215 ns        0.7212 ns
Top hold, fast                   0.0941 ns        0.0941 ns
Flat setup, slow                 0.810 ns         0.810 ns
Flat hold, fast                  0.069 ns         0.066 ns
Core-clock skew                  0.397 ns         0.398 ns
Clock-path slew                  0.230 ns         0.230 ns
Strict antenna, partition        175.5            175.5
Strict antenna, top              195.0            189.4
Hold cells, partition            1.193%           1.193%
Hold cells, top                  0.852%           0.852%
Drop, partition                  0.057%           0.057%
Drop, top                        0.153%           0.153%
Power, partition                 45.86 mW         45.86 mW
Power, top                       206.05 mW        206.05 mW
Timed endpoints, top             16,401           16,389
===============================  ===============  ===============

Three figures moved the wrong way, each by less than 4 ps, and none through a cell of the ECO.
The top's setup slack (0.3 ps) and the flat hold slack (3 ps) are both on input port paths, whose
budgets count from a reference register near the mean clock arrival. The flat timing chose
``u_chain0/u_correlator.g_column[10].g_row[0].u_pair.even_i[13]`` at 0.804 ns instead of a
register of chain 1 at 0.807 ns, so the input delay starts 3 ps earlier and the path from
``res_ready`` to ``u_result.queue1[45]`` reads 0.066 ns instead of 0.069 ns, with every delay of
the path unchanged. The latest core clock arrival, at ``u_regs.event_bits[1]``, rose from 2.334
to 2.335 ns, which raised the skew by 1 ps. The cause was not traced further than that
arrival. The top has 12 timed endpoints less, the recovery and removal checks of the six reset
pins that are now tied.

The top's strict antenna worst fell from 195.0 to 189.4. The ECO's report lists 22 gates fewer
than Release 1.1's and no gate that Release 1.1's report did not list. The 22 lie between x = 1,135
and 5,193 um in the top region, and among them is Release 1.1's worst, ``u_streamer.capture0[24]``
at 195.0. Why the ECO took them below the reporting level was not traced.

Bench cases
-----------

The bench keeps its twelve runs. Each new case sits inside an existing run, prints one line
``CASE NAME PASS`` or ``CASE NAME FAIL reason``, and fails its run when it fails. The patches
``eco/tb_*.patch`` add them to the copy of the testbench, and no model change was needed.

=======  ==================  ================  ==============================================
Finding  Case                Run               What it drives and checks
=======  ==================  ================  ==============================================
F1       f1_flush_strobe     ``sign_flow``     the four chains' strobes, one word apart, stepped
                                               across a FLUSH, the round's signs sent again late
                                               and another round after them; EVENT and the next
                                               verdicts against the model
F2       f2_abort_beat0      ``backpressure``  one chain of a round aborting 3, 2, 1, 0 and -1
                                               cycles before beat 0 of its report of segment 0,
                                               1 or 2; the verdict must be MISSING at that
                                               segment, or at the next when the report had left
F4       f4_abort_last_gap   ``sign_flow``     aborts 1 to 3 words before the next strobe with
                                               rounds back to back; the strobe is taken with no
                                               MISSED bit, and CIR_ROUND does not move
F5       f5_block_read       ``apb_map``       blocks of 8 CIR reads (2.7 us) bracketed by
                                               CIR_ROUND under back-to-back rounds at L = 1, each
                                               from exactly one round of the model; a 416-word
                                               block (117 us) whose equal tags hide 5 rounds
=======  ==================  ================  ==============================================

``make eco-bench-release`` runs the patched bench on Release 1.1's RTL. F1 and F2 failed there in
both simulators, and F4 and F5 passed, as a text fix's case must::

  BENCH FAIL 574440.2 ns: stray strobe after the late signs of round 60: EVENT 0x0f0, expected 0x078
  round 35 verdict 0x051b019840002396 (MISSING chain 1 segment 2 ...), model 0x051b019840002356 (MISSING chain 1 segment 1 ...)

On the patched RTL all twelve runs passed in both simulators. ``make eco-bench-faults`` applies
two broken copies of the patched RTL (``tests/cases/eco``), and the F4 and F5 cases each failed on
their own fault. The twelve runs took 12.56 s before the cases and 12.96 s after them in
Verilator, and 8.12 s and 8.02 s in the team's simulator, the least of five repeats on a loaded
machine. In Verilator the three runs that hold the cases took 0.73 s more together (1.53, 1.13
and 0.63 s before, 1.75, 1.28 and 0.99 s after), against 40 s for all runs together. Sign-off's own simulation
took 18.5 s for the partition's configuration and 11.1 s for the top's.

=====================  ====================  ====================
Sign-off, patched      fpv_chain_eco1        fpv_top_eco1
copy
=====================  ====================  ====================
Line coverage          100%                  99.883%
Branch coverage        99.694%               99.449%
Mutants, all           27 of 30 (90%)        26 of 30 (86.7%)
Mutants, control       15 of 20 (75%)        18 of 20 (90%)
=====================  ====================  ====================

The top's mutant score is 26 of 30, as in Release 1.1, and 1 above the bar. One survivor is new,
because the drawn mutants follow the patched RTL. It holds ``start_segment`` at 1 in the logic
that loads ``sent_tag``, which no dump can reach in the window where it would matter, but no
test shows that, and none was added. The partition's three survivors lie in logic that the ECO
did not touch.

CI
--

Run ``ci12`` (commit bd647ba, in a clean clone with an empty home folder, beside the record run of
the top) passed 28 steps in 23 minutes 29 seconds. It rebuilt Release 1.1 with its DEF sums and
gave the ECO'd DEF files of the scratch build. Run ``ci12b`` (commit 9d779bd, with the bench
patches) passed 28 steps in 15 minutes 7 seconds. The ECO stage of both levels took 354 s of the
first run, and the ECO configurations' function checks 19 and 23 minutes beside the layout.

What was not run
----------------

The bench cannot see inside the design, so the F1 case cannot show that a strobe landed in the
flush cycle itself. It relies on the sweep of strobes across the FLUSH, which made the case fail
three times on Release 1.1's RTL. The ABORT report's segment field is not seen at the top's ports,
so F2 checks the segment through the verdict. F3 has no bench case, because an asynchronous and a
clock-edge reset of ``round_cal_sel`` look the same in RTL simulation; ``make macro-resets`` and
the equivalence proof cover it.

The strict antenna check and the project checks ran on the scratch build, and ``make signoff``
ran them again from a clean checkout (run record Release 1.2). No hold or slew repair was needed,
so the repair step of the scripts has made no change in any run.
