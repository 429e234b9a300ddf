===================
Suita-FPV interface
===================

Suita-FPV takes samples from the four receive chains of the radio front end, signs from the
security engine and configuration over APB3, and returns one result word per round to the MAC
timing unit. This document gives what you see at the ports and registers of the top
``fpv_top`` and of its partition ``fpv_chain``. The behaviour behind them is in the Suita-FPV
specification.


Top ports
=========

N stands for the receive chain, 0 to 3. Ports of a clock are sampled and launched at its rising
edge. All resets are active low and asynchronous. The place of each pin on its edge is given in
the Suita-FPV specification, section Pins.

=================  ===  =====  ========  =============  ==============================================
Port               Dir  Width  Clock     Edge           Meaning
=================  ===  =====  ========  =============  ==============================================
clk_core           in   1                north          core clock, 160 MHz, or 128 MHz in that grade
clk_rx             in   1                south          sample clock of all four chains, 124.8 MHz
clk_apb            in   1                north          APB clock, 32 MHz
rst_core_n         in   1      async     north          reset of the core domain
rst_rx_n           in   1      async     south          reset of the sample domain
rst_apb_n          in   1      async     north          reset of the APB domain
rxN_data           in   48     clk_rx    south          four samples, sample i in bits
                                                        [12i+11:12i], I in the upper six bits
rxN_valid          in   1      clk_rx    south          the word is valid
rxN_sts_start      in   1      clk_rx    south          the word is word 0 of a round
sts_data           in   32     clk_core  north          32 signs, bit 0 first, 0 for +1 and 1 for -1
sts_valid          in   1      clk_core  north          ``sts_data`` is valid
sts_ready          out  1      clk_core  north          the intake takes a word
res_data           out  64     clk_core  north          result word
res_valid          out  1      clk_core  north          ``res_data`` is valid
res_ready          in   1      clk_core  north          the MAC timing unit takes the result
apb_paddr          in   16     clk_apb   north          byte address
apb_psel           in   1      clk_apb   north          APB3 select
apb_penable        in   1      clk_apb   north          APB3 access phase
apb_pwrite         in   1      clk_apb   north          write access
apb_pwdata         in   32     clk_apb   north          write data
apb_prdata         out  32     clk_apb   north          read data
apb_pready         out  1      clk_apb   north          end of the access phase
apb_pslverr        out  1      clk_apb   north          the access failed and had no effect
scan_en            in   1                north          scan shift enable, 0 in functional mode
test_mode          in   1                north          test mode, 0 in functional mode
scan_in            in   27     shift     north          scan chain inputs
scan_out           out  27     shift     north          scan chain outputs, driven 0 in the RTL
=================  ===  =====  ========  =============  ==============================================

The scan bits map to the chains as follows. The chains are stitched during implementation.

=============  =========  ============================
Bits           Level      Clock of the chain
=============  =========  ============================
6c to 6c+4     chain c    ``clk_core``
6c+5           chain c    ``clk_rx``
24, 25         top        ``clk_core``
26             top        ``clk_apb``
=============  =========  ============================


Port timing
===========

Samples
-------

A chain takes a word at each rising edge of ``clk_rx`` with ``rxN_valid`` high. There is no
ready. ``rxN_sts_start`` marks word 0 of a round and is looked at only in a valid word. Raise it
in the same ``clk_rx`` cycle on all four chains. Keep ``rxN_valid`` high from the strobe word to
the last gap word of segment 3, which is word 4(128L + 128) - 1 of the round. A low cycle in
between aborts the round in that chain. Between rounds ``rxN_valid`` may be low for any time.
After a core reset, a chain runs a clearing dump of 52 core cycles, and a strobe that comes during
it is missed. The same holds after a round that aborts after its strobe word and before the dump
start of segment 0, at word 128L + 24, or from the second word of segment 1, 2 or 3 to that
segment's dump start, counted from the segment's first word. A round that aborts at the first word
of segment 1, 2 or 3 (for example because ``rxN_valid`` was low just before it) needs no clearing
dump, because that word is not fed to the correlator and the dump of the segment before has cleared
the array. Neither does a round that aborts later in a segment's gap, because the dump of that
segment, 52 cycles from its start, clears the array. A strobe that comes while that dump runs is
missed, and one after it is taken as usual.

