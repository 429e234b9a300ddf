===========================
Suita-FPV integration notes
===========================

Suita-FPV is delivered as one hard block, a strip of 5,343.16 by 1,188.30 um (6.349 mm2) on IHP
SG13G2. It holds four placed copies of the chain partition ``fpv_chain``, the top's logic and 13
SRAM macros. Release 3.0 runs the core clock at 160 MHz, and the same layout serves a 128 MHz
grade (section Changes in Release 3.0). It is a new layout of both levels in the outline of
Releases 2.0 and 2.1, with the same pins but twelve ``scan_out`` ports. The pins and scan chains
in these notes are those of Release 3.0. The places of the partitions, macros and supply straps,
the pin counts and the other figures are read from the final layout of run ``release-2.0``, or
name the run that they come from. Release 2.0 is a new layout of both levels in the outline of
Release 1.1, with two reset pins moved (section Changes in Release 2.0), and Release 2.1 changed
only the partition's metal layers (section Changes in Release 2.1).


Placement
=========

Place the block in R0, with its south edge facing the receiver front end and its north edge
facing the MCU and security subsystem. Inside the block the four partitions sit in a row at
y = 20 um with 25 um channels between them, and the five macros of the top sit in one row along
the north edge with their pins facing south and their tops at y = 1,186.92 um. Every one of them
is placed in R0.

=======================================  ==========================  ==================  =================
Instance                                 Contents                    Lower left, um      Size, um
=======================================  ==========================  ==================  =================
``u_chain0``                             partition of chain 0        20.00, 20.00        1,307.04 x 932.76
``u_chain1``                             partition of chain 1        1,352.04, 20.00     1,307.04 x 932.76
``u_chain2``                             partition of chain 2        2,684.08, 20.00     1,307.04 x 932.76
``u_chain3``                             partition of chain 3        4,016.12, 20.00     1,307.04 x 932.76
``u_angle_checker.u_geo_table.u_macro``  geometry table (256x32)     2,751.84, 1,068.14  416.64 x 118.78
``u_angle_checker.u_cal_table.u_macro``  calibration table (256x32)  3,188.48, 1,068.14  416.64 x 118.78
``u_result.u_result_log.u_macro``        result log (256x64)         3,625.12, 1,068.14  784.48 x 118.78
``u_intake.u_sign_buf0.u_macro``         sign buffer 0 (512x32)      4,449.60, 995.58    416.64 x 191.34
``u_intake.u_sign_buf1.u_macro``         sign buffer 1 (512x32)      4,906.24, 995.58    416.64 x 191.34
=======================================  ==========================  ==================  =================

The places are Release 3.0's. The gap west of the first sign buffer is now 40 um, so the three
macros west of it sit about 20 um further west than in Release 2.1. The block uses every
routing layer from Metal1 to TopMetal2 over its whole outline, so route no chip-level signals over
the strip.


Pins
====

The sample ports of chain N sit on the south edge under partition N, in chain order from west to
east. ``clk_rx`` is on the south edge at x = 2,958.24 um, 0.14 um west of the midpoint of the
partitions' ``clk_rx`` pins (2,958.38 um), and ``rst_rx_n`` sits 4.80 um east of it. All other
ports are on the north edge. ``clk_core`` is at x = 2,667.36 um, 4.22 um west of the strip's centre
and above the east end of the fence that holds the top's logic west of the macro row (x = 2.88 to
2,669.60 um), and ``rst_core_n`` sits 4.80 um east of it. The ``sts_`` ports sit in the 40 um gap
between the two sign buffers. The scan pins of each partition lie over it where the macro row
leaves room. Every ``scan_out`` port of a partition's chains lies over or near that partition's
own ``scan_out`` pin, those of partition 3 in a free stretch among the ``sts_`` pins. The APB ports, the ``res_`` ports and the remaining clock, reset and test ports
sit west of the macro row. The rules that place them are given in the Suita-FPV specification,
section Pins, and the ports themselves in the Suita-FPV interface, section Top ports.

The table gives the span of each group's pin centres. Each signal pin is 0.2 um wide and 0.72 um
deep, at y = 0 to 0.72 um on the south edge and y = 1,187.58 to 1,188.30 um on the north edge.

