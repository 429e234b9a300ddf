Flow parasitics against sign-off
================================

The ECO stage of each level extracts the routed wires, repairs slew, setup and hold on them,
routes the changed nets again and extracts once more. It is the flow's only repair on routed
wires, so it must read the layout as sign-off reads it. In Release 1.1 it did not: sign-off failed
the top's electrical check at 2.956 ns of slew on ``scan_enable_buffer_1_24/A`` (limit 2.507 ns),
where the ECO stage had read 0.47 ns, and the top's settings then carried a special case for the
scan enable tree and an extra hold margin (Release 1.1 outline, section Scan enable slew). This
record gives the cause, the fix, and the correlation of the new ECO stage with sign-off on a
layout built without the special case (run ``corr-c``).

Cause
-----

Run ``corr-diag`` times the top's routed database of Release 1.2 (project commit b48c252), which
is the route of run ``r11-top-p`` before its ECO, in one session of the ECO stage. It extracts in
each way and measures with and without the case analysis on the ports. The figures are the worst
slew on the scan enable tree:

========================================= ============ ============
Parasitics, case analysis on ports        slow         fast
========================================= ============ ============
router's extraction, held (old ECO stage) 0.502 ns     0.504 ns
router's extraction, lifted               1.902 ns     0.967 ns
corner extractions, held                  1.839 ns     1.461 ns
corner extractions, lifted (new stage)    2.956 ns     1.811 ns
========================================= ============ ============

The last row repeats the 2.956 ns that sign-off read on the same pin,
``scan_enable_buffer_1_24/A``, after the ECO of that route (run ``so-top-a``). Two faults made up
the gap, and each alone hides most of it.

The first is the extraction. The old stage extracted with the router's own extractor and handed
the result to the timer, which annotated every scene with it, the shift scenes included. The count
of drivers without parasitics was the same after either extraction (none in the partition, 44 at
the top). That result is nominal and can't be scaled to a corner, and its wire
resistance is a third of what the open timer's extractor, which sign-off runs, gives on the same
wires. Over all nets of that route, at nominal RC::

    router's extraction       capacitance 417.81 pF   resistance 1,286,901 ohm
    open timer's extraction   capacitance 411.64 pF   resistance 4,059,894 ohm

The scan enable nets run up to 1.9 mm, so their slew is set by the wire's resistance.

The second is the router's timer, which gives the driver of a net that case analysis holds no
slew at all. Both modes hold ``scan_en`` and ``test_mode`` (0 in func, 1 in shift), so in every
scene the enable tree showed only the wire's own share. On the partition of run ``corr-a`` the
worst enable pin is a clock gate's SCE, which a ``sg13g2_buf_1`` drives over 430 um::

    rebuffer473/X ^ 0.00:0.00 v 0.00:0.00
    u_correlator.g_column[7].u_gate_odd.u_gate/SCE ^ 0.06:0.06 v 0.06:0.06

Sign-off's timer reads 0.716 ns at that pin. The final stage times on the router's timer too, so
its own reports share this fault, but it repairs nothing.

A third, smaller difference lay in the corner scaling of the final stage, which the ECO stage now
uses. Sign-off scales the nominal extraction's capacitance alone::

    note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    *C_UNIT 1.12 PF
    *R_UNIT 1 OHM

while the final stage also scaled resistance by 1.10 and 0.90. On the partition of ``corr-a`` that
put the fast corner's clock slew 3.8% under sign-off's.

Fix
---

The ECO stage now writes its layout as DEF and has the open timer extract each corner alone,
with the final stage's script and sign-off's scaling (capacitance by 1.12 at the slow corner and
0.88 at the fast one, resistance nominal). Each scene reads its own corner's file, so the func and
shift scenes of a corner share one extraction. While the stage repairs slew and fanout
(``repair_design``), and while it measures slews, it lifts the case analysis that the constraints
put on ports and puts it back afterwards, so that the router's timer computes every driver's
slew. Setup and hold are always timed with the case analysis in place. After each repair round the
stage routes, extracts all corners again and checks once more, up to three rounds.

The top's special case (``scan_enable_tree_buffer``, ``max_wire_length`` and their use in the ECO
stage) and the ECO hold margins of both levels (0.05 ns at the partition, 0.07 ns at the top) are
gone. Hold repair on extracted wires now aims at 0.05 ns at both levels, which is the top's
``hold_margin`` and the partition's ``routed_hold_margin``. The partition's repairs on estimates
keep their 0.1 ns.

