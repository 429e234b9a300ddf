=======================
Suita-FPV specification
=======================

Suita-FPV verifies the first path of the scrambled timestamp sequence (STS) in the UWB
angle-and-ranging receiver. Four receive chains deliver STS samples. Each chain correlates its
samples with the pulse signs of the round, writes the channel impulse response (CIR) of each
segment to SRAM, finds the leading edge and measures the phase of the taps around it. The top
compares the angles seen by redundant antenna pairs and by the four segments, and sends one
64-bit verdict per round to the MAC timing unit.

The block is built on IHP SG13G2 with the product line's restricted cell list, and its core
runs at 160 MHz at the slow corner (1.08 V, 125 C). A 128 MHz grade uses the same layout with
the core clock at 7.8125 ns. You find the ports, registers, report beats and the result word in
the Suita-FPV interface, and what the chip must provide in the Suita-FPV integration notes.


Levels and units
================

The design has two levels. The chain partition ``fpv_chain`` is hardened once and placed four
times (``u_chain0`` to ``u_chain3``, all R0), one for each receive chain. The top ``fpv_top``
holds the logic and memories that the chains share.

=========  ==================  ================================================================
Level      Unit                Function
=========  ==================  ================================================================
fpv_chain  sample FIFO         8-word asynchronous FIFO from ``clk_rx`` to ``clk_core``
fpv_chain  round timeline      strobe detection and the word count of segments, tails, dumps
                               and gaps
fpv_chain  sign queue          32 entries of sign, round-start mark and round tag, with the
                               round parameters that came with the mark
fpv_chain  correlator          sign window and TAPS accumulators of 18-bit I and Q, one adder
                               for each pair of taps, dump shift path
fpv_chain  CIR bank control    two 256x64 banks shared by dump, search and readback
fpv_chain  first-path unit     magnitude, noise floor and peak during the dump, leading-edge
                               search over the bank
fpv_chain  phase unit          iterative CORDIC for the four taps around the first path
fpv_top    sign intake         ``sts_`` port and two 512x32 sign buffers, ping-pong by round
fpv_top    sign streamer       pushes each round's signs into the four sign queues
fpv_top    angle checker       report grouping, calibration and geometry tables, checks,
                               verdict
fpv_top    result unit         ``res_`` queue and the 256x64 result log
fpv_top    APB slave           APB3 on ``clk_apb``, bridge to ``clk_core``, registers, table,
                               log and CIR access
=========  ==================  ================================================================

Window length
-------------

The window length ``TAPS`` is a parameter of ``fpv_chain``, legal from 32 to 128 in steps of 8.
It moves the size more than any other choice. It was set once, after the first synthesis, to the
legal value whose partition cell count lies nearest the planned 29,000 cells, and that value is
104. The counts below come from the trial syntheses of the partition, one for each value.

====  ===============
TAPS  Standard cells
====  ===============
96    27,824
104   29,391
112   31,099
120   32,853
128   34,327
====  ===============

``TAPS`` is 104 in the RTL, the reference model and the testbench. Where this document gives a
rule in ``TAPS``, the figure in parentheses is its value at 104.


Correlation
===========

Samples
-------

A sample word holds four complex samples. Sample i of a word (i = 0 is first in time) is
``rx_data[12i+11:12i]``, with I in the upper six bits and Q in the lower six, both two's
complement. A value of -32 is clipped to -31, in I and Q separately, before it is used.

Taps
----

A round has four segments. A segment carries 64L pulses, one every 8 chips, where L is the
round's segment length (1 to 64, in units of 64 pulses). At L = 64 a segment has the standard's
4,096 pulses, and shorter settings serve shorter STS and short tests. Tap d (0 to TAPS-1) of a
segment is defined, bit exact, as::

    A_I[d] = sum over p = 0 .. 64L-1 of  s(p) * xI(8p + d)
    A_Q[d] = sum over p = 0 .. 64L-1 of  s(p) * xQ(8p + d)

Here s(p) is +1 for a sign bit of 0 and -1 for a sign bit of 1, and x(c) is the clipped sample
of chip c counted from the segment's first chip. Chips past the segment's end are samples of the
gap that follows. The accumulators are 18-bit two's complement and wrap. With the clip, the
largest sum is 4,096 x 31 = 126,976, below the 131,071 that an accumulator holds.

The CIR value of tap d is ``{A_I[d][17:2], A_Q[d][17:2]}``, two 16-bit halves with the two low
bits dropped.

Sign window
-----------

Words are counted from the first word of the segment (r = 0). All four samples of word r see the
same window of TAPS/8 signs (13), SW[j] = s(floor(r/2) - j) for j = 0 to TAPS/8-1. A new sign
enters SW[0] on each even word. Sample i of an even word updates tap 8j + i, and sample i of an
odd word updates tap 8j + 4 + i, for j = 0 to TAPS/8-1. A word thus updates TAPS/2 taps (52).

Each window entry has a valid bit. Entries for pulses before pulse 0 or after pulse 64L-1 are
invalid and add nothing, which keeps the head and the tail of the segment exact. Taps 8j + i and
8j + 4 + i update on alternate words and share one I adder and one Q adder. The word's phase,
which picks the tap that each shared adder serves, is held in one register per column j (taps 8j
to 8j + 7) that drives only that column's four tap pairs, and all copies reset and load together,
so they always agree. Each phase's accumulators sit behind a clock gate enabled on that phase. The
add of a pulse into a tap completes in one cycle.

Dump
----

After the tail, the accumulators shift toward the head by two taps a cycle (tap d takes tap
d+2, and zeros enter at the tail). Taps 2w and 2w+1 leave as word w of the segment's CIR. The
dump takes TAPS/2 cycles (52) and leaves the array cleared for the next segment.

The same shift without a write to the bank clears the array after a core reset, and after an
aborted round that leaves sums in the array that no dump has cleared (see Aborts). This clearing
dump also takes TAPS/2 cycles, and a strobe that arrives while it runs is missed (see Pairing
strobes with rounds).


Round timeline
==============

Sample FIFO
-----------

Each partition has an 8-entry asynchronous FIFO with Gray-coded pointers and 2-flop
synchronizers. An entry holds the 48-bit word, its ``sts_start`` bit and two flags. The write
side writes a word in each ``clk_rx`` cycle with ``rx_valid`` high. The gap flag is set on the
next written word when ``rx_valid`` was low in any ``clk_rx`` cycle since the last written word.
The overflow flag is set on the next written word when a valid word was lost because the FIFO
was full. The first word after the write side leaves reset has both flags clear. The read side
pops a word in each core cycle in which the FIFO is not empty. There is no backpressure.

Words of a round
----------------

Each chain runs its own timeline and counts the words it pops. While idle, it drops words until
one arrives with ``sts_start`` set. That word (the strobe word) is word 0 of the round, and its
sample 0 is chip 0 of segment 0. A word with ``sts_start`` set inside a round is an ordinary
word, unless the round aborts at it (see Pairing strobes with rounds).

With L the round's segment length, segment k (0 to 3) begins at word W(k) = k(128L + 128), so
segment k begins at chip 33,280k when L = 64. Words are used as follows, with r counted from
W(k).

==============================================  ==============  ===============================
Words r of segment k                            Count           Use
==============================================  ==============  ===============================
0 to 128L-1                                     128L            segment, fed to the correlator
128L to 128L + TAPS/4 - 3 (128L + 23)           TAPS/4 - 2      tail, fed to the correlator
                                                (24)            while invalid entries enter
                                                                the window
128L + TAPS/4 - 2 (128L + 24) to 128L + 127     130 - TAPS/4    rest of the gap, popped and
                                                (104)           dropped
==============================================  ==============  ===============================

On an even word r = 2q of the segment or tail, a sign enters the window. It is valid and popped
from the sign queue while q < 64L, and invalid after that. The tail ends when the last pulse
(64L-1) has reached tap TAPS-1, at chip 512L + TAPS - 9, which lies in word 128L + TAPS/4 - 3.

The dump of segment k starts with the first word after the tail and runs for TAPS/2 cycles
while the rest of the gap is popped and dropped. At most one word is popped per cycle, so the 104
remaining words take at least 104 cycles, and the 52 dump cycles end before the next segment's
first word. The round ends with word 4(128L + 128) - 1, the last gap word of segment 3, and the
very next word may be the strobe of the next round.


Sign distribution
=================

Sign intake
-----------

The security engine delivers signs on ``sts_data``, 32 to a word, bit 0 first. A round takes 8L
words, with L the value of SEG_LEN when the intake opens the round. The intake has two 512x32
buffers and fills them ping-pong by round. After a core reset ``sts_ready`` stays low until
software sets CTRL.ENABLE. It is then high while the intake has an open buffer, and a word is
transferred in each cycle with ``sts_valid`` and ``sts_ready`` both high.

The first word of a round goes into a free buffer, and the intake opens the round in the core
cycle after it takes that word. At the end of that cycle it gives the round the next round
number (16 bits, 0 after a core reset), advances ROUND_NEXT and latches the round's parameter set
into a four-entry table indexed by the round number's two low bits (the round tag). The set holds
the round number, L, CAL_SEL, TOL_PAIR, TOL_SEG, TOL_EARLY, NF_LOG2, NF_FACTOR and PEAK_FRACTION.
After 8L words the buffer is full. The intake then opens the other buffer when it is free, and
otherwise ``sts_ready`` stays low until the streamer frees one.

Round parameters
----------------

A register write applies to a round when its APB access completes before the round's first sign
word is taken, because a write takes effect in the core before its ``apb_pready``. A write that
starts after the round's parameters are latched applies from the next round. For a write whose
access is in progress across those cycles, either outcome is allowed. Rounds opened earlier keep
the parameters they were opened with, wherever they are, in a buffer, in the chains or in the
checker.

The chains receive their share (L, NF_LOG2, NF_FACTOR, PEAK_FRACTION and the tag) with the
round-start mark, and the checker looks up the round number, CAL_SEL and the tolerances by the
tag of each group of reports when the group opens (see Rounds). A change of segment length
therefore reaches the chains only with the first round whose signs were counted at the new
length.

Sign streamer
-------------

The streamer sends full buffers in round order. A sign buffer read takes two core cycles (see
Macro read path), so the streamer reads each word ahead of its signs. It reads word 0 in the cycle
in which it takes a full buffer, and every later word in the cycle in which it pushes the last sign
of the word before. The capture register at the macro's pins loads the word on the second edge
after the read and keeps it until the next read of that buffer, at least 32 cycles later.
Neither the streamer nor the intake accesses the buffer on the edge between.

