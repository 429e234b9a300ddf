Release 3.1 functional ECO
==========================

Release 3.1 fixes the APB answer around a core reset (P1 in the Suita-FPV design review, section
Release 3.0 functional review), settles the checker's random unit test (P2) and answers the
surviving mutants (P3) on Release 3.0's routed layout. Release 3.0's RTL, testbench, constraints
and layout scripts stay as they are, and make still rebuilds its final databases from them. The RTL
fix, the bench cases and the unit test's model are patches in ``eco/`` that ``make eco-sources``
applies to copies in ``build/eco``. The ECO stage (``eco/fpv_top.tcl``) starts only once the
rebuilt final DEF files of both levels carry Release 3.0's recorded sums
(``eco/release-3.0.sha256``: ``32f11686...`` and ``50181f1e...``), and writes
``build/eco/fpv_top/eco.odb``, from which the flow's own final, GDS, abstract and timing model
stages make the top's views. The partition's layout does not change: the ECO's build folder reads
Release 3.0's partition, and its configuration keeps that netlist under ``[frozen]``.

P1: the APB answer
------------------

Release 3.0 formed ``apb_pready`` from the acknowledge's synchronizer and seen register, which the
link reset (the AND of ``rst_apb_n`` and ``rst_core_n``, synchronized into ``clk_apb``) cleared
asynchronously. A core reset that fell while an access waited dropped ``apb_pready`` and
``apb_pslverr`` between ``clk_apb`` edges. Clearing only the APB end would not do (review Q1): the
core end's toggle and answer words would still clear on a core reset, and after an odd number of
accesses the APB end would take that clear for an acknowledge.

The patch (``eco/rtl_p1_apb_reset_pairs.patch``) clears both toggle pairs and the words that they
qualify on the APB reset alone, at both ends. A core reset leaves them. It clears the access in
hand on the core side (``awaiting`` and ``acc_valid``, now reset by the AND of the pair reset and
the core's synchronized reset), and while the core is in reset ``req_seen`` follows the request
synchronizer, so that a request that arrives then is dropped and none is carried out when the reset
ends. The APB side learns of a core reset only through ``link_up``, a register on ``clk_apb``. The
early answer of Release 3.0 stays: ``apb_pready`` is now formed from ``clk_apb`` registers alone,
so it changes only at ``clk_apb`` edges, and the register access keeps its 4 wait states
(``f8_gap_first_word_seg1`` stays at 46 of 50 cycles). Registering the answer again would have
cost a wait state and moved that case's stimulus for no gain.

The synthesized patched RTL (``build/eco/fpv_top/synth``) shows which registers change: nine
registers of the bridge take another reset or next state, and no register is added or removed.

================================  =============================================  ================================
Registers                         Release 3.0                                    Release 3.1 (patched synthesis)
================================  =============================================  ================================
``u_rst_link_core.stage1/2``      reset by the AND of both reset ports           reset by ``rst_apb_n``
``req_toggle``, ``ack_seen``,     reset by the APB end's link reset              reset by ``rst_apb_sync_n``
``u_sync_ack.stage1/2``
``awaiting``, ``acc_valid``       reset by the core end's pair reset             reset by the AND of the pair reset
                                                                                 and ``rst_core_sync_n``
``req_seen``                      loads ``req_sync`` on ``issue``                also loads it while
                                                                                 ``rst_core_sync_n`` is low
``ack_toggle``, ``rsp_*``,        reset by the core end's link reset             the same net, which now follows
``u_sync_req``                                                                   ``rst_apb_n`` alone
================================  =============================================  ================================

Netlist change
--------------

The script (``eco/fpv_top.tcl``) finds every object by query and checks it before it changes
anything. It finds the link reset's AND gate behind the reset pins of ``u_rst_link_core``, the
input of that gate that comes from ``rst_apb_n``, the core end's test-mode multiplexer behind the
reset of ``awaiting`` (its A0 must be ``u_rst_link_core``'s second stage and its A1 the link
reset), and the multiplexers behind the top's own reset synchronizers ``u_rst_core`` and
``u_rst_apb``::

  eco: link reset net6142 from u_apb_bridge._008_, rst_apb_n net net53
  eco: core end multiplexer u_apb_bridge.u_core._213_, pair reset net3505
  eco: synchronized core reset _1458_, APB reset _1448_

It then moves the two synchronizer stages and the multiplexer's A1 to ``rst_apb_n``'s input
buffer, the four APB-end registers to the leaf of ``rst_apb_sync_n``'s tree nearest them that has
room for four loads (``net3348``, 8 loads after), and takes two spares: an AND gate for the
access reset and a multiplexer in front of ``req_seen``'s D, whose select is the leaf of
``rst_core_sync_n``'s tree nearest ``awaiting`` with room for two loads (``net4493``, 7 loads
after). A spare serves when it stands within 200 um of its loads, and both did:

==================  =====================  ===================  ===================================
Spare               Cell                   From its loads       Function
==================  =====================  ===================  ===================================
``spare_04_5``      ``sg13g2_and2_1``      171.5 um             reset of ``awaiting`` and
                                                                ``acc_valid``
``spare_09_8``      ``sg13g2_mux2_1``      149.3 um             ``req_seen``'s next state
==================  =====================  ===================  ===================================

No cell was added, moved or removed, and no filler was taken out. The spares' inputs left their
tie nets, which keep other spares as loads. The fanout of every touched net was checked against
the limit of 8 before routing. The 13 touched nets lost their wires, were routed again after an
incremental global route, and detailed routing ended with 0 violations and 0 antenna violations.
The router also rewired two nets that the script did not touch (``_0027_`` and ``net2316``), so
15 nets changed in all (``make eco-nets``). The stage takes about 40 s.

Timing through the spares on the extracted wires of the routed ECO, slack in ns:

==============  ==============  ==============  ==============  ==============
Spare           Slow, setup     Slow, hold      Fast, setup     Fast, hold
==============  ==============  ==============  ==============  ==============
``spare_04_5``  3.709           1.567           5.158           0.552
``spare_09_8``  0.660           0.998           3.960           0.350
==============  ==============  ==============  ==============  ==============

No hold or slew repair was needed. The top's worst setup and hold slack stay those of Release 3.0
(0.076 and 0.055 ns, run ``eco31-top-a``).

Proofs
------

The equivalence tool proved the ECO's top netlist equal to the patched RTL in 1 s (``make
eco-equivalence-fpv_top``), and the same proof against Release 3.0's RTL fails, as it must
(``make eco-equivalence-release``: ``Verdict: NOT-EQUIVALENT``). Sign-off's equiv and rtl checks
of the ECO configuration passed (run ``eco31-top-a``). A first proof failed because a stale
``build/eco`` from an earlier release held unpatched RTL copies whose time stamps were newer than
the patch. The ECO's build folder was removed and made again, and the ECO's netlist then proved
equal.

The reset path query (``make reset-paths``) traces from ``rst_core_n`` and ``rst_rx_n`` to every
``apb_`` output of the top's final netlist through the registers' asynchronous clear arcs, which
the timer otherwise leaves out. On the ECO's netlist it finds none, and on Release 3.0's it finds
the path to ``apb_pready`` and ``apb_pslverr`` (``make reset-paths-faults``)::

  reset-paths: rst_core_n reaches 0 outputs:
  reset-paths: rst_rx_n reaches 0 outputs:
  reset-paths: PASS
  reset-paths: rst_core_n reaches 2 outputs: apb_pready apb_pslverr
  reset-paths-faults: Release 3.0's netlist fails, as it must

Bench
-----

The new cases are in run ``reset_sweep_apb`` (``eco/tb_p1_apb_reset_phases.patch``), each with its
own CASE line. A watch fails on any change of ``apb_pready``, ``apb_pslverr`` or ``apb_prdata``
away from a ``clk_apb`` rising edge while ``rst_apb_n`` is high. Sign-off's gate-level runs have no
cell delays, so the watch allows no window after the edge.

==========================  ============================================================  ============  ============
Case                        What it does                                                  Release 3.0   Release 3.1
==========================  ============================================================  ============  ============
``p1_core_reset_phases``    ``rst_core_n`` falls at 40 offsets (8 in each of the setup,   FAIL          PASS
                            first wait, acknowledge-leaving, synchronizer and answer
                            cycles) of a table read, a table write and a register write,
                            at the minimum length; each access must end as the interface
                            states, and the next access normally