A chain pairs each strobe with the round whose mark is at the head of its sign queue. A strobe inside
a round is an ordinary word unless the round aborts at it. A strobe that comes less than 512(L + 1)
core cycles, or less than 512(L + 1) words with none lost, after a strobe that bound a round, with
no FLUSH between them, is taken as that round's, since one of the two must be a stray strobe. Keep to these bounds, within
which a lost word, a sample reset, a stray strobe or a late round costs at most the round that it
hits and the one after it (the Suita-FPV specification, section Pairing strobes with rounds):

* A sample reset, or a run of low ``rxN_valid`` over a strobe word, ends before 256(L + 1) - 8 words
  of that round have gone by.
* After a sample reset or a low ``rxN_valid`` cycle, at most 256(L + 1) valid words come before the
  next strobe, counted from the later of the reset or low cycle and the end of the last round's
  512(L + 1) words. Keeping ``rxN_valid`` low between rounds meets this.
* A stray strobe, one that starts no round, comes less than 512(L + 1) core cycles before the next
  round's strobe, or with ``rxN_valid`` low after it.
* After clearing CTRL.ENABLE, set it again only while ``rxN_valid`` is low between rounds.
* A round's strobe comes at least 512(L + 1) core cycles after the strobe of the round before it,
  also when that round's words stop early, unless a FLUSH comes between the two strobes.

Outside them, a single such input can leave each later round on the signs of another round until
a FLUSH.

Signs
-----

A word moves at a rising edge of ``clk_core`` with ``sts_valid`` and ``sts_ready`` both high.
``sts_ready`` does not depend on ``sts_valid`` in the same cycle. Hold ``sts_data`` and
``sts_valid`` until the word is taken. A round takes 8L words, with L the SEG_LEN value when its
first word is taken. ``sts_ready`` is low in and after a core reset until CTRL.ENABLE is set,
while ENABLE is 0, and while both sign buffers hold complete rounds whose last signs are not yet
pushed.

A round whose strobe comes before its signs is lost. Take its last sign word at least 16 core cycles
before the round's last gap word reaches the ``rx`` ports, so that the chains lose at most the next
round as well and take the rounds after it with their own signs. Deliver the first round after a
core reset before its strobe.
Signs that come later, or never, can leave each later round on the signs of another round until a
FLUSH. After a FLUSH, deliver the signs of the first round whose strobe comes after the FLUSH access
ends, since the rounds already taken are discarded.

Results
-------

``res_valid`` is high while the result queue holds a verdict, and a verdict moves at a rising
edge of ``clk_core`` with ``res_valid`` and ``res_ready`` both high. ``res_data`` stays stable
while ``res_valid`` is high and ``res_ready`` is low. The queue holds four verdicts.

APB3
----

An access has a setup cycle (``apb_psel`` high, ``apb_penable`` low) and an access phase
(``apb_penable`` high) that lasts until ``apb_pready`` is high. The bridge to ``clk_core`` adds wait
cycles to each access. A register access has four wait cycles at either core clock grade, so
``apb_pready`` is high in its fifth access cycle. A read of a table, the log or a CIR takes up to
two more while its memory is free, and an access to one of them waits longer while the checker, a
verdict write or a chain holds the memory. The number of wait cycles is not fixed, so a master must
accept any number. ``apb_pslverr`` and, for reads, ``apb_prdata`` are valid only in the cycle with
``apb_pready`` high. ``apb_prdata`` has no meaning when ``apb_pslverr`` is 1.

Accesses are carried out one at a time in the order they arrive. A write has taken effect in the
core before its ``apb_pready`` is returned, and later accesses see it.

