Power at the workload
=====================

The sign-off command's ``power`` check gives each level's power on its final netlist with the
extracted parasitics of the typical corner (1.20 V, 25 C), in mode ``func``, at the activity of
the testbench run ``workload``. That run lasts 625,877.7 ns, and the whole of it counts. It runs
``clk_core`` at 7.812 ns, ``clk_rx`` at 8.012 ns and ``clk_apb`` at 31.25 ns, the periods that the
functional constraints sign off. The activity comes from a simulation without cell delays, so
glitch power is left out. This record reads the sign-off output of run ``release-1.0.1`` (both
levels, Release 1.0.1) and explains what the top's figure counts. It made no run of its own.

How the figure is made
----------------------

The check reports each level's total and its split by kind (internal, switching, leakage) and by
group (clock, sequential, combinational, macro, pad). Its ``power/instances.tsv`` gives the power
of every leaf instance, and its ``power/clocks.log`` lists the instances of the clock group (every
instance with an output that carries a clock) and of the sequential group (the registers). An
instance of a cell that the level's configuration lists as a macro counts in the macro group, and
the rest in the combinational group. ``make power-table`` (``scripts/power_table.py``) sums the
instances by these groups, checks the sums against the report's group figures, and prints the
macro group by instance.

The macro group at the top holds the five SRAMs of the top and the four partition instances
(``u_chain0`` to ``u_chain3``). The partition's Liberty views carry no power data at any corner,
neither internal power nor leakage, so the open timer gives each partition instance zero. The
sign-off command then adds the power of the partition's own sign-off run for each instance, as its
note says::

    total: 201.7 mW on the run test=workload, mode func, corner typ_1p20V_25C
    annotated: 100 % (at least 95), of 58316 pins
    note: activity comes from a run without cell delays, so glitch power is left out
    note: each fpv_chain counts with the 44.95 mW of its own run

The partition's run simulates the top's testbench with the partition's final netlist at
``dut.u_chain0``, so its 44.95 mW are those of chain 0 at the workload, with its two CIR banks. The
same figure stands for all four copies. The top's own figures for internal, switching and leakage
power (17.350, 4.530 and 0.005 mW) leave the partitions out, and add up to the 21.885 mW of the
top's own cells and SRAMs. The total is 21.885 + 4 x 44.952 = 201.692 mW.

Power by group
--------------

The tables come from ``make power-table`` on the build folder of run ``release-1.0.1``. Each
group's total is the report's, and its split by kind is summed from ``power/instances.tsv``. The
partition rows at the top take the kinds of the partition's own run, so they are derived.

=============  ========  =========  =======  ======
``fpv_chain``  Internal  Switching  Leakage  Total
(mW)
=============  ========  =========  =======  ======
Clock          4.142     4.637      0.001    8.780
Sequential     22.927    0.655      0.004    23.586
Combinational  4.082     8.417      0.004    12.502
Macro          0.083     0.000      0.000    0.083
Pad            0         0          0        0
Total          31.235    13.709     0.008    44.952
=============  ========  =========  =======  ======

=============  ========  =========  =======  =======
``fpv_top``    Internal  Switching  Leakage  Total
(mW)
=============  ========  =========  =======  =======
Clock          2.523     4.340      0.000    6.863
Sequential     14.717    0.010      0.002    14.730
Combinational  0.102     0.180      0.002    0.283
Macro          124.947   54.835     0.034    179.816
Pad            0         0          0        0
Total          142.289   59.365     0.038    201.692
=============  ========  =========  =======  =======

The top's macro group splits as follows.

==============================================  ===========  ======================================
Instances                                       Total (mW)   Source
==============================================  ===========  ======================================
``u_chain0`` to ``u_chain3``, 44.952 each       179.807      the partition's own run, derived
Sign buffers, 512 x 32, two                     0.008        ``instances.tsv``, estimate
Geometry and calibration tables, 256 x 32, two  0.001        ``instances.tsv``, estimate
Result log, 256 x 64                            0.0002       ``instances.tsv``, estimate
==============================================  ===========  ======================================

