======================
Building Suita-FPV
======================

Suita-FPV is built from RTL to GDS by make, one level at a time: the chain partition
``fpv_chain`` first, then the top level ``fpv_top``, whose synthesis and layout read the
partition's abstract and timing views. Every result comes from the committed files and goes to
``build/``, which is not committed. Make ``build/`` a link to a folder of your own before the
first build if you want the results kept elsewhere.


What you need
=============

You need the installed ``signoff`` command, which is the project's sign-off, the team's
synthesis, place-and-route, simulation and equivalence tools described in ``tools/``, and the open
tools Yosys, SymbiYosys (``sby``), OpenROAD, Verilator and KLayout, with IHP SG13G2 in
``$PDK_ROOT/ihp-sg13g2``. A release is signed off only when one ``make signoff`` run from a clean
checkout gives ``SIGNOFF PASS`` at every level and every project check in it passes.


A whole build
=============

``make signoff`` builds the release from ``rtl/``. It empties the build folder, builds the
partition to GDS, abstract and timing views and then the top, and collects the views of both
levels in ``build/handoff`` (``make handoff``). It runs ``signoff run`` on
``signoff/fpv_chain.toml`` and on ``signoff/fpv_top.toml``, and every project check on the
layouts: the audit, which also reads the hand-off netlists, and the floorplan, pin, layout, scan,
four-state reset, flat timing, target, equivalence, GDS cell, timing model and macro reset checks.
It also runs the multicycle proof, the project's own fault run, the power run of the 128 MHz
grade (below), the reset path query and the reset assertion check, the checker's unit test at
twelve seeds with its fault run, and the proofs of the mutant survivors. The proofs, the reset
path query and the reset assertion check also run on their bad inputs, each of which must fail.
The strict antenna check runs beside the sign-off runs. Every step runs, and the target fails if
any step failed. ``SIGNOFF_THREADS`` sets the sign-off runs' threads, while the layout keeps
``THREADS`` (4), on which its result depends. ``make -n signoff`` prints the sign-off runs and
checks without running them.

The layout stages of each level are ``floorplan``, ``grid``, ``place``, ``cts``, ``route``,
``eco`` and ``final``. Each saves its database in ``build/LEVEL``, and the route stage also saves
its global route as ``groute``. A stage is made again only when its inputs change, so after an
edit you restart from the stage that the edit touches. The place stage adds the spare cells and
stitches the spare registers into the scan chains. The ECO stage repairs the routed level on
extractions of each corner, made as sign-off makes them, and writes its slews and slack in
``route.correlation`` and ``eco.correlation``. The final stage extracts the routed level once for
each corner and times it on those extractions.


The 128 MHz grade
=================

Both grades use the one layout, which ``make signoff`` builds and signs off at 6.25 ns. The core
period is the variable ``core_period`` of the functional constraints (6.25 ns unless it is set),
and both sign-off configurations hold it in ``[vars]`` beside the design file. ``make power-128``
gives the 128 MHz grade's power from one power-only sign-off run of each level on the built
layout. It copies each level's design file with the core clock at 7.8125 ns
(``scripts/design_period.py``), so that the workload is also simulated at that period, and passes
both to ``signoff run --only power`` with ``-D design=...`` and ``-D core_period=7.8125``. The
results go to ``build/signoff/power_128_LEVEL``.

A power-only run judges no timing, and none is needed, because a layout that meets 6.25 ns has
more room on every setup path at 7.8125 ns, its hold does not depend on the period, and the
crossing and reset bounds of 6.0 ns are the same at both.


Continuous integration
======================

The test command is ``make ci`` (run by ``.ci/run``). It runs these steps, side by side where they
do not depend on each other, and prints the time of each:

- a check that every tool that CI needs is installed, ``sby`` among them,
- ``signoff run --only lock,design,bench,mutants,coverage`` on both levels,
- the multicycle proof of the sign buffer reads and its three bad inputs (``make multicycle-proof``
  and ``make multicycle-proof-faults``), the project's own fault run (``make project-faults``),
  the checker's unit test at seeds 1, 2, 5 and 7 (``make unit-checker``), and the proofs of the
  mutant survivors with their bad inputs (``make survivor-proofs``, ``make pair-proofs`` and their
  ``-faults`` targets),
- synthesis and the layout of both levels at full size, through detailed routing, the timing ECO
  stage, the final stage and GDS, and the partition's abstract and timing views,
- ``signoff run --early`` on each placed level,
- the layout check of each routed level,
- the equivalence proof of each level's routed netlist against its RTL,
- the audit, the floorplan check of both levels with its scan and spare parts, and the bad inputs
  of the layout and floorplan checks,
- the pin check of both routed levels and its bad inputs,
- the GDS cell check of both levels and its bad inputs,
- the reset path query on the top's final netlist (``make reset-paths``) and on its bad input
  (``make reset-paths-faults``), and the reset assertion check with its bad input (``make
  reset-assertion`` and ``make reset-assertion-faults``).

A step that fails is reported as listed when ``signoff/pending`` names it with its figure, and
CI fails on any other.

The steps are arranged to finish in about 30 minutes with four threads a run. CI of this release
has not yet run in full, because its first layout is still to be built.


Targets
=======

=====================================  ==============================================================================
Target                                 What it builds or checks
=====================================  ==============================================================================
``make kit``                           restricted cell views in ``build/kit`` from the installed kit, checked against
                                       ``kit/approved_cells.txt``
``make synth``                         netlists of both levels
``make place``, ``make final``         both levels through placement or the final stage (``make floorplan``,
                                       ``grid``, ``cts`` and ``route`` stop at theirs)
``make gds``, ``make abstract``        both levels routed to GDS, and the partition's abstract and timing views of
                                       both modes
``make top_abstract``                  the top's abstract and timing views of both modes
``make bench``                         every testbench run in both simulators
``make early``                         ``signoff run --early`` on each level's placed DEF
``make audit``                         every netlist and DEF that synthesis and each layout stage write at both
                                       levels, and the hand-off netlists once ``make handoff`` has run, against the
                                       approved cell list
``make audit-faults``                  the audit on banned cells, a drive-1 clock buffer, a delay cell off the
                                       list, and a stage DEF or hand-off netlist taken away
``make check``                         the audit and the floorplan check of both placed levels: outline,
                                       utilization, macros, pin sides, routing layers, TopMetal2 spacing, scan
                                       chains, and the spare set (each spare cell's count against the
                                       specification's table, its reach over the cell rows, and every spare input
                                       tied). ``FLOORPLAN_STAGE=final`` reads the final DEF instead.
``make check-layout``                  the routed layout of each level against the faults that CI stops on
``make check-faults``                  the layout and floorplan checks on each bad input in ``tests/cases/layout``
                                       and ``tests/cases/floorplan`` (among them ``spares_sparse``, a spare set too
                                       small and too sparse, with an extra cell and an open input), each of which
                                       must give its own verdict
``make pins``                          the signal pins of each routed level against its pin table
                                       (``flow/LEVEL/pins.txt``, written by ``scripts/pin_table.py`` from Release
                                       1.1's final DEF, with the top's ``scan_out`` rows of partitions 2 and 3
                                       placed by ``scripts/scan_out_pins.py``). Only the top's ``rst_core_n`` and
                                       ``rst_rx_n`` may leave the table.
``make pins-faults``                   the pin check on the partition's table with one pin a track off, and on the
                                       top's layout without its two resets named as moved, each of which must fail
``make model-check``                   both Liberty views of each level, functional and shift, at the slow, typical
                                       and fast corner (12 runs) against the open timer's timing of its layout.
                                       Every functional arc must lie within 2% of its clock's period and every
                                       shift arc within 50 ps (a clock pin's pulse width and period within 2% where
                                       the model asks more than the layout needs), and no reset pin may carry a
                                       check.