Each sign reaches all four sign queues in the same cycle, through the same registers on the way to
each partition. The edges below are counted from the read, for the first sign of a word pushed one
cycle after its read, which is the earliest. The push decision falls in the cycle before edge 1.
Every other sign, and one that waits at the threshold, takes the same registers from edge 1 on,
counted from its own push, with its word already in the capture register.

====  =========================================================
Edge  Register
====  =========================================================
0     sign buffer read
1     push, mark and bit index, while the macro output settles
2     macro output captured at the macro's pins
3     bit select
4     spine register, one for all four partitions
5     input register of the partition's sign queue
====  =========================================================

The first sign of a round carries the round-start mark, the tag and the chain parameters. The
streamer pushes only while all four queue levels, registered at the top, are below 24. A
buffer is freed when its last sign has been pushed.

Sign queue
----------

Each partition keeps 32 entries of sign, mark and tag, and one pending register for the parameters
that came with the last mark. A round has at least 256 signs. A queue therefore holds at most one
mark, and one pending register is enough. The queue level counts the entries held. A push into a
full queue loses the entry and aborts the round in progress. This does not happen, because a queue
holds at most 30 entries while the streamer keeps to its threshold (see Queue threshold).

When the strobe word is popped and the head of the queue is a mark, the chain pops that entry as
the sign of pulse 0, copies the pending parameters into its round registers and starts the round.
It then pops one sign on each even word while the pulse is inside the segment.

Pairing strobes with rounds
---------------------------

A strobe carries no round number, so each chain pairs its strobes with the rounds in its sign
queue by order and by time. A strobe word counts while the chain is idle, and inside a round only
when the round aborts at that word (for example because the word before it was lost). Any other
strobe word inside a round is an ordinary word of the round.

A strobe that the chain counts is a new strobe unless it takes over. It takes over when the last
new strobe started a round, consumed one or holds a claim (see below), no sample reset or flush
came in between, and it comes less than 512(L + 1) core cycles after that strobe, or less than 512(L + 1)
words after it with no word lost in between. A round's 512(L + 1) words take at least as many core cycles,
because the core clock is faster than ``clk_rx`` at both grades, so two such strobes cannot both
start rounds and one of them is a stray strobe. The later one binds no round of its own: a round
that the earlier one started aborts, and a claim stays. L is here that of the last round started or
consumed (1 after a core reset). A strobe that takes over restarts neither count.

A new strobe binds the round whose mark is at the head of the queue:

* It starts that round when the chain is idle, no dump or clearing dump is running and no flush
  reaches the chain in the same cycle.
* Otherwise it is missed and consumes the round. The chain pops the mark and drops the entries
  behind it up to, but not including, the next mark. A strobe word at which a round aborts is
  always missed in this way, since the chain cannot start a round in the cycle of an abort.
* When no mark is at the head (the queue is empty, or the chain is still dropping the rest of an
  earlier round), it is missed and sets a claim, which replaces any claim before it. The claim
  consumes the next mark that reaches the head, when that mark comes before 512(L + 1) words have
  been popped since the strobe word, counted with the L of that mark. It lapses when the mark comes
  later, and when no word has been popped for seven core cycles. The signs of a missed round, which
  are usually late rather than lost, are thus not used for the round after it. No strobe sets a
  claim before the first mark after a core reset has reached the head.

Each missed strobe sends a MISSED report. A round whose strobe never reaches the chain (lost with
its word in a low ``rxN_valid`` cycle, or in a sample reset) would be taken by the next strobe.
After a sample reset, and after a popped word other than a strobe word whose gap or overflow flag
shows that words were lost before it, the chain therefore counts the words that it pops while a mark
waits at its head and it is idle, from the later of that event and the end of the last new strobe's
512(L + 1) words. At 256(L + 1) words (L from that mark) the round is consumed, since its strobe
would have come by then, and the chain takes the consumed round's words to go on for another
256(L + 1) words, in which a strobe is a new strobe. The next strobe word ends this counting.

These rules need five bounds at the ports, which the Suita-FPV interface states. A sample reset, or
a run of low ``rxN_valid`` over a strobe word, ends before 256(L + 1) - 8 words of that round have
gone by. After a sample reset or a lost word, at most 256(L + 1) valid words come, counted as the
chain counts them, before the next strobe. A round whose strobe finds no signs has its last sign
word taken at least 16 core cycles before its last gap word reaches the ``rx`` ports, and the first
round after a core reset has its signs before its strobe. A stray strobe comes less than 512(L + 1)
core cycles before the next round's strobe, or while no mark waits with no word after it for seven
cycles. A round's strobe comes at least 512(L + 1) core cycles after the strobe of the round before
it, also when that round's words stop early, unless a FLUSH comes between the two strobes. Within
them, each input below, alone, costs at most the round that it hits and the one
after it, and every later round pairs with its own signs.

=====================================  ==============================================================
Input                                  Rounds lost
=====================================  ==============================================================
low ``rxN_valid`` in round R           R, which aborts
low ``rxN_valid`` at the last gap      R, whose words come one short, so that the next strobe word
word of round R                        aborts it with its gap flag. That strobe consumes R + 1 in this
                                       chain, and R + 1 ends MISSING.
low ``rxN_valid`` at the strobe word   A, consumed after 256(L + 1) of its words. B is taken when A's
of round A, or a sample reset over it  entries are dropped before B's strobe (a loss of up to about
                                       250 words at L = 1), and otherwise claimed and lost.
stray strobe while a mark is at the    the round of that mark. When its words stop after the stray
head                                   strobe, the round aborts and its own strobe takes it over.
                                       When they go on, the round runs from the stray strobe, its own
                                       strobe is an ordinary word, and its verdict comes from samples
                                       that start early.
stray strobe while no mark is at the   none, since the claim lapses when the words stop
head
strobes before CTRL.ENABLE is set      none, since they set no claim
signs of round M late                  M, which the claim consumes, and N as well when N's strobe comes
                                       while M's entries are still being dropped (about 256L cycles
                                       after M's mark arrives), since N's strobe then claims N
=====================================  ==============================================================

At the ports a stray strobe outside its bound looks like a round whose signs are late, or like a
real round, and the chain takes it as one. Then, as after signs later than their bound or never
delivered, or CTRL.ENABLE set again while the words of a strobe that came while it was clear still
come, each later strobe can start on the signs of another round until software sends FLUSH.

Aborts
------

A chain in a round aborts it when one of these happens:

* it pops a word with the gap or overflow flag set, other than the strobe word,
* it needs a valid sign and its queue is empty or has the next round's mark at its head (late
  signs),
* its FIFO read side is in reset (``rst_rx_n``, or the crossing's reset handshake),
* ``sq_flush`` arrives,
* a push finds its queue full.

The chain sends an ABORT report and returns to idle. It then drops queue entries until a mark
reaches the head, which leaves the next round's signs in place. After ``sq_flush`` the queue is
already empty.

After an abort the chain runs a clearing dump of TAPS/2 cycles (52) before it takes another strobe,
if it has fed a word to the correlator since its last dump started. The array then holds sums that
no dump has cleared. That is the case for an abort from the first word that a segment feeds to the
correlator until that segment's dump starts. In segment 0 the first word fed is the strobe word, so
every abort before the dump of segment 0 is followed by a clearing dump. A word that aborts the
round is not fed, so an abort at the first word of segment 1, 2 or 3 (for example from its gap flag)
needs no clearing dump, because the dump of the segment before has cleared the array. An abort from
the second word of such a segment until its dump starts is followed by one. A clearing dump writes
no bank and leaves the report of the round before, which may still be on its way, as it is. An abort
later in a segment's gap, after its dump has started (for example at the last gap words of segment
3), needs no clearing dump either, because that dump clears the array. Without a clearing dump, the
chain takes the next strobe that finds a mark at its queue head as soon as any dump that is still
running has ended.

An abort also withdraws every segment report of that round whose beat 0 would appear on
``rpt_data`` after the cycle in which the chain sees the abort, including one whose dump has
started and one that is due in the next cycle. The ABORT report takes its place. A report whose
beat 0 is already on the port in the cycle of the abort is sent whole, and the ABORT report
follows it. An aborted round never completes and never moves the readback bank, even when the
abort comes in the last gap of segment 3, because its segment-3 report is due more than 100
cycles after that gap ends.

Flush
-----

A write of 1 to CTRL.FLUSH discards both sign buffers and the partly received round, restarts the
intake's word count and sends ``sq_flush`` to all four chains. Each chain empties its queue, aborts
any round in progress, and ends its drop state, its claim, the takeover time of its last new strobe
and the timing of its head mark, so the first strobe that it counts in the flush cycle or later is
a new strobe. One that arrives in the cycle in which ``sq_flush`` reaches the chain is missed and
sets a claim, because the signs of its round can still come after the flush. No sign read from a buffer before the
flush reaches a queue after it. Round numbers keep counting, and the number of a flushed round is
not given again. FLUSH leaves the checker, the result unit and the log as they are. A round that
stays open in the checker ends with a MISSING verdict when the intake gives its tag to a new round
(see Rounds).

Use FLUSH to realign the chains with the security engine after signs later than the bounds of
section Pairing strobes with rounds, or signs that will not come.

What a chain keeps depends on the cycle in which it pops its strobe word, counted from the cycle in
which ``sq_flush`` reaches it. A strobe popped before that cycle either starts the round, which the
flush then aborts, or is missed and loses its claim to the flush. The chain then takes the next
round's signs for its next strobe. A strobe popped in the flush cycle, or later while the emptied
queue holds no mark, is missed, and its claim consumes the next round whose mark arrives while its
words come. ``sq_flush`` reaches the four chains in the same cycle, but each chain pops its strobe
through its own FIFO crossing, so the strobes of one round can be popped in different cycles. A
FLUSH that falls between them leaves the chains a round apart until the next FLUSH. The Suita-FPV
interface therefore asks you to keep the strobes away from the FLUSH write.

No change inside the chains or the sign intake removes this split. A claim set long before the
flush must be cleared, because that is what FLUSH is for, and a strobe missed long after it must
claim like any missed strobe. Each chain's outcome thus turns from one to the other at some cycle
offset from the flush, and for some FLUSH two chains whose strobes are a cycle apart lie on both
sides of that offset. Only a decision made for all four chains together could keep them in step,
and neither a chain nor the intake sees another chain's strobe.

First path
==========

During the dump, the first-path unit takes the magnitude of each tap, the noise floor and the
peak. It uses the round's NF_LOG2 (n), NF_FACTOR (unsigned 4.4) and PEAK_FRACTION (unsigned
0.8), copied from the round registers at each dump start. A round that starts during the
previous round's last search therefore leaves that search unchanged. With I and Q the 16-bit
CIR halves::

    mag(d) = |I| + |Q|                                      17-bit unsigned
    nf     = (mag(0) + ... + mag(2^n - 1)) >> n
    peak   = max of mag(d) over all taps
    thr    = max((nf * NF_FACTOR) >> 4, (peak * PEAK_FRACTION) >> 8)