The 13 SRAMs of the block give 0.344 mW in the sign-off figures: 0.010 mW at the top and 0.083 mW
in each partition.

Models behind the figures
-------------------------

The standard cells are timed with the kit's typical Liberty, the wires with the extracted SPEF.
The partitions' 179.8 mW at the top rest on the partition's own netlist and parasitics, not on a
model, but only chain 0 was simulated for power. The top's run shows the four chains' sample inputs
toggling at the same rate within 0.2% (2.978 to 2.983 x 10^9 transitions per second over the 48
bits), so the figure fits the other three, and their own figures were not computed.

The SRAM figures rest on the kit's Liberty model of each macro, which has slow, typical and fast
views, so it is not typical-only. They are estimates all the same, because the model gives the
access energy at the clock pin in states of ``A_MEN``, ``A_WEN`` and ``A_REN``, and the open timer
weighs each state by the product of the three pins' duty cycles, as if they were independent. At a
sign buffer a read is then counted in 0.008% of the cycles (1.28% x 0.99 x 0.64%), although the
buffer reads in 0.64% of them, with ``A_MEN`` high in each. The typical model gives these
energies for an access:

=========  ==========  =========  ==========================================
Macro      Write (pJ)  Read (pJ)  Every cycle at 128 MHz
=========  ==========  =========  ==========================================
512 x 32   42.3        36.0       5.4 mW write, 4.6 mW read
256 x 32   33.4        26.0       4.3 mW write, 3.3 mW read
256 x 64   63.4        49.6       8.1 mW write, 6.4 mW read
=========  ==========  =========  ==========================================

The workload accesses the SRAMs far less often. The clock rate times the
duty of ``A_WEN`` and ``A_REN`` from the sign-off activity, times these energies, gives the
access power that the open timer leaves out. This is a hand estimate, not a run:

====================================  ========  =============  ==========
Instance                              Sign-off  Writes, reads  Left out
====================================  ========  =============  ==========
Each sign buffer (``u_intake``)       4.07      0.82, 0.82     64.1
``u_angle_checker.u_geo_table``       0.78      0.41, 0.08     15.7
``u_angle_checker.u_cal_table``       0.48      0.01, 0.08     2.2
``u_result.u_result_log``             0.21      0.00, 0.01     0.5
Each CIR bank (``u_banks``), eight    41.74     0.33, 0.36     38.8
====================================  ========  =============  ==========

Power is in uW, and accesses in millions per second.

Over the 13 SRAMs this adds 0.457 mW. The sign-off figures already hold a small share of it, so
the SRAMs take about 0.80 mW at most of the block's 201.7 mW at the workload, an estimate.

Correction
----------

The run record Release 1.0 said that the top's power included 179.8 mW of the SRAM macros. That
was wrong. The 179.8 mW are the macro group of the top, which is almost all the four partitions,
each counted with the 44.95 mW of the partition's own sign-off run. Stated correctly, the top's
201.7 mW at the workload (Release 1.0.1) contain the four partitions at 44.95 mW each
(179.8 mW), and 21.9 mW of the top's own cells, of which the top's five SRAMs take 0.01 mW. The
13 SRAMs of the block take 0.34 mW in the sign-off figures and about 0.80 mW at most with the
access power that the open timer leaves out, both estimates.

Not checked
-----------

The sign-off output of Release 1.0 was not read. Its figures (45.0 mW and 201.9 mW) fit the same
make-up, since four times 44.95 mW is 179.8 mW, but this was not confirmed from its report. No power
was computed at the slow or fast corner, with glitches, or for the partition copies other than
chain 0. The SRAM access estimate is a hand calculation from the activity and the kit's model.
How the open timer weighs the SRAM states was read from its source and not traced in a run, and no
timer run with joint state probabilities was made.

Release 1.1
-----------

The run record Release 1.1 gives that release's power by level and group from ``make
power-table``: 45.86 mW for the partition and 206.05 mW for the top, of which 183.46 mW are the
four partitions at their own run's figure, 0.010 mW the top's five SRAMs and 22.59 mW the top's
own cells. The make-up is the one described above.