=================================================  =====  ======================
Ports                                              Edge   x, um
=================================================  =====  ======================
``rx0_data``, ``rx0_valid``, ``rx0_sts_start``     south  831.84 to 1,099.68
``rx1_data``, ``rx1_valid``, ``rx1_sts_start``     south  2,164.32 to 2,432.16
``clk_rx``                                         south  2,958.24
``rst_rx_n``                                       south  2,963.04
``rx2_data``, ``rx2_valid``, ``rx2_sts_start``     south  3,495.84 to 3,764.64
``rx3_data``, ``rx3_valid``, ``rx3_sts_start``     south  4,828.32 to 5,096.16
``scan_in`` bits 24 to 26                          north  20.64 to 21.60
``scan_in`` and ``scan_out`` bits 0 to 5           north  897.12 to 1,302.24
``scan_en``, ``test_mode``                         north  1,253.28
``res_data``, ``res_valid``, ``res_ready``         north  1,764.96 to 2,103.84
``scan_in`` and ``scan_out`` bits 6 to 11          north  2,228.64 to 2,633.76
APB ports                                          north  2,242.08 to 2,494.56
``rst_apb_n``                                      north  2,335.20
``clk_apb``                                        north  2,359.20
``clk_core``                                       north  2,667.36
``rst_core_n``                                     north  2,672.16
``scan_out`` bits 24 to 26                         north  2,745.12 to 2,746.08
``scan_in`` bits 12 to 17                          north  2,749.92 to 2,751.84
``scan_out`` bits 12 to 17                         north  3,561.12 to 3,566.88
``scan_in`` bits 18 to 23                          north  4,447.20 to 4,449.12
``sts_`` ports                                     north  4,866.72 to 4,906.08
``scan_out`` bits 18 to 23                         north  4,884.96 to 4,887.84
=================================================  =====  ======================

Signal pins are on the two vertical pin layers, Metal2 and Metal4. The supply pins are the top's
TopMetal2 straps (see Supply). The counts below are read from the PINS section of the final DEF
of run ``release-2.0``, which holds these 447 signal pins and the two supply pins. Release 3.0
moves two of the north edge's Metal4 pins to Metal2 (section Changes in Release 3.0).

=====  ====  ======  ======  ===================================================================
Edge   Pins  Metal2  Metal4  Ports
=====  ====  ======  ======  ===================================================================
south  202   192     10      ``rxN_data``, ``rxN_valid`` and ``rxN_sts_start`` for N = 0 to 3,
                             ``clk_rx`` and ``rst_rx_n``
north  245   165     80      ``clk_core``, ``clk_apb``, ``rst_core_n``, ``rst_apb_n``, ``sts_``,
                             ``res_``, APB and scan
=====  ====  ======  ======  ===================================================================


Clocks and resets
=================

Provide three clocks with no phase relation between them. The block balances its own trees from
the clock pins, and its insertion delays are part of the timing views.

==========  ======================================  ================  ================================
Clock       Functional mode                         Shift mode        Pin
==========  ======================================  ================  ================================
clk_core    6.25 ns (160 MHz), or 7.8125 ns         40 ns (25 MHz)    north, x = 2,667.36 um
            (128 MHz) for the 128 MHz grade
clk_rx      8.012 ns (124.8 MHz)                    40 ns (25 MHz)    south, x = 2,958.24 um
clk_apb     31.25 ns (32 MHz)                       40 ns (25 MHz)    north, x = 2,359.20 um
==========  ======================================  ================  ================================

The resets ``rst_core_n``, ``rst_rx_n`` and ``rst_apb_n`` are active low and may be asserted
without a clock. Hold each one low for at least 125 ns in functional mode. You may assert and
release them in any order, alone or together, because each crossing inside the block waits until
both of its domains are out of reset. The release is synchronized inside the block. In shift
mode ``test_mode`` bypasses the synchronizers and the reset pins act directly, so hold them high
while you shift. What each reset clears is given in the Suita-FPV specification, section Resets.

The block's timing models carry no check on the three reset pins, because every reset reaches
only synchronizers and follows no clock. Inside the block, assertion reaches every register that
it clears at once within 6.0 ns of the pin in functional mode and within 20 ns in shift mode, which
the block's own constraints hold. A sample reset clears the read side of each partition's sample
FIFO on the second or third ``clk_core`` edge after ``rst_rx_n`` falls, so that it changes no core
register between two edges. At chip level, keep the reset pins out of the clock checks and bound the
assertion up to the pins by your own budget less the block's share. With the block placed as
``u_fpv`` and your assertion budgets in ``reset_assert`` (functional) and ``reset_assert_shift``
(shift), in nanoseconds:

.. code-block:: tcl

   # Suita-FPV resets, functional mode
   set fpv_resets [get_pins {u_fpv/rst_core_n u_fpv/rst_rx_n u_fpv/rst_apb_n}]
   set_max_delay [expr {$reset_assert - 6.0}] -ignore_clock_latency -to $fpv_resets
   set_false_path -hold -to $fpv_resets

   # Suita-FPV resets, shift mode
   set fpv_resets [get_pins {u_fpv/rst_core_n u_fpv/rst_rx_n u_fpv/rst_apb_n}]
   set_max_delay [expr {$reset_assert_shift - 20.0}] -ignore_clock_latency -to $fpv_resets
   set_false_path -hold -to $fpv_resets

If you time the block from its netlist and SPEF instead of its models, bound the whole path from
your reset source through these pins by the full budget, and give the hold checks of the reset
paths the same false path.


Port budgets
============