The products are kept at full width, with no saturation. The value of n is clamped to
floor(log2 TAPS), which is 6 at TAPS = 104 and so does not bind for the legal values of NF_LOG2.
The unit then reads all TAPS/2 words of the segment back from the bank, whatever it finds, and
the first path FP is the smallest d with mag(d) >= thr.

====  =========  ==============================================
Code  Name       Meaning
====  =========  ==============================================
0     OK         first path found inside the window
1     EDGE_LOW   FP = 0
2     EDGE_HIGH  FP = TAPS-1 (103)
3     NONE       no tap reaches the threshold
4     MISSED     strobe not taken (see Pairing strobes with rounds)
5     ABORT      round aborted (see Aborts)
====  =========  ==============================================

Codes 1 to 3 reject the round, because the check of the early tap cannot be made there. A NONE
report carries FP 0, magnitude 0 and all four phases 0.

The phase unit takes the phase of taps FP-2, FP-1, FP and FP+1. A tap outside 0 to TAPS-1 has
phase 0, and the CORDIC is not run on it. Four taps are reported so that the checker can compare
the same two taps in chains whose first paths differ by one.

Each chain sends one report of three beats per segment. Beat 0 leaves exactly REPORT_DELAY =
224 core cycles after the first dump cycle of that segment, whatever FP is. After each report
the port stays idle for at least one cycle. MISSED and ABORT reports go out as soon as the port
is free, and they start only where the next segment report's beat 0 comes at least four cycles
after their own beat 0, so a segment report always keeps its time. A MISSED or ABORT report that
comes while one of its kind waits replaces it. The beats are given in the Suita-FPV interface, section Report
beats.


Phase
=====

The phase unit is an iterative CORDIC with one iteration per cycle and a fixed latency of at
most 16 cycles. The result is bit exact to this procedure, where ``>>>`` is an arithmetic shift
and z is counted in units of 2 pi / 65536::

    x = I, y = Q                  sign-extended to 20 bits
    z = 0                         16-bit unsigned
    if x < 0:
        x = -x
        y = -y
        z = 32768
    for i = 0 to 13:
        if y >= 0:
            (x, y, z) = (x + (y >>> i), y - (x >>> i), z + ATAN[i])
        else:
            (x, y, z) = (x - (y >>> i), y + (x >>> i), z - ATAN[i])
        z = z mod 65536
    phase = ((z + 8) mod 65536) >> 4          12 bits, units of 2 pi / 4096

The three assignments in each step use the values from before the step.

===  =====  ===  =====  ===  =====  ===  =====  ===  =====
i    ATAN   i    ATAN   i    ATAN   i    ATAN   i    ATAN
===  =====  ===  =====  ===  =====  ===  =====  ===  =====
0    8192   3    1297   6    163    9    20     12   3
1    4836   4    651    7    81     10   10     13   1
2    2555   5    326    8    41     11   5
===  =====  ===  =====  ===  =====  ===  =====  ===  =====



Angle checks
============

Groups
------

The checker groups reports by tag and segment, as they come out of the top's report register. A
group opens with the first report whose code is OK, EDGE_LOW, EDGE_HIGH or NONE. It takes the
reports whose last beat arrives 0 to 31 core cycles after the last beat of that first report, and
it closes 32 cycles after it. The chains report a fixed time after their own dumps, so the four
reports of a segment arrive within a few cycles. A report of another tag or segment that arrives
while a group is open is discarded, and its chain counts as missing in the open group even if it
also sent a matching report. MISSED and ABORT reports only set the EVENT bits.

Rounds
------

A round opens with its segment-0 group and ends with its verdict. The verdict is issued when the
segment-3 group of the open round has been evaluated. A group is discarded (EVENT.GROUP_DISCARD)
when its segment is not 0 and no round is open, its tag is not the open round's, or its segment
is not the next one expected. A segment-0 group that carries the tag of the round already open
is discarded as well, and that round goes on.

When a segment-0 group of another tag closes while a round is open, the open round first gets a
MISSING verdict, with chain 0 and the segment that was expected next, unless an earlier check has
already failed it, in which case it keeps that reason. A round whose segment 0 no chain reports
gets no verdict, and only its EVENT bits show it.

The checker looks up the round number, CAL_SEL and the tolerances by the group's tag in the cycle
after the group's first report arrives, and a round keeps those of its segment-0 group until its
verdict. A FLUSH lets the intake give a tag again while a round of that tag is still open in the
checker, and at L = 1 the second round after the flush can open about ten cycles after it. The
lookup at the group's opening comes before that, because a report that leaves a chain after the
flush has reached it is withdrawn. When the intake gives the open round's tag to a new round, the
checker ends the open round with a MISSING verdict in the same way, as soon as no group
evaluation is under way. Its later groups could not be told from those of the new round.

Checks
------

A closed group of segment s is evaluated in this order. The first check that fails fixes the
round's reason, chain and segment, and the later checks of that round are skipped, although its
remaining groups are still taken in.

=====  ================  ====  ==========================================================
Order  Reason            Code  Fails when
=====  ================  ====  ==========================================================
1      MISSING           6     a chain has no report in the group (chain: lowest such)
2      EDGE              5     a chain reports EDGE_LOW, EDGE_HIGH or NONE (chain: lowest
                                such)
3      FP_SPREAD         1     the largest FP exceeds the smallest by more than one
4      PAIR_MISMATCH     2     \|ang(0, e) - ang(1, e)\| > TOL_PAIR, or
                                \|ang(2, e) - ang(3, e)\| > TOL_PAIR
5      EARLY_MISMATCH    4     \|ang(0, e-1) - ang(0, e)\| > TOL_EARLY, or
                                \|ang(2, e-1) - ang(2, e)\| > TOL_EARLY
6      SEGMENT_MISMATCH  3     s >= 1 and \|ang(0, e) - az0\| > TOL_SEG, or
                                s >= 1 and \|ang(2, e) - el0\| > TOL_SEG
=====  ================  ====  ==========================================================

Here e is the smallest FP of the four chains. Each chain then has FP = e or FP = e + 1 and has
reported the phases of taps e-1 and e. The angle of pair p at tap t is formed from the phases
ph(c, t) of the two chains (a, b) of the pair. Pairs 0 and 1 are the azimuth pairs (0, 1) and
(2, 3), and pairs 2 and 3 the elevation pairs (0, 2) and (1, 3)::

    cal        = CAL[{CAL_SEL[5:0], p[1:0]}][11:0]
    d          = (ph(a, t) - ph(b, t) - cal) mod 4096
    g          = GEO[d[11:4]]
    ang(p, t)  = g[15:0] for p = 0, 1      signed 16 bits
                 g[31:16] for p = 2, 3

The checks use six angles: pairs 0 and 2 at taps e-1 and e, and pairs 1 and 3 at tap e.
Differences of angles are taken as 17-bit signed values and their magnitude is compared with the
16-bit unsigned tolerance. CAL_SEL and the tolerances are those of the round's tag. When segment 0
passes, it sets fp0 = e, az0 = ang(0, e) and el0 = ang(2, e), which the verdict carries.

An APB write to the calibration or geometry table while a round is open, from the opening of its
segment-0 group to its verdict, sets the round's reason to TABLE_WRITE (7). It overrides any
other reason, leaves the other fields as computed and sets chain and segment to 0. A round that
passes all checks is accepted (ACCEPT, 0).

The evaluation of a group takes 20 core cycles, counted as steps 1 to 20 from the cycle after
the group closes. Step 1 makes the first three checks. The calibration table is read in steps 2
to 7 and the geometry table in steps 5 to 10, one entry a step. Each word is captured at the
table's pins in the step after its read and used in the step after that. The checker forms the
address of each read one step ahead, so that the tables' enable, write and address pins come
straight from registers. The first calibration entry is read even when one of the first three
checks fails the group, and the group then ignores it.


Verdict
=======

Each verdict is written to the result log, kept as the last result and queued for the ``res_``
port. The queue holds four verdicts. A verdict that finds it full is logged but not queued, and
EVENT.RES_DROP is set, unless ``res_ready`` takes the head at the edge at which the verdict
enters the queue (the edge at which ``res_valid`` rises when the queue is empty), in which case the
verdict is queued. The log is circular over 256 entries. The result word is given in the
Suita-FPV interface, section Result word.

``res_data`` and ``res_valid`` are the outputs of the queue's head registers. ``res_ready`` has
no register in front of the queue and acts in the cycle in which it is high, so the head that it
takes leaves at that edge and the next head shows after it. A registered ``res_ready`` would let
the MAC timing unit see the taken verdict again with ``res_valid`` high.

The verdict of a round leaves the checker 22 core cycles after its segment-3 group closes, and
``res_valid`` rises 24 cycles after the close when the result queue is empty. ``res_valid`` must
rise within 600 core cycles after the word of segment 3's last pulse reaches the ``rx`` port.
Section Sizes and margins derives the figure.


Memories
========

All macros are the kit's single-port ``RM_IHPSG13_1P_*_c2_bm_bist``. The BIST inputs are tied
inactive, ``A_BM`` is tied high and ``A_DLY`` is tied to 1. Each read of a 256-word macro is
captured by a register at the macro's output pins with no logic in between. The sign buffers'
capture registers load through an enable on the second edge after the read (section Macro read
path). At the slow corner a read takes 5.2 ns on the 256-word macros and 6.4 ns on the 512x32.

=========  ======  =====  ========================  =========================================
Level      Macro   Count  Use                       Where requests meet, and the outcome
=========  ======  =====  ========================  =========================================
fpv_chain  256x64  2      CIR banks, one round      dump writes and search reads go to the
                          each                      round's bank, readback to the other,
                                                    and a readback that finds its bank busy
                                                    waits
fpv_top    512x32  2      sign buffers, ping-pong   the intake fills one buffer while the
                          by round                  streamer reads the other, and the two
                                                    do not meet
fpv_top    256x32  1      calibration table         checker reads go first, an APB access
                                                    waits
fpv_top    256x32  1      geometry table            checker reads go first, an APB access
                                                    waits
fpv_top    256x64  1      result log                the verdict write goes first, an APB
                                                    read waits
=========  ======  =====  ========================  =========================================

A CIR bank holds one round at word address ``{segment[1:0], w[5:0]}`` for w = 0 to TAPS/2-1
(0 to 51), with tap 2w in bits [31:0] and tap 2w+1 in bits [63:32], each as ``{I, Q}``. Words 52
to 63 of each segment are never written. A round writes the bank that is not the readback bank
at the moment its first dump starts. The previous round's last report has been sent by then (see
Sizes and margins). When the segment-3 report of a round has been sent, that round becomes the
chain's last completed round, and readback reads its bank. A round whose segment-3 report is
never sent leaves the readback bank as it was. The search of a segment ends before the next
segment's dump starts, and readback uses the other bank, so in practice a readback does not
wait.

