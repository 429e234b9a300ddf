Partition routing
=================

The partition now runs from its netlist to GDS, abstract and timing views in under a minute
(``make build/fpv_chain/final.gds abstract``): clock trees, repair, routing, an ECO stage on the
extracted wires, and the hand-off files. Two runs decided the flow.

Run ``chain-route-a`` routed the 1,337 x 914 um partition clean at the first attempt (no router
violations, no antenna faults), and sign-off passed placement, macros, grid, routing and antenna.
Its timing checks failed twice. Every port met logic with no buffer between (``electrical``,
132 ports), and in scan shift 363 endpoints missed hold by up to 1.01 ns, because the flow timed
the functional constraints alone, where ``scan_en`` is held at 0. Six of them were real: each
``scan_in`` port reaches its chain's first register with no delay, while the clock reaches that
register 1.1 ns late. The other 357 ran from functional inputs to the D pins of scan registers,
which the kit's Liberty checks whatever SCE is, though in shift every register takes SCD. The run
also showed that ``extract_parasitics`` alone leaves the timer without wires: the first ECO stage
repaired hold on estimates, and only ``-for_timing`` hands the extraction to the timer.

Run ``chain-route-b`` buffers every port at placement (``test_mode``, held by case analysis, by
hand), and every stage from the clock tree on times the functional and the shift constraints
together, each at the slow and the fast corner. In shift, repairs leave out hold from input ports
to D pins, so that no functional input is padded for a capture that never happens; hold repair
aims at 0.1 ns. The banks' clock pins hang on tree nets 0.54 and 0.56 ns ahead of their read
registers, which sit in a 30 um strip along each bank's pins.

::

    final: 33863 cells, 2 macros, utilization 59.94%, hold cells 0.45% of cell area
      slow: WNS 0.247 ns, TNS 0.000 ns, hold WNS 0.133 ns, hold TNS 0.000 ns
      fast: WNS 1.923 ns, TNS 0.000 ns, hold WNS 0.052 ns, hold TNS 0.000 ns
      shift_slow: WNS 4.062 ns, TNS 0.000 ns, hold WNS 0.133 ns, hold TNS 0.000 ns
      shift_fast: WNS 5.227 ns, TNS 0.000 ns, hold WNS 0.052 ns, hold TNS 0.000 ns
    PASS  electrical   19 of 19 items passed, 70 s
    FAIL  slack        36 of 39 items passed, 70 s
            fail hold/shift/fast_1p32V_m40C: -0.41169 ns (at least 0), sq_flush to u_queue.flush$_DFF_PP0_/D
    PASS  clocks       16 of 16 items passed, 160 s

========================== ================= =================
Figure                     ``chain-route-a`` ``chain-route-b``
========================== ================= =================
cells                      33,902            33,863
utilization                59.74%            59.94%
hold cells, share of area  0.06%             0.45%
setup WNS slow (flow)      0.812 ns          0.247 ns
hold WNS slow / fast       0.123 / 0.015 ns  0.133 / 0.052 ns
hold WNS shift (flow)      not timed         0.052 ns
router violations          0                 0
antenna faults             0                 0
sign-off setup slack       0.736 ns          0.233 ns
sign-off hold slack        -1.011 ns (shift) -0.920 ns (shift)
sign-off electrical        FAIL              PASS
========================== ================= =================

Setup slack fell by 0.56 ns, mostly on the port buffers (drive 1) and on the six scan inputs,
whose shift hold delay also lengthens their functional path. The clock trees hold buffers of
drive 2 to 16 only and drive at most 8 pins each; clk_core reaches the registers between 1.05 and
1.34 ns at the slow corner, clk_rx between 0.33 and 0.38 ns.

Sign-off still fails hold in shift on 125 to 190 paths from functional inputs to D pins, which
the committed shift constraints leave timed; they need a hold exception there, with the reason
above. The SPEF files of the three corners come from one extraction, since the platform's rules
hold a single model.

The whole sign-off run on ``chain-route-b`` (``SIGNOFF FAIL``, 21 checks passed) also passed DRC
and LVS by the kit's decks. Its bench, coverage, mutant, gate simulation, power and IR checks could
not run, because the bench did not build without a view of the sign buffer macro in the
partition's configuration, and a check that cannot run fails::

    PASS  lvs          10 of 10 items passed, 250 s
    PASS  drc          3 of 3 items passed, 707 s
    ERROR ir           0 of 1 items passed, 62 s
            error run: the bench does not build: %Error-MODMISSING: rtl/common/fpv_sram_512x32.v:13:3: ...

The static drop and power of the partition were first measured in the run record Hold budgets at
the partition pins.
