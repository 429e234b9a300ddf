Shift-mode timing models
========================

Each level now has a Liberty model of scan shift beside its functional model, at the slow,
typical and fast corner (``views/LEVEL_shift_CORNER.lib``). The model stage writes it from the
shift constraints, where ``scan_en`` and ``test_mode`` are held at 1, in a session of its own with
one corner and one mode loaded, and gives it the same load and pulse width rewrite as the
functional model. The top's shift model reads the partition's shift model. The layouts of this
record were built from this branch with ``make abstract build/fpv_chain/final.gds`` and then
``make gds top_abstract``.

A shift model holds the functional model's groups as timed in shift mode and adds setup and hold
at every ``scan_in`` pin, which the functional constraints hold at 0: 12 groups at the partition
and 54 at the top. At the top the functional inputs are held at 0 in shift, so their checks are
absent from the top's shift model.

The top's repair sessions
-------------------------

The top's clock tree, repair and final timing stages time a shift scene at the slow and the fast
corner. Before this change those scenes read the partition through its functional model, so the 24
``scan_in`` pins of the four partitions had no check in shift. The sessions that define shift
scenes now read the partition's shift model ahead of the functional one at each corner, and each
shift scene names the shift model among its libraries. The timer takes the partition's pins from
the first model read and the delays of each functional scene from the later functional model. It
warns that the functional model lacks the ``scan_in`` groups (STA-1111, STA-7722), which in
functional mode time nothing, since those pins are held at 0. A scratch session with one
partition and a shift model whose ``scan_out[0]`` arcs were moved 5 ns later read 0.78 ns at the
functional scene and 5.78 ns at the shift scene, so each scene takes its own model.

The timing repair of the clock tree stage then inserted 464 buffers where the same netlist got 463
before, and the layouts part there. A rebuild of the commit before this work in the same build
folder (``model-base``) stopped at the top's route stage, with global routing 2 gcell edges over
capacity, so there is no like-for-like layout to compare.

Sign-off
--------

The top's sign-off configuration adds three shift corners, ``shift_slow_1p08V_125C``,
``shift_typ_1p20V_25C`` and ``shift_fast_1p32V_m40C``, each with the kit's cells, RC and role of
its functional corner. The functional mode runs on the three kit corners and shift on the three
shift corners. The partition's ``lib`` table is keyed by corner name. The scripts of run
``model_top`` read ``fpv_chain_shift_CORNER.lib`` in the three shift sessions and
``fpv_chain_CORNER.lib`` in the three functional ones. The memories take the kit's view of each
role, and the shift corners' extracted parasitics are equal to the functional corners' once the
header lines are left out. Power is pinned to the functional typical corner, since two corners now
have that role.

Run ``model_top_funcview`` signed off the same layout with the previous configuration, where shift
timed the partition through its functional model. Worst shift slack in ns:

=======  ==================  ==================  ==============================
Corner   Shift model         Functional model    Partition ``scan_in`` pins,
         setup / hold        setup / hold        shift model, setup / hold
=======  ==================  ==================  ==============================
slow     4.4208 / 0.3664     4.4208 / 0.3664     25.042 / 0.8201
typ      5.0211 / 0.1986     5.0211 / 0.1986     26.968 / 0.4497
fast     5.3542 / 0.0972     5.3542 / 0.0972     27.991 / 0.2497
=======  ==================  ==================  ==============================

With the functional model the run timed 16,389 ends and none at the partitions' ``scan_in`` pins.
With the shift model it timed 16,413, those 24 pins among them, the worst hold being
``u_chain0/scan_in[5]`` from ``scan_in[5]`` at the fast corner. No worst slack of the mode moved,
and every functional item is the same in both runs. The partition's own sign-off (``model_chain``,
``--only timing``) passed all 8 checks, with a shift hold slack of 0.0831 ns at the fast corner.

The new corner names change the names of every shift item of the top's run: ``slack``,
``electrical``, ``clocks`` (port skew and slew), ``corners`` and ``parasitics`` items now carry
``shift_CORNER`` where they carried ``CORNER``, and the figures become
``setup_slack_shift_shift_CORNER_ns``, ``hold_slack_shift_shift_CORNER_ns`` and
``clock_arrival_CLOCK_shift_shift_CORNER_ns``. The run also adds ``corners`` and ``parasitics``
items and ``wire_capacitance_shift_CORNER_pf`` figures for the three shift corners, and
``timed_endpoints`` grows by 24.

Model check
-----------

``make model-check`` now also runs each level's shift model at each corner (``LEVEL-CORNER-shift``,
12 runs in all). A shift arc must lie within 50 ps of the layout's timing, because 2% of the
40 ns shift period would pass a ``scan_in`` hold arc that is wrong by several times the
partition's shift hold margin. Functional arcs keep 2% of their clock's period.