``p1_rx_reset_phases``      the same offsets with ``rst_rx_n``: every access answered as  PASS          PASS
                            without the reset
``p1_link_release_edge``    after ``rst_core_n`` and after ``rst_apb_n``, an access       PASS          PASS
                            whose setup ends on each of edges 1 to 6: edges 1 to 5 end
                            with ``apb_pslverr`` 1, edge 6 is carried out
==========================  ============================================================  ============  ============

The failing lines on Release 3.0's RTL (``make eco-bench-release``, run ``eco31-bench-release``),
with the watch's first line from the same run in Verilator::

  eco-bench-release: sim: CASE p1_core_reset_phases FAIL table read, rst_core_n falling 158.36 ns after the setup edge: apb_pslverr 1 although the acknowledge had left the core
  eco-bench-release: sim: CASE p1_rx_reset_phases PASS
  eco-bench-release: sim: CASE p1_link_release_edge PASS
  BENCH FAIL 71174.0 ns: apb_pready changed at 71159.450 ns with rst_apb_n high, between rising edges of clk_apb

The switch from an error to a normal answer came at 135.29 ns after the setup edge for the table
read, 118.56 ns for the table write and 108.32 ns for the register write, each inside its allowed
cycle. ``reset_sweep_apb`` grew from 175 to 322 us of simulated time, and from 2.3 to about 3.7 s
in Verilator and from 0.9 to about 1.3 s in the other simulator.

Each case was seen to fail on a broken copy of the patched RTL (``make eco-project-faults``, run
``eco31-project-faults``)::

  project-faults: CASE p1_core_reset_phases FAIL table read, rst_core_n falling 1.00 ns after the setup edge: answered normally although the reset fell before the acknowledge could leave
  project-faults: CASE p1_link_release_edge FAIL read with its setup cycle ending on edge 5 after rst_core_n rises 9.4 ns before edge 1: carried out, expected apb_pslverr 1
  project-faults: CASE p1_rx_reset_phases FAIL table write, rst_rx_n falling 1.00 ns after the setup edge: apb_pslverr 1

