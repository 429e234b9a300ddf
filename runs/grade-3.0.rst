Release 3.0 speed grade: RTL changes and placed trials
======================================================

Release 3.0 runs ``clk_core`` at 6.25 ns (160 MHz) in a new layout of both levels, in Release
2.1's outline and with every pin of Release 2.1 but twelve ``scan_out`` ports of the top. The
same layout serves the 128 MHz grade. The RTL is Release 2.1's with its patches folded in and four
changes, each aimed at a path that breaks at the shorter period. This record gives the fold, the
RTL changes with their checks, the trial syntheses, the placed trials and the layout changes that
they led to, and the bench at 6.25 ns. Slack is the flow's own unless a line says otherwise, setup
at the slow corner and hold the worst of the corners timed.

Fold
----

Release 2.1's RTL patch (``eco/rtl_f6_f7_skip_exempt.patch``, which changes
``rtl/chain/fpv_round_timeline.v``) and its bench patch (``tb/fpv_tb.sv``) were applied to ``rtl/``
and ``tb/`` in commit 4685dd4. In run ``fold-3.0-files`` the folded ``rtl/`` was byte-equal to the
copy that ``make eco-sources`` built at 17642ce, ``tb/`` was equal to the locked bench and
``model/`` to the lock's model::

  LOCK PASS, 0 of 9 locked files missing or changed

Run ``fold-3.0-proof`` proved the folded RTL equal to the patched copy with ``make
equivalence-rtl REF_RTL_DIR=...``, and the same target failed against Release 2.0's RTL (8efcbef)
as a bad reference:

=========  ===================  =====================================  =================
Level      Reference            Outcome                                Time
=========  ===================  =====================================  =================
chain      patched copy         equivalent (exit 0), 2 memory boxes    5 s
top        patched copy         equivalent (exit 0), 9 boxes           2 s
chain      Release 2.0's RTL    not equivalent (exit 1)                17 s
=========  ===================  =====================================  =================

Commit 359dd4a made the RTL proof target create its work folder before its scratch synthesis
writes a log there. Commit d48c29b then removed ``eco/``, the ECO's design files and sign-off
configurations, and its make and CI rules, so ``make signoff`` and ``make handoff`` build both
levels from ``rtl/`` again. The broken copy ``chain_exempt_cleared_late`` moved to ``tests/faults`` and runs in
``make project-faults``, outside the locked bench, where it still fails its case::

  CASE f6_exempt_flush_edge FAIL flush sweep at 12 words: skip flags 0b1011, expected 0b1111

RTL changes
-----------

=========================  ===========================================  ==========================  ===================
Change                     Path that asked for it                       Check                       Commits
=========================  ===========================================  ==========================  ===================
two-cycle sign buffer      512x32 read, 6.4 ns clock to output at the   multicycle proof, bench     dc9b754, 4288033,
read, word read ahead      slow corner, into its capture register       run ``queue_bound``         83c3044
one phase register per     ``odd_word`` through its buffer tree to      RTL proof from reset        41c3287
column                     every tap pair, partition worst at 7.8125    against the folded RTL
table pin registers        checker ``step`` to the table address pins,  bench, fault                e360fbd, d43535f
                           top worst at 7.8125 (+0.686 ns)              ``top_table_addr_async``
earlier APB answer         bench case ``f8_gap_first_word_seg1`` at     bench run ``sign_flow``     0ace6bb
                           6.25 ns (see Bench at 6.25 ns)
=========================  ===========================================  ==========================  ===================

Sign buffer read. The 512x32 sign buffers need 6.4 ns from clock to output at the slow corner,
more than the 6.25 ns period. The streamer now reads each word ahead, word 0 when it takes the
buffer and every later word with the last sign of the word before, and loads the capture register
through an enable (``read_settle``, ``read_capture``) on the second edge after the read. The sign
reaches the queues at edge 5 of the read, six registers against the seven allowed. Because the
word is read ahead, the push's round trip stays seven cycles, the threshold stays 24 (push while
every level is below 24) and the queue bound stays 30 (review S1). Three faults had to be
re-targeted to the new streamer (commits 492cc7f and bbefed3). ``top_streamer_threshold_25`` is
caught by ``queue_bound``, where a queue reaches 31, and ``top_streamer_no_flow_control`` applies
cleanly again. ``chain_skip_rearm`` no longer applied after the fold and now targets Release 2.1's
exemption rule, where ``sign_flow`` catches it (``r15_stray_strobe_empty`` and
``r15_stray_strobe_mark`` fail).