==========================================================  ==========  ===========  ============
Access                                                      pready      pslverr      Effect
==========================================================  ==========  ===========  ============
mapped address, legal access                                after wait  0            done
unmapped address, or ``apb_paddr[1:0]`` not 0               after wait  1            none
write to a read-only register or window                     after wait  1            none
write of a value outside a field's legal range              after wait  1            none
APB slave in reset                                          0           0            none
core or bridge in reset, APB slave out of reset             see below   1            none
==========================================================  ==========  ===========  ============


APB in and after reset
======================

The APB slave is in reset while ``rst_apb_n`` is low and for two ``clk_apb`` edges after it rises,
and it does not answer in that time (``apb_pready`` and ``apb_pslverr`` 0). An access whose setup
phase falls in the last cycles of that reset is taken in its access phase and answered after wait
states.

A core reset or a sample reset never changes an APB output between two rising edges of
``clk_apb``, and a sample reset (``rst_rx_n``) changes no APB output at all. The APB side learns
of a core reset through a synchronizer on ``clk_apb``, and the table below gives its answers with
the APB slave out of reset. The edges are rising edges of ``clk_apb``, counted from the reset's
edge at the port. If the reset falls or rises at least 6 ns before an edge, that edge is edge 1.
If it comes closer to the edge, edge 1 is that edge or the next.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - The access, with ``rst_core_n`` falling
     - Answer
   * - would have ``apb_pready`` high from edge 1 or earlier
     - as without the reset, with its read data and ``apb_pslverr``, and a write is done
   * - would have ``apb_pready`` high from edge 2
     - as without the reset, or as in the next row
   * - any other access whose setup cycle ends on edge 2 or earlier
     - ``apb_pslverr`` 1 in the cycle from edge 3, so at most three wait cycles after the fall
   * - setup cycle ends on edge 3 or later, until the link is up again
     - ``apb_pslverr`` 1 in its first access cycle

An access that ends with ``apb_pslverr`` 1 has no effect, with one exception. A table write in an
access that was waiting when the reset fell may or may not have been done, so the entry holds the
old or the new word, and no other entry changes. A register write has no lasting effect in any
case, because the core reset returns every register to its reset value. Tables and the log keep
their contents over a core reset.

The link is up again from a fixed edge after the later of the two resets rises. With edge 1 the
first edge after that rise, counted as above, an access whose setup cycle ends on edge 5 or earlier
gets ``apb_pslverr`` 1 and has no effect, and one whose setup cycle ends on edge 6 or later is
carried out as usual. This holds for ``rst_core_n`` and for ``rst_apb_n``. After an APB reset the
slave itself stays in reset up to edge 2, so an access whose setup cycle ends on edge 1 or 2 is
answered in the cycle from edge 3.

When ``rst_apb_n`` falls during an access, ``apb_pready`` and ``apb_pslverr`` fall at once, the core
completes its part of the access and the answer is discarded.

==============  ============================================  ===========================================
Port            While the logic behind it is in reset         After the reset
==============  ============================================  ===========================================
``rxN_``        words are lost while ``rst_rx_n`` or          the first written word has clear gap and
                ``rst_core_n`` is low and for two ``clk_rx``  overflow flags, and an idle chain drops
                edges after both have risen                   words until a strobe
``sts_``        ``sts_ready`` low                             ``sts_ready`` stays low until ENABLE is
                                                              written 1
``res_``        ``res_valid`` low                             ``res_valid`` stays low until the next
                                                              verdict
APB             as in the table above                         as in the table above
==============  ============================================  ===========================================


Registers
=========

Addresses are byte addresses on ``apb_paddr``. Bits not listed read 0 and ignore writes. The
access types are RO (read only), RW (read and write), RW1C (write 1 to clear) and W1 (write 1 to
act, reads 0).