``make model-check-faults``            the model check on damaged copies of the views that the cases in
                                       ``tests/cases/model`` describe, three of them shift views, each of which must
                                       fail for its own reason
``make gds-check``                     every cell of each level's merged GDS against its source cell, by layer and
                                       datatype, shapes and instances, with nothing repeated beyond its source
``make gds-check-faults``              the GDS cell check on the bad layouts that ``tests/cases/gds/gds_cases.py``
                                       writes, each of which must fail with its own message, and on two clean merges
``make power-table``                   each level's power at the workload by group, from the sign-off runs
``make power-table-faults``            the power table on its bad inputs in ``tests/cases/power``
``make power-128``                     the power of both levels at the 128 MHz grade's period on the same
                                       layouts (see The 128 MHz grade)
``make scan``, ``make xprop``          scan shift through every chain, four-state reset simulation
``make targets``, ``make flat``        targets that sign-off does not measure, and timing across the hierarchy
                                       with the clock-tree slew and each reset's longest leg
``make flat-faults``                   the flat timing on its bad inputs in ``tests/cases/targets``
``make antenna``                       the strict antenna check of each level's GDS, outside CI
``make antenna-faults``                the strict antenna check on the layouts and reports in ``tests/cases/antenna``
``make equivalence``                   the last netlist of each level against its RTL
``make equivalence-rtl``               the RTL of ``rtl/`` against the RTL in ``REF_RTL_DIR``, at both levels
                                       (``make equivalence-rtl-fpv_chain`` and ``equivalence-rtl-fpv_top`` take
                                       one level). The RTL of ``rtl/`` is synthesized in a scratch build, and
                                       its netlist is proved against the reference RTL. The target fails
                                       without ``REF_RTL_DIR``.
``make multicycle-proof``              the proof from reset that each sign buffer capture register loads only on
                                       the second edge after a read of its buffer, with no access on the edge
                                       between, which the constraints' multicycle path assumes
``make multicycle-proof-faults``       the same proof on the three broken streamers in ``tests/cases/formal``,
                                       each of which must fail with a counterexample
``make project-faults``                broken copies of the RTL in ``tests/faults`` that the project runs beside
                                       the bench's own fault runs, each of which one named bench case must fail
``make macro-resets``                  every asynchronously reset register in the fan-in of a macro's enable, write,
                                       address or data pins, and ``make macro-resets-faults`` on its bad inputs
``make unit-checker``                  the angle checker's unit test at ``UNIT_CHECKER_SEEDS`` (1 to 12), and
                                       ``make unit-checker-faults`` on the broken checkers in
                                       ``tests/unit/checker/faults``, each of which it must fail
``make reset-paths``                   paths from ``rst_core_n`` and ``rst_rx_n`` to every ``apb_`` output of the top's
                                       final netlist, through the registers' clear arcs, of which there must be
                                       none. ``make reset-paths-faults`` runs it on a top synthesized from a copy
                                       of ``rtl/`` whose APB end of the acknowledge pair is cleared by the link
                                       reset (``tests/cases/reset_paths``), where it must find the path from
                                       ``rst_core_n`` to ``apb_pready``. Both read the partition's views.
``make reset-assertion``               every register that a reset's assertion reaches between clock edges through
                                       logic and clear arcs, although the reset does not clear it, in the partition's
                                       final netlist (``RESET_ASSERTION_CHAIN_NETLIST``) and in the top's read with it
                                       (``RESET_ASSERTION_TOP_NETLIST``), of which there must be none. Registers
                                       without a live clear pin and the first stages of synchronizers are left out.
                                       ``make reset-assertion-faults`` runs it on a partition synthesized with
                                       Release 3.1's FIFO read side, where it must name ``rst_rx_n`` and the sign
                                       queue's ``read_pointer`` or ``sq_level``
``make survivor-proofs``               the proofs that four survivors of the top's mutant draw change nothing that
                                       the design reads, and ``make survivor-proofs-faults`` on five broken mutants
