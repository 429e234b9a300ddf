Release 2.0 function
====================

Release 2.0 takes its RTL from Release 1.2's folded ECO (commit 6c6637e) and leaves it as it is.
The residual of review row F1 is kept, with the rule for software and the reason below. The
testbench gains one case that sweeps a FLUSH across the strobes of all four chains, and two broken
copies of the flush's flag logic that the case must catch. The top's surviving mutant of Release
1.2 is answered by an argument from the RTL, since no input can tell it apart. ``rtl/`` is still
byte-equal to commit 6c6637e, so the layouts of Release 2.0 are built from the same RTL as the
fold.

Flush across the strobes
------------------------

A chain decides on its strobe word in the cycle in which the timeline sees it. ``sq_flush``
reaches its ``flush`` register in the sign queue (``fpv_sign_queue.v``, line 47) in the same cycle
at all four chains, while each chain pops its strobe through its own FIFO crossing
(``fpv_sample_fifo.v``, line 148). The strobes of one round, raised in one ``clk_rx`` cycle, can
therefore be popped in different core cycles, since each crossing's synchronizers resolve on
their own. The timeline (``fpv_round_timeline.v``) then
gives three outcomes::

  73   wire start_ok = head_valid & head_mark & ~skip & ~clear_pending & ~dump_busy & ~flush;
  75   wire miss = strobe & ~start_ok;
  201        skip <= miss;                   (flush branch: drop and skip_left are cleared)

A strobe popped before the flush cycle either starts the round, which the flush aborts, or is
missed and sets the flag, which line 201 clears a cycle or more later. A strobe popped in the
flush cycle is missed and keeps the flag (Release 1.2's fix), and one popped later finds the queue
empty and sets it as any missed strobe does.

The residual cannot be closed inside the chains or the sign intake. A flag set long before the
flush must be cleared, because that is what FLUSH is for (realigning after a lost round or a stray
strobe), and a strobe missed long after it must set the flag, or late signs would be taken for the
next round. Whatever a chain does, its outcome as a function of the offset between its strobe and
the flush must therefore turn from cleared to set at some offset. The flush reaches all chains in
one cycle and their strobes may be a cycle apart, so for some FLUSH two chains lie on both sides of
that offset. Keeping a flag set within a window before the flush, for instance, only moves the
offset by the window. The split would need a decision made for the four chains together, and no
chain and not the intake sees another chain's strobe. A new partition pin for that is outside this
release, whose partition keeps its pins.

The rule for software stays, with a bound. The bridge toggles its request at the second APB
edge after the write's setup edge. The flush then passes a two-flop synchronizer, the register
block's decode and three registers (``flush``, ``sq_flush`` and the sign queue's ``flush``), and a
chain sees it at least 100 ns after the setup edge. A strobe
word is popped within four core cycles of its ``clk_rx`` edge. The write's ``apb_pready`` comes only
after the acknowledge has crossed back, which is after the chains have seen the flush. A strobe word
sent before the write's setup phase is therefore popped before the flush at every chain, and one
sent after the access has ended is popped after it. The interface now asks for no strobe word from
the setup phase of the FLUSH write until its access ends, and the specification's section Flush
gives each chain's outcome and the reason above.

Sweep case
----------

Case ``f1_flush_sweep`` runs inside ``sign_flow``, after ``f1_flush_strobe``, and prints one line
``CASE f1_flush_sweep PASS`` or ``FAIL``. Each trial puts round P's mark at every queue head. Two
chains (dry) get a strobe of their own, start P, lose a word, abort, and run their queues empty,
while the other two (holding) keep P's mark at their heads and so hold the streamer. Each holding
chain is paired with a dry chain, and each pair gets its strobes on one rx word, the second pair
one word after the first. The FLUSH write and the strobes start from the same APB edge, at the
same rx phase in every trial, and the strobes move one rx word later per trial.