The copies are ``top_ack_pair_cleared_by_core_reset`` (review Q1's hazard), ``top_link_sync_stage1_set``
(the top's mutant 19, built for that instance alone) and ``top_link_takes_rx_reset``. The bench's
own fault run (``tb/run_faults.sh``) now names them in place of ``top_bridge_reset_per_side``,
which no longer applies.

P2: the checker's random rounds
-------------------------------

The unit test (``tests/unit/checker/run.sh``) failed at seeds 1, 2, 3, 5 and 6 of 300 rounds on
Release 3.0. Seed 5, read with an instrumented copy of the test: in round 166 (tag 2) the random
stimulus gave chain 1 a wrong tag (3) in segment 0, and chain 1's report came first, so it opened
the segment-0 group with tag 3, whose lookup gave round number 163, long since judged. The group
held only chain 1, so evaluation step 1 failed that stray round with MISSING, chain 0, segment 0.
When the intake gave tag 3 to round 167, the checker ended the stray round::

  [125795] MODEL report chain 1 code 3 tag 3 seg 0 fp 35
  [125798] DUT group_start tag 3 seg 0 par_round 163
  [125850] DUT eval_done seg 0 fail 1 reason 6 chain 0
  [126326] STIM round 167 tag 3 segments 0..3 gap 249
  [126326] DUT reuse_close round_number 163 par_round 167 round_expected 1 failed 1 reason 6
  [126327] DUT verdict 000000000000a306
  [126327] ERROR unexpected verdict 000000000000a306

The specification's section Rounds says that when the intake gives the open round's tag to a new
round, the checker ends the open round with MISSING, keeping the reason of a check that already
failed it, and that a round keeps the number, CAL_SEL and tolerances of its segment-0 group. Its
section Groups lets the first report set a group's tag. The RTL does exactly that, so ``a306``
(round 163, MISSING, chain 0, segment 0) is right. The test's model had no rule for a tag given
again and read the round's number and tolerances at verdict time, so it expected no verdict and
then folded round 167's groups into the stray round. Every error of the five seeds comes in the
cycle after such a close. The top's bench never sends a report with a tag that the intake has not
given to the round in progress, which is why it passed.

The fix is in the test (``eco/tests_p2_checker_model.patch``): the model ends such a round and
keeps the round's figures from its first group, a directed step after the random rounds forces the
case at every seed, and a seventh fault (``tag_reuse_ignored``) ties the RTL's close to 0. The test
and its fault run take the RTL folder from ``CHECKER_RTL``, and two fault patches that no longer
applied were written again with the same faults. No RTL changed, so no top bench case was needed.
The interface's row on the checker's round now names the stray round too. ``make eco-unit``
passes at seeds 1 to 12 (run ``eco31-unit``, about 0.5 s a seed once built), and ``make
eco-unit-faults`` catches all seven faults.

P3: surviving mutants
---------------------

No survivor of Release 2.1's record or of Release 3.0's draws could be caught from the ports but
the top's mutant 19, which the new release-edge case catches, and a new one of the ECO's own
logic (mutant 107 below). Every other survivor either changes nothing that the design reads, or
only data that the interface leaves undefined. Each was answered by a proof beside the design
from reset, with every input free and the resets free after the first, or stays listed with its
reason. The equivalence tool was tried first on each (``make equivalence-mutant``, mode ``reset``,
600 to 900 s). It proved mutant 101 of the partition equal in 6 s and gave no answer on most of
the others, so the open model checker stands in (log excerpt in the tools folder). Where it
reported a difference, the difference lies outside what the design can reach: at the partition's
own ports for a queue that the top's streamer never fills (8), at a bank macro's enable pins,
which it compares as outputs (97), and for mutant 23 only where a clock edge meets the end of a
clear, which the flops' removal time rules out (with ``race: hold`` it found no difference).

Each proof names its assumptions in its top module: functional mode, registers without a reset
starting alike in the design and the mutant (one chip), and for mutant 23 at most two receive
clock edges per core period (the specified clocks give one). Where a mutant's register is read
only under one condition, the proof first shows every other output and register of the unit equal
and then that register equal whenever it is read, as Release 2.1's proof of mutant 95 did. Bad
copies of the RTL that do change an output fail each proof script with a counterexample: ``make
survivor-proofs-faults`` (5 copies) and ``make pair-proofs-faults`` (5 copies).

Survivors, with the draw number of Release 3.0's sign-off (``all`` or ``control`` draw), the line in
Release 2.1's record where it differs, and what answers each. ``eco31-survivors`` is ``make
survivor-proofs`` with its bad inputs, ``eco31-pairs`` ``make pair-proofs`` with its bad inputs,
both by hand on the committed scripts and again in run ``release-3.1``.

.. list-table::
   :header-rows: 1
   :widths: 30 12 36 22

   * - Survivor (file: line, change)
     - Draw, 2.1 line
     - Answer
     - Run
   * - **Top**
     -
     -
     -
   * - ``fpv_sign_queue.v:52``, ``pending_nf`` never reset (chain 2)
     - all 10, 52
     - proof: equal wherever a mark is at the queue head, all else equal
     - ``eco31-survivors`` (induction, 1 s)
   * - ``fpv_sign_streamer.v:196``, ``s2_valid`` never reset
     - all 16, 178
     - proof: every output equal in every cycle (the reset holds ``s1_valid`` at 0)
     - ``eco31-survivors`` (1 s)
   * - ``fpv_reset_sync.v:14``, the link synchronizer's first stage stuck at 1
     - all 19, 14
     - case ``p1_link_release_edge``, now that the interface gives the exact edge
     - caught in ``eco31-top-fn`` (``reset_sweep_apb``)
   * - ``fpv_sync_bit.v:13``, Gray bit 2 synchronizer never reset (chain 1)
     - all 23, 13
     - proof: every output equal, at most two receive edges per core period
     - ``eco31-survivors`` (9 s)
   * - ``fpv_report.v:183``, ``sent_tag`` loads every cycle (Release 2.1's 95)
     - control 97, 183
     - ``make mutant-proof``: step 1 295 of 295 equal, step 2 PASS
     - run by hand (476 s) and in ``release-3.1``
   * - ``fpv_angle_eval.v:183``, ``step_select`` inverted
     - control 102, 183
     - proof: ``first_path`` equal whenever the evaluation is done, all else equal
     - ``eco31-survivors`` (PDR, 32 s)
   * - ``fpv_apb_core.v:79`` (new), ``req_seen`` loads every cycle
     - control 107, new
     - listed, see below
     - survives in ``eco31-top-fn``
   * - **Partition**
     -
     -
     -
   * - ``fpv_cir_bank_ctrl.v:75``, ``rb_reading`` never reset
     - all 5, 75
     - proof: every register and output equal out of reset
     - ``eco31-pairs`` (19 s)
   * - ``fpv_correlator.v:137``, column 6's even gate always open
     - all 6, 127
     - proof: column 6 and the dump outputs equal, with its clock gates modelled
     - ``eco31-pairs`` (49 s)
   * - ``fpv_sign_queue.v:72``, ``accept`` ignores ``full``
     - all 8, 72
     - proof under the queue's level bound, which is proved first
     - ``eco31-pairs`` (bound 1 s, pair 6 s)
   * - ``fpv_sign_queue.v:58``, pending load inverted
     - control 93, 58
     - open: the pair proof passes only on a lemma (a queue holds at most one mark) that the model checker did not prove
     - ``make pair-proofs-open`` (no answer in 1,800 s)
   * - ``fpv_cir_bank_ctrl.v:108``, bank 0's ``en`` stuck at 1
     - control 97, 108
     - open: no answer in 1,800 s; the equivalence tool differs only at the macro's own enable pins
     - ``make pair-proofs-open``
   * - ``fpv_cir_bank_ctrl.v:47``, ``readback_bank`` never reset
     - control 99, 47
     - listed: differs only in CIR reads between a core reset and the next completed round, whose data the interface leaves undefined
     - none
   * - ``fpv_correlator.v:88``, ``dump_count`` never reset
     - control 101, 91
     - the equivalence tool: EQUIVALENT in 6 s, and the pair proof
     - ``make equivalence-mutant``; ``eco31-pairs`` (6 s)
   * - ``fpv_first_path.v:97``, ``last_dump`` at every dump word
     - control 109, 97
     - open: no answer in 2,400 s
     - ``make pair-proofs-open``

Mutant 107 is new with the ECO's logic: the condition that makes ``req_seen`` load while the core
is in reset is held at 1. It differs only when a request reaches the core side while the register
block is still busy, which only an APB reset in the middle of an access can bring about. The link
is then up on the fifth ``clk_apb`` edge after ``rst_apb_n`` rises and the request toggles on the
seventh, at least 195 ns after the rise, while the register block ends any access within 12 core
cycles (a table read that the checker holds off, 94 ns at 128 MHz). No input within the
interface's clocks reaches the difference, and a scratch monitor over every bench run found no
cycle in which the design and the mutant would part. No proof was run, since it needs both
asynchronous clocks and the register block's timing, so it stays listed with that reason. The
mutation is ``tests/cases/mutants/apb_core_req_seen_every_cycle.patch``.

Mutant 99 could be caught only by stating in the interface which bank a CIR read returns before the
first round after a core reset completes, which would tie software to the banks' ping-pong order.
The interface keeps that data undefined, so the mutant stays listed (review Q5's rule). Mutants 93,
97 and 109 need one more invariant of the round schedule each before induction can close them
(for 93, that a queue never holds two marks); they stay listed.

The mutant proof's bad input is still the inverted tag of Release 2.1. A mutant that passes step 1
changes ``round_tag`` only, which step 2 reads only with ``round_done``, and the first
``round_done`` after reset comes about 1,180 core cycles in, so no such mutant can give a shorter
counterexample. On the current RTL it failed step 2 with a counterexample of 1,203 cycles that
simulation confirmed, after 865 s, and a second run under a load of 18 on 15 cores gave no answer
within the 2,400 s budget. The search time follows the machine's load, so ``make signoff`` runs the
proof beside the sign-off runs. Its outcome in run ``release-3.1`` is given in the release record.

Runs
----

The layout and proof runs were made at four threads in a build that held Release 3.0's databases
(sums checked), on commits ffa5537 to c92c33e. The sign-off runs were recorded with ``--record``
in two parts, the layout groups first and then the function groups on the patched bench.

========================== ==================================================================== ===================================
Run                        Command                                                              Result
========================== ==================================================================== ===================================
``eco31-a``                ``make eco`` on a stale ``build/eco``                                ECO written; the top's synthesis
                                                                                                read unpatched copies, proof failed
``eco31-b``                ``make eco`` after removing ``build/eco``                            2 min 13 s, 13 nets touched, 2
                                                                                                spares, 0 router violations
``eco31-proof``            ``make eco-equivalence-fpv_top eco-equivalence-release``             equal to the patched RTL (1 s), not
                                                                                                equal to Release 3.0's
``eco31-paths``            ``make eco-reset-paths reset-paths-faults``                          no path; Release 3.0's netlist
                                                                                                reaches ``apb_pready``
``eco31-frozen``           ``make eco-frozen``                                                  both PASS: top 0 cells added,
                                                                                                moved or removed, 15 nets rerouted
``eco31-bench-release``    ``make eco-bench-release``                                           0 cases gave another outcome
``eco31-project-faults``   ``make eco-project-faults``                                          0 of 4 faults missed
``eco31-unit``             ``make eco-unit`` (seeds 1 to 12), ``make eco-unit-faults``          12 seeds passed, 7 faults caught
``eco31-survivors``        ``make survivor-proofs survivor-proofs-faults``                      4 of 4 proved, 5 of 5 bad mutants
                                                                                                failed, 43 s and 7 s
``eco31-pairs``            ``make pair-proofs pair-proofs-faults``                              5 of 5 proved, 5 of 5 bad copies
                                                                                                failed, 1 min 43 s in all
``eco31-chain-a``          ``signoff run signoff/fpv_chain_eco3.toml --only logic,timing,       23 passed: setup 0.076, hold
                           layout,decks --record``                                              0.065 ns, drop, DRC, LVS clean
``eco31-top-a``            ``signoff run signoff/fpv_top_eco3.toml --only logic,timing,         24 passed: setup 0.076, hold
                           layout,decks,levels --record``                                       0.055 ns, frozen, equiv, rtl
``eco31-chain-fn``         ``signoff run signoff/fpv_chain_eco3.toml --only lock,design,bench,  6 passed: coverage 100% and
                           coverage,mutants,gatesim --record``                                  99.70%, mutants 27/30 and 15/20
``eco31-top-fn``           the same for ``signoff/fpv_top_eco3.toml``                           6 passed: coverage 99.89% and
                                                                                                99.46%, mutants 27/30 and 17/20,
                                                                                                latency 321 cycles
``ci32``                   ``.ci/run`` in a clean clone of 607a3b9 with an empty home folder    42 passed, 0 failed, 19 min 9 s
========================== ==================================================================== ===================================

Open
----

- A core reset still asserts asynchronously in the core domain. The acknowledge's toggle and the
  answer words load on ``acc_done & awaiting``, and both can fall at once when ``rst_core_n``
  falls. If that fall lands within the capture window of the ``clk_core`` edge at which the
  register block ends an access (the registers' setup and hold and the spread of their clock
  arrivals, about a tenth of a nanosecond), some of the 34 registers may load and others not, and
  the access may end normally with a mixed answer. Closing it needs the register block's state
  and ``awaiting`` on a synchronous core reset, a larger change that is left to a later release.
- The interface counts a reset's edge from 6 ns before a ``clk_apb`` edge, the bound of the
  constraints' ``set_max_delay`` on the reset ports, which sign-off checks. That the tree's
  insertion delay on ``clk_apb`` also covers the synchronizers' removal time is not checked on the
  layout.
- The core reset's minimum of 125 ns leaves 1.8 ns over the 123.2 ns that the last request needs
  at 128 MHz when a synchronizer goes metastable (specification, section Resets).
- Partition survivors 93, 97 and 109 have no answer, and 99 and the top's 107 stay listed with
  their reasons (section P3).
