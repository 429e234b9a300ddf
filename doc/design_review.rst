=======================
Suita-FPV design review
=======================

The plan was reviewed from the requirements and the plan alone before design work began. Concrete
cases were worked through it step by step: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the design's own hazards.
The first nine rows below come from that review. The revised plan was then worked through again,
which gave the next four rows. A review of the plan and the RTL before RTL freeze gave the rows
after them. The fixes are now part of the Suita-FPV specification.

In the last column, ``workload`` and the other names in code type are runs of the top-level
testbench. ``workload`` is the sustained workload, ``fullrate`` runs whole rounds with ``clk_rx``
at the core's rate, and the others are directed runs. ``queue_bound`` is the run of a small
testbench of the sign intake, the streamer and four sign queues. A fault named in the last column
is a patch in ``tests/faults`` that ``tb/run_faults.sh`` applies to a copy of the RTL, and each one
must make the runs named with it fail. The floorplan and target checks are the project's scripts
``scripts/check_floorplan.py`` and ``scripts/check_targets.py``, and the early sign-off run is the
one that CI makes on each placed level.

.. list-table::
   :header-rows: 1
   :widths: 36 8 36 20

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - With the chains advancing in lockstep, a strobe that reaches chain 3 eight words after
       chain 0, plus the six-cycle round trip of the status and the synchronizer lag, needs 20
       to 24 words of FIFO. A 16-word sample FIFO overflows.
     - high
     - Each chain runs its own timeline from its own strobe and takes its signs from a 32-entry
       sign queue that the top fills. The FIFO holds only the synchronizer lag and has 8
       entries.
     - ``fullrate`` (overflow flag checked, 1.0 words per cycle measured), ``workload``
   * - At 128 taps the placed partition needs 63% to 80% of a 1,366 by 960 um outline, and an
       outline derived again at 60% takes the strip to 7.2 to 8.9 mm2, over the 7 mm2 limit.
     - high
     - The correlator shares one adder between two taps, the FIFO has 8 words, and the top's
       region shrinks from 260 to 215 um with its logic beside the macro row. The partition is
       1,371 by 1,010 um and the die 6.97 mm2. If the outline derived after trial synthesis
       passes 7 mm2, the miss is listed with its figure. After trial synthesis TAPS was set to
       104 (29,391 cells), and the outline derived again at 60% is 1,337 by 914 um in a strip of
       5,463 by 1,214 um (6.63 mm2).
     - trial synthesis counts for each TAPS, placed utilization in the floorplan check, strip
       area in the target check
   * - Top TopMetal2 straps running north to south, parallel to the partitions' TopMetal1 straps,
       miss the straps of partitions 1 to 3, which sit 9 to 30 um off the top's pattern. Those
       partitions are left without supply.
     - medium
     - The top's TopMetal2 straps run east to west and cross each partition strap at any
       offset.
     - sign-off grid and IR checks at both levels, TopMetal2 spacing in the target check
   * - The sign stream has no round boundary. A round aborted for late signs, a missed strobe, a
       core reset during delivery or a segment length below 64 (8L words instead of 512) puts
       all later rounds on the wrong signs.
     - high
     - The intake counts 8L words per round and keeps ``sts_ready`` low after reset until
       ENABLE. FLUSH empties buffers and queues. The first sign of a round carries a mark and a
       tag, a strobe without a mark is reported as missed, and an aborting chain drops entries
       up to the next mark.
     - ``sign_flow`` (late signs, missed strobe, flush, at L = 2), ``reg_rounds`` (segment
       length changes), ``reset_alone`` (core reset during delivery)
   * - A core reset alone does not reach the far side of the crossings. The APB bridge replays
       the last access or hangs with ``apb_pready`` low. The FIFO read side restarts at 0 while
       writes go on, reads entries that are being overwritten and can start a round on a false
       strobe.
     - high
     - Each crossing is reset by the resets of both its domains, synchronized into each end, and
       neither end resumes until both are out of reset.
     - ``reset_alone`` (each reset alone in mid-traffic and at minimum length, an access in
       the first cycle after each reset), ``reset_sweep_apb`` and ``reset_sweep_fifo`` (a reset
       in each cycle of a transfer across the bridge and the FIFO)
   * - A first path at tap 0 takes tap 0 as its early tap, so the early-tap check compares a tap
       with itself and passes exactly where an early arrival matters.
     - medium
     - A first path at tap 0 or TAPS-1, or no tap above the threshold, has its own report code
       and rejects the round as EDGE.
     - ``fp_edges``
   * - Round parameters written during a round act at once. A change of calibration select
       between segments rejects a good round, and a change of segment length puts the dump on
       the wrong word.
     - medium
     - Each round keeps the parameters latched when the intake opened it. A table write while a
       round is open rejects that round as TABLE_WRITE.
     - ``reg_rounds``
   * - The plan gave 5.2 ns as the read time of all macros. The 512x32 sign buffers read in
       6.4 ns at the slow corner, and the macros' input hold is up to 1.05 ns rather than
       0.85 ns.
     - medium
     - Figures corrected. Each read is captured at the macro pins, and the macro clocks come
       from a tap about 0.5 ns early.
     - slow-corner timing of the sign buffer read in the early sign-off run, hold-cell share in
       the target check
   * - The sign window applies pulses from before a segment's first pulse and after its last,
       and the head and tail of each segment add wrong terms.
     - high
     - Window entries carry a valid bit.
     - ``workload`` (full segments and CIR readback against the model), ``sign_flow`` (CIR
       readback at L = 2)
   * - A strobe missed because its signs were late leaves those signs to arrive afterwards, and
       the next strobe starts on them.
     - high
     - A missed strobe sets a skip flag, which drops the next mark and its entries up to the
       following mark.
     - ``sign_flow`` (missed strobe with the signs arriving after it)
   * - The next round's start reloads the round parameters while the checker still evaluates
       the last segments of the round before, which is then judged with the new calibration
       select and tolerances.
     - medium
     - The intake latches each round's parameters into a four-entry table by round tag, and the
       checker reads them by the tag of the reports.
     - ``reg_rounds`` (calibration select changed between two rounds in flight)
   * - A segment length written while the next round's signs are already buffered at the old
       length makes the chains take a different number of signs than the intake counted, and
       the rounds after it are misaligned.
     - high
     - The segment length is latched when the intake opens a round and reaches the chains with
       the round's mark.
     - ``reg_rounds`` (segment length changed with a round buffered)
   * - When the chains' first paths differ by one, the checker subtracts the phases of
       different taps. Ordinary rounds are then judged on wrong angles.
     - high
     - Each chain reports the phases of taps FP-2 to FP+1, and the checker compares taps e-1
       and e, with e the earliest first path.
     - ``fp_spread`` (first paths one tap apart)
   * - After a FLUSH in segment 1 of a round of tag 0, the intake opens new rounds and gives tag 0
       again to the second of them, at L = 1 within about ten cycles, while the flushed round is
       still open in the checker. The new round's entry in the per-tag table replaces the open
       round's. The open round's verdict takes the new round's number and parameters, and the new
       round's groups of segments 1 to 3 complete the flushed round, which can then read ACCEPT.
     - high
     - The checker looks up a group's round number, CAL_SEL and tolerances when the group opens,
       and a round keeps those of its segment-0 group. When the intake gives the open round's tag
       to a new round, the checker ends the open round with MISSING as soon as no group is being
       evaluated.
     - ``sign_flow`` (FLUSH in segment 1 and in segment 3 with tag 0 given again), faults
       ``top_checker_no_reuse_close`` and ``top_checker_number_at_verdict``
   * - A stray strobe on one chain with an empty queue sets its skip flag, which drops the next
       round's mark and signs. That round's strobe then finds no mark and sets the flag again, so
       the chain loses every later round until FLUSH.
     - medium
     - A strobe missed before the chain has dropped all 256L entries of the round that the skip
       flag took does not set the flag again, because it is that round's own strobe. The chain
       loses one round. A stray strobe on every chain, with the next round's signs dropped before
       its strobe comes, still needs FLUSH, since it looks the same as a strobe that came before
       its signs.
     - ``sign_flow`` (stray strobe on one chain with empty queues, and with the next mark at the
       head), fault ``chain_skip_rearm``
   * - A segment's report leaves 224 cycles after its dump start, when the next round may have
       started or the round may have aborted. No run showed that the report keeps the tag and
       segment of its own dump, or that the clearing dump after an abort leaves the report of
       the round before alone.
     - medium
     - No fault. The chain takes the tag and segment at the dump start, and an abort withdraws
       only the aborted round's own reports. The runs below now show both.
     - ``sign_flow`` (a round that aborts at its word 6 right behind a completed round, whose
       verdict and CIR are checked), every run with rounds back to back, faults
       ``chain_report_tag_late``, ``chain_report_segment_late`` and ``chain_clear_cancels_report``
   * - A reset of one side of the APB bridge alone clears that side's toggle while the other side
       may be sampling it. The other side could take the clear for a toggle, and replay or answer
       an access.
     - medium
     - No fault. Both ends of the bridge are cleared by the AND of the two resets, asserted at
       both ends at once, so the far end's synchronizer is cleared together with the toggle. A
       false toggle would need the clear to reach the far end over two of its clock cycles late,
       15.6 ns at the core end and 62.5 ns at the APB end.
     - ``reset_alone`` and ``reset_sweep_apb`` (each reset alone, also in each core cycle of an
       access), fault ``top_bridge_reset_per_side``
   * - The registers in front of the tables' and the log's pins were reset asynchronously. A core
       reset asserted just before a clock edge changes the enable, write or address pin inside
       the macro's setup and hold window and can spoil a stored entry, which must survive the
       reset.
     - high
     - The enable and write registers, and those that select the address and data, are reset
       at a clock edge from the synchronized core reset, and the address and data registers are
       not reset. The pins change only after a clock edge, where timing checks them, and an
       access under way is done whole or not at all. The CIR banks and sign buffers keep
       asynchronous resets, since nothing in them outlives a core reset.
     - ``reset_sweep_apb`` (core reset in each cycle of a geometry write), ``reset_sweep_fifo``
       (core reset around a verdict's log write and the checker's table reads), faults
       ``top_table_addr_async`` and ``top_log_index_async``. RTL simulation has no setup
       window, so these runs show only that no other entry changes. The window rests on the
       timing of the macro pins.
   * - The specification counted the level seen by the sign streamer as six cycles old, which
       bounds a queue at 29 entries. Counted from the RTL, the streamer first sees a push seven
       cycles after it decided on it, and a queue reaches 30 of its 32 entries.
     - low
     - The threshold of 24 stands, with 2 entries spare. The specification gives the count
       again.
     - ``queue_bound`` (every queue held to 30 in every cycle, and queues that take no signs stop
       at exactly 30), fault ``top_streamer_threshold_25``
   * - The top times the samples from its port, since it has no clk_rx register, while the
       partition took them at 0 ns from its own mean clock arrival. Between the two budgets lay
       the top's clk_rx tree up to the partition's pin and the partition's own tree, 0.33 to
       0.38 ns at the fast corner, which neither level's hold repair saw.
     - medium
     - The partition takes the samples as early as -0.5 ns from its mean clock arrival and pads
       each sample input once. The top's 834 hold cells at its sample ports went with it.
     - sign-off of both levels (hold slack in both modes), ``make flat`` (hold across the
       hierarchy), runs ``chain-route-c`` and ``top-route-b``
   * - Reset assertion is bounded at 6.0 ns from the top's port, cut into 3.0 ns for the top and
       3.0 ns inside each partition. The top's leg to partition 0, at the far end of the strip
       from the reset pins, is close to 3.0 ns by itself.
     - low
     - No fault. The top's leg to partition 0 measures 2.92 ns at the slow corner, and flat
       timing, which bounds the whole path from the port at 6.0 ns, finds the longest at 3.90 ns.
     - ``make flat`` (path delay group, run ``top-route-b``)
   * - The routed strip has no metal fill. TopMetal1 and TopMetal2 cover about 11% and 16% of
       the outline, under the kit's minimum global density of 25% (TM1.c, TM2.c), which
       sign-off's DRC does not read for a block.
     - medium
     - Fill is left to chip level, where the whole die is filled at once. The integration notes
       give each layer's density before fill.
     - ``scripts/layer_density.py`` on the top's GDS (run ``top-route-b``)
   * - The outline table gives a core of 1,207,519 um2 where 1,207,818 um2 is needed at 60%.
     - low
     - The core is 299 um2 short, so the cell area would fill it to 60.02%. The specification
       and the outline record now say so, and the routed partition measures 60.49%.
     - run record Partition outline

The same passes found these sound: the tap and window indexing against the direct sum, the
accumulator range with the clip, the dump inside the gap at all segment lengths, the verdict
latency, the sign path, the strip arithmetic, the pin counts per edge, the SRAM tie-offs, the
split of the IR-drop limit and the scan chain counts.


Changes after the review
========================

Three changes came after the review from measured runs, and none of them has had a review of
its own yet.

* The window length was set to 104 taps, the legal value whose partition cell count lies nearest
  29,000 (29,391 cells, against 34,327 at 128).
* The partition outline was derived again from the area after clock tree synthesis and repair at
  60% utilization, and is now 1,337 by 914 um (layout runs ``outline-plan`` and ``outline-1337``,
  run record Partition outline).
* Global routing of the placed top overflowed on about a tenth of the die. The result log moved to
  the west end of the macro row with the result unit beside it, and the top strip rose from 215 to
  280 um, which removed the overflow (layout runs ``top-plan-215`` and ``top-1337``, run record Top
  routability). The die is 5,463 by 1,214 um (6.63 mm2).

The Suita-FPV specification gives the figures and their derivation in its sections Window length,
Floorplan and Sizes and margins.