========  ===============  ======  ============
Address   Name             Access  Reset value
========  ===============  ======  ============
0x0000    ID               RO      0x4650_5631
0x0004    CTRL             RW      0x0000_0000
0x0008    SEG_LEN          RW      0x0000_0040
0x000C    NF_CFG           RW      0x0080_4004
0x0010    CAL_SEL          RW      0x0000_0000
0x0014    TOL_PAIR         RW      0x0000_0100
0x0018    TOL_SEG          RW      0x0000_0100
0x001C    TOL_EARLY        RW      0x0000_0100
0x0020    STATUS           RO      0x0000_0000
0x0024    EVENT            RW1C    0x0000_0000
0x0028    ROUND_NEXT       RO      0x0000_0000
0x002C    LAST_RESULT_LO   RO      0x0000_0000
0x0030    LAST_RESULT_HI   RO      0x0000_0000
0x0034    CIR_ROUND        RO      0x0000_0000
========  ===============  ======  ============

=================  =========  ================  ======  ========================================================
Register           Bits       Field             Access  Meaning
=================  =========  ================  ======  ========================================================
CTRL               [0]        ENABLE            RW      the intake may take signs, and clearing it stops the
                                                        intake between words and keeps the partly received round
CTRL               [1]        FLUSH             W1      discards the sign buffers and the partly received round,
                                                        empties the four sign queues and aborts the chains'
                                                        rounds
SEG_LEN            [6:0]      L                 RW      segment length in units of 64 pulses, 1 to 64
NF_CFG             [2:0]      NF_LOG2           RW      noise floor over 2^NF_LOG2 taps, 0 to 6
NF_CFG             [15:8]     NF_FACTOR         RW      noise-floor factor, unsigned 4.4
NF_CFG             [23:16]    PEAK_FRACTION     RW      peak fraction, unsigned 0.8
CAL_SEL            [5:0]      CAL_SEL           RW      calibration set, high six bits of the calibration index
TOL_PAIR           [15:0]     TOL_PAIR          RW      tolerance between redundant pairs, unsigned
TOL_SEG            [15:0]     TOL_SEG           RW      tolerance against segment 0, unsigned
TOL_EARLY          [15:0]     TOL_EARLY         RW      tolerance between taps e-1 and e, unsigned
STATUS             [0]        STS_READY         RO      value of ``sts_ready``
STATUS             [2:1]      BUFFERS_FULL      RO      number of sign buffers (0 to 2) holding a complete round
                                                        whose last sign is not yet pushed
STATUS             [3]        ROUND_OPEN        RO      the checker has a round open
STATUS             [11:4]     LOG_PTR           RO      log index of the next verdict
STATUS             [20:12]    LOG_COUNT         RO      verdicts in the log, 0 to 256
EVENT              [3:0]      MISSED            RW1C    bit c is set by a MISSED report of chain c
EVENT              [7:4]      ABORT             RW1C    bit 4+c is set by an ABORT report of chain c
EVENT              [8]        RES_DROP          RW1C    a verdict found the result queue full
EVENT              [9]        GROUP_DISCARD     RW1C    the checker discarded a group or a report
ROUND_NEXT         [15:0]     ROUND_NEXT        RO      number of the next round the intake opens
LAST_RESULT_LO     [31:0]     RESULT_LO         RO      bits [31:0] of the newest verdict
LAST_RESULT_HI     [31:0]     RESULT_HI         RO      bits [63:32] of the newest verdict
CIR_ROUND          [3c+2]     VALID             RO      chain c has completed a round since the core reset
CIR_ROUND          [3c+1:3c]  COUNT             RO      number of rounds that chain c has completed, modulo 4
=================  =========  ================  ======  ========================================================

A write to CTRL sets ENABLE from bit 0 in the same write, so write 0x3 to flush and keep the
intake enabled. The round parameter registers (SEG_LEN, NF_CFG, CAL_SEL, TOL_PAIR, TOL_SEG,
TOL_EARLY) apply to a round when the write completes before the round's first sign word is
taken, and otherwise from the next round (the Suita-FPV specification, section Round
parameters). A write that is rejected leaves the whole register unchanged.