A holding chain shows its side of the flush in EVENT: ABORT when it popped its strobe before the
flush cycle, MISSED when it popped it in that cycle or later. Its dry partner pops in the same
cycle, misses either way, and sets its flag, which the flush clears or not. The bench then sends
another round's signs and a stray strobe. A chain without the flag holds that round's mark, takes
the stray strobe and aborts at the next FLUSH, and a flagged chain has dropped the signs and
misses it. Every chain's flag must match its pair's side, the later pair must never be before the
flush while the earlier one is after it, and a pair once after the flush stays after it. The case
runs two sweeps of 12 trials (strobes 5 to 16 words after the write's first APB edge), with chains
0 and 2 holding in the first and chains 3 and 1 in the second, so that each chain plays both
parts. Each sweep must start with at least three trials before the flush and end with at least
four after it, and one trial must have the flush between the pairs.

From run ``func-a``, first sweep::

  [660908.9 ns] flush sweep at 10 words: pairs 01 and 23 before and before the flush, skip flags 0b0000
  [670940.2 ns] flush sweep at 11 words: pairs 01 and 23 before and at or after the flush, skip flags 0b1100
  [681002.7 ns] flush sweep at 12 words: pairs 01 and 23 at or after and at or after the flush, skip flags 0b1111

The trial at 11 words is the split that the specification now states: chains 0 and 1 end without
the flag and chains 2 and 3 with it, a round apart. The second sweep also splits at 11 words, there
with chains 1 and 0 flagged. Both sweeps start with six trials before the flush and end with five
after it.

The RTL did not change, so the case passes on Release 1.2's RTL, which is the same RTL. It fails on
both broken copies that ``tb/run_faults.sh`` now applies (run ``func-b2``):

=========================================  =================================  ====================================================
Fault                                      Change                             First failing line of ``f1_flush_sweep``
=========================================  =================================  ====================================================
``chain_flush_clears_skip.patch``          flush clears the flag of a strobe  ``flush sweep at 11 words: skip flags 0b0000,
                                           missed in its cycle (Release 1.1)  expected 0b1100 from the side of each pair's strobe``
``chain_flush_keeps_late_skip.patch``      flush keeps a flag set in the      ``flush sweep at 10 words: skip flags 0b1000,
                                           cycle before it                    expected 0b0000 from the side of each pair's strobe``
=========================================  =================================  ====================================================

The case lines of ``sign_flow`` in run ``func-b2``::

  chain_flush_clears_skip:
    CASE f1_flush_strobe FAIL stray strobe after the late signs of round 60: EVENT 0x0f0, expected 0x078
    CASE f1_flush_sweep FAIL flush sweep at 11 words: skip flags 0b0000, expected 0b1100 from the side of each pair's strobe
  chain_flush_keeps_late_skip:
    CASE f1_flush_strobe PASS
    CASE f1_flush_sweep FAIL flush sweep at 10 words: skip flags 0b1000, expected 0b0000 from the side of each pair's strobe

The second fault is the window fix discussed above, and only the sweep catches it.

Mutant of the report's tag
--------------------------

The top's survivor of Release 1.2 holds ``start_segment`` at 1 where ``sent_tag`` loads
(``fpv_report.v``, line 186), so ``sent_tag`` follows ``segment_tag`` one cycle behind in every
cycle. No input can tell it apart. ``sent_tag`` leaves the report unit only as ``round_tag``, which
the bank control reads only with ``round_done`` (``fpv_cir_bank_ctrl.v``, line 58,
``rb_round <= {1'b1, round_tag}``). ``round_done`` is high in beat 3 of a segment-3 report
(``fpv_report.v``, line 215). With S the cycle of the segment-3 ``store_start``, ``dump_first``
comes at S + 1, beat 0 is loaded at the end of S + 224 and beat 3 is on in S + 227. There the
mutant holds ``segment_tag`` of S + 226 where the RTL holds that of S + 224, so the two differ only
if ``segment_tag`` changes at the end of S + 224 or S + 225, that is, on a ``store_start`` in one
of those cycles (``fpv_round_timeline.v``, line 158).

That ``store_start`` would have to belong to a later round, because segment 3 has no later dump.
If the round aborts between S + 1 and S + 224, ``segment_live`` is still set, so ``cancel_now`` and
``cancel`` withdraw the report (``fpv_report.v``, line 111) and no ``round_done`` follows. If it
aborts later, it is still running in S + 225 and no other round can have started. Otherwise it
ends with its last gap word, 103 words after its dump word, and the next round's dump word is word
128L + 24 of that round. Words come at most one per cycle, so the next ``store_start`` is at least
S + 103 + 1 + 152 = S + 256, after the report's beat 3. A core reset clears both registers. The
mutant therefore changes no output, and the sign-off command could not show it within its minute
because the difference needs about 256 cycles from a round's start. No test was added for it.

Run ``func-d`` draws the same mutants as Release 1.2, and this one again survives, as number 95
of the control draw::

  survivor 95 (control): rtl/chain/fpv_report.v:183: u_chain0.u_report.start_segment stuck at 1 as
  the condition of 'if (start_segment) begin', in the logic of u_chain0.u_report.sent_tag

The top's other survivors (9, 15, 19, 23 of the full draw and 100 of the control draw) lie in logic
that this work did not touch.

Runs and figures
----------------

The two sign-off runs were made one after the other, each with four jobs::

  signoff run signoff/fpv_chain.toml --only lock,design,bench,mutants,coverage --out build/signoff/func_chain -j 4
  signoff run signoff/fpv_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/func_top -j 4

========  ===========================================  ==========================================
Run       Command                                      Result
========  ===========================================  ==========================================
func-a    ``bash tb/run_bench.sh sim``                 16 of 16 runs passed
func-b    ``bash tb/run_faults.sh sim``                18 faults caught, 1 patch did not apply
func-b2   the same, with that patch moved onto the     19 of 19 caught
          folded RTL
func-c    sign-off of ``fpv_chain`` (first command)    SIGNOFF PARTIAL, design, bench, coverage
                                                       and mutants passed, lock not applicable
func-d    sign-off of ``fpv_top`` (second command)     SIGNOFF PARTIAL, design, bench, coverage
                                                       and mutants passed, lock not applicable
func-e    ``make xprop``                               XPROP PASS, no control output unknown
                                                       after each reset alone and all together
func-f    ``bash tb/run_bench.sh verilator``           16 of 16 runs passed (47 minutes, most of
                                                       it the build)
========  ===========================================  ==========================================

Against Release 1.2 (sign-off figures of the ECO configurations in ``runs/signoff.csv``, and the
record Release 1.2):

=================================  ==============  ==============  ==============  ==============
Figure                             Release 1.2,    Release 2.0,    Release 1.2,    Release 2.0,
                                   fpv_chain_eco1  ``func-c``      fpv_top_eco1    ``func-d``
=================================  ==============  ==============  ==============  ==============
Mutants caught, all                27 of 30        27 of 30        26 of 30        26 of 30
Mutants caught, control            15 of 20        15 of 20        18 of 20        18 of 20
Line coverage                      100%            100%            99.883%         99.883%
Branch coverage                    99.694%         99.694%         99.449%         99.449%
Verdict latency (workload)         314 cycles      314 cycles      314 cycles      314 cycles
Words per cycle (fullrate)         1.0             1.0             1.0             1.0
RTL simulation of the bench        18.5 s          10.8 s          11.1 s          11.8 s
=================================  ==============  ==============  ==============  ==============

The simulation times come from loaded machines and only show that the case costs little. The
simulated time of ``sign_flow`` grew from 0.60 ms to 0.84 ms. In the team's simulator the run took
0.9 to 1.1 s on commit 6c6637e and 0.8 to 1.4 s with the case, three times each, and with the
sign-off command's Verilator build of ``func-c`` it took 1.86 s, and the twelve runs 10.9 s.

Testbench diff
--------------

Against commit 6c6637e, ``git diff --stat 6c6637e -- tb/`` gives::

  tb/fpv_tb.sv     | 189 +++++++++++++++++++++++++++++++++++++++++++++++++++++++
  tb/run_faults.sh |   2 +
  2 files changed, 191 insertions(+)

That is 191 lines added and 0 removed. No case or check was removed or changed. Beside ``tb/``,
``tests/faults`` gained the two flag faults, and ``chain_clear_cancels_report.patch`` was moved
from ``cancel <= abort_now & segment_live`` to the folded ``assign cancel_now`` line, with the same
fault, because it no longer applied after the fold (run ``func-b``).

What was not checked
--------------------

The lock check was not applicable in runs ``func-c`` and ``func-d``, because the locked limits were
not reachable from the checkout that ran them. Both limits files are unchanged since commit 6c6637e,
and a byte comparison with the locked copies found them equal. Both runs were limited to the
function checks (SIGNOFF PARTIAL), so every layout, timing and gate-level check was left out and the
new case has not run on a netlist. The sweep ran and passed in both simulators (``func-a``,
``func-f`` and the sign-off runs' own Verilator build).

The bench cannot see the cycle of a strobe against the flush, so the sweep checks each dry chain
against a holding chain that popped its strobe in the same cycle, not against a cycle count. Its
strobes start 5 to 16 words after the write's setup edge, all inside the access, so the rule's claim
for strobes outside the access rests on the order of the trials and on the path given above. The
surviving mutant is answered by the argument above alone, with no formal proof, because the
difference needs some 256 cycles from a round's start.