These are the specification's budgets at the block's pins, at the slow corner (1.08 V, 125 C),
with 0.23 ns setup and 50 ps hold uncertainty. Each input is assumed to be driven by
``sg13g2_buf_4`` and each output to drive 20 fF. In functional mode the delays count from the
block's mean clock arrival at its registers, and in shift mode from the clock pin. Hold is met
inside the block for an external delay of 0 ns, at the slow and at the fast corner. In the final
timing of run ``release-2.0``, with extracted parasitics, the worst hold slack is 0.057 ns in the
top and 0.104 ns in the partition, both at the fast corner. The sample ports have no register of
their own at the top, so their hold counts from the ``clk_rx`` pin and the hold delay sits inside
each partition, behind its south pins.

=================================================  ========  =====  ===========  ============
Ports                                              Clock     Mode   Input delay  Output delay
=================================================  ========  =====  ===========  ============
sample ports (``rxN_``)                            clk_rx    func   2.8 ns
``sts_data``, ``sts_valid``, ``res_ready``         clk_core  func   3.5 ns
``res_data``, ``res_valid``, ``sts_ready``         clk_core  func                3.9 ns
APB inputs                                         clk_apb   func   12.5 ns
APB outputs                                        clk_apb   func                14 ns
``scan_out``                                       own       func                3.9 ns
``scan_in``, ``scan_en``, ``test_mode``            none      func   held at 0
``scan_in``, ``scan_out``                          own       shift  10 ns        10 ns
``res_data``, ``res_valid``, ``sts_ready``         clk_core  shift               10 ns
APB outputs                                        clk_apb   shift               10 ns
``rxN_``, ``sts_``, ``res_ready``, APB inputs      none      shift  held steady
``scan_en``, ``test_mode``                         none      shift  held at 1
=================================================  ========  =====  ===========  ============

Each reset's assertion is timed to at most 6.0 ns from its pin to the reset synchronizers in
functional mode, and to 20 ns in shift mode. Its release is timed after the synchronizers. The
clock of each scan bit is given in the Suita-FPV interface, section Top ports. The partition's
own budgets, cut from these, are given in the Suita-FPV specification, section Partition port
budgets.

Hold every functional input steady in shift mode. The shift constraints take those inputs as
constants, because no flop takes its data input while ``scan_en`` is high, so they are not timed
in that mode.


Antennas at the pins
====================

Each signal port of the block has its own port buffer (``sg13g2_buf_4``). The final antenna
check of the frozen design's layout (runs ``chain-route-d`` and ``top-route-c``, on the outline
of Release 1.0.1) counted no fault with the pins taken as they are. Wires that the chip adds up
to a pin add their area to the gate of that buffer, which the block's check did not see. Check
those wires at chip level against the kit's antenna rules, with the gate and diffusion areas that
the block's abstract gives for its pins. Inside the block, the top protects the partitions' pins
with diodes (see the Suita-FPV specification, section Antennas at the pins).


Supply
======

The block has one supply (VDD) and one ground (VSS). The top's grid ends in horizontal TopMetal2
straps, 23 for each net, in pairs of 4 um lines 2 um apart at a pitch of 51.6 um. The centres of
the lowest pair lie at y = 4.0 um (VSS) and 10.0 um (VDD), and those of the highest at
y = 1,139.2 um (VSS) and 1,145.2 um (VDD). The straps run east to west across the whole strip,
from x = 2.88 to 5,340.00 um, and they are the block's supply pins. Connect the chip's supply to
every strap. The block's own TopMetal2 lines stay below the 5 um width at which the kit's rule
TM2.bR asks 5 um of spacing. Where a chip TopMetal2 line wider than 5 um runs beside one of the
block's for over 50 um, keep them 5 um apart.

Inside the block, each partition's supply pins are vertical TopMetal1 straps, and the top's
TopMetal2 straps cross them at any offset. The partitions route signals on Metal1 to Metal5, and
the top routes its signals on Metal2 to TopMetal2.

The static drop limit of 3% per rail is shared out between the block's two levels, 1.5% to the
top and 1.5% to the partition, because the drops of the two levels add. Sign-off computes each
level's drop with the supply held ideal over that level's supply pins: the top's 23 TopMetal2
straps of each net along their whole length, and the partition's TopMetal1 straps (17 for VDD and
18 for VSS).

=====  =========  ==========  =====================
Rail   fpv_top    fpv_chain   block, the two added
=====  =========  ==========  =====================
VDD    0.118%     0.068%      0.186%
VSS    0.135%     0.062%      0.197%
=====  =========  ==========  =====================

These come from the sign-off runs of both levels in run ``release-2.0``.
The drop of the chip's grid up to the straps, and along them where the chip feeds them only at
their ends, comes on top of the block's figure and is not included in it.


Power
=====