Each ECO stage writes ``route.correlation`` (before repair) and ``eco.correlation`` (after it)
beside its log, with the worst slew at clock pins, on the scan enable tree (the net of
``scan_en`` and every net behind its buffers and inverters) and at other pins, and the worst setup
and hold slack of each scene. The script ``flow/common/correlation.tcl`` reads the same figures
from a sign-off timing session, with that session's own views, layout, parasitics and
constraints, and prints sign-off's worst slack beside them, which it must repeat::

    SIGNOFF_RUN=build/signoff/corr_top_c MODE=func CORNER=slow_1p08V_125C \
      openroad -exit -no_init flow/common/correlation.tcl

Correlation
-----------

Run ``corr-c`` is both levels built from the folded RTL with the fix, through the final stage
(``make abstract``, then ``make build/fpv_top/final.odb``, at four threads). A second build from
the committed scripts gave the same final DEF files (SHA-256 ``03e71004...`` for the partition and
``85308a0a...`` for the top). The top's ECO stage, with its two rounds and six extractions, took
under a minute. The sign-off figures come from
``signoff run signoff/fpv_chain.toml --only timing --out build/signoff/corr_chain_c -j 4`` and the
same for the top (``corr_top_c``), which passed all eight timing groups at both levels. Figures
are in ns, and the difference is the ECO stage's figure less sign-off's. The targets are 10% on
slew, 10 ps on hold and 50 ps on setup. Both modes read the same slews at a corner, in the flow
and in sign-off, so shift rows give slack only.

Partition (``corr-c``, sign-off ``corr_chain_c``):

========================== =========== =========== ========== =======
Figure                     ECO stage   Sign-off    Difference Target
========================== =========== =========== ========== =======
func slow, clock slew      0.2649      0.2658      -0.3%      met
func slow, enable slew     0.7160      0.7164      -0.1%      met
func slow, signal slew     1.1784      1.1791      -0.1%      met
func slow, setup slack     0.3039      0.3474      -43.5 ps   met
func slow, hold slack      0.3215      0.3213      +0.2 ps    met
func fast, clock slew      0.1162      0.1162      0.0%       met
func fast, enable slew     0.2517      0.2522      -0.2%      met
func fast, signal slew     0.4115      0.4096      +0.5%      met
func fast, setup slack     1.9827      1.9596      +23.1 ps   met
func fast, hold slack      0.1044      0.1041      +0.3 ps    met
shift slow, setup slack    4.0112      4.0113      -0.1 ps    met
shift slow, hold slack     0.3215      0.3213      +0.2 ps    met
shift fast, setup slack    5.2651      5.2652      -0.1 ps    met
shift fast, hold slack     0.1043      0.1041      +0.2 ps    met
========================== =========== =========== ========== =======

Top (``corr-c``, sign-off ``corr_top_c``):

========================== =========== =========== ========== =======
Figure                     ECO stage   Sign-off    Difference Target
========================== =========== =========== ========== =======
func slow, clock slew      0.2243      0.2249      -0.3%      met
func slow, enable slew     2.3883      2.3896      -0.1%      met
func slow, signal slew     2.0013      2.0008      +0.0%      met
func slow, setup slack     0.2628      0.2640      -1.2 ps    met
func slow, hold slack      0.2245      0.2244      +0.1 ps    met
func fast, clock slew      0.1306      0.1306      0.0%       met
func fast, enable slew     1.3574      1.3574      0.0%       met
func fast, signal slew     1.0092      1.0092      0.0%       met
func fast, setup slack     2.6373      2.6693      -32.0 ps   met
func fast, hold slack      0.0524      0.0526      -0.2 ps    met
shift slow, setup slack    4.3877      4.3877      0.0 ps     met
shift slow, hold slack     0.2246      0.2244      +0.2 ps    met
shift fast, setup slack    5.3385      5.3386      -0.1 ps    met
shift fast, hold slack     0.0524      0.0526      -0.2 ps    met
========================== =========== =========== ========== =======

The worst enable pins are ``u_correlator.g_column[7].u_gate_odd.u_gate/SCE`` in the partition and
``scan_enable_buffer_0_1/A`` at the top, the same pins in the flow and in sign-off. Before its
repair the top's ECO stage read 2.848 ns on ``scan_enable_buffer_1_5/A``, over the limit, and
``repair_design`` brought that net under it with no special case. The top took two repair rounds
(140 hold buffers, 13 repeaters), the partition one (89 hold buffers).

The setup differences are the router's timer, not the parasitics. The open timer on the flow's own
extractions gives sign-off's figures, 2.669 ns on the top's ``final.fast.spef`` and 0.347 ns on the
partition's ``final.slow.spef``, the latter on the same path
(``u_correlator.odd_word`` to ``g_column[11].g_row[1].u_pair.odd_i[17]``). The router's timer reads
one gate of it, the ``sg13g2_o21ai_1`` instance ``u_pair._580_`` (A2 falling to Y rising), at
0.226 ns against 0.186 ns, and agrees on the other stages within a few ps. Both timers' delay
reports give that arc the same table delay, 0.177 ns for an input slew of 0.199 ns and a load of
3.2 fF, which the 5% derate takes to 0.186 ns, so the router's timer adds 40 ps of its own there.
The cause of that addition was not found.

