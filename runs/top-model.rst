Top timing model against the layout
===================================

Nothing in the project reads the top's Liberty model, so run ``top-model`` compared it with the
top's own timing on the frozen RTL's final layout. ``scripts/check_top_model.tcl`` reads the
model of one corner and times the layout in the open timer that sign-off runs: the final DEF, the
extracted SPEF of the corner, the partition's abstract and timing view of the same corner, and the
committed functional constraints. Because a model's arcs count from an ideal edge at its clock
pins, the script leaves out the constraints' port drivers and port budgets and times every input
against each clock pin with a zero delay, and every output from each clock pin. It also takes the
clock uncertainty out, because a Liberty check carries none. Setup and hold keep the 5% derates,
since no timer derates a check, while the clock-to-output arcs are compared with the nominal
delays that the user's timer derates as it derates any cell. Each model table is read at the
layout's port transitions and at the 20 fF that the constraints hang on each output.

You run it from the project's root, for each corner::

    LEVEL_BUILD=build/fpv_top PARTITION_BUILD=build/fpv_chain KIT_DIR=build/kit THREADS=4 \
      CORNER=slow SDC=constraints/fpv_top.func.sdc openroad -exit -no_init scripts/check_top_model.tcl

It fails when an arc differs by more than 2% of its clock's period, when an arc stands on one side
only, or when a kind has no arc. The models were written by ``make top_abstract`` from the final
layout of the frozen RTL, and both corners were run on that layout.

Results
-------

The model holds 1,648 comparable arcs at each corner: 570 setup and 570 hold values (285 pairs of
input and clock, both data edges) and 254 early and 254 late values on 127 outputs. The worst difference of each
kind, model less layout, was:

======  ======  ==========================  ==========  ===========  ===========
Corner  Kind    Pin and clock               Model (ns)  Layout (ns)  Difference
======  ======  ==========================  ==========  ===========  ===========
slow    setup   ``sts_data[9]``, clk_core   -0.6522     -0.6515      -0.0007
slow    hold    ``sts_valid``, clk_core     1.0170      0.9770       +0.0399
slow    late    ``scan_out[2]``, clk_core   2.9447      3.1405       -0.1958
slow    early   ``scan_out[2]``, clk_core   2.8818      3.0789       -0.1971
fast    setup   ``apb_penable``, clk_apb    0.3262      0.3257       +0.0005
fast    hold    ``sts_valid``, clk_core     0.4792      0.4627       +0.0165
fast    late    ``scan_out[2]``, clk_core   1.2789      1.3597       -0.0808
fast    early   ``scan_out[2]``, clk_core   1.2433      1.3250       -0.0817
======  ======  ==========================  ==========  ===========  ===========

Every setup check agrees within 1 ps and every hold check within 40 ps. At the slow corner 15
output arcs differ by more than the 0.156 ns limit, all on ``scan_out[0]`` to ``scan_out[5]``
(partition 0's chains) and ``apb_prdata[4]``, and the check fails. At the fast corner no arc
passes the limit, but the same outputs head the list. Seven reset arcs stand in the model alone
(below), so the check fails at both corners.

Output load
-----------

The model's clock-to-output tables are indexed by the output net's whole capacitance, with the
block's own wire from the port buffer to the pin included, while a user's timer reads that index
as the load outside the block. Read at the net's total capacitance, the tables agree with the
layout within 2 ps:

=================  ===========  ===============  ==============  ===========
Output, late rise  Wire inside  Model at 20 fF   Model at total  Layout
=================  ===========  ===============  ==============  ===========
``apb_prdata[4]``  36.5 fF      1.0709 ns        1.2308 ns       1.2301 ns
``scan_out[0]``    42.3 fF      2.9751 ns        3.1604 ns       3.1586 ns
``res_valid``      4.2 fF       2.4323 ns        2.4514 ns       2.4502 ns
=================  ===========  ===============  ==============  ===========

Both timers give the layout the same path to within 1.2 ps (``scan_out[0]``: 3.1586 ns in the open
timer, 3.1598 ns in the router's), so the gap lies in the model, not in the timer. An output with
a long wire inside the block therefore reaches the user up to 0.2 ns earlier in the model than on
the layout at the slow corner, which is optimistic for the receiver's setup. The partition's model
is written by the same command and is read by the top's own timing, so its outputs will carry the
same error. That was not measured here, and flat timing is what covers it.

The proposed fix is in ``flow/fpv_top/timing_model.tcl`` and ``flow/fpv_chain/timing_model.tcl``.
After ``write_timing_model``, write the wire capacitance of each output port's net from the
extracted parasitics, and shift each output arc's load index by it, so that the value given for
a load L is the old value at L plus that wire. The timing model scripts were not changed, because
the fault lies in how the model writer takes the output net, which neither script sets.

Reset pins
----------

The model carries setup checks from ``rst_core_n``, ``rst_rx_n`` and ``rst_apb_n`` to the clock
pins (from -1.180 to 2.427 ns at the slow corner). The committed constraints bound reset assertion
at 6.0 ns from each pin instead (``set_max_delay -ignore_clock_latency``, slack 3.11 to 5.36 ns),
which a Liberty cell cannot express. At chip level those arcs would hold a reset to a clock that it
does not follow. The integration constraints must keep the 6.0 ns bound on the reset pins and
take the model's reset arcs as asynchronous. This is left open, and the check fails on the seven
arcs until it is settled.

Bad input and what was not checked
----------------------------------

``tests/cases/top_model/res_ready_setup_late.txt`` moves the setup of ``res_ready`` against
clk_core 1 ns later in a copy of the slow model. ``scripts/top_model_cases.py`` runs the check on
that copy, and the check failed with the worst setup difference at ``res_ready``, +0.9994 ns.

The clock pins' insertion delays, minimum pulse width and minimum period (11 arcs) were not
compared, nor the typical corner, the shift mode or the partition's model.
