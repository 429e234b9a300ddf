===========================
Suita-FPV integration notes
===========================

Suita-FPV is delivered as one hard block, a strip of 5,463 by 1,214 um (6.63 mm2) on IHP SG13G2. It
holds four placed copies of the chain partition ``fpv_chain``, the top's logic and 13 SRAM macros.
You place it in R0 between the receiver front end, which it faces with its south edge, and the MCU
and security subsystem on its north side. Route no chip-level signals over the strip.


Pins
====

The sample ports of chain N sit on the south edge under partition N, in chain order from west to
east, with ``clk_rx`` midway between the partitions' ``clk_rx`` pins. All other ports are on the
north edge. ``clk_core`` sits near the strip's centre, between the geometry and calibration
tables, and the ``sts_`` ports with ``rst_core_n`` and ``rst_rx_n`` in the gap between the two
sign buffers, east of the centre. The scan pins of each partition sit above it, and the APB ports,
the ``res_`` ports and the remaining clock, reset and test ports sit west of the macro row. The
exact places are given in the Suita-FPV specification, section Pins, and the ports themselves in
the Suita-FPV interface, section Top ports. Pins are on Metal2 and Metal4.

=====  ====  ===================================================================
Edge   Pins  Ports
=====  ====  ===================================================================
south  201   ``rxN_data``, ``rxN_valid`` and ``rxN_sts_start`` for N = 0 to 3,
             and ``clk_rx``
north  246   clocks, resets, ``sts_``, ``res_``, APB and scan
=====  ====  ===================================================================


Clocks and resets
=================

Provide three clocks with no phase relation between them. The block balances its own trees from
the clock pins, and its insertion delays are part of the timing views.

==========  ====================  ========================  ================================
Clock       Functional mode       Shift mode                Pin
==========  ====================  ========================  ================================
clk_core    7.8125 ns (128 MHz)   40 ns (25 MHz)            north, near the centre
clk_rx      8.012 ns (124.8 MHz)  40 ns (25 MHz)            south, near the centre
clk_apb     31.25 ns (32 MHz)     40 ns (25 MHz)            north, west of the macro row
==========  ====================  ========================  ================================

The resets ``rst_core_n``, ``rst_rx_n`` and ``rst_apb_n`` are active low and may be asserted
without a clock. Hold each one low for at least 125 ns in functional mode. You may assert and
release them in any order, alone or together, because each crossing inside the block waits until
both of its domains are out of reset. The release is synchronized inside the block. In shift
mode ``test_mode`` bypasses the synchronizers and the reset pins act directly. What each reset
clears is given in the Suita-FPV specification, section Resets.


Port budgets
============

These are the specification's budgets at the block's pins, at the slow corner (1.08 V, 125 C),
with 0.23 ns setup and 50 ps hold uncertainty. Each input is assumed to be driven by
``sg13g2_buf_4`` and each output to drive 20 fF. In functional mode the delays count from the
block's mean clock arrival at its registers, and in shift mode from the clock pin. Hold is met
inside the block for an external delay of 0 ns, and hold is also checked at the fast corner.
The sample ports have no register of their own at the top, so their hold counts from the
``clk_rx`` pin and the hold delay sits inside each partition, behind its south pins.

==========================================  ========  ===========  ============
Ports                                       Clock     Input delay  Output delay
==========================================  ========  ===========  ============
sample ports (``rxN_``)                     clk_rx    2.8 ns
``sts_data``, ``sts_valid``, ``res_ready``  clk_core  3.5 ns
``res_data``, ``res_valid``, ``sts_ready``  clk_core               3.9 ns
APB inputs                                  clk_apb   12.5 ns
APB outputs                                 clk_apb                14 ns
scan outputs in functional mode             own                    3.9 ns
scan ports in shift mode                    own       10 ns        10 ns
==========================================  ========  ===========  ============

The assertion of each reset is timed to at most 6.0 ns from its pin to the reset synchronizers,
and its release is timed after them. The partition's own budgets, cut from these, are given in
the Suita-FPV specification, section Partition port budgets.

``scan_en``, ``test_mode`` and the scan inputs must be held at 0 in functional mode. In shift mode
every functional input (``rxN_``, ``sts_``, ``res_ready`` and the APB inputs) must be held steady,
because the shift constraints take them as constants. While ``scan_en`` is high no flop takes its
data input, so those inputs are not timed in that mode.


Supply
======

The block has one supply (VDD) and one ground (VSS). The top's grid ends in horizontal TopMetal2
straps that run east to west across the whole strip, in pairs of 4 um lines 2 um apart at a pitch
of 51.6 um, and these straps are the block's supply pins. Connect the chip's supply to them at the
north and south edges. The block's own TopMetal2 lines stay below the 5 um width at which the
kit's rule TM2.bR asks 5 um of spacing. Where a chip TopMetal2 line wider than 5 um runs beside
one of the block's for over 50 um, keep them 5 um apart.

Inside the block, each partition's supply pins are vertical TopMetal1 straps, and the top's
TopMetal2 straps cross them at any offset. The partitions route signals on Metal1 to Metal5, and
the top routes its signals up to TopMetal2.

The GDS carries no metal fill. Over the whole strip, before fill, the metals cover 28.6%
(Metal1), 12.6% (Metal2), 15.5% (Metal3), 12.4% (Metal4), 10.0% (Metal5), 10.9% (TopMetal1) and
16.1% (TopMetal2) of the outline, measured by ``scripts/layer_density.py`` on the top's GDS of run
``top-route-b``. Fill every layer at chip level to the kit's density rules.

The static drop limit of 3% per rail is shared out as 1.5% to the top and 1.5% to the partition.
Both figures are computed with the supply held ideal at the strip's north and south edges, so
the drop of the chip's own grid up to those edges comes on top.


Scan
====

The block has full scan in 27 chains of at most 1,500 flops, shifted at 25 MHz with ``scan_en``
and ``test_mode`` at 1. The bit of each chain and its clock are given in the Suita-FPV
interface, section Top ports. A chain stays in one clock domain and on one clock edge, and the
restricted cell list has no latch for a lockup stage. Join the block's chains at chip level only
with chains of the same clock.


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


Hand-off
========

The flow writes the hand-off views of each level into its build folder. ``make gds``,
``make final`` and ``make abstract`` write the layouts, the routed netlists and parasitics and the
partition's views, and ``make handoff`` adds the top's views and the resolved constraints and
collects every file of the table below, with its SHA-256 sum, in ``build/handoff``. None of these
runs sign-off, and the README states the block's sign-off status.

========  ================================  ================================
View      fpv_chain                         fpv_top
========  ================================  ================================
GDS       partition layout                  block layout, with the partitions
                                            and macros merged
LEF       abstract of the partition         abstract of the block
Liberty   timing model, slow, typical and   timing model, slow, typical and
          fast corners                      fast corners
netlist   routed netlist                    routed netlist
SPEF      three corners                     three corners
SDC       func and shift modes as           func and shift modes as
          committed, and each mode          committed, and each mode
          resolved at each corner, with     resolved at each corner, with
          the port budgets' reference       the port budgets' reference
          registers named                   registers named
========  ================================  ================================

The three SPEF files of a level come from one extraction, because the platform's extraction rules
hold a single model. The three files therefore hold the same parasitics, and timing at the typical
and fast corners uses the same wires as at the slow corner.

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C). The
hand-off also contains the setup script with its approved cell list, and the README, which opens
with what the design is, a picture of the layout and its targets against the measured results.
The SRAM macros are the kit's own and are taken from the installed kit, not copied into the
hand-off.