The enable, write and address pins of the two tables are driven straight from registers in
the checker, and their data pins from the register block's own write data register. The
checker's reads are loaded into these registers one cycle ahead, so a read still takes the table
in the step that it belongs to (see Checks). An APB access is loaded in a cycle that no checker
read claims for the next cycle. A table write is acknowledged to the register block in the cycle
in which it sits in the pin registers, and the table takes it at the end of that cycle, so a
core reset that starts in that cycle no longer stops it. A table read is acknowledged two cycles
later than that, with its word captured at the table's pins, which is one cycle later than in
Release 2.1.

The tables and the log are not reset. Their contents are undefined after power-up and survive
all resets. Every register that drives an enable, write, address or data pin of the tables or the
log, or that selects the address or data that reaches it, is reset at a clock edge from the
synchronized core reset, or not at all. Their pins then change only after a clock edge, where
timing checks them, and a core reset cannot move them inside the macros' setup and hold window.
In the first cycle of a core reset, the enable and write registers can take either value, while
the address and data do not change, so an access under way is done whole or not at all. The CIR
banks and the sign buffers keep asynchronous resets on their drivers, because nothing in them
outlives a core reset. The project check ``make macro-resets`` lists every asynchronously reset
register in the fan-in cone of a macro's enable, write, address or data pins at each level, with
the CIR banks and the sign buffers exempt.


Clocks
======

===========  ====================  ===================================================
Clock        Period                Reaches
===========  ====================  ===================================================
clk_core     6.25 ns (160 MHz)     all registers but those below
clk_rx       8.012 ns (124.8 MHz)  write side of each partition's sample FIFO
clk_apb      31.25 ns (32 MHz)     APB side of the bridge
===========  ====================  ===================================================

The 128 MHz grade runs ``clk_core`` at 7.8125 ns on the same layout. Every setup path then has
more room, and hold does not depend on the period.

The three clocks are asynchronous to each other. The sample FIFO and the APB bridge are the only
crossings. The bridge passes one access at a time by a request and acknowledge pair of toggles,
each through a 2-flop synchronizer.

The APB slave loads the request words at the edge that ends the setup cycle and toggles the
request at the next edge. The core side takes the words once the toggle has left its
synchronizer, carries out the access and toggles the acknowledge together with the answer words.
The slave samples the answer words at every edge of the wait and raises ``apb_pready`` in the
cycle that follows the edge on which the acknowledge leaves its own synchronizer, showing the
sample taken at that edge. The answer words last changed with the acknowledge, at least one
``clk_apb`` cycle earlier, so that sample has settled. A register access spends six to seven core
cycles in the core side, which at either grade lies between one and two ``clk_apb`` cycles, so it
ends in its fifth access cycle (the Suita-FPV interface, section APB3).


Resets
======

Each clock domain has its own active-low reset (``rst_core_n``, ``rst_rx_n``, ``rst_apb_n``). A
reset is asserted asynchronously and released through a 2-flop synchronizer in each level that
uses it. Both ends of a crossing are cleared together, or the later end ignores what the earlier
end's clear sends it until its own clear (the sample FIFO below), so that neither end takes the
other's clear for a toggle.

Either reset clears both sides of a sample FIFO. The write side is cleared at once by the AND of
``rst_rx_n`` and ``rst_core_n`` through its reset synchronizer on ``clk_rx``. The read side is
cleared at once by the core reset. A sample reset reaches the read side only through a 2-flop
synchronizer of ``rst_rx_n`` on ``clk_core``, so the read side is cleared on the second or third
``clk_core`` edge after ``rst_rx_n`` falls, and no core register that a sample reset keeps changes
between two edges. Until then the read side delivers the words it holds. It hides the word taken
in the cycle in which its synchronizer shows the reset, because the write pointer's fall to zero
can pass the pointer's own synchronizer one edge earlier. The write side writes no entry while it
is in reset, and the entries have no reset, so a sample reset changes no entry that the read side
may still take. Neither side resumes until both resets are high and its synchronizers have
released.

The APB bridge's request and acknowledge toggles, their synchronizers and seen registers, and the
words that they qualify (the request words, ``rsp_rdata`` and ``rsp_err``) are reset at both ends
by ``rst_apb_n`` alone. A core reset leaves them as they are. It drops the access in hand on the
core side, and while the core is in reset the core side's request-seen register follows its
synchronizer, so that a request that arrives then is dropped and none is carried out when the
reset ends. The APB side learns of a core reset only through ``link_up``, a register on
``clk_apb`` that the AND of both resets clears through a synchronizer, so a core reset never
changes an APB output between ``clk_apb`` edges. The slave answers every access with an error
while ``link_up`` is low. An acknowledge that left the core before the reset still reaches the
slave and is answered normally.

In functional mode each reset has the minimum length below. A length must let every
synchronizer that the reset clears, its own and those at the far end of each crossing it reaches,
see at least two edges of its clock while the reset is low, so that both ends of every crossing
are in reset together and the far end has registered it. The slowest clock that a reset reaches
sets its length.

A core reset must also outlast the last request that the APB side can send after it falls. That
request is toggled on the third ``clk_apb`` edge after the fall, or on the fourth if the fall came
less than 6 ns before the first of them, so at most 99.75 ns after the fall. It leaves the core side's
synchronizer within three ``clk_core`` edges (two, and one more if the synchronizer goes
metastable), and the core side comes out of reset on the second ``clk_core`` edge after
``rst_core_n`` rises. The request is therefore dropped if the reset lasts 99.75 ns plus three core
periods (123.2 ns at 128 MHz, 118.5 ns at 160 MHz). A request that arrived later would be carried
out after the reset although the APB side had answered it with an error.

================  ============================================  ==============  ==============
Reset             Reaches                                       Slowest clock   Minimum length
================  ============================================  ==============  ==============
``rst_core_n``    core logic of both levels, the FIFOs' write   ``clk_apb``     125 ns
                  sides and ``link_up`` on the APB side
``rst_apb_n``     APB slave and both ends of the bridge         ``clk_apb``     125 ns
``rst_rx_n``      both sides of the four FIFOs                  ``clk_rx``      125 ns
================  ============================================  ==============  ==============

125 ns is four periods of ``clk_apb``, two edges with a period to spare on each side. For
``rst_rx_n`` two edges of ``clk_rx`` and ``clk_core`` would take less, but the same 125 ns is kept
so that one length serves all three resets, and the testbench applies every reset at exactly that
length, alone, together and in each cycle of a transfer across the FIFO and the bridge. The
resets may be asserted and released in any order. In shift mode ``test_mode`` bypasses the
synchronizers, and the tester holds the resets high while it shifts.

================  ===========================================  ==================================
Reset alone       Cleared                                      Kept
================  ===========================================  ==================================
``rst_core_n``    all core logic of both levels, with buffers  tables and log contents. The CIR
                  and queues empty, the chains idle, the       banks are not cleared, but no
                  result queue empty, LOG_PTR, LOG_COUNT and   round is completed, CIR_ROUND
                  round numbers 0, registers at their reset    shows valid 0 and their contents
                  values, both FIFO write sides by the         are undefined. The bridge's
                  handshake, and the access in hand in the     toggles and answer words.
                  bridge
``rst_rx_n``      both pointers of the four FIFOs, and a       core registers, sign buffers,
                  chain in a round aborts it                   queues, checker and results
``rst_apb_n``     the APB slave and both bridge ends, and an   registers and memories
                  access in flight in the core completes but
                  its answer is discarded
================  ===========================================  ==================================

After a core reset each chain runs a clearing dump of TAPS/2 cycles (52) before it takes a
strobe. No port takes a transfer while the logic behind it is in reset. ``sts_ready`` and
``res_valid`` are low while the core is in reset, and ``sts_ready`` stays low after it until
ENABLE is set again. Sample words that arrive while a FIFO's write side is in reset are lost.
The APB answers around a reset are given in the Suita-FPV interface, section APB in and after
reset.


Modes and scan
==============

The modes are ``func`` and ``shift``. In ``shift`` all clocks run at 40 ns (25 MHz), and
``scan_en`` and ``test_mode`` are 1. The design has full scan in 27 chains of at most 1,500 flops,
six in each partition (five on ``clk_core``, one on ``clk_rx``) and three in the top (two on
``clk_core``, one on ``clk_apb``). A chain stays inside one clock domain and uses one clock edge,
because plain latches are banned and no lockup latch is available. Clock gates are
``sg13g2_slgcp_1`` with the test enable on ``scan_en``. ``test_mode`` bypasses the reset
synchronizers so that the reset ports act directly. The chains are stitched by location after
the first placement, and in the RTL ``scan_out`` is driven low.


Floorplan
=========

Strip
-----

The block is a strip of 5,343.16 by 1,188.30 um (6.349 mm2, 4.50 to 1) between the receiver
front end to the south and the MCU and security subsystem to the north. The four partitions,
1,307.04 by 932.76 um each, sit in a row at y = 20 um in chain order from west to east, 25 um
apart, with margins of 20 um at the west, south and east edges. Chain c lies at
x = 20 + 1,332.04c um (20, 1,352.04, 2,684.08 and 4,016.12 um), and the partitions' north edges
lie at y = 952.76 um. The south margin holds the top's buffers for the sample ports and the
``clk_rx`` tree, and placement keeps it nearly free of other cells.

The top's region is the northern 235.54 um. Its five macros sit in one row along the north edge,
with pins facing south and their tops on the north edge of the top's core (y = 1,186.92 um).
They stand 20 um apart, and 40 um between the two sign buffers, whose gap takes the 36 pins of
the sign intake and the resets. The read registers of each macro are held in a 20 um strip along its pins.

==================  ==========  =====================  ===================
Macro               Size        Width by height, um    West edge x, um
==================  ==========  =====================  ===================
geometry table      256x32      416.64 x 118.78        2,772.00
calibration table   256x32      416.64 x 118.78        3,208.64
result log          256x64      784.48 x 118.78        3,645.28
sign buffer 0       512x32      416.64 x 191.34        4,449.76
sign buffer 1       512x32      416.64 x 191.34        4,906.40
==================  ==========  =====================  ===================