Run ``model-a`` held every shift kind to 50 ps both ways. The partition's three functional runs
passed, and so did every port arc of its three shift runs, but their clock pins failed: the minimum
pulse width of ``clk_core`` (high) was +58.5 ps at fast and +59.7 ps at typ, and the minimum period
of ``clk_rx`` +50.2 ps at slow, the model asking more than the layout in every case. The same
figures appear in the functional runs. The model writer's timer puts a pulse width check on each
clock gate's clock pin and the open timer that sign-off runs does not: at the partition's fast
corner the first lists 10,717 pins, the 51 clock gates among them, and the second 10,665 pins and no
gate. The same check run in the writer's timer read the pulse width exactly there (0.0 ps). The
pulse width and minimum period are therefore held to 50 ps only where the model asks less than the
layout needs, and to the functional 2% of the period where it asks more. The top's runs of
``model-a`` did not finish, because the check was changed while they ran.

Run ``model-b``, with that rule, passed all 12 runs, and run ``model-e`` on the final commit wrote
the same reports. Worst difference at the scan ports, model less layout, in ps, with the worst
interface arc and clock pin check of each run:

=========  ======  ======  ======  ============  ============  =======================  ====================
Level      Corner  Setup   Hold    Clock to out  Clock to out  Worst interface arc      Worst clock pin
                   in      in      (late)        (early)
=========  ======  ======  ======  ============  ============  =======================  ====================
partition  slow    +1.1    -1.0    +2.1          -1.1          +35.8, hold ``rb_req``   +50.2, period clk_rx
partition  typ     -0.4    +0.5    +1.5          -0.7          +21.9, hold ``rb_req``   +59.7, pulse clk_core
partition  fast    -0.2    +0.2    +1.0          -0.6          +15.3, hold ``rb_req``   +58.5, pulse clk_core
top        slow    -1.7    +1.5    +5.6          -1.4          +5.6, ``scan_out[25]``   +18.0, pulse clk_core
top        typ     +1.8    -1.7    +3.1          -1.7          +3.1, ``scan_out[25]``   +8.9, pulse clk_rx
top        fast    -0.7    +0.7    +2.1          -0.9          +2.1, ``scan_out[25]``   +8.4, pulse clk_rx
=========  ======  ======  ======  ============  ============  =======================  ====================

The partition has 12 arcs of each kind at its scan ports and the top 54, and each run compared 720
(partition) or 628 (top) interface arcs in all.

``make model-check-faults`` gained three shift cases. Run ``model-c`` (seven cases) and run
``model-d`` (all eight) missed none:

============================  ============================================  ===============================================
Case                          Fault                                         Reason given
============================  ============================================  ===============================================
``scan_in_hold_shift``        partition, fast: hold of ``scan_in[0]``       hold: 2 of 194 arcs over the limit, worst
                              60 ps later                                   ``scan_in[0]`` clk_core rise +0.0602 ns
``scan_out_late_shift``       top, slow: late clock to ``scan_out[26]``     late: 2 of 254 arcs over the limit, worst
                              60 ps later                                   ``scan_out[26]`` clk_apb rise +0.0616 ns
``clk_core_pulse_shift``      partition, fast: pulse width of clk_core      pulse: 2 of 4 arcs over the limit, worst
                              120 ps narrower                               clk_core low -0.1005 ns
============================  ============================================  ===============================================

The first two would have passed under the functional share of the shift period (0.8 ns). The fault
cases now also read output tables that carry their own load indices: before, the case
``rpt_valid_output_late`` could not be made on the present models ("the group has no delay or
constraint table").

Open
----

- Run ``model_top`` failed ``electrical``: ``rebuffer1558/X`` drives 301.5 fF against the 300 fF
  limit at the slow corner, in both modes. It is a repair buffer in ``u_regs`` on a functional
  net, and run ``model_top_funcview`` shows it too, so it does not come from the shift model in
  sign-off. Whether the repair sessions' shift scenes led to it cannot be told, since the rebuild
  without them did not route (``model-base``).
- Only ``--only timing`` and ``--only power`` were run on the new configuration. Run
  ``model_top_power`` passed at ``typ_1p20V_25C`` with 22.594 mW, which leaves out the partitions,
  because no whole run of the partition was made. The record, levels and ir checks were not run,
  and runs/signoff.csv still holds the previous figure names.
- The clock pins' pulse width and minimum period are not held to 50 ps on the side where the model
  asks more than the layout needs (up to 59.7 ps).
- The top's resolved shift constraints (``make resolved_sdc``) still read the partition's
  functional model. They set no budget against a partition register, so the files do not depend on
  it, but that was not compared.