At the testbench's workload (typical corner, 1.20 V and 25 C, clocks at their functional periods),
sign-off gives the block 203.28 mW in run ``release-2.0``: 45.33 mW for each of the four partitions
and 21.98 mW for the top's own logic and SRAMs. The partition's figure comes from one gate-level
run at the top's workload and stands for all four copies. The SRAMs' share (0.34 mW over the 13
macros) rests on the kit's SRAM models, in which the analysis counts the access energy only in
part, so plan the supply with some headroom for it. The run record Power at the workload explains
the figure and its groups.

Metal fill and density
======================

The GDS carries no metal fill, and fill is left to chip level, where the whole die is filled at
once. Over the whole strip, before fill, the metals cover the outline as below, measured by
``scripts/layer_density.py`` on the top's GDS of run ``release-2.0``.

=========  ==================
Layer      Density before fill
=========  ==================
Metal1     29.8%
Metal2     13.2%
Metal3     17.3%
Metal4     13.0%
Metal5     11.0%
TopMetal1  11.3%
TopMetal2  16.3%
=========  ==================

TopMetal1 and TopMetal2 lie under the kit's minimum global density of 25% (rules TM1.c and TM2.c).
Fill every layer at chip level to the kit's density rules. Sign-off's DRC of the block did not
check density.


Scan and test mode
==================

The block has full scan in 27 chains, shifted at 25 MHz with ``scan_en`` and ``test_mode`` at 1.
In functional mode hold ``scan_en``, ``test_mode`` and every ``scan_in`` bit at 0. A chain stays
in one clock domain and on one clock edge, and the restricted cell list has no latch for a
lockup stage, so join the block's chains at chip level only with chains of the same clock.

The chain lengths below are read from the chains as placed in the Release 3.0 layouts (runs
``g30-chain-b`` and ``g30-top-e``). They include the spare scan registers. A spare register shifts
like any other flop. Its data input is tied low and its reset tied inactive, so it captures 0
until a metal-only change uses it. Each chain ends at the register nearest its ``scan_out`` pin.

=============  =========  ============  ===========================
Bits           Level      Clock         Flops in each chain
=============  =========  ============  ===========================
6c to 6c+4     chain c    ``clk_core``  986, 986, 986, 986, 980
6c+5           chain c    ``clk_rx``    429
24, 25         top        ``clk_core``  1,463, 1,461
26             top        ``clk_apb``   96
=============  =========  ============  ===========================

``make scan`` flushes every chain of the last netlists that the flow wrote, at 25 MHz, through
the block's own scan ports.


Cell list
=========

The block's netlists use only cells of the product line's approved list. The list leaves
out the 4-input multiplexer, AOI and OAI gates of five or more inputs, tristate buffers, plain
latches (clock gates stay) and all delay cells but ``sg13g2_dlygate4sd2_1``. Clock trees also
use no drive-1 buffers or inverters. The setup script (``scripts/setup_kit.py``) derives the
restricted views from the installed kit at build time and checks them against the committed
approved list (``kit/approved_cells.txt``), which holds 69 standard cells, 8 of them marked for
clock trees, and the three SRAM macros. Any chip-level change to the block, ECO buffers, fillers
and ties included, must keep to that list.


Changes in Release 4.1.1
========================

Release 4.1.1 is a new layout of both levels from Release 4.1's RTL and constraints, in the same
die, outline and pin places. Nothing changes at the ports, in the function or in the
constraints. Every layout view (GDS, LEF, netlists, SPEF, timing views) is new and replaces its
Release 4.1 version. In the partition, the placement buffers each net by where its cells lie, the
scan enable tree ends in leaves of drive 1, and each CIR bank's clock pin has a buffer of its own
at its tap.

Changes in Release 4.1
======================

Release 4.1 is a new layout of both levels, in Release 4.0's die, outline and pin places, from RTL
that mends the round timeline at a FLUSH. Every view is new and replaces its Release 4.0 version.

What changes at the ports:

* A FLUSH ends the takeover time of the last new strobe, so the first strobe after it is a new
  strobe that starts the round at its queue head (the Suita-FPV specification, section Flush). In
  Release 4.0 a strobe that came within 512(L + 1) core cycles of a strobe before the FLUSH took
  over the flushed round, and every later round was paired with the signs of the round before it
  until the next FLUSH.
* The interface, section Samples, states a fifth bound: a round's strobe comes at least 512(L + 1)
  core cycles after the strobe of the round before it, also when that round's words stop early,
  unless a FLUSH comes between them. Section Signs now says that late signs within their bound
  cost at most the next round as well.

Changes in Release 4.0
======================

Release 4.0 is a new layout of both levels, in Release 3.1's die, outline and pin places, from RTL
that holds Release 3.1's fix of the APB bridge (formerly an ECO of the top) and three fixes of its
own. Every view is new and replaces its Release 3.1 version: both GDS files, both LEF files, both
netlists, the SPEF files, the timing models of both modes and the resolved constraints.

What changes at the ports:

* Each chain pairs its strobes with the rounds in its sign queue by the rules of the Suita-FPV
  specification, section Pairing strobes with rounds. A lost word, a sample reset, a stray strobe,
  strobes before ENABLE or a late round now costs at most the round that it hits and the one after
  it, where Release 3.1 could leave every later round on another round's signs until a FLUSH. The
  interface's sections Samples and Signs give the bounds within which this holds: a sample reset,
  or a run of low ``rxN_valid`` over a strobe word, ends before 256(L + 1) - 8 words of that round;
  at most 256(L + 1) valid words come between a sample reset or lost word and the next strobe; a
  stray strobe comes within 512(L + 1) core cycles before a round's strobe or with ``rxN_valid`` low
  after it; CTRL.ENABLE is set again only while ``rxN_valid`` is low; late signs come at least 16
  core cycles before the round's last gap word, and the first round after a core reset has its
  signs before its strobe. A strobe that comes less than 512(L + 1) core cycles after one that
  bound a round is taken as that round's.
* CIR_ROUND bits [3c+1:3c] are now COUNT, the rounds that chain c has completed modulo 4, in place
  of the last round's tag. Software that compared the field with a round number must compare two
  reads of it instead (the interface, section Memory windows).
* A sample reset clears each FIFO's read side at the second or third ``clk_core`` edge after
  ``rst_rx_n`` falls, and the core reset reaches the APB bridge's core side through a
  synchronizer, so that no reset's assertion reaches a register that it keeps between clock edges.
  The reset lengths and the APB answers around a reset are those of Release 3.1.

Changes in Release 3.1
======================

Release 3.1 is a functional change of Release 3.0's top on its routed layout. Two spare cells of
the top (an AND gate and a multiplexer) take the new logic where they stand, and only wires and
vias changed: every cell, its place and orientation, the base layers, the clock tree and every pin
are those of Release 3.0 (run record Release 3.1 functional ECO). The partition did not change at
all. Its views are Release 3.0's, the same bytes but for the date line of each SPEF file.

The change is at the APB port. A core reset (``rst_core_n``) no longer changes ``apb_pready``,
``apb_pslverr`` or ``apb_prdata`` between two rising edges of ``clk_apb``, and a sample reset
(``rst_rx_n``) changes no APB output at all. The bridge's handshake is now cleared by
``rst_apb_n`` alone, so an access whose acknowledge has left the core before a core reset falls is
answered normally, and only an access still waiting ends with ``apb_pslverr`` 1. The link comes up
again on the fifth rising edge of ``clk_apb`` after the later of ``rst_core_n`` and ``rst_apb_n``
rises: an access whose setup cycle ends on that edge or earlier gets ``apb_pslverr`` 1, and one
whose setup cycle ends on the sixth edge or later is carried out (the Suita-FPV interface, section
APB in and after reset, gives every phase). The wait states of an access without a reset are
Release 3.0's, 4 for a register access at both grades. ``rst_apb_n`` still clears the slave at
once, as before.

Replace these views of the top: its GDS, its netlists, its SPEF files, its timing models in both
modes and its resolved constraints. The top's LEF is the same bytes as Release 3.0's.

==============================  ==========================================================
View                            Change from Release 3.0
==============================  ==========================================================
``fpv_top.lef``                 none, the same bytes
``fpv_top.gds``                 wires and vias of 15 nets on Metal1 to Metal5
``fpv_top.v``, ``_pg.v``        two spare gates, nine register pins and one multiplexer
                                input reconnected, two nets added
``fpv_top`` SPEF                the changed nets and the capacitance of their neighbours
``fpv_top`` Liberty, both       no arc added or removed, no value moved by more than
modes, three corners            11.8 ps (``apb_psel`` setup, slow corner)
``fpv_chain`` views             none; the SPEF files differ in their date line alone
==============================  ==========================================================

The top now has 181 of its 183 spare gates and registers unused, and each partition all 184 of
its own.

Changes in Release 3.0
======================

Release 3.0 is a speed grade of the block. ``clk_core`` runs at 6.25 ns (160 MHz) in place of
7.8125 ns (128 MHz), and the same layout also serves a 128 MHz grade. The die, the outline, the
partitions' places, the supply straps and every pin but twelve ``scan_out`` ports are those of
Release 2.1. The sample clock, the APB clock, shift mode, the port budgets in nanoseconds and the
reset lengths do not change. The RTL holds Release 2.1's fix and is proved equal to Release 2.1's
patched RTL at both levels, so the behaviour at the ports is that of Release 2.1 but for the APB
answer and the latency below (run record Release 3.0 speed grade: RTL changes and placed trials).

Both levels are laid out again, so every view is new and must replace its Release 2.1 version:
both GDS files, both LEF files, both netlists, the SPEF files, the timing models of both modes and
the resolved constraints. The partition's LEF keeps every pin. The top's LEF keeps every pin but
the ``scan_out`` ports of partitions 2 and 3, which now sit on the north edge over or near their
partitions' own ``scan_out`` pins, so that each chain's last hop is short. Two of them move from
Metal4 to Metal2, and the north edge then holds 167 pins on Metal2 and 78 on Metal4. Every moved
port stays at y = 1,187.94 um:

================  ========================  ========================
Port              Release 2.1               Release 3.0
================  ========================  ========================
``scan_out[12]``  2,748.96 um, Metal4       3,561.12 um, Metal2
``scan_out[13]``  2,748.96 um, Metal2       3,562.08 um, Metal2
``scan_out[14]``  2,748.00 um, Metal4       3,563.04 um, Metal4
``scan_out[15]``  2,748.00 um, Metal2       3,564.96 um, Metal2
``scan_out[16]``  2,747.04 um, Metal4       3,564.96 um, Metal4
``scan_out[17]``  2,747.04 um, Metal2       3,566.88 um, Metal2
``scan_out[18]``  4,446.24 um, Metal4       4,887.84 um, Metal2
``scan_out[19]``  4,446.24 um, Metal2       4,886.88 um, Metal2
``scan_out[20]``  4,445.28 um, Metal4       4,887.84 um, Metal4
``scan_out[21]``  4,445.28 um, Metal2       4,885.92 um, Metal2
``scan_out[22]``  4,444.32 um, Metal4       4,886.88 um, Metal4
``scan_out[23]``  4,444.32 um, Metal2       4,884.96 um, Metal2
================  ========================  ========================

The ports of partitions 0 and 1 (``scan_out[0]`` to ``scan_out[11]``) were already over their
partitions' pins and stay. Ports 18 to 23 sit in a free stretch among the ``sts_`` pins, 5 to
14 um west of partition 3's pins. The chains now end at the register nearest each ``scan_out`` pin,
so their lengths changed (section Scan and test mode).

The partition's ``clk_core`` insertion delay in its timing views is 1.114 to 1.600 ns rising at
the slow corner (the longest clock-tree path over the view's slew table), against 1.271 to
1.753 ns in Release 2.1, so rebalance the chip's clock to the new views. The timing models are written at 6.25 ns and serve both grades.

The verdict follows a round's last pulse by 321 core cycles at 160 MHz (2.006 us), against 314
cycles (2.453 us) at 128 MHz in Release 2.1. Only the step paced by ``clk_rx`` takes a different
number of core cycles at the two periods (the Suita-FPV specification, section Verdict latency).
At 128 MHz on Release 3.0's RTL the latency is 314 cycles, as before (run ``bench128-30``).

The APB slave now raises ``apb_pready`` one ``clk_apb`` cycle earlier, in the cycle in which the
acknowledge leaves its synchronizer. A register access takes 4 wait states at both grades, where
Release 2.1 took 5. Read data, ``apb_pready`` and ``apb_pslverr`` are no longer driven straight
from registers, so check their output budgets against the new timing models. A core reset that
falls in the cycle in which ``apb_pready`` is high now ends that access with ``apb_pslverr``, as
for an access that is still waiting (the Suita-FPV interface, section APB in and after reset).

The 128 MHz grade needs no layout of its own. The layout meets its timing at 6.25 ns, and at
7.8125 ns every setup path has 1.5625 ns more room, the two-cycle sign buffer read twice that.
Hold does not depend on the period, and the crossing and reset bounds of 6.0 ns stay below one
period less uncertainty at either grade. Run the core at the grade's period and keep every other
constraint. The power of the 128 MHz grade comes from one power-only sign-off run on the same
layout with the core period set to 7.8125 ns.

======================  ==========  ==========
Power at the workload   160 MHz     128 MHz
======================  ==========  ==========
each partition          49.27 mW    45.91 mW
top's own logic, SRAMs  28.33 mW    22.85 mW
block                   225.40 mW   206.49 mW
======================  ==========  ==========

The figures are the typical corner's, from run ``release-3.0``: the sign-off runs at 160 MHz and
``make power-128`` at 128 MHz. The block's 128 MHz total adds four times the partition's own
128 MHz figure to the top's own part, since the top's power-only run counts each partition at its
160 MHz run's figure. Release 2.1 drew 203.28 mW at 128 MHz (section Power). The spare cells are placed again by the
same rule. Release 2.1's fix is now part of the RTL, so every spare is unused.

Changes in Release 2.1
======================

Release 2.1 is a metal-only change of the partition of Release 2.0 that fixes the skip flag's
count rule (the Suita-FPV specification of Release 2.1, section Missed strobe). Five spare cells of the
partition take the new logic where they stand, and only wires and vias from Metal1 to Metal5
changed. Every cell, its place and orientation, the base layers, the grid's TopMetal1 straps and
every pin are as in Release 2.0 (run record Release 2.1 metal-only ECO). The top's layout did not
change: its final DEF is the same file as in Release 2.0.

Replace these views of the partition: its GDS, its netlists, its SPEF files and its timing
models in both modes. The top's GDS changes only because it holds the partition's new GDS, and
the top's netlists and LEF are the same as in Release 2.0. The top's timing models and resolved
constraints are written again around the partition's new models.

==============================  ==========================================================
View                            Change from Release 2.0
==============================  ==========================================================
``fpv_chain.lef``               none, the same bytes
``fpv_chain.gds``               wires and vias of 16 nets on Metal1 to Metal5
``fpv_chain.v``, ``_pg.v``      one register, four gates and one tie cell reconnected, one
                                tie net removed and four nets added
``fpv_chain`` SPEF              the changed nets and the capacitance of their neighbours
``fpv_chain`` Liberty, both     no arc added or removed, no value moved by more than 0.8 ps
modes, three corners            (slow corner), ``clk_core`` insertion delay unchanged
==============================  ==========================================================

The partition's ``clk_core`` insertion delay, which the top's tree and its hold margin were
balanced against, is the same in every view (for example 1.271 to 1.753 ns rising at the slow
corner). The behaviour at the block's ports changes only after a missed strobe whose round's signs
come late. When the missed round's mark reaches the chain more than 33 cycles before the next
strobe, the chain now loses at most the missed round and the next one and then runs in step
again, where Release 2.0 ran each later round on the round before's signs until FLUSH once the
signs were later than about one round time less 256L words. Signs later than one round time less
about 38 cycles still need FLUSH (the Suita-FPV interface and specification of Release 2.1,
sections Samples and Missed strobe). Each partition now has 179 of its 184 spare gates and
registers unused; the top's 183 are all unused.

Changes in Release 2.0
======================

Release 2.0 is a new layout of both levels from RTL. Its RTL holds the fixes of Release 1.2 and is
proved equal to Release 1.2's patched RTL at both levels (run record Release 1.2 fixes folded into
the RTL), so the behaviour at the ports is that of Release 1.2. The outline, the places of the
partitions and macros, the supply straps and every signal pin but two are those of Releases 1.1
and 1.2.