Memory windows
--------------

==================  ==========  ======  ======================================================
Addresses           Name        Access  Content
==================  ==========  ======  ======================================================
0x0400 to 0x07FC    CAL         RW      calibration entry i = (address - 0x0400) / 4. Bits
                                        [11:0] are the phase offset of entry
                                        ``{CAL_SEL, pair}``, and bits [31:12] are kept but not
                                        used.
0x0800 to 0x0BFC    GEO         RW      geometry entry i = (address - 0x0800) / 4, azimuth in
                                        bits [15:0] and elevation in bits [31:16], signed
0x1000 to 0x17FC    LOG         RO      verdict i at 0x1000 + 8i (bits [31:0]) and
                                        0x1004 + 8i (bits [63:32])
0x4000 to 0x5FFC    CIR         RO      ``{I[15:0], Q[15:0]}`` of chain c, segment s, tap t at
                                        0x4000 + 0x800c + 0x200s + 4t, from the chain's last
                                        completed round. Taps 104 to 127 (at or above TAPS)
                                        read 0.
==================  ==========  ======  ======================================================

The windows have no reset value. The
newest verdict is log entry LOG_PTR - 1 (mod 256). Before a chain completes its first round its
CIR reads return undefined data.

To tell which round a block of CIR reads came from, read CIR_ROUND before and after the block. When
a chain's VALID and COUNT read the same both times, all reads of that chain in the block came from one
round, provided that the block, from the first CIR_ROUND read to the second, took less than three
round times at the smallest segment length in use. A round is four segments of 128L + 128 words,
512(L + 1) in all, and words come at most one per ``clk_rx`` cycle, so a round lasts at least 8.2 us
at L = 1 and the limit there is 24.6 us. COUNT steps by one with each round that the chain
completes, whatever rounds it lost in between, so it repeats only after four completions, and the
completions of one chain are at least one round time apart, so a shorter block cannot span four of
them. A longer block, such as all 416 taps of a chain at 125 ns a read (52 us), can read the same
COUNT across four or more completions. Read such a block only while the rounds are held off, with no
round in progress in the chain when the block starts and no strobe reaching it until the block ends.


Result word
===========

The same 64-bit word is sent on ``res_data``, written to the log and kept in LAST_RESULT.

=======  ==========  ==========================================================================
Bits     Field       Meaning
=======  ==========  ==========================================================================
[3:0]    reason      0 ACCEPT, 1 FP_SPREAD, 2 PAIR_MISMATCH, 3 SEGMENT_MISMATCH,
                     4 EARLY_MISMATCH, 5 EDGE, 6 MISSING, 7 TABLE_WRITE
[5:4]    chain       lowest failing chain for MISSING and EDGE, else 0
[7:6]    segment     segment of the first failure, 0 for ACCEPT and TABLE_WRITE
[23:8]   round       round number
[30:24]  fp0         first path e of segment 0, 0 if segment 0 failed
[31]                 0
[47:32]  azimuth     az0, signed, 0 if segment 0 failed
[63:48]  elevation   el0, signed, 0 if segment 0 failed
=======  ==========  ==========================================================================

For TABLE_WRITE the other fields are as computed, with chain and segment 0. The checks behind
each reason are given in the Suita-FPV specification, section Angle checks.


Partition ports
===============

``fpv_chain`` has the parameter TAPS (32 to 128 in steps of 8), which is 104 in the design. The
sample ports, ``clk_rx`` and ``rst_rx_n`` are on the south edge and all others on the north edge.
Their budgets are given in the Suita-FPV specification, section Partition port budgets.