The multicycle path is proved, not assumed (commit 4288033, ``tests/formal``). From reset, PDR
proves 8 assertions: each capture register loads only on the second edge after a read of its
buffer, the buffer has no access on the edge between, the register takes the word that the read
returned, and every read that the streamer asks for reaches the macro. On the committed design::

  proved, 8 assertions by PDR in 103 s

The three bad inputs in ``tests/cases/formal`` each fail with a counterexample:
``capture_first_edge`` of 14 cycles, ``capture1_first_edge`` of 564 and ``read_while_waiting`` of
12. Commit 83c3044 then set the multicycle path (setup 2, hold 1) from the two sign buffer macros
to ``u_streamer.capture0*`` and ``u_streamer.capture1*``. Synthesis meets 6.25 ns by its estimate
with 0.11 ns where the read had missed by 1.02 ns.

Correlator phase. One ``odd_word`` register drove all 3,744 accumulator bits through 582 buffers,
10 levels deep. Commit 41c3287 gives each of the 13 columns (at TAPS = 104) its own register,
marked to be kept, which reaches only its column's 288 bits through 43 to 54 buffers (639 in all).
The stock RTL proof against the folded RTL was inconclusive (exit 2), because it found no relation
for the copies of the register. Run from reset, with registers free to differ so long as the
outputs agree, it proved the two equal (exit 0), and a bad reference with column 5's phase
inverted failed (exit 1).

Tables. The geometry and calibration tables take enable, write and address straight from
registers at the macro pins, and the evaluation names each read one step ahead, so no cycle is
added (commits e360fbd and d43535f). The first calibration read is issued in step 1. Release
2.1's worst top path, checker ``step`` to the table address pins, had +0.686 ns at 7.8125 ns. The
fault ``top_table_addr_async`` was re-targeted. Note that the wrapper ``fpv_sram_256x32`` still
keeps one AND gate between the enable and write registers and ``A_WEN`` and ``A_REN``, while the
address has no logic.

Result port. ``res_data`` and ``res_valid`` were already registers and ``res_ready`` already acts in
its own cycle, so the result port needed no change (review S4). Two rewrites were tried, and both
were slower after synthesis and dropped. ``sts_ready`` was already a register, and ``sts_valid``
drives the intake in its own cycle.

Trial synthesis
---------------

Standard cells of the synthesized netlists at 6.25 ns, with synthesis's own slack estimate:

==========  ============  ============  ==================
Level       Release 2.1   Release 3.0   Estimate at 6.25
==========  ============  ============  ==================
fpv_chain   29,499        30,342        met, 0.04 ns
fpv_top     11,490        11,675        met, 0.009 ns
==========  ============  ============  ==================

The folded RTL alone gives 29,844 cells in the partition at 6.25 ns, so the per-column phase
registers and their buffers add 498.

Placed trials
-------------

Every trial was taken to the stage named in the table. A placed trial must come within 5% of the
period (-0.31 ns) before the layout is routed. Utilization is the partition's share of its free
core, and the top's of its own, at the last stage that reported it. Overflow counts the gcell edges over the adjusted capacity.

=============  =====  ==============  ========  ========  ===========  ========  ==========================================
Run            Level  Stage           WNS, ns   Hold, ns  Utilization  Overflow  What changed next
=============  =====  ==============  ========  ========  ===========  ========  ==========================================
g30-base       chain  routed          0.104     -         62.39%       -         per-column phase registers, chain ends at
                                                                                 the ``scan_out`` pins
g30-base       top    global route    -1.032    -         -            2 edges   two-cycle sign buffer read, table pin
                                                                                 registers
g30-chain-a    chain  global route    0.023     -         62.12%       1 edge    scan-enable leaves of drive 2
g30-chain-b    chain  final           0.063     0.065     61.54%       -         chain sign-off ``so-chain-30a``
g30-top-a      top    clock tree,     -         -         -            -         capture search through 3 logic levels
                      stopped
g30-top-b      top    global route    0.233     -         -            1 edge    chain 3's ``scan_out`` ports moved
g30-top-c      top    global route    -         -         -            3 edges   capture fence through the enable logic,
                                                                                 macro gap 20 to 40 um
g30-top-d      top    global route    -         -         -            2 edges   up to 3 edges let into detailed routing
g30-top-e      top    final           0.076     0.055     30.11%       -         hold margin at the port registers
g30-top-f      top    final, flat     -         0.002     -            -         margin 0.2 ns
g30-top-g      top    final, flat     -         0.055     -            -         margin on the ``sts_data`` registers only
g30-top-h      top    final, flat     0.055     0.055     30.18%       -         kept (sign-off ``so-top-30a``)
=============  =====  ==============  ========  ========  ===========  ========  ==========================================

