Spare cells of Release 2.0
==========================

Both levels now carry the spare set that the specification's section ECOs and spare cells gives:
16 groups at each level, with a scan register in 8 groups of the partition and 7 of the top. The
place stage creates the groups after its first global placement and fixes them, and the spare
registers are stitched into the ``clk_core`` chains and hung on the scan-enable tree before either
is built. All runs used four threads. The partition is deterministic at that count, so the same
commit gave the same layout in ``build/next`` and ``build``.

Runs
----

``spare-a``
  The partition with its spares on the fold commit (6c6637e), before the pin tables came in. The
  layout reached the final stage at 61.11%, and sign-off (timing and layout groups, run folder
  ``spare_chain_a``) passed all 15 groups with 0.816 ns of setup slack and 0.074 ns of hold slack.

``spare-base``
  The parent commit (2ed0099) without spares, as the reference. Its partition ends at 60.78%. Its
  top stops in the route stage, where global routing leaves 3 gcell edges over capacity in the band
  (x = 2,059 and 3,341 um, and the gap between the sign buffers at x = 4,860 um). Run again from a
  copy that tolerated 3 edges (not committed), the top reached the final stage, and sign-off's
  slack group failed with -0.283 ns on ``rpt_data_r3[2]`` to the checker's collector.

``spare-b``
  Both levels with spares, the top's east grids still ending at x = 5,340.28 um (the core ends at
  5,340.00 um). The top stopped in the route stage on 3 overflowing edges, at x = 2,174 um in the
  band and beside the sign buffers, near the same places as ``spare-base`` and away from every
  spare group. The copy that tolerated 3 edges reached the final stage with 0.220 ns of setup
  slack in the flow's timing.

``spare-c``
  Both levels at the committed settings (commits 0d372a3 to a0985a0). The top's global route left
  no edge over capacity, so the congestion in the band is marginal and moves with small changes of
  the placement. This is the run whose checks are listed below. The later cleanup of the spare
  script (2a781e1) gave byte-equal placed and final DEF files at both levels.

Figures
-------

Utilization and cell counts are the flow's final stage. Setup is the worst slow-corner slack and
hold the worst fast-corner slack, both from sign-off's slack group, in ns.

======================  ========  ==========  ==========  ==========  ==========
Level and run           Cells     Util. (%)   Hold (%)    Setup       Hold
======================  ========  ==========  ==========  ==========  ==========
partition, Release 1.2  -         61.58       1.193       1.070       0.074
partition, spare-base   34,771    60.78       1.027       0.818       0.080
partition, spare-c      34,645    61.43       1.258       1.021       0.084
top, Release 1.2        -         -           0.852       0.721       0.094
top, spare-base         17,551    29.41       1.025       -0.283      0.088
top, spare-c            17,599    29.62       0.986       0.072       0.099
======================  ========  ==========  ==========  ==========  ==========

The Release 1.2 rows are the floors of the plan. The top of ``spare-base`` is the copy that
tolerated 3 overflowing edges.

The spares add 2,656 um2 to the partition and 2,585 um2 to the top. The partition's final cell
area rose by 6,672 um2 against ``spare-base``, the rest coming from the route stage's repairs,
which land differently on every placement. The hold cells alone grew by about 1,500 um2, of which
232 um2 are the spare delay cells. The partition keeps 0.57 points below the floorplan check's
62%, so no group was cut. The scan-enable trees grew by one buffer at each level (766 and 428
buffers).

Neither level holds the setup floor. The partition's worst path is the correlator's
``odd_word`` fan-out to the accumulators, and the same flow without spares ends 0.2 ns further
from the floor, so the spares do not cause the shortfall. The top's worst path runs from ``u_regs.flush`` in the west fence to
the sign intake's tag register beside the sign buffers (0.072 ns), and the top without spares
misses setup outright. Both hold floors are met.

Checks of spare-c
-----------------

==========================================  ====================================================
Check                                       Result
==========================================  ====================================================
``make check-layout``                       LAYOUT PASS at both levels
``make scan``                               SCAN PASS, 6 chains in the partition and 27 from the
                                            top's ports
floorplan check, placed and final DEF       0 failures at both levels
``make audit``                              22 files passed, 240 spares in every partition file
                                            from placement on and 238 in the top's
``make targets``                            every part passed (hold 1.258% and 0.986%, drop of
                                            both levels 0.190% on VDD and 0.206% on VSS, skew
                                            0.395 ns)
``make flat``                               FLAT TIMING PASS (setup 0.046 ns, hold 0.071 ns)
``make check-faults``                       0 of 19 cases gave another verdict
``make audit-faults``                       0 of 7 cases gave another outcome
``make flat-faults``                        0 missed
``make equivalence``                        both levels equivalent
sign-off, partition, ``spare_chain``        SIGNOFF PARTIAL, all 15 groups passed
sign-off, top, ``spare_top``                SIGNOFF FAIL on the electrical group
sign-off early, both placed DEF files       SIGNOFF PARTIAL, 3 groups passed at each level
==========================================  ====================================================

The spare reach, in um, that the floorplan check measured on the final DEF files against the
specification's limits:

==================  =========  =========  =========  =========
Cell                Partition  Limit      Top        Limit
==================  =========  =========  =========  =========
``sg13g2_inv_2``    299.6      320        1,299.4    1,350
``sg13g2_mux2_1``   282.4      320        1,282.1    1,350
``sg13g2_sdfrbpq_1``  490.1    530        1,915.4    1,950
==================  =========  =========  =========  =========

The other gates lie between 280.6 and 295.8 um in the partition and between 1,279.3 and
1,295.6 um at the top.

What failed and what changed
----------------------------

The first ``make flat`` failed every session with 880 unannotated drivers, which were the open
outputs of the unused spares (176 at the top and in each partition). An output with no net has
nothing to annotate, so the flat timing now counts those apart and fails only on drivers that
have a net. Its bad input ``flat_one_net_spef`` still fails, with 16,048 unannotated drivers.

The top's sign-off failed its electrical group on three points, none of them at a spare::

  fail capacitance/func/slow_1p08V_125C: 3 pins over; worst rebuffer1618/X 305.6 fF (at most 300)
  fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_apb_n

The top of ``spare-base`` fails the same group in the same way (``rebuffer1580/X`` at 306.2 fF,
and ``rst_apb_n``). The repair stages and the reset pins are being changed in other work, and this
record leaves them there.

What was not run
----------------

Sign-off was run for the timing and layout groups only, so DRC, LVS, the bench, mutants and
crossings were not run on these layouts. The strict antenna deck, the model check and the GDS cell
check were not run. No metal-only change was made with the spares, so the procedure in the
specification is not yet tried on a layout.
