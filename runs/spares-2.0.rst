Spare cells of Release 2.0
==========================

Both levels now carry the spare set that the specification's section ECOs and spare cells gives:
16 groups at each level, with a scan register in 8 groups of the partition and 7 of the top. The
place stage creates the groups after its first global placement and fixes them, and the spare
registers are stitched into the ``clk_core`` chains and hung on the scan-enable tree before either
is built. All runs used four threads. At that count the flow is deterministic, and the same
settings gave byte-equal final DEF files in separate build folders.

Runs
----

The first runs were made on the pin-table commit (2ed0099), the later ones after the flow's
correlation with sign-off had landed (a361e9c). The figures below come from the later ones.

``spare-a``
  The partition with its spares on the fold commit (6c6637e). It reached the final stage at
  61.11%, and sign-off's timing and layout groups passed (setup 0.816 ns, hold 0.074 ns).

``spare-c``
  Both levels on 2ed0099 (commits 0d372a3 to a0985a0). Every check below passed, the partition
  at 61.43% with 1.021 ns of setup slack. The top's sign-off failed its electrical group on three
  repair buffers over 300 fF and on ``rst_apb_n``, as the same commit's top without spares did
  (run ``spare-base``, whose top also stopped in the route stage on 3 overflowing gcell edges).
  The later cleanup of the spare script (2a781e1) gave byte-equal DEF files.

``spare-base2``
  a361e9c without spares, the reference for the figures below. Both levels reached the final
  stage, the top's global route leaving no edge over capacity.

``spare-d``
  The spares merged with a361e9c. The partition's ECO stage first stopped in its new slew
  correlation, which asked for the name of the net on every pin that the timer checks for slew,
  and the spares' open outputs have none::

    [ERROR STA-2200] get_property was given no object. The call within found nothing.
    Error: eco.tcl, 19 STA-2200

  The correlation now passes over pins without a net (a62a7f2), and the partition then reached its
  final stage at 61.61%. The top stopped in the route stage on 3 gcell edges over capacity, one
  Metal column at x = 2,174 um in the band below the west fence, where partition 1's north buses
  turn into the fence.

``spare-e``
  The top's west grid moved up to start at the fence's south edge (2008703). Its last global route
  left one edge over capacity at the same column, and the route stage stops there. A variant
  without registers in the band left one edge at x = 2,210 um, and one with the old west grid and
  no band registers left one beside the sign buffers. The top of ``spare-base2`` leaves none at the
  end, but its stage's earlier global route ended on 3 edges over the adjusted capacity, and the
  last one passed through two and one before none, so the band's margin is about one track. The top of ``spare-e`` was taken on from a copy of the settings that
  tolerated 3 edges (not committed), and the router closed the edge with no violation. The top's
  figures and checks below are from that layout.

``spare-f``
  The top again after merging f070864, which keeps setup slack in the top's hold repair. The route
  stage stopped on the same edge, and the copy that tolerated it gave a final DEF equal to
  ``spare-e``'s but for the order of the fence's members, with the same figures.

Figures
-------

Utilization, cells and hold cells are the flow's final stage. Setup is the worst slow-corner slack
and hold the worst fast-corner slack, from sign-off's slack group, in ns. The floors are Release
1.2's, as the plan gives them.

======================  ========  ==========  ==========  ==========  ==========
Level and run           Cells     Util. (%)   Hold (%)    Setup       Hold
======================  ========  ==========  ==========  ==========  ==========
partition, floor        -         61.58       1.193       1.070       0.074
partition, spare-base2  34,843    60.88       1.197       0.818       0.099
partition, spare-d      34,769    61.61       1.555       1.021       0.104
top, floor              -         -           0.852       0.721       0.094
top, spare-base2        17,535    29.12       1.369       0.295       0.054
top, spare-e            18,469    29.90       1.030       0.217       0.072
======================  ========  ==========  ==========  ==========  ==========

Flat timing across the hierarchy (``make flat``), slow corner for setup, skew and clock slew, fast
corner for hold:

======================  ==========  ==========  ==========  ==========
Run                     Setup       Hold        Skew        Clock slew
======================  ==========  ==========  ==========  ==========
floor                   0.810       0.066       0.398       0.230
spare-base2             0.455       0.052       0.439       0.270
spare-e                 0.216       0.067       0.555       0.235
======================  ==========  ==========  ==========  ==========