Every view is new and must replace its Release 1.2 version: both GDS files, both LEF files, both
netlists, the SPEF files, the timing models and the resolved constraints. Each level's timing
model now also comes in a shift-mode version at each corner (section Hand-off). The top's LEF
differs from the one of Releases 1.1 and 1.2 in the geometry of two pins alone. Every other pin
keeps its layer and rectangle, and the size, the obstructions and the supply pins are the same.
The partition's LEF keeps every pin's layer and rectangle too. The antenna figures of most pins changed with the new routing (393 of the top's 449
pins and 183 of the partition's 186), so check the chip's wires to the pins against the new LEF.

==============  ======================================  ======================================
Port            Releases 1.1 and 1.2                    Release 2.0
==============  ======================================  ======================================
``rst_core_n``  north edge, x = 4,873.44 um, Metal2     north edge, x = 2,672.16 um, Metal2
``rst_rx_n``    north edge, x = 4,872.48 um, Metal4     south edge, x = 2,963.04 um, Metal2
==============  ======================================  ======================================

The two resets left the gap between the sign buffers, so that their paths to the partitions at
the far end of the strip are shorter (the Suita-FPV design review, row O4). ``rst_rx_n`` now sits
beside ``clk_rx`` and ``rst_core_n`` beside ``clk_core``. Their constraints are unchanged (section
Clocks and resets).

Each level now holds a set of spare cells for metal-only changes: 240 cells in each copy of the
partition and 238 in the top, in 16 groups on a regular grid. A group holds ten simple gates and
a delay cell, and every other group also a scan register. Their inputs are tied by
``sg13g2_tielo`` and ``sg13g2_tiehi`` cells and their outputs are open (the Suita-FPV
specification, section ECOs and spare cells). The spares are in the netlists and the GDS and count in every cell and area figure.
A timer reports their 880 open outputs (176 in the top and in each partition) as drivers without
a net. Keep every spare through any chip-level netlist step, because a later metal-only change of
the block will use them. The spare scan registers, 8 in each partition and 7 in the top, are on
the ``clk_core`` chains, so the chain lengths changed (section Scan and test mode).


Changes in Release 1.2
======================

Release 1.2 was a functional ECO on the routed layouts of Release 1.1 (run record Release 1.2
functional ECO). It kept the outline, the pins, their order and layers, the clock entry, the
supply grid and the placement of every cell of Release 1.1, and both abstracts: the LEF files of
the partition and the top were the same bytes as in Release 1.1. Three cells were added in the
partition and seven in the top, in free sites, and only the nets that they join were routed again.
No cell moved.

Every other view was new and replaced the Release 1.1 one: both GDS files, both netlists, the SPEF
files and the timing models. In the timing models no arc was added or removed, and no table value
moved by more than 1.1 ps at any corner. The behaviour at the ports changed in two corner cases,
which the Suita-FPV interface describes: a strobe that meets a flush in the same cycle now sets
the chain's skip flag, and an abort in the two cycles before a segment report's first beat now
withdraws that report. The interface also gives two rules as they always held in the RTL: when a
clearing dump follows an abort, and how long a block of CIR reads may take for CIR_ROUND to prove
it consistent. Release 1.2 and its views are built from that release's own commit.


Hand-off
========

``make handoff`` collects the views of both levels, with a SHA-256 sum of each, in
``build/handoff``. It builds what is missing first (the layouts, the partition's and the top's
abstracts and timing views, and the resolved constraints), but it runs no sign-off. The README
states the block's sign-off status.

.. list-table::
   :header-rows: 1
   :widths: 12 30 20 12 26

   * - Level
     - Kind
     - Corner
     - Mode
     - File
   * - both
     - layout (GDS), the top's with the partitions and macros merged
     - all
     - all
     - ``LEVEL.gds``
   * - both
     - abstract (LEF)
     - all
     - all
     - ``LEVEL.lef``
   * - both
     - routed netlist (Verilog), for simulation
     - all
     - all
     - ``LEVEL.v``
   * - both
     - routed netlist with supply pins (Verilog), for the chip's LVS
     - all
     - all
     - ``LEVEL_pg.v``
   * - both
     - timing model (Liberty), output arcs indexed by the load outside the block, no check on
       the reset pins
     - slow, typical, fast
     - func
     - ``LEVEL_CORNER.lib``
   * - both
     - timing model (Liberty) of scan shift, with ``scan_en`` and ``test_mode`` held at 1, as the
       functional model otherwise
     - slow, typical, fast
     - shift
     - ``LEVEL_shift_CORNER.lib``
   * - both
     - parasitics (SPEF)
     - slow, typical, fast
     - all
     - ``LEVEL_CORNER.spef``
   * - both
     - constraints as committed (SDC)
     - all
     - func, shift
     - ``LEVEL.MODE.sdc``
   * - both
     - constraints resolved on the final layout, with the port budgets' reference registers
       named (SDC). The top's shift files are equal at every corner (see below).
     - slow, typical, fast
     - func, shift
     - ``LEVEL_MODE_CORNER.sdc``
   * - none
     - SHA-256 sums of the files above
     -
     -
     - ``SHA256SUMS``

LEVEL is ``fpv_chain`` or ``fpv_top``, MODE is ``func`` or ``shift``, and CORNER is
``slow_1p08V_125C``, ``typ_1p20V_25C`` or ``fast_1p32V_m40C``. Each SPEF file holds the
parasitics of its own corner (see the Suita-FPV specification, section Corners and parasitics).
The top's resolved shift constraints are the same at the slow, typical and fast corner, and that
is correct. In shift mode the top sets its port budgets against the clock pins themselves, as the
tester sees them, so they name no reference register and nothing in them depends on the corner.
The partition's shift budgets, and the top's functional ones, count from the mean clock arrival
at the registers, whose reference register and latency differ by corner. The
hand-off also contains the setup script (``setup_kit.py``) with its approved cell list
(``approved_cells.txt``), the table of these views as generated (``views.rst``), and the README, which opens
with what the design is, a picture of the layout and its targets against the measured results.
The SRAM macros are the kit's own and are taken from the installed kit, not copied into the
hand-off. The SHA-256 sums of the Release 1.0.1 hand-off are listed in its run record,
Release 1.0.1.

Each level has two timing models at each corner, one for each mode. Time functional mode with
``LEVEL_CORNER.lib``, which is written from the functional constraints, and scan shift with
``LEVEL_shift_CORNER.lib``, which is written from the shift constraints. The shift model holds
setup and hold at every ``scan_in`` pin and clock to output at every ``scan_out`` pin, timed on
the shift clocks through the chains as built. The functional model has no check at ``scan_in``,
because those pins are held at 0 in functional mode, so it cannot stand in for the shift model.
The top reads the partition's shift model wherever it times shift mode: in its own repair, in its
shift model and in its sign-off. ``make model-check`` compares both models of each level at each
corner with the timing of that level's layout. In the shift models every setup, hold,
clock-to-output and insertion delay arc lies within 50 ps of it.

Each cell is defined once in ``fpv_top.gds``, and the standard cells and SRAM macros hold exactly
the shapes of the kit's GDS, which the partition and the top both reference. The kit's GDS of
the 512 x 32 SRAM gives three of its inner cells (``RM_IHPSG13_1P_COLCTRL2``,
``RM_IHPSG13_1P_DLY_MUX`` and ``RSC_IHPSG13_CDLYX1``) another layout than the other two SRAMs
give cells of the same names, so the top keeps that macro's versions under those names with
``_RM_IHPSG13_1P_512x32_c2_bm_bist`` appended. If you read the kit's SRAM files again at chip
level, keep one definition of each cell in the same way, because adding one file's cells into
another's cells of the same name changes both macros.
