Frozen RTL to GDS and sign-off
==============================

The RTL was frozen after the last review fixes, at the commit that keeps a flushed round's
verdict on its own number, stops a stray strobe from costing every later round and keeps the
tables and the log safe from a core reset. Runs ``chain-route-d`` and ``top-route-c`` take that
RTL from synthesis to GDS and views, with the flow as the run record Hold budgets at the
partition pins left it, the top's memory halo at 2.4 um, clk_apb's port split into two leaf
groups and the top's scan inputs buffered at their ports.

========================= ================== ==================
Figure                    ``chain-route-d``  ``top-route-c``
========================= ================== ==================
cells at synthesis        29,548             11,480
cells placed and routed   34,124             17,236
utilization               60.49%             23.47%
hold cells                1.20%              0.83%
setup WNS slow (flow)     0.685 ns           0.844 ns
hold WNS fast (flow)      0.089 ns           0.042 ns
global route overflow     none               none
router violations         0                  0
antenna faults            0                  0
========================= ================== ==================

The partition grew by 157 cells at synthesis with the skip count of the round timeline, and the
top by 601 with the checker's round registers and the synchronous resets in front of the tables
and the log. Four partitions and the top place 153,732 cells.

Flat timing (``make flat``) reads both final netlists with each partition's parasitics under its
instance:

::

    mode   corner setup WNS  hold WNS   core-clock skew  worst clock slew
    func   slow      0.685     0.177    0.324            0.307
    func   fast      2.744     0.042    0.183            0.134
    shift  slow      3.895     0.177    0.324            0.307
    shift  fast      5.162     0.042    0.183            0.134

The skew is taken over the block's 22,502 clk_core registers against the 0.8 ns limit. No SDC
sets a clock-path slew limit, so the clock slew is reported and not judged. On the same
databases ``make check``, ``make check-layout``, ``make scan`` (27 chains flushed at 25 MHz),
``make xprop`` and ``make equivalence`` (both levels equivalent to their RTL with scan off) pass.

Sign-off
--------

The partition's whole run (``signoff run signoff/fpv_chain.toml --record``, 24 minutes) signs it
off. The row it wrote is in ``runs/signoff.csv``.

::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    figures: synth_cells=29548 setup_slack_ns=0.60087 hold_slack_ns=0.050199 power_mw=44.728
    SIGNOFF PASS fpv_chain: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Its static drop is 0.091% of the supply against the 1.5% share, its clock skew at the port
registers 0.137 ns, coverage 100% of lines and 99.7% of branches, and 27 of 30 mutants are
caught.

The top's whole run (``signoff run signoff/fpv_top.toml --record``, 34 minutes) passes 28 checks,
among them DRC with the partition taken from its own run, LVS, the static drop and the partition's
run under ``levels``. Two stay open, each with its row in ``signoff/pending``.

::

    OPEN  placement    2 of 3 items passed
            error legal: check_placement gave no verdict [open: tool: ...]
    PASS  slack        45 of 45 items passed
    PASS  electrical   19 of 19 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          13 of 13 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    figures: synth_cells=11480 setup_slack_ns=0.2471 hold_slack_ns=0.024874 power_mw=200.81
    SIGNOFF OPEN fpv_top (not signed off): 28 passed; open: mutants, placement

The top's worst setup path runs from a readback address register to ``u_chain3``, timed by the
partition's slow view (0.247 ns). Flat timing of the same path with the partition's own netlist
and wires leaves more, since the view's arcs are the worst over each pin's paths. The static drop
is 0.148% (VDD) and 0.142% (VSS), and ``make targets`` holds each level's drop, read from these
two runs, to its 1.5% share. The placement item is the command's legality check stopping on the
top's rows, which leave out the partitions' band (run record Hold budgets at the partition
pins). The mutant row
gives the reason each of the five survivors stays.
