=======================
Suita-FPV design review
=======================

The plan was reviewed from the requirements and the plan alone before design work began, by
working concrete cases through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own hazards. That
review gave R1 to R9. The revised plan was worked through again, which gave R10 to R13, and a
review of the plan and the RTL before RTL freeze gave R14 to R23. The new outline of Release 1.1
was worked through on its own (section Release 1.1 outline), and so were the released RTL and
the plan of its functional ECO (section Release 1.2 functional ECO) and the plan of Release 2.0
(section Release 2.0 plan). Every fix to the design is now part of the Suita-FPV specification or
interface.

In the last column, names in code type are runs of the top-level testbench (``workload`` is the
sustained workload and ``fullrate`` runs whole rounds with ``clk_rx`` at the core's rate), except
``queue_bound``, a small testbench of the intake, the streamer and four sign queues, and the bench
cases and make targets that the section Release 1.2 functional ECO names as such. A fault is a
patch in ``tests/faults`` that ``tb/run_faults.sh`` applies to a copy of the RTL, and the runs
named with it must fail on it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Chains in lockstep: a strobe reaching chain 3 eight words after chain 0, with the 6-cycle
       status round trip and the synchronizer lag, needs 20 to 24 words. A 16-word FIFO
       overflows.
     - high
     - Each chain runs its own timeline and takes signs from a 32-entry queue. The FIFO holds
       only the synchronizer lag, in 8 entries.
     - ``fullrate`` (overflow flag checked, 1.0 words per cycle), ``workload``
   * - R2
     - At 128 taps the placed partition needs 63% to 80% of a 1,366 by 960 um outline, and the
       strip re-derived at 60% reaches 7.2 to 8.9 mm2.
     - high
     - One adder for two taps, an 8-word FIFO, top region cut to 215 um. After trial synthesis
       TAPS is 104 and the strip 5,463 by 1,214 um (6.63 mm2).
     - trial synthesis counts, floorplan check (utilization), ``make targets`` (strip area)
   * - R3
     - Top TopMetal2 straps running north to south miss the straps of partitions 1 to 3, which
       sit 9 to 30 um off the top's pattern, and leave them without supply.
     - medium
     - The top's TopMetal2 straps run east to west and cross every partition strap at any
       offset.
     - sign-off grid and IR checks at both levels, ``make targets`` (TopMetal2 spacing)
   * - R4
     - The sign stream has no round boundary. A round aborted for late signs, a missed strobe,
       a core reset during delivery or L below 64 puts all later rounds on the wrong signs.
     - high
     - The intake counts 8L words a round and waits for ENABLE after reset. FLUSH empties
       buffers and queues. Each round's first sign carries a mark and a tag, and an aborting
       chain drops entries up to the next mark.
     - ``sign_flow`` (late signs, missed strobe, flush, L = 2), ``reg_rounds``,
       ``reset_alone``
   * - R5
     - A core reset alone does not reach the far side of the crossings. The bridge replays or
       hangs, and the FIFO read side reads entries being overwritten and can start on a false
       strobe.
     - high
     - Both ends of each crossing are reset by the AND of its two resets, and neither resumes
       until both are out of reset.
     - ``reset_alone``, ``reset_sweep_apb``, ``reset_sweep_fifo``
   * - R6
     - A first path at tap 0 takes tap 0 as its early tap, so the early-tap check compares a tap
       with itself and passes.
     - medium
     - A first path at tap 0 or TAPS-1, or none, has its own code and rejects the round as EDGE.
     - ``fp_edges``
   * - R7
     - Round parameters written in mid-round act at once: a calibration select change rejects a
       good round, and a segment length change moves the dump.
     - medium
     - Each round keeps the parameters latched when it opened. A table write while a round is
       open rejects it as TABLE_WRITE.
     - ``reg_rounds``
   * - R8
     - The plan gave 5.2 ns as every macro's read time. The 512x32 reads in 6.4 ns at the slow
       corner, and input hold is up to 1.05 ns, not 0.85 ns.
     - medium
     - Figures corrected. Reads are captured at the macro pins, and macro clocks come from a tap
       about 0.5 ns early.
     - slow-corner timing of the sign buffer read in the early sign-off run, ``make targets``
       (hold cells)
   * - R9
     - The window applies pulses from before a segment's first and after its last, so the head
       and tail of each segment add wrong terms.
     - high
     - Window entries carry a valid bit.
     - ``workload`` and ``sign_flow`` (CIR readback against the model)
   * - R10
     - A strobe missed because its signs were late leaves those signs to arrive afterwards, and
       the next strobe starts on them.
     - high
     - A missed strobe sets a skip flag, which drops the next mark and its entries.
     - ``sign_flow``
   * - R11
     - The next round's start reloads the parameters while the checker still evaluates the
       round before, which is then judged with the new values.
     - medium
     - Parameters are latched into a four-entry table by round tag, and the checker reads them
       by the reports' tag.
     - ``reg_rounds`` (two rounds in flight)
   * - R12
     - A segment length written while the next round's signs are buffered at the old length
       makes the chains and the intake count different rounds.
     - high
     - L is latched when the intake opens a round and reaches the chains with the mark.
     - ``reg_rounds``
   * - R13
     - Chains whose first paths differ by one make the checker subtract phases of different
       taps.
     - high
     - Chains report taps FP-2 to FP+1, and the checker compares taps e-1 and e, e the
       earliest first path.
     - ``fp_spread``
   * - R14
     - After a FLUSH in segment 1 of a tag-0 round, a new round gets tag 0 about ten cycles
       later at L = 1 and replaces the open round's table entry. The flushed round can then
       read ACCEPT on the new round's groups.
     - high
     - The checker looks up a group's parameters when the group opens, and ends an open round
       with MISSING when the intake gives its tag to a new round.
     - ``sign_flow``, faults ``top_checker_no_reuse_close`` and ``top_checker_number_at_verdict``
   * - R15
     - A stray strobe on one chain sets its skip flag, the next round's strobe finds no mark
       and sets it again, and the chain loses every round until FLUSH.
     - medium
     - A strobe missed before the chain has dropped the 256L entries that the flag took does
       not set it again. The case of a stray strobe on every chain still needs FLUSH.
     - ``sign_flow``, fault ``chain_skip_rearm``
   * - R16
     - A report leaves 224 cycles after its dump start, when the next round may have started or
       this one aborted. No run showed that it keeps its own tag and segment.
     - medium
     - No fault: tag and segment are taken at the dump start, and an abort withdraws only its
       own round's reports. Runs now show both.
     - ``sign_flow``, faults ``chain_report_tag_late``, ``chain_report_segment_late`` and
       ``chain_clear_cancels_report``
   * - R17
     - A reset of one side of the bridge could be taken by the other side for a toggle, which
       replays or answers an access.
     - medium
     - No fault: both ends are cleared together with the far synchronizer. A false toggle needs
       the clear two far-end cycles late (15.6 ns at the core end, 62.5 ns at the APB end).
     - ``reset_alone``, ``reset_sweep_apb``, fault ``top_bridge_reset_per_side``
   * - R18
     - Asynchronously reset registers at the tables' and the log's pins can change inside the
       macro's setup and hold window when a core reset falls just before an edge, and spoil an
       entry.
     - high
     - Those registers are reset at a clock edge or not at all. The CIR banks and sign buffers
       keep asynchronous resets, since nothing in them outlives a core reset.
     - ``reset_sweep_apb``, ``reset_sweep_fifo``, faults ``top_table_addr_async`` and
       ``top_log_index_async``. RTL simulation has no setup window, so these show only that no
       other entry changes.
   * - R19
     - The specification counted the streamer's view of the queue level as six cycles old
       (bound 29). Counted from the RTL it is seven, and a queue reaches 30 of 32.
     - low
     - The threshold of 24 stands, with 2 entries spare. The count is corrected.
     - ``queue_bound``, fault ``top_streamer_threshold_25``
   * - R20
     - The top times the samples from its port and the partition took them at 0 ns from its
       own clock, so neither level's hold repair saw the 0.33 to 0.38 ns of the two trees
       between them.
     - medium
     - The partition takes samples from -0.5 ns and pads each input once. The top's 834 hold
       cells at its sample ports went.
     - sign-off of both levels, ``make flat``, runs ``chain-route-c`` and ``top-route-b``
   * - R21
     - Of the 6.0 ns reset assertion bound, 3.0 ns is the top's, and its leg to partition 0, at
       the far end of the strip, is close to that alone.
     - low
     - No fault: that leg is 2.92 ns at the slow corner, and flat timing finds the longest whole
       path at 3.90 ns.
     - ``make flat``, run ``top-route-b``
   * - R22
     - The strip has no metal fill, and TopMetal1 and TopMetal2 cover about 11% and 16%, under
       the kit's 25% minimum (TM1.c, TM2.c), which sign-off's DRC does not read for a block.
     - medium
     - Fill is left to chip level. The integration notes give each layer's density.
     - ``scripts/layer_density.py``, runs ``top-route-b`` and ``top-route-c``
   * - R23
     - The outline's core is 1,207,519 um2 where 1,207,818 um2 is needed at 60%.
     - low
     - The core is 299 um2 short (60.02%), and the routed partition measures 60.49%. The
       documents say so.
     - run record Partition outline, run ``chain-route-d``

The same passes found these sound: the tap and window indexing against the direct sum, the
accumulator range with the clip, the dump inside the gap at all segment lengths, the verdict
latency, the sign path, the strip arithmetic, the pin counts per edge, the SRAM tie-offs, the
split of the IR-drop limit and the scan chain counts.


Changes after the first review
==============================

Three changes to the plan came from measured runs after R1 to R13, and none of them has had a
review of its own. R20, R21 and R23 of the review before RTL freeze were found on the floorplan
that they gave.

* The window length was set to 104 taps, the legal value whose partition cell count lies nearest
  29,000 (29,391 cells, against 34,327 at 128), in the run record Trial synthesis and the window
  length.
* The partition outline was derived again from the area after clock tree synthesis and repair at
  60% utilization, and is now 1,337 by 914 um (runs ``outline-plan`` and ``outline-1337``, run
  record Partition outline).
* Global routing of the placed top overflowed on about a tenth of the die. The result log moved to
  the west end of the macro row with the result unit beside it, and the top strip rose from 215 to
  280 um, which removed the overflow (runs ``top-plan-215`` and ``top-1337``, run record Top
  routability). The die is 5,463 by 1,214 um (6.63 mm2).

The outline that these changes gave is the one of Release 1.0.1. Release 1.1 replaces it (section
Release 1.1 outline), and the Suita-FPV specification gives the current figures and their
derivation in its sections Window length, Floorplan and Sizes and margins.


Release 1.1 outline
===================

Release 1.1 gives both levels a new outline at 4.5 to 1 and leaves the RTL and the testbench as
they are. The outline was worked through against the routing tracks under and over the macro row,
the aspect ratio and the antennas of long wires at the top. Its findings are numbered O1 to O12,
apart from the R numbers of the first table, and the specification cites them as findings of the
Release 1.1 outline review. O1 to O3 came from the plan. The specification's Floorplan section
for the new outline, with its sizes and the sign path, was then reviewed from the requirements and
the specification alone, after the first layout of the outline. That review gave O4 to O12. The
figures under Covered by are from the runs named, in the run records Release 1.1 outline and
Release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - With a top region of 228 um, the band under the sign buffers is about 32 um high. Metal3
       and Metal5 at 0.42 um give about 152 tracks there, while about 165 nets must pass: chain
       3's north buses (about 144), the sign path to and from the spine register, chain 3's
       queue level bits, the resets and the clock trunk. The buffers' 376 south-edge pins and 64
       capture registers sit in the same band. Without routing over the macros the band needs 35
       to 43 um, which takes the die to 6.36 to 6.41 mm2.
     - high
     - The sign buffers' Metal5 straps are planned first, and the free Metal5 tracks over both
       buffers are counted against the excess before placement. The outline gives a band of
       about 36 um, here 38.42 um between halos.
     - net count under the sign buffers at placement, global-route overflow of each floorplan,
       detailed routing only once global routing has no overflow
   * - O2
     - The partition row fixes the die's width at 5,463 um, so a top region of 228 um gives
       4.70 to 1 against the requirement's 4.5 to 1. At 6.35 mm2, 4.5 to 1 needs a die at most
       5,346 um wide, narrower than the partition row alone (5,423 um).
     - high
     - Both levels get a new outline. The partition keeps its area at about 1,307 by 935 um and
       the top region becomes about 232 um, for a die of about 5,342 by 1,187 um. The
       derivation gives 1,307.04 by 932.76 um, 235.54 um and 5,343.16 by 1,188.30 um.
     - outline and aspect ratio in ``make targets``, die-area goal in the top's sign-off
       configuration, sign-off of the partition
   * - O3
     - A net lifted over both sign buffers runs about 853 um of Metal5 (873 um with the 40 um gap
       that the layout gives them) with no cell site beneath
       it. Into an ``sg13g2_buf_4`` input that is an antenna ratio of about 540, over the limit of
       200, and the strict antenna check of Release 1.0.1 already found 195.8 at the top (run
       record Release 1.0.1).
     - medium
     - A diode, or a jump to a top metal, at the sink of each net that crosses a macro, and the
       strict antenna check after routing. The top's route stage places a diode beside each such
       sink before its antenna repair.
     - strict antenna check of the routed top (``make antenna``)
   * - O4
     - ``rst_core_n`` and ``rst_rx_n`` enter in the gap between the sign buffers at x = 4,866 to
       4,906 um. To chain 0's north pins ``rst_core_n`` runs at least 3,795 um, and ``rst_rx_n``
       to chain 0's south pin at least 4,728 um down a channel. At the 1.15 to 1.26 ns per mm
       that the port budgets allow, that is 4.4 to 6.0 ns, over the top's half (3.0 ns) of the
       6.0 ns reset bound, and no check at the top holds the top's leg to that half.
     - medium
     - Releases 1.1 and 1.2 kept the pins in the gap and held the whole 6.0 ns from the port to
       each reset register with ``make flat``. The specification's split is a budget for the
       partition's leg, and the partition's own sign-off holds it. Release 2.0 closes the finding
       by moving the two pins, ``rst_rx_n`` to the south edge beside ``clk_rx``
       (x = 2,963.04 um) and ``rst_core_n`` to the middle of the north edge beside ``clk_core``
       (x = 2,672.16 um). No other pin of either level moved.
     - ``make flat`` at the slow corner in functional mode. On the layouts of Release 1.2
       ``rst_core_n`` reaches chain 0's write reset synchronizer after 4.304 ns (slack 1.460 ns)
       and ``rst_rx_n`` takes 3.298 ns (slack 2.466 ns). In run ``r20-base``, with the pins
       moved, they take 3.266 ns (slack 2.493 ns, to chain 3's read reset synchronizer) and
       1.851 ns (slack 3.908 ns)
   * - O5
     - The specification's targets still gave the earlier outline's area (6,632,100 um2) as the
       strip's goal, so a die of 2,712 sites and 313 rows (6,351,559 um2) would pass.
     - medium
     - The targets name the goal of 6.35 mm2 at 4.5 to 1 within 1%. ``make targets`` checks the
       area and the ratio, and the top's sign-off configuration holds ``die_area_um2`` to
       6,350,000 um2.
     - ``make targets`` and its bad inputs ``die_ratio`` and ``die_area``
   * - O6
     - The cell area of run ``outline-plan`` fills 60.16% of the new free core, and the routed
       cells of Release 1.0.1 would fill about 61.2%, so the partition is over 60% if the target is
       a ceiling.
     - medium
     - No change. The target is the set point from which the outline was derived, as in Release
       1.0.1 (61.09% routed), and the floorplan check holds placement to it. The outline cannot
       grow: 246 rows pass the partition's area goal, and 2,712 sites leave the top 312 rows.
     - floorplan check in ``make check``; routed utilization in the release record
   * - O7
     - Four of the five top macros and three of the four partitions are off the 0.48 um site grid
       (partitions at 20 + 1,332.04c um), so the partition's pins land at a different offset from
       the routing tracks in each copy. The row's east end (5,323.04 um) is also 0.12 um short of
       chain 3's east edge.
     - low
     - No change. The macros and partitions are placed exactly, as in Release 1.0.1, where the
       same offsets routed clean, and the router reaches off-grid pins. The 0.12 um is the row's
       west edge on the 0.48 um grid, as the specification says.
     - router violations (0) and LVS of the top
   * - O8
     - The cell counts are compared on two bases: the partition at synthesis against 29,000, the
       top as placed against 18,000.
     - low
     - No change for this release, which keeps the RTL. The README gives both counts of each
       level.
     - README table
   * - O9
     - The fence ends at x = 2,669.60 um, 14.48 um short of chain 2, and ``clk_core`` at
       2,671.58 um lies just east of it, while the text said the fence covers the west end of
       chain 2 and the pin sits over it. The APB pin span also overlaps chain 2's scan pins and
       ``clk_core``.
     - low
     - Text corrected. The pin may lie within 5 um of the strip's centre, and the layout puts it
       at 2,667.36 um, over the fence's east end. The pin placer keeps the spans' pins apart.
     - floorplan check of pin sides; router violations (0)
   * - O10
     - A net over both sign buffers runs 2 x 416.64 + 40 = 873 um, not 853 um, and the gap between
       them has no cell sites either.
     - low
     - Figure corrected. The route stage's diodes sit at the sinks, outside the gap.
     - strict antenna check of the routed top
   * - O11
     - The margins table gave the partition 2.88 um of core margin on every side, while its rows
       start at 3.78 um.
     - low
     - Table corrected: 3.78 um at the south, 2.88 um elsewhere.
     - floorplan check of the outline against the settings
   * - O12
     - The ``clk_rx`` tree's text, read literally, puts each half's repeater at a sink, which
       leaves one branch 0 um and the other 1,332 um long.
     - low
     - Text corrected: the repeater stands halfway from the root to the half's centre, and a
       buffer at that centre drives the half's two pins, as the clock script builds it.
     - the top's sign-off slack on each partition's sample inputs, which the ``clk_rx`` arrival
       at each partition moves


Release 1.2 functional ECO
==========================

Release 1.1 (commit d53bf10) is signed off, and its RTL, testbench, constraints and layout scripts
stay as they are. Release 1.2 corrects the function as an ECO on the routed databases of Release
1.1, with each RTL fix as a patch in ``eco/`` that make applies to a copy of the RTL.

The released RTL was read against the requirements, the specification and the interface without
simulation, commonest cases first, by a reviewer who had no part in it. That review gave F1 to F5.
Each finding was then checked by reading the RTL of commit d53bf10 (the round timeline, the report
unit, the angle checker and the registers), and each holds as stated. The patches in ``eco/`` were
read against the same files, and each does what its row says. The check found three more points,
which the text fixes below take in. A round that aborts after its segment's dump has started lets
that dump run to its end, and a strobe during it is missed, a case that the interface's table of
meeting requests did not list (F4). An abort in the cycles between a segment's last gap word and
the next segment's first word starts no clearing dump either, because the RTL asks whether a word
was fed since the last dump started (F4). A chain's round completions are at least 512(L + 1)
words apart, with L of the later round, even when L changes between rounds, so the bound of F5
holds at the smallest L in use.

A bench case for an RTL fix must fail on Release 1.1's RTL and pass on the patched RTL. The cases
for F4 and F5 check the new text, so they must pass on both.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - A strobe popped in the cycle in which ``sq_flush`` reaches the chain is missed and
       reported, but the flush clears the skip flag in that cycle and overrides the miss that
       should set it. When that round's signs then arrive late, the intake opens them as a new
       round and the chain correlates the next round with them. Chains whose strobe comes a
       cycle later set the flag, so the chains stay one round apart until the next FLUSH.
     - high
     - RTL fix (``rtl_f1_flush_strobe_sets_skip.patch``). A strobe missed in the flush cycle
       sets the skip flag, as the specification's section Missed strobe of that release says. The flush still
       clears the drop state, the count of dropped entries and any skip flag set before. This
       closes the split between a strobe in the flush cycle and one in the cycle after. A chain
       whose strobe is missed in the cycle before the flush still loses its flag to the flush,
       so chains whose strobes fall on both sides of the flush can still end a round apart.
       Release 2.0 keeps this and the rule for software, because no change inside the chains or
       the sign intake can bring all four chains to one skip state at every offset of the flush
       from their strobes. A flag set long before the flush must be cleared and a strobe missed
       long after it must set one, so each chain's outcome turns at some offset, and chains one
       cycle apart can straddle it (the specification's section Flush). The interface's table of
       meeting requests now gives the rule as no strobe word from the setup phase of the FLUSH
       write until its access ends.
     - bench cases ``f1_flush_strobe`` in run ``sign_flow``, which fails on Release 1.1's RTL
       (``make eco-bench-release`` of Release 1.2), and ``f1_flush_sweep`` in the same run, which checks each
       chain's flag against the side of its strobe and fails on the two broken flag copies of
       ``tb/run_faults.sh``
   * - F2
     - An abort in the cycle before a segment report's beat 0 appears on ``rpt_data``, or in
       the cycle before that, does not withdraw the report, because the report unit looks only
       at the registered cancel. At L = 2, with a gap-flagged word on one chain at D + 222 (D
       the first dump cycle of segment 0), that chain's segment-0 report leaves at D + 224 and
       the ABORT follows it. The round fails as MISSING at segment 1, with fp0, az0 and el0 from
       the withdrawn report, where by the specification's section Aborts the report is
       withdrawn and the round fails at segment 0.
     - medium
     - RTL fix (``rtl_f2_abort_holds_beat0.patch``). Beat 0 also needs no abort of the round in
       its cycle (``cancel_now``, the abort ahead of its register) and none in the cycle before
       (``cancel``). A report is withdrawn when its round aborts before the cycle in which its
       beat 0 would appear on the port, and a report whose beat 0 is already on the port goes
       out whole. No new register and no new partition pin.
     - bench case ``f2_abort_beat0`` in run ``backpressure``, which fails on Release 1.1's RTL (``make eco-bench-release``)
   * - F3
     - The calibration table's address is formed from ``round_cal_sel``, which has an
       asynchronous reset, while the evaluation step that drives the table's enable is reset at
       a clock edge. A core reset during evaluation steps 2 to 7 with CAL_SEL not 0 moves
       address bits while the enable is high, inside the macro's setup and hold window. The
       specification's section Memories rules this out, and R18 missed the register.
     - medium
     - RTL fix (``rtl_f3_cal_sel_clock_edge_reset.patch``). ``round_cal_sel`` is reset at a
       clock edge from the synchronized core reset, to the same value 0.
       ``make macro-resets`` lists every asynchronously reset register in the fan-in cone of a
       macro's enable, write, address or data pins at each level. The CIR banks and the sign
       buffers are exempt, as the section Memories says.
     - ``make macro-resets`` (fails on Release 1.1's top netlist, passes on the ECO's) and its bad inputs, ``make macro-resets-faults``
   * - F4
     - An abort after a segment's dump has started, for example on a gap-flagged last gap word
       of segment 3 at L = 1, starts no clearing dump, because the dump start cleared ``dirty``,
       the record of a word fed since then. The chain takes the next strobe, where the
       interface's section Samples said that a strobe in the 52 cycles after an abort is
       missed.
     - medium
     - Text fix, no RTL change. After an abort a chain runs a clearing dump only if it fed a
       word to the correlator since its last dump started. An abort later in a segment's gap
       leaves no uncleared sums, because that segment's dump clears the array, and the chain
       takes the next strobe once any running dump has ended. The specification (sections Dump
       and Aborts) and the interface (sections Samples and Where requests meet) now say so. The
       RTL's behaviour is the useful one, since a second clearing dump would only make the
       chain miss a strobe for 52 cycles.
     - bench case ``f4_abort_last_gap`` in run ``sign_flow``, which checks the new text and must pass on
       Release 1.1's RTL and on the patched RTL
   * - F5
     - CIR_ROUND gives each chain's last completed round as a 2-bit tag. With rounds back to
       back at L = 1 (8.2 us each) and a block read of all 416 taps of a chain (at least 52 us),
       four, eight or twelve rounds can complete between the two CIR_ROUND reads that, by the
       interface, prove the block consistent.
     - medium
     - Text fix, no RTL change. The tag repeats every four completed rounds, and completions of
       one chain are at least one round time, 512(L + 1) words, apart. Equal CIR_ROUND values
       prove a block consistent only when the block, from the first CIR_ROUND read to the
       second, takes less than three round times (24.6 us at L = 1), and a longer block must be
       read with the rounds held off. The interface (CIR_ROUND, section Memory windows and
       section Where requests meet) now says so. The round of the readback bank is known only
       inside the partition and reaches the top on ``rb_round`` (a valid bit and a 2-bit tag
       per chain). A tag that cannot alias needs more of these pins, and new partition pins
       would change the frozen outline and LEF.
     - bench case ``f5_block_read`` in run ``apb_map``, which checks the new text and must pass on
       Release 1.1's RTL and on the patched RTL

The plan of the ECO was then read against the requirements, the sign-off command's documentation
and the released project, which gave E1 to E3.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - Both design descriptions already list twelve bench runs, the most that sign-off takes.
       The cases for F1, F2, F4 and F5 as runs of their own would give 13 to 16 runs, and the
       bench check of both ECO configurations would fail.
     - high
     - The new cases go inside existing runs, each with its own pass or fail line, and the bench
       time that they add is measured.
     - bench check of both ECO configurations; bench time in the Release 1.2 ECO record
   * - E2
     - A text fix leaves the RTL as it is, so the case of F4 or F5 passes on Release 1.1's RTL,
       and the rule that a case fails on Release 1.1's RTL and passes on the patch cannot hold
       for it.
     - medium
     - That rule applies to RTL fixes only. The cases of F4 and F5 check the new text and pass
       on both RTLs, and their rows say so.
     - review table rows F4 and F5
   * - E3
     - A register added by the ECO at the nearest clock leaf or scan enable buffer would be a
       ninth load where both trees are built to a fanout of 8, the kit's limit, and the
       electrical check would fail.
     - medium
     - No fix needs a new register. One that did would join the nearest clock leaf buffer with
       fewer than eight sinks and the nearest scan chain, and the ECO stage checks fanout before
       routing.
     - fanout report of each level's ECO stage; sign-off's electrical check of the ECO
       configurations

The same reading found these sound: an ECO configuration that includes its level's locked limits
passes the lock check, an ECO stage can be added without editing a locked file, the levels check
finds the ECO'd partition by its GDS, the record check is kept per configuration, the frozen
placement check skips filler and antenna cells, the partition's abstract can stay the same, the
constraints name no internal register, F3's register is the only one that breaks the rule of the
section Memories (``make macro-resets`` on Release 1.1's netlists finds only its six bits), and F2
needs no new register.


Release 2.0 plan
================

Release 2.0 is a new layout of both levels from an RTL that holds the fixes of Release 1.2, in the
same outline. Each level gains a set of spare cells for metal-only changes, the top's two reset
pins move, the flow's repair stages read the parasitics as sign-off does, and both levels get
timing models of scan shift. A review of the plan against the requirements, the sign-off
command's documentation and Release 1.2 gave G1 to G5. Each finding was checked against the file
that it names before the plan was changed. In the last column, the runs are those of the run
records named there, and the release run is ``release-2.0``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - Spare scan registers kept off the chains fail the floorplan check, which requires every
       ``sg13g2_sdf*`` instance to be on a chain, at both levels in CI and in ``make signoff``.
       A spare register that a metal-only fix later uses would also be a working register
       outside every chain, which breaks full scan. Joining it to a chain in metal puts a ninth
       load on a scan-enable leaf built to eight (as in E3), and the new shift hop has no delay
       cell for its hold.
     - high
     - Spare registers are stitched into the ``clk_core`` chains when the layout is built, with
       ``D`` tied, the scan enable on its tree and the clock on the clock tree, before either
       tree is built. The flow then repairs their shift hold and counts their loads, and the set
       holds the one delay cell. A metal-only use rewires only ``D``, the reset and ``Q`` (the
       specification's section ECOs and spare cells).
     - ``make scan`` and the scan and spare parts of the floorplan check, on runs ``spare-d`` and
       ``spare-e`` (record Spare cells of Release 2.0) and on the release run: every scan
       register is on a chain, with 8 spare registers in the partition's chains and 7 in the
       top's. The spare part fails on its bad input ``tests/cases/floorplan/spares_sparse``
       (``make check-faults``).
   * - G2
     - The lock held ``rtl/``, ``tb/``, ``constraints/`` and ``flow/`` as at Release 1.1, so the
       first landing of the folded RTL fails the lock check in CI at both levels. Refreshing the
       lock instead would make a clean rebuild of Release 1.2 fail its own lock check.
     - medium
     - These folders leave the lock, and only the limits stay in it. Releases 1.1 and 1.2 then
       still pass the lock check when rebuilt from their own commits.
     - the lock check in CI and in the release run, where the sign-off of each level passed it
       (2 of 2 items). Clean clones of commits b48c252 (Release 1.2) and d53bf10 (Release 1.1)
       beside the present lock pass ``signoff lock``, and ``make gds`` at b48c252 rebuilt Release
       1.1's final DEF files with their recorded sums (run ``r12-rebuild``). Neither release was
       signed off again.
   * - G3
     - The correlation target as first written is already met. The final stage agrees with
       sign-off within 3 ps of slack (record Release 1.2: final stage 1.068 and 0.724 ns of
       setup slack, sign-off 1.070 and 0.721 ns). The 0.47 ns of slew came from the post-route
       repair stage, which timed every corner on one unscaled extraction. A fix of the final
       stage alone would pass while that stage still misread the layout, and sign-off would fail
       at 2.96 ns against the 2.507 ns limit once the special case went. A hold target of 50 ps
       would also hide the repair stage's known hold offsets of 14 and 30 ps.
     - medium
     - The target applies to the post-route and ECO stages, on a layout built without the
       special case, at the slow and fast corners: slew within 10%, hold slack within 10 ps and
       setup slack within 50 ps.
     - the correlation tables of the record Flow parasitics against sign-off (run ``corr-c``:
       slew within 0.5%, hold within 0.3 ps and setup within 43.5 ps at both levels, corners and
       modes), and sign-off's electrical and slack checks of the release run, which passed at
       both levels
   * - G4
     - The partition's free core is 1,018,754 um2. At 61.58% the cells take 627,349 um2, and the
       floorplan check's ceiling of 62% leaves 4,279 um2, about 27 spare groups with no margin.
       A repair change such as the hold margin of run ``r11-chain-c`` added about 3,000 um2
       (hold cells from 1.193% to 1.676%), so a correlated repair and a useful spare set
       together can pass 62%.
     - medium
     - The partition's spare set takes about a quarter of a point (16 groups with 8 registers,
       2,656 um2), sized on the layout with correlated parasitics, and is cut by whole groups if
       the final partition passes 62%.
     - the floorplan check's utilization on the final DEF (within 2 points of 60%): 61.61% in run
       ``spare-d`` (record Spare cells of Release 2.0) and in the release run, so no group was
       cut
   * - G5
     - The model check allows each arc 2% of its clock's period, 0.8 ns in shift mode, while the
       partition's shift hold margin is about 75 ps. A ``scan_in`` hold arc wrong by 0.5 ns would
       pass and mislead both the top's shift sign-off and chip integration.
     - medium
     - Each shift-mode arc is held within 50 ps of the layout's timing. The minimum pulse width
       and period of a clock pin are held to 50 ps where the model asks less than the layout
       needs, and to 2% of the period where it asks more, because the model writer's timer
       checks pulse width at the clock gates and sign-off's timer does not.
     - ``make model-check`` in both modes, 12 runs, which passed in runs ``model-b`` and
       ``model-e`` with the scan port arcs within 5.6 ps, and its shift fault cases
       ``scan_in_hold_shift``, ``scan_out_late_shift`` and ``clk_core_pulse_shift``, each of
       which fails (``make model-check-faults``, run ``model-d``, record Shift-mode timing
       models)

The same review found these sound: the moved reset pins shorten the worst legs (``rst_rx_n`` to
about 2 mm to chains 0 and 3, from 4.7 mm, and ``rst_core_n`` to at most about 2.9 mm, from
3.8 mm) and leave 34 pins in the gap between the sign buffers. The spares are added at placement,
outside the synthesized netlist, so the cell limits still hold. Every net of a metal-only change
keeps a Metal1 driver for its antenna ratio, and CI is about six minutes shorter without the ECO
stage of Release 1.2.

Release 2.0 functional review
=============================

The RTL of Release 2.0 (commit 8efcbef) was read against the specification and the interface
without simulation, commonest cases first. The commonest flow of a round showed no fault. Each
finding was checked against the round timeline's RTL and the specification's sections Missed
strobe and Aborts. F6 and F7 are fixed as a metal-only change of the partition in Release 2.1
(run record Release 2.1 metal-only ECO), and F8 in the text. The cases are in run ``sign_flow``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F6
     - At L = 1 every chain misses round R's strobe because R's signs are late, and sets its skip
       flag. The signs come about 6.5 us later, and each chain takes R's mark and drops its
       entries. R + 1's strobe comes before all 256L entries are dropped, so the count rule (R15)
       leaves the flag clear, R + 1's mark stays at the head, and every later round runs on the
       round before's signs until FLUSH.
     - medium
     - A missed strobe is exempt only while at most 32 entries behind the taken mark have been
       dropped (register ``skip_exempt``, four spare gates). The specification gives the outcome
       at every lateness and the window that still needs FLUSH.
     - ``f6_late_signs_sweep`` (L = 1 and 2, four chains), failing on Release 2.0's RTL (run
       ``eco21-bench-b``) and passing on the ECO (``eco21-bench-a``, sign-off of the release)
   * - F7
     - A flagged chain pops round R's strobe in the cycle in which R's mark reaches the head. The
       miss and the mark's drop fall in one cycle, the count is still 0, and the set wins, so the
       chain drops R and R + 1.
     - low
     - A strobe missed in the cycle in which the flag takes its mark leaves the flag clear.
     - ``f7_strobe_at_mark``, failing on Release 2.0's RTL and passing on the ECO
   * - F8
     - The specification and interface said that an abort from a segment's first word runs a
       clearing dump. At the first word of segments 1 to 3 the array is already clear, no dump
       runs and the next strobe is taken.
     - low
     - Text fix: the clearing dump follows an abort after a word has been fed since the last
       dump started, which is the case at segment 0's first word.
     - ``f8_gap_first_word_seg1``, passing on both RTLs

Release 2.1 plan
================

The plan of Release 2.1 was read against the requirements, the sign-off command's documentation
and Release 2.0 as landed. The F6 and F7 rule was worked through the stray-strobe cases and found
sound: a chain that takes no signs stops at 30 entries, so a flagged chain has dropped at most 29
after its mark when that round's strobe comes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H1
     - ``[frozen] layers`` listing the layers that the change uses would fail on every new wire,
       because everything that the table names must stay unchanged.
     - high
     - ``layers`` names only TopMetal1 and TopVia1, the partition's grid, and ``base_layers``
       holds the metal-only rule.
     - the frozen check of ``fpv_chain_eco2``, 9 of 9 items (run ``eco21-chain`` and the
       release run)
   * - H2
     - The top's layout does not change, so a frozen start taken as its final DEF is the layout
       that sign-off reads, and the check cannot run. A run with that start stopped with "frozen.start
       is the final layout itself"; Release 2.0's top database as the flow writes it cannot be
       read by sign-off's tools.
     - medium
     - The start is Release 2.0's top as a database of the open tools, written from its final
       DEF (``build/fpv_top/start.odb``), and the ECO stage holds both final DEF files to
       Release 2.0's sums.
     - the frozen check of ``fpv_top_eco2``, 8 of 8 items
   * - H3
     - Counting used spares out of the floorplan check's table would fail the count on one of
       the two layouts, and removing a register from a group moves the register reach.
     - medium
     - Count and reach stay over the whole placed set, and the check prints the spares still
       unused per cell (a register while its ``D`` is tied).
     - the floorplan check on Release 2.0's and the ECO's layouts (184 and 179 of 184 unused),
       and its case ``spares_used`` in ``make check-faults``
   * - H4
     - A nets-rerouted goal at the touched nets alone fails on the router's own moves, and a
       moved clock trunk would shift the partition's insertion delay, against which the top's
       tree and its hold were balanced.
     - low
     - Nets rerouted are bounded at 1% of the partition's nets, every net beyond the touched
       ones is listed, and the insertion delay is recorded before and after.
     - 16 nets rerouted, 2 moved by the router and no clock net (``make eco-nets``); the
       ``clk_core`` insertion delay unchanged in all six timing models (``make eco-insertion``)

Release 3.0 plan
================

Release 3.0 is a faster grade of the block: ``clk_core`` at 6.25 ns (160 MHz) in a new layout of
both levels, from Release 2.1's RTL with its patches folded in and the changes that the shorter
period needs, in the same outline and with the same pins but twelve ``scan_out`` ports. The same
layout serves the 128 MHz grade. A review of the plan against the requirements, the sign-off
command's documentation and Release 2.1 as landed gave S1 to S5, each checked against the file
or the documentation that it names before the plan was changed. In the last column, the runs are
those of the run record Release 3.0 speed grade: RTL changes and placed trials.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - A two-cycle sign buffer read moves every later register of the sign path by one edge. A
       push decided in cycle t is written at t + 6 and seen in the level at t + 8, so a queue
       can hold 23 + 8 = 31 entries. ``queue_bound`` fails on its bound of 30, and the
       specification's queue threshold, R15's 29 entries behind a held mark and the F6
       exemption's 30-entry argument no longer hold.
     - high
     - The streamer reads each word ahead, word 0 when it takes the buffer and every later word
       with the last sign of the word before, and the capture register loads on the second edge
       after the read. The sign reaches the queues at edge 5, the round trip stays seven cycles,
       the threshold 24 and the bound 30, and the specification derives the threshold, R15 and
       F6 again from it. A multicycle path of 2 (hold 1) covers the read.
     - ``queue_bound``, which catches the fault ``top_streamer_threshold_25`` (a queue reaches
       31), and ``sign_flow``, which catches the re-targeted ``chain_skip_rearm``;
       ``make multicycle-proof`` (8 assertions proved by PDR) and its three bad inputs, each
       failing with a counterexample (``make multicycle-proof-faults``)
   * - S2
     - Growing the partition by one row (3.78 um) gives 1,224,095 um2 against the locked die goal
       of 1,222,100 um2, which fails the partition's sign-off. The partition was at 61.61% of the
       floorplan check's 62%, and repair for 6.25 ns was likely to need more.
     - high
     - The outline stays. The levers are, in order, the per-column phase registers, the chain
       ends at the ``scan_out`` pins and scan-enable leaves of drive 2. A partition that still
       cannot fit is a listed miss with its best figure.
     - the placed trials: ``g30-base`` ended at 62.39%, ``g30-chain-b`` at 61.54% with 0.063 ns
       of setup; the floorplan check and the die goal in ``so-chain-30a``
   * - S3
     - The sign-off bench takes its period from the design file's first clock. With only the SDC
       at 6.25 ns, every bench run, coverage, the mutants and the workload's activity would stay
       at 7.8125 ns while the period goal passed.
     - medium
     - Both design files give ``clk_core`` a ``period_ns`` and ``target_ns`` of 6.25. The core
       period is a variable of the functional constraints and the sign-off configurations, and
       ``scripts/design_period.py`` writes a design file at 7.8125 ns for one power-only run on
       the same layout.
     - ``bench-top-30`` (``PASS bench 17 of 17`` at 6.25 ns); ``func-chain-30`` and
       ``func-top-30`` (bench, coverage and mutants at 6.25 ns, all passed); the power runs of
       the release at both periods (``make power-128``)
   * - S4
     - A register on ``res_ready`` makes the unit see a pop a cycle late, so ``res_data`` shows
       the taken verdict again with ``res_valid`` high and the MAC takes it twice. ``sts_valid``
       to the intake carried 0.89 ns of hold cells with 0.38 ns of slack at 7.8125 ns, which
       would be -1.18 ns at 6.25 ns.
     - medium
     - No RTL change: ``res_data``, ``res_valid`` and ``sts_ready`` already come from registers,
       and ``res_ready`` and ``sts_valid`` act in their own cycle. Two rewrites of the result
       port were slower after synthesis and were dropped. The intake's write registers behind
       ``sts_data`` get a hold margin in the repair.
     - ``backpressure`` in ``bench-top-30``; flat hold of ``g30-top-e`` (-0.051 ns), ``g30-top-f``
       (0.002 ns), ``g30-top-g`` (0.055 ns, hold cells 2.347%) and ``g30-top-h`` (0.055 ns, hold
       cells 1.388%); the top's port budgets in ``so-top-30a`` (slack and clocks passed) and the
       port paths of ``flat-30`` (``sts_`` 0.297 ns setup, 0.092 ns hold)
   * - S5
     - The locked bench is Release 2.0's with the Release 2.1 patch applied, which no release
       commit holds, so a clean rebuild of Release 2.1 or earlier beside the new lock fails
       ``lock`` on ``tb/fpv_tb.sv``.
     - low
     - Release 2.1 and the earlier releases were each recorded beside the limits alone at their
       release, and the lock returns to the limits alone after Release 3.0.
     - the lock check of ``fold-3.0-files`` (0 of 9 locked files missing or changed); the lock's
       return to the limits alone is still to come

The same review found these sound: the 256-word table and bank reads stay single-cycle on the
macro clock lead, the 512x32 read needs two cycles (about 6.8 ns with OCV), the FIFO depth and
the crossing and reset bounds hold at 6.25 ns, the verdict latency stays under 600 cycles and
under Release 2.1's 2.453 us, IR drop scaled by the higher frequency stays far below 1.5%, and
shift at 25 MHz does not change.

Release 3.0 functional review
=============================

Release 3.0 as landed (commit 1013385) was read against the specification and the interface, and
the checker's unit test was run at six seeds of 300 random rounds on its RTL. In the last column,
the runs are those of the run record Release 3.1 functional ECO.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - ``apb_pready`` is ``(state == WAIT) & rsp_done``, and ``rsp_done`` comes from the
       acknowledge's synchronizer and seen register, which the link reset clears asynchronously
       when ``rst_core_n`` falls. A core reset in the cycle in which the acknowledge leaves the
       synchronizer drops ``apb_pready`` and ``apb_pslverr`` between ``clk_apb`` edges. No timing
       check sees it.
     - high
     - Both toggle pairs and their words clear on ``rst_apb_n`` alone, a core reset drops only the
       access in hand and reaches the APB side through ``link_up`` at a ``clk_apb`` edge, and the
       core side's request-seen register follows its synchronizer during a core reset. The early
       answer stays. Functional ECO of the top on two spare cells.
     - ``p1_core_reset_phases``, ``p1_rx_reset_phases`` and the APB output watch in run
       ``reset_sweep_apb`` (the first and the watch fail on Release 3.0's RTL,
       ``eco31-bench-release``); ``make reset-paths`` (no path on the ECO's netlist, the path to
       ``apb_pready`` on Release 3.0's); ``eco31-project-faults``
   * - P2
     - The checker's unit test fails at seeds 1, 2, 3, 5 and 6 of 300 rounds: a verdict with
       reason MISSING where the test expects none (seed 5: ``a306``), then the next verdict
       differs.
     - medium
     - The test's model was at fault. A stray segment-0 report with an old tag opens a round of
       that tag, and when the intake gives the tag again the checker ends that round with MISSING
       and its kept reason, as the specification's section Rounds states. The model now ends it
       too, and keeps the round's number, CAL_SEL and tolerances from its first group. No RTL
       change.
     - ``make eco-unit`` at seeds 1 to 12 (``eco31-unit``), and at seeds 1, 2, 5 and 7 in CI;
       ``make eco-unit-faults`` (7 faults, one of them ``tag_reuse_ignored``)
   * - P3
     - Fourteen survivors of Release 2.1's record and the survivors of Release 3.0's draws have no
       case, and the mutant proof's bad input gave no answer within its budget.
     - medium
     - Each survivor gets a case or a proof that no input tells it apart (run record Release 3.1
       functional ECO, section Surviving mutants). The bad input keeps the inverted tag, since no
       mutant that passes step 1 can fail before the first ``round_done``, about 1,180 cycles
       after reset.
     - mutant checks of both ECO configurations; ``make survivor-proofs`` and its bad inputs;
       ``make mutant-proof`` and ``make mutant-proof-faults``

Release 3.1 plan
================

The plan of Release 3.1 was read against the requirements, the sign-off command's documentation
and Release 3.0 as landed, without simulation. Each finding was checked against the named file
or that documentation before the plan was changed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Q1
     - Clearing only the APB end of the acknowledge pair leaves ``ack_toggle``, ``rsp_rdata`` and
       ``rsp_err`` clearing on a core reset. After an odd number of accesses the APB end takes that
       clear for an acknowledge, and a write that the core never received ends with
       ``apb_pslverr`` 0.
     - high
     - Both ends of each pair, with their words, clear on ``rst_apb_n`` alone, and the core side
       reloads its request-seen register from its synchronizer during a core reset.
     - ``p1_core_reset_phases``; the broken copy ``top_ack_pair_cleared_by_core_reset`` fails it
       (``eco31-project-faults``)
   * - Q2
     - With ``apb_pready`` already high when ``rst_core_n`` falls, the fixed slave completes the
       access normally, against Release 3.0's text. A monitor over every reset would also fail on
       ``rst_apb_n``, which still clears the slave at once.
     - medium
     - The interface states the outcome of each phase and the exact release edge, and the watch
       covers ``rst_core_n`` and ``rst_rx_n`` with ``rst_apb_n`` high. The wait count does not
       change.
     - ``p1_core_reset_phases`` and ``p1_link_release_edge``; the watch in ``reset_sweep_apb``
   * - Q3
     - ``[frozen] placement`` counts a removed cell and ``clock_tree`` an added register, so a
       patch that removes a cell or adds a register fails the frozen check.
     - medium
     - The ECO removes no cell and adds no register, since two spares take its logic, so the
       ``except`` lists are empty. The frozen check counts 0 cells added, removed or moved.
     - ``make eco-frozen``; the frozen check of both ECO configurations in ``release-3.1``
   * - Q4
     - The unit test built from ``rtl/``, so an RTL fix in ``eco/`` would leave it failing.
     - medium
     - The test and its fault run take their RTL folder from ``CHECKER_RTL``, which the ECO's
       rules set to the patched copy.
     - ``make eco-unit`` and ``make eco-unit-faults``
   * - Q5
     - The top's mutant 19 frees the APB side one ``clk_apb`` edge early after a reset, inside the
       interface's release window, so no case could fail it.
     - medium
     - The interface now gives the exact edge (the fifth after the later reset rises), and
       ``p1_link_release_edge`` tests edges 1 to 6 after each reset. The partition's ECO
       configuration runs the patched bench and keeps its netlist under ``[frozen]``.
     - ``p1_link_release_edge``; the broken copy ``top_link_sync_stage1_set`` fails it; the mutant
       check of ``fpv_top_eco3``

Release 3.1 functional review
=============================

Release 3.1 as landed (commit 8589fa8) was read against the specification, the interface and the
integration notes. Each failing case below was confirmed by a bench case or a check that fails on
Release 3.1's RTL (the broken copies ``release31_round_pairing``, ``release31_cir_round`` and
``chain_fifo_read_side_async_reset`` put it back). In the last column, the runs are those of the run
record Release 4.0.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A chain pairs each strobe with whatever mark heads its queue, and an idle chain removes no
       entry, so one lost, stray or late strobe leaves the queue a round off its strobes until
       FLUSH: a lost last gap word (round 2's strobe popped as round 1's last word), a sample reset
       or a low ``rxN_valid`` cycle over a strobe, a stray strobe, strobes before ENABLE, and signs
       of a missed round that come late. All four chains then correlate with the same wrong signs,
       so the angle checks pass.
     - high
     - The timeline pairs strobes with rounds by the rules of the specification's section Pairing
       strobes with rounds: every counted strobe binds one round, a strobe within a round's time of
       one that bound a round takes it over, a missed strobe claims a late mark within its round's
       words, and after a sample reset or lost word a waiting mark is consumed once its strobe is
       overdue. The skip flag and its exemption are gone, and the interface states the bounds.
     - ``pairing_last_gap_word``, ``pairing_rx_reset_strobe``, ``pairing_strobe_word_lost``,
       ``pairing_stray_strobe``, ``pairing_strobes_before_enable`` and ``pairing_late_signs`` in run
       ``sign_flow``, each failing on ``release31_round_pairing`` (``make project-faults``)
   * - R2
     - CIR_ROUND's TAG was the two low bits of the round number, which step by more than one when
       a chain loses rounds, so two reads that agree can bracket words of two rounds (rounds 1 to 3
       aborted, then a block read across the completion of round 4 reads 0x924 before and after).
     - medium
     - The field is now COUNT, the rounds that the chain has completed modulo 4, which steps by one
       with each completion, so the bracket of the interface's section Memory windows holds.
     - ``cir_count_lost_rounds`` in run ``apb_map``, failing on ``release31_cir_round``
   * - R3
     - The sample FIFO's read side was cleared from ``rst_rx_n`` through a reset synchronizer that
       asserts at once, so ``word_valid`` and the word flags could fall within a ``clk_core`` cycle
       while ``pop`` fed the sign queue's ``read_pointer`` and ``sq_level``, which the sample reset
       does not clear. The level could end one off the entries held until FLUSH. Simulation cannot
       show it, and the crossing entry's reason covered only the release.
     - high
     - A two-flop synchronizer of ``rst_rx_n`` clears the read side at a ``clk_core`` edge and is
       ``read_side_up``. The core reset still clears it at once. The crossing entry's reason covers
       the assertion.
     - ``make reset-assertion`` (no register found on the final netlists) and
       ``make reset-assertion-faults`` (Release 3.1's read side, where ``rst_rx_n`` reaches the sign
       queue's registers)

Release 4.0 plan
================

The section Pairing strobes with rounds was read twice against the requirements, the
specification and the interface alone, without the RTL or simulation, by working cycle counts
through its rules at L = 1 and 64 and at both grades. Each finding was checked against the text
before the text and the RTL were changed. S1 to S9 are the first reading's findings and S10 to S19
the second's.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - After a lost strobe, the idle timer consumed round A's mark and then timed B's mark from its
       arrival, before A's words had ended, so B's strobe after a pause within the bound found no
       mark and every later round shifted.
     - high
     - The count is of words, not cycles, and a consumed round's words are taken to run on for
       256(L + 1) words, in which a strobe is a new strobe.
     - ``pairing_rx_reset_strobe``, ``pairing_strobe_word_lost``
   * - S2
     - A sample reset that covers two strobes cannot be told from one that covers one.
     - high
     - The interface bounds a sample reset, and a run of low ``rxN_valid`` over a strobe word, to
       end before 256(L + 1) - 8 words of that round (S10).
     - the interface's bound; no case
   * - S3
     - A stray strobe's claim lasted 512(L + 1) words while the takeover counted cycles, so at
       160 MHz the real strobe of the round that the claim consumed came outside the takeover.
     - high
     - The takeover also counts words while none is lost. A stray strobe followed by words can
       still look like a round with late signs (S13).
     - ``pairing_stray_strobe``
   * - S4
     - Strobes before ENABLE set claims that consumed the first rounds after it.
     - high
     - No claim is set before the first mark after a core reset.
     - ``pairing_strobes_before_enable``
   * - S5
     - A claim timed with the last round's L lapsed before the late mark of a longer round.
     - high
     - A claim consumes a mark while the words since its strobe are fewer than 512(L + 1) with the
       L of that mark.
     - none
   * - S6
     - The text did not say whether a strobe that takes over restarts the window, or whether claims
       stack.
     - medium
     - A strobe that takes over restarts neither count, and a new claim replaces an open one.
     - none (text)
   * - S7
     - For a lost last gap word, the rules and the table gave different outcomes.
     - low
     - A strobe word at which a round aborts is always missed, and consumes the next round.
     - ``pairing_last_gap_word``
   * - S8
     - The early bound on the signs (a round's strobe within 384(L + 1) - 16 cycles of its signs)
       could not be met by an engine that fills both buffers when rounds are far apart.
     - medium
     - The bound is gone. The expiry counts valid words, so rounds far apart with ``rxN_valid`` low
       between them need no bound on the signs.
     - ``pairing_rx_reset_strobe``
   * - S9
     - The ports did not say which round's signs come after FLUSH.
     - medium
     - The interface's section Signs says so.
     - none (text)
   * - S10
     - A sample reset of 600 ``clk_rx`` cycles over a strobe leaves fewer than 256(L + 1) of the
       round's words to count, so the next strobe starts the lost round.
     - high
     - The bound of S2 (a reset or dropout over a strobe ends before 256(L + 1) - 8 words).
     - the interface's bound; no case
   * - S11
     - The first round after a core reset cannot be late, since no claim is set before the first
       mark.
     - high
     - The interface asks for the first round's signs before its strobe. Taking ENABLE to the
       chains would need a new partition port, which this release does not add.
     - the interface's bound; no case
   * - S12
     - With the lapse on a pause removed, a claim whose words stop waited for any later mark.
     - high
     - The claim lapses again after seven cycles without a word.
     - ``pairing_strobes_before_enable``
   * - S13
     - A stray strobe more than 512(L + 1) cycles ahead of a real one, or followed by a round time
       of words, looks at the ports like a real round or one with late signs.
     - high
     - No rule inside a chain tells them apart. The interface bounds where a stray strobe may come
       (within 512(L + 1) cycles before the next round's strobe, or with ``rxN_valid`` low after
       it) and states the outcome outside that.
     - the interface's bound; ``pairing_stray_strobe`` inside it
   * - S14
     - A stray strobe followed by valid words starts the round early, and its own strobe is then an
       ordinary word.
     - medium
     - Only the hit round is affected, and the table says so.
     - none (text)
   * - S15
     - The bound on valid words after a reset or lost word was counted from another point than the
       chain's count.
     - medium
     - The interface counts from the later of the event and the end of the last round's words, as
       the chain does.
     - none (text)
   * - S16
     - Three readings decided between pairing and shifting: whether a reset ends the word count,
       whether a strobe in a consumed round's run-on is new, and which L the wait uses.
     - medium
     - The text gives each: a reset ends the takeover but not the count of the round's words, a
       strobe in the run-on is new, and the wait uses the last round's L and the count the mark's.
     - ``pairing_rx_reset_strobe``
   * - S17
     - After a strobe that bound nothing, the text forbade the next strobe to start a round.
     - medium
     - A strobe takes over only from one that bound a round or holds a claim.
     - ``pairing_strobes_before_enable``
   * - S18
     - CTRL.ENABLE cleared and set again while a round's words come lets a claim consume the first
       round after it.
     - medium
     - The interface asks for ENABLE to be set again only while ``rxN_valid`` is low between rounds.
     - the interface's bound; no case
   * - S19
     - Smaller points of wording (claims replacing each other, the outcome of signs never
       delivered, the count's first word).
     - low
     - The text now gives each.
     - none (text)
