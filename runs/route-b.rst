Hold budgets at the partition pins
==================================

Runs ``chain-route-c`` and ``top-route-b`` take both levels from their netlists to GDS again, after
the hold misses of the first routed runs were traced to the port budgets rather than to the flow.

In ``top-route-a`` 834 delay cells padded the 200 sample ports, 4.99% of the top's cell area
against the 2% limit. The top has no clk_rx register, so it times the samples from its port,
while the partitions capture them 0.25 ns (fast corner) behind the top's clk_rx tree and another
0.2 ns behind their own. The partition's budget took the samples at 0 ns from its own mean clock
arrival, so that gap fell between the two budgets. The partition now takes them as early as
-0.5 ns, and its hold repair pads each sample input once, inside the partition.

In ``chain-route-b`` sign-off failed hold in shift by up to 0.92 ns on 125 to 190 paths from the
partition's inputs. Shift ports were timed against the clock pin, though in shift the top drives
the partition's north pins from its own registers on the same balanced trees, and the flow hid the
paths by a false path that sign-off does not read. An exception was tried first: sign-off refused
it (``constrained``: "91 ports are timed against a clock for setup, with hold cut"). The
partition's shift budgets now count from its mean clock arrival as in functional mode, the scan
inputs take the top's clock insertion as budget (minimum -1.2 ns), and the flow repairs hold as
sign-off reads it. At the top, the tester holds the functional inputs steady while it shifts, so
the shift constraints take them as constants, and the scan inputs are tied off in functional mode
at both levels. Without that, the 1.2 ns of shift-mode delay at each chain head reached a
functional setup check and flat timing failed by 1.92 ns.

The flow changed with it. Hold repair takes ``sg13g2_dlygate4sd2_1`` alone, plain buffers barred.
The ECO pads hold on extracted wires by 0.03 ns instead of 0.1 ns, since a first try padded 350
endpoints that met hold. Diodes go on the final global routes and again after the ECO's routes,
which cleared the top's 3 antenna faults on ``sts_data`` inputs. The route stage judges overflow
on the route that detailed routing follows only. It had stopped once on congestion markers left
by the repair's incremental route, which the router writes into a later clean route's report.

::

    fpv_chain final: 34314 cells, 2 macros, utilization 60.29%, hold cells 1.08% of cell area
      slow: WNS 0.617 ns, TNS 0.000 ns, hold WNS 0.191 ns, hold TNS 0.000 ns
      fast: WNS 2.248 ns, TNS 0.000 ns, hold WNS 0.087 ns, hold TNS 0.000 ns
      shift_fast: WNS 5.237 ns, TNS 0.000 ns, hold WNS 0.087 ns, hold TNS 0.000 ns
    fpv_top final: 16055 cells, 9 macros, utilization 22.11%, hold cells 0.67% of cell area
      slow: WNS 0.875 ns, TNS 0.000 ns, hold WNS 0.167 ns, hold TNS 0.000 ns
      fast: WNS 2.690 ns, TNS 0.000 ns, hold WNS 0.062 ns, hold TNS 0.000 ns
      shift_fast: WNS 5.344 ns, TNS 0.000 ns, hold WNS 0.062 ns, hold TNS 0.000 ns

    mode   corner setup WNS  setup TNS  hold WNS   hold TNS     skew clock slew
    func   slow      0.617      0.000     0.167      0.000    0.403      0.272
    func   fast      2.722      0.000     0.060      0.000    0.200      0.121
    shift  slow      4.084      0.000     0.167      0.000    0.403      0.272
    shift  fast      5.237      0.000     0.062      0.000    0.200      0.121
    FLAT TIMING PASS

=============================== ================= ================= ================ ===============
Figure                          ``chain-route-b`` ``chain-route-c`` ``top-route-a``  ``top-route-b``
=============================== ================= ================= ================ ===============
cells                           33,863            34,314            17,338           16,055
hold cells, share of area       0.45%             1.08%             4.99%            0.67%
setup WNS slow (flow)           0.247 ns          0.617 ns          0.202 ns         0.875 ns
hold WNS fast (flow)            0.052 ns          0.087 ns          0.084 ns         0.062 ns
antenna faults                  0                 0                 3                0
router violations               0                 0                 0                0
sign-off setup / hold slack     0.233 / -0.920 ns 0.510 / 0.058 ns  not run          0.720 / 0.050 ns
=============================== ================= ================= ================ ===============

The flat timing rows come from ``make flat`` on these databases. Core-clock skew over the
block's 22,305 clk_core registers is 0.40 ns at the slow corner against the 0.8 ns limit. No SDC
sets a clock-path slew limit, so the worst clock slew (0.27 ns) is reported and not judged.

A whole sign-off run of the partition (``signoff run signoff/fpv_chain.toml``, 25 minutes on this
database) passed every check but two. ``mutants`` stays open at 24 of 30 (80%, bar 85%), listed
in the open items, and ``record`` failed because ``runs/signoff.csv`` had no row yet. Setup slack
is 0.510 ns (slow corner) and hold slack 0.058 ns (fast corner), in both modes. The static drop
is 0.056% of the supply, DRC and LVS are clean, and the run's power figure is 44.0 mW.

The whole sign-off run of the top on ``top-route-b`` (40 minutes, the partition's DRC and LVS
taken from the run above) passed 24 checks. Setup slack is 0.720 ns and hold slack 0.050 ns, and
flat timing agrees. It failed these:

``placement``
    The command's legality check stopped with "vector::_M_range_check: __n (which is 297) >=
    this->size() (which is 77)". The top's rows stop under the partitions, so its rows have a gap
    of 244 row heights, and that check sizes its grid by the rows. With rows added over the gap
    in a copy of the same database, the same check reported the placement clean. The item stays
    open as a tool fault; the flow's own legality check of the routed top stands in.

``drc``
    56 faults of NW.b1 (1.8 um of P-well between N-wells of different nets) along the sides of
    the top's memories, where the cells stood 1.2 um from them. The halo is now 2.4 um.

``electrical``
    The tree builder hung 13 leaf buffers of clk_apb on the port itself, over the fanout limit of
    8. The tree built after the RTL changes of the next run has three, and the clock stage now puts
    a root buffer on any clock port that drives more than eight pins.

``levels`` and ``record``
    The partition's run was not recorded yet, so the top's check of it failed with it.