The spares add 2,656 um2 to the partition and 2,585 um2 to the top. The partition's final cell
area rose by 7,463 um2 against ``spare-base2``, the rest coming from the repair stages, which land
differently on every placement. Its hold cells alone grew by 2,336 um2, of which 232 um2 are the
spare delay cells. The partition ends 0.39 points below the floorplan check's 62%, so no group was
cut. A repair change like the ECO hold margin of ``r11-chain-c``, which took the hold cells from
1.193% to 1.676% (about 3,000 um2), would pass it. The
scan-enable trees grew by one buffer at each level (766 and 428 buffers).

Neither level holds its setup floor, with or without spares. The partition's worst path is the
correlator's ``odd_word`` fan-out to the accumulators, and the partition with spares ends 0.2 ns
nearer the floor than the one without. The top's worst path runs from ``u_regs.flush`` in the west
fence to the sign intake's tag register beside the sign buffers. The top with spares loses 0.08 ns
of setup against the one without and gains 0.018 ns of hold. Flat timing loses 0.24 ns of setup
and 0.116 ns of skew against the reference, within the 0.8 ns skew limit. The partition's hold
floor is held, the top's (0.094 ns) is not, as in the reference, since the correlated ECO stage
now aims at a 0.05 ns margin.

Checks
------

On the partition of ``spare-d`` and the top of ``spare-e``:

==========================================  ====================================================
Check                                       Result
==========================================  ====================================================
``make check-layout``                       LAYOUT PASS at both levels
``make scan``                               SCAN PASS, 6 chains in the partition and 27 from the
                                            top's ports
floorplan check, placed and final DEF       0 failures at both levels
``make audit``                              22 files passed, 240 spares in every partition file
                                            from placement on and 238 in the top's
``make targets``                            every part passed (hold 1.555% and 1.030%, drop of
                                            both levels 0.185% on VDD and 0.197% on VSS, skew
                                            0.555 ns)
``make flat``                               FLAT TIMING PASS
``make check-faults``                       0 of 19 cases gave another verdict
``make audit-faults``                       0 of 7 cases gave another outcome
``make flat-faults``                        0 missed
``make equivalence``                        both levels equivalent
``make model-check``                        all 12 runs passed
sign-off, partition, ``spare_chain``        SIGNOFF PARTIAL, all 15 groups passed
sign-off, top, ``spare_top``                SIGNOFF PARTIAL, all 15 groups passed
sign-off early, both placed DEF files       SIGNOFF PARTIAL, 3 groups passed at each level
==========================================  ====================================================

The spare reach, in um, that the floorplan check measured on the final DEF files against the
specification's limits:

========================  =========  =========  =========  =========
Cell                      Partition  Limit      Top        Limit
========================  =========  =========  =========  =========
``sg13g2_inv_2``          299.6      320        1,299.4    1,350
``sg13g2_dlygate4sd2_1``  283.7      320        1,312.7    1,350
``sg13g2_sdfrbpq_1``      490.1      530        1,915.4    1,950
========================  =========  =========  =========  =========

The other gates lie between 280.6 and 295.8 um in the partition and between 1,294.4 and
1,309.6 um at the top. In the top's north region every gate lies within 551 um.

What failed and what changed
----------------------------

The first ``make flat`` failed every session with 880 unannotated drivers, which were the open
outputs of the unused spares (176 at the top and in each partition). An output with no net has
nothing to annotate, so the flat timing now counts those apart and fails only on drivers that
have a net. Its bad input ``flat_one_net_spef`` still fails, with 16,048 unannotated drivers.

The partition's ECO stage failed on the same open outputs, as shown under ``spare-d``, and the
same guard mended it.

Still open
----------

* The top's route stage stops on one gcell edge over capacity with the spares, at a tolerance of
  none. The band below the west fence has a margin of about one track there, with or without
  spares. Either the route settings give that column room, or the stage tolerates one edge, which
  the router closed in ``spare-e``.
* Sign-off was run for the timing and layout groups only, so DRC, LVS, the bench, mutants and
  crossings were not run on these layouts. The strict antenna deck and the GDS cell check were not
  run.
* No metal-only change was made with the spares, so the procedure in the specification has not
  been tried on a layout beyond the dont_touch step, which was seen to refuse a rewired pin on the
  partition's final database.
