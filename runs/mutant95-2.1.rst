Mutant 95 of the top's control draw
===================================

The top's sign-off draws a mutant that no test kills: in ``rtl/chain/fpv_report.v`` the condition
of ``if (start_segment)`` is held at 1 in the logic of ``sent_tag``, so ``sent_tag`` loads
``segment_tag`` in every cycle. The record Release 2.0 function argues from the RTL that no output
can change, because the bank control reads the tag only with ``round_done`` and no round's first
dump word can come within two cycles after a segment-3 report starts. This run proves it from
reset at the partition, the smallest level that holds both the report unit and the round timeline
on which the argument rests. The mutant is the patch
``tests/cases/mutants/report_sent_tag_every_cycle.patch``.

The equivalence tool
--------------------

``make equivalence-mutant`` copies ``rtl/``, applies the patch, synthesizes the copy and proves the
netlist against the RTL of ``rtl/`` in the tool's reset mode. Both resets are held for four
cycles, registers may differ as long as every output agrees, and ``scan_en`` and ``test_mode``
are held at 0. A register-by-register proof cannot pass here, because the next state of
``sent_tag`` differs. The tool gave no answer in three runs of 900 s each: each ended with exit 2
once its search for a relation between the two designs' registers had used up its budget, about
620 s, without finding one. The tool's own lines are in the log excerpt in the tools folder.

The register relation that the tool looks for does not exist. The two tags differ in most cycles
and agree only in the cycles in which the bank control reads them. That agreement follows from the
word count of the round timeline, which must reach about 256 words between a round's segment-3
dump and the next round's first dump. A no-answer counts as a failure, so the open model checker
(SymbiYosys with ABC's PDR) stands in for this proof.

The stand-in proof
------------------

``make mutant-proof`` builds the same patched copy and proves the claim in two steps.

#. The design's report unit and the mutant's are matched signal by signal (Yosys ``equiv_make``)
   with ``sent_tag`` and ``round_tag`` left out. Every other output and register is proved equal by
   induction (``equiv_simple``, then ``equiv_induct``). Every register of the unit has an
   asynchronous reset to the same value in both, so they are equal from reset on.
#. Both units run side by side in the partition on the same inputs, with the design's unit
   driving the partition. The model checker proves from a reset of both domains that in every
   cycle of ``round_done`` the mutant's ``round_tag`` equals the design's. The sample FIFO's and
   the sign queue's outputs are left free in every cycle, which covers any word and sign traffic.
   Every register left in the property's cone is then on ``clk_core`` (31 cells: 17 of the round
   timeline, 8 of the design's unit, the mutant's ``sent_tag``, 3 of the correlator's dump counter
   and 2 of the reset synchronizer), so one step is one core cycle. The macros and clock gates lie outside that cone.

``round_tag`` leaves the unit only for the bank control, which loads it into ``rb_round`` when
``round_done`` is high. With step 1 the mutant and the design therefore agree at every output of
the partition in every cycle from reset. The claim holds in functional mode, with ``scan_en`` and
``test_mode`` at 0, as in the flow's equivalence proofs.

Results
-------

======================  =========================================  ==============================
Run                     Command                                    Result
======================  =========================================  ==============================
``m95-eq-a``            ``make equivalence-mutant EQ_THREADS=2``   exit 2 (no answer) after
                        (hints from the mutant's synthesis)        620 s
``m95-eq-b``            the same job by hand, 4 threads, no hints  exit 2 after 622 s
``m95-eq-c``            as ``m95-eq-b``, with unset registers      exit 2 after 651 s
                        chosen after reset, 3 threads
``m95-eq-fault``        ``make equivalence-mutant-fault``          exit 1 after 2 s, difference
                                                                   at ``rpt_valid``, as required
``m95-proof``           ``make mutant-proof``                      step 1: 295 of 295 signals
                                                                   proved; step 2: PASS, PDR
                                                                   converged in frame 260 after
                                                                   199 s, 201 s in all
``m95-proof-faults``    ``make mutant-proof-faults``               FAIL after 2,401 s: step 1
                                                                   fails as required, step 2
                                                                   of the inverted tag gave no
                                                                   answer within 2,400 s
======================  =========================================  ==============================

An earlier run of ``m95-proof``, with the mutant's unread outputs still wired in the unit pair,
converged in frame 238 after 521 s. The model checker's search is timed in slices, so its run time
varies with the load of the machine.

Bad inputs
----------

Two mutants that do change an output must fail, each at its own step.
``report_start_every_cycle.patch`` holds the whole ``if (start_segment)`` at 1, so a report
starts in every cycle. Step 1 fails at once with 34 of 219 signals unproved, among them
``rpt_valid``, ``rpt_data`` and ``beat``. ``report_sent_tag_inverted.patch`` keeps the complement
of the tag. Step 1 passes, since it leaves the tag out, and step 2 must end with a counterexample
that a simulation of the model confirms (ABC's ``testcex``), rather than a time-out. Such a
counterexample is deep, because the first ``round_done`` comes after four segments of at least 256
words each and the report's 227 cycles, about 1,150 cycles from reset.

The first run of the faults found the inverted tag's counterexample in frame 2,739 after 985 s::

  engine_0: Output 0 of miter "model/design_aiger" was asserted in frame 2739.  Time =   985.78 sec
  engine_0: ValueError: Yosys witness signal mismatch for u_chain.u_correlator.\g_column[0].g_row[0].u_pair .clk_even[0]: signal not found in design
  DONE (ERROR, rc=16)

The model checker's replay of the trace through its SMT model stopped on a signal name inside a
generate block, so the run ended as an error. The same trace was then simulated on the model with
``testcex``, which reported "Counter-example verification succeeded", and the rule now checks a
counterexample that way (``aigsmt none``).

The rerun with that rule (``m95-proof-faults``) did not find the counterexample again within its
budget of 2,400 s. Two runs by hand did not either: one on the first run's own model for 37
minutes, and one on the new model without the search's time slices for 13 minutes. The search is timed in slices,
so the depth it reaches in a given time varies with the machine's load. ``make
mutant-proof-faults`` therefore fails, and this stays a listed miss: step 2 was seen to fail on the
bad input once, with a counterexample confirmed by simulation, but not by the rule as committed.
The rule's time-out path was checked with a budget of 20 s, which ends with "step 2 failed with no
answer (exit 124)".

Earlier forms of the stand-in
-----------------------------

A first form compared all six outputs of the two units in one model checker run, on the whole
partition with both clocks free, so that every register also carries the model of its clock. It
had proved two of the six comparisons after about 12 minutes and was stopped. With three
comparisons (``rpt_valid``, ``round_done`` and the tag) it proved none in about 8 minutes. With the
FIFO and queue outputs free and ``clk_core`` alone, the tag and ``round_done`` were proved in frames
220 and 222 within about 5 minutes, while ``rpt_valid`` stayed open. Step 1 now covers every output
but the tag by induction in under a second, and the model checker is left with the tag alone.

Not covered
-----------

The proof covers functional mode only. The scan chains are inserted in the layout and are not in
the RTL. The equivalence tool did not decide the claim, so the proof rests on the open model
checker, with the base case of step 1 argued from the reset values rather than proved. The bad
input of step 2 failed with a confirmed counterexample only once, and ``make mutant-proof-faults``
fails as committed. No bench case was added, and no sign-off run was made on the result.