WNS is the slack of the last stage that the trial timed, except for the top of ``g30-base``, which
gives its placed slack. The hold of ``g30-top-f`` and ``g30-top-g`` is the flat timing's. The
figures of the earlier stages:

- ``g30-base``, the folded RTL with only the period changed: the partition had 0.083 ns after
  placement, 0.180 ns after the clock tree and 0.104 ns routed, but ended at 62.39%, over the
  floorplan check's 62%. The top placed at -1.032 ns. Its worst after the clock tree was the sign
  buffer capture at -0.91 ns, and its global route left 2 edges over capacity (at x = 4,896 and
  2,174 um).
- ``g30-chain-a``: 60.01% and 0.141 ns after placement, 62.12% and 0.023 ns after the clock tree.
- ``g30-chain-b``: 59.51% and 0.144 ns after placement, 61.41% and 0.056 ns after the clock tree,
  61.47% after global routing, and 61.54%, 0.063 ns of setup, 0.065 ns of fast hold and 1.153% of
  hold cells in the final stage, with 0 router violations.
- ``g30-top-e``: 0.155 ns after placement, routed with 0 router violations, and 0.076 ns of setup,
  0.055 ns of fast hold and 1.173% of hold cells in the final stage.

The partition's area after the clock tree in ``g30-chain-a`` shows where the repair went. The
groups below are the main ones of the 578,931 um2 in all:

=============================  ==========  =====================
Group                          um2         Cells
=============================  ==========  =====================
flops                          339,619     -
logic                          153,333     -
synthesis buffers              33,327      -
clock tree                     18,801      1,104 buffers
scan-enable tree               11,148      768 ``buf_4``
hold cells                     6,951       484
spares                         2,453       -
=============================  ==========  =====================

Run ``so-chain-30a`` signed off the partition of ``g30-chain-b``. Every check passed but the bench,
which failed the ``f8_gap_first_word_seg1`` case before the APB fix below, and coverage, which
needs the bench.

Layout changes
--------------

Scan chain ends (commit aa5061a). Release 2.1's flat worst path ran from a partition's chain end
to a top ``scan_out`` port. Each chain now ends at the lone register nearest its ``scan_out`` pin.
In ``g30-chain-b`` the ``clk_core`` chains end 9.8 to 29.3 um from their pins. The ``clk_rx``
chain, chain 5, ends 780 um away, because no ``clk_rx`` register lies near the north pins.

``scan_out`` ports. The top's ports of partitions 2 and 3 were placed on the north edge over their
partitions' pins by ``scripts/scan_out_pins.py`` (commit aa5061a), and ports 0 to 11 already were.
In ``g30-top-b`` chain 3's ports, among the ``sts_data`` pins, left one edge over capacity at
x = 4,896 um, so they moved to a free stretch 5 to 14 um west of the partition's pins, at 4,884.96
to 4,887.84 um (commit 0b1838a). The integration notes list every moved port.

Scan-enable leaves (commit 5782dea). The leaves of the scan-enable tree are ``buf_2`` cells, each
driving eight scan pins nearby at the shift period. In ``g30-chain-b`` this gave back about 0.7
points of utilization after the clock tree (62.12% to 61.41%).

Capture search and fence. In ``g30-top-a`` the clock tree stage stopped, because the macro clock
tap found no register that captures the sign buffer reads: the capture registers now take the data
through their enable logic. The search now follows up to three levels of logic from a memory's
outputs (commit 0b1838a), and the fence that holds the capture registers at the macro pins uses
the same search (commit f0d80e8).

Macro gap (commit f0d80e8). ``g30-top-c`` left 3 edges over capacity, at x = 4,442 um in the mouth
of the gap between the result log and the first sign buffer, where the buffers' address and data
nets meet the log's read bus, and at x = 2,174 um. That gap is now 40 um (20 um before), as wide as
the one between the two sign buffers.

Overflow tolerance (commit f0d80e8). ``g30-top-d`` left 2 edges over capacity at x = 1,872 to
1,915 um and y = 979 to 986 um, on clock nets in the band below the west fence. The edges had moved
from trial to trial between that band and the macros' gap mouths, each a track or two over, so the
route stage now lets up to 3 such edges into detailed routing, which must end with no violation.

Port hold margin. In ``g30-top-e`` the top's own hold met, but the flat timing gave 0.056 ns of
setup and -0.051 ns of hold at the fast corner. The failing paths run from ``sts_data`` to
``u_intake.write_data``. The budget of ``sts_data`` counts from the flat mean clock arrival, and
those registers are clocked 0.24 ns after it at the fast corner. The flat core-clock skew is
0.400 ns at the slow corner and 0.275 ns at the fast one, and the worst clock slew 0.281 ns. An
extra hold margin in the repair was tried on the registers behind the ``sts_`` ports and
``res_ready``:

=============  ======================================  ==================================  ==========
Run            Margin                                  Hold cells                          Flat hold
=============  ======================================  ==================================  ==========
g30-top-e      none                                    1.173%                              -0.051 ns
g30-top-f      0.1 ns on 310 registers                 1.285%                              0.002 ns
g30-top-g      0.2 ns on the same 310                  2.347%                              0.055 ns
g30-top-h      0.2 ns on the 32 ``write_data``         1.388%                              0.055 ns
               registers behind ``sts_data``
=============  ======================================  ==================================  ==========

``g30-top-g`` goes over the 2% hold-cell target, so it cannot be kept. The margin's final form
waits for ``g30-top-h``.

Bench at 6.25 ns
----------------

The locked bench takes its period from the design file, so it ran at 6.25 ns once the design files
were changed (commit 1979af7). One case failed there, ``f8_gap_first_word_seg1`` of run
``sign_flow``::

  chain 0's next strobe came 51 cycles after the gap-flagged word, too late to show that no clearing dump ran

The limit is TAPS/2 - 2 = 50 cycles. At 7.8125 ns the case measured 46. In the case an APB access
follows the gap word, and the next round's signs are sent after it. The access is paced by
``clk_apb``, so it costs more core cycles at the shorter period. In core cycles from the
gap word, at 6.25 ns:

========  ==============================================================
Cycles    Step
========  ==============================================================
0 to 1    wait for a ``clk_apb`` edge
1 to 6    APB setup
6 to 11   ``req_start``, then ``req_toggle``
11 to 14  request synchronizer and ``acc_valid``
14 to 18  register block and ``ack_toggle``
18 to 26  acknowledge synchronizer on ``clk_apb``
26 to 31  ``rsp_done`` into the registered ``apb_pready`` (removed)
31 to 36  the master sees ``apb_pready``
36 to 46  eight sign words and ``signs_done``
46 to 49  fixed wait
49 to 51  sample word to strobe
========  ==============================================================

Commit 0ace6bb makes ``apb_pready`` combinational (RESP, or WAIT with ``rsp_done``), and the answer
registers sample in every wait cycle, so the answer comes one ``clk_apb`` cycle earlier. A register
access now takes 4 wait states at both grades (5 before). The case measures 46 cycles at 6.25 ns
and 41 at 7.8125 ns. An earlier request, toggled in the ``psel`` cycle, was tried first and
dropped. It moved FLUSH 5 core cycles earlier and broke the bench's flush sweeps, whose report gave
"three trials before" of (2,1) and (1,0) against (6,5).