``make pair-proofs``                   the proofs that five survivors of the partition's mutant draw change no
                                       output, each beside the design, and ``make pair-proofs-faults`` on eight
                                       broken copies. ``make pair-proofs-open`` holds the proofs that give no
                                       answer yet.
``make handoff``                       GDS, LEF, netlists, Liberty of both modes, SPEF and SDC of both levels for
                                       chip integration, with the setup script and a table of the views, in
                                       ``build/handoff``
``make images``                        the pictures of both routed levels in ``doc/images``
``make ci``                            the CI steps above
``make signoff``                       the whole build and sign-off described above, outside CI
=====================================  ==============================================================================


The layout check
================

The layout check (``scripts/check_layout.py``) reads the files that the final stage writes. It
fails on an unconstrained endpoint in any mode, a constraint that names nothing, an illegal macro
or cell placement, a supply pin off its net or a supply net in pieces, a net or pin that no wire
reaches, a router violation, and negative setup or hold slack at any corner and mode. It also
fails when one of its reports is missing or cannot be read. A known miss is listed in
``signoff/pending`` with its figure under the key ``LEVEL_layout_KIND``, where the kind is one of
``unconstrained``, ``unmatched``, ``macros``, ``placement``, ``supply``, ``unrouted``, ``drc`` and
``slack`` (for example ``fpv_top_layout_slack``). A listed kind that passes must be removed.


The strict antenna check
========================

The strict antenna check (``make antenna``, ``scripts/antenna_strict.sh``) runs the kit's antenna
deck on each level's GDS, edited at run time so that a net is protected at a metal only by a
diode or a driver that joins it at or below that metal. The kit's own deck credits a driver that
only a higher metal joins, and can pass nets that cross a partition's edge. The check prints the
worst ratios with their cells and nets. A gate at or over the limit of 200 (20 for the via rules)
fails, unless its ratio is at most 1.1 times the limit and its cell is named in the row
``LEVEL_antenna`` of ``signoff/pending``. A missing GDS or report, or a report that cannot be read,
fails.


Earlier releases
================

Each release is rebuilt from its own commit. Check out the commit in a clean clone beside the
locked limits, leave ``build/`` empty and run ``make signoff``. The functional ECO of Release 3.1
and its sign-off configurations are kept in ``eco/`` and run at commit 8589fa8, so build Release
3.1 there. Release 3.0 is commit 1013385. Release 2.1 is commit c6f5ac8,
which builds Release 2.0's layouts and applies the metal-only ECO of the partition to them, and
Release 2.0 is commit 8efcbef. Release 1.2 (commit b48c252)
rebuilds Release 1.1's layouts and applies its functional ECO to them, Release 1.1 is commit
d53bf10 and Release 1.0.1 commit 0a529a3. The run records of those releases give their figures
and hand-off sums.


Folders
=======

================  ===========================================================================
Folder            Contents
================  ===========================================================================
``rtl/``          Verilog of both levels (``common``, ``chain``, ``top``)
``model/``        reference model of the testbench
``tb/``           self-checking testbench and its fault runs
``constraints/``  SDC by level and mode (``func``, ``shift``)
``flow/``         floorplan, power grid, scan, spare cells, placement, clock tree, routing and ECO
                  stages, and each level's pin table
``designs/``      design description of the partition (the top's own is ``design.json``)
``tools/``        everything that names the team's tools, with their versions
``kit/``          approved cell list
``scripts/``      setup script and the project's own checks
``signoff/``      sign-off configurations of this release, the specification's limits and open
                  items
``eco/``          the functional ECO of Release 3.1 with its patches, script and sign-off
                  configurations
``doc/``          specification, interface, integration notes, design review and this guide
``runs/``         run table and run records
``tests/``        unit testbenches, proofs (``tests/formal``), check inputs (``tests/cases``) and
                  deliberate faults (``tests/faults``)
================  ===========================================================================