Before and after
----------------

Run ``corr-a`` had the corner extractions already, but kept the case analysis during repair and
the final stage's old scaling of resistance. Run ``corr-b`` is the partition of ``corr-a`` with the
case analysis lifted, and its ECO wrote the same layout (``eco.def`` equal). The worst misses:

============================== ================== ================== ================
Figure (ECO stage, sign-off)   Old stage          ``corr-a``         ``corr-c``
============================== ================== ================== ================
partition enable slew, slow    not run            0.068, 0.716       0.716, 0.716
partition enable slew, fast    not run            0.050, 0.252       0.252, 0.252
partition clock slew, fast     not run            0.112, 0.116       0.116, 0.116
top enable slew, slow          0.47, 2.956        1.569, 2.059       2.388, 2.390
top enable slew, fast          not recorded       1.025, 1.331       1.357, 1.357
top clock slew, fast           not recorded       0.149, 0.164       0.131, 0.131
top signal slew, fast          not recorded       0.805, 0.867       1.009, 1.009
top setup slack, slow          not recorded       0.106, 0.152       0.263, 0.264
top hold slack, fast           30 ps off          0.068, 0.063       0.052, 0.053
partition hold slack, fast     14 ps off (shift)  0.103, 0.104       0.104, 0.104
============================== ================== ================== ================

The old stage's figures are Release 1.1's (runs ``r11-top-p`` and ``so-top-a``), and its hold
offsets are those against the final stage that its hold margins made up for. ``corr-b`` read the
partition's enable tree at 0.717 and 0.250 ns against sign-off's 0.716 and 0.252 ns
(``corr_chain``), with the other figures unchanged. Sign-off's runs on ``corr-a`` are
``corr_chain`` and ``corr_top``, and both passed every timing group.

Layout figures
--------------

The figures of ``corr-c`` against Release 1.2's floors, from sign-off's timing runs and from
``make targets``' hold check:

============================== =========== =========== ================
Figure                         Floor       ``corr-c``  Verdict
============================== =========== =========== ================
partition setup slack          1.070 ns    0.347 ns    not held
partition hold slack           0.074 ns    0.104 ns    held
top setup slack                0.721 ns    0.264 ns    not held
top hold slack (fast)          0.094 ns    0.053 ns    given back
partition hold cells           1.193%      1.630%      not held
top hold cells                 0.852%      0.676%      held
============================== =========== =========== ================

Both levels pass the layout check (no router violation, no unrouted net) and the floorplan check
(partition placed at 58.13% against 57.8%, every scan register on a chain).

The top's hold slack comes back to the 0.05 ns that its ECO now aims at. Release 1.2's 0.094 ns
rested on the 0.07 ns margin that made up for the old extraction.

The two setup misses and the partition's hold cells arise before the ECO stage, which only keeps
setup above its 0.05 ns margin. The partition has 0.299 ns of setup at its clock tree stage
against 0.820 ns in Release 1.2, and its worst path on the final layout runs through the
correlator's accumulator (``u_correlator.odd_word`` to an ``odd_i[17]`` register). Its route stage
already holds 1.42% of hold cells (1.03% in Release 1.2), and its ECO adds 0.21 points, where
Release 1.2's added 0.16. The top loses its slack at routing. Global routing leaves 0.596 ns and
the extracted route 0.265 ns, and the final layout's worst path runs in the sign streamer
(``u_streamer.stream_buf`` to ``last_word[5]``). Neither was traced further here.

What failed or went unchecked
-----------------------------

* The top's route stage stopped on one gcell edge over the adjusted capacity at the sign input
  pins (Metal3, one track), so this branch lets it go on with one such edge. Detailed routing left
  no violation. The pin moves of Release 2.0 change that area again.
* Sign-off ran the timing groups alone (``--only timing``). DRC, LVS, antennas, the power grid,
  the bench and equivalence were not run on ``corr-c``.
* The typical corner was not compared, and the slews are the worst over pins that the timer checks
  against a limit. The enable tree is traced from ``scan_en`` through buffers and inverters, so
  a gate on that tree would end the trace there.
* The partition's setup difference of 43.5 ps is within the target but close to it, and the
  router's timer is its cause.
* The procedures that the special case used (``scan_enable_drivers_below``, ``resize_to`` and
  ``scan_enable_nets`` in the scan script) are no longer called by the ECO stage.

On the Release 2.0 layout
-------------------------