The row is not centred on the strip. Its east end lines up with the east edge of chain 3
(x = 5,323.04 um, with the row's west edge on the 0.48 um grid), so both sign buffers lie over
chain 3. Only the nets of chain 3's north pins and the sign path then have to pass under them. The
two tables sit at the west end of the row, next to the checker, because the checker evaluates a
table read in the cycle after its capture at the table's pins. With the result log at the west
end instead, the path from the calibration table's read register to the evaluation missed setup
by 0.06 ns after routing (run ``r11-log-west``). The log's accesses are registered at both ends, so
its buses can run the length of the tables. With the log and the result unit at the east end of
the row, as first planned for Release 1.0, the verdict and register buses had to pass under the
sign buffers, and the global route overflowed (run record Top routability).

Between the partitions and the macro row runs a band of rows. Under the sign buffers it reaches
from the partitions' north edges to the buffers' south edges (y = 995.58 um), 42.82 um, of which
38.42 um lie between the partitions' halo and the macros' halo. Under the 256-word macros it is
115.38 um high. The band holds the read registers, the spine register, the cells at the
partitions' north pins and the buffers of long nets. Finding O1 of the Release 1.1 outline
review (Suita-FPV design review) asks for a band of about 36 um under the sign buffers together
with routing over them.

The macros block Metal1 to Metal4 only, and the top routes its signals on Metal2 to TopMetal2.
Within the band under the sign buffers, Metal3 and Metal5 give 38.42 / 0.42 = 91.5 horizontal
tracks each, about 182 together, less the Metal3 that the macros' pin rows take. Over the
buffers, the top's Metal5 straps (see Power grid) leave 22 um of every 24 um free, which is about
(191.34 / 24) x 22 / 0.42 = 417 horizontal Metal5 tracks over each buffer. The nets that the band
cannot hold are routed there. TopMetal1 and TopMetal2 pass over the whole row outside the supply
straps.

The angle checker, the registers, the APB slave, the APB bridge and the result unit are fenced
west of the macro row, beside the tables and the log that they use. The fence reaches from the
west edge of the core to 100 um short of the geometry table's halo (x = 2,669.60 um), and from the
band's top, the halo line of the sign buffers (y = 993.18 um), to the north edge of the core. It
covers chains 0 and 1 and ends 14.48 um short of chain 2. The band below it stays free for the
partitions' north buses.

The top's rows cover the whole core and are cut only at the partitions, the macros and their
halos, so every row height of the core has a row. Hard placement blockages keep the pieces in the
channels, in the west and east margins beside the partitions and in the gaps between the macros
free of cells.

Release 1.0.1 used partitions of 1,337 by 914 um under a top region of 280 um, in which the
top's own cells filled only about 23% of the area outside the macros (run ``top-route-a``).
Release 1.1 takes that area back with a new outline of both levels, and the run record Partition
outline keeps the derivation of the earlier one.

Partition
---------

Both CIR banks sit at the west end of the partition. One lies along the north edge (R0, pins
facing south) and the other along the south edge (MX, pins facing north), both with 5 um halos,
and the read registers of each are held in a 30 um strip along its pins. The sample ports,
``clk_rx`` and ``rst_rx_n`` (52 pins) are on the south edge, and all other ports (132 pins) are on
the north edge. Both groups lie east of the banks, from 20 um past the banks' east end to 20 um
short of the partition's east edge. That is x = 807.36 to 1,287.04 um in the partition, 479.68 um
of each edge (509.64 um at the width of Release 1.0.1). The rest of the logic is placed by
timing-driven placement.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Top ports
     - Edge
     - Place
   * - ``rxN_data``, ``rxN_valid``, ``rxN_sts_start``
     - south
     - under partition N's sample pins
   * - ``clk_rx``
     - south
     - midway between the partitions' ``clk_rx`` pins
   * - ``rst_rx_n``
     - south
     - within 5 um of ``clk_rx``
   * - ``clk_core``
     - north
     - within 5 um of the strip's centre (2,671.58 um), over the east end of the west fence
   * - ``rst_core_n``
     - north
     - within 5 um of ``clk_core``
   * - ``sts_data``, ``sts_valid``, ``sts_ready``
     - north
     - in the 40 um gap between the two sign buffers (x = 4,866.40 to 4,906.40 um)
   * - ``scan_in`` and ``scan_out`` bits 6c to 6c+5
     - north
     - over partition c where the macro row leaves room: chains 0 and 1 west of the row, chain
       2 on its part west of the row (x = 2,684.08 to 2,752.00 um), chain 3 in the gap between
       the result log and sign buffer 0 (x = 4,429.76 to 4,449.76 um)
   * - APB ports, ``res_`` ports, ``clk_apb``, ``rst_apb_n``, ``scan_en``, ``test_mode``, and
       scan bits 24 to 26
     - north
     - west of the macro row over the fenced units, from x = 20 um to 20 um short of the row
       (2,752.00 um)

Pins of both levels are on Metal2 and Metal4 on the north and south edges. Since Release 2.0
the floorplan takes every signal pin from a table of Release 1.1's final layout
(``flow/fpv_chain/pins.txt`` and ``flow/fpv_top/pins.txt``), which the rules above placed, so that
a new synthesis cannot move a pin that the top or the chip connects to. Only the top's two resets
are placed by their rows above. ``make pins`` fails on any pin of a routed level that differs from
its table.

Power grid
----------

Partitions route signals on Metal1 to Metal5. Their grid has Metal1 rails, vertical TopMetal1
straps that are the partition's supply pins, and Metal5 straps (2 um at 12 um) over the banks
that cross the banks' vertical Metal4 supply pins and join the TopMetal1 straps. The TopMetal1
straps are 4 um wide at a pitch of 74.3 um from x = 20 um. The 18 straps end 19.94 um short of
the east edge. The pitch of 75.6 um used in Release 1.0.1 would put the eighteenth strap past the
core of the narrower partition.

The top has Metal1 rails and vertical TopMetal1 straps in its own area, with one TopMetal1 pair
down each channel and side margin at the channels' new places. Horizontal TopMetal2 pairs (4 um
lines, 2 um apart, at a pitch of 51.6 um) run east to west across the strip, cross each
partition's TopMetal1 straps whatever their pitch and offset, and are the top's supply pins.
Metal5 straps (2 um at 24 um) cross the top macros' Metal4 supply pins. The kit's rule TM2.bR asks
5 um between TopMetal2 lines wider than 5 um that run side by side for over 50 um, in straps and
rings alike. The top's 4 um lines stay below that width.

The static drop budget of 3% per rail is shared out as 1.5% to each level, because the drops of the
two levels add, and each level must stay within its share. Each level is analysed with the supply
held ideal over its own supply pins, the top over the whole length of its TopMetal2 straps and the
partition over its TopMetal1 straps. The drop of the chip's grid up to those straps is not part of
either figure.

Antennas at the pins
--------------------

The partition's abstract carries antenna areas for its own side of each pin (gate area on
inputs, diffusion area on outputs, and the partition's metal), so the top's router and antenna
check see the gates that a wire into a partition pin ends on. Before global routing the top also
places an ``sg13g2_antennanp`` diode beside each input pin of the partitions and beside each gate
input that a partition output drives. Both levels then repair the remaining antenna faults with
diodes on the final global routes and again after the ECO's routing, and their final check
counts none.

A net lifted over both sign buffers runs about 873 um of Metal5 (2 x 416.64 + 40 um) with no
cell site beneath it, where a repair cannot insert a diode (finding O3 of the Release 1.1
outline review). The top's route stage therefore places a diode beside each sink of every net
whose global route crosses a macro on Metal5 or above, before its antenna repair. Its ECO also
places a diode beside every gate that a signal input port drives, because a port brings no
diffusion into the block and the wire from the pin is guarded by diodes alone. The kit's
antenna deck, in a stricter form that credits only diodes, is run on the routed top's GDS by
``make signoff`` (see the README for its result).


Clocking
========

``clk_core`` enters at the north edge at the strip's centre, over the east end of the west fence. The clock
tree stage builds its tree, and that of ``clk_apb``, from buffers of drive 2 and up, at most 8
loads each. The partitions' ``clk_core`` pins are sinks of the tree whose insertion delay comes
from the partition's timing view, so that the top's registers are balanced against the
partitions'. All core registers of the block must lie within a skew of 0.8 ns, because the sign
broadcast lands in all four partitions in the same cycle. Inside the routed partition
``clk_core`` reaches the registers between 1.05 and 1.34 ns and ``clk_rx`` between 0.33 and
0.38 ns at the slow corner (run ``chain-route-b``).

``clk_rx`` enters at the south edge midway between the partitions' ``clk_rx`` pins. Its tree is
a line of ``sg13g2_buf_16`` buffers in the south margin, in which each half of the sinks is
reached through a repeater halfway from the root to the half's centre and a buffer at that
centre, which drives the half's two pins, so that the four branches match in wire
length and buffer count. ``clk_apb`` enters west of the macro row and reaches the APB side of the
bridge only.

Macro clock pins are taken off the tree and hung on a tree net about 0.5 ns ahead of the
registers that capture their reads. That early clock pays for the long read path and for the
macros' input hold of up to 1.05 ns at the slow corner. In the routed partition the banks' clock
pins lead their read registers by 0.54 and 0.56 ns (run ``chain-route-b``). Clock trees use no
drive-1 buffers or inverters.

Across the hierarchy of the frozen design, ``clk_core`` reaches its 22,502 registers between
1.875 and 2.199 ns after the port at the slow corner, a skew of 0.324 ns, and 0.183 ns at the fast
corner (``make flat`` on runs ``chain-route-d`` and ``top-route-c``). The runs named in this
section were made on the outline of Release 1.0.1 unless said otherwise. On the outline of
Release 1.1 (run ``release-1.1``) the registers lie between 1.937 and 2.334 ns at the slow corner,
a skew of 0.397 ns, and 0.154 ns at the fast corner.

Clock-path transition
---------------------

Every SDC limits the transition on clock paths to 0.35 ns (``set_max_transition -clock_path``).
The SRAM macros' timing tables have points at 0.35 and 0.60 ns of clock transition, so the limit
keeps every memory clock pin within the first point. The trees are built for 0.1 ns at the
registers, because the tree builder otherwise aims its leaves at the SDC's limit, which raised the
core clock's skew across the hierarchy from 0.32 to 0.79 ns at the slow corner. A memory clock
pin more than 100 um from its tap gets its own ``sg13g2_buf_8`` at the tap, since a 410 um tap
wire gave the result log's clock pin 0.46 ns of transition.

Flat timing (``make flat``) reads the transition at every pin of the clock trees (buffers, gates,
memory and register clock pins) at each corner and mode, and fails where one is over the SDC's
limit. In run ``closure-f`` the worst is 0.247 ns at the slow corner and 0.133 ns at the fast
corner, and in run ``release-1.1`` 0.230 ns at the slow corner.


Sizes and margins
=================

Cells and outline
-----------------