==============  ===  =====  ========  ==================================================================
Port            Dir  Width  Clock     Meaning
==============  ===  =====  ========  ==================================================================
clk_rx          in   1                sample clock
rst_rx_n        in   1      async     reset of the sample domain
rx_data         in   48     clk_rx    four samples
rx_valid        in   1      clk_rx    the word is valid
rx_sts_start    in   1      clk_rx    the word is word 0 of a round
clk_core        in   1                core clock
rst_core_n      in   1      async     reset of the core domain
sq_push         in   1      clk_core  push one entry into the sign queue
sq_sign         in   1      clk_core  sign bit, 0 for +1 and 1 for -1
sq_mark         in   1      clk_core  round-start mark, set on the first sign of a round
sq_tag          in   2      clk_core  round tag, the round number's two low bits, with ``sq_mark``
sq_len          in   6      clk_core  L - 1, with ``sq_mark``
sq_nf           in   3      clk_core  NF_LOG2, with ``sq_mark``
sq_nff          in   8      clk_core  NF_FACTOR, with ``sq_mark``
sq_pkf          in   8      clk_core  PEAK_FRACTION, with ``sq_mark``
sq_flush        in   1      clk_core  empty the queue and abort any round in progress
sq_level        out  6      clk_core  entries in the queue, 0 to 32
rpt_valid       out  1      clk_core  report beat is valid
rpt_data        out  32     clk_core  report beat
rb_req          in   1      clk_core  CIR readback request, one cycle
rb_addr         in   9      clk_core  ``{segment[1:0], tap[6:0]}``
rb_valid        out  1      clk_core  answer to ``rb_req``, one cycle
rb_data         out  32     clk_core  ``{I[15:0], Q[15:0]}`` of the tap, 0 for a tap at or above TAPS
rb_round        out  3      clk_core  ``{valid, count[1:0]}``, rounds completed modulo 4
scan_en         in   1                scan shift enable
test_mode       in   1                test mode
scan_in         in   6      shift     chains 0 to 4 on ``clk_core``, 5 on ``clk_rx``
scan_out        out  6      shift     driven 0 in the RTL
==============  ===  =====  ========  ==================================================================

The ``sq_`` inputs are captured by the partition's input register (edge 5 of the sign path) and
written to the queue at the next edge. ``sq_len``, ``sq_nf``, ``sq_nff``, ``sq_pkf`` and ``sq_tag``
count only with ``sq_push`` and ``sq_mark`` both high. ``sq_level`` comes from a register. A
readback answer comes at least one cycle after ``rb_req`` (four cycles when the bank is free), and
the top issues no request before the answer to the last one. ``rb_round`` and the bank that
readback reads change in the same cycle.

Report beats
------------

A report is three beats on ``rpt_data`` in consecutive cycles with ``rpt_valid`` high. Reports do
not overlap, and ``rpt_valid`` is low for at least one cycle between two reports. The report codes
are those of the Suita-FPV specification, section First path.

====  =======  =================================================================
Beat  Bits     Field
====  =======  =================================================================
0     [2:0]    code
0     [4:3]    segment
0     [6:5]    tag
0     [13:7]   FP
0     [30:14]  mag(FP), 0 for NONE
0     [31]     0
1     [11:0]   phase of tap FP-2
1     [23:12]  phase of tap FP-1
2     [11:0]   phase of tap FP
2     [23:12]  phase of tap FP+1
1, 2  [31:24]  0
====  =======  =================================================================

A NONE report carries FP 0, magnitude 0 and all four phases 0, and a phase of a tap outside 0 to
TAPS-1 is 0. A MISSED report carries only its code, with tag and segment 0. An ABORT report
carries its code, the round's tag and the segment in progress. All other fields of these two
reports are 0.


Where requests meet
===================

==============================  ========================================  ============================================
Resource                        Requests                                  Outcome
==============================  ========================================  ============================================
CIR bank of a chain             dump write or search read, and a          dump and search go first and the readback
                                readback in the same cycle                waits. Rounds write the other bank, and this
                                                                          does not occur in normal operation.