The Release 2.0 layout adds the spare cells, takes its pins from the tables and moves the resets.
Sign-off's whole runs ``r20-record-chain`` and ``r20-record-top`` passed it (SIGNOFF PASS at both
levels). Run ``corr2`` reads their timing sessions with ``flow/common/correlation.tcl`` in func and
shift at the slow and fast corners of each level, and the script repeated sign-off's worst slack
in all eight sessions. The ECO stage's figures are the ``eco.correlation`` files of the build that
those runs signed off (the same ``final.def`` by SHA-256). The top's shift mode now times at its
own corners, ``shift_slow_1p08V_125C`` and ``shift_fast_1p32V_m40C``. They read the same cell views
as the func corners and parasitic files identical to theirs, so both modes again read the same
slews and the shift rows give slack only. Every figure meets its target.

Partition (``corr2``, sign-off ``r20-record-chain``):

========================== =========== =========== ========== =======
Figure                     ECO stage   Sign-off    Difference Target
========================== =========== =========== ========== =======
func slow, clock slew      0.1966      0.1967      -0.1%      met
func slow, enable slew     0.6462      0.6465      0.0%       met
func slow, signal slew     1.1389      1.1397      -0.1%      met
func slow, setup slack     0.9859      1.0214      -35.5 ps   met
func slow, hold slack      0.2815      0.2812      +0.3 ps    met
func fast, clock slew      0.0964      0.0964      0.0%       met
func fast, enable slew     0.2310      0.2313      -0.1%      met
func fast, signal slew     0.3992      0.3973      +0.5%      met
func fast, setup slack     2.2350      2.2376      -2.6 ps    met
func fast, hold slack      0.1037      0.1037      0.0 ps     met
shift slow, setup slack    3.5906      3.5907      -0.1 ps    met
shift slow, hold slack     0.2816      0.2812      +0.4 ps    met
shift fast, setup slack    5.1320      5.1321      -0.1 ps    met
shift fast, hold slack     0.1037      0.1037      0.0 ps     met
========================== =========== =========== ========== =======

Top (``corr2``, sign-off ``r20-record-top``):

========================== =========== =========== ========== =======
Figure                     ECO stage   Sign-off    Difference Target
========================== =========== =========== ========== =======
func slow, clock slew      0.3321      0.3321      0.0%       met
func slow, enable slew     2.2677      2.2636      +0.2%      met
func slow, signal slew     1.7811      1.7832      -0.1%      met
func slow, setup slack     0.6462      0.6860      -39.8 ps   met
func slow, hold slack      0.2826      0.2822      +0.4 ps    met
func fast, clock slew      0.2282      0.2282      0.0%       met
func fast, enable slew     1.2778      1.2777      0.0%       met
func fast, signal slew     1.0159      1.0159      0.0%       met
func fast, setup slack     2.5580      2.5515      +6.5 ps    met
func fast, hold slack      0.0572      0.0570      +0.2 ps    met
shift slow, setup slack    4.3224      4.3227      -0.3 ps    met
shift slow, hold slack     0.2826      0.2822      +0.4 ps    met
shift fast, setup slack    5.3097      5.3097      0.0 ps     met
shift fast, hold slack     0.0572      0.0570      +0.2 ps    met
========================== =========== =========== ========== =======

The flow and sign-off name the same worst pins. The enable pins are
``u_correlator.g_column[6].u_gate_even.u_gate/SCE`` in the partition and
``scan_enable_buffer_1_24/A`` at the top. Before its repair the top's ECO stage read 2.546 ns on
``scan_enable_buffer_1_6/A``, over the limit of 2.507 ns, and its first round brought that net
under it. The top took two repair rounds (201 hold buffers, 8 repeaters), the partition one (182
hold buffers).

No figure misses its target. The setup differences at the slow corner, 35.5 ps in the partition
and 39.8 ps at the top, come closest, and both have the sign of ``corr-c``'s. They are the router's
timer again and not the parasitics. The open timer on the flow's own final extractions
(``final.slow.spef`` and ``final.fast.spef`` of each level) repeats sign-off's slews and slack at
both corners to the last digit. Sign-off's worst path in the partition runs from
``u_correlator.odd_word`` to ``g_column[9].g_row[0].u_pair.odd_q[17]``, through the same
accumulator as in ``corr-c``. At the top it runs from ``u_angle_checker.u_eval.step[3]`` into the
geometry table's macro (``u_angle_checker.u_geo_table.u_macro``). The router's own worst paths
were not read, because no figure missed.

Not compared on this layout:

* The typical corners, as on ``corr-c``.
* The flow's extractions on the router's own database. The open timer can't read that database
  (its schema revision is newer), so that check read sign-off's database of the same DEF.