The partition synthesized to 29,391 cells at TAPS = 104 in the trial, and to 29,548 cells as
frozen (run ``chain-route-d``). It holds two macros. The top was planned at about 18,000 cells
and five macros, and synthesizes to 11,480 cells as frozen (run ``top-route-c``). As frozen, the
whole block places 153,732 cells, four partitions of 34,124 and a top of 17,236.

The outline is derived from the die. The die must stay within 6.35 mm2, with an aspect ratio within
1% of 4.5 to 1. Four partitions, three 25 um channels and two 20 um margins make its width, and the
20 um south margin, the partition and the top region make its height. The partition keeps about the
core area of Release 1.0.1, so that the same cells fill about 60% of it, and stays within the
partition's area goal of 1,222,100 um2. The site is 0.48 by 3.78 um. The partition's rows start at
y = 3.78 um, one row above its edge, and its core margin is 2.88 um on the other three sides. The
top's core has a margin of 3.78 um at the south, 1.38 um at the north
and 2.88 um at the west and east, and rows of 3.78 um.

=======================================================  ==========================================
Item                                                     Value
=======================================================  ==========================================
die width at 6.35 mm2 and 4.5 to 1                       at most sqrt(6,350,000 x 4.5) = 5,345.5 um
partition width, (5,345.5 - 3 x 25 - 2 x 20) / 4         at most 1,307.6 um
partition core, 2,711 sites by 245 rows                  1,301.28 x 926.10 um, 1,205,115 um2
partition outline, core and its margins                  1,307.04 x 932.76 um, 1,219,154 um2
two CIR banks, 2 x 784.48 x 118.78 um                    186,361 um2
core free of macros                                      1,018,754 um2
die width, 4 x 1,307.04 + 3 x 25 + 2 x 20                5,343.16 um
top's core, 313 rows                                     y = 3.78 to 1,186.92 um
die height, 3.78 + 313 x 3.78 + 1.38                     1,188.30 um
top region, 1,188.30 - 20 - 932.76                       235.54 um
die area, 5,343.16 x 1,188.30                            6,349,277 um2, 0.01% under 6.35 mm2 and
                                                         9.3% under 7 mm2
aspect ratio, 5,343.16 / 1,188.30                        4.4965 to 1, 0.08% under 4.5
=======================================================  ==========================================

The partition has 245 rows because 246 rows would give an outline of 1,307.04 x 936.54 um
(1,224,096 um2), over the area goal. The site count is set by the top's rows. At 2,712 sites the
die would be 5,345.08 um wide, and 6.35 mm2 would then allow 1,188.01 um of height. That holds
only 312 rows of the top's core and leaves a band of 34.6 um between halos under the sign
buffers. At 2,711 sites, 6.35 mm2 allows 1,188.44 um, and 313 rows fit, which gives the 38.42 um
band of the Floorplan section.

Release 1.0.1 used a partition of 1,337 by 914 um with a core of 2,773 sites by 240 rows
(1,331.04 x 907.20 um, 1,207,519 um2) and a free core of 1,021,158 um2. The new partition is
29.96 um narrower and 18.76 um taller, and its core is 0.2% smaller. The cell area of run
``outline-plan`` after clock tree and repair (612,874 um2, run record Partition outline) fills
60.16% of the new free core, against 60.02% of the earlier one. The routed partition of
``closure-f`` filled 61.09% of the earlier free core, and the same cells would fill about 0.2%
more of the new one (61.2%). This is an estimate from the earlier layout, and the floorplan check
holds the layout on this outline to the 60% target.

The tallest top macro (the 512x32, 191.34 um) leaves a band of 42.82 um above the partitions
under the sign buffers, and the 256-word macros (118.78 um) leave 115.38 um. In Release 1.0.1 the
band was 84 um and 157 um. The macro row is 784.48 + 4 x 416.64 + 3 x 20 + 40 = 2,551.04 um long
with its gaps. It ends at the east edge of chain 3, which leaves 2,772 um of the strip west of it.

Margins and halos
-----------------

=============================================  =======  ===================================================
Margin                                         Size     What it holds, or why
=============================================  =======  ===================================================
south margin of the strip                      20 um    the top's sample port buffers and the ``clk_rx``
                                                        tree, with room for the partitions' south pins
west and east margins of the strip             20 um    one TopMetal1 supply pair (10 um), and the north
                                                        pins stay 20 um from the corners
channels between partitions                    25 um    the specification's limit, holding one TopMetal1
                                                        supply pair
partition core margin, south                   3.78 um  one row, where the rows start
partition core margin, west, east and north    2.88 um  six site widths, as in Release 1.0.1
top's core margin, south                       3.78 um  one row
top's core margin, north                       1.38 um  as in Release 1.0.1, with the core between the
                                                        two exactly 313 rows
top's core margin, west and east               2.88 um  six site widths, as in Release 1.0.1
band under the sign buffers                    38.42    between the halos, for the partitions' north
                                               um       buses, the sign path and the read registers, with
                                                        Metal5 over the buffers for the rest (see Floorplan)
partition halo at the top                      2 um     keeps the top's cells and rows off the partition
                                                        edges
macro halo at the top                          2.4 um   at 1.2 um the top's cells left 1.8 um of P-well
                                                        between N-wells along the macros (NW.b1, run
                                                        ``top-route-b``)
bank halo in the partition                     5 um     keeps the partition's cells and rows off the banks
read-register strip, top and partition         20, 30   each read is captured at the macro pins with no
                                               um       logic between (see Macro read path)
gap between the west fence and the macro row   100 um   the fence's buses turn into the band there, and a
                                                        global route without it overflowed at the fence's
                                                        mouth (run ``top-route-a``)
west fence below the band's top                none     the fence is about twice as wide as in Release
                                                        1.0.1, where it reached 30 um down into the band
                                                        because its cells filled 86% of it
rows narrower than 30 um at the top            none     dropped, so channels and margins stay plain
=============================================  =======  ===================================================

Verdict latency
---------------

The budget runs from the word of segment 3's last pulse at the ``rx`` port to ``res_valid``.
The table gives core cycles at both periods of the core clock. Only the step paced by ``clk_rx``
changes with the period.

========================================================  ==========  ==========
Step                                                      7.8125 ns   6.25 ns
========================================================  ==========  ==========
FIFO write, pointer synchronizer and pop                  about 5     about 5
26 words to the dump start at the ``clk_rx`` rate          27          34
first dump cycle                                          1           1
first dump cycle to beat 0 of the report (REPORT_DELAY)   224         224
report register in the band, beats 1 and 2                3           3
group window                                              32          32
evaluation, verdict and result queue to ``res_valid``     24          24
total                                                     about 316   about 323
========================================================  ==========  ==========

The requirement is 600 cycles. The testbench run ``workload`` measures 314 cycles for its worst
round at 7.8125 ns and 321 cycles at 6.25 ns (``FIGURE verdict_latency_cycles``), which is
2.006 us at 160 MHz against 2.453 us at 128 MHz. The table reads add no cycle, because the
checker loads each read's address into the pin registers one step ahead (see Checks).
REPORT_DELAY holds the dump of 52 cycles, the search of 52 reads with its threshold steps and four
CORDIC phases of at most 16 cycles each.

Throughput
----------

Each chain takes one word per core cycle. With ``clk_rx`` at the core's rate the testbench run
``fullrate`` measures 1.0 words per cycle over whole rounds (``FIGURE words_per_cycle``), with
every round matching the model and no overflow.

Segment spacing
---------------

The dumps of one chain are at least 128L + 128 words apart, which is 256 words at L = 1 and so
at least 256 core cycles. The report of a segment ends 227 cycles after its first dump cycle, so
it is sent before the next dump begins, and the search does not meet the next dump in a bank.
The same figure puts the last report of a round ahead of the next round's first dump, which
starts at least 104 + 152 = 256 words after the last dump start.

Sign path
---------

The requirement allows a sign to reach the partitions at most seven cycles after its buffer read.
It arrives at edge 5, which leaves two cycles. The spine register (edge 4, the streamer's
``sq_`` output registers) is held in a small region at the band's south edge, midway between the
sign queue pins of chain 0 and those of chain 3, at x = 3,030.86 um in the layout. Its legs to
chain 0 and chain 3 are then equal at about 2.0 mm. The bit-select leg (edge 3), from the capture registers
at the sign buffers' pins to the spine register, is about 1.4 to 2.3 mm long and must fit in one
cycle. The queue level registers (edge 7) are placed by timing. The partition port budgets below
leave the top 4.5 ns on its side of the north pins, which covers about 2.7 mm of buffered wire.

Queue threshold
---------------

The streamer decides on a push in the cycle before edge 1 of the sign path, at least one cycle
after the read of the sign's word. The sign reaches the partition's input register at edge 5 and
is written to the queue at edge 6, where the queue's level register counts it. The top registers
the level at edge 7, so the streamer first sees a push in the cycle after edge 7, seven cycles
after it decided on it. When the streamer sees 23, the pushes of the six cycles before are not yet
counted, and it makes one more. A queue then holds at most 23 + 7 = 30 entries, 2 below its 32, and
no push finds a queue full. Queues that take no signs stop at exactly 30. A queue that begins
with a mark then holds the mark and 29 entries behind it. With one sign taken per two words and up
to one pushed per cycle, the queue stays near the threshold during a round.

====================================================  ======
Figure                                                Value
====================================================  ======
cycles from the push decision to the queue write      6
cycles from the push decision to the level it sees    7
threshold, pushes while every level is below          24
bound, 23 + 7                                         30
entries behind a mark in a held queue, at most        29
====================================================  ======

The word is read ahead to keep this round trip. A streamer that read each word in the cycle of
its first sign's push would see the level one cycle later, eight cycles after the decision, and
would need a threshold of 23 for the same bound.

FIFO depth
----------

A word waits in the FIFO only for the pointer synchronizers, about five words, because the read
side pops in each core cycle and the core clock is faster than ``clk_rx``. The eight entries
leave three spare, which also covers ``clk_rx`` at the core's rate.

Macro read path
---------------

The 512x32 sign buffers read in 6.4 ns at the slow corner, more than the 6.25 - 0.23 = 6.02 ns
that one core cycle leaves after the setup uncertainty, so their read takes two cycles. The
capture register loads only on the second edge after the read (see Sign streamer), and the buffer
is not accessed on the edge between, so the macro's output holds the read word from the end of
its read until that edge. The constraints therefore give the path from the sign buffers' clock
pins to their capture registers a multicycle of 2 for setup and 1 for hold, which keeps the hold
check at the edge of the read. ``make multicycle-proof`` proves that enable sequence from reset.

==============  =========  ======  ===================================
Macro           Read, ns   Cycles  Left before the 0.5 ns early clock
==============  =========  ======  ===================================
512x32 sign     6.4        2       2 x 6.25 - 0.23 - 6.4 = 5.87 ns
256x32, 256x64  5.2        1       6.25 - 0.23 - 5.2 = 0.82 ns
==============  =========  ======  ===================================