The fix has three weaknesses. A ``rst_core_n`` assertion in the cycle of ``apb_pready`` now pulls
it low within the cycle, and the access ends with ``apb_pslverr``, which the interface already
gives for an access that is waiting. The answer words are sampled in every wait cycle, although
only the one after the acknowledge is shown. ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` no
longer come straight from registers.

Run ``bench-top-30``, sign-off's own bench at 6.25 ns on the changed RTL::

  PASS bench 17 of 17

The verdict latency is 321 cycles (2.006 us), against Release 2.1's 314 cycles at 7.8125 ns
(2.453 us), and the full-rate run takes 1.0 words per cycle. The functional sign-off runs at
6.25 ns (lock, design, bench, mutants and coverage) of both levels, ``func-top-30`` and
``func-chain-30``, passed every check: the top caught 26 of 30 mutants and 18 of 20 in
control logic, with 99.885% of lines and 99.458% of branches covered, and the partition 27 of 30
and 15 of 20, with 100% and 99.696%.

Against Release 2.1
-------------------

Release 2.1's figures are its release run's at 7.8125 ns. Release 3.0's are those of the recording
sign-off runs and of ``flat-30`` at 6.25 ns, on the layouts of ``g30-chain-b`` and ``g30-top-h``.

================================  ===============  ===================
Figure                            Release 2.1      Release 3.0
================================  ===============  ===================
Core period                       7.8125 ns        6.25 ns
Partition setup, hold             1.021, 0.104     0.076, 0.065
Top setup, hold                   0.686, 0.057     0.076, 0.055
Flat setup, hold                  0.548, 0.057     0.039, 0.055
Core-clock skew                   0.516 ns         0.403 ns
Clock-path transition             0.332 ns         0.281 ns
Hold cells, partition, top        1.555%, 1.014%   1.153%, 1.388%
Static drop, partition, top       0.068%, 0.135%   0.068%, 0.143%
Strict antenna, partition, top    179.9, 190.1     179.8, 196.6
Partition utilization             61.61%           61.54%
Verdict latency                   314 cycles,      321 cycles,
                                  2.453 us         2.006 us
Words a cycle                     1.0              1.0
================================  ===============  ===================

Skew, clock-path transition, the partition's hold cells and drop and its antenna ratio are held.
The partition's hold is worst at the CIR bank's data pin (``u_banks.write_data[28]`` to bank 1's
``A_DIN[28]``, whose hold time is 0.359 ns at the fast corner), where the routed hold repair stops
at its 0.05 ns aim. The top's is worst between two registers of the angle checker
(``u_eval.fail_segment[1]`` to ``round_segment[1]``), also at that aim. The top's hold cells rise
with the 0.2 ns margin on the intake's data registers, and its worst antenna ratio, 196.6 against
200, is at the input of one of those cells (``hold7155`` at x = 4,602.84 um, Ant.b on
TopMetal1). The top's drop rises with the core clock's power.

Sign-off of the kept layouts
----------------------------

The layouts of ``g30-chain-b`` and ``g30-top-h`` were run through the sign-off command at 6.25 ns
before the release. ``so-chain-30b`` passed 29 checks, among them timing (setup 0.076 ns, hold
0.065 ns at the fast corner), DRC, LVS, IR drop (0.068%), gate simulation, mutants and coverage.
``so-top-30a`` passed 29 checks with setup 0.076 ns and hold 0.055 ns, crossings and clocks
included. Both failed only ``record``, whose figures still held Release 2.1's (period, setup
slack, latency, power, cells), and the top also ``levels``, which read an older partition run
made before the APB change. The recording runs ``so-chain-30-record`` and ``so-top-30-record``
(``signoff run --record`` on the same layouts) then gave ``SIGNOFF PASS`` with 29 and 30 checks
passed, the top's ``levels`` reading the partition's recording run, and wrote Release 3.0's
figures to ``runs/signoff.csv``.

Run ``flat-30`` gives the paths across the hierarchy on the same layouts::

  flat timing: sign broadcast setup slack 0.549 ns, u_streamer.sq_nff[2] to u_chain0/u_queue.pending_nff[2]
  flat timing: port sts_in setup slack 0.297 ns, sts_data[21] to u_intake.write_data[21]
  flat timing: port res_out setup slack 0.039 ns, u_result.res_data[49] to res_data[49]
  flat timing: port scan_out setup slack 0.366 ns, u_chain1/u_report.rpt_data[6] to scan_out[10]
  flat timing: port res_ready hold slack 0.065 ns, res_ready to u_result.queue3[56]

The sign broadcast's last hop and every port group meet 6.25 ns, so the top's trunk was kept as
it was. Flat setup is worst at the result port's output (0.039 ns at ``res_data[49]``, against its
3.9 ns budget). Skew is 0.403 ns at the slow corner and the worst clock-path transition 0.281 ns, at the
input of the top's first-level buffer ``clkbuf_1_0_0_clk_core``. The new port and broadcast
reports fail a session that times none of their paths, as the broadcast's did when it was first
named by the partitions' module pins, which the flat netlist does not hold.

At the 128 MHz grade's period, the locked bench script (run ``bench128-30``, 7.8125 ns) gives 314
cycles of verdict latency and 1.0 words per cycle on the new RTL, as on Release 2.1.

Failed or not run
-----------------

- The flat hold of ``g30-top-e`` fails by 0.051 ns at ``u_intake.write_data``. ``g30-top-f`` meets
  it with 0.002 ns, ``g30-top-g`` breaks the hold-cell target, and ``g30-top-h`` meets it with
  0.055 ns at 1.388% of hold cells.
- The partition's first sign-off run (``so-chain-30a``) ran before the APB fix, so its bench and
  coverage failed; the later runs passed them.
- The ``clk_rx`` chain of the partition ends 780 um from its pin.
- The checker's unit test (``tests/unit/checker/run.sh``, not in CI) fails on some random seeds:
  4 of 12 on the new RTL and 6 of 12 on Release 2.1's. It is a listed weakness, not a pass.
- The locked ``tb/run_bench.sh`` in Verilator at 7.8125 ns did not finish building on the loaded
  machine in two of the runs behind this record; it passed in one other. The Verilator build
  inside sign-off's bench at 6.25 ns passed in every sign-off run.
- The power at both grades is measured in the release run (run record Release 3.0).
- The stock RTL proof of the equivalence tool gave no answer on the per-column phase registers
  (exit 2, no relation found for the copies); the proof from reset passed and is the one cited.
