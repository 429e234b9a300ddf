Timing models of both levels
============================

The record Top timing model against the layout found the top's Liberty model early on some
outputs and carrying setup checks on its reset pins. This record covers the fix at both levels
and the check that now guards every kind of arc in the models.

Check
-----

``scripts/check_model.tcl`` replaces the top's own check and serves both levels. It reads one
level's model of one corner and times that level's final layout in the open timer that sign-off
runs, with the corner's extraction and the functional constraints without port drivers and
budgets. For the top it reads the partition through the partition's model of the same corner.
Besides setup, hold and clock to output, it now compares the clock pins' insertion delays (the
earliest and latest arrival at the registers, memories and partitions behind each clock pin),
the minimum pulse width (the widest pulse that the layout's pulse width checks ask at the pin)
and the minimum period (the clock's period less the worst register-to-register slack of that
clock). A reset pin, taken from the ``set_max_delay -from [get_ports ...]`` lines of the
constraints, fails the check if the model gives it any setup, hold, recovery or removal arc, and
the layout's slack against that maximum delay is printed. Output arcs are read at the load that
the constraints hang outside the block (20 fF). The bar is unchanged: every compared arc within 2%
of its clock's period, no arc on one side only and no kind empty. ``make model-check`` runs it for
both levels at the slow, typical and fast corner.

``make model-check-faults`` writes five bad copies of the models at run time and passes only if
each fails for its own reason. All five did (run ``model-before``): a 1 ns later setup on
``res_ready`` (+1.0017 ns), a 0.5 ns later output arc on the partition's ``rpt_valid``
(+0.4998 ns), a setup check copied onto ``rst_apb_n`` ("reset pin rst_apb_n carries a synchronous
check: setup_rising to clk_rx"), a 0.3 ns later insertion delay on the partition's ``clk_core``
(+0.3002 ns) and a hold arc taken off ``apb_psel`` ("layout only").

Before
------

Run ``model-before`` checked the Release 1.0 models against the Release 1.0 layouts. All six
runs failed. Worst difference of each failing kind, model less layout:

=======  ======  ===========  ========================  ===========  ===========  =========
Level    Corner  Kind         Pin                       Model (ns)   Layout (ns)  Diff (ns)
=======  ======  ===========  ========================  ===========  ===========  =========
chain    slow    late         ``scan_out[5]``           0.9726       1.1953       -0.2228
chain    slow    early        ``scan_out[5]``           0.9459       1.1691       -0.2231
top      slow    late         ``sts_ready``             4.0875       4.4100       -0.3225
top      slow    early        ``sts_ready``             4.0426       4.3664       -0.3237
top      slow    pulse        ``clk_core``, high        0.7252       0.5145       +0.2107
top      typ     late         ``sts_ready``             2.4888       2.6734       -0.1845
=======  ======  ===========  ========================  ===========  ===========  =========

Every run also failed on the reset pins: the partition's model gave ``rst_core_n`` and
``rst_rx_n`` four setup checks, and the top's gave its three reset pins seven. Setup, hold and
insertion delay agreed within 42 ps everywhere, and the minimum period within 49 ps.

Causes and fixes
----------------

The model writer indexes each output table by the driver's whole load, the block's own wire on
the output net included, and writes that wire as the output pin's capacitance. The open timer adds
an output pin's capacitance to the net, so it read these models right, and the sign-off runs and
the flow did too. A timer that takes the index as the load outside the block, as the check does
(and as synthesis appears to, see below), reads each arc early by the wire (55.5 fF on the top's
``scan_out[0]``). The model stage (``flow/common/model_loads.tcl``, run by each level's
``timing_model.tcl``) now shifts every load index of an output pin down by that wire, so that the
first point is 0, and gives the pin no capacitance. The open timer gives the same delays from both
versions: ``clk_core`` to ``rb_valid`` at 20 fF reads 1.77594 ns rise and 1.71917 ns fall from
either partition model.

Reset pins carried setup checks because the model's constraints timed them as inputs. The model
stage now adds ``set_false_path -from [get_ports rst_*]`` to the copy of the constraints that the
writer reads, so the reset pins keep their capacitance and carry no check. The integration notes,
section Clocks and resets, give the chip the assertion bound instead. The top's sign-off then saw
no crossing at the partitions' reset pins, and its crossings check failed on the two entries that
named them, so those entries were dropped (``signoff --only crossings``: 6 of 6 items pass).
The top's leg of the reset bound into each partition is no longer timed by the top's own sign-off,
and flat timing (``make flat``), which reads both netlists, times the whole 6.0 ns path.

The new pulse width kind showed that the writer leaves the clock reconvergence credit out of each
clock pin's minimum pulse width, which sign-off takes. The model then asks up to 0.21 ns more
than the layout needs. The model stage now times the pulse width checks with and without the
credit and takes the difference off each clock pin's tables (0.156 ns on the top's ``clk_core``
high at slow, 0.113 ns on the partition's ``clk_core`` low).

The writer's own file stays in ``views/written`` beside each rewritten model, and the model's
second line says what was rewritten.

After
-----

Run ``model-after-release-layout`` wrote the top's models again, with the new stage, on the
Release 1.0 layout and the corrected partition models, and checked them. All three corners pass:

=======  ===========  ========================  ===========  ===========  =========
Corner   Kind         Pin                       Model (ns)   Layout (ns)  Diff (ns)
=======  ===========  ========================  ===========  ===========  =========
slow     late         ``scan_out[19]``          3.3258       3.3230       +0.0028
slow     early        ``scan_out[7]``           3.8557       3.8589       -0.0032
slow     pulse        ``clk_core``, high        0.5330       0.5047       +0.0282
typ      late         ``scan_out[24]``          2.0713       2.0685       +0.0028
fast     pulse        ``clk_core``, high        0.2145       0.1922       +0.0223
=======  ===========  ========================  ===========  ===========  =========

Run ``model-after`` checked both levels of the Release 1.0.1 layouts at all three corners, and all
six runs passed. At the slow corner the worst differences were +0.0029 ns (partition, late),
+0.0045 ns (top, late), +0.0403 ns (partition, hold), +0.0408 ns (top, hold), +0.0291 ns
(partition, pulse), +0.0182 ns (top, pulse) and +0.0494 ns (partition, ``clk_rx`` minimum period).
The release run repeats this check (record Release 1.0.1).

Effect on the top
-----------------

The top's sign-off reads the partition through its model. Run ``so_slack_newmodel`` timed the
Release 1.0 top layout with the corrected partition models (``signoff --only slack``): setup slack
0.567833 ns and hold slack 0.012701 ns, exactly as in the release run. The sign-off slack does not
move, because the open timer read the old models right.

Synthesis of the top reads the partition's slow model and times its outputs by the index alone.
With the corrected model, the partition's outputs reach the top later by their wire, and the top's
netlist changed in ``u_angle_checker``. The model with only the reset checks removed gave a netlist
identical to Release 1.0's, and the pulse width credit changed nothing further, so the difference
comes from the re-indexed output tables alone. The top's layout follows the netlist, so its final
DEF differs from Release 1.0's, while the partition's DEF is the same byte for byte. On the new
layout the flow's final timing gives:

=================================  ===========  ===============
Figure (flow, final stage)         Release 1.0  Release 1.0.1
=================================  ===========  ===============
Cells placed                       17,396       16,822
Hold cells (share of cell area)    1.279%       0.813%
Setup slack, slow                  0.554 ns     0.142 ns
Hold slack, fast                   0.019 ns     0.064 ns
Flat setup and hold (make flat)    0.550 ns,    0.135 ns,
                                   0.019 ns     0.054 ns
=================================  ===========  ===============

The worst setup path now runs from ``u_streamer.sq_nff[0]`` to ``u_chain3``, the far partition,
through six buffers that timing repair strung on it (0.14 ns). The margin is smaller than before,
but it is met at the flow, at sign-off and flat (record Release 1.0.1).

Not checked
-----------

Shift mode has no model and was not compared. The open timer lists only the worse polarity of
each pin's pulse width check and leaves out clock gate pins, which the router's timer includes
(the partition's worst ``clk_core`` high is a gate, 0.420 ns, against 0.396 ns at a macro). The
model's minimum period stands up to 49 ps above the layout's on the partition's ``clk_rx`` at the
slow corner, for a reason not found. Both are within the bar.