The margin covers the capture register's setup, its enable and the derate. These figures rest on
the kit's macro timing model.

Scan
----

Five chains of 1,500 flops give 7,500 places on ``clk_core`` in each partition, against 3,744
accumulator flops at TAPS = 104 and the control logic. The top's two ``clk_core`` chains give
3,000. The chains are stitched by location, and each ends at the register nearest its
``scan_out`` pin, so that the last hop to the top's ``scan_out`` port is short in functional
mode. In the Release 3.0 layout each partition's ``clk_core`` chains end 9.8 to 29.3 um from
their pins. Its ``clk_rx`` chain ends 780 um from its pin, because no ``clk_rx`` register lies
near the north pins. The chains as placed in the Release 3.0 layouts (runs ``g30-chain-b`` and
``g30-top-e``) are these.

=========  ========  ======  ========================
Level      Clock     Chains  Flops in each
=========  ========  ======  ========================
fpv_chain  clk_core  5       986, 986, 986, 986, 980
fpv_chain  clk_rx    1       429
fpv_top    clk_core  2       1,463, 1,461
fpv_top    clk_apb   1       96
=========  ========  ======  ========================

The top's ``clk_core`` chains leave 37 and 39 places, so a change that adds more than about 76
core flops to the top needs a third chain and a scan port.

Partition port budgets
----------------------

The partition's budgets are cut from the top's. In both modes they count from the partition's
mean clock arrival at its registers, because shift uses the functional clock trees. The table
gives the least and the largest delay outside the partition.

===========================================  ========  =====  ===============  ===============
Ports                                        Clock     Mode   Input delay      Output delay
===========================================  ========  =====  ===============  ===============
``rx_data``, ``rx_valid``, ``rx_sts_start``  clk_rx    func   -0.5 to 3.0 ns
``sq_`` inputs, ``rb_req``, ``rb_addr``      clk_core  func   0 to 4.5 ns
``sq_level``, ``rpt_`` and ``rb_`` outputs   clk_core  func                    0 to 4.5 ns
``scan_out`` bits 0 to 4                     clk_core  func                    0 to 4.5 ns
``scan_out`` bit 5                           clk_rx    func                    0 to 4.5 ns
``scan_in``                                  none      func   held at 0
north interface, both directions             clk_core  shift  0 to 12 ns       0 to 12 ns
``scan_in`` and ``scan_out`` bits 0 to 4     clk_core  shift  -1.2 to 12 ns    0 to 12 ns
samples, ``scan_in`` and ``scan_out`` bit 5  clk_rx    shift  -0.5 to 12 ns    0 to 12 ns
===========================================  ========  =====  ===============  ===============

Samples enter the top 2.8 ns after ``clk_rx`` and reach the south pins through a port buffer and
about 20 um of wire, so the partition takes them at 3.0 ns. The top has no ``clk_rx`` register of
its own and times the samples from its port. At the fast corner, where hold binds, the top's
``clk_rx`` tree reaches the partition's clock pin 0.25 ns after the port, and the partition's own
tree adds about 0.2 ns up to its mean register. A sample can therefore arrive 0.45 ns ahead of
that register's clock, and the partition takes it as early as -0.5 ns. Its hold repair pads each
sample input once, inside the partition.

The ``sq_``, ``rb_`` and ``rpt_`` ports join registers in the top's band to registers just inside
the north edge. Of the 6.25 ns period less 0.23 ns of uncertainty, 6.02 ns, the top keeps 4.5 ns
on each side of the north pins for the 0.8 ns of core-clock skew, a clock-to-output and up to half
the strip of buffered wire. That leaves the partition 1.52 ns from pin to register and from
register to pin. At 7.8125 ns the same split leaves the partition 3.08 ns. Hold counts from
0 ns at the north pins, and the top repairs any early skew beyond its own clock-to-output.

The scan inputs are held at 0 in functional mode, where every flop takes its data input, so they
are not timed there. Timing them would charge their shift-mode hold delay to a setup check of a
path that is never used. In shift mode the top gives its scan ports 10 ns each way and reaches
the partition's north pins through up to 2 ns of wire, so the partition takes 12 ns. The scan
inputs come straight from the top's pins, which they reach at about the time the clock edge
enters the top. At the fast corner the top's ``clk_core`` tree takes 0.5 ns to the partition's
clock pin and the partition's own tree 0.6 ns to its mean register, so scan inputs 0 to 4 can
arrive 1.1 ns ahead of that register's clock (minimum -1.2 ns). Scan input 5 shares the samples'
``clk_rx`` minimum of -0.5 ns.

The assertion of ``rst_core_n`` and ``rst_rx_n`` is bounded at 3.0 ns from the partition's pin in
functional mode, half of the top's 6.0 ns from its port, and at 20 ns in shift mode. Their
release is timed after the synchronizers (see Timing exceptions).


ECOs and spare cells
====================

Each level carries a set of spare cells, so that a late fix can be made in the metal layers alone.
The spares stand in groups on a regular grid over the standard-cell area, with their inputs tied
low and their outputs open. The placement stage creates them after its first global placement,
abutted in one row at each grid point and fixed there (status FIRM), so the other cells are
placed and legalized around them. The gates and the tie cells are marked dont_touch, which keeps
every repair from removing, resizing or using them. Spares count in every area, cell and
utilization figure of the flow and of the checks. The hold-cell figure of ``make targets`` counts
the spare delay cells too (16 at each level, 232 um2).

Spare set
---------

A group holds the gates of the table's first nine rows (two inverters, two NAND2 and one of each
other), three ``sg13g2_tielo`` cells for their inputs (at most 8 loads each, the cells' fanout
limit), and in every other group a scan register with an ``sg13g2_tiehi`` for its reset. The count
columns give the cells of each level. The reach columns give the largest Manhattan distance from
any point of the cell rows, outside hard placement blockages, to the centre of the nearest spare of
that cell. The floorplan check reads this table.

========================  ===============  ====================  =========  ==============
Cell                      Partition count  Partition reach (um)  Top count  Top reach (um)
========================  ===============  ====================  =========  ==============
``sg13g2_inv_2``          32               320                   32         1,350
``sg13g2_nand2_1``        32               320                   32         1,350
``sg13g2_nor2_1``         16               320                   16         1,350
``sg13g2_and2_1``         16               320                   16         1,350
``sg13g2_or2_1``          16               320                   16         1,350
``sg13g2_a21o_1``         16               320                   16         1,350
``sg13g2_mux2_1``         16               320                   16         1,350
``sg13g2_buf_2``          16               320                   16         1,350
``sg13g2_dlygate4sd2_1``  16               320                   16         1,350
``sg13g2_sdfrbpq_1``      8                530                   7          1,950
``sg13g2_tielo``          48               -                     48         -
``sg13g2_tiehi``          8                -                     7          -
========================  ===============  ====================  =========  ==============

The metal-only change of Release 2.1 (section Metal-only change) used five spares of group 15 in
Release 2.0's partition layout: one ``sg13g2_sdfrbpq_1``, one ``sg13g2_inv_2``, one
``sg13g2_nor2_1``, one ``sg13g2_and2_1`` and one ``sg13g2_a21o_1``. Release 3.0 holds that fix in
its RTL and is laid out afresh, so every spare of both levels is unused again. A spare that a
later change uses stays in place and still counts in the table above.

Grid
----

A group is placed at the centre of each cell of a grid. A centre that falls in a macro's halo, a
read-register strip, the spine register's region or a hard placement blockage moves to the
nearest free place in the rows, and the placement stage lists each group's grid point and place in
``spare_cells.txt`` of its build folder.

=========  =====================================  ================  =================  =========
Level      Area, um                               Columns by rows   Pitch, um          Registers
=========  =====================================  ================  =================  =========
Partition  core, 2.88 to 1,304.16 by 3.78 to      4 by 4            325.32 by 231.53   alternate
           929.88
Top        west of the macro row, 2.88 to         5 by 2            553.34 by 96.87    alternate
           2,769.60 by 993.18 to 1,186.92
Top        band under the macro row, 2,769.60     4 by 1            642.60 by 38.42    alternate
           to 5,340.00 by 954.76 to 993.18
Top        south margin, 2.88 to 5,340.00 by      2 by 1            2,668.56 by 14.22  none
           3.78 to 18.00
=========  =====================================  ================  =================  =========

Spare registers are clocked by ``clk_core``. The south margin of the top holds only port buffers
and the ``clk_rx`` tree, which ``clk_core`` does not reach, so its groups hold no register. West of
the macro row the grid starts at the fence's south edge, so no group sits in the band where the
partitions' north buses turn into the fence. In the
partition the four groups next to the banks move out of the banks' read-register strips, by up to
43 um.

Size
----

A group's gates and ties take 130.63 um2, and a register with its tie adds 70.76 um2. The
partition's free core (core less the CIR banks) is 1,018,754 um2. The floorplan check allows a
utilization of up to 62%, and Release 1.2 ended at 61.58%, so about 4,300 um2 remained. A quarter
of a point of utilization (2,547 um2) sets the size: 16 groups and 8 registers take
16 x 130.63 + 8 x 70.76 = 2,656 um2, or 0.26 points. The top is sized the same way from its own
free area. Its core of 5,337.12 by 1,183.14 um (6,314,560 um2) less the four partitions and the
five macros (5,228,216 um2) leaves 1,086,344 um2, of which a quarter of a point is 2,716 um2. Its
16 groups and 7 registers take 2,585 um2, or 0.24 points. The floorplan check holds the placed
partition within 2 points of its placed target. The routed figure follows the repairs; the
partition of the layouts of record routes at 61.82% (run ``so44``). A grid row of groups is 0.07
points, so the set is kept whole and the routed figure is reported against this section's 62%.

The reach of a regular grid is half a pitch in each direction from its farthest corner, 162.7 +
115.8 = 278.4 um in the partition. Half a group's width (about 27 um) and the groups that moved
add to that, which gives the partition's limit of 320 um for a gate. A register sits in every
other group, so the nearest one can be one pitch further away (231.5 um), which gives 530 um. At
the top, the south margin has the longest pitch and sets the limit for a gate: half its pitch and
half its height (1,334.3 + 7.1 um) with the group's offset give 1,350 um. The top's registers sit
in the north grids only, and the margin's east end lies 964 um across and 968 um up from the
nearest one, which gives 1,950 um. In the top's north region alone, every point lies within about
550 um of each kind of gate.

Metal-only change
-----------------

A metal-only change keeps every base layer up to and including the contacts. The cells, their
places and the tie cells stay, and only wires and vias from Metal1 up are changed. To use spares
for a fix:

#. Pick the nearest unused spare of each cell that the fix needs. The floorplan check prints how
   many spares of each cell are still unused: a gate while no output has a load, and a register
   while its ``D`` is on a tie net.
#. Clear dont_touch on each spare that you use and on each tie net that you cut from it. The
   database refuses to connect or disconnect a pin of a dont_touch cell or net. Set it again on
   the tie nets once the change is made.
#. For a gate, cut each input that the fix uses from its tie net and wire it to its new driver,
   then wire the output to its new loads. Inputs that the fix does not use stay tied. A tie cell
   may be left with no load.
#. For a register, rewire only ``D`` (from its tie to the new logic), ``RESET_B`` (from its
   ``sg13g2_tiehi`` to the reset of its clock domain, ``rst_core_n`` after its synchronizer) and
   ``Q`` (add the new load). ``CLK`` stays on its leaf of the clock tree, ``SCE`` on its leaf of the
   scan-enable tree, and ``SCD`` and ``Q`` keep their places in the chain. The chain's order, its
   list and its shift hold are then unchanged, and the enable tree keeps its loads.
#. Write the change as an ECO script on the routed database with the ECO procedures of the flow
   (incremental global route, the changed nets' wires removed and routed again, detailed route).
   Keep the base layers under a ``[frozen]`` table in the ECO's sign-off configuration.
#. Run the floorplan check, ``make scan``, ``make audit`` and sign-off on the changed layout. The
   floorplan check still finds the whole set, because a used spare keeps its name, and the scan
   check still finds every register on its chain.

Timing exceptions
=================

Both levels have one SDC for each mode (``func`` and ``shift``), with 5% derates early and late on
cells and nets, the specification's uncertainties (0.23 ns setup, 0.05 ns hold) and every input
driven by ``sg13g2_buf_4`` with 20 fF on every output. One multicycle path is set, on the sign
buffer reads, and a proof covers it. No false path lies inside one clock. Every exception is
listed below with its reason.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Level and mode
     - Exception
     - Reason
   * - both, func
     - ``scan_en`` and ``test_mode`` held at 0 by case analysis
     - Scan is off. The scan multiplexers select data, the clock gates follow their enables and
       the reset synchronizers are in use.
   * - both, func
     - ``scan_in`` held at 0 by case analysis
     - Every flop takes its data input, so a scan input reaches no capture. Its shift-mode hold
       delay would otherwise count against a functional setup check.
   * - both, shift
     - ``scan_en`` and ``test_mode`` held at 1 by case analysis
     - Every flop takes its scan input, every clock gate is open and the reset synchronizers
       pass the raw resets.
   * - top, func
     - ``set_multicycle_path -setup 2`` and ``-hold 1`` from the two sign buffer macros to the
       streamer's capture registers (``u_streamer.capture0*`` and ``u_streamer.capture1*``)
     - The 512x32 read takes 6.4 ns at the slow corner, more than one core period. A capture
       register loads only on the second edge after its buffer's read, and the buffer has no
       access on the edge between, which ``make multicycle-proof`` proves from reset (section
       Macro read path). The hold check stays on the edge of the read.
   * - top, shift
     - ``sts_``, ``res_ready``, ``rxN_`` and APB inputs held at 0 by case analysis
     - The tester holds every functional input steady while it shifts, and no flop takes its
       data input then.
   * - partition, both
     - ``clk_rx`` to ``clk_core`` and back: ``set_max_delay 6.0 -ignore_clock_latency`` and
       ``set_false_path -hold``
     - The clocks are asynchronous. The sample FIFO's Gray pointers and the words they qualify
       are bounded below one period of either clock, so that the bits of a pointer land within
       one sampling edge of each other and a word settles before its pointer is seen. Hold has no
       meaning across.
   * - top, both
     - ``clk_apb`` to ``clk_core`` and back: ``set_max_delay 6.0 -ignore_clock_latency`` and
       ``set_false_path -hold``
     - The clocks are asynchronous. The bridge's toggles cross through 2-flop synchronizers, and
       the address, data and direction words they qualify are held until the toggle has passed
       both stages. 6.0 ns keeps each path under one core period.
   * - top, func
     - ``set_max_delay 6.0 -ignore_clock_latency`` from ``rst_core_n``, ``rst_rx_n`` and
       ``rst_apb_n``, and ``set_false_path -hold`` from them
     - The resets assert asynchronously and reach only synchronizers, here and in the partitions:
       reset synchronizers, and the two-flop synchronizers that clear the sample FIFO's read side
       and the APB bridge's core side at a clock edge. Their release is timed at the synchronizers' outputs. Each partition takes
       3.0 ns of the bound behind its pin.
   * - partition, func
     - ``set_max_delay 3.0 -ignore_clock_latency`` from ``rst_core_n`` and ``rst_rx_n``, and
       ``set_false_path -hold`` from them
     - As at the top, with the partition's half of the 6.0 ns bound.
   * - both, shift
     - ``set_max_delay 20.0 -ignore_clock_latency`` from the reset ports, and
       ``set_false_path -hold`` from them
     - In test mode the resets bypass their synchronizers and reach every flop's clear pin. The
       tester holds them released while it shifts, so only their assertion is bounded, at half
       the shift period.

The top's SDC bounds no ``clk_rx`` to ``clk_core`` path, because the only such crossing lies
inside the partitions. Flat timing (``make flat``) applies the partition's own bounds to it.


Corners and parasitics
======================

Timing is checked at three corners. Setup binds at the slow corner and hold at the fast one, and
sign-off checks both at every corner and in both modes.

=========  ====================  ===============  ==============  ===================
Corner     Name                  Cells            SRAM macros     Extraction
=========  ====================  ===============  ==============  ===================
slow       ``slow_1p08V_125C``   1.08 V, 125 C    1.08 V, 125 C   maximum RC
typical    ``typ_1p20V_25C``     1.20 V, 25 C     1.20 V, 25 C    nominal RC
fast       ``fast_1p32V_m40C``   1.32 V, -40 C    1.32 V, -55 C   minimum RC
=========  ====================  ===============  ==============  ===================

The kit characterizes the SRAM macros at -55 C for the fast corner, and that view stands in for
-40 C. Every macro has its own view at each corner, so no figure here rests on a typical-only
model. The top's own timing, in the flow and in its sign-off run, reads each partition through
the partition's timing view, an abstract whose arcs are the worst over each pin's paths. Those
figures are estimates. Flat timing (``make flat``) reads both routed netlists with each
partition's parasitics under its instance and gives the block's figures without the abstract.

The flow extracts each routed level once for each corner, with the platform's extraction rules
(the ones sign-off reads) and the open timer's extractor, and scales the result to the corner's
RC. The factors come from the kit's own maximum, nominal and minimum extraction rules, which on the
routed partition give 11.7% more and 12.2% less total wire capacitance than nominal, and 9.7% more
and less resistance.

========  ===========  ============
Corner    Capacitance  Resistance
========  ===========  ============
slow      x 1.12       x 1.10
typical   x 1.00       x 1.00
fast      x 0.88       x 0.90
========  ===========  ============

The final stage's timing, the partition's timing views, the resolved constraints, flat timing and
the hand-off read these files, each at its own corner. Sign-off extracts the layout again and
scales capacitance alone, so the flow's resistance is a little more pessimistic than sign-off's
at the slow and the fast corner. The flow's repair stages before the final one still time the
routed wires with the router's own extraction at nominal RC.

Each level's timing view is written from its final layout, one corner a session, with the
corner's extraction and the functional constraints without port drivers. The writer indexes each
output table by the driver's whole load, the block's own wire included, so the model stage
rewrites the view. Each output table is indexed by the load outside the block, and output pins
carry no capacitance, so a timer reads the same delay whether or not it adds an output pin's
capacitance to the net. Each clock pin's minimum pulse width takes the clock reconvergence
credit that sign-off takes. Reset pins carry no check, because every reset reaches only
synchronizers, and the integration notes give the bound that stands in for it (section Clocks
and resets). ``make model-check`` times each level's layout in the open timer at the slow, typical
and fast corner and fails when any arc of the view (setup, hold, clock to output, insertion delay,
minimum pulse width, minimum period) differs from the layout by more than 2% of its clock's
period, stands on one side only, or when a reset pin carries a check.


Targets
=======

The targets hold at the slow corner (1.08 V, 125 C), and hold is met at the fast corner as well.
No target is relaxed. The README gives the measured figure of each against its limit.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Target
     - Limit
     - Checked by
   * - core clock
     - 6.25 ns (160 MHz), and 7.8125 ns (128 MHz) for the 128 MHz grade on the same layout
     - sign-off of each level at 6.25 ns, ``make flat``
   * - setup and hold uncertainty
     - 0.23 ns and 0.05 ns
     - the SDC of every mode, read by sign-off
   * - input delay at the block's ports
     - samples 2.8 ns, ``sts_`` and ``res_ready`` 3.5 ns, APB 12.5 ns
     - sign-off of the top
   * - output delay at the block's ports
     - ``res_`` and ``sts_ready`` 3.9 ns, APB 14 ns
     - sign-off of the top
   * - verdict latency
     - 600 core cycles
     - testbench run ``workload`` (``FIGURE verdict_latency_cycles``)
   * - throughput
     - one word per core cycle and chain (0.99 in the sign-off goal)
     - testbench run ``fullrate`` (``FIGURE words_per_cycle``)
   * - partition utilization
     - 60% of the core less the CIR banks
     - floorplan check
   * - plain top channels
     - 25 um at most
     - ``make targets`` (channels)
   * - strip area
     - 7 mm2, and the outline's goal of 6.35 mm2 at 4.5 to 1 within 1% (partition
       1,222,100 um2)
     - ``make targets`` (channels), sign-off goal ``die_area_um2`` of each level
   * - core-clock skew over partitions and top
     - 0.8 ns
     - ``make targets`` (skew, from ``make flat``)
   * - hold cells
     - 2% of each level's cell area, ``sg13g2_dlygate4sd2_1`` only
     - ``make targets`` (hold)
   * - static IR drop
     - 3% per rail, 1.5% to each level
     - sign-off of each level, ``make targets`` (ir)
   * - TopMetal2 spacing beside lines wider than 5 um
     - 5 um over runs longer than 50 um
     - ``make targets`` (topmetal2)
   * - scan chains
     - 1,500 flops, one clock and one edge each
     - ``make targets`` (chains), ``make scan``
   * - cells
     - partition about 29,000, top about 18,000
     - the run records of synthesis and layout

The locked sign-off limits give 58,000 cells for the partition and 36,000 for the top. These are
ceilings at twice each level's estimate, because synthesis settings alone can move a count by
about half. They are not the planned sizes, which stay the figures above.