CIR readback                    a CIR read, and the segment-3 report      the read returns the round that is last
                                that completes a newer round              completed when the chain takes the request.
                                                                          Equal CIR_ROUND values before and after a
                                                                          block of reads prove one round only for a
                                                                          block shorter than the limit in section
                                                                          Memory windows.
sign buffers                    intake write and streamer read            never the same buffer
sign queue                      push and pop in the same cycle            both are done
sign queue                      push into a full queue                    the entry is lost and the round in progress
                                                                          aborts
report output of a chain        MISSED or ABORT report and a segment      the segment report keeps its time, and the
                                report that is due                        other waits
report output of a chain        abort of a round, and a segment report    the report is withdrawn when beat 0 would
                                of that round that is due                 appear on ``rpt_data`` after the cycle of
                                                                          the abort, and otherwise it is sent whole
                                                                          with the ABORT report after it
checker group                   report of another tag or segment while    the report is discarded, its chain counts
                                a group is open                           as missing in the open group, and
                                                                          GROUP_DISCARD is set
checker round                   segment-0 group with the tag of the       the group is discarded, GROUP_DISCARD is
                                round already open                        set, and the round goes on
checker round                   round open, and the intake giving its     the open round ends with MISSING (chain 0,
                                tag to a new round (after a FLUSH, or     the segment expected next) once no group is
                                while a round opened by a stray report    being evaluated, or keeps the reason of a
                                of that tag is open)                      check that already failed it
chain round timeline            strobe during any dump, or without a      the strobe is missed, and the chain sends
                                mark at the queue head                    MISSED and consumes the round at the head,
                                                                          or claims the next mark that arrives
                                                                          while the missed round's words come
chain round timeline            strobe less than 512(L + 1) core cycles,  the later strobe takes over the round of
                                or as many words with none lost, after a  the earlier one, and a round in progress
                                strobe that bound a round, with no FLUSH  aborts
                                between them
calibration or geometry table   checker read and APB access in the same   the checker goes first and the APB access
                                cycle                                     waits
calibration or geometry table   APB write while a round is open           the write is done and the round's reason
                                                                          becomes TABLE_WRITE
result log                      verdict write and APB read                the write goes first and the read waits
result log                      a verdict overwrites an entry between     the two halves come from different verdicts
                                the reads of its two halves
LAST_RESULT_LO and HI           a verdict between the reads of the two    the halves come from different verdicts.
                                halves                                    Read LO, HI and LO again, and compare the
                                                                          round numbers.
result queue                    a verdict while four are queued           queued when ``res_ready`` takes the head
                                                                          at the edge at which the verdict enters
                                                                          the queue, and otherwise not queued,
                                                                          logged, and RES_DROP set
round parameter registers       write, and rounds already opened          opened rounds keep their parameters
round parameter registers       write whose access is in progress while   either the round or the one after it takes
                                a round's first sign word is taken        the new value
CTRL.FLUSH                      flush, and a sign word taken in the same  the word is discarded with the partly
                                cycle                                     received round
CTRL.FLUSH                      flush, and rounds in the chains and the   the chains abort, and the checker, result
                                checker                                   queue and log go on, with the round open in
                                                                          the checker ended as above
CTRL.FLUSH                      flush reaching a chain, and a strobe      a strobe popped in the flush cycle, or
                                popped in that cycle, before it or after  later before a mark reaches the emptied
                                it                                        queue, is missed, and the chain sends
                                                                          MISSED and ends with a claim. One popped
                                                                          earlier starts its round, which the flush
                                                                          aborts, or is missed and loses its claim
                                                                          to the flush. Chains whose strobes
                                                                          fall on both sides end a round apart (the
                                                                          Suita-FPV specification, section Flush).
                                                                          Send no strobe word from the setup phase of
                                                                          the FLUSH write until its access ends, so
                                                                          that all four chains fall on one side.
EVENT bit                       event and a write of 1 to its bit in the  the bit stays set
                                same cycle
==============================  ========================================  ============================================
