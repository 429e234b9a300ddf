Release 4.0 function: pairing, CIR_ROUND and resets
===================================================

This record covers the RTL changes of Release 4.0 and the runs that decided them. Release 3.1's
patches of the RTL, the bench and the checker's unit test were first folded into ``rtl/``, ``tb/``
and ``tests/`` (commit 17ad8d2), so that Release 3.1's RTL is that commit's ``rtl/``.

Strobes paired with rounds
--------------------------

Release 3.1's timeline paired each strobe with whatever mark headed its queue, and an idle chain
removed no entry, so a round whose strobe never reached the chain was taken by the next strobe. The
strobe could be lost in a sample reset, lost with its word, or popped as the last word of the round
before, and a stray strobe or a missed strobe's skip flag moved the queue the other way. The
timeline now pairs them by the rules of the specification's section Pairing strobes with rounds
(commits ab84149 to 06d31bb). The bench has a case for each filed input, and each fails on
Release 3.1's timeline, which ``make project-faults`` puts back as ``release31_round_pairing``
(run ``pf40``)::

  CASE pairing_last_gap_word FAIL round 194 must get its own verdict (ACCEPT ... fp 66 ...), got MISSING chain 1 segment 0 round 194
  CASE pairing_rx_reset_strobe FAIL round 198 may be lost, but a verdict must be its own or MISSING (ACCEPT ...), got EARLY_MISMATCH
  CASE pairing_strobe_word_lost FAIL round 203 may be lost, but a verdict must be its own or MISSING (ACCEPT ...), got PAIR_MISMATCH
  CASE pairing_stray_strobe FAIL round 214 must get its own verdict (ACCEPT ... fp 61 ...), got EARLY_MISMATCH ... fp 0
  CASE pairing_strobes_before_enable FAIL round 2 must get its own verdict (ACCEPT ... fp 39 ...), got PAIR_MISMATCH ... fp 0
  CASE pairing_late_signs FAIL round 216 may be lost, but a verdict must be its own or MISSING (ACCEPT ...), got EARLY_MISMATCH

On the current RTL all 26 cases of run ``sign_flow`` pass in the team's simulator (run ``tb40-d``),
among them three more cases of the new rules (``pairing_strobe_lost_idle_words``,
``pairing_takeover_words``, ``pairing_takeover_flush``). The older cases that rested on the skip
flag, its exemption or the table of k were brought to the new rules, and each case now starts from
empty queues and idle chains, so that one failure no longer carries into the next. The missed
strobe sweep now leaves a round time between trials, since the new interface takes a strobe that
comes sooner, with valid words between, as the same round's.

The rules went through two readings against the requirements and the documents alone (design
review, section Release 4.0 plan, S1 to S19). The first moved the head mark's timeout from core
cycles to valid words with a run-on of the consumed round, added the word count to the takeover,
bound a claim to its mark's round time and set none before the first mark after a core reset. The
second brought back the claim's lapse when the words stop, limited the takeover to strobes that
bound something, and put four bounds at the ports (a sample reset or a dropout over a strobe, the
valid words after a reset or lost word, where a stray strobe may come, and when ENABLE may be set
again). The bench then found one more fault of the text and the RTL together: the strobe at which
a round aborts because its last word was lost was taken over by the word count, although its own
gap flag shows the loss, and the chain kept the next round's mark until FLUSH. A strobe word's own
flag now ends the word count's takeover (commit 06d31bb).

The skip flag's four bench faults went with the flag. Six faults of the new logic replace them in
``tb/run_faults.sh``, and all faults there are caught (run ``faults40``, ``faults: 0 missed``).

CIR_ROUND
---------

TAG was the two low bits of the round number, which step by more than one when a chain loses
rounds. The field is now COUNT, the chain's completed rounds modulo 4, counted in the bank control
(commit 5775066); the report unit's copy of the sent tag, which fed only the old field, went. Case
``cir_count_lost_rounds`` in run ``apb_map`` fails on Release 3.1's field (``release31_cir_round``)::

  CASE cir_count_lost_rounds FAIL chain 0 reads valid 1 count 3 in CIR_ROUND before and after a block
  of 10433 ns, under 24613 ns, yet words 0 to 6 are of round 11 and 7 to 39 of round 1...

Resets seen at clock edges
--------------------------

The sample FIFO's read side was cleared through a reset synchronizer that asserts at once, so the
words' flags could fall within a ``clk_core`` cycle into the sign queue's pointer and level. It is
now cleared at a ``clk_core`` edge from a two-flop synchronizer of ``rst_rx_n``, which is also
``read_side_up`` (commit d50eb21). ``make reset-assertion`` lists every register that a reset's
assertion reaches between clock edges although the reset does not clear it. On the partition it
found none after the change, and on its bad input, Release 3.1's read side, it names ``rst_rx_n``
and the sign queue's registers. On the top it then found the same fault at the APB bridge: the
core reset's assertion reached 35 registers of the bridge's core side through ``awaiting``::

  reset-assertion:   rst_core_n: rst_core_n -> u_rst_core.stage2 (clear) -> u_apb_bridge.u_core.awaiting (clear) -> u_apb_bridge.u_core.rsp_rdata[24]/D
  reset-assertion: FAIL: 35 registers or clock gates take data from a reset's assertion between edges but are not cleared by it

The bridge's core side now sees the core reset through a two-flop synchronizer and clears the
access in hand at a ``clk_core`` edge (commit cf3fac3), and the check passes at both levels. This
also closes Release 3.1's open point on an answer mixed by a core reset at the acknowledge's edge.
The runs ``reset_alone``, ``reset_sweep_apb`` and ``apb_map`` pass, and the three bridge faults of
Release 3.1 are still caught.

Proofs
------

The pair proofs compare the timeline's new registers. Mutant 101's proof gave no answer with two
copies of the new timeline and now uses one timeline for both correlators, with every signal that
the timeline reads from the correlator side compared from the first cycle (2 s). The pending lemma
of the sign queue is now proved by induction with its invariants, and with it mutant 93's proof
(``make pair-proofs``: 0 of 7 failed, 239 s; ``make pair-proofs-faults``: 0 of 8 bad copies gave
another outcome). Mutants 97 and 109 still give no answer in 600 s each (``make pair-proofs-open``).
The mutant proof of the report unit's sent tag was retired with the register.

Not run or open
---------------

The bench's run time in Verilator was measured by the sign-off runs alone. The filed inputs are
covered at L = 1; the bounds at the ports for longer resets, stray strobes far from a round, and
ENABLE set again during a round's words rest on the reading of the text and have no case.
